Run 24: ``make signoff`` from a clean clone of the release commit
=================================================================

Command, in a fresh clone of the release commit cb14d36 with an empty ``HOME``, 8 threads::

    git clone <repository> clean && cd clean && git checkout cb14d36
    env HOME=<empty folder> make signoff JOBS=8

Beside it, on the same machine and started two minutes later, ``make signoff JOBS=8`` ran
in the working folder from an empty ``build/`` at a lower priority (``nice -n 5``), on
commit 433e9c6, whose changes after cb14d36 are documents, records and the trial-top
targets, none of which the flow or the sign-off command reads. The machine was a new
one, on which no build of the project had run before, so both runs began with nothing.

Result
------

``make signoff`` in the clean clone exited with status 0 after 11,522 s (3 h 12 min). The
sign-off command gave **SIGNOFF PASS barometer: 30 passed; not applicable: lock, frozen,
levels, faults**, and every one of the project's own checks and the production March run
passed. The lock check is not applicable in a clone outside the project's working folder,
where the specification's limits are not beside it. The run in the working folder, where
they are, gave **SIGNOFF PASS barometer: 31 passed; not applicable: frozen, levels,
faults** with the lock check passing on the same layout. The record check found every
main figure within its tolerance of ``runs/signoff.csv`` in both runs, and the rebuilt
check found the committed LEF and six Liberty views equal to the ones rebuilt.

Time of each part in the clean clone (from its file times; both runs shared the machine):

=====================================================  =========  ==========
part                                                   ends at    takes
=====================================================  =========  ==========
synthesis                                              0:01       1 min
floorplan, grid, placement, scan stitching              0:05       4 min
clock trees (both modes)                               0:08       4 min
global route, shift hold repair                        0:14       6 min
detailed routing                                       0:56       42 min
extraction and ECO round 1                             1:17       20 min
extraction and ECO round 2                             1:29       13 min
extraction and ECO round 3                             1:43       13 min
final database, GDS, views from sign-off parasitics    1:48       6 min
sign-off command (``-j 8``; drc the longest, 2,895 s)  2:36       48 min
project's own checks, the view comparison included     2:46       10 min
production March (``-j 3``; the slow SDF run longest)  3:12       26 min
=====================================================  =========  ==========

Comparison with the signed-off layout
-------------------------------------

The build of run 12, which runs 14 and 23 signed off, was not on this machine. The clean
clone's results were compared with the working folder's rebuild (``cmp``), and through
it with what the repository holds of run 12's layout:

- ``synth.v``, every stage database from ``2_1_outline.odb`` to ``5_route.odb``,
  ``5_eco1.odb``, ``5_eco2.odb``, ``5_eco3.odb``, ``final.odb``, ``final.def``,
  ``final.v``, ``final.sdc`` and ``barometer.lef`` are byte-identical in the two builds;
  so are the views ``barometer.lef``, ``barometer.v``, ``barometer_pg.v``, both modes'
  SDC and the six Liberty views.
- ``final.spef`` and the three view SPEF files differ only in their ``*DATE`` line.
- ``final.gds`` and the view GDS have 7,706,650 records each, equal apart from the dates
  in the library and structure headers (a record-by-record comparison that skips those
  dates). Run 16 counted the same 7,706,650 records in run 12's GDS.
- The LEF and the six Liberty views are byte-identical to the ones committed in
  ``views/``, which ``make views-commit`` copied from run 12's layout (run 21).
- The layout picture drawn by ``flow/picture.py`` from the clean clone's ``final.odb`` at
  3 um a pixel is byte-identical to ``runs/barometer_final.png``, drawn from run 12's.
- Of the 106 figures in the two sign-off reports, 105 are equal; the other is the wall
  time of the RTL simulation (7.4 s and 8.8 s). The slacks are those of run 23: func setup
  +0.024, +1.118 and +1.649 ns at the slow, typical and fast corners, func hold +0.259,
  +0.149 and +0.049 ns, shift setup +3.708 ns at the slow corner, and shift hold +0.259,
  +0.160 and +0.089 ns.

Output of the sign-off command in the clean clone (notes shortened, and cut to the four
survivors of the mutant check, which ``runs/13_mutants.rst`` explains, and a few others;
the line of the lock check, not applicable as said above, left out)::

    signoff 1.6d: barometer (block, ihp-sg13g2); logs in build/signoff/barometer
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      7 of 7 items passed, 2 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 12 s
    PASS  structure    7 of 7 items passed, 42 s
    PASS  placement    3 of 3 items passed, 44 s
    PASS  antenna      1 of 1 items passed, 77 s
    PASS  crossings    8 of 8 items passed, 104 s
    PASS  equiv        6 of 6 items passed, 148 s
            note: compared only with scan_en = 0, scan_mode = 0
    PASS  grid         7 of 7 items passed, 159 s
    PASS  parasitics   3 of 3 items passed, 162 s
    PASS  electrical   19 of 19 items passed, 162 s
    PASS  slack        42 of 42 items passed, 169 s
    PASS  corners      12 of 12 items passed, 170 s
    PASS  bench        17 of 17 items passed, 223 s
    PASS  exceptions   3 of 3 items passed, 418 s
    PASS  constrained  19 of 19 items passed, 420 s
    PASS  clocks       19 of 19 items passed, 420 s
    PASS  sdc          24 of 24 items passed, 428 s
    PASS  coverage     3 of 3 items passed, 429 s
    PASS  routing      6 of 6 items passed, 520 s
    PASS  macros       15 of 15 items passed, 532 s
    PASS  gatesim      24 of 24 items passed, 728 s
    PASS  rtl          6 of 6 items passed, 765 s
    PASS  power        4 of 4 items passed, 858 s
    PASS  lvs          12 of 12 items passed, 876 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x16_c2_bm_bist, RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_512x32_c2_bm_bist (the kit's)
    PASS  ir           2 of 2 items passed, 1001 s
    PASS  mutants      2 of 2 items passed, 1072 s
            note: survivor 0 (all): rtl/cache_pipeline.sv:353: 'state == STATE_BUS' stuck at 1
            note: survivor 1 (all): rtl/test_scheduler.sv:182: u_test_scheduler.ring_issue stuck at 0
            note: survivor 25 (all): rtl/memory_port.sv:134: u_dcache_port_data1.read_pending stuck at 1
            note: survivor 106 (control): rtl/march_engine.sv:617: 'mode == MODE_TEST' stuck at 1
    PASS  drc          3 of 3 items passed, 2895 s
            note: density was not checked
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS barometer: 30 passed; not applicable: lock, frozen, levels, faults

The project's own checks, from the same run::

    check_utilization: utilization 51.92% (limit 52.0%)
    check_skew: func  slow core       6618 registers  skew 0.395 ns ok
    check_skew: func  fast core       6618 registers  skew 0.160 ns ok
    check_skew: shift slow group 0    2496 registers  skew 0.330 ns ok
    check_skew: shift slow group 1    1921 registers  skew 0.275 ns ok
    check_skew: shift slow group 2    2604 registers  skew 0.337 ns ok
    check_holdshare: hold buffers 411, 6528 um2, 0.71% (limit 8%)
    check_scan: chain lengths 875 to 876 (spread 1, limit 1)
    check_scan: group 0: 2487 flops, 35.5%; group 1: 1913, 27.3%; group 2: 2604, 37.2% (limit 40%)
    check_ir_shift: VDD: worst drop 10.65 mV (0.887% of 1.2 V, 1.109% at 1.25 times), limit 1.6%
    check_ir_shift: VSS: worst drop 12.80 mV (1.067% of 1.2 V, 1.334% at 1.25 times), limit 1.6%
    reset_tb: PASS, no control output unknown after reset
    scan_tb: PASS, every chain shifts its pattern to scan_out
    check_views: PASS every compared arc within 5 ps

The shift-mode ``VDD`` drop is that of runs 20 and 23. Run 16's 0.871% came before run 20
made the script feed the middle ``VDD`` taps from the same stripe as the sign-off
configuration (``runs/20_power_corners.rst``).

Production March, from the same run: the fault-free run, the slow-corner and the
fast-corner SDF runs each end with ``production_tb: PASS, 46 frames`` and ``production
test busy 30983 cycles (258.18 us) from the start command to done``, with the cycles of
each memory equal to run 22's; the fault run ends with ``12 of 12 faults reported`` and
``production_tb: PASS, 586 frames``.

Checks added beside the run
---------------------------

Two checks that the sign-off command does not make were run on the working folder's
build, which is byte-identical to the clean clone's:

- ``make check-pg`` (now one of the own checks) compares ``barometer_pg.v`` with
  ``barometer.v``::

      check_pg_netlist: read build/barometer/views/barometer_pg.v: 185923 instances; build/barometer/views/barometer.v: 185923 instances
      check_pg_netlist: 185923 instances, 54 signal ports: signal connections equal; 371857 supply pins, each on its rail (power to VDD, ground to VSS)
      check_pg_netlist: PASS

  ``make check-pg-fault`` shows it failing on three damaged copies: an SRAM's
  ``VDDARRAY!`` on ``VSS``, a register's ``VDD`` left open, and a register's data input
  moved to another net.

- ``make antenna-strict`` runs the kit's antenna deck in a stricter form, written at run
  time into the build folder, in which a gate counts as protected at a metal level only
  where a contacted diffusion of more than 0.16 um2 joins its net by that level. The
  kit's deck takes that protection from the whole metal stack. The stricter reading flags
  five gates, each with two gate polygons (48 markers in 31 rules, 1,106 s at 8 threads;
  the target exits with an error, as it must while any gate is flagged):

  =========================  ==================  ===========  ================================
  gate polygons at (um)      in                  worst ratio  rules broken (Ant.b, cumulative)
  =========================  ==================  ===========  ================================
  211.7, 1184.4 and 1186.5   ``u_icache_data0``  203.0        Metal3 to TopMetal2
  223.0, 1201.2 and 1203.3   ``u_icache_data0``  254.9        Metal3 to TopMetal2
  617.0, 1201.2 and 1203.3   ``u_icache_tag0``   207.9        Metal4 to TopMetal2
  1184.5, 643.3 and 644.7    register file 0     200.7        Metal3 to TopMetal2
  1940.0, 1201.2 and 1203.3  ``u_dcache_data0``  241.1        Metal3 to TopMetal2
  =========================  ==================  ===========  ================================

  Four lie inside SRAM macros, 26 to 46 um above their pin edge. The same deck on the
  kit's GDS of the 512x32 and 256x16 macros alone flags nothing, so it is the block's
  wiring on the macros' pins that breaks the ratio. ``scripts/trace_macro_gate.py``
  extracts a macro's or a cell's GDS from GatPoly to Metal5 with KLayout and finds the
  LEF pins on each flagged gate's net (run with ``$PYTHON_EXE``, in each macro's own
  coordinates; it fails where a point lies on no gate). All four are address pins, each on a net of one driver and the
  macro, with the driver 80 to 130 um south of the pin edge:

  ==================  ===========  ================================  =====================
  macro               pin          net                               driver
  ==================  ===========  ================================  =====================
  ``u_icache_data0``  A_ADDR[1]    ``net30234``                      ``sg13g2_buf_4``
  ``u_icache_data0``  A_ADDR[5]    ``net28896``                      ``sg13g2_buf_4``
  ``u_icache_tag0``   A_ADDR[7]    ``icache_tag0_macro_address[7]``  ``sg13g2_nand2b_2``
  ``u_dcache_data0``  A_ADDR[7]    ``net22367``                      ``sg13g2_buf_2``
  ==================  ===========  ================================  =====================

  The fifth is the clock input ``CLK`` of the register-file flop
  ``u_register_file0.g_row[22].stored[30]`` (the same script on the kit's cell GDS), on
  a leaf of the gated clock tree: ``sg13g2_buf_8`` driving four flops. The kit's deck and the sign-off
  antenna check pass all five. This is an open weakness of release 1.0: a later layout
  can put a diode beside each of these gates, or route the nets so that the driver joins
  them low.
