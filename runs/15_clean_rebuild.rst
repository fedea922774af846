Rebuilds from a clean checkout
==============================

Two rebuilds of the frozen design from a clean clone, with an empty ``HOME`` and
``JOBS=8``, on this machine, while run 14's whole sign-off run used six more cores.

First rebuild: commit 96c51c7, ``make signoff`` (failed)
--------------------------------------------------------

Every stage up to detailed routing gave the figures of run 12: the sign-off command's
extraction of the routed layout read -0.83 ns of setup slack and -84.82 ns of TNS, as in
run 12. Detailed routing took 78 minutes.

ECO round 1, with the script that buffers nets over a limit and repairs setup to
0.2 ns in every round, buffered 14 nets, changed 179 cells and rerouted 360 nets. Round 2
read the sign-off command's extraction of that layout at -0.11 ns (41 endpoints, TNS
-0.11 ns), where run 12's round 2 had read -0.33 ns, and then stopped in
``repair_timing``::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place25511/X'
   and net 'net25511' at grid (1666800, 1040400): found route to 1 pins, expected 6
   Error: eco.tcl, 153 RSZ-0074
   make: *** [flow/backend.mk:72: build/barometer/5_eco2.odb] Error 1

``make signoff`` exited with status 2 after 8,352 s (2 h 19 min); nothing after round 1
was built. The net is driven by a placement buffer (``sg13g2_buf_8``) with six loads,
one of them a buffer that round 1 inserted; the sign-off command's SPEF of round 1's
layout connects all seven pins.

Trials on round 1's database, stopped after the setup repair, all on the same input:

=====================================================  ====================================
change before ``repair_timing -setup``                 outcome
=====================================================  ====================================
``est::set_parasitics_src placement`` after the SPEF    RSZ-0074 on the same net
``repair_timing -skip_buffering``                       RSZ-0074 on the same net
``-sequence "unbuffer,sizeup,swap"``                    RSZ-0074 on the same net
a full ``global_route`` ahead of the incremental one    RSZ-0074 on the same net
no ``global_route -start_incremental``                  Signal 11 in ``repair_timing``
the same, with the placement source                     Signal 11 in ``repair_timing``
=====================================================  ====================================

The cause inside the tool was not found. Run 12's rounds 1 and 2 had run without the
buffering step and with 0.05 ns of setup margin, and its round 2 did not stop. The flow
now runs rounds 1 and 2 with those settings and round 3 with buffering and 0.2 ns
(``ECO_MEND`` and ``ECO_SETUP_MARGIN`` in ``flow/backend.mk``), which is the recipe that
made run 12's signed-off layout.

Second rebuild: commit 1e22295, ``make gds views`` from the routed database
---------------------------------------------------------------------------

The same clone, pulled to commit 1e22295, continued from its routed database with
``make gds views`` (extraction of the routed layout kept from the first rebuild). Each
round read the sign-off command's extraction of its input and repaired it:

=====  =================================  =============================  ===================
round  slack read in (slow, TNS)          changes                        after the repair
=====  =================================  =============================  ===================
1      -0.83 ns, -84.82 ns                119 cells, 250 nets rerouted   +0.03 ns (estimate)
2      -0.33 ns, -1.91 ns                 13 cells, 42 nets rerouted     +0.04 ns (estimate)
3      -0.23 ns, -0.30 ns                 4 nets buffered, 39 cells,     +0.11 ns (estimate)
                                          128 nets rerouted
=====  =================================  =============================  ===================

These are run 12's figures. The results were compared byte for byte with run 12's build:
``5_eco1.odb``, ``5_eco2.odb``, ``5_eco3.odb``, ``final.odb``, ``final.def``, ``final.v``,
``final.sdc``, ``barometer.lef`` and the three Liberty views are identical; ``final.spef``
differs only in its ``*DATE`` line, and ``final.gds`` has the same 7,706,650 records,
equal apart from the dates in its library and structure headers. The rebuilt layout is
therefore the layout that run 14 signed off.

Time: 4,653 s (1 h 18 min) from the routed database to the GDS and views. The first
rebuild had taken 1 h 40 min from synthesis to the routed database and 3 minutes for its
extraction, so a rebuild from a clean checkout to the GDS takes about 3 h 0 min on 8
threads here (the first part ran beside run 14's sign-off run).

Own checks on the rebuilt layout (``make own-checks`` in the clone, 586 s), all passed::

   check_utilization: utilization 51.92% (limit 52.0%)
   check_skew: func  slow core  6618 registers  latency 2.400 to 2.796 ns  skew 0.395 ns ok
   check_skew: shift slow group 2  2604 registers  latency 2.800 to 3.137 ns  skew 0.337 ns ok
   check_holdshare: hold buffers 411, 6528 um2, 0.71% (limit 8%)
   check_scan: chain lengths 875 to 876 (spread 1, limit 1)
   check_ir_shift: VSS: worst drop 12.80 mV (1.067% of 1.2 V, 1.334% at 1.25 times)
   reset_tb: PASS, no control output unknown after reset
   scan_tb: PASS, every chain shifts its pattern to scan_out

``make signoff`` was then started in the clone, with nothing left to rebuild, so that it
ran the whole sign-off run (``-j 8``) and the own checks. After 1,532 s every check but
drc had run and passed (lock, design, size, structure, bench, placement, crossings,
antenna, equiv, coverage, parasitics, electrical, slack, corners, grid, routing, power,
macros, constrained, exceptions, clocks, sdc, gatesim, ir, rtl, lvs, mutants); drc was
still running after 71 minutes, when the run was ended with the session, so this
``make signoff`` has no verdict. Run 14's drc passed on the same GDS records.

Run 16 (``16_clean_make_signoff.rst``) then ran ``make signoff`` end to end from a clean
checkout, with a verdict.
