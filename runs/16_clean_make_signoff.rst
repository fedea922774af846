Run 16: ``make signoff`` from a clean checkout, one run
=======================================================

Command, in a fresh clone of commit e9a569a with an empty ``HOME``, 8 threads, with no
other heavy job on the machine but a 6-thread ECO trial (below) during the first hour::

    git clone <repository> clean && cd clean
    env HOME=<empty folder> make signoff JOBS=8

Result: ``make signoff`` exited with status 0 after 17,009 s (4 h 43 min). The sign-off
command gave **SIGNOFF PASS barometer: 29 passed; not applicable: lock, frozen, rebuilt,
levels, faults**, and every one of the project's own checks passed. The lock check is not
applicable in a clone outside the project's working folder, where the specification's
limits are not present beside it; run 14 compared the lock on the same layout and it
passed. The record check found every main figure within its tolerance of
``runs/signoff.csv``.

Time of each part (from the clone's file times):

=====================================================  =========  ==========
part                                                   ends at    takes
=====================================================  =========  ==========
synthesis                                              0:01       1 min
floorplan, grid, placement, scan stitching              0:06       5 min
clock trees (both modes)                               0:12       6 min
global route, shift hold repair                        0:22       10 min
detailed routing                                       1:50       88 min
extraction and ECO round 1                             2:31       41 min
extraction and ECO round 2                             2:53       22 min
extraction and ECO round 3                             3:13       20 min
final database, GDS, LEF, three Liberty views          3:16       3 min
sign-off command (``-j 8``; drc the longest, 4,778 s)  4:35       80 min
project's own checks                                   4:43       8 min
=====================================================  =========  ==========

The rebuilt results were compared with run 12's build, the layout that run 14 signed off:
``synth.v``, every stage database from the floorplan to ``5_route.odb``, ``5_eco1.odb``,
``5_eco2.odb``, ``5_eco3.odb``, ``final.odb``, ``final.def``, ``final.v``, ``final.sdc``,
``barometer.lef`` and the three Liberty views are byte-identical (``cmp``);
``final.spef`` differs only in its ``*DATE`` line, and ``final.gds`` has the same
7,706,650 records, equal apart from the dates in its library and structure headers
(a record-by-record comparison that skips those dates).

Output of the sign-off command (notes shortened to the survivors of the mutant check,
which ``runs/13_mutants.rst`` explains, and a few others; the line of the lock check,
not applicable as said above, left out)::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 16 s
    PASS  structure    7 of 7 items passed, 46 s
    PASS  bench        17 of 17 items passed, 105 s
    PASS  crossings    8 of 8 items passed, 171 s
    PASS  placement    3 of 3 items passed, 171 s
    PASS  equiv        6 of 6 items passed, 188 s
            note: compared only with scan_en = 0, scan_mode = 0
    PASS  parasitics   3 of 3 items passed, 228 s
    PASS  electrical   19 of 19 items passed, 229 s
    PASS  slack        42 of 42 items passed, 236 s
    PASS  corners      12 of 12 items passed, 260 s
    PASS  antenna      1 of 1 items passed, 299 s
    PASS  coverage     3 of 3 items passed, 323 s
    PASS  grid         7 of 7 items passed, 375 s
    PASS  constrained  19 of 19 items passed, 566 s
    PASS  clocks       19 of 19 items passed, 566 s
    PASS  exceptions   3 of 3 items passed, 566 s
    PASS  sdc          24 of 24 items passed, 635 s
    PASS  macros       15 of 15 items passed, 829 s
    PASS  gatesim      24 of 24 items passed, 870 s
    PASS  routing      6 of 6 items passed, 906 s
    PASS  power        4 of 4 items passed, 1104 s
    PASS  rtl          6 of 6 items passed, 1120 s
    PASS  ir           2 of 2 items passed, 1299 s
    PASS  mutants      2 of 2 items passed, 1408 s
            note: survivor 0 (all): rtl/cache_pipeline.sv:353: 'state == STATE_BUS' stuck at 1
            note: survivor 1 (all): rtl/test_scheduler.sv:182: u_test_scheduler.ring_issue stuck at 0
            note: survivor 25 (all): rtl/memory_port.sv:134: u_dcache_port_data1.read_pending stuck at 1
            note: survivor 106 (control): rtl/march_engine.sv:617: 'mode == MODE_TEST' stuck at 1
    PASS  lvs          12 of 12 items passed, 1493 s
    PASS  drc          3 of 3 items passed, 4778 s
            note: density was not checked
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS barometer: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The project's own checks, from the same run::

    check_utilization: utilization 51.92% (limit 52.0%)
    check_skew: func  slow core       6618 registers  skew 0.395 ns ok
    check_skew: shift slow group 0    2496 registers  skew 0.330 ns ok
    check_skew: shift slow group 1    1921 registers  skew 0.275 ns ok
    check_skew: shift slow group 2    2604 registers  skew 0.337 ns ok
    check_holdshare: hold buffers 411, 6528 um2, 0.71% (limit 8%)
    check_scan: chain lengths 875 to 876 (spread 1, limit 1)
    check_scan: group 0: 2487 flops, 35.5%; group 1: 1913, 27.3%; group 2: 2604, 37.2% (limit 40%)
    check_ir_shift: VDD: worst drop 10.45 mV (0.871% of 1.2 V, 1.089% at 1.25 times), limit 1.6%
    check_ir_shift: VSS: worst drop 12.80 mV (1.067% of 1.2 V, 1.334% at 1.25 times), limit 1.6%
    reset_tb: PASS, no control output unknown after reset
    scan_tb: PASS, every chain shifts its pattern to scan_out (0 wrong bits in 8 chains)

The fast-corner skews are 0.160 ns (core) and 0.135 to 0.154 ns (groups).

ECO trial beside the run: RSZ-0074 again
----------------------------------------

In a build folder of its own, on run 12's routed database and run 12's extraction of it,
the ECO script was run with the settings of run 15's first rebuild (buffering and 0.2 ns
of setup margin in round 1 and in round 2):

- Round 1 gave the first rebuild's round 1 again: 14 nets buffered, 179 cells changed,
  360 nets rerouted, setup +0.12 ns (estimate) after the repair.
- Round 2, on the sign-off command's extraction of that layout, stopped in
  ``repair_timing`` with the same message on the same net (``place25511/X``,
  ``net25511``, grid 1666800, 1040400, route to 1 pin of 6). The stop is therefore
  repeatable, not a one-off of the first rebuild.
- ``set_dont_touch`` on ``net25511`` before ``repair_timing`` did not avoid it: the same
  message, at the same point.
- The net's seven pins, its cells' places and its 28 route guides are the same in the
  routed database and in round 1's result; round 1 did not touch it. In round 1 the
  resizer had already warned ``makeBufferedNet failed for driver place25511/X``
  (RSZ-0075), one of 31 drivers it warned about.
- Same-layer route guides that overlap, a guess at what breaks the resizer's walk of
  the route, are found on 21,607 of the 23,160 nets with three or more pins, and on 0
  to 16 pairs in the warned drivers' nets, so they do not single out these nets.

The cause inside the tool is still not found. The flow keeps run 12's recipe (rounds 1
and 2 without buffering, 0.05 ns of margin), which this run completed.
