Run 36: release 1.3, the layout rebuilt from placement with shared tie cells
============================================================================

The release 1.3 flow in the working folder, 8 jobs, on release 1.2's floorplan database
(byte-identical to 1.1's): the tie cells shared after global placement (40 um square,
eight pins), a target density of 0.7, power recovery after the clock tree, and the ECO's
transition limit of 1.137 ns (run 35 chose them). It took three starts, each from the
stage that the last one had changed.

First start: the ports went with their tie cells
------------------------------------------------

The sharing step also removed the 14 tie cells whose net held no cell pin. Those nets
held output ports (``scan_out`` and the other constant outputs), and destroying the nets
took the ports with them. Scan stitching stopped::

   scan_stitch: the block lacks scan_in[7:0], scan_out[7:0] or scan_en

CI of the same commit failed in placed timing (``port 'scan_out*' not found``). The step
now keeps every tie cell whose net holds a port, and stops if a removed tie cell still
drives a pin or a port. The second start shared 4,785 ``tiehi`` pins over 801 cells and
723 ``tielo`` pins over 94, and kept 14 tie cells on ports.

Second start: two misses at sign-off
------------------------------------

================================  ==============================  ==============================
stage                             release 1.2 (run 33)            release 1.3
================================  ==============================  ==============================
placement pass 1                  1,136 slew, 793 fanout, 202     1,091 slew, 793 fanout, 207
                                  cap; 7,907 buffers              cap; 7,913 buffers
placement pass 2                  236 buffers                     215 buffers
port buffers, repair              1,377 buffers in 126 nets       1,401 buffers in 140 nets
power recovery (``RSZ-0141``)     not run                         550 cells resized, then 38
                                                                  upsized by setup repair
global route, WNS / hold          +0.059 / +0.080 ns, 0 overflow  +0.012 / +0.084 ns, 0 overflow
global route, Metal2 demand       54.16%                          49.17%
global route, wirelength          5,036,162 um                    4,911,624 um
ECO 1, sign-off extraction WNS    -0.52 ns                        -0.22 ns
ECO 1 / 2 / 3 changes             44 / 21 / 30 cells              49 / 0 / 34 cells
ECO 3, nets buffered by hand      4                               10 (slew above 1.137 ns)
================================  ==============================  ==============================

The sign-off run on the diode stage's layout failed two items and the rebuilt views::

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_icache_data0.u_macro/A_DOUT[2] 64.01 fF (at most 64)
   fail hold/func/fast_1p32V_m40C: -0.001975 ns (at least 0), core_if_req to u_icache_tag1.u_macro/A_ADDR[2]; 1 of 14437 endpoints miss, by 0.001975 ns in all

Both were already in the sign-off extraction of ``5_eco3`` (read with the sign-off
command's views, one corner at a time): the ECO's third round repairs on the second
round's extraction, and its own reroutes are timed on estimates. In the ECO's three-corner
session the hold path read +0.02 ns and the macro output stayed under its limit, so no
round touched either. The run was stopped in the DRC step.

Third start: a fourth round and the macro outputs
-------------------------------------------------

A fourth ECO round repeats the third on the third's own extraction. It found 4 hold
endpoints, inserted one ``sg13g2_dlygate4sd2_1`` (``hold31941``) after ``place27136`` on
the ``core_if_req`` branch into the tag macro, and left the macro output alone
(``buffered 0 nets``): the flow's timer reads that net at 63.92 fF, and ``repair_design``
cannot rebuffer a routed macro output (``RSZ-0075``). A stage after it
(``flow/macro_loads.tcl``) reads the sign-off extraction of ``5_eco4`` and buffers every
macro output above 90% of its 64 fF limit with an ``sg13g2_buf_4`` beside the macro::

   macro_loads: 5 macro outputs above 57.6 fF
   macro_loads: icache_data0_macro_rdata\[2\]: 63.92 fF on u_icache_data0.u_macro/A_DOUT[2], buffered

The ``core_if_req`` path into tag macro 1 now reads +0.12 ns of hold at the fast corner.
Its setup path to ``A_WEN`` shares the branch with the new delay cell and is the worst
func path at the slow corner (+0.068 ns on the sign-off extraction of ``5_eco5``, read
before the diode stage).

Sign-off
--------

``signoff run signoff/barometer.toml --record`` on the third start's layout gave
``SIGNOFF PASS barometer: 30 passed; not applicable: frozen, levels, faults, record`` and
rewrote ``runs/signoff.csv`` (cell area, hold and setup slack, power, wire length and the
count of excepted endpoints moved). ``make views-commit`` and that file make commit
72cd41b, on which the release run gave::

   SIGNOFF PASS barometer: 31 passed; not applicable: frozen, levels, faults

The own checks (``make own-checks``), ``make production-march`` and ``make trial-top``
passed on the same layout:

==============================================  ==========================  ==========================
check                                           release 1.2 (run 33)        release 1.3
==============================================  ==========================  ==========================
utilization (``check_utilization.py``)          51.88%                      50.54%
skew, core / worst shift group (slow)           0.465 / 0.367 ns            0.395 / 0.398 ns (group 2)
hold buffers                                    0.53%, 301 cells            0.55%, 297 cells
scan groups, chains                             35.5 / 27.3 / 37.2%;        the same
                                                876 and 875 flops
shift IR at 1.25 times (typical), VDD / VSS     0.885% / 0.801%             0.910% / 0.848%
check-views, worst arc                          0.9 ps                      0.7 ps
check-pg, supply pins on their rails            372,821                     356,437
antenna-strict                                  0 markers                   0 markers
check-eco-scope                                 3 diodes, 129 routes        4 diodes, 69 routes
production March                                12 of 12 faults, SDF pass   12 of 12 faults, SDF pass
trial top                                       0 violations, 533 pins      0 violations, 533 pins
==============================================  ==========================  ==========================

``make slew-report`` reads the slowest data pin at 1.129 ns (``_44269_/C``) at the slow
corner in both modes, 0.684 ns at typical and 0.448 ns at fast (``place29142/A``); the
slowest clock pin at the slow corner is 0.317 ns (func) and 0.323 ns (shift).

Where the area went
-------------------

``make area-report`` on the final database, rows that changed against release 1.2's
(run 33):

=====================================================  ===================  ===================
row                                                    1.2, cells / um2     1.3, cells / um2
=====================================================  ===================  ===================
tie cells                                              5,530 / 40,134.5     917 / 6,655.2
placement rebuffering (``place*``)                     7,714 / 61,676.9     7,497 / 58,793.8
repair_design inside global placement                  15 / 337.5           57 / 1,328.1
clock-tree buffers (``clkbuf_*``)                      2,160 / 44,470.9     2,017 / 41,288.5
latency buffers (``delaybuf_*``)                       24 / 1,088.6         19 / 861.8
logic from synthesis (281 resized against 303)         33,188 / 302,344.4   33,188 / 302,177.4
ECO buffers, rounds 1 to 5                             27 / 226.9           31 / 333.9
hold buffers                                           301 / 4,844.4        297 / 4,839.0
antenna diodes                                         235 / 1,279.2        250 / 1,360.8
all standard cells                                     58,357 / 921,602.7   53,439 / 882,821.7
=====================================================  ===================  ===================

Slacks against release 1.2
--------------------------

Func setup at the slow, typical and fast corners (+0.068, +1.050 and +1.586 ns, against
+0.177, +1.164 and +1.650 ns) now ends on tag macro 1's ``A_WEN`` from the input
``core_if_req``, through ``hold31941`` (0.39 ns at the slow corner) and the earlier hold
cell ``hold31875``. The fourth round's hold repair for ``A_ADDR[2]`` put ``hold31941`` on
the branch that both pins share. Shift setup at the slow and typical corners (+3.480 and
+4.685 ns, against +3.847 and +4.849 ns) ends at the port ``ahb_haddr[4]``: its register
lies 880 um from the south-edge pin (850 um in release 1.2), and one ``sg13g2_buf_1``
halfway drives 157 fF with a 0.93 ns edge at its input and 1.0 ns at its output. Func hold
at the typical corner (+0.095 ns) is 0.0499 ns below release 1.2's. The other slacks are
within 0.05 ns of release 1.2's.

Not run or not read
-------------------

- ``make replay-compare`` was not run on the new netlist; the sign-off bench runs on both
  netlists passed.
- The trial placements of run 35 were not combined before this run.
