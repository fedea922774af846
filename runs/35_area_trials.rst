Run 35: where release 1.2's repair buffers come from, and four placement trials
================================================================================

Trials from release 1.2's floorplan database (run 33, byte-identical to 1.1's) to global
route, side by side at 5 and 6 threads, each in a scratch folder. They decide the
placement settings of release 1.3 (run 36). The flow scripts were copies of the committed
ones with one setting changed each.

The buffers of placement's first pass
-------------------------------------

Timing-driven global placement runs ``repair_design`` twice. The first pass ran at an
overflow of 0.632 and found 1,136 slew, 793 fanout and 202 capacitance violations
(``RSZ-0034`` to ``RSZ-0036``); ``Inserted 7907 buffers in 1690 nets``. The second, at
0.194, added 236. Release 1.2's ``3_place.odb`` keeps 7,714 of these ``place*`` buffers.
Each buffer tree was traced up to the net of its own driver (a cell that placement did
not add), and each such net classed by its pins and its half-perimeter in the placed
database:

==================================  =====  =======  ==========================
nets (fan-out: pins at the leaves)  nets   buffers  limit that binds
==================================  =====  =======  ==========================
fan-out above 64                    98     3,465    fanout 8, then slew
fan-out 9 to 64                     699    2,579    fanout 8
fan-out 8 or less, over 300 um      1,259  1,379    slew and capacitance
fan-out 8 or less, 300 um or less   285    291      slew of weak drivers
==================================  =====  =======  ==========================

Most of the buffers are fanout trees. The kit's fanout limit of 8 is checked at sign-off,
so a net of N pins needs at least (N - 8) / 7 buffers; the 797 nets above eight pins
need 4,976 and have 6,044, 21% more. The largest trees are ``core_rst_n``
(1,995 ``RESET_B`` pins, 326 buffers, 2.9 mm across), the register files' read-address
registers (537 to 668 pins each, 91 to 112 buffers, 1.2 to 1.4 mm across) and the decoded
read selects behind them (250 to 660 pins). Their fan-out comes from the frozen RTL's
read multiplexers. The buffers are small: 6,275 ``buf_1``, 1,043 ``buf_2``, 312 ``buf_4``,
82 ``buf_8`` and 2 ``buf_16``. By driver, inverters feed 1,831 of them and flops 1,443.

The second cause is length. 1,259 nets of eight pins or fewer span more than 300 um,
because the register files' flops and multiplexers lie in two bands about 1.1 mm wide
(the picture of run 32) at a target density of 0.6, so that reads, writes and the paths
to the ports cross most of the die.

Trials
------

=====  ==============================================  ========  ========  ==========  ==============  =================
trial  change from release 1.2                         place*    long-net  global WNS  wirelength, um  cells at groute
                                                       buffers   buffers   / hold, ns                  um2 (utilization)
=====  ==============================================  ========  ========  ==========  ==============  =================
1.2    (run 33's databases)                            7,714     1,379     +0.059 /    5,036,162       920,400 (51.84%)
                                                                           +0.080
A      tie cells shared, 20 um square                  7,714     1,379     -0.013 /    5,058,165       896,914 (51.03%)
                                                                           +0.080
B      as A, target density 0.7                        7,497     1,250     +0.012 /    4,898,188       889,796 (50.78%)
                                                                           +0.074
C      as A, ``-keep_resize_below_overflow 0.3``       not read  not read  not run     not run         +9.67% at placement
A2     as A, power recovery after the clock tree       7,714     1,379     +0.014 /    5,053,017       894,359 (50.94%)
                                                                           -0.011
T      tie cells shared, 40 um square, placement only  7,714     1,379     not run     not run         not read
=====  ==============================================  ========  ========  ==========  ==============  =================

Global routing overflowed nowhere. Metal2 demand was 54.16% of its resource in release
1.2, 53.79% in A and 49.07% in B.

- **Tie cells.** A square of 20 um left 2,109 ``tiehi`` and 166 ``tielo`` cells for
  4,785 and 723 pins. T, at 40 um, left 867 and 94. It also removed 14 tie cells that
  drove no cell pin, but these drove output ports (``scan_out`` and other constant
  outputs), and their removal took the ports with them; T stopped at placement, so only
  run 36's first start showed it (in scan stitching). A count of the same sweep on
  release 1.2's placement gives 1,221 at 30 um and 763 at 60 um.
- **Density.** At 0.7 the placement buffers fell by 217 (129 of them on long nets), the
  routed length by 3.2% and the cell area at global route by 7,118 um2 against A, with
  setup and hold as good. The fanout trees, set by the pin counts, hardly changed
  (5,973 buffers against 6,044).
- **Repair at a settled placement (C).** With the first pass made virtual, the second
  pass inserted 7,679 buffers at an overflow of 0.193 and the placement area grew by
  9.67% against 5.88%. The first pass is not the cause. C was stopped after placement.
- **Power recovery (A2).** ``repair_timing -recover_power 100 -slack_margin 0.3`` after
  the clock tree resized 872 cells (``RSZ-0141``) and took 3,377 um2 off the design area,
  but left the worst setup path at -0.32 ns, not at its margin. The setup repair that
  follows upsized 26 cells and brought it back to +0.01 ns. At global route A2 read
  2,555 um2 less than A, and a func hold of -0.011 ns on global-route estimates, which
  the ECO rounds repair on the sign-off extraction.

Decision
--------

Release 1.3 takes the 40 um tie sharing, a target density of 0.7 and the power recovery
after the clock tree, with setup repaired right after it. C's setting is not used. The
trials were not combined before run 36; the combined run is judged at its own global
route.
