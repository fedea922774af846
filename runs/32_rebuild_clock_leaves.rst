Run 32: a third rebuild from placement, with clock-tree leaves of the size they need
=====================================================================================

The third attempt at release 1.2, in the working folder, 8 threads. Runs 30 and 31 had
missed the 52% utilization target by 6,405 and 720 um2 (the second only by recovering
cell sizes at the cost of all its setup slack). This run reads the area where it goes,
finds the clock trees built of cells twice the size that their loads need, and rebuilds
from placement with that corrected and with the estimator changes of run 31.

Where the area goes
-------------------

Run 30's final database, standard cells by kind (``openroad`` on ``final.odb``, cell
outlines; fill cells aside):

=============================================  ======  ===========
cells                                          count   area, um2
=============================================  ======  ===========
scan flops                                     7,010   445,100
logic from synthesis                           29,707  283,277
synthesis buffers and inverters                3,474   19,111
placement repair buffers (``place*``)          7,830   63,246
clock trees (``clkbuf*``)                      2,143   52,376
tie cells                                      5,530   40,135
fanout, wire and other repair buffers          1,921   19,268
hold cells                                     230     3,730
antenna diodes                                 276     1,502
lockup latches, clock gates, delay cells       99      2,683
=============================================  ======  ===========

The clock trees are the largest block that this release may change. Of their 2,143
buffers, every one below the 84 ``sg13g2_buf_16`` roots is an ``sg13g2_buf_8``
(``CTS-0051 Sink buffer is sg13g2_buf_8``, ``CTS-0049 Characterization buffer is
sg13g2_buf_8``): the builder takes the largest cell of its list for the leaves too. The
749 leaves drive 6.7 clock pins each on average, within clusters of at most 60 um. In the
platform's typical Liberty an ``sg13g2_buf_4`` gives a 107 ps output transition at
93.6 fF and a ``buf_8`` 105 ps at 187 fF, so a leaf's few tens of fF are well within a
``buf_4``'s range. The 64 gated register-file row trees each start from a ``buf_16`` root
behind their ``sg13g2_slgcp_1`` clock gate, and that root drives two trunk buffers.

Probes
------

Each probe ran one stage on run 30's databases in a scratch copy of the repository:

=============================================================  ==========  ===========  ==============================
probe (stage)                                                  clock area  cells, um2   register arrival, slow (ns)
=============================================================  ==========  ===========  ==============================
run 30, func clock-tree step                                   52,376      926,331      2.674 to 3.010
A: leaves ``buf_4`` (``-sink_clustering_buffer``)              45,581      919,487      2.769 to 3.112
B: every tree buffer ``buf_4`` (``-buf_list {sg13g2_buf_4}``)  33,697      (not read)   3.059 to 3.772
C: A, and the 64 gated roots ``buf_8``                         44,188      918,224      2.769 to 3.112
=============================================================  ==========  ===========  ==============================

The arrival range is the func clock's over all registers after the step's group
balancing (``cts: clk through ...``), at the placement estimates. A and C keep the
spread (0.34 ns, as run 30's) and the step's slack (setup +0.01, hold
+0.02 ns in both). B saves the most but spreads the arrivals over 0.71 ns, above the
0.6 ns skew target: a ``buf_4`` trunk is too weak for the H-tree's long segments. C is
the change made.

Two placement probes tried ``global_placement -keep_resize_below_overflow 0``, which
undoes the timing-driven passes' repairs and leaves all of it to ``repair_design`` on the
finished placement. That placement spreads the logic further, and the repairs came out
larger: 881,428 um2 of placed cells against 869,154 with run 30's figures, and 877,877
against 866,621 with run 31's. It was not taken.

Changes
-------

- ``flow/cts.tcl``: ``-sink_clustering_buffer sg13g2_buf_4``, and the root of each gated
  tree (a ``buf_16`` driven by a clock gate) swapped for a ``buf_8`` before the tree is
  legalized.
- From run 31, without its recovery stage: placement figures fitted on relative errors
  (``scripts/fit_rc.py``, ``flow/rc.tcl`` regenerated from the same inputs as run 29's),
  the figures applied to each corner by name so that the database keeps the technology
  LEF's layer resistances, and a 10% slew and capacitance margin in the global route
  repair. On release 1.1's first routed database the new placement figures read
  -0.767 ns against sign-off's -0.702 ns (mean +0.010 ns, spread 0.308 ns over 8,254
  endpoints; the plain fit read -0.838 ns, mean -0.138 ns).

Stages
------

``make gds JOBS=8`` in the working folder on the sources that commit 412aa84 landed (the changes
above), then ``make views``. ``synth.v`` was not rebuilt (its sources did not change),
and the floorplan stages wrote databases byte-identical to run 30's. Every stage from
placement on ran again. The timing ECO rounds read the sign-off command's extraction at
the slow corner; their worst func slack at that corner was -0.52, -0.16 and +0.07 ns
before rounds 1, 2 and 3, and +0.11, +0.07 and +0.21 ns after each, on the parasitics
that the round read. In round 3 the resizer left four nets over a limit, which the round
buffered by hand: ``net30681`` and ``net30674`` (slew) and
``slice_status_macro_rdata[16]`` and ``slice_signature_macro_rdata[10]`` (capacitance).

The diode stage's strict reading of the third round's layout flagged six gate polygons,
which ``scripts/antenna_sinks.py`` traced to three sink pins::

    A_ADDR[0] of u_slice_signature, ratio 200.924, at (650.40, 139.86)
    A_ADDR[5] of u_slice_table,     ratio 268.948, at (223.20, 139.86)
    A_DIN[7]  of u_slice_table,     ratio 200.713, at (91.68, 139.86)

The third was first traced to no pin: the tracer probed the SRAM's cell hierarchy for
the gate and missed the gate behind ``A_DIN[7]``, which lies in a sub-cell.
``scripts/trace_macro_gate.py`` now flattens the cell before it probes. The stage then
placed three diodes, and the strict reading of the final GDS found no gate over the
limit.

Nets repaired for transition
----------------------------

``RSZ-0034`` (nets found over a slew limit) of each ``repair_design`` call, then the
buffers it inserted, from the stage logs, against release 1.1 (run 28's build) and run 30:

====================================================  ==================  ============  ============
repair step                                           release 1.1         run 30        run 32
====================================================  ==================  ============  ============
placement, timing-driven pass 1                       547; 7,202 buffers  1,192; 8,047  1,136; 7,907
placement, timing-driven pass 2                       9; 101              223; 333      153; 236
placement, port buffers and repair                    23; 1,340           69; 1,409     48; 1,377
placement, after setup repair (20% margin)            26; 11              68; 28        81; 39
clock tree, func step                                 1; 10               10; 15        10; 10
global route (20% margin; 10% in run 32)              24; 27              100; 142      71; 105
ECO round 1 / 2 / 3 (10% margin), nets                14 / 9 / 8          13 / 2 / 2    23 / 5 / 4
ECO round 3, nets buffered by hand                    4                   2             4
====================================================  ==================  ============  ============

Sign-off figures
----------------

``signoff run signoff/barometer.toml --record -j 8 --out build/signoff/record`` on this
build gave **SIGNOFF PASS** and wrote ``runs/signoff.csv`` again. Worst slack in ns against run 27
(release 1.1's release run) and run 30:

=====  ======  ======  =======  =======  =======
mode   check   corner  1.1      run 30   run 32
=====  ======  ======  =======  =======  =======
func   setup   slow    +0.024   +0.149   +0.177
func   setup   typ     +1.118   +1.116   +1.164
func   setup   fast    +1.649   +1.632   +1.650
func   hold    slow    +0.259   +0.182   +0.242
func   hold    typ     +0.149   +0.110   +0.145
func   hold    fast    +0.049   +0.047   +0.050
shift  setup   slow    +3.708   +3.721   +3.847
shift  setup   typ     +4.735   +4.733   +4.849
shift  setup   fast    +5.299   +5.283   +5.373
shift  hold    slow    +0.259   +0.252   +0.242
shift  hold    typ     +0.160   +0.151   +0.145
shift  hold    fast    +0.089   +0.076   +0.075
=====  ======  ======  =======  =======  =======

The worst path of each mode and corner, and why the slacks below release 1.1's are there,
are in ``runs/33_release_1v2.rst``, from the release run of this layout.

The other figures: 58,357 placed cells, cell area 921,603 um2 (run 30: 931,428), wire
length 3,913.6 mm (3,940.6), clock skew 0.485 ns (0.345), port skew 0.217 ns (0.164),
clock-pin slew 108.1 ps at the typical corner (95.9), power 64.60 mW (68.41), IR drop of
the func window 0.441% at the typical corner (0.458%). The clock trees hold 2,160 buffers
of 44,471 um2 (run 30: 2,143 of 52,376 um2). The skew rose by 0.14 ns with the smaller
leaves and stays within the 0.6 ns target (``check_skew.py``: 0.465 ns in the core
domain at the slow corner).

Worst transitions
-----------------

``make slew-report`` on this build: the slowest data pin is ``_58182_/A`` at 1.260 ns at
the slow corner (0.705 ns typical, 0.450 ns fast), in both modes, against the 1.263 ns
limit; the slowest clock pin is 0.331 / 0.208 / 0.134 ns. The 3 ps of room at the slow
corner is the repair's own: a net is repaired only once it is over the limit, so a
repaired layout sits just under it.

Power at the corners
--------------------

``make power-corners``: func power 53.46 mW at the slow corner and 78.31 mW at the fast
one, func drop 0.448% and 0.442% against 1.6%; the worst shift drop at 1.25 times is
0.953% (slow corner), with the technology LEF's resistances.

The placement figures on release 1.1's routed database
------------------------------------------------------

``make rc-compare`` with this commit's ``flow/rc.tcl`` on release 1.1's first routed
database (``5_route.odb``) and its sign-off extraction, as in runs 29 and 31: the
placement estimates read -0.767 ns against sign-off's -0.702 ns (0.065 ns optimistic;
mean +0.010 ns, spread 0.308 ns over the endpoints), and the global route estimates
-0.874 ns (0.172 ns pessimistic; mean -0.008 ns, spread 0.203 ns). The global route
estimates keep their spread, and their worst slack still differs from sign-off's by more
than the 0.1 ns aimed at.

Utilization
-----------

``check_utilization.py``: standard cells 921,603 um2 and macros 579,854 um2 over the
2,893,995 um2 core, 51.88% against 52%: **PASS**, 3,420 um2 under the limit. Against
run 30 the clock trees gave 7,905 um2, the repair buffers and the smaller repairs at
placement the rest. The ``own:utilization`` row left ``signoff/pending``.
