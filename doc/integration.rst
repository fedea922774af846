Barometer-OST integration notes
===============================

``barometer`` is one hard block that you place between the lockstep core pair and the bus
fabric. It holds the L1 caches and register files of both cores and tests them while the
cores run. These notes give what the chip must provide around it. The ports and their
behaviour are specified in the Barometer-OST interface.

The layout to hand off is release 1.5, signed off in run 45 (Barometer-OST releases,
Release 1.5); its views are in ``views/barometer_1v5/``. The views in ``views/`` are
release 1.4's, the layout handed off before it. Release 1.4
rebuilt the layout of release 1.3 (commit 72cd41b) from placement with spare cells and
decoupling cells (Barometer-OST releases, Release 1.4). Its pins, outline, grid and scan
chains are release 1.3's, and so is its LEF apart from the pins' antenna figures. Its
timing views are characterized on the platform's standard-cell Liberty (revision 0.1.3),
which the sign-off command reads. Figures below that were not measured again on release
1.4 name the run that made them. Earlier releases' views stay in their commits.

Release 1.5 (the patched sources, Barometer-OST releases) keeps the pins, outline and
power grid of release 1.4, and its placement, clock trees and routes are its own.
Its LEF and timing views are in ``views/barometer_1v5/``, and ``make patched-layout``
writes all of its views, the GDS and the netlists included, into
``build/barometer_1v5/barometer/views/``. Figures in these notes are release 1.4's unless
they say otherwise.

Spare cells and decoupling cells
--------------------------------

The layout holds 72 clusters of spare cells (``spare_C_*``, 1,080 cells) for a fix after
tapeout that changes metal and vias only. Every cell lies within 150 um of a cluster. Each
cluster holds a flop, two NAND, two NOR, an AOI, an OAI, a multiplexer, two inverters, a
buffer and a delay cell, with their inputs tied low through three tie cells of their own.
The spare flops are held in reset with their clock tied low and are on no scan chain.
``flow/metal_eco.tcl`` applies such a fix as a change list, and run 39 tried it. The
clusters and their rules are in the Barometer-OST specification, Spare cells. Release 1.5
holds a 73rd cluster (``spare_72_*``, 1,095 spare cells in all) in the empty rows under
the west instruction-cache data macro, added after routing (specification, Release 1.5).

657 pF of decap cells (``sg13g2_decap_8`` and ``sg13g2_decap_4``, 20,458 cells, 238,528 um2)
sit in every second row around the worst static drop, mid-core over register file 0 and
the instruction cache (specification, Decoupling). They leak 0.015 mW at the typical
corner. The rest of the free sites hold plain fill.

Outline and edges
-----------------

The block is a 1.6:1 rectangle, 2,176 um wide and 1,360 um high, whose long edges face
north to the cores and south to the bus fabric. The size was fixed at RTL freeze from the
measured areas, at 52% utilization, as the Barometer-OST specification, Sizes and margins,
derives it; the LEF of the frozen design is the reference.

.. list-table::
   :header-rows: 1
   :widths: 14 30 10 46

   * - Edge
     - Pin group
     - Pins
     - Position
   * - north
     - ``core_if_*``
     - 66
     - west part, over the instruction cache
   * - north
     - ``core_rf0_*``, ``core_rf1_*``, ``core_fault``, ``clk``, ``rst_n``
     - 227
     - centre
   * - north
     - ``core_d_*``
     - 103
     - east part, over the data cache
   * - south
     - ``ahb_*``
     - 112
     - centre
   * - east
     - ``ring_*``
     - 5
     - with the ring stations
   * - east
     - ``scan_*`` and ``scan_phase``
     - 20
     - with the clock divider

The LEF (``views/barometer.lef``) is the reference for the outline and for the layer and
place of every pin. Signal pins are on Metal2 and Metal4 on the north and south edges and
on Metal3 on the east edge. Keep the cores' ends of the ``core_*`` nets close to the north edge, because the
budgets of those ports leave most of each cycle to the cores.

Keep-outs and routing over the block
------------------------------------

The block uses Metal1 to Metal5 for its cells, macros, signal routing and grid, and
TopMetal1 for its supply stripes. The LEF blocks Metal1 to Metal5 over the whole outline
apart from the signal pins, and blocks TopMetal1 apart from the supply pins. You may route
over the block on TopMetal2 only, and the chip's supply straps there must land on the
TopMetal1 supply pins through the taps given under Power. The GDS holds no metal or active density fill, so the chip's fill must cover the block
as it covers the rest of the die.

The obstruction on Metal1 to Metal5 reaches the outline around each pin, so the router
joins every pin from outside the block. In the trial top of run 25 the wires met the
south pins edge to edge and ran 0.04 um into the north pins and 0.16 um into the east
pins, and the kit's DRC found no marker at the joins.

Antennas
~~~~~~~~

Every signal pin of the LEF carries antenna figures, so your chip-level antenna check can
judge each net that crosses the outline. An input gives the gate area it reaches inside
the block (``ANTENNAGATEAREA``, 0.1092 to 1.4508 um2), an output the diffusion area of its
driver (``ANTENNADIFFAREA``), and every pin the block's own metal and cut areas on its net
by layer (``ANTENNAPARTIALMETALAREA``, ``ANTENNAPARTIALCUTAREA``). Note that the OpenROAD
antenna checker reads the gate and diffusion areas of a macro pin but not its partial
areas, so it counts only the chip's own metal against the gate.

Place an antenna diode (``sg13g2_antennanp``) beside each block input before global
routing. The block's wiring keeps each input within the kit's cumulative ratio of 200 by
itself, but in a strict reading of the ratio only the metal that joins the gate before any
diffusion does counts, and the chip's wiring to the pin adds to the block's share of it.
A diode beside the pin, joined on the pin's layer, protects the gate from that layer
upward. The block's ``ring_clk`` input already has a diode inside the block.

Inside the block, the kit's antenna deck and the sign-off antenna check pass every net,
and so does the strict reading of the deck (``make antenna-strict``), in which a gate
counts as protected at a metal level only where a contacted diffusion of more than
0.16 um2 joins its net by that level. The flow's diode stage reads the routed layout that
way and places a diode beside each sink pin that it flags: five in release 1.1, three in
release 1.2, four in release 1.3, and in release 1.4 these three (run 38):

.. list-table::
   :header-rows: 1
   :widths: 20 55 25

   * - Diode
     - Sink pin
     - Origin (um)
   * - ``strict_diode_0``
     - ``A_DIN[7]`` of ``u_slice_signature.u_macro``
     - (528.48, 139.86)
   * - ``strict_diode_1``
     - ``A_DIN[8]`` of ``u_slice_signature.u_macro``
     - (539.52, 139.86)
   * - ``strict_diode_2``
     - ``A_ADDR[0]`` of ``u_slice_status.u_macro``
     - (1517.28, 139.86)

The LEF gives ``clk``, ``ring_clk`` and ``scan_clk`` as signal pins. The Liberty views
declare them as clocks, so read the views before building the chip's clock trees.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Port
     - Frequency
     - Source
   * - ``clk``
     - 120 MHz
     - The clock of the core pair. The ``core_*`` and ``ahb_*`` ports are synchronous to
       it, and the chip must balance the block's ``clk`` pin against the cores and the
       fabric.
   * - ``ring_clk``
     - 25 MHz
     - The clock of the chip's configuration ring controller, asynchronous to ``clk``.
   * - ``scan_clk``
     - 60 MHz
     - The tester's scan clock. It is used only in shift mode.

The block builds its own tree for each clock from its pin, and the Liberty view gives its
insertion delay. In functional operation hold ``scan_mode`` and ``scan_en`` low. The
divider is then held in reset, and ``scan_clk`` may run or stay low. ``ring_clk`` may stop
between frames, but only after it has run for at least two cycles after the fall of
``ring_sel``, because the frame is copied and handed to the core domain on those edges.
After a core reset, run ``ring_clk`` until S1 bit 5 reads 1. The re-send after a core
reset needs ``ring_clk`` when the last update has finished its handshake, so a core reset
while ``ring_clk`` is stopped more than three edges after a frame leaves both caches
disabled and the test off until ``ring_clk`` runs again.

Resets
------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Each may be asserted
at any time and is released inside the block through two flops of its own clock. You
need not synchronize it. The two resets are independent and may be released in either
order. After ``rst_n`` is released, the ring sends its last settings to the core domain
again, and S1 bit 5 rises once a snapshot taken after the core domain has them reaches
the ring. The first frame after a release of ``ring_rst_n`` must begin with a rise of
``ring_sel``. A core reset alone lets bus transfers already started complete, and a ring reset alone leaves the caches and the
online test running. After a core reset the caches hold ``ready`` low until they have
invalidated their tags, and the cores must wait for ``ready`` before their first fetch.

``core_fault`` is sticky until it is cleared through the ring or by a core reset. Route
it to the safety manager, and read the first failing slice through the ring before you
reset the core domain, because the reset clears the results.

``core_fault`` also rises when a pass has counted 600,000 cycles (5 ms at
120 MHz) without ending, which happens when the cores leave fewer idle cycles than the
test needs. Read S3 to tell the two causes apart:

==============  ===============  ==============================================
``core_fault``  S3 bit 8         Cause
==============  ===============  ==============================================
high            high             a slice failed, bits 7:0 give its table entry
high            low              the pass timed out, the memories are untested
low             low              no fault since the last clear or core reset
==============  ===============  ==============================================

A time-out holds ``core_fault`` high until the pass ends, and a fault clear sent before
then has no effect. Give the cores idle cycles, or run production test in a service
window. Send the fault clear after S3 bits 16:9 (pass count) have moved on, or after
production test is done, because the time-out's count starts again from 0 after
production test.

Scan
----

Shift mode is ``scan_mode`` and ``scan_en`` both high. The tester drives ``scan_clk`` at
60 MHz, and the block divides it into three shift clocks of 20 MHz staggered by one
``scan_clk`` period, so that only about a third of the flops switch on any edge. The
rules are:

* Raise ``scan_mode`` before ``scan_en``, and hold it high from the first shift to the
  last capture.
* Change ``scan_en`` only while ``clk`` and ``ring_clk`` are low, at both its rise and its
  fall.
* After ``scan_en`` rises, ``shift_clk0`` first rises on the third rising edge of
  ``scan_clk``, ``shift_clk1`` on the fourth and ``shift_clk2`` on the fifth, and each
  then rises on every third edge. ``scan_phase`` goes high after the first rise of
  ``shift_clk0`` and toggles after each later one, which lets the tester find the edge
  on which to apply ``scan_in`` and strobe ``scan_out``.
* When ``scan_en`` falls, all shift clocks fall at once and no group sees a rising edge.
* For a capture, lower ``scan_en`` and pulse ``clk`` and ``ring_clk`` one at a time,
  because the two domains are asynchronous in function and their crossings are not timed.
* Reset both domains after scan, before functional use.

There are eight chains (``scan_in[7:0]`` to ``scan_out[7:0]``) of 876 or 875 flops,
7,004 flops in all, and a full load takes 876 shift cycles, or 43.8 us at 20 MHz. Every
chain runs from group 0 to group 2 through two lockup latches, so every ``scan_in`` is
timed against ``shift_clk0`` and every ``scan_out`` against ``shift_clk2``. The Liberty
views of shift mode give those arcs.

Ring sequences
--------------

The ring is one frame of 138 bits through the four stations S0 to S3, whose fields and the
frame's edges are given in the Barometer-OST interface, Ring registers. Every frame writes
S0 to S2 and reads all four, so a frame that only reads must carry the settings that are
to stay. Space frames by at least 16 ``ring_clk`` periods.

To run the online test:

1. Release both resets and wait for S1 bit 5 (results valid) with bit 6 (default table
   fill busy) low.
2. Send one frame with the cache windows and enables in S0 and S1 bit 0 (test enable) set.
   The walk of the default slice table starts once the core domain has the setting.
3. Watch ``core_fault``. Read S3 with any later frame: bit 8 says that a slice has failed,
   bits 7:0 give the first failing table entry and bits 16:9 the number of passes. With
   bit 8 low, a high ``core_fault`` is a pass time-out.
4. Clear a fault with S1 bit 1 in one frame, after the first failing slice has been read.

To run the production test, which destroys the contents of every memory:

1. Keep the cores idle. Send one frame with S1 bit 2 (production start) set and the other
   settings as they are.
2. Send frames that only read until S1 bit 2 (busy) is low and bit 3
   (done) is high. The test takes 30,983 ``clk`` cycles (258.2 us at 120 MHz) from the
   start command to done with two engines, and 15,623 (130.2 us) with three or four.
3. Read S1 bit 4 (failed). On a failure, S3 gives the failing memory in bits 52:49, the
   address in bits 61:53 and the lowest failing bit in bits 66:62. Memory numbers are
   those of the Barometer-OST specification, Memories (8 and 9 are the register files,
   10 to 12 the scheduler macros).

After the production test the block writes the default slice table, invalidates both
caches and restarts the walk if the test is enabled. The sequence that the production test
run of the final netlist uses is kept in ``tests/cases/production_march.txt``.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, and the array supply of each SRAM
macro is joined to ``VDD`` inside the block. The grid has Metal1 rails, Metal5 stripes and
TopMetal1 stripes, and the 85 TopMetal1 stripes (6 um wide, 25.2 um apart, alternating
between the nets) are the supply pins. TopMetal2 belongs to the chip, and the chip feeds
each rail through six taps from its TopMetal2 straps down onto the block's TopMetal1,
three along each long edge, at the stripe nearest one sixth, one half and five sixths of
the width.

The taps are the least that the block needs. A TopMetal2 strap grid that lands on every
TopMetal1 stripe that it crosses, as ``add_pdn_connect`` builds it, feeds each rail at
more points and can only lower the drop. The trial top of run 25 built such a grid, with
6 um straps 75.6 um apart, and landed 756 via arrays on the 42 ``VDD`` stripes and 774 on
the 43 ``VSS`` stripes.

The block keeps its own static IR drop within 2% of the supply at 1.25 times each mode's
peak current, measured from those taps. The chip's drop down to the taps comes on top of
that, and the chip's share of the budget must allow for it. The functional peak is the
sustained workload with every engine in mid-slice and a refill running, and the shift peak
is an alternating pattern in every chain.

The table gives each tap (the centre of its 6 x 6 um landing on TopMetal1, in um from the
block's origin) and the current it carries at each mode's peak. The fast corner draws the
most current in both modes. Functional currents come from the sign-off command's IR
analysis of the workload window and shift currents from the project's shift-mode
analysis, all recorded in run 38 (``make power-corners`` and the release run) and summed for
each tap by ``scripts/tap_currents.py`` and ``scripts/check_ir_shift.py --currents``.

.. list-table::
   :header-rows: 2
   :widths: 16 10 10 13 13 13 13

   * - Tap
     - x
     - y
     - Func (mA)
     -
     - Shift (mA)
     -
   * -
     -
     -
     - typical
     - fast
     - typical
     - fast
   * - VDD south west
     - 357.2
     - 12.34
     - 9.11
     - 10.06
     - 14.19
     - 15.83
   * - VDD north west
     - 357.2
     - 1344.68
     - 8.90
     - 9.85
     - 12.44
     - 13.93
   * - VDD south middle
     - 1113.2
     - 12.34
     - 10.01
     - 11.02
     - 16.50
     - 18.18
   * - VDD north middle
     - 1113.2
     - 1345.09
     - 11.62
     - 12.78
     - 18.47
     - 20.28
   * - VDD south east
     - 1818.8
     - 12.34
     - 7.03
     - 7.74
     - 12.27
     - 13.62
   * - VDD north east
     - 1818.8
     - 1344.68
     - 6.64
     - 7.31
     - 11.89
     - 13.32
   * - VSS south west
     - 382.4
     - 12.34
     - 8.84
     - 9.76
     - 13.76
     - 15.36
   * - VSS north west
     - 382.4
     - 1344.68
     - 9.03
     - 10.00
     - 12.52
     - 14.03
   * - VSS south middle
     - 1088.0
     - 11.93
     - 9.77
     - 10.76
     - 16.12
     - 17.75
   * - VSS north middle
     - 1088.0
     - 1344.68
     - 11.74
     - 12.91
     - 18.62
     - 20.42
   * - VSS south east
     - 1793.6
     - 11.93
     - 7.01
     - 7.72
     - 12.26
     - 13.62
   * - VSS north east
     - 1793.6
     - 1344.68
     - 6.92
     - 7.62
     - 12.47
     - 13.99

Each rail carries 53.3 mA in all (63.99 mW) in the functional workload at the typical
corner and 58.8 mA (77.6 mW) at the fast corner, and 85.8 mA and 95.2 mA in shift
(release 1.4, run 38). The worst drop inside the block is 0.779% of the supply on ``VDD``
in shift mode at the slow corner (0.974% at 1.25 times the peak), and 0.475% in the
functional workload (slow corner). The tap table above is release 1.4's (run 38,
``make power-corners``). The Barometer-OST specification, Supply current and static drop,
gives every corner for release 1.2.

Hand-off views
--------------

``make views`` writes every hand-off view of the final layout into ``build/barometer/views/``.
It builds the layout first where it is missing or where a source has changed.

.. list-table::
   :header-rows: 1
   :widths: 10 36 54

   * - View
     - File
     - Contents
   * - GDS
     - ``barometer.gds``
     - layout, with the kit's cells and SRAM macros merged in
   * - LEF
     - ``barometer.lef``
     - abstract with the signal pins and their antenna figures, the TopMetal1 supply pins
       and the obstructions
   * - netlist
     - ``barometer.v``, ``barometer_pg.v``
     - Verilog netlist with scan, without and with the supply pins
   * - SPEF
     - ``barometer_{slow,typ,fast}.spef``
     - the sign-off command's extraction, one file a corner
   * - Liberty
     - ``barometer_{func,shift}_{slow,typ,fast}.lib``
     - timing views, one for each mode and corner
   * - SDC
     - ``barometer_{func,shift}.sdc``
     - constraints of each mode as the layout was timed

The abstract and the six timing views are also kept in ``views/`` in the repository. ``make
views-commit`` copies them there, and the sign-off command's rebuilt check compares the
copies with the views just built.

The abstract obstructs Metal1 to Metal5 over the whole outline, and TopMetal1 everywhere but
on the supply pins. The supply pins are the 85 TopMetal1 stripes of the grid, 6 um wide, so
that the chip's TopMetal2 straps can land on them anywhere along their length (see Power).
TopMetal2 holds no pin and no obstruction. ``scripts/check_lef.py`` checks this, that the
six taps of each rail in the sign-off configuration land on pins of their own net, and that
every signal pin carries its antenna figures (see Antennas).

The three SPEF files come from one extraction. The slow and fast files scale every
capacitance by 1.12 and 0.88 through their ``*C_UNIT`` line, and the resistances are the
same at every corner, so a reader that ignores the multiplier of ``*C_UNIT`` reads the
typical corner three times.

Each timing view is written by OpenSTA's ``write_timing_model`` in a session of its own, from
the final database with that corner's SPEF and the mode's SDC. Note the following when you
time the block with them (the figures in these notes were measured on release 1.1's views,
run 21, and not again on the later releases' views):

* The arcs contain no derate, no clock uncertainty and no driving cell at the block's pins.
  Apply your own derate and uncertainty as for any other cell.
* Setup and hold arcs are single values. They do not follow the slew at the pin.
* A clock-to-output arc is a table of the whole load on the block's output driver, and the
  pin's capacitance attribute holds the block's own share (up to 16 fF, on ``core_d_rdata``).
  OpenSTA adds it to the net that the pin drives. A timer that leaves it out reads
  ``core_d_rdata`` up to 75 ps early at the slow corner.
* Each output has only its latest clock-to-output. The earliest path to the same pin arrives
  up to 0.111 ns earlier at the slow corner and 0.054 ns at the fast corner, so a hold check
  on a net that starts at the block must allow that much, or use flat timing.
* Time the block with propagated clocks. The functional views give each clock pin its
  insertion delay, and with an ideal clock OpenSTA takes it off every clock-to-output
  (``core_d_rdata[18]`` reads 0.64 ns instead of 3.30 ns at the slow corner).
* In the shift views every arc is related to ``scan_clk`` and counts from the rising edge of
  ``scan_clk`` that raises the group clock of the registers behind the pin. ``scan_in`` and
  ``scan_phase`` count from the edge that raises ``shift_clk0``, and ``scan_out`` from the
  edge that raises ``shift_clk2``. The views cannot say which edges those are, so the chip's
  shift constraints must give these ports the 50 ns shift period, for example with a
  multicycle path of three ``scan_clk`` periods. A functional input that reaches registers of
  two groups (``core_d_req``) has two setup and two hold arcs. The shift views carry no
  insertion delay for ``scan_clk``.

``make check-views`` compares every setup, hold and clock-to-output arc of the core, AHB,
ring and scan pins in each view with flat timing of ``barometer.v`` at the same corner and
mode (``scripts/check_views.py``). The flat run reads the same SPEF and SDC and, as the
views are written, leaves out the derates and driving cells. A view passes when every arc
lies within 5 ps of flat timing. Both sides read the same parasitics, so the accuracy of the
extraction does not enter, and the setup and hold arcs agree to within 0.05 ps. What remains
is the clock-to-output table, which a timer interpolates linearly between the seven load
points of the kit's driver, where flat timing reduces the RC net of the port. That gave at
most 0.7 ps at every corner on release 1.1 (run 27); the views of releases 1.2 to 1.4
pass the same check (runs 32, 36 and 38, at most 0.7 ps). A slow view written from the typical SPEF misses by up to 0.24
ns, so the 5 ps limit still tells a view of the wrong corner or parasitics apart by a wide
margin.

The GDS holds the kit's decap and filler cells in every free row site, but no metal or active
density fill: the block's DRC run did not check density, and the chip's fill must meet
the density rules over the block as over the rest of the die.

The constraints of the functional and the shift mode are kept in ``constraints/``, one
file a mode and one for the ports. Figures that rest on a typical-only or abstract model
are marked as estimates in the run records.

Production test on the final netlist
------------------------------------

``make production-march`` runs the production sequence above on ``final.v`` as a tester
would: the frames of ``tests/cases/production_march.txt`` on the ring pins, the polling
until done, and the results read from ``ring_out``. It runs once with the kit's cell and
SRAM models in Icarus, once with injected stuck-at, transition and coupling faults in
every macro type and in a register file, and once each with the slow corner's late and
the fast corner's early delays from SDF. With two engines the test takes 30,983 ``clk``
cycles (258.2 us at 120 MHz) from the start command to done, set by engine 0 and its
3,072 words of cache memory. Run 22 gives the cycles of each memory.

What was not checked
--------------------

* The abstract has been routed only in the trial top of run 25 (``make trial-top``): a
  buffer on each of the 533 signal pins, a TopMetal2 grid, no timing, and the kit's DRC on
  four windows across the edges rather than the whole die.
* ``barometer_pg.v`` has not been through LVS or simulation. ``make check-pg`` holds it to
  ``barometer.v``, the netlist that LVS and the gate-level simulations read: the same ports
  apart from ``VDD`` and ``VSS``, the same 186,405 instances with the same signal
  connections, and each of the 372,821 supply pins that the cells' and macros' LEFs declare
  on its rail (run 32).
* The Liberty views have been read by OpenSTA and Yosys only. Their setup and hold arcs do
  not follow the slew at the pins.
* The shift views hold no insertion delay for ``scan_clk`` and need the chip's shift
  constraints described above.
* The delay-annotated production runs do not check setup or hold and leave wire delays
  out. Setup and hold are covered by the sign-off timing in both modes at every corner.
* The production runs with injected faults are two-state, on cell models written from the
  Liberty.
* The static drop gives each metal layer one sheet resistance at every corner, and no
  dynamic drop was analysed.
