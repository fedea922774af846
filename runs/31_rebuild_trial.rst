Run 31: a second rebuild from placement, with area recovery, in a scratch clone
===============================================================================

A second attempt at release 1.2, made in a clone of commit 82ca77c with a build folder of
its own, 8 threads, from 02:33 to 04:22. Its changes are kept as
``runs/31_rebuild_trial.patch`` (written by ``git diff`` in that clone) and are not in the
flow: the attempt ended with the utilization still over 52% and with func setup below zero,
so the flow of run 30 stays.

Changes, each from a cause that run 30 measured
-----------------------------------------------

- **Placement figures fitted on relative errors.** ``scripts/fit_rc.py`` weights each
  net by the inverse of its extracted capacitance (and resistance) for the placement
  figures, which were a plain least-squares fit that the long nets set. Signal wires
  became 0.192 fF and 1.58 ohm a micron (run 29's 0.206 and 1.39). On release 1.1's
  first routed database the placement estimates' mean error at the endpoints went from
  -0.138 ns to +0.010 ns, and their worst slack from 0.136 to 0.065 ns under sign-off's
  (``flow/rc_compare.tcl``, placement case, against the sign-off extraction).
- **Figures kept out of the database.** ``apply_fitted_rc`` names the corner in every
  session, so that ``set_layer_rc`` leaves the layers' resistances as the technology LEF
  gives them (run 30, Layer resistances in the database).
- **Global route repair margin of 10%** for slew and capacitance in place of 20%, since
  the fitted global route estimates carry no bias (runs 29 and 30). The placement margin
  of 20% stays: it serves the SRAM pins' 0.6 ns limit.
- **An area recovery stage** (``flow/recover.tcl``) after the third timing ECO round and
  before the diode stage: ``repair_timing -recover_power 100`` against the sign-off
  extraction of the third round's layout, with the clock tree, hold and delay cells and
  diodes held, then each net left over a slew or capacitance limit given its driver's
  old size back, until none is left (``repair_design`` cannot do it there: ``RSZ-0074``).
  The resized cells are legalized with every other cell locked, their nets rerouted, and
  the antennas repaired.

What the attempt measured
-------------------------

=====================================  ===============  ===============
figure                                 run 30           run 31
=====================================  ===============  ===============
placed standard cells                  869,154 um2      866,621 um2
placement repair buffers (4 passes)    9,817            9,559
global route: WNS after repair         +0.065 ns        +0.027 ns
global route: nets over a limit        100; 142 bufs    68; 100 bufs
routed, sign-off WNS before ECO        -0.189 ns        -0.276 ns
ECO rounds: sign-off WNS at each start -0.189 / -0.341  -0.276 / -0.898
                                       / -0.032 ns      / +0.056 ns
after round 3 (sign-off)               +0.149 ns        +0.075 ns
standard cells after round 3           931,411 um2      928,996 um2
=====================================  ===============  ===============

The round-2 start of -0.898 ns came from the AHB input ``ahb_hready`` to
``ahb_hwdata[18]``, whose rerouted nets came out long; rounds 2 and 3 repaired it.

The recovery stage resized 1,007 cells by its own estimate (WNS +0.037 ns), found 186
pins over a limit and gave 87 drivers their size back, after which none was over, and
recovered 3,253.2 um2: 925,743.2 um2 of standard cells, **52.03%** of the core, still
720 um2 over 52%. The resized cells' 1,647 nets had no wires left when the stage came to
remove them: resizing on the database had already taken them off, so the router routed
them anew (0 violations after its passes). The sign-off extraction of the stage's output
then read **func setup -0.103 ns** at the slow corner (engine 1's ``granted_q`` to
``core_rf0_rdata_a[19]``), hold +0.054 ns (func, fast), shift setup +3.519 ns and shift
hold +0.076 ns (fast). The power recovery does not keep its ``-slack_margin`` of 0.1 ns
as a floor, and the rerouted nets came out slower than its estimates. The attempt was
stopped in the diode stage's strict reading.

What it shows
-------------

Within this release's scope the placement fit and the smaller margin saved about
2,500 um2, and the recovery of sizes about 3,250 um2 at the cost of all the setup
slack: together still 720 um2 short of 52%, and not closed in timing. Run 30's own
probes agree: the transition limit alone puts the layout at about 52.07% before any
recovery. The changes to the estimators (relative weights, figures kept out of the
database) are sound on their own and are the patch's first part for the next rebuild;
the recovery stage needs a floor on its slack before it can be used.
