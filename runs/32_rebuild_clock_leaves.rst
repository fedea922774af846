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
