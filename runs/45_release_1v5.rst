Run 45: a spare cluster in the resize stage; release 1.5 signed off
=====================================================================

Run 44's layout passed sign-off, but ``make check-spares`` still failed as in runs 42 and
43: three ``buf_8`` of the routing repair (``wire32345``, ``wire32338``, ``wire32328``)
sit in the empty rows under ``u_icache_data1.u_macro`` at (12.7, 814.6), (113.0, 814.6)
and (166.3, 814.6) um, 228.1, 228.9 and 185.7 um from the nearest cluster. The spare stage
places its clusters from the cells of global placement, where those rows held nothing.
The rows between y = 770 and 826 um, from x = 20 to 170 um, hold no other cell and no
blockage.

The stage
---------

``eco/mend_1v5.txt`` gained ``spare 72 90 800``. ``flow/mend.tcl`` builds cluster 72 around
(90, 800) um with the spare stage's 15 cells, three tie nets of at most eight pins, FIRM
status and dont_touch (the flop left without it), after the fill stage's global_connect
has joined them to the supplies. It spans 16.8 x 11.3 um. The resized cells landed where
run 44 put them. The router ended with 0 violations, the antenna check with 0 net and 0
pin violations, and the stage's database is byte-equal to a trial run of the same script
in a scratch folder. ``make patched-layout JOBS=8`` (commit b1baa57) ran the stage, the
final stage and the views in 17 minutes; the Liberty views equal run 44's.

``check_spares.py`` holds a cluster that the start database lacks to the stage's database
(``--late``), and ``check_eco_scope.py`` accepts the listed cluster and the nets among its
own cells. ``make check-spares-fault`` fails on a late database that adds no cluster
("cluster 72 was added after the start database"), and ``make check-eco-scope-fault`` on
a moved cell and on a list that names another master.

Sign-off
--------

``signoff run signoff/barometer_1v5.toml --record -j 8`` (31 min beside other runs)::

   SIGNOFF PASS barometer_1v5: 30 passed; not applicable: frozen, levels, faults, record

and, after commit b1baa57, ``signoff run signoff/barometer_1v5.toml --release -j 8``
(29 min)::

   SIGNOFF PASS barometer_1v5: 31 passed; not applicable: frozen, levels, faults

================================  ==========================================================
figure                            run 45
================================  ==========================================================
func setup, slow / typ / fast     +0.155 / +1.177 / +1.642 ns
func hold, slow / typ / fast      +0.107 / +0.045 / +0.006 ns, ``core_if_req`` to
                                  ``u_icache_data0.u_macro/A_ADDR[4]``
shift setup, slow / typ / fast    +3.648 / +4.800 / +5.396 ns
shift hold, slow / typ / fast     +0.263 / +0.144 / +0.064 ns
slow transition                   0 pins over; closest ``u_icache_tag0.u_macro/A_ADDR[4]``
                                  0.591 ns against its 0.595 ns
cell area                         900,287 um2 (1,095 spare cells, 13,113 um2)
power, func window (typical)      64.09 mW (estimate)
static IR, func (typical)         0.469% VDD, 0.411% VSS
wire length                       3,802,857 um; 0 router violations, 0 DRC markers
================================  ==========================================================

Own checks and production test
------------------------------

``make patched-own-checks``: all pass. Utilization 51.15% (59.54% with decap); spares
within 142.9 um (``_61005_``, cluster 9), 73 clusters, 1,095 cells, none in use; skew
0.481 ns (core, slow), 0.385 ns worst shift group; hold buffers 0.47% (259 cells); scan
chains of 877 and 876 flops, largest group 37.3% (group 2); shift IR 1.006% at 1.25 times;
reset and scan simulations; views within 0.7 ps of flat timing; supply-pin netlist;
ECO scope (19 cells added: the diode stage's four and cluster 72; two resized); strict
antenna reading 0 markers. ``make patched-production-march``: fault-free, 12 of 12
injected faults reported, slow and fast SDF runs pass. ``make patched-resolution-time``:
4.573 / 5.950 / 6.722 ns at slow / typ / fast, as in run 43.

Other checks on this layout
---------------------------

- ``make patched-trial-top``: the committed abstract routed in the trial top, 0
  violations, 533 of 533 block pins routed without an open, antenna report clean; the
  check's faults (moved pin, cut net, abstracts with wrong antenna figures) fail.
- ``make patched-power-corners`` (release 1.5's own configurations at the slow and fast
  corners, typical-corner activity): func power 53.02 / 77.78 mW, func static drop
  0.479% / 0.468% VDD; shift drop at 1.25 times 1.085% / 0.989% (``check_ir_shift.py``).
- ``make patched-replay-compare``: port logs of the RTL, the synthesized and the final
  netlist equal over 198,261 lines.
- ``make patched-reset-edge``: the sweeps ``store``, ``refill`` and ``ring`` pass at the
  slow and fast corners (store and refill 63 to 64 points, ring 39 points, at each
  corner), none torn.

Empty clone
-----------

An empty clone of commit 697f78b (run 44's stage), with an empty ``HOME`` and its own
empty build folder, ran ``make patched-layout JOBS=8`` beside the runs above (200 min):
its ``5_6_diodes.odb`` and synthesis netlist equal the working folder's and its
``final.def`` equals run 44's, byte for byte. Pulled to commit d23f7c7 (the later
commits change the stage's list and script, the checks and the documents), the same
clone redid the stage onward (16 min): the stage's database, ``final.def``,
``final.v``, the LEF and the six Liberty views equal run 45's byte for byte. Its
``make patched-signoff`` (``signoff run signoff/barometer_1v5.toml -j 8``, 45 min)::

   SIGNOFF PASS barometer_1v5: 30 passed; not applicable: lock, frozen, levels, faults

The lock check does not apply there, since the specification's limits do not lie beside
the clone. The whole ``make signoff`` (releases 1.4 and 1.5 from one empty clone) was not
run.
