Run 25: the abstract in a trial top
===================================

The hand-off abstract (``views/barometer.lef``) had only been read by the tools that wrote
and checked it. This run places it in a chip-style top and routes to it with OpenROAD, as
a chip team would, to find out whether a router can reach every pin and whether a
TopMetal2 grid lands on the supply pins. Nothing of the block changed. Commands, 4 threads,
in the working folder::

    make trial-top        # route and check, then the check on two damaged inputs
    make trial-top-drc    # the kit's DRC on windows across the block's edges

``make trial-top`` took 2 min 49 s (the OpenROAD script about 40 s, the check about 40 s
for each of its three runs) and ``make trial-top-drc`` 4 min 27 s in all.

Set-up
------

``tests/integration/trial_top.tcl`` makes a 3,264 x 2,268 um die and fixes the block at
(384, 302.4) um, off centre with the wider margins to the north and east, on the row and
site grid. It cuts the rows 4 um around the block and puts a ``sg13g2_buf_1`` beside each
of the 533 signal pins: each output of the block drives one, and each input is driven by
one whose input is tied low. The top grid has Metal1 rails, 2.2 um TopMetal1 stripes and
6 um TopMetal2 straps 75.6 um apart across the whole die. A macro grid for the block holds
only ``add_pdn_connect`` from TopMetal2 to TopMetal1, as ``doc/integration.rst`` asks.
Routing uses the block's tracks, Metal2 to Metal5, and its layer adjustments
(0.65, 0.5, 0.15, 0.15).

``scripts/check_trial_top.py route`` reads the routed DEF with the abstract and fails on a
routing violation, a block pin without a net or with an open, a net of the top with an
open, a top shape over the block's obstructions, a TopMetal2 via off the pins of its own
net, or a tap of the sign-off configuration whose stripe gets no via.

Result
------

Global route: 779 nets, 15,847 um, no overflow. Detailed route: 158, 3, 2 and 0
violations in its first four iterations, 8,241 um of wire and 1,896 vias.
``check_antennas`` found 0 net and 0 pin violations on the top's own gates.

::

    check_trial_top: 0 violations in .../reports/route_drc.rpt
    check_trial_top: 533 of 533 block signal pins have a net, 533 routed without an open
    check_trial_top: east: wires reach 0.16 to 0.16 um into 25 pins, 0 only abut
    check_trial_top: north: wires reach 0.04 to 0.04 um into 396 pins, 0 only abut
    check_trial_top: south: wires reach 0.00 to 0.00 um into 112 pins, 112 only abut
    check_trial_top: 246 nets of the top alone, 0 with an open
    check_trial_top: 0 signal shapes over the block's obstructions
    check_trial_top: 0 supply shapes of the top over the block's obstructions
    check_trial_top: VDD: 756 TopVia2 vias (6804 cuts) on 42 of 42 TopMetal1 pins
    check_trial_top: VSS: 774 TopVia2 vias (6966 cuts) on 43 of 43 TopMetal1 pins
    check_trial_top: PASS

Each tap's stripe got 18 via arrays. The nearest lies 0.5 to 0.9 um from the north VDD
taps, 38.3 um from the north VSS taps, 46.6 um from the south VDD taps and 8.8 to 9.2 um
from the south VSS taps, since the straps follow the top's pitch, not the taps.

The DRC step clips four windows out of the merged layout (the routed top with the kit's
cell layouts and the block's GDS): 120 x 80 um over the north edge at the register files
and at the data cache pins, 120 x 80 um over the south edge at the bus pins, and 80 x 220
um over the east edge at the ring and scan pins. The kit's DRC deck ran on each in deep
mode. Markers within 2 um of a window's edge come from the clip and are counted apart::

    check_trial_top: window_east_ring_scan.lyrdb: 0 markers inside, 221 within 2.0 um of the clip
    check_trial_top: window_north_data.lyrdb: 0 markers inside, 67 within 2.0 um of the clip
    check_trial_top: window_north_registers.lyrdb: 0 markers inside, 130 within 2.0 um of the clip
    check_trial_top: window_south_bus.lyrdb: 0 markers inside, 83 within 2.0 um of the clip
    check_trial_top: PASS

Checks on damaged inputs
------------------------

==================================================  ================================================
input                                               result
==================================================  ================================================
LEF with ``clk`` moved 2 um along the north edge    FAIL open at ``pin_clk``, and a Metal4 wire of
                                                    ``pin_clk`` over the obstruction (2 checks)
routed DEF without the wire that leaves             FAIL open at ``pin_ring_clk`` (1 check)
``ring_clk``
south window with a 0.1 um Metal2 square added      FAIL, 2 markers of M2.a inside the window
==================================================  ================================================

Findings
--------

* The abstract carries no antenna areas (``ANTENNAGATEAREA``, ``ANTENNADIFFAREA``), so
  the top's antenna check judged its own gates only. The integration notes now ask for a
  diode beside each block input and each gate that a block output drives.
* The obstruction on Metal1 to Metal5 reaches the outline, so every pin is joined from
  outside. The south wires only abut their pins. The joins are one polygon in the merged
  layout and the DRC windows are clean there, but a tool that needs an overlap would see
  the south pins as open.
* A strap grid lands on every stripe it crosses, not only at the six taps of each rail.
  More feed points can only lower the block's drop, and the integration notes now say so.
* ``clk``, ``ring_clk`` and ``scan_clk`` are signal pins in the LEF. OpenROAD treated
  them as clocks only after reading the Liberty view.

Not checked
-----------

No timing of the top, no LVS, no full-die DRC, no density check and no strict antenna
deck. The supply-pin netlist ``barometer_pg.v`` was not used, since global connection
joins the supplies. The DRC covers about 46,000 um2 of the block's edges, and a real
violation within 2 um of a window's edge would be counted with the clip's markers, which
were not read one by one.
