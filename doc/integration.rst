Barometer-OST integration notes
===============================

``barometer`` is one hard block that you place between the lockstep core pair and the bus
fabric. It holds the L1 caches and register files of both cores and tests them while the
cores run. These notes give what the chip must provide around it. The ports and their
behaviour are specified in the Barometer-OST interface.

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

The LEF gives the layer and place of every pin. Keep the cores' ends of the ``core_*``
nets close to the north edge, because the budgets of those ports leave most of each cycle
to the cores.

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

Resets
------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Each may be asserted
at any time and is released inside the block through two flops of its own clock. You
need not synchronize it. The two resets are independent. A core reset alone lets bus
transfers already started complete, and a ring reset alone leaves the caches and the
online test running. After a core reset the caches hold ``ready`` low until they have
invalidated their tags, and the cores must wait for ``ready`` before their first fetch.

``core_fault`` is sticky until it is cleared through the ring or by a core reset. Route
it to the safety manager, and read the first failing slice through the ring before you
reset the core domain, because the reset clears the results.

Scan
----

The tester drives ``scan_clk`` at 60 MHz, and the block divides it into three shift clocks
of 20 MHz staggered by one ``scan_clk`` period, so that only about a third of the flops
switch on any edge. The rules are:

* Hold ``scan_mode`` high from the first shift to the last capture.
* Change ``scan_en`` only while ``clk`` and ``ring_clk`` are low.
* After ``scan_en`` rises, wait for the first rise of ``shift_clk0``, which ``scan_phase``
  shows, and apply and strobe the chains on the edges given in the Barometer-OST
  interface, Scan.
* For a capture, lower ``scan_en`` and pulse ``clk`` and ``ring_clk`` one at a time,
  because the two domains are asynchronous in function and their crossings are not timed.
* Reset both domains after scan, before functional use.

All eight chains run from group 0 to group 2. Every ``scan_in`` is therefore timed against
``shift_clk0`` and every ``scan_out`` against ``shift_clk2``.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, and the array supply of each SRAM
macro is joined to ``VDD`` inside the block. The grid has Metal1 rails, Metal5 stripes and
TopMetal1 stripes, and the TopMetal1 stripes are the supply pins. TopMetal2 belongs to the
chip, and the chip connects each rail through six taps from its TopMetal2 straps down onto
the block's TopMetal1, three along each long edge, at one sixth, one half and five sixths
of the width.

The block keeps its own static IR drop within 2% of the supply at 1.25 times each mode's
peak current, measured from those taps. The chip's drop down to the taps comes on top of
that, and the chip's share of the budget must allow for it. The functional peak is the
sustained workload with every engine in mid-slice and a refill running, and the shift peak
is an alternating pattern in every chain.

Hand-off views
--------------

``make views`` and ``make gds`` build the views from a clean checkout, and they are
written to ``build/barometer/``.

=======  ==================================  ================================================
View     File                                Contents
=======  ==================================  ================================================
GDS      ``final.gds``                       layout, with the kit's cells and SRAM macros merged in
LEF      ``barometer.lef``                   abstract with pins, obstructions and the TopMetal1 supply pins
Liberty  ``barometer_{slow,typ,fast}.lib``   timing models at the three corners, one session each
netlist  ``final.v``                         Verilog netlist with scan
SPEF     ``final.spef``                      extracted parasitics
SDC      ``final.sdc``                       constraints as the layout was timed
=======  ==================================  ================================================

The GDS holds the kit's filler cells in every free row site, but no metal or active
density fill: the block's DRC run did not check density, and the chip's fill must meet
the density rules over the block as over the rest of the die.

The constraints of the functional and the shift mode are kept in ``constraints/``, one
file a mode and one for the ports. Figures that rest on a typical-only or abstract model
are marked as estimates in the run records.
