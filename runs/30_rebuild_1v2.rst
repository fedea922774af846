Run 30: the layout rebuilt from placement on the transition limit and the fitted figures
=======================================================================================

The working folder's build of commit 03e9060's flow (the transition limit of 1.263 ns in
both modes, the platform's standard-cell Liberty in every stage and ``flow/rc.tcl`` from
run 29), 8 threads, from 00:21 to 01:43. The build is release 1.2's candidate. It passes
the sign-off command and every own check but one: the utilization is 52.22% against the
52% target, so release 1.1 stays the handed-off layout.

Stages
------

``synth.v`` was not rebuilt: synthesis reads no constraints and no wire figures, and its
sources did not change. The floorplan stages ran again, because ``flow/platform.tcl``
names the new Liberty, and wrote databases byte-identical to release 1.1's (``cmp``
against run 28's build of ``2_1_outline.odb`` to ``2_floorplan.odb``).

=======================================  =====  ============================================
stage                                    ended  result
=======================================  =====  ============================================
placement                                00:24  50.1% placed utilization (``check-floorplan``)
clock trees, func then shift             00:27  func WNS 0.00 ns, hold +0.02 ns
global route and its repair              00:29  no overflow; WNS +0.065 ns (release 1.1: -0.169)
shift-mode hold on global routes         00:34  1 hold buffer
detailed route, antenna repair, fill     00:57  0 violations after 15 min; 153 diodes, 1 round
three extractions and timing ECO rounds  01:21  func slow WNS -0.189 / -0.341 / -0.032 ns before
                                                rounds 1 / 2 / 3, +0.149 ns after round 3
diode stage                              01:36  6 gate polygons, 3 sink pins, 3 diodes
final database, GDS, views               01:43
=======================================  =====  ============================================

The strict antenna reading of the third ECO round's layout flagged gates behind
``A_ADDR[4]`` and ``A_ADDR[5]`` of ``u_icache_data0`` (ratios 234.0 and 263.6) and behind
``place24265/A`` (200.4); ``flow/diodes.tcl`` placed a diode at each, and the router went
from 333 violations after its first pass to 0.

Nets repaired for transition
----------------------------

The count is the resizer's ``RSZ-0034`` (nets found over a slew limit) of each
``repair_design`` call, then the buffers it inserted, from the stage logs of run 28's
build of release 1.1 and of this build:

====================================================  ==================  ==================
repair step                                           release 1.1         this build
====================================================  ==================  ==================
placement, timing-driven pass 1                       547; 7,202 buffers  1,192; 8,047
placement, timing-driven pass 2                       9; 101              223; 333
placement, port buffers and repair                    23; 1,340           69; 1,409
placement, after setup repair (20% margin)            26; 11              68; 28
clock tree, func step                                 1; 10               10; 15
global route (20% margin)                             24; 27              100; 142
ECO round 1 / 2 / 3 (10% margin)                      14 / 9 / 8          13 / 2 / 2
ECO round 3, nets buffered by hand                    4                   2
====================================================  ==================  ==================

Slack against release 1.1
-------------------------

``signoff run signoff/barometer.toml --record -j 8 --out build/signoff/record`` on this
build (15 min) gave **SIGNOFF PASS barometer: 30 passed; not applicable: frozen, levels,
faults, record** and wrote ``runs/signoff.csv`` again. Worst slack in ns, and the worst
path, against run 27 (release 1.1's release run):

=====  ======  ======  =======  =======  ==========================================================
mode   check   corner  1.1      this     worst path in this build
=====  ======  ======  =======  =======  ==========================================================
func   setup   slow    +0.024   +0.149   ``g_engine[1].u_engine.granted_q`` to ``event_delta[18]``
func   setup   typ     +1.118   +1.116   ``core_d_req`` to ``u_data_cache.u_pipeline.store_pending``
func   setup   fast    +1.649   +1.632   the same
func   hold    slow    +0.259   +0.182   ``core_d_req`` to ``u_dcache_tag1``'s pins
func   hold    typ     +0.149   +0.110   ``core_d_req`` to ``u_dcache_tag0``'s pins
func   hold    fast    +0.049   +0.047   ``g_engine[1].u_engine.address_granted[6]`` to ``u_slice_status``
shift  setup   slow    +3.708   +3.721   ``core_d_req`` to ``store_pending``
shift  setup   typ     +4.735   +4.733   the same
shift  setup   fast    +5.299   +5.283   the same
shift  hold    slow    +0.259   +0.252   ``u_config_ring.result_request`` to its synchronizer
shift  hold    typ     +0.160   +0.151   the same
shift  hold    fast    +0.089   +0.076   ``u_config_ring.result_snapshot[11]`` to ``transfer_cache[12]``
=====  ======  ======  =======  =======  ==========================================================

Why the slacks below release 1.1's are there:

- Func setup at the typical and fast corners (2 and 17 ps less) is a core-port path: the
  input comes at 65% of the period after the registers' mean clock arrival, and
  ``core_d_req`` now ends at ``store_pending`` in the data cache's pipeline instead of at
  ``dcache_idle``. The path is fixed by the budget and the cells between the port and
  that flop, which the new placement put a little further from the port. The same path
  gives shift setup at the typical and fast corners.
- Func hold at the slow and typical corners is now the same port's path into the tag
  macros' pins, which need up to 0.91 ns of hold at the slow corner; release 1.1's worst
  was a register-file path. Both stay above the hold margins that the repairs aim at
  (0.08 ns on global routes, 0.03 ns in the ECO rounds).
- Func hold at the fast corner (2 ps less) is again an address pin of ``u_slice_status``,
  which needs 0.36 to 0.43 ns of hold there; the repair's margin sets it.
- Shift hold is now inside the configuration ring in group 2, between the ring's own
  registers and into its synchronizer, where release 1.1's worst was the scan clock
  divider. The ring branch was balanced to group 2 within 12 ps (``cts: ... gap 0.012
  ns``), and the hold repair's margin sets the rest.

The other figures: 58,492 placed cells, cell area 931,427.7 um2 (+8,828.9), wire length
3,940.6 mm (+5.7), clock skew 0.345 ns (release 1.1 0.405), port skew 0.164 ns (0.255),
clock-pin slew 95.9 ps at the typical corner (116.4), power 68.41 mW (68.12), IR drop of
the func window 0.458% VDD and 0.415% VSS at the typical corner.

The fit on a second database
----------------------------

``make rc-compare`` on this build's first routed database (``5_route.odb``) and the
sign-off extraction of it (the files of the first ECO round, copied aside), as run 29 did
on release 1.1's::

    reference: rc_compare: 5_route.odb flow Liberty, rc.tcl, slow_1p08V_125C.spef: WNS -0.189 ns, TNS -0.7 ns
    case                          WNS      TNS  WNS - ref  endpoints     mean   spread
    kit-platform-placement      0.124      0.0      0.313       8285    0.047    0.204
    kit-platform-global_route   -0.115     -1.3      0.074       8285   -0.148    0.206
    flow-platform-placement     0.212      0.0      0.401       8200    0.176    0.248
    flow-platform-global_route    0.092      0.0      0.281       8298   -0.017    0.185
    flow-fit-placement          0.031      0.0      0.220       8343   -0.106    0.182
    flow-fit-global_route       0.077      0.0      0.266       8353   -0.010    0.155
    flow-fit-signoff           -0.189     -0.7      0.000       8422    0.000    0.000

The fitted global route estimates again carry no bias at the endpoints (-10 ps) and the
narrowest spread (0.155 ns), but their worst slack reads 0.266 ns over sign-off's. The
worst sign-off endpoint, ``A_DIN[23]`` of ``u_dcache_data1`` at -0.189 ns, reads
+0.407 ns on them: on its path from engine 0's ``arrived_select`` the detailed routes
of a few nets came out much longer than their global routes, so that their loads read
32 and 37% above the estimates (``_54694_``: 82 against 62 fF; ``_54702_``: 52 against
38 fF), detours that no per-micron figure can foresee.

Worst transitions
-----------------

``make slew-report`` (``scripts/worst_slew.tcl`` on the final database and the
sign-off extraction of each corner, every pin's limit set to 1 ps so that the electrical
report sorts all pins by transition), against release 1.1's final database read the same
way:

=====  ======  ====================  =========================  =================
mode   corner  worst data pin, 1.1   worst data pin, this       worst clock pin
=====  ======  ====================  =========================  =================
func   slow    2.360 ns              1.101 ns (``place30218/A``)  0.329 ns
func   typ     1.380 ns              0.650 ns                   0.206 ns
func   fast    0.790 ns              0.414 ns                   0.131 ns
shift  slow    2.360 ns              1.101 ns                   0.329 ns
shift  typ     1.380 ns              0.650 ns                   0.206 ns
shift  fast    0.790 ns              0.414 ns                   0.131 ns
=====  ======  ====================  =========================  =================

The sign-off command's electrical check passed every net against 1.263 ns and each pin's own
Liberty limit; the closest pins are the SRAMs' (``A_REN`` of ``u_dcache_tag0``, 0.583 ns
against 0.595 ns at the slow corner).

The worst func path
-------------------

Release 1.1's worst func path was engine 0's read-data select across the die
(``_54947_``, an ``sg13g2_a22oi_1`` driving 138.9 fF at 1.79 ns). In this build the same
select (``second_target`` to ``failed_bit[3]``) has +0.238 ns: its ``a22oi_1`` drives
49 fF at 0.68 ns, and a buffer carries the long wire. Engine 0's path from
``arrived_select`` to ``u_icache_data0`` has +0.397 ns. The worst func path is engine 1's
grant, ``granted_q`` through a fan-out of three buffers and the functional-write event
logic to ``event_delta[18]`` (+0.149 ns), so the read-data select is no longer the worst
path and no RTL change is proposed for it here.

Own checks, production test, trial top
--------------------------------------

``make own-checks`` on this build:

- ``check-utilization``: **FAIL**, standard cells 931,428 um2 and macros 579,854 um2 over
  the 2,893,995 um2 core, 52.22% against 52.0%.
- ``check-ir-shift`` stopped first with ``PSM-0021`` (Metal1 has zero resistance): see
  below. With the technology LEF's resistances it passes: 0.886% VDD and 0.816% VSS at
  1.25 times the typical corner's drop, against 1.6%.
- Every other check passed: skew 0.338 ns core (slow) and 0.272 / 0.269 / 0.235 ns in
  shift groups 0 / 1 / 2; hold buffers 230 cells, 0.40% of the cell area; eight chains of
  875 or 876 flops; reset and scan shift simulations; ``check_views`` every arc within
  5 ps; ``check_pg`` 186,087 instances and 372,185 supply pins on their rails;
  ``check_eco_scope``; the strict antenna reading of the final GDS with no gate over the
  limit; ``check_lef`` with 246 input gate areas.

``make -j 3 production-march`` passed its fault-free and fault runs, but its two
delay-annotated runs had read no delays: Icarus stopped on a syntax error in the cell
copy of the SDF (``SDF ERROR ... Invalid/malformed delay type`` at the copy's line
387,782), and the target's ``grep "^ERROR"`` did not match the ``SDF ERROR`` lines. The
platform's Liberty gives some scan flops a ``CLK`` to ``Q`` arc whose rise and fall
agree, and ``write_sdf`` then writes one value for the arc, which the copy's pattern in
``scripts/write_sdf.tcl`` did not take and copied through. The pattern now takes a path
with one value, and the target fails on an ``SDF ERROR`` line (shown failing on the
annotation log of this run, kept outside the repository). After the fix both SDF runs
passed with 0 SDF messages (46 frames, 30,983 cycles from the start command to done).

``make power-corners`` on this build: func power 56.56 mW at the slow corner and
82.97 mW at the fast one, func drop 0.466% (VDD, slow) and 0.459% (VDD, fast) against
1.6%; shift drop at 1.25 times, with the technology LEF's resistances, 0.955% VDD and
0.879% VSS at the slow corner, the worst of the three. Every tap current check passed.

``make trial-top`` with the new abstract: 0 routing violations, 533 of 533 pins routed,
246 of 246 block inputs read as gates by the antenna check, 0 violating nets; its fault
cases failed as they should.

Layer resistances in the database
---------------------------------

``set_layer_rc`` without ``-corner`` writes the figure into the database's technology as
well as into the estimator (OpenROAD's own procedure says so), and the single-corner
stages apply the fit that way. Every database from placement on therefore carries the
estimator's figures as the layers' resistance: release 1.1's carried the platform's
(Metal1 1.367 ohm a square, Via1 2 ohm), this build's the fit's (Metal1 0, which the
fit leaves out because no signal runs on it). The sign-off command sets the kit's own
resistances before its extraction and its drop analysis, so its results do not depend
on this, but ``scripts/check_ir_shift.py`` read the database's. It now sets the
technology LEF's resistances itself (Metal1 0.135, Metal2 to Metal5 0.103 ohm a square,
20 ohm a via). Release 1.1's final database read that way gives 0.867% VDD and 0.802%
VSS, where run 27 had 0.887% and 1.067% on the platform's figures. Applying the fit with
``-corner`` in every stage would keep the database's technology as the LEF gives it; that
changes ``flow/rc.tcl`` and so rebuilds the layout, and is left to the next rebuild.

Why the utilization misses
--------------------------

The routed standard cells grew by 8,829 um2 over release 1.1: repair buffers +10,251 um2
(9,981 against 9,082), resized logic +1,406, clock tree +287, hold cells -2,798, router
diodes -289. 52% allows 925,023 um2, so 6,405 um2 would have to go. Two probes on this
build measured what the release's scope allows:

- Placement with the platform's wire figures and the transition limit (a copy of the
  repository, ``flow/place.tcl`` alone, 3 min): 863,351 um2 of placed cells against
  858,988 for release 1.1 and 869,154 with the fit. The limit alone adds 4,364 um2 at
  placement; release 1.1 grew 63,611 um2 from placement to the end, which would give
  926,962 um2 (52.07%) before any other change. No choice of wire figures therefore holds
  52% with the limit.
- Area recovery on the routed database: ``repair_timing -recover_power 100`` against the
  sign-off extraction of the diode stage's output, with the clock tree, the hold cells and
  the diodes held (a scratch script, not kept in the flow). It resized 1,073 cells and
  recovered 3,821 um2, took the slow setup slack from +0.149 to +0.075 ns before any
  reroute, and left 203 pins over a slew or capacitance limit. The following
  ``repair_design`` stopped with ``RSZ-0074`` (a resized net without a usable global
  route). Even in full, 3,821 um2 would leave 52.09%.

What would close it lies outside this release: the 5,530 tie cells (40,135 um2, one for
each tied pin) shared between neighbouring pins, or the repair buffers recovered after
the timing ECO. Sharing the ties eight to one would remove about 35,000 um2 (an
estimate from the cell count, not a run), or 1.2 points of utilization.
