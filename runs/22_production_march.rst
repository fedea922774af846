Run 22: production March C- on the final netlist
================================================

The production test was run on run 12's routed netlist (``final.v``) the way a chip tester
runs it. The testbench sends ring frames on ``ring_clk``, ``ring_sel`` and ``ring_in``,
starts production test, polls until the test is done, and reads the result fields back
from ``ring_out``. The cores stay idle. All eleven macros and both register files are
tested, and the test passed with the kit's cell and SRAM models, with twelve injected
faults, and with the cell and macro delays of the slow and the fast corner.

``make production-march`` runs four simulations (``flow/production.mk``):

======================  ==========================================================  ===========
target                  what runs                                                   wall time
======================  ==========================================================  ===========
production-fault-free   Icarus 13, four-state, no delays, kit cell and SRAM models  5 min 28 s
production-faults       Verilator 5.046, two-state, the bench's SRAM fault models,  38 s (a)
                        one fault-free and twelve faulty runs of the test
production-sdf-slow     Icarus 13 with the slow corner's late delays (SDF)          26 min 51 s
production-sdf-fast     Icarus 13 with the fast corner's early delays (SDF)         27 min 29 s
======================  ==========================================================  ===========

(a) with the Verilator objects of an earlier build; 2 min 2 s from a clean folder.

Each target fails unless its log has the line ``production_tb: PASS``, and the testbench
fails a run that reports a fault on fault-free memories or misses an injected one. The
logs are ``$(BUILD_DIR)/logs/production_*.log`` and the scratch files are under
``$(BUILD_DIR)/production/``. The first runs used a separate build folder with links to
run 12's files, and make's ``-o`` option on ``final.v``, ``final.odb`` and the two SPEF
files, so that nothing upstream was rebuilt. The wall times are those of ``make -j3
production-march`` on the shared machine, which took 27 min 30 s with three simulations at
once. Each delay-annotated run includes about 1 minute to write its SDF and about 14
minutes for Icarus to annotate it.

Ring program
------------

The frames are kept in ``tests/cases/production_march.txt``. Each line gives the S0, S1
and S2 fields of one 138-bit frame and a step code, and S3 is shifted in as zeros.

=====  ========  =====================================================================
frame  S1 sent   repeated until
=====  ========  =====================================================================
1      0x00      S1 reads core results valid (bit 5) and no table fill (bit 6)
2      0x04      sent once (production start)
3      0x00      S1 reads busy (bit 2) low and done (bit 3) high
=====  ========  =====================================================================

A frame takes 156 ``ring_clk`` periods (6.24 us) with the 16 idle periods that the
interface requires between frames. The fault-free run needed 2 frames to find the core
domain ready and 43 polling frames. The start frame ended at 18.8 us and the frame that
read done at 287.1 us, so the tester sees the test take 268.3 us, 43 frames of 6.24 us.
The results come from the capture of the last frame: S1 bit 4 (failed), and S3 bits 52:49
(memory), 61:53 (address) and 66:62 (lowest failing bit).

Cycles for each memory
----------------------

The testbench samples the block 0.57 ns before each rising edge of ``clk``. A cycle
counts for a memory while its engine's production busy flag is set and the engine's target
select names that memory. The select is rebuilt from the engine's two select flops and its
registered grant, as the RTL defines it. The accesses column counts the cycles in which the
macro's ``A_MEN`` was high in that window. The figures are the same in all four runs.

======  =====================  =====  ========  ======  ===============
memory  instance               words  accesses  cycles  time at 120 MHz
======  =====================  =====  ========  ======  ===============
0       ``u_icache_data0``     512    5,120     5,120   42.66 us
1       ``u_icache_data1``     512    5,120     5,120   42.66 us
2       ``u_icache_tag0``      256    2,560     2,560   21.33 us
3       ``u_icache_tag1``      256    2,560     2,560   21.33 us
4       ``u_dcache_data0``     512    5,120     5,120   42.66 us
5       ``u_dcache_data1``     512    5,120     5,120   42.66 us
6       ``u_dcache_tag0``      256    2,560     2,560   21.33 us
7       ``u_dcache_tag1``      256    2,560     2,562   21.35 us
8       ``u_register_file0``   32     flops     320     2.67 us
9       ``u_register_file1``   32     flops     320     2.67 us
10      ``u_slice_table``      256    2,560     2,560   21.33 us
11      ``u_slice_signature``  256    2,560     2,560   21.33 us
12      ``u_slice_status``     256    2,560     2,562   21.35 us
======  =====================  =====  ========  ======  ===============

Every word takes its 10 operations in 10 cycles. Memories 7 and 12 are the last of their
engines and count 2 more cycles, in which the engine checks its last reads. The two
engines run at once, so the whole test is set by engine 0:

.. code-block:: text

   production_tb: engine 0 busy 30722 cycles (256.01 us), engine 1 busy 8322 cycles (69.35 us)
   production_tb: production test busy 30983 cycles (258.18 us) from the start command to done

Each engine's busy flag counts 2 cycles more than the specification's 30,720 and 8,320,
for the check of its last reads. The scheduler's busy flag adds 261 cycles to engine 0's,
most of them the 256-cycle default table fill that ends the test. When done was read, both
cache ports were ready again, and all 32 registers of both files then read 0 on both read
ports.

Injected faults
---------------

The fault runs use the bench's SRAM models (``tb/sram_models.sv``) in place of the kit's.
A fault in a register file, which is flops in the netlist, is a force on the output net of
one ``sg13g2_sdfrbpq_1`` flop (``\u_register_file1.g_row[7].stored[30]`` is the ``Q`` of
``\u_register_file1.g_row[7].stored[30]$_DFF_P_``). The transition fault holds the net at 0
from the first time it reads 0, and the coupling fault forces the victim's net to 1 on each
rise of the aggressor's net until the victim's row clock next rises. Every fault was
reported with the expected memory, address and bit, and the fault-free run before them
reported none.

===  =====================  ================================================  ==========
run  memory                 fault                                             reported
===  =====================  ================================================  ==========
1    ``u_icache_data1``     stuck-at-0, word 300 bit 17                       1, 300, 17
2    ``u_dcache_data0``     transition to 1, word 77 bit 5                    4, 77, 5
3    ``u_dcache_data1``     word 401 bit 0 rising sets word 399 bit 31        5, 399, 31
4    ``u_icache_tag1``      stuck-at-1, word 200 bit 15                       3, 200, 15
5    ``u_dcache_tag0``      transition to 0, word 18 bit 9                    6, 18, 9
6    ``u_icache_tag0``      word 130 bit 14 rising sets word 129 bit 1        2, 129, 1
7    ``u_slice_table``      stuck-at-0, word 255 bit 0                        10, 255, 0
8    ``u_slice_status``     transition to 1, word 64 bit 22                   12, 64, 22
9    ``u_slice_signature``  word 3 bit 8 rising sets word 2 bit 7             11, 2, 7
10   ``u_register_file1``   stuck-at-1, register 7 bit 30                     9, 7, 30
11   ``u_register_file0``   transition to 1, register 31 bit 0                8, 31, 0
12   ``u_register_file0``   register 20 bit 3 rising sets register 11 bit 26  8, 11, 26
===  =====================  ================================================  ==========

.. code-block:: text

   production_tb: fault 12 reported as memory 8, address 11, bit 26
   production_tb: 12 of 12 faults reported
   production_tb: PASS, 586 frames

The bench's fault models do not compile in Icarus 13, which cannot assign to a package
variable (``tb/sram_models.sv:122: syntax error``, ``Syntax in assignment statement
l-value``). These runs are therefore two-state, in Verilator, on cell models that Yosys
writes from the typical Liberty (as ``sim-scan`` uses), with ``tests/gate/clock_gate_cells.v``
for the clock gates and a random initial state (``+verilator+rand+reset+2``, seed 1). The
kit's cell models did not clock in Verilator 5.046 (a flop never took its ``D`` in a small
test), so they could not stand in.

Delay-annotated runs
--------------------

``scripts/write_sdf.tcl`` reads the final database with the corner's cell and SRAM Liberty
files and the sign-off command's parasitics for that corner
(``$(BUILD_DIR)/views/barometer_{slow,fast}.spef``), and writes the SDF with OpenSTA
(``write_sdf``). The first runs read parasitics from a separate run of the same ``signoff run ...
--only parasitics`` command on run 12's layout, before the views folder was built. Those
files equal the views' SPEFs apart from their ``*DATE`` line, and ``make -j 3
production-march`` in the project's build, on the views' SPEFs, then passed all four
targets again with the same frames, results and cycle counts in 30 min 44 s.
Each SDF has 51,958 cell entries and 135,001
``INTERCONNECT`` entries.

Icarus could not read that file as it is, so the script also writes a netlist and an SDF
copy for it:

* Icarus splits every SDF instance path at a dot, even an escaped one, so
  ``u_dcache_data0\.u_macro`` never matched. The copy and the netlist have a slash for each
  dot in 12,777 instance names, and the netlist leaves out the fill cells.
* Icarus took about 1,000 ``INTERCONNECT`` entries a minute on this netlist (over two hours
  for the file). The copy leaves them out.
* Icarus takes no ``COND`` path and stops reading the file at a path to one bit of a bus
  (``A_DOUT[0]``), which dropped everything after the first macro. The copy gives each
  cell arc one path bounded by the earliest and latest of its conditions, and each macro
  one path to ``A_DOUT`` over its bits (174,566 paths into 111,809).

The slow run takes the late values (``iverilog -Tmax``) and the fast run the early ones
(``-Tmin``). Icarus gave no SDF message on either copy. Both runs passed with the same
frames, results and cycle counts as the run without delays. The testbench also measures
how late the clock pin of ``u_icache_data0`` rises after ``clk``, and how late its
``A_DOUT`` changes after that pin, which shows that the delays are in effect (both are
0.000 ns in the runs without delays):

.. code-block:: text

   production-sdf-slow
   production_tb: u_icache_data0 clock pin up to 2.460 ns after clk, A_DOUT up to 6.530 ns after it
   production_tb: PASS, 46 frames
   production-sdf-slow: 0 SDF messages

   production-sdf-fast
   production_tb: u_icache_data0 clock pin up to 0.950 ns after clk, A_DOUT up to 2.350 ns after it
   production_tb: PASS, 46 frames
   production-sdf-fast: 0 SDF messages

What these runs check, and what they do not:

* They check the test's function with the delays of every cell, the clock tree cells
  included, and with each macro's clock-to-output delay. The slow SDF gives 6.30 to
  6.53 ns for the 512x32 macros, 4.92 to 5.10 ns for 256x16 and 5.05 to 5.29 ns for
  256x32, and the fast SDF 1.81 to 2.39 ns for all three.
* No timing check runs. Icarus reports ``Timing checks are not supported`` and makes the
  delayed copies of ``$setuphold`` plain copies, so a setup or hold violation at a flop or
  a macro pin shows only if it changes the captured value. Setup and hold are the sign-off
  command's timing check.
* Wire delays are left out. At the slow corner the 135,001 entries have a median of
  1.6 ps, a 99th percentile of 47 ps and a maximum of 0.33 ns (fast: 1.6 ps, 38 ps and
  0.24 ns). Derating, signal integrity and clock uncertainty are not in the SDF.
* Each path delay is inertial, so a pulse shorter than the path's delay is dropped. No
  ``PATHPULSE`` limit is annotated.
* A conditional arc takes the bound of its conditions, not the value of the condition that
  holds, and a macro's 32 or 16 output bits share one delay.
* The SRAM model has no timing of its own beyond that delay. It takes its inputs on the
  clock edge and does not model ``A_DLY``.

Not checked
-----------

* The fault runs are two-state and use Liberty-derived cell models, not the kit's.
* Each run injects one fault. Faults in both engines at once, where the lowest memory
  number must be reported, were not run.
* The test starts with the cores idle and the online test off. A start during a slice or
  during traffic, and a reset during production test, were not run on the netlist.
* No timing check ran in any simulation, and the wire delays were left out (see above).
* The repeat in the project's build wrote the SDF from the ``make views`` SPEF files, and
  its logs were read for the PASS lines, the fault reports and the cycle counts only.
