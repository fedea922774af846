Run 33: release 1.2, rebuilt on a new machine, and its release run
==================================================================

The release commit 412aa84 holds run 32's flow, views and records. The machine that ran
run 32 was replaced, so the working folder's build started empty: ``make signoff
JOBS=8`` on 412aa84's sources, from 15:30 (a clean clone's ``make signoff``, run 34, and
a CI run ran beside it). Then ``signoff run signoff/barometer.toml --release -j 8 --out
build/signoff/release`` ran on that build in the working folder, with the specification's
limits beside it.

Stages
------

=====================================================  =========  ==========
step                                                   ended      took
=====================================================  =========  ==========
synthesis                                              15:31      1 min
floorplan, power grid, scan replacement                15:31      under 1 min
placement                                              15:34      3 min
clock trees, func then shift                           15:37      3 min
global route and its repair; shift-mode hold           15:42      5 min
detailed route, antenna repair, fill                   16:13      31 min
three extractions and timing ECO rounds                17:09      56 min
diode stage: GDS, strict reading, three diodes         17:31      22 min
final database, GDS, views from sign-off parasitics    17:35      4 min
sign-off command (``-j 8``), beside the release run    18:24      49 min
project's own checks, the strict reading included      18:43      19 min
production March (``-j 3``)                            18:56      13 min
=====================================================  =========  ==========

``make signoff`` exited with status 0 after 12,352 s (3 h 26 min; peak memory 6.2 GB),
longer than run 28's 2 h 37 min because the clean clone's build, a CI run and the release
run shared the 15 cores with it. Its own sign-off run gave **SIGNOFF PASS barometer: 31
passed; not applicable: frozen, levels, faults**, with the figures of the release run
below apart from the RTL simulation's wall time.

``synth.v`` is byte-identical to the one that release 1.1's commit ba2bc22 synthesizes
on this machine (``make synth`` in a clone of ba2bc22, ``cmp``): synthesis reads no
constraints and no wire figures, and its sources did not change.

Every stage log gave run 32's figures: the repairs of ``runs/32_rebuild_clock_leaves.rst``
(placement ``RSZ-0034`` 1,136, 153, 48 and 81 nets; clock tree 10; global route 71; ECO
rounds 23, 5 and 4), global route with no overflow at func WNS +0.059 ns and hold
+0.080 ns on its estimates, detailed route to 0 violations with 135 router diodes, ECO
rounds that started at -0.52, -0.16 and +0.07 ns, and the same three sink pins in the
diode stage.

The LEF and the six Liberty views written by ``make views`` are byte-identical to the ones
committed in ``views/`` at 412aa84, and ``flow/picture.py`` on ``final.odb`` draws a
picture byte-identical to ``runs/barometer_final.png``. The release run's ``rebuilt``
check compares them too.

Release run
-----------

``signoff run signoff/barometer.toml --release -j 8 --out build/signoff/release`` ran
from 17:35 for 1,486 s beside the build's own sign-off run::

    PASS  lock         2 of 2 items passed
    PASS  rebuilt      7 of 7 items passed
    PASS  slack        42 of 42 items passed
    PASS  electrical   19 of 19 items passed
    PASS  clocks       19 of 19 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          12 of 12 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        5 of 5 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS barometer: 31 passed; not applicable: frozen, levels, faults

(ten of the 31 lines shown). Every figure of its report equals run 32's in
``runs/signoff.csv``, which the ``record`` check compares: 58,357 placed cells,
921,602.7 um2 of cells, 51.88%, 3,913,557 um of wire, 64.60 mW, IR drop 0.441% (VDD)
and 0.398% (VSS) at the typical corner, clock skew 0.485 ns, port skew 0.217 ns, clock
slew 108.1 ps.

Worst slack and path per mode and corner
----------------------------------------

From the release run's timing reports, against run 27 (release 1.1's release run):

=====  ======  ======  =======  =======  ====================================================================
mode   check   corner  1.1      1.2      worst path of release 1.2
=====  ======  ======  =======  =======  ====================================================================
func   setup   slow    +0.024   +0.177   ``g_engine[1].u_engine.granted_q`` to ``event_delta[31]``
func   setup   typ     +1.118   +1.164   ``core_if_req`` to ``A_MEN`` of ``u_icache_tag1``
func   setup   fast    +1.649   +1.650   the same
func   hold    slow    +0.259   +0.242   ``u_register_file1.g_row[21].stored[19]`` to ``g_row[24].stored[19]/SCD``
func   hold    typ     +0.149   +0.145   ``table_memory_wdata[2]`` to ``A_DIN[2]`` of ``u_slice_table``
func   hold    fast    +0.049   +0.050   ``status_memory_address[1]`` to ``A_ADDR[1]`` of ``u_slice_status``
shift  setup   slow    +3.708   +3.847   ``core_d_addr[4]`` to ``u_data_cache.u_pipeline.stage1[39]``
shift  setup   typ     +4.735   +4.849   ``core_d_req`` to ``dcache_idle``
shift  setup   fast    +5.299   +5.373   the same
shift  hold    slow    +0.259   +0.242   ``u_register_file1.g_row[21].stored[19]`` to ``g_row[24].stored[19]/SCD``
shift  hold    typ     +0.160   +0.145   the same
shift  hold    fast    +0.089   +0.075   ``u_register_file0.g_row[1].stored[29]`` to ``g_row[2].stored[29]/SCD``
=====  ======  ======  =======  =======  ====================================================================

Every setup slack is above release 1.1's. Why the hold slacks below release 1.1's are
there:

- Func and shift hold at the slow corner, and shift hold at the typical one, are a scan
  link of register file 1: the ``Q`` of row 21's bit 19 wired straight to the scan input
  ``SCD`` of row 24's, with no cell between. Each row has its own clock gate and gated
  tree, and row 24's gate sits behind one more delay buffer (``delaybuf_0_clk``) of the
  group-1 tree, so its flops are clocked 0.42 ns after row 21's at the slow corner
  (2.952 against 2.535 ns). The path's own 0.33 ns of clock-to-output covers that and
  the flop's 0.22 ns of hold with 0.24 ns to spare. The smaller leaves and gated roots
  of release 1.2 spread the register arrivals further (the core domain's skew went from
  0.395 to 0.465 ns, ``check_skew.py``), which is the likely reason why such a link, and
  not the path of release 1.1, now has the least hold slack; release 1.1's figure for
  this link was not read. All three stay well above the 0.08 ns and 0.03 ns margins
  that the hold repairs aim at.
- Func hold at the typical corner (4 ps less) is the scheduler's write data into the
  slice table's ``A_DIN``, whose hold requirement the SRAM sets; the repair adds delay
  only below its margin, so the slack is where the placement left it.
- Shift hold at the fast corner (14 ps less) is again a direct scan link, in register
  file 0, between rows 1 and 2 whose gated trees differ in depth. The shift-mode hold
  repair on global routes aims at 0.08 ns and the ECO rounds at 0.03 ns, and 0.075 ns is
  above both.

The worst func path at the slow corner is engine 1's ``granted_q``: through two placement
buffers to the grant logic (``_42382_``), then a fan-out tree of five buffers
(``place25438`` to ``place25399``, 1.87 ns) and the functional-write event logic, whose
``o21ai_1`` (``_59593_``, 61 fF at 0.94 ns) and ``nand4_1`` (``_59651_``, 0.99 ns) are
its slowest cells, to ``event_delta[31]``: 7.42 ns of data path and 0.177 ns of slack.
The next four clk paths are a port path into ``u_dcache_tag1`` (+0.202 ns), ``core_d_req``
to engine 0's ``granted_q`` (+0.218 ns), engine 0's grant to ``event_delta[6]``
(+0.224 ns) and ``core_d_addr[4]`` into the data cache's pipeline (+0.236 ns). Engine 0's
read-data select across the die, release 1.1's worst path, is not among them, so it has
more than 0.236 ns, and no RTL change is proposed for it.

The electrical check held every pin at every corner: the slowest data pin is
``_58182_/A`` at 1.260 ns against 1.263 ns at the slow corner in both modes; at the
typical and fast corners the SRAM pins' own limits are the closest (``A_DIN[9]`` of
``u_slice_signature`` 0.326 against 0.476 ns, ``A_DIN[11]`` of ``u_icache_tag1`` 0.196
against 0.38 ns). The clock-pin slew is 108.1 ps against 150 ps.

Own checks, production test, trial top
--------------------------------------

``make own-checks``, within ``make signoff``, on this build; every check passed:

- ``check-utilization``: standard cells 921,603 um2 and macros 579,854 um2 over the
  2,893,995 um2 core, 51.88% against 52%.
- ``check-skew``: func at the slow corner 0.465 ns in the core domain and 0.240 ns in the
  ring domain (fast: 0.199 and 0.104 ns); shift at the slow corner 0.367, 0.308 and
  0.309 ns in groups 0, 1 and 2 (fast: 0.163, 0.133 and 0.147 ns), against 0.6 ns.
- ``check-holdshare``: 301 hold buffers, 4,844 um2, 0.53% of the cell area.
- ``check-scan``: eight chains of 876 or 875 flops with two lockup latches each, groups
  of 35.5%, 27.3% and 37.2%.
- ``check-ir-shift``: with the technology LEF's resistances, 0.708% VDD and 0.641% VSS at
  the typical corner, 0.885% and 0.801% at 1.25 times, against 1.6% (shift power
  104 mW).
- ``sim-reset`` and ``sim-scan``: no control output unknown after reset; every chain
  shifts its pattern to ``scan_out``.
- ``check-lef``: 246 inputs with a gate area of 0.1092 to 1.4508 um2, 287 outputs.
- ``check-views``: every compared arc within 5 ps of flat timing, the worst 0.9 ps
  (``core_d_rdata[14]``, output, slow corner).
- ``check-pg``: 186,405 instances, 372,821 supply pins, each on its rail.
- ``check-eco-scope``: 3 cells added, none removed, moved or changed; 132 nets differ:
  the 3 joined to the diodes and 129 others whose routes the router rewrote, most of them
  gated register-file clock nets.
- ``antenna-strict``: 0 markers in the final GDS.

``make production-march`` passed its fault-free run (46 frames), its fault run (12 of 12
injected faults reported, 586 frames) and the slow and fast SDF runs (46 frames each,
0 SDF messages).

``make trial-top`` with the committed abstract: 0 routing violations, 533 of 533 block
pins routed without an open, the top's grid on all 42 VDD and 43 VSS TopMetal1 pins, and
the antenna check with 246 of 246 block inputs read as gates and 0 violating nets; its
fault cases failed as they should.

Not run again on this build: ``make slew-report``, ``make power-corners`` and ``make
rc-compare``; their figures are run 32's, on a byte-identical layout.
