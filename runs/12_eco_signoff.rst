Routed layout with the timing ECO, and the frozen RTL
=====================================================

Run 12 rebuilt the whole flow on this machine from commit 982e66e's RTL, which is
the frozen RTL, with the shift-mode port budgets of run 11's commit and the new timing
ECO stage (``flow/eco.tcl``). The placement, tree and global route were the same as
in run 11's current-RTL column. Thread counts were pinned (8 for placement, 6 for the
later stages), and a second build from a clean clone gave the same figures stage for
stage up to the first ECO round (global route -0.169 ns, 119 cells in the first round).

Back end
--------

::

   cts: clk through clk_group0: 2.569 to 2.892 ns over 2496 registers
   cts: clk through clk_group2: 2.533 to 2.756 ns over 2201 registers
   cts: clk through clk_group1: 2.589 to 2.878 ns over 1921 registers
   cts: group 2 2.851 to 3.074 ns, ring branch 2.767 to 2.977 ns, gap 0.090 ns
   route: global WNS -0.169 ns, hold -0.087 ns
   route: shift hold 0.081 ns, setup 2.919 ns

Global routing had no overflow (Metal2 54.2%, Metal3 54.5%, Metal4 28.3%, Metal5 23.4%
of the adjusted resources, 5.06 m of wire). Detailed routing ended with no violation of
the router's checker after three antenna rounds (425,067 vias). The flow's own extraction
then read -0.69 ns of setup slack, and the sign-off command's extraction of the same
layout -0.83 ns over 395 endpoints (TNS -84.8 ns), most of them the engine's write data
into the cache macros.

Timing ECO
----------

Each ECO round has the sign-off command extract the routed layout (``--only
parasitics``), reads its three SPEF files, one a corner, repairs against them, legalizes
only the new and resized cells, removes the wires of every net whose pins changed, and
routes those nets again. Sign-off's extraction at the slow corner is about 11% above
nominal, which the flow's own estimates and extraction do not model; that is most of the
0.5 ns gap between the two.

=====  ===============  =====================================  ================  ==============
round  slack read in    changes                                 nets rerouted     sign-off after
=====  ===============  =====================================  ================  ==============
1      -0.83 ns         29 buffers, 88 resized, 23 pin swaps,  250               -0.200 ns, one
                        3 hold buffers                                            endpoint
2      -0.33 ns         1 buffer, 12 resized, 6 pin swaps      42                -0.106 ns, one
                                                                                  endpoint
3      -0.23 ns         4 buffers by ``mend_electrical``,      128               see below
                        33 resized, 20 pin swaps, 2 hold
                        buffers
=====  ===============  =====================================  ================  ==============

After rounds 1 and 2 the sign-off command still found three pins over the slew limit
(2.563 ns against 2.507 ns, a 420 um net from an ``o21ai_1``, which has no larger size)
and two slice-macro outputs over their 64 fF limit (74.3 and 72.7 fF). ``repair_design``
reported these nets as repaired but changed nothing on them (RSZ-0075 on routed nets).
Round 3 adds ``mend_electrical``, which buffers each net that is still over its limit,
near the driver for a capacitance miss and halfway to the loads for a slew miss, and
repairs setup to 0.2 ns of margin, since rerouted nets came out up to 0.15 ns slower than
their estimates. Rounds 1 and 2 ran the version of ``flow/eco.tcl`` without these two
changes (commit 6cf47da); a rebuild from a clean checkout runs all three rounds with the
current one, and that rebuild has not been run. (That rebuild later stopped in round 2,
and the flow went back to this recipe: ``runs/15_clean_rebuild.rst``.)

Sign-off
--------

The sign-off command was run on the layout after round 3 in six parts side by side
(``--only`` timing; layout; drc; lvs; logic and gatesim; the project checks), each with
``--record``. Round 3 closed every timing and electrical item: the worst slack items are

===============================  ==========  ==================================================
item                             slack       path
===============================  ==========  ==================================================
setup, func, slow                +0.024 ns   engine 0 ``second_target`` to ``slice_failed``
hold, func, fast                 +0.049 ns   ``status_memory_address[3]`` to the status macro's ``A_ADDR[3]``
setup, func, typical and fast    +1.12, +1.65 ns  ``core_d_req`` to ``dcache_idle``
setup, shift, slow               +3.71 ns    ``core_d_req`` to ``dcache_idle``
hold, shift, fast                +0.089 ns   clock divider bit 0 to bit 1
===============================  ==========  ==================================================

The worst func setup path, at the slow corner (clock tree lines left out)::

   g_engine[0].u_engine.second_target[1]$_DFF_P_/CLK        2.8614
   g_engine[0].u_engine.second_target[1]$_DFF_P_/Q          3.2956
   _54947_/Y (sg13g2_a22oi_1, 136.7 fF, slew 1.77 ns)        5.7379
   _54949_/Y (sg13g2_nand4_1, 64.8 fF, slew 1.40 ns)         7.4877
   _75917_/Y (sg13g2_nor4_2)                                10.3510
   g_engine[0].u_engine.slice_failed$_DFFE_PN0P_/D          10.4933   arrival
   library setup time -0.3582, uncertainty -0.2500         10.5177   required
                                                            0.0244   slack (MET)

It is the engine's read-data multiplexer, which selects one of the targets' capture
registers across the die, into the comparison with the expected word. The worst func hold
path, at the fast corner::

   status_memory_address[3]$_DFFE_PN0P_/CLK                 1.0469
   u_slice_status.u_macro/A_ADDR[3]                          1.4686   arrival
   u_slice_status.u_macro/A_CLK 1.1646, library hold 0.2983  1.4199   required
                                                            0.0488   slack (MET)

Clock skew at the registers is 0.405 ns, port skew 0.256 ns and clock slew 116 ps
(typical corner).

The other parts on the same layout:

==========================================  =======  ==============================================
checks                                      verdict  figure
==========================================  =======  ==============================================
lock, design, bench, coverage, mutants      pass     coverage 99.5% of lines, 98.8% of branches;
                                                     mutants 27 of 30 and 19 of 20
size, structure, equiv, rtl, crossings      pass
gatesim                                     pass     all twelve runs on both netlists, four starts
placement, grid, macros, antenna, routing   pass     0 rule markers, 0 opens, 0 shorts; 3.93 m of
                                                     wire, 425,538 vias
power, ir                                   pass     70.39 mW in the workload window (typical);
                                                     0.47% (VDD) and 0.43% (VSS) static drop
corners, parasitics, clocks, sdc,           pass
exceptions, constrained
goals                                       pass     run with bench and placement
lvs                                         pass     12 of 12 items
drc                                         pass     862 KLayout rules, 0 markers, in 86 minutes;
                                                     the GDS holds every shape of the database
==========================================  =======  ==============================================

The project's own checks on the final layout (``make`` of each check target) all passed:
utilization 51.92%, skew 0.395 ns in the core domain and 0.337 ns in the worst shift
group, hold buffers 0.71% of the cell area, eight chains of 875 or 876 flops with groups of
35.5%, 27.3% and 37.2%, a shift-mode static drop of 1.07% (VSS) and 0.87% (VDD) at the
peak of an alternating pattern (105 mW, typical corner), every chain shifting its pattern
with no wrong bit, and no control output unknown after reset in four-state simulation.

Rebuild from a clean checkout
-----------------------------

``make signoff`` was started with an empty ``HOME`` in a clean clone of commit 6cf47da
(one ECO round), whose benches were moved to commit d0895e6 before its sign-off step. It
reached the GDS and the views in 2 h 19 min, alongside the other runs of this record, with
the same global-route and first-round ECO figures as run 12. Its sign-off run was stopped
after 59 minutes, while ``drc`` was still running; by then every other check had run and
LVS had passed, and the failures were the stale rows of the open-items list plus the slack
and electrical items that rounds 2 and 3 later closed. The own checks were not reached.
