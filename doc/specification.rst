Barometer-OST specification
===========================

Barometer-OST is the L1 storage of a lockstep core pair, and it tests that storage while
the cores run. The flat block ``barometer`` holds the instruction and data caches, both
integer register files, and March engines that test all of these memories in the cycles
that the cores leave idle. It is built in IHP SG13G2 for 120 MHz. It contains 40,261
standard cells after synthesis (buffers aside), 57,801 in the routed layout, and eleven
SRAM macros (see Cell count). The cores sit on the north edge, the bus fabric on the south
edge, and the configuration ring and scan pins on the east edge.

The block is hardened as one level. The path from a core address to the four macros of a
cache is made in the arrival cycle, and any partition boundary would cut it. What you see
at each port and in each ring register is specified in the Barometer-OST interface, and
what the chip must provide is in the Barometer-OST integration notes.

The RTL is frozen. It has not changed since the registered engine grant (run 09), and the
routed layout of run 12 was built from it. A change after the freeze needs a reason from
a report, a review or a failing test.

Units
-----

=================================================  ===========  ========================================
Module                                             Count        Function
=================================================  ===========  ========================================
``barometer``                                      1            top level, instances and wiring only
``instruction_cache``, ``data_cache``              1 each       cache of one core port, around one ``cache_pipeline``
``cache_pipeline``                                 2            lookup, LRU bits, miss, refill, replay, store and invalidation control
``register_file``                                  2            32 x 32 flops, two read ports, one write port, row clock gates
``memory_port``                                    11           functional and test multiplexer of one macro, capture register
``march_engine``                                   ``ENGINES``  March C-, signature register, flags and differences of a slice
``test_scheduler``                                 1            slice table walk, results, ``core_fault``, production test
``ahb_master``                                     1            refills, write-through stores and uncached accesses
``config_ring``, ``ring_station``                  1, 4         ring shift and shadow registers, crossing to the core domain
``clock_control``                                  1            scan clock divider, group clock multiplexers, reset synchronizers
``sram_512x32``, ``sram_256x16``, ``sram_256x32``  4, 4, 3      kit macro wrappers, BIST port tied off, ``A_DLY`` tied high
``clock_gate``, ``clock_mux``                      as needed    kit cell wrappers
``synchronizer``, ``lockup_latch``                 as needed    kit cell wrappers
=================================================  ===========  ========================================

``ENGINES`` is a top-level parameter from 2 to 4. It was set at the first synthesis to
the value that comes nearest to the planned cell count, which is 2 (see Cell count). Each
engine serves the memories below (numbers as in the next table). The scheduler macros, 10
to 12, are tested in production test only.

=========  ===========  ===========  ==================  ========
ENGINES    Engine 0     Engine 1     Engine 2            Engine 3
=========  ===========  ===========  ==================  ========
2          0 to 7       8 to 12
3          0 to 3       4 to 7       8 to 12
4          0 to 3       4 to 7       8, 10, 11, 12       9
=========  ===========  ===========  ==================  ========

Memories
--------

======  ==========================================  ================================  =====  ====
Number  Instance                                    Macro or array                    Words  Bits
======  ==========================================  ================================  =====  ====
0, 1    ``u_icache_data0``, ``u_icache_data1``      RM_IHPSG13_1P_512x32_c2_bm_bist   512    32
2, 3    ``u_icache_tag0``, ``u_icache_tag1``        RM_IHPSG13_1P_256x16_c2_bm_bist   256    16
4, 5    ``u_dcache_data0``, ``u_dcache_data1``      RM_IHPSG13_1P_512x32_c2_bm_bist   512    32
6, 7    ``u_dcache_tag0``, ``u_dcache_tag1``        RM_IHPSG13_1P_256x16_c2_bm_bist   256    16
8, 9    ``u_register_file0``, ``u_register_file1``  flop array                        32     32
10      ``u_slice_table``                           RM_IHPSG13_1P_256x32_c2_bm_bist   256    32
11      ``u_slice_signature``                       RM_IHPSG13_1P_256x32_c2_bm_bist   256    32
12      ``u_slice_status``                          RM_IHPSG13_1P_256x32_c2_bm_bist   256    32
======  ==========================================  ================================  =====  ====

The macro inside each wrapper instance is named ``u_macro``.

Caches
------

Each cache holds 4 KB in two ways of 256 sets with 8-byte lines. The data macro of way W
holds way W at the word address ``{index, word}``. A tag word holds the valid bit in bit
15 and the tag in bits 14 to 0. The LRU bit of each set is a flop.

======  =============  ===============================================
Field   Address bits   Use
======  =============  ===============================================
window  ``[31:26]``    compared with the window base from the ring
tag     ``[25:11]``    stored in the tag word
index   ``[10:3]``     set, and tag macro address
word    ``[2]``        word of the line, low bit of the data address
======  =============  ===============================================

With 15 tag bits a cache covers one 64 MB window, whose base is a ring register. An access
outside the window, or any access while the cache is disabled, goes to the bus uncached.

Lookup pipeline
~~~~~~~~~~~~~~~

A lookup takes four cycles, and a new one can start in each cycle.

* Cycle 0. The address arrives late in the cycle and passes through the four memory ports
  of the cache, which select the core in this same cycle, to the address pins of both data
  and both tag macros. The macros are read at the end of the cycle.
* Cycle 1. Registers placed at the macro pins capture the outputs, together with the
  complement flag of each word as it was at the read edge.
* Cycle 2. Complemented words are corrected, both tags are compared, the way is selected
  and, on a hit, the LRU bit is updated. The result goes into an output register near the
  north edge.
* Cycle 3. The output register drives the response to the core.

Misses and refills
~~~~~~~~~~~~~~~~~~

A miss is found in cycle 2. The cache lowers ``ready`` and fetches the line with a two-
beat incrementing burst, from word 0 of the line, into a refill buffer. The load responds
as soon as the second beat has returned. The victim is an invalid way if the set has one,
and otherwise the least recently used way. Its two data words and its tag are written only
after both beats have returned OKAY, in four cycles that first read the old words and then
write the new ones. On an ERROR response the burst stops, nothing is written, the old line
stays as it was, and the request returns ``err``. Requests accepted after the miss are
then replayed in order, because responses must come back in request order.

Each internal write of a cache (refill, store hit or invalidation) comes two cycles after
a read of the same word. The corrected read data is the old true value of the word, which
the memory port needs to keep the difference registers of an active slice right.

Stores and uncached accesses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The data cache writes through and does not allocate on a store miss. A store goes to the
bus only when all older requests have completed, which keeps the bus in program order.
When the bus write returns OKAY and the line is present, the data macro is written with
the byte mask from ``be``, and only then does the store respond. On ERROR the cached word
is left unchanged and the store returns ``err``.

An uncached load is one single-word read, and an uncached store is one write whose size
and low address bits follow ``be``. The AHB master serves the data cache first when both
caches wait.

A store does not update or invalidate the instruction cache. Code that you write through
the data port is fetched correctly only after the instruction cache has been invalidated,
for example by a change of its enable through the ring.

Invalidation
~~~~~~~~~~~~

A cache invalidates itself by writing 0 to all 256 words of both tag macros. It takes the
sets in pairs, and each pair needs four cycles, two to read the old tags and two to write
them. An invalidation starts after a core reset, after a change of the window base or
enable, and at the end of production test. Before a new base or enable takes effect, the
requests already accepted, refills and replays included, finish under the old setting. The
new setting is applied when the invalidation starts.

Register files
--------------

Each register file captures its read addresses, the write enable, the write address and
the write data in port registers at the north edge at the end of cycle 0. The array is
written through the row clock gate at the end of cycle 1, and the read multiplexers of
cycle 1 see that write through a bypass. Read data is registered at the end of cycle 1 and
drives the port in cycle 2. A read therefore returns all writes presented in the same
cycle or earlier. Both read ports correct complemented words with the flags that the
engine held at the array read edge (the end of cycle 1). The bypassed write data needs no
correction, because it is already the true value.

The engine reads through a third read multiplexer, which the core read ports do not use.
The same multiplexer gives the old value of a core write. The engine is granted a read or
a write only in a cycle in which the write port register holds no core write. No core
write can then land on the edge of an engine read or of its direct write-back, and two
writes never meet on one array edge. The array has no reset.

The contents of a register file are undefined after a core reset. A slice that is running
on the register file when ``rst_n`` asserts can leave words complemented in the array,
and the flags that would correct them on a read are reset with the engine. The cores must
therefore write a register before they read it after a reset, as they do after power-up.

Online test
-----------

The online test runs transparent March C- on slices of 16 consecutive words, in cycles in
which the memory has no functional access. The cores see their own values throughout, and
every word ends the slice with its value restored. March C- and its fault coverage are
described in *Runtime self-test: LBIST, MBIST, ABIST and STL*, section 2.1.

Slice table
~~~~~~~~~~~

The scheduler walks the 256 entries of ``u_slice_table``. Each entry names one slice:

=====  ==============================================
Bits   Field
=====  ==============================================
31     enable
30:28  0
27:24  memory number, 0 to 9
23:9   0
8:0    base word, with bits 3:0 zero
=====  ==============================================

After a core reset and at the end of production test, the scheduler writes the default
table, which takes 256 cycles. Entries 0 to 195 receive the 196 enabled slices of the
default walk, and entries 196 to 255 are written 0. The default walk takes the memories in
the order of their numbers, and each memory's slices in ascending base order. That gives
32 slices for each data macro, 16 for each tag macro and 2 for each register file. You can
rewrite any entry through the ring.

Test of one slice
~~~~~~~~~~~~~~~~~

A slice is tested in two phases over its words W0 to W15, with the same five March
elements in the same order.

=======  =====  ========================  ========
Element  Order  Prediction                Test
=======  =====  ========================  ========
1        up     r                         r, w~
2        up     r, entered complemented   r~, w
3        down   r                         r, w~
4        down   r, entered complemented   r~, w
5        up     r                         r
=======  =====  ========================  ========

In prediction the engine makes 80 reads and enters each into the signature register,
complemented in elements 2 and 4. The complement is taken over the word's width before a
16-bit word is zero-extended. The result is the predicted signature, which is written to
``u_slice_signature``. The test then makes 80 reads and 64 writes. Each write stores the
complement of the raw value just read from that word, and each read enters the signature
register as read. In elements 2 and 4 the word holds its complement, and the test enters
the same values as the prediction. A fault-free slice thus gives equal signatures. The
test signature is compared with the prediction, and the result goes to ``u_slice_status``.

A slice needs exactly 224 granted cycles (80 for prediction and 144 for the test), which
is 14 for each word. The engine must use every idle cycle that its memory offers between
the first access of a slice and its last.

Signature register
~~~~~~~~~~~~~~~~~~

The engine compacts its readings in a 32-bit MISR with the polynomial x^32 + x^22 + x^2 +
x + 1. For each reading the register shifts left and takes in the word:

.. code-block:: text

   feedback = state[31] ^ state[21] ^ state[1] ^ state[0]
   next     = {state[30:0], feedback} ^ data

The register is set to 0xFFFFFFFF at the start of a slice's prediction and again at the
start of its test. A 16-bit word enters zero-extended. Signature compaction is described in
*TC3xx logic built-in self-test*, section 02. The reference model (``model/reference.py``)
gives these predicted signatures, and a separate computation gives the same:

=================================================  =====  ==========
Slice contents                                     Width  Signature
=================================================  =====  ==========
all zeros                                          32     0xEB1CC801
all ones                                           32     0x4EE6EFA6
word i holds i                                     32     0xE32F589F
0xAAAAAAAA in even words, 0x55555555 in odd words  32     0xF6692F99
all zeros                                          16     0x4C458790
=================================================  =====  ==========


Arbitration and write-back
~~~~~~~~~~~~~~~~~~~~~~~~~~

The engine presents at most one access a cycle. A memory port grants it only in a cycle
with no functional access (a core request, a refill, a store or an invalidation), and a
core therefore never waits for a test.

A write follows the read of the same word. When the engine reads a word in cycle n, it
asks in cycle n+1 for a direct write-back, in which the memory port writes the complement
of the macro output. The macro output is used only in that cycle. If a functional access
takes cycle n+1, the engine asks in n+2 for a late write of the complement of the read
data, corrected by the XOR of the word's difference at the read edge and its difference
now. If n+2 is taken as well, the engine keeps that corrected value as its copy from the
end of n+2, writes its complement from n+3 on, and adds each later functional write to the
word into the copy until the write is granted. The engine does not start the next word
before the write has landed. Without the late write in n+2, each refused direct write-back
would cost an idle cycle, and a slice under traffic would need more than 14 idle cycles a
word. The late write data is one XOR gate after the capture register.

The grant reaches the engine late in the cycle, because a core request arrives 5.4 ns
into it. So that the grant drives only one flop, every engine register that the grant
decides is kept as two flops, one holding the value for a granted access and one for a
refused access, and the grant is registered beside them. The register's value is the
2:1 multiplexer of the pair under the registered grant, which is the same value in every
cycle that a single register would hold. The engine's outputs to the memory ports come
from these multiplexers, or from the XOR above for the late write data.

Complement flags
~~~~~~~~~~~~~~~~

The engine keeps a complement flag for each of the 16 words of its active slice. The
engine write that complements a word sets its flag, and the write that restores it clears
the flag. All flags clear at the start of a slice. The flags act on functional accesses as
follows:

* A functional read of a flagged word returns the macro output inverted. The flag is taken
  as it was at the edge on which the macro or the array was read, and it travels down the
  pipeline with the data. An engine write on the next edge cannot change the correction of
  a read already made.
* A functional write to a flagged word writes its data inverted. The word then stays
  complemented in all bits, even under a byte mask.

No functional access can see a complemented value.

Difference registers
~~~~~~~~~~~~~~~~~~~~

The engine also keeps a 32-bit difference for each word of its active slice. It is the XOR
of the word's true value when the slice started and its true value now, and it clears at
the start of a slice.

A functional write to a word of the active slice reports the XOR of the word's old and new
true values, with the byte or bit mask applied. The engine adds it into the word's
difference on the edge on which the write lands. If the engine has read that word but not
yet written it back, the same XOR goes into the captured copy. In a cache the old true
value comes from the read that precedes each internal write by two cycles, and in a
register file from its slice read multiplexer.

Each reading of the engine, in prediction and in test, is XORed with the word's difference
before it enters the signature register. The difference used is the one in force at the
edge on which the macro or the array was read, and it is carried down the pipeline with
the read data. A functional write that lands while a reading is on its way to the
signature register does not change that reading. With this rule the readings are those of
a memory that nobody has written since the slice started, and functional writes never
abort a slice.

A functional write can hide a fault in the written word for the rest of the slice. The
next pass tests that word again.

Results
~~~~~~~

After the test of a slice, the scheduler writes a status word into the entry of
``u_slice_status`` that has the number of the slice table entry. The predicted signature
stands in the same entry of ``u_slice_signature``.

=====  ====================================================
Bits   Status field
=====  ====================================================
0      tested
1      failed
7:2    0
15:8   pass count (passes completed before this one), low 8 bits
31:16  0
=====  ====================================================

The signature word is written a few cycles after the prediction ends, and the status word
after the test. The engine starts its next slice only after the status word is written. A
failed slice sets ``core_fault`` when its status is written, and ``core_fault`` stays set
until it is cleared from the ring or by a core reset. The entry number of the first
failing slice is recorded, and a failure in the cycle of a fault clear stands. The pass
count, the length of the last pass and the largest slice length are read through the
results station of the ring.

A pass that runs too long also sets ``core_fault``. The scheduler counts
the cycles of the running pass in which the walk is enabled or a slice is running, which
are the cycles that the length of the last pass reports. In every cycle in which that
count already stands at 600,000 or more, ``core_fault`` is set at the clock edge that ends
the cycle. It therefore rises one cycle after the pass's 600,000th counted cycle, unless
that cycle ended the pass, and a pass that ends in exactly 600,000 counted cycles raises
nothing. While the count stays at or above the limit, a fault clear does not clear
``core_fault``, by the same rule that lets a failure in the cycle of a clear stand. Once
the pass has ended, the count is back at 0 and a fault clear clears ``core_fault`` as
before. The count saturates at 2^20 - 1, which is above the limit, and it holds while the
test is disabled and no slice runs, so ``core_fault`` stays set through both. The slice
fields (S3 bits 7:0 and 8) do not change, so ``core_fault`` high with S3 bit 8 low tells
the system that a pass timed out. The time-out is part of release 1.5 (Release 1.5
below).

Throughput
~~~~~~~~~~

The busiest engine sets the length of a pass. With three or four engines a cache engine
has 1,536 words, or 96 slices, and needs 96 x 224 = 21,504 idle cycles. With a quarter of
the cycles idle that is 86,016 cycles. The block is built with two engines, and then one
engine has both caches and twice the cycles.

=======  ===========  ==========  ================  ==============
ENGINES  Slices of    Idle        Cycles at a       Time at
         the busiest  cycles      quarter idle      120 MHz
         engine       a pass
=======  ===========  ==========  ================  ==============
3 or 4   96           21,504      86,016            0.72 ms
2        192          43,008      172,032           1.43 ms
=======  ===========  ==========  ================  ==============

A full pass must finish within 600,000 cycles (5 ms), which is half of the 10 ms fault-
tolerant time interval. A fault that appears just after its slice was tested is found only
in the next pass, and the system needs the other half to react. The reasoning is given in
*Runtime self-test: LBIST, MBIST, ABIST and STL*, section 3.1. No slice is ever repeated,
and the figures hold under any traffic that leaves a quarter of the cycles idle. The walk
of the table and the result writes add to them. The testbench's workload run, with two
engines and three quarters of the cycles busy, measures 205,068 cycles for a pass and 14
idle cycles a word.

Under heavier traffic a pass runs longer, and with no idle cycle at all a slice waits and
the pass never ends. The system would then take its memories as tested every 5 ms when
they are not, so the time-out of the Results section sets ``core_fault`` after 600,000
counted cycles.

Production test
---------------

In production test the engines run destructive March C- over all words of their memories,
the three scheduler macros included. The elements are up w0, up (r0, w1), up (r1, w0),
down (r0, w1), down (r1, w0) and up r0, which makes 10 operations a word. Each read is
compared directly with its expected value, and the first mismatch in time is kept with its
memory, address and lowest failing bit. When several engines fail, the lowest memory
number is reported. The test ends with all words zero.

The cores must be idle during production test, and each cycle is granted. With two engines
the cache engine has 3,072 words and needs 30,720 cycles (256 us), and the register-file
engine needs 8,320 cycles for its 832 words. With three or four engines a cache engine
needs 15,360 cycles.

Test scheduler
--------------

The scheduler reaches the three scheduler macros through memory ports of their own. It has
one table pointer for each engine. A pointer visits entries 0 to 255 in turn and starts a
slice for each entry that is enabled and names a memory of its engine, which lets the
engines run in parallel. An entry that names a memory above 9 is skipped. A pointer reads
ahead while its engine runs. A pass ends when all pointers have passed entry 255 and every
slice started has its status written, and a pointer that wraps first waits for the others.
The walk runs only while the test is enabled from the ring, no production test runs and
the default table is not being written. A slice in progress always completes, and its
signature and status are written.

The three macros each have one port, which the walk, the result writes and the ring use. A
ring access goes first in its cycle, the walk reads the table when the ring does not, and
the table fill excludes both.

On a production start from the ring, the scheduler starts no new slice, lets the slices in
progress and any ring access finish, sets the caches to hold ``ready`` low, and waits
until neither cache has an accepted request outstanding. It then starts the production
test of all engines and collects the results. At the end it writes the default table,
tells both caches to invalidate, and starts a new pass from entry 0. A production test
failure does not set ``core_fault``. Production test leaves the pass count (S3 bits 16:9)
as it is. The time-out's count clears when production test starts to run, so a
``core_fault`` set by a time-out stays set through production test until a fault clear,
and the pass after it is counted from 0. The default table fill counts no cycles, because
the walk is not enabled while it runs.

The ring can read or write one word of any scheduler macro through the table access
station.

Configuration ring
------------------

The ring passes from ``ring_in`` through four stations to ``ring_out``, in the order S0,
S1, S2 and S3. While ``ring_sel`` is high, the stations shift on each rising edge of
``ring_clk`` toward ``ring_out``. A new bit enters a station at its top bit, and bit 0
leaves for the next station. A frame is exactly 138 shifts (14 + 8 + 44 + 72), and its
bits travel on the wire in this order, both in and out, first bit first:

.. code-block:: text

   S3[0] ... S3[71]  S2[0] ... S2[43]  S1[0] ... S1[7]  S0[0] ... S0[13]

When ``ring_sel`` rises, each station loads its status into its shift register, and you
read back the state of the block while you shift in a new frame. When ``ring_sel`` falls,
each station copies its shift register into its shadow register. The core domain takes the
shadows through a request and acknowledge handshake with two-flop synchronizers, and it
returns its results the same way. The fields of the stations and the timing of a frame are
given in the Barometer-OST interface.

Each reset clears only logic whose readers it clears at the same moment, so nothing that
the other domain reads changes asynchronously. The update register and its command flag
have no reset, and the core domain takes the settings and the commands of one frame
together. The result handshake runs on the ring reset in both domains, through a
synchronizer on ``clk`` for its core side, so a core reset leaves a snapshot that the ring
side may be copying as it is. The core side loads a snapshot and offers it one cycle
later, and only if the core domain had its configuration both at the load edge and at the
offer edge. A snapshot loaded at the edge where a core reset asserts, or at the edge where
the core domain takes the re-sent configuration, is therefore never offered. S1 bit 5 reads
a valid flag of the ring side, which a ring reset or a core reset clears and the next
snapshot sets.

Clocks and modes
----------------

==================  ===========================  ==================  =====  ==================
Clock               Source                       Period              Mode   Sinks
==================  ===========================  ==================  =====  ==================
``clk``             port                         8.333 ns (120 MHz)  func   all but the ring
``ring_clk``        port, asynchronous to clk    40 ns (25 MHz)      func   ring
``scan_clk``        port                         16.667 ns (60 MHz)  shift  divider only
``shift_clk0..2``   divided from ``scan_clk``    50 ns (20 MHz)      shift  scan groups 0 to 2
==================  ===========================  ==================  =====  ==================

Four clock multiplexers in ``clock_control`` drive the clock nets of the block. Shift mode
is ``scan_mode`` and ``scan_en`` both high, and func mode is every other state.

==============  ============  ==============  ===========================================================
Net             Func          Shift           Sinks
==============  ============  ==============  ===========================================================
``clk_group0``  ``clk``       ``shift_clk0``  instruction cache with its ports and macros, engine 0, register-file banks of group 0
``clk_group1``  ``clk``       ``shift_clk1``  data cache with its ports and macros, engine 1 of three or four, register-file banks of group 1
``clk_group2``  ``clk``       ``shift_clk2``  register-file engine, scheduler with its ports and macros, AHB master, core side of the ring, reset synchronizers, other register-file banks
``clk_ring``    ``ring_clk``  ``shift_clk2``  ring stations and the ring side of ``config_ring``
==============  ============  ==============  ===========================================================

In func mode the three group nets form one clock domain with three branches of the tree,
and units on different groups talk as ordinary synchronous logic. ``clk_ring`` is the only
other domain, and all crossings between the two pass through two-flop synchronizers.
``clk`` and ``ring_clk`` have no sinks in shift mode, and the scan clocks have none in
func mode.

Shift mode
~~~~~~~~~~

The divider is a ring of three flops on ``scan_clk`` that holds two ones, and each group
clock comes from one of its flops rather than from gates that can glitch. They rise at 0,
16.667 and 33.333 ns and stay high for two ``scan_clk`` periods. Only one group switches
at a time, which limits the tester supply current.

The divider is held in reset, with all three shift clocks low, while ``scan_mode`` and
``scan_en`` are not both high. When ``scan_en`` rises, a two-flop synchronizer on
``scan_clk`` releases the divider after the second rising edge of ``scan_clk``. The
multiplexers have then switched before any shift clock rises. The divider starts from the
state in which only ``shift_clk0`` is high, and each shift clock's first rising edge comes
in its normal place of the sequence. The output ``scan_phase`` is a flop on ``clk_group0``
that toggles on each rising edge of ``shift_clk0`` and is cleared outside shift mode. The
tester uses it to find the ``scan_clk`` edge on which ``shift_clk0`` rises.

There are eight chains, balanced to within one flop, and no group may hold over 40% of the
flops (see Scan groups). Each chain runs through group 0, then group 1, then group 2, with
two lockup latches. A chain passes from group g to group g+1 only through a lockup latch
on the source group's clock that is transparent while that clock is low. The destination
then captures the old bit 16.7 ns after the source edge, and the latch opens 16.7 ns after
that. Within a group the chain order follows the placement. The divider, its synchronizer
and the ``scan_phase`` flop stay out of the chains, because they must run in shift mode,
and no chain segment ends on the first stage of a synchronizer. Macro enables are held off
in shift mode, and the clock gates take ``scan_en`` on their test enable.

Capture
~~~~~~~

For a capture the tester keeps ``scan_mode`` high and lowers ``scan_en``. The group nets
then carry ``clk`` and the ring net ``ring_clk``, and the tester pulses these clocks while
the synchronized resets stay inactive. Capture is not timed as a mode of its own, because
its paths are the func paths at tester speed. The tester keeps ``clk`` and ``ring_clk``
low at both changes of ``scan_en``, to avoid a short pulse through a multiplexer. Both
domains must be reset after scan, before the block is used. A shifted-in state can hold a
time-out count of 600,000 or more, so ``core_fault`` may be high after a capture until that
core reset.

Resets
------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Each asserts
asynchronously and is released through a two-flop synchronizer on the clock of its domain
(``clk_group2`` and ``clk_ring``). While ``scan_mode`` is high the synchronized resets are
held inactive, and scan can neither set nor clear the state of the block through them. The
divider is reset while ``scan_mode`` is low, which defines its state in func mode.

The Barometer-OST interface gives what each port does while one domain is in reset, and
when it accepts its first transfer afterwards.

Core reset alone
~~~~~~~~~~~~~~~~

The caches, register files, engines, scheduler and the core side of the ring, apart from
the result handshake, go to their reset state. Slices in progress are lost, ``core_fault`` and the time-out's count clear,
and the ring reads the core results as invalid. After the reset ends the caches invalidate and the scheduler
writes the default table. The ring side then sends its last S0, S1 and S2 shadows again,
with their commands masked, and the configuration returns without a new frame.

The AHB master and its write-data register do not take the core reset directly. The fall
of ``rst_n`` sets a request flop asynchronously. One flop samples it, and from the next
edge the master starts no new address phase, and the caches clear their bus requests.
Two more flops synchronize it, and from then on the master does not continue a refill
burst. The caches' bus requests and fill flags take no reset, so no request that the
master reads changes between edges. The master resets on the clock edge after all address
and data phases that it has issued are complete, and the fabric does not see a transfer cut short. It stays in reset until a
few cycles after ``rst_n`` rises. At power-up, with random flop contents, the master may
run one transfer before it resets.

Ring reset alone
~~~~~~~~~~~~~~~~

The ring stations and the ring side of ``config_ring`` reset, and a frame in progress is
lost. A ring in reset launches no update. The core domain keeps its settings, and the
caches and the online test run on. The time-out's count and ``core_fault`` are unchanged. The transfer register that holds an update for the core
domain has no reset, and an update already launched arrives whole. The flop that samples
``ring_sel`` resets to 1, and a station copies to its shadow only on a fall that follows a
rise seen since its reset ended. A reset in mid-frame therefore cannot apply a partial
frame.

Floorplan
---------

The die is a 1.6:1 rectangle whose long edges face the cores (north) and the bus fabric
(south), at 52% utilization. The utilization is the area of placed standard cells and
macros over the core area. The outline was fixed at RTL freeze from the measured areas.

Each cache is a block of four macros around one horizontal logic channel, in a corner of
the north side, with the instruction cache to the west and the data cache to the east. The
data macros stand in a column against the outer edge, ``data0`` with its pins facing south
and ``data1`` mirrored below it with its pins facing north. The tag macros stand the same
way in a second column about 90 um further in. The channel between the upper and lower
macros is about 140 um high and holds the four memory ports and the lookup pipeline. The
pins of the core port are placed on the north edge over the gap between the two columns,
and the address reaches all four address pin groups within about 260 um either side of the
gap.

The two caches take about 2 x (417 + 90 + 237) = 1,487 um of the width. The centre column
between them holds the register-file pins and arrays, ``clk``, ``rst_n`` and
``core_fault``. The engines and the scheduler sit below the caches. The three scheduler
macros lie along the south edge with their pins facing north, on both sides of the AHB
pins in the south centre, and refill data reaches the cache channels through the centre
column. The ring and scan pins stand on the east edge below the data cache, on Metal3 8.4
um apart, and the ring stations and the clock divider belong next to them. Each macro
keeps a halo of 10 um. Macros are placed in R0 and MX only, and each gap that port signals
cross is checked against their pin count on Metal2 and Metal4 when the outline is fixed.

Power grid
----------

Signals use Metal2 to Metal5. The grid has one supply pair, ``VDD`` and ``VSS``, and the
periphery and array supplies of every SRAM macro join ``VDD``.

=========  =======  ======================  =============================================
Layer      Width    Pitch for each net      Use
=========  =======  ======================  =============================================
Metal1     0.44 um  every row               cell rails
Metal5     2.0 um   30.24 um                crosses the Metal4 supply pins of every macro
TopMetal1  6.0 um   50.4 um                 supply pins of the block
=========  =======  ======================  =============================================

Via stacks join Metal1 to TopMetal1 and Metal5 to TopMetal1, and a macro grid adds Metal4
to Metal5 vias on the supply pins of the SRAMs. TopMetal2 belongs to the chip, whose
straps feed each rail through six taps onto TopMetal1, three along each long edge at one
sixth, one half and five sixths of the width. The block's share of the static drop is 2%
of the supply at 1.25 times the peak of each mode. Static drop scales with current, and
the check is 1.6% at the peak itself. In func mode the peak is the workload with all
engines mid-slice and a refill running. In shift mode it is an alternating pattern in each
chain, which a script of the project analyses (``scripts/check_ir_shift.py``). The stripe
widths were chosen before any power figure existed, and the drop measured below leaves
them a wide margin.

Supply current and static drop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The drop is signed off at the typical corner (1.20 V, 25 C), which is where the sign-off
command's power and IR checks run unless told otherwise, and the shift script runs there
by default too. The table gives both modes at all three corners on the routed layout of
run 12, each with the corner's Liberty views and the sign-off extraction of that corner.
The current is that of one rail, and the drop is the worst instance's share of the
corner's supply at the peak itself.

=====  ======================  ========  ========  ========  ========
Mode   Corner                  Power     Current   Drop VDD  Drop VSS
=====  ======================  ========  ========  ========  ========
func   slow, 1.08 V, 125 C     56.3 mW   52.1 mA   0.463%    0.424%
func   typical, 1.20 V, 25 C   68.1 mW   56.8 mA   0.455%    0.416%
func   fast, 1.32 V, -40 C     82.6 mW   62.6 mA   0.455%    0.417%
shift  slow, 1.08 V, 125 C     91.5 mW   84.7 mA   0.952%    1.133%
shift  typical, 1.20 V, 25 C   105.4 mW  87.9 mA   0.887%    1.067%
shift  fast, 1.32 V, -40 C     129.3 mW  98.0 mA   0.892%    1.050%
=====  ======================  ========  ========  ========  ========

The fast corner draws the most current in both modes, 10% (func) and 11% (shift) more than
the typical corner. A workload runs the same clock cycles at every corner, and each
transition takes from the supply a charge that grows with the voltage, on the wires and
pins and inside the cells. Leakage is below 0.07 mW at every corner, 125 C included, so
the hot slow corner never draws the most.

The drop, as a share of the supply, hardly depends on the corner, because the current
rises with the supply at about the same rate as the supply itself. In func mode the three
corners lie within 0.008 points of each other, and the typical figure stands for all of
them. In shift mode the slow corner gives the largest share, 1.133% on ``VSS`` (1.42% at
1.25 times the peak), 0.07 points above the typical figure. Half of the shift power is the
switching of net capacitance, and the slow extraction has 12% more wire capacitance than
the typical one (746 pF against 666 pF), so the current falls by only 4% while the supply
falls by 10%. Every corner stays under the 1.6% check, so the typical corner is kept for
sign-off, and the slow shift figure is the block's worst case. Note that both analyses
give each layer one sheet resistance at every corner, so the higher resistance of the
metal at 125 C is not in the slow figures.

Antennas
--------

The flow protects gates from charge collected during the metal etch in three places. The
global routing stage runs ``repair_antennas`` with a 20% ratio margin on the estimated
routes, the detailed routing stage and each timing ECO round check the routed nets and
repair them without a margin, and a diode stage after the third ECO round places a diode
at each gate that a strict reading of the kit's antenna deck flags.

In the strict reading a gate counts as protected at a metal level only where a contacted
diffusion of more than 0.16 um2 (a driver's output or a diode) joins its net by that
level. The kit's deck takes a net's protection from the whole stack, so it also counts a
gate as protected on the lower levels when the driver joins the net only on a higher one.
``flow/antenna_strict.sh`` writes the strict copy of the deck at run time, and the limit
stays the deck's cumulative ratio of 200.

Diode stage
~~~~~~~~~~~

The stage streams the routed database of the third ECO round to GDS, runs the strict
reading on it and traces each flagged gate polygon to the sink pin it belongs to
(``scripts/antenna_sinks.py``). The gate is moved into the coordinates of the cell or
macro it lies in and followed through that master's GDS from GatPoly to Metal5 to the pin
of its LEF. The stage then places one ``sg13g2_antennanp`` beside each sink pin, 8 um
outside the nearest edge for a macro pin, joins it to the pin's net, legalizes only the
diodes, reroutes only their nets and fills the rows again. Without a flagged gate it
copies the database unchanged. ``make antenna-strict`` then reads the final GDS in the
same way and fails on any flagged gate.

On the layout of release 1.0 the strict reading flags five gates. The table compares its
ratios with those of the flow's checker (``check_antennas -verbose``) on the metal level
below the one where the driver's diffusion joins the net, and with the share of the
macro's own wiring that the kit's SRAM LEF gives as ``ANTENNAMAXAREACAR`` on Metal2.

===============================================  ========  =========  ======  =======
Sink pin                                         Checker   SRAM LEF   Sum     Strict
===============================================  ========  =========  ======  =======
``u_icache_data0`` ``A_ADDR[1]``, Metal3         163.05    39.66      202.71  203.0
``u_icache_data0`` ``A_ADDR[5]``, Metal3         184.36    70.25      254.61  254.9
``u_icache_tag0`` ``A_ADDR[7]``, Metal4          144.80    62.72      207.52  207.9
``u_dcache_data0`` ``A_ADDR[7]``, Metal3         178.03    62.72      240.75  241.1
register-file flop ``CLK``, Metal3               199.13    none       199.13  200.7
===============================================  ========  =========  ======  =======

The checker takes an SRAM pin's gate area from the LEF but leaves out the wiring inside
the macro between the pin and its gate, which the strict reading measures on the GDS. That
wiring takes 40 to 70 of the 200, so the checker passes the four address pins with room to
spare. The flop's clock input misses by 0.8%, which is the cell's own Metal1 and the gate
area measured on the GDS rather than taken from the LEF.

A ratio margin does not catch these gates for the right reason. The margin of the global
routing stage acts on estimated routes, and a margin after detailed routing would have to
reach 28% to flag the tag macro's pin from the checker's 144.80, while it would tighten
every other net of the block by the same amount for an error that sits only at SRAM pins
and is known pin by pin. The diode stage reads the reading that finds the gates, so it
treats exactly those. A trial of ``repair_antennas`` with margins of 28% and 36% on the
final database of release 1.0 reported no violation at either, although the checker's
ratio at the flop's clock input is 199.13, so the repair judged no routed net in that
session. How many other nets a margin would touch was therefore not measured.

Antenna data in the abstract
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every signal pin of the LEF carries the antenna figures of the block's side of its net, in
the statement order of LEF 5.8, written by ``flow/lef_antenna.py`` from the final
database. An input gives the sum of the kit's ``ANTENNAGATEAREA`` over every gate on its
net, under ``ANTENNAMODEL OXIDE1``. An output gives the ``ANTENNADIFFAREA`` of its
driving cell, and an input whose net carries a diode gives the diode's 2.0154 um2 too.
Every pin gives ``ANTENNAPARTIALMETALAREA`` and ``ANTENNAPARTIALCUTAREA`` for each layer
that its net uses inside the block, measured on the routed wires and the pin shape with
the boxes of each layer merged. Metal that joins the pin only through a higher layer is
counted on its own layer as well, so these figures are upper bounds.

The block places no diode of its own at its inputs. Its own wiring keeps every input under
the cumulative ratio of 200 (``scan_clk`` is the worst at 131), and ``ring_clk``, whose
wiring alone goes over, already carries a diode that the routing stage placed. Whether an
input is safe then depends on the chip's wiring to the pin, which only the chip's check
can judge, so the chip places a diode beside each block input (see the integration
notes).


Sizes and margins
-----------------

Macro area
~~~~~~~~~~

The macro sizes are those of the kit's LEF views.

=======  ===============  ==========  =====  ===========
Macro    Size (um)        Area (um2)  Count  Total (um2)
=======  ===============  ==========  =====  ===========
512x32   416.64 x 191.34  79,719.9    4      318,879.6
256x16   236.8 x 118.78   28,127.1    4      112,508.4
256x32   416.64 x 118.78  49,488.5    3      148,465.5
All                                   11     579,854
=======  ===============  ==========  =====  ===========

Outline
~~~~~~~

The plan estimated the standard cells at 700,000 um2 after the clock tree and repair. With
the macros that makes 1,279,854 um2, and at 52% a core of about 2,461,000 um2, or about
1,984 by 1,240 um at 1.6:1. The first placed netlist with two engines had 840,134 um2 of
cells after scan replacement and repair, and the flow was given a die of 2,176 by 1,360 um
for it.

The outline was fixed at RTL freeze from the routed layout of the frozen RTL (run 12).
After scan stitching, the clock trees, hold and timing repair, antenna diodes and the timing
ECO, the standard cells take 922,572 um2 (fill cells aside) and the macros 579,854 um2,
together 1,502,426 um2. At 52% that needs a core of 2,889,281 um2. The die is therefore
fixed at 2,176 by 1,360 um (2.959 mm2, 1.6:1), whose core of 2,156.64 by 1,341.90 um
(2,893,995 um2) gives a utilization of 51.9%.

The transition limit of release 1.2 takes that headroom. Rebuilt from placement with the
limit and the fitted wire figures, the routed standard cells came to 931,428 um2, which
gives 52.22% (run 30): about 10,000 um2 more of repair buffers than release 1.1's, against
the 2,424 um2 that 52% left release 1.1. A second rebuild that also recovered cell
sizes after the timing ECO reached 52.03% and lost its setup slack (run 31). The third,
with clock-tree leaves of ``sg13g2_buf_4`` and placement figures fitted on relative
errors, came to 921,603 um2 and 51.88% with every slack positive (run 32); release 1.2
is that layout.
Release 1.3 shared the tie cells and came to 882,822 um2 and 50.54% (run 36). Release
1.4 adds the spare cells, which count, and the decap cells, which are left out with the
fill: 895,797 um2 and 50.99%, or 59.23% with the decap cells (run 38).

North and south pins alternate between Metal2 and Metal4 on the 0.48 um grid, so a gap
takes two pins for each 0.96 um. With the fixed outline the gaps that port signals cross
have this room:

=============================  ========  ====  ===========
Gap                            Width     Pins  Pins need
=============================  ========  ====  ===========
instruction cache columns      90.2 um   66    31.7 um
data cache columns             90.1 um   103   49.9 um
centre column                  669.4 um  227   109.4 um
AHB pins, south edge           449.8 um  112   53.8 um
=============================  ========  ====  ===========

Timing budgets
~~~~~~~~~~~~~~

The budgets hold at the slow corner (1.08 V, 125 C) with a 250 ps setup uncertainty and a
5% derate. The macro figures come from the kit's Liberty tables, which have slow, typical
and fast views.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Path
     - Budget
   * - Core address to macro address pins
     - 8.333 - 5.416 - 0.25 = 2.67 ns, less the 5% derate of the path. The address setup
       is negative (from -1.27 to -0.07 ns, depending on the slews) and adds a little
       margin. The path crosses one 2:1 multiplexer in the memory port and buffering.
       Its select is the core request gated by the cache's ``ready`` flop, one NAND
       gate, because in a cycle with ``ready`` high and no request the engine's address
       must reach the macro.
   * - Core request to macro enables
     - The same 2.67 ns, less up to 0.97 ns of ``A_MEN`` and ``A_WEN`` setup, leaves
       about 1.6 ns for the decision and its fan-out to four macros.
   * - Core request to the engine's registers
     - A memory port grants the engine in the cycle in which no core request arrives, so
       the grant shares the same 2.67 ns with the setup of the one register that holds
       it. The engine's next-state logic works from that register in the next cycle.
   * - Macro read to capture register
     - The access takes 6.45 ns, with 0.32 ns of derate, and about 1 ns is left for the
       wire and the setup of the register.
   * - Macro read to its write data (direct write-back)
     - The same 6.45 ns access, and ``A_DIN`` setup near -0.7 ns, leave about 1.5 ns for
       the inverter, the multiplexer and the wire back.
   * - Hold at macro inputs
     - Data and mask pins need up to 0.91 ns of hold at the slow corner and 0.36 ns at the
       fast corner on the tag macros, and up to 1.08 ns and 0.43 ns on the 32-bit macros.
       Address pins need up to 1.38 ns at a 0.6 ns clock slew.

Hold buffers must stay under 8% of the cell area. Clock skew must stay within 0.6 ns in
the core domain and in each shift group. The tree is built in func mode, and the SRAM
clock pins are joined to the register tree after it is built. Its trunk is built of
``sg13g2_buf_8`` at most 100 um apart under an ``sg13g2_buf_16`` root, and its leaves,
each driving up to eight clock pins within 60 um, of ``sg13g2_buf_4``; the root of each of
the 64 gated register-file row trees is an ``sg13g2_buf_8``. Release 1.1 had ``buf_8``
leaves and ``buf_16`` roots throughout; rebuilt that way, the trees took 52,376 um2
against 44,471 um2 with the smaller cells (runs 30 and 32), and both keep the skew within
its target. The three group trees are then aligned by delay cells on the ``clk`` inputs
of the group-0 and group-2 multiplexers.
The ring stations reach group 2 through a multiplexer and a short tree of their own, and
that branch is balanced against the core group-2 tree by delay cells on the ``shift_clk2``
input of the ring multiplexer.

Hold repair puts each delay cell where one cell serves the most endpoints, and that can be
a branch that a setup-critical pin shares. At the port paths into the tag macros, whose
hold window lies between the zero minimum input delay and the macro's hold time at the
fast corner, a delay cell costs about 2.5 times at the slow corner what it gains at the
fast one. Each timing ECO round therefore steps every hold cell on a path short of the
round's setup margin down in size, from ``sg13g2_dlygate4sd3_1`` through ``sd2`` and
``sd1`` to ``sg13g2_buf_2``, as long as the hold slack through it stays at 60 ps or more
at every corner. Where hold then binds on another endpoint of the branch, and that
endpoint has 0.4 ns of setup beyond the margin, the endpoint gets a
``sg13g2_dlygate4sd1_1`` on its own load pin (``eco_branch_*``) and the shared cell steps
down. Power recovery after the clock tree leaves the delay cells out, so it never turns a
buffer into one.

Transition limit
~~~~~~~~~~~~~~~~

Every net's transition is held to 1.263 ns, in both modes and at every corner; the slow
corner is where it binds. The slow corner's delay tables index the input transition at
0.0186, 0.0966, 0.174, 0.329, 0.641, 1.263 and 2.507 ns, and its setup and hold tables at
0.0186, 0.516, 1.263 and 2.507 ns. The library's default limit is the last point,
2.507 ns, so a slower edge than 1.263 ns is read between two points 1.24 ns apart, where
the real curve bends. A transition of 1.263 ns is 15% of the 8.333 ns core period; a
slower one also makes a path slow, open to noise and wasteful of short-circuit current.

The limit stands in the port constraints that both modes read
(``set_max_transition 1.263 [current_design]``). The sign-off command's electrical check
holds every net to it, and the configuration's ``max_slew_ns = 1.263`` makes that check
fail if an SDC does not set the limit.

The flow repairs data nets to a margin under the limit, so that the slowest data pin at
sign-off reads at most 1.20 ns at the slow corner in both modes. A chip that times the
block on its own extraction then still finds it within the limit. The margin covers the
spread between the flow's estimates and the sign-off extraction: the fitted estimators
carry no bias, but a net in the largest tenth differs from its extracted capacitance by
9% at the median (runs 29 to 32), and nets that the last ECO round or the diode stage
reroutes are timed on estimates until sign-off. The repairs use these limits:

=====================================  ======================================
Step                                   Data-net limit
=====================================  ======================================
placement, after the clock tree        1.263 ns, 1.010 ns in placement's second pass (20%)
global route                           1.137 ns (10% margin)
timing ECO rounds 1 to 3               1.137 ns (flow limit set in the ECO), on the
                                       sign-off extraction; round 3 buffers any net
                                       left above it
=====================================  ======================================

Release 1.2 repaired the ECO rounds with a 10% margin too, but the third round buffered
only the nets above 1.263 ns, and one 675 um net from a ``nand2_2`` read 1.260 ns at
sign-off. The ECO now sets the flow limit of 1.137 ns itself, so that the same check
buffers every net above it. The clock nets come under the same limit but lie far below it: the clock tree
builder's buffers drive at most eight sinks each, and the sign-off command holds the
clock pins to 150 ps at the typical corner. The constraints set no separate clock-path
limit.

Tie cells
~~~~~~~~~

The kit has no flop without a reset pin, so every flop without a reset holds its
``RESET_B`` high through a tie cell, and the SRAM macros' test and delay pins are tied the
same way. A tie cell exists so that no gate connects straight to a supply rail, where a
supply transient or an electrostatic discharge would reach the gate oxide through a bare
wire. Its output transistor stands in between, and its drain also gives the net a
diffusion for antenna protection.

The floorplan gives each tied pin a tie cell of its own. After global placement the pins
share them: a sweep across 40 um bands of the core collects up to eight pins within a
40 um square, keeps one tie cell for them at the middle of the cells it replaces, and
removes the others. The 14 tie cells that drive output ports (``scan_out``, tied low in
the RTL, and the other constant outputs) keep their own nets. The bounds are these:

- fan-out of eight, the kit's fanout limit, which the sign-off command checks on every
  net. Eight reset pins (4.8 fF each at the slow corner) and 80 um of wire load a tie
  cell with about 55 fF, against the Liberty's 300 fF;
- a 40 um square, so that every pin lies within about 40 um of its tie cell. A tie net
  is then a short route on the lowest layers beside its pins, its coupling capacitance
  stays small against its ground capacitance, and a glitch coupled onto a reset pin
  through the tie cell's output resistance stays small. Its diffusion joins the net on
  Metal1, so every gate on it is protected at every layer.

A square of 20 um left 2,275 tie cells for the pins in trial placements at a density of
0.6, and 40 um left 961 (run 35). Release 1.3 places at 0.7, where 40 um leaves 895 for
5,508 pins (run 36). The scan stitching adds 16 more, one for the reset of each lockup
latch.

Spare cells
~~~~~~~~~~~

Spare cells let you make a late logic fix by changing metal and vias alone. The stage after
global placement adds them in clusters, each with the cells that such a fix needs:

=============================  ========================  =====  ===========================
Instance                       Cell                      Count  Use in a fix
=============================  ========================  =====  ===========================
``spare_C_flop``               ``sg13g2_dfrbpq_1``       1      a new state bit
``spare_C_nand2_0``, ``_1``    ``sg13g2_nand2_1``        2      a new term
``spare_C_nor2_0``, ``_1``     ``sg13g2_nor2_1``         2      a new term
``spare_C_a21oi``              ``sg13g2_a21oi_1``        1      a new and-or term
``spare_C_o21ai``              ``sg13g2_o21ai_1``        1      a new or-and term
``spare_C_mux2``               ``sg13g2_mux2_1``         1      a new select
``spare_C_inv_0``, ``_1``      ``sg13g2_inv_2``          2      an inverted signal
``spare_C_buf``                ``sg13g2_buf_4``          1      a long net's loads split
``spare_C_delay``              ``sg13g2_dlygate4sd1_1``  1      a hold repair
``spare_C_tie_0`` to ``_2``    ``sg13g2_tielo``          3      the spare inputs tied low
=============================  ========================  =====  ===========================

C is the cluster number, counted from 0. A cluster takes 157.9 um2 of spare gates and
21.8 um2 of tie cells. Release 1.4 has 72 clusters, or 1,080 cells of 12,933 um2 (11,365 um2
of gates and 1,568 um2 of ties), which adds 0.45% to the utilization. Release 1.5 has a
73rd, added after routing (Release 1.5).

Every standard cell lies within 150 um of a cluster centre, measured in a straight line from
the cell's centre to the mean of the cluster's cell centres. The clusters sit on a 200 um
grid over the placed cells and the ports, one to each occupied square, and a cluster in the
middle of its square reaches the corners at 141 um. The stage then adds a cluster for any
cell or port beyond 140 um of every cluster, which leaves room for the cells that
legalization, repair and the clock tree move or add later. The farthest cell came to
139.5 um at the spare stage. With the platform's Metal2 figures (2.54 ohm/um and
0.169 fF/um), a 150 um route has about 380 ohm and 25 fF. At the slow corner its own delay
is about 5 ps, and its load costs about 30 ps behind the spare ``buf_4`` and 70 ps behind
an ``inv_2`` (estimates from the Liberty's delay tables). A spare gate of drive 1 pays 0.12
to 0.24 ns for the same load, so on a tight path you drive the long route from the
cluster's ``buf_4``.

Each cluster ties its 24 spare inputs low through its own three tie cells, eight pins to
each of the nets ``spare_C_low_0`` to ``spare_C_low_2``. That is the fanout limit of the
Tie cells section, and every cell of a cluster lies within the 40 um square of that
section. The tie nets have no other load, and the spare outputs have no net.

The spare flop has D, CLK and RESET_B tied low. It is held in reset with Q at 0, sees no
clock edge and is on no clock tree. A fix that uses it connects CLK to the nearest
clock-tree leaf with a free load, RESET_B to the core reset ``core_rst_n``, and D and Q to
the new logic. The spare flops stay outside the scan chains. The chains, the group shares
and the balance of the Scan groups section are fixed, and a flop that a metal-only fix uses
cannot join a chain without restitching it.

From the spare stage on, every spare is fixed in place (FIXED in DEF) and every spare except the flop has
dont_touch, so no repair, recovery, clock-tree or fill stage moves, resizes or removes one.
The flops are left without dont_touch because the clock-tree builder stops on a dont_touch
flop (ODB-0370). OpenDB also refuses to connect a pin of a dont_touch instance (ODB-0369),
so a fix clears dont_touch on each spare that it uses, connects it and sets it again.
global_connect skips dont_touch cells too, so the spare stage connects the spares'
supplies before it sets dont_touch.

``make check-spares`` holds the final layout to these rules and to the placement of the
spare stage. A spare with a pin off its cluster's tie nets is reported as in use and left
out of the tie rules.

Release 1.5
~~~~~~~~~~~

Release 1.5 is the frozen sources with three patches, laid out anew by the same flow. The
patch ``eco/pass_timeout.patch`` adds the time-out of the Results section,
``eco/reset_crossings.patch`` the reset crossings of the configuration ring, the caches
and the AHB master given under Configuration ring and Core reset alone, and
``eco/snapshot_offer.patch`` the result snapshot's check at its load edge given under
Configuration ring. ``make patched-sources`` applies them in that order, without fuzz, to a copy in
``build/barometer_1v5/src``, and a patch that no longer applies stops the build. The
frozen RTL, bench, model and flow stay as they are, and ``make`` still rebuilds release
1.4.

The repair of the reset crossings adds flops and moves resets, which the spare cells do
not serve, so the time-out is not made as a change of metal alone. Its metal-only
scripts on release 1.4's routed database (``flow/pass_timeout.mk``,
``flow/pass_timeout_layout.mk``, ``flow/masks.mk``, ``flow/eco_term.tcl``,
``flow/eco_join.sv``, ``scripts/eco_changes.py``, ``scripts/compare_masks.py``,
``eco/pass_timeout.txt`` and ``eco/pass_timeout_split.txt``) stay in the tree outside the
build, and run at the commit that the README names.

Release 1.5's layout ends with a stage of its own, ``5_7_mend`` (``flow/mend.tcl``), on
the routed database after the antenna diodes. It reads a change list,
``eco/mend_1v5.txt``, whose every line names the cell and the master that the layout
has, so that it stops on any other layout. It resizes two cells: a ``buf_1`` on the
address path from ``core_if_addr[10]`` to a tag macro becomes a ``dlygate4sd3_1``
for fast-corner hold, and a ``buf_1`` that drives 900 um of wire and eight antenna
diodes becomes a ``buf_4`` for the slow corner's transition limit. It also adds a 73rd
spare cluster, ``spare_72_*``, with the cells, ties and status of the spare stage's, in
the empty rows under the west instruction-cache data macro, where the routing repair
put three buffers beyond 150 um of the 72 clusters. Only the resized and added cells
are legalized and only their nets are routed. ``make check-eco-scope`` holds the diode
and resize stages to the list, and ``make check-spares`` holds the added cluster to the
database of this stage. Release 1.4's flow has no such list and no such stage.


Decoupling
~~~~~~~~~~

Decoupling cells hold the supply up just after a clock edge, close to the cells that
switch on it. Their capacitance between the rails comes from small-signal runs of the
kit's SPICE models (``scripts/decap_capacitance.py``, which writes ``flow/decap_cells.tcl``)
and is the same at 100 MHz and 1 GHz.

================  ==========  ========  ========  ========  =============
Cell              Area (um2)  Typical   Slow      Fast      Leakage (typ)
================  ==========  ========  ========  ========  =============
sg13g2_decap_8    12.70       35.47 fF  33.77 fF  36.87 fF  0.67 nA
sg13g2_decap_4    7.26        17.92 fF  17.07 fF  18.62 fF  0.33 nA
================  ==========  ========  ========  ========  =============

The charge that an edge draws follows from the typical power of release 1.3, the
sign-off power analysis in func mode and the project's drop script in shift mode. These
figures are estimates, since they rest on the typical corner alone and, in shift mode, on a
pattern that toggles every scan flop.

=====  ======================================  ========  ===============  =============
Mode   Edge                                    Power     Charge per edge  At 1.25 times
=====  ======================================  ========  ===============  =============
func   ``clk``, whole cycle of 8.33 ns         63.98 mW  444 pC           555 pC
func   ``clk``, clock network alone            14.54 mW  101 pC           126 pC
shift  largest group (2,604 of 7,020 flops)    103 mW    1.59 nC          1.99 nC
=====  ======================================  ========  ===============  =============

The target holds the droop of a func clock edge to 5% of the supply (60 mV). The clock
network's 101 pC is taken to flow within 300 ps, and the static drop gives the grid
0.2 ohm for both rails together (16.9 mV at 85.6 mA in shift mode). Through the grid alone
the edge would drop 66 mV (5.5%). A capacitance C across the rails lowers the droop to
I R (1 - exp(-t / R C)), which meets 60 mV at 650 pF, so the flow places at least 650 pF.
A shift edge cannot be covered this way: holding one group's 1.99 nC to 60 mV would take
33 nF, nine times the 3.7 nF that all free sites could hold. The stagger of the group
clocks (16.7 ns) is what limits the shift droop. No dynamic drop analysis is run.

The stage ``5_3_decap.odb`` runs after the shift-mode hold repair on global routes and
before detailed routing, so that the router sees the decap cells' Metal1 shapes and
keeps its wires clear of them. It maps the static drop of ``VDD`` in shift mode at the typical corner, fed at
the six taps of the sign-off configuration, and ``insert_decap`` fills free sites outward
from the worst node, which lies mid-core over register file 0 and the instruction cache.
Filled that way, every free site near the worst node would hold a decap cell and the timing
ECO would find no room beside the busiest cells. The stage therefore asks for twice the
target and removes the cells in odd rows, so that the decap cells take at most every second
row and spread over twice the area. No other cell moves and the global routes stay valid.
Later stages remove only ``sg13g2_fill_*`` cells, so every ECO round keeps the decap cells
where the router saw them, and plain fill takes the sites left after routing.

The utilization figure of Sizes and margins leaves decap and fill cells out, as a spacer
cell takes no routing and can give way to an ECO. The area report and the utilization
check give the figure with decap counted as well.

Parasitics in the flow
~~~~~~~~~~~~~~~~~~~~~~

The flow reads the same standard-cell Liberty as the sign-off command, the platform's
copy (revision 0.1.3). The kit's own revision 0.1.4 has pin capacitances and tables a
little apart from it; on release 1.1's first routed database and the sign-off extraction
of it, the worst func setup path read -0.827 ns with the kit's revision against -0.702 ns
with the platform's, which is also the sign-off command's figure (run 29). The SRAM views
are the kit's in both.

The flow's two parasitics estimators apply per-micron figures that
``scripts/fit_rc.py`` fits to the sign-off extraction (``make rc-fit``, which writes the
generated, committed ``flow/rc.tcl``). ``flow/rc_lengths.tcl`` runs each estimator on a
routed database with unit figures, so that each net's estimate reads as its length on
each layer and its vias. The fit then finds, with least squares and no negative
coefficient, the figures that turn those lengths into each net's total capacitance
(ground and coupling) and total resistance in the sign-off SPEF of each corner, whose
capacitance unit carries the corner's scaling (1.12 slow, 0.88 fast). Each stage applies
them to each of its corners by name, so that ``set_layer_rc`` leaves the database's layer
resistances as the technology LEF gives them:

- global route estimates (``set_layer_rc`` for each corner): the capacitance and
  resistance of a micron of Metal2 to Metal5 and the resistance of a via of Via1 to Via4,
  on the estimator's own routes. The global router draws a stub on Metal2 to each pin, so
  its Metal2 length is 1.82 times the routed length and the fitted Metal2 capacitance
  (0.117 fF/um at the slow corner) lies below the routed wires' own (0.159 fF/um);
- placement estimates (``set_wire_rc``): the capacitance and resistance of a micron of
  Steiner tree, for signal and clock nets apart (0.192 and 0.181 fF/um, 1.58 and
  1.80 ohm/um at the slow corner). Here each net is weighted by the inverse of its
  extracted capacitance or resistance, so that every net's relative error counts alike:
  a plain fit let the long nets set the figure (0.206 fF/um), and the estimates read
  0.14 ns pessimistic at the endpoints on average.

The release 1.2 figures were fitted on release 1.1's first routed database (57,967
nets). Their totals come within 2.6% (global route) and 4.0% (placement) of the extracted
capacitance; a net in the largest tenth differs by 9% at the median. The same fit on the
routed wires' own lengths, which the report keeps for the record, gives 0.159 to
0.207 fF/um and 0.44 ohm/um on Metal2 to Metal5 and 20.1 ohm a cut, where the platform's
figures were 0.086 to 0.183 fF/um, 0.63 to 2.5 ohm/um and 2 ohm a via.

On that database, in func mode at the slow corner (``make rc-compare``, run 29):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Parasitics
     - WNS (ns)
     - against sign-off
     - mean at endpoints
     - spread
   * - placement estimates, kit Liberty, platform figures (release 1.1)
     - -0.748
     - -0.046
     - +0.090
     - 0.312
   * - global route estimates, kit Liberty, platform figures (release 1.1)
     - -0.607
     - +0.095
     - -0.020
     - 0.275
   * - placement estimates, flow Liberty, plain fit (run 30's flow)
     - -0.838
     - -0.136
     - -0.138
     - 0.303
   * - placement estimates, flow Liberty, fit on relative errors (this flow, run 32)
     - -0.767
     - -0.065
     - +0.010
     - 0.308
   * - global route estimates, flow Liberty, fitted figures
     - -0.874
     - -0.172
     - -0.008
     - 0.203
   * - sign-off extraction, flow Liberty
     - -0.702
     - 0
     - 0
     - 0

The mean and spread are those of the estimate's slack minus the sign-off slack at the
8,200 or so endpoints that both list among their 5,000 worst per group. At global route
the fit leaves no bias (8 ps) and narrows the spread by a quarter; the release 1.1
figures had none either, but only because the kit's slower Liberty cancelled the
platform's light wires (the same estimates with the platform's Liberty read 0.093 ns
optimistic). The worst slack of an estimate is its most pessimistic endpoint, so with a
spread of 0.2 ns it reads below sign-off's: 0.17 ns on this database, outside the
0.1 ns aimed at. The placement figures fitted on relative errors read 10 ps optimistic on
average and 0.065 ns under sign-off at the worst endpoint.

The release 1.1 flow read -0.169 ns at global route and the sign-off command -0.702 ns
after detailed routing. Most of that gap is not in the parasitics: the shift-mode hold
repair after global route, which sees no func path, put a 0.6 ns delay cell after the
``core_if_req`` port and took the same estimate on the same placement from -0.213 ns
(``5_1_grt.odb``) to -0.628 ns (``5_2_shift.odb``, run 29).

Which stage reads which parasitics:

- placement and placed timing: placement estimates, slow corner;
- clock trees (both modes): placement estimates, each corner;
- global route and the shift-mode hold repair: global route estimates, each corner;
- detailed route: its slack report reads the flow's own extraction (the platform's
  extraction rules), which nothing else uses but the skew and shift-mode drop checks;
- timing ECO rounds: the sign-off extraction of the database before the round, each
  corner, with placement estimates for the nets that the round adds or changes;
- final database, views, SPEF and Liberty: the sign-off extraction.

Scan groups
~~~~~~~~~~~

Each cache engine is clocked from the group of its memories, and the register-file engine,
the scheduler, the AHB master and the core side of the ring are in group 2. Engine 0 is on
``clk_group0``, and engine 1 is on ``clk_group1`` when it serves the data cache (three or
four engines). With two engines all four banks of register file 1 are in group 1, and the
top bank (rows 24 to 31) of register file 0 is in group 2. The plan had put all engines in
group 2, which gave that group 58% of the flops at the first synthesis, and the
Barometer-OST design review records the change (F10). The stitched netlist of run 12 has
7,004 chained flops in eight chains of 875 or 876, with 35.5%, 27.3% and 37.2% in groups
0, 1 and 2. A full load takes 876 shift cycles, or 43.8 us at 20 MHz.

Cell count
~~~~~~~~~~

The plan estimated about 31,000 cells. The frozen RTL with two engines synthesizes to
40,261 cells, not counting the 5,943 buffers that the delay-oriented mapping adds and the
floorplan removes again. The routed layout has 57,801 cells (fill cells aside). The table
gives each unit's share, from ``scripts/size_by_unit.py`` on the synthesized netlist and on
the final netlist, with areas from the kit's typical Liberty. Logic cells that synthesis
names only by number are counted with the register, macro pin or port that they feed.

.. list-table::
   :header-rows: 2
   :widths: 34 11 11 9 12 11 12

   * - Unit
     - Synthesis
     -
     -
     -
     - Routed
     -
   * - 
     - Cells
     - Without buffers
     - Flops
     - Area (um2)
     - Cells
     - Area (um2)
   * - Register files (two)
     - 15,636
     - 14,165
     - 2,400
     - 232,906
     - 14,177
     - 256,406
   * - Memory ports (eleven), capture registers and flags
     - 4,115
     - 3,470
     - 383
     - 52,562
     - 3,409
     - 52,954
   * - Difference registers and captured copies (two engines)
     - 8,492
     - 7,163
     - 1,342
     - 136,099
     - 7,115
     - 144,445
   * - Engines with their MISRs, other logic
     - 3,481
     - 2,893
     - 558
     - 52,947
     - 2,991
     - 56,781
   * - Instruction cache (pipeline, tag compare, LRU, refill)
     - 4,079
     - 3,402
     - 476
     - 55,447
     - 3,398
     - 57,091
   * - Data cache (pipeline, tag compare, LRU, refill, stores)
     - 4,533
     - 3,854
     - 586
     - 64,029
     - 3,861
     - 67,113
   * - Test scheduler
     - 2,674
     - 2,410
     - 493
     - 42,387
     - 2,408
     - 47,310
   * - Configuration ring and stations
     - 2,524
     - 2,311
     - 641
     - 46,267
     - 2,311
     - 54,033
   * - AHB master
     - 649
     - 575
     - 121
     - 10,543
     - 572
     - 11,582
   * - Clock control
     - 19
     - 16
     - 10
     - 626
     - 20
     - 689
   * - Tie cells
     - 2
     - 2
     -
     - 15
     - 5,530
     - 40,135
   * - Clock trees, repair, port and hold buffers, antenna diodes, lockup latches
     -
     -
     -
     -
     - 12,009
     - 133,990
   * - All standard cells
     - 46,204
     - 40,261
     - 7,010
     - 693,827
     - 57,801
     - 922,528

Without buffers, the two LRU arrays take 4,101 of the caches' cells (512 flops), the
refill buffers 444, and the lookup pipelines, tag compare, stores and control the rest.

The estimate was low because 3,584 bits of state are kept in flops rather than in
macros: 2,048 register-file bits, 1,024 difference bits and 512 LRU bits. Each of these
bits costs about seven cells with its write enable, its share of the read multiplexers and
the complement correction, so the register files, the difference registers with the
captured copies and the LRU arrays take 25,429 cells, 63% of the count. The register files
alone, with three 32-word read multiplexers each, are 14,165 cells. The other units
together take 14,832 cells. In the routed layout the back end adds 12,009 buffers, clock
tree cells, antenna diodes and lockup latches, and 5,530 tie cells (one for each tied
pin), and scan replacement enlarges every chained flop, so the standard cells take
922,528 um2 against the plan's 700,000 um2 (run 19). Release 1.3 shares the tie cells
(Tie cells, above), 917 in all, and its standard cells take 882,822 um2 (run 36).

``ENGINES`` was chosen at the first synthesis, of an earlier RTL, with these counts before
scan replacement, the clock tree and repair:

=======  ======  ===============  =====  ==========  =======  =======  =======
ENGINES  Cells   Without buffers  Flops  Area (um2)  Group 0  Group 1  Group 2
=======  ======  ===============  =====  ==========  =======  =======  =======
2        45,750  40,049           6,899  685,627     35.3%    27.7%    37.0%
3        86,955  45,819           7,832  1,069,173   30.8%    32.1%    37.1%
4        94,473  50,380           8,756  1,167,209   27.5%    28.8%    43.7%
=======  ======  ===============  =====  ==========  =======  =======  =======

Two engines come nearest to the planned 31,000 cells, and every count is above it.

Protocol models
---------------

Two Murphi models check the online test protocol at the smallest size at which requests
collide. ``make model`` checks both on the design, ``make model MODEL_VARIANT=N`` checks
faulty variant N, and ``make model-variants`` passes only if each faulty variant gives its
counterexample. Each verifier runs on two threads and fails if it runs past 300 s.

The message model (``model/protocol.m``) has one cache port, one engine and a slice of two
words with one-bit data, and it treats a message that a state does not expect as an error.
The pipeline model (``model/memory_port.m``) follows the memory port cycle by cycle, with
two-bit data in two byte lanes, complement flags, differences and the engine's copy. Both
check that no functional read returns a complemented or stale value, that in every state
the macro value, inverted where the flag is set, equals the last functional write, and
that a fault-free slice passes. The signature is modelled as the sequence of values that
enter the MISR. The message model also checks that no state deadlocks and that a slice can
always complete.

==================================  ===================  ==============
Model and variant                   States               Time
==================================  ===================  ==============
``protocol.m``, design              6,647,816            135 to 151 s
``memory_port.m``, design           186,464              29 to 34 s
``protocol.m``, faults 1 to 3       167,817 to 447,966   under 2 s each
``memory_port.m``, faults 1 to 3    80,912 to 1,188,691  2 to 14 s each
==================================  ===================  ==============

Each model also has cover statements, and a run fails if one of them is never reached,
which shows that its checks are not vacuous. They cover a deferred write, a refill during
the test, a load of a complemented word, a byte write to a complemented word, a lost
direct write-back, a write from the registered copy and a read of a complemented word in
flight.

A first message model with two-bit data and three functional transactions a slice did not
finish within the time limit. With one-bit data and three transactions it took 229 s, too
close to the limit. It was therefore cut to two transactions. The faulty variants are the
flag taken at the correction stage (F2), a deferred write from a copy that misses the
differences (F3), and the difference taken when the value enters the MISR (second review,
R2). Each counterexample is a directed case of the engine and memory port unit testbench
(``make -C tests/unit/test_core``), which runs it on kit macros behind the RTL memory
ports.

The models fixed these points of the design, which the sections above follow:

* The engine sets or clears a complement flag on exactly the edge on which its write
  lands.
* A functional read takes the flag of its read cycle and carries it with the data. The
  engine is never granted in a cycle with a functional access, and the flag cannot change
  on the edge of a functional read.
* The difference that corrects an engine reading is the one in force in the cycle in which
  the read is granted, carried two stages with the data.
* A functional write's XOR reaches the difference and the copy on the edge on which the
  write lands.
* The copy is taken only from the read of the word whose write is pending. Element 2 ends
  and element 3 starts on word 15, and a match of the word address alone would take the
  wrong read.
* The old value of a functional write must be the true value at the write edge. A cache
  has at most one write (a store or a refill) in flight, and loads run beside it.

The message model leaves out data wider than one bit, tag compare, hits and misses, the
bus, the LRU bits, invalidation, replays, production test and the register-file port. It
allows at most two functional transactions a slice, and its timing is abstract, with one
port step for each macro access and at most two engine reads in flight. The pipeline model
leaves out the MISR polynomial, the scheduler, the register file and tag compare. It allows
at most three functional accesses a slice, and it takes the old value of a functional
write from its own record of the true value, because the message model checks where that
value comes from.
