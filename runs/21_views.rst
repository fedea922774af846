Hand-off views from the sign-off parasitics
===========================================

``make views`` now writes every hand-off view of run 12's layout into
``build/barometer/views/``: the GDS, the abstract, both netlists, one SPEF a corner from the
sign-off command's extraction, a timing view for each mode and corner, and the SDC of each
mode. The layout itself was not rebuilt. At first ``make -n views`` listed every stage from
synthesis, because the checkout's files carry later dates than the build, so the first
views were written with the layout named as old (``-o build/barometer/final.odb``). The
stages now depend on stamps of their sources' content (the Makefile's ``source``
function), and with them ``make -n views`` lists only the steps of the views. Threads: 4 (``JOBS=4``).

Parasitics
----------

The sign-off command extracted the final database once and wrote the three corners::

   PASS  parasitics   3 of 3 items passed, 182 s

The three files differ in one line, ``*C_UNIT 1.12 PF`` (slow), ``1 PF`` (typical) and
``0.88 PF`` (fast). The resistances are the same at every corner, and the typical file
equals the flow's ``final.spef`` apart from its date line. The earlier views were all written
from ``final.spef``, so the slow and fast views held typical capacitance.

Timing views
------------

Each view is written by ``write_timing_model`` in a session of its own, from the final
database with its corner's SPEF and its mode's SDC. Two changes to the SDC were needed while
it is read:

* ``set_driving_cell`` is skipped. The tool keeps a port's driving cell and adds its delay to
  every arc, the clock ports' too (0.21 ns at the ``clk`` pin at the slow corner).
* Each generated clock also gets its source port as a pin. Without that, the shift views held
  no port arc at all, only the insertion delay of ``scan_clk``, because the tool writes arcs
  only against a clock that has a port among its pins and the three shift clocks start on
  buffers inside the block. With it, every shift arc is related to ``scan_clk``.

``scripts/check_views.py`` compares each view with flat timing of ``barometer.v`` at the same
corner and mode, which defines the shift clocks where the SDC does, on the buffer pins. It
matches every setup, hold and clock-to-output arc of the core, AHB, ring and scan pins, and
allows 5 ps (integration notes, Hand-off views). A clock-to-output table is read at the SDC's
load plus the pin's capacitance, as OpenSTA reads it at the chip. Read at the SDC's load
alone, ``core_d_rdata[18]`` came out 75 ps early at the slow corner.

Lines from ``make check-views``::

   check_views: func  slow core output  398 arcs  worst -0.0007 ns at core_d_rdata[19]
   check_views: func  slow core setup   390 arcs  worst -0.0000 ns at core_d_wdata[20]
   check_views: shift slow scan setup    16 arcs  worst +0.0000 ns at scan_in[0]
   check_views: shift slow note: the earliest flat output comes up to 0.111 ns before the view's arc (ahb_haddr[16]), which the view does not hold
   check_views: PASS every compared arc within 5 ps

=====  ======  ========  ============================  =========================  ==============================
mode   corner  arcs      worst setup and hold, ps      worst clock-to-output, ps  earliest output before the view
=====  ======  ========  ============================  =========================  ==============================
func   slow    1,518     under 0.05                    -0.7 (``scan_out[0]``)     0.106 ns (``ahb_haddr[16]``)
func   typ     1,518     under 0.05                    -0.7 (``scan_out[6]``)     0.068 ns (``ahb_haddr[16]``)
func   fast    1,518     under 0.05                    -0.7 (``scan_out[6]``)     0.053 ns (``scan_out[7]``)
shift  slow    1,522     under 0.05                    -0.7 (``scan_out[0]``)     0.111 ns (``ahb_haddr[16]``)
shift  typ     1,522     under 0.05                    -0.7 (``scan_out[6]``)     0.072 ns (``ahb_haddr[16]``)
shift  fast    1,522     under 0.05                    -0.7 (``scan_out[6]``)     0.054 ns (``scan_out[7]``)
=====  ======  ========  ============================  =========================  ==============================

A view holds one clock-to-output table a pin, the latest path. The last column shows how
much earlier the earliest path arrives, which a hold check at the chip must allow for.

The same comparison on the earlier functional views (written from ``final.spef`` with the
clocks alone):

=========  =====================  ==========================================  =======================================
view       arcs beyond 5 ps       worst setup or hold                         worst clock-to-output
=========  =====================  ==========================================  =======================================
old slow   1,448 of 1,518         -0.244 ns (``ring_sel`` setup)              -0.201 ns (``ahb_haddr[10]``)
old fast   1,386 of 1,518         +0.090 ns (``ring_sel`` setup)              +0.089 ns (``ahb_haddr[10]``)
new        0 in every view        under 0.05 ps                               0.7 ps
=========  =====================  ==========================================  =======================================

A slow view written with the new script from the typical SPEF gave the old slow figures
exactly, so the capacitance scaling accounts for all of the difference.

Abstract
--------

The abstract of the final stage obstructs Metal1 to TopMetal1 from x = 9.6 um to the east
edge, which leaves a strip along the west edge open and covers the TopMetal1 supply pins
with obstructions. The views step replaces its obstructions: Metal1 to Metal5 over the
whole outline, and TopMetal1 everywhere but on the 85 supply stripes. ``scripts/check_lef.py``
on both::

   check_lef: FAIL Metal1 obstructions leave 13056.0 um2 of the outline open
   check_lef: FAIL TopMetal1 obstructions cover 684701.6 um2 of the supply pins

   check_lef: VDD: 42 stripes on TopMetal1, 6 taps land on them
   check_lef: VSS: 43 stripes on TopMetal1, 6 taps land on them
   check_lef: TopMetal1: obstructions and supply pins cover 100.000%, overlap 0.0 um2
   check_lef: TopMetal2: 0 pins or obstructions
   check_lef: PASS

The first two lines are from the final stage's abstract, which failed seven items in all:
each of Metal1 to Metal5 and TopMetal1 left the same 13,056 um2 open, and the supply pins
were covered. The rest are from the new abstract, whose pins are those of the final stage's
abstract, unchanged.

Damaged view
------------

``make check-views-fault`` moves the rising clock-to-output table of ``core_d_rdata[0]`` in a
copy of the functional slow view 20 ps later (``tests/faults/views_damaged_arc.py``), and the
comparison fails on that arc alone::

   check_views: FAIL func slow: core_d_rdata[0] output rise against clk: view 3.287 ns, flat 3.267 ns, difference +0.020 ns
   check_views: FAIL 1 arc beyond 5 ps or missing

The sign-off command's rebuilt check passes the same damaged copy against the good view
(``0 entries differ``), since 20 ps is 0.6% of the arc and it allows 1%.

Area of the timing views
------------------------

``write_timing_model`` gave the cell an area of 2,800,759.5 um2, less than the die's, and
left out the semicolon of that statement (``area : 2800759.500``), which a strict Liberty
reader rejects. The view step now writes the die's area, ``area : 2959360.000 ;``, and
the six views were written again. Nothing else in them changed.

Committed views
---------------

The abstract and the six timing views were copied to ``views/`` with ``make views-commit``.
A scratch configuration that includes ``signoff/barometer.toml`` and adds two rebuilt entries
(``views/barometer.lef`` and ``views/barometer_*.lib`` against ``build/barometer/views/``)
passed, and the entries then went into ``signoff/barometer.toml``::

   PASS  rebuilt      7 of 7 items passed, 2 s

Writing the abstract and the six timing views a second time gave identical files. The shift
SDC is written as the final stage writes ``final.sdc``, and the same step for the functional
mode reproduced ``final.sdc`` byte for byte.

Times: extraction 3 min 6 s, the nine view sessions 3 min 56 s (on a shared machine),
``make check-views`` 3 min 37 s, ``make check-views-fault`` 1 min 31 s.

Not checked
-----------

* The final stage was not run again after the view step was taken out of
  ``flow/finish.tcl``, which would have needed 6 threads. Its branch is unchanged.
* The arcs' dependence on the slew at the pins, since the views and the flat run both take
  ideal edges there.
* The abstract in a chip-level grid or router run, the supply netlist ``barometer_pg.v`` in
  LVS or simulation, and the shift views under a chip's shift constraints.
* ``make check-views`` was added to the own checks of ``make signoff`` after this run.
