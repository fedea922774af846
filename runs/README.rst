Runs
====

Each row is one run of the flow. Timing is at the slow corner with ideal
clocks (before the tree), so hold is only indicative. Cell area counts the
placed standard cells without the macros (579,854 um2).

===  ======  ===========  =======  ========  ========  ========  ========  =======  ===========
run  design  die, um      stage    func WNS  func TNS  hold      overflow  DRC      cell area
===  ======  ===========  =======  ========  ========  ========  ========  =======  ===========
01   stub    2000 x 1250  placed   -1.654    -1227.7   -0.481    not run   not run  580,167
03   RTL     2000 x 1250  placed   -3.068    -357.6    -0.132    not run   not run  840,134 (a)
04   RTL     2176 x 1360  placed   -0.257    -9.20     -0.191    none (b)  not run  834,530
06   RTL     2176 x 1360  placed   -0.257    -9.21     -0.191    not run   not run  844,164
07   RTL     2176 x 1360  placed   -0.306    -11.88    -0.108    not run   not run  847,934
07   RTL     2176 x 1360  groute   -0.693    -38.46    +0.050    0         not run  not read
09   RTL     2176 x 1360  placed   +0.105    0.00      -0.133    not run   not run  859,937
10   RTL     2176 x 1360  routed   -1.032    -61.69    -0.028    (c)       0 (d)    921,334
11   RTL     2176 x 1360  groute   -0.090    n/a       -0.075    0         not run  (e)
12   RTL     2176 x 1360  placed   +0.016    0.00      -0.100    not run   not run  not read
12   RTL     2176 x 1360  groute   -0.169    n/a       -0.087    0         not run  not read
12   RTL     2176 x 1360  routed   -0.83     -84.82    -0.02     0         0 (d)    (f)
12   RTL     2176 x 1360  ECO      +0.024    0.00      +0.049    0         (g)      922,572
16   RTL     2176 x 1360  ECO      +0.024    0.00      +0.049    0         (h)      922,572
24   RTL     2176 x 1360  ECO      +0.024    0.00      +0.049    0         (i)      922,572
27   RTL     2176 x 1360  diodes   +0.024    0.00      +0.049    0         (j)      922,599
28   RTL     2176 x 1360  diodes   +0.024    0.00      +0.049    0         (k)      922,599
30   RTL     2176 x 1360  placed   not read  not read  not read  not run   not run  869,154
30   RTL     2176 x 1360  groute   +0.065    0.00      +0.079    0         not run  not read
30   RTL     2176 x 1360  routed   -0.189    -0.7      +0.05     0         0 (d)    (l)
30   RTL     2176 x 1360  diodes   +0.149    0.00      +0.047    0         (m)      931,428
31   RTL     2176 x 1360  recover  -0.103    not read  +0.054    0         0 (d)    925,743 (n)
32   RTL     2176 x 1360  placed   not read  not read  not read  not run   not run  866,621
32   RTL     2176 x 1360  groute   +0.059    0.00      +0.080    0         not run  not read
32   RTL     2176 x 1360  routed   -0.52     not read  +0.05     0         0 (d)    (l)
32   RTL     2176 x 1360  diodes   +0.177    0.00      +0.050    0         (o)      921,603
33   RTL     2176 x 1360  diodes   +0.177    0.00      +0.050    0         (p)      921,603
34   RTL     2176 x 1360  diodes   +0.177    0.00      +0.050    0         (q)      921,603
35   RTL     2176 x 1360  groute   +0.012    0.00      +0.074    0         not run  889,796 (r)
36   RTL     2176 x 1360  groute   +0.012    0.00      +0.084    0         not run  881,614 (s)
36   RTL     2176 x 1360  routed   -0.22     not read  +0.03     0         0 (d)    (l)
36   RTL     2176 x 1360  diodes   +0.068    0.00      +0.029    0         (t)      882,822
37   RTL     2176 x 1360  diodes   +0.068    0.00      +0.029    0         (u)      882,822
38   RTL     2176 x 1360  groute   +0.006    0.00      -0.006    0         not run  not read
38   RTL     2176 x 1360  routed   -0.41     not read  -0.01     0         0 (d)    (l)
38   RTL     2176 x 1360  diodes   +0.147    0.00      +0.036    0         (v)      895,797
39   RTL     2176 x 1360  metal    +0.148    0.00      +0.036    0         (w)      895,797
40   RTL     2176 x 1360  diodes   +0.147    0.00      +0.036    0         (v)      895,797
===  ======  ===========  =======  ========  ========  ========  ========  =======  ===========

(a) measured after the repair_timing trial on that database.
(b) global route of the placement trial in run 04, before the clock tree.
(c) the global-route log of run 10 was overwritten; detailed routing converged.
(d) the router's checker; the sign-off command's checker reports 19,574 markers, most
    of them Min_Area (runs/10_route_signoff.rst). Run 10's timing is the sign-off
    command's, over both modes and all corners.

(e) the rejected select-last write data of run 11, 41,276 cells without buffers.
(f) run 12's routed row is the sign-off command's extraction read in the first ECO session.
(g) see runs/12_eco_signoff.rst. Run 12's ECO row is the sign-off command's timing of the
    final layout over both modes and all corners.
(h) run 16 rebuilt run 12's layout from a clean checkout with ``make signoff``, byte for
    byte, and its sign-off run gave run 12's figures and SIGNOFF PASS.
(i) run 24 rebuilt the same layout with ``make signoff`` from a clean clone of the release
    commit, byte for byte with a rebuild in the working folder, and both sign-off runs
    gave SIGNOFF PASS.
(j) release 1.1: run 12's layout with the diode stage's five diodes, timed by the
    sign-off command over both modes and all corners (runs/27_release_1v1.rst).
(k) run 28 rebuilt release 1.1 with ``make signoff`` from a clean clone, byte for byte with
    the working folder's build of run 27, and its sign-off run gave SIGNOFF PASS.
(l) run 30's routed row is the sign-off command's extraction of ``5_route.odb``, read in the
    first ECO round, as for run 12.
(m) the release 1.2 candidate, rebuilt from placement on the transition limit and the
    fitted wire figures: SIGNOFF PASS over both modes and all corners, utilization 52.22%
    against the 52% target (runs/30_rebuild_1v2.rst).
(n) a second rebuild in a scratch clone, with area recovery after the third ECO round,
    timed by the sign-off command's extraction before the diode stage, where it was
    stopped (runs/31_rebuild_trial.rst).
(o) release 1.2: the third rebuild from placement, with clock-tree leaves of
    ``sg13g2_buf_4`` and relative-error placement figures; SIGNOFF PASS, utilization
    51.88% (runs/32_rebuild_clock_leaves.rst). Its routed row is the sign-off command's
    extraction of ``5_route.odb``, read in the first ECO round.
(p) release 1.2 rebuilt from nothing in the working folder of a new machine, byte for
    byte in views and picture with run 32, and its release run (runs/33_release_1v2.rst).
(q) ``make signoff`` from a clean clone of release 1.2, compared with run 33's build
    (runs/34_clean_release_1v2.rst).
(r) trial B of run 35 (tie cells shared, density 0.7), the setting that release 1.3 took;
    the cell area is at global route (runs/35_area_trials.rst).
(s) the cell area at the shift-mode hold repair after global route (50.50%).
(t) release 1.3: shared tie cells, density 0.7, power recovery, a fourth ECO round and the
    macro output stage; SIGNOFF PASS, utilization 50.54% (runs/36_release_1v3.rst).
(u) ``make signoff`` in a clone, compared with run 36's build (runs/37_clean_release_1v3.rst).
(v) release 1.4: spare cells, decap cells, hold-cell trim and slow-driver upsizing; SIGNOFF
    PASS, utilization 50.99% with the spares, decap left out (runs/38_release_1v4.rst).
(w) metal-only trial on a copy of release 1.4: a spare delay cell on one SRAM input, base
    layers frozen (runs/39_metal_eco_trial.rst).

Records: 01_stub_place.rst, 02_engines.rst (synthesis only), 03_first_real_place.rst,
04_outline_and_repair.rst, 05_scan_enable_tree.rst, 06_place.rst, 07_port_buffers.rst,
08_early_constraints.rst (signoff --early on the placed database), 09_grant_register.rst, 10_route_signoff.rst,
11_write_data_select.rst, 12_eco_signoff.rst, 13_mutants.rst, 14_whole_signoff.rst (one whole
sign-off run on run 12's layout: SIGNOFF PASS), 15_clean_rebuild.rst (rebuilds from a clean
checkout: the first stopped in ECO round 2), 16_clean_make_signoff.rst (one ``make signoff`` from a
clean checkout: SIGNOFF PASS, own checks pass, 4 h 43 min),
17_bench_replay.rst (one generator for each bench stream; equal port logs on the RTL and
both netlists), 18_mutant_survivors.rst (the four survivors simulated and proved),
19_planned_size.rst (cells and area by unit), 20_power_corners.rst (power, IR and tap
currents at every corner), 21_views.rst (hand-off views from the sign-off parasitics),
22_production_march.rst (production March C- on the final netlist),
23_release.rst (the release run of the sign-off command: SIGNOFF PASS),
24_clean_release_signoff.rst (``make signoff`` from a clean clone of the release commit:
SIGNOFF PASS, 3 h 12 min; the netlist check with supply pins and the strict antenna reading),
25_trial_top.rst (the abstract routed in a chip-style top),
26_antenna_trial.rst (diodes on the five gates of the strict antenna reading, on a copy),
27_release_1v1.rst (release 1.1: the diode stage, antenna figures in the abstract, the
release run, own checks and production test),
28_clean_release_1v1.rst (``make signoff`` from a clean clone of release 1.1: SIGNOFF
PASS, 2 h 37 min, byte-identical to the working folder's build),
29_rc_fit.rst (the flow's wire figures fitted to the sign-off extraction, and timing on one
routed database with each estimator),
30_rebuild_1v2.rst (the layout rebuilt from placement on the transition limit and the
fitted figures: SIGNOFF PASS, utilization 52.22% against 52%),
31_rebuild_trial.rst and 31_rebuild_trial.patch (a second rebuild in a scratch clone, with
relative-error placement figures and area recovery: 52.03%, func setup -0.103 ns; not
kept in the flow),
32_rebuild_clock_leaves.rst (the third rebuild, with smaller clock-tree cells: SIGNOFF
PASS, 51.88%; release 1.2), 33_release_1v2.rst (release 1.2 rebuilt on a new machine and
its release run), 34_clean_release_1v2.rst (``make signoff`` from a clean clone of
release 1.2), 35_area_trials.rst (where release 1.2's placement buffers come from, and
four placement trials), 36_release_1v3.rst (release 1.3: three starts, the recorded and
release runs), 37_clean_release_1v3.rst (``make signoff`` in a clone of release 1.3),
38_release_1v4.rst (release 1.4: four starts, the recorded and release runs),
39_metal_eco_trial.rst (the metal-only ECO trial), 40_clean_release_1v4.rst (``make
signoff`` from an empty clone of release 1.4), 41_pass_timeout_eco.rst (the pass time-out
as a metal-only ECO on release 1.4, four attempts),
42_release_1v5.rst (release 1.5 laid out from the patched sources), 43_snapshot_offer.rst
(release 1.5 laid out again with the snapshot-offer mend, and its empty-clone build),
44_mend_stage.rst (a resize stage on run 43's routed database), 45_release_1v5.rst (the
stage with a 73rd spare cluster; release 1.5's record and release runs),
backend_first_pass.rst and backend_check_faults.rst (back-end stages and own checks).

Runs 17 to 26 are analyses, checks and rebuilds of run 12's layout, which none of them
changed; run 26 changed a copy. Run 27 added the diode stage's five diodes to it for
release 1.1. Run 29 measured release 1.1's first routed database, and run 30 rebuilt the
layout from placement, which missed the utilization target; run 31 tried again in a
scratch clone and was not kept. Run 32 rebuilt it a third time, and that layout is
release 1.2; runs 33 and 34 rebuilt it from the release commit. Run 35 traced release
1.2's placement buffers to their nets and tried four placement settings, run 36 rebuilt
the layout from placement as release 1.3, and run 37 rebuilt it in a clone. Run 38
rebuilt the layout from placement with spare and decap cells as release 1.4, and run 39
tried a metal-only ECO on a copy of it. Run 40 rebuilt release 1.4 from an empty clone,
and run 41 made the pass time-out as a metal-only ECO on that layout. Runs 42 and 43 laid
out release 1.5's patched sources; runs 44 and 45 added a resize stage to the end of that
layout's flow, and run 45's layout is release 1.5.

===  ===============================  ==================================================
run  what ran                         result
===  ===============================  ==================================================
17   bench on RTL, synth.v, final.v   equal port logs; pass 205,068 cycles, 68.12 mW
18   four mutants, simulation, proof  no port difference in 12 runs; 9 of 9 proofs
19   cell count by unit               40,261 cells after synthesis, 57,801 routed
20   power and IR at three corners    worst 1.133% (shift, slow, VSS) against 1.6%
21   views and flat timing            every arc within 5 ps (0.7 ps worst)
22   production March on final.v      pass; 12 of 12 faults; slow and fast SDF pass
23   sign-off, --release              SIGNOFF PASS, 31 passed
24   make signoff, clean clone        SIGNOFF PASS, 30 passed; byte-identical layout
24   strict antenna reading           5 gates over 200 (200.7 to 254.9), a listed miss
25   abstract in a trial top          0 violations, 533 of 533 pins, windows DRC clean
26   five diodes, on a copy           strict antenna reading clean; SIGNOFF PASS, 31 passed
27   release 1.1, --release           SIGNOFF PASS, 31 passed; strict reading clean
27   own checks, production March     all pass; 12 of 12 faults; slow and fast SDF pass
28   make signoff, clean clone        SIGNOFF PASS, 30 passed; byte-identical layout
29   wire figures fitted, rc-compare  global route estimates: 8 ps bias, 0.203 ns spread
30   rebuild from placement           SIGNOFF PASS, 30 passed; utilization 52.22%, a miss
30   own checks, production March     all pass but utilization; SDF runs fixed and rerun
31   second rebuild, scratch clone    52.03% after recovering 3,253 um2; setup -0.103 ns
32   third rebuild, smaller clock     SIGNOFF PASS; utilization 51.88%; release 1.2
     tree cells
33   release 1.2, --release           SIGNOFF PASS, 31 passed; views and picture equal
33   own checks, production March     all pass; 12 of 12 faults; slow and fast SDF pass
34   make signoff, clean clone        SIGNOFF PASS, 30 passed; byte-identical layout
35   placement trials                 tie sharing and density 0.7 chosen; 50.78% at groute
36   release 1.3, record, release     SIGNOFF PASS; 50.54%, 63.98 mW, slowest pin 1.129 ns
36   own checks, production March     all pass; 12 of 12 faults; slow and fast SDF pass
37   make signoff in a clone          SIGNOFF PASS, 30 passed; byte-identical layout
38   release 1.4, record, release     SIGNOFF PASS; 50.99%, setup +0.147 ns, 657 pF decap
38   own checks, production March     all pass; 12 of 12 faults; slow and fast SDF pass
39   metal-only ECO trial             frozen base layers; SIGNOFF PASS, 31 passed; 69 nets rerouted
40   make signoff, empty clone        SIGNOFF PASS, 31 passed; same layout, 3 h 13 min
41   pass time-out ECO, attempt 3     equiv, rtl, gatesim fail on one merged read gate; 25 pass
41   pass time-out ECO, attempt 4     29 passed, equiv/rtl/gatesim pass; goals: 1 cell removed
41   masks against release 1.4        9 metal and via masks, no base layer
42   release 1.5, attempt 2           GRT-0116: one gcell one Metal4 track short
42   release 1.5, attempt 3           global route setup -1.290 ns after legalizing
42   release 1.5, attempt 4, record   SIGNOFF PASS, 30 passed; setup +0.127 ns; spares 228 um
42   release 1.5, --release           SIGNOFF PASS, 31 passed
42   own checks, production March     all pass but spares (228.2 um); 12 of 12; SDF pass
42   release 1.4 rebuilt              LEF and six Liberty views equal the committed
43   release 1.5 with snapshot mend   layout and views byte-equal in an empty clone
43   sign-off of the clone's build    SIGNOFF FAIL: hold fast -0.002 ns, 11 slow slews
43   own checks, production March     all pass but spares (228.9 um); 12 of 12; SDF pass
44   resize stage, two cells          SIGNOFF PASS, 30 passed (record); hold fast +0.006 ns
45   resize stage with spare cluster  record and release: SIGNOFF PASS, 30 and 31 passed
45   own checks, production March     all pass, spares 142.9 um; 12 of 12; SDF pass
45   empty clone, layout, sign-off    same layout and views; SIGNOFF PASS, 30 passed
45   trial top, power, replay, edge   0 violations; IR 0.479%; logs equal; sweeps pass
===  ===============================  ==================================================
