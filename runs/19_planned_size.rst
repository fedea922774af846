Run 19: cell count and area by unit
===================================

The plan and the first specification gave the block as about 31,000 cells. With two
engines, the smallest setting, the frozen RTL synthesizes to 40,261 cells without the
synthesis buffers, 30% over. This run finds where the cells are, from the synthesized
netlist of run 12's build (``build/barometer/synth.v``, 40,261 cells as in run 09) and from
its final netlist (``build/barometer/final.v``). Nothing was rebuilt.

Method
------

Only registers, clock gates, clock multiplexers, synchronizers and macros keep their
hierarchical names after the flattening synthesis (``u_register_file0.g_row[9].stored[3]$_DFF_P_``).
Registers that drive a top-level net carry that net's name (``core_rf0_rdata_a[5]``,
``table_wdata[3]``), and the script finds the unit whose output port drives the net in
``rtl/barometer.sv``. The 39,125 cells that ABC names by number only (``_54947_``) are
given the unit of the registers, macro pins and output ports that they feed, level by
level back from those endpoints, and a cell that feeds several units goes with the one
that most of its nearest loads belong to. A macro's input pins count for its memory port.
In the final netlist, cells that the back end added are recognized by their names
(``clkbuf_*``, ``place*``, ``fanout*``, ``hold*``, ``input*``, ``output*``,
``ANTENNA_*``, ``scan_lockup_*``, tie cells) and counted apart. Areas are those of the
kit's typical Liberty views. Fill cells are left out, as in the sign-off command's count.

::

    python3 scripts/size_by_unit.py build/barometer/synth.v build/barometer/final.v --csv <scratch>/size_by_unit.csv

::

    size_by_unit: 87 cells in 4 Liberty files
    size_by_unit: 256 top-level signals driven by unit outputs in rtl
    size_by_unit: build/barometer/synth.v: 46215 instances, 13 assigned bits
    size_by_unit: build/barometer/synth.v: 39125 cells with synthesis names placed by connectivity in 14 rounds, 0 fill cells left out
    size_by_unit: build/barometer/final.v: 185923 instances, 14 assigned bits
    size_by_unit: build/barometer/final.v: 33183 cells with synthesis names placed by connectivity in 12 rounds, 128111 fill cells left out
    size_by_unit: PASS

The totals match the other counts of the same netlists: 46,204 cells, 5,943 buffers,
7,010 flops and 693,827 um2 for synthesis (``flow/synth_report.py`` and Yosys' own
``stat``), 57,801 placed cells for the final netlist (the sign-off command's
``placed_cells``). The final area is 922,528 um2 from Liberty against 922,572 um2 from
the LEF sizes, because ``sg13g2_a22oi_1`` and ``sg13g2_sdfrbpq_2`` differ slightly
between the two views.

Results
-------

========================================  =========  =======  =====  ==========  ======  ==========
Unit                                      Synthesis  Without  Flops  Synthesis   Routed  Routed
                                          cells      buffers         area (um2)  cells   area (um2)
========================================  =========  =======  =====  ==========  ======  ==========
Register files (two)                      15,636     14,165   2,400  232,906     14,177  256,406
Memory ports (eleven)                     4,115      3,470    383    52,562      3,409   52,954
Difference registers and captured copies  8,492      7,163    1,342  136,099     7,115   144,445
Engines with their MISRs                  3,481      2,893    558    52,947      2,991   56,781
Instruction cache                         4,079      3,402    476    55,447      3,398   57,091
Data cache                                4,533      3,854    586    64,029      3,861   67,113
Test scheduler                            2,674      2,410    493    42,387      2,408   47,310
Configuration ring                        2,524      2,311    641    46,267      2,311   54,033
AHB master                                649        575      121    10,543      572     11,582
Clock control                             19         16       10     626         20      689
Tie cells                                 2          2        0      15          5,530   40,135
Added by the back end                                                            12,009  133,990
All standard cells                        46,204     40,261   7,010  693,827     57,801  922,528
========================================  =========  =======  =====  ==========  ======  ==========

Parts of the larger units, synthesis without buffers:

======================  ===========================================  ======  =====
Unit                    Part                                         Cells   Flops
======================  ===========================================  ======  =====
Register files          array rows                                   2,448   2,048
Register files          port registers, read multiplexers, bypass    11,478  352
Register files          row clock gates                              239     0
Differences and copies  difference registers                         4,163   1,024
Differences and copies  write deltas and differences in flight       2,339   254
Differences and copies  captured copies                              661     64
Engines                 MISR and signature                           686     128
Engines                 complement flags                             333     64
Engines                 sequencing, addresses, grant pairs, results  1,874   366
Caches                  LRU bits, both caches                        4,101   512
Caches                  refill buffers                               444     128
Caches                  pipelines, tag compare, stores, control      2,711   422
Memory ports            cache data ports                             1,497   162
Memory ports            cache tag ports                              906     92
Memory ports            scheduler ports                              1,067   129
======================  ===========================================  ======  =====

The back end's 12,009 cells in the final netlist are 8,579 repair and ECO buffers, 2,155
clock tree cells, 508 port buffers, 411 hold buffers, 324 antenna diodes and 32 lockup
latches and scan pin buffers. The 5,530 tie cells are one for each tied pin, most of them
the reset pins of flops that have no reset.

The plan has no estimate by unit, only the total of 31,000 cells and 700,000 um2 of
standard cells after the tree and repair. The figures show where the difference is. The
state that is kept in flops, 2,048 register-file bits, 1,024 difference bits and 512 LRU
bits, takes 25,429 cells (63%) with its write enables, read multiplexers and complement
correction, about seven cells a bit. The register files alone, with three 32-word read
multiplexers each (two core ports and the engine's), are 14,165 cells. Everything else
is 14,832 cells. In area, synthesis already gives 693,827 um2; scan replacement enlarges
7,004 flops by 14.5 um2 each, and the back end adds 174,125 um2 (tie cells included), so
the routed block has 922,528 um2 of standard cells.

As a check on the attribution, the same synthesis script was run with the hierarchy kept
(``read_slang --keep-hierarchy``, no ``-flatten``) in a scratch folder. Without
optimization across module boundaries it gives 53,608 cells, and without buffers
18,098 for the two register files, 9,817 for the two engines, 9,383 for the two cache
pipelines, 6,894 for the eleven memory ports and 2,392 for the scheduler. The units come
in the same order, and the flattened netlist is smaller mainly where constants and shared
terms cross module ports.

Bad inputs
----------

``tests/faults/size_unmapped.py`` changes one gate of a netlist. With ``cell`` the gate
becomes ``sg13g2_nand2_9``, which no Liberty file has, and with ``unit`` it is renamed
into a module that no unit rule knows. Both copies of the synthesized netlist fail, with
exit status 1::

    size_unmapped: _38029_ is now an sg13g2_nand2_9
    size_by_unit: FAIL: unknown cell sg13g2_nand2_9 (_38029_)
    size_unmapped: _38029_ is now u_spare_logic._38029_
    size_by_unit: FAIL: instance u_spare_logic._38029_ maps to no unit

Not run
-------

The bad inputs have no make target. The attribution of a gate that feeds several units
is a rule of the script, not a fact of the RTL, so a part's count can move by some
hundred cells with another rule. The sign-off command's ``size`` check counts 40,259
logic cells, the 40,261 without the two tie cells.
