Barometer-OST interface
=======================

The block ``barometer`` has 533 signal pins. The cores reach the caches and the register
files through the north edge, the caches reach the bus fabric through an AHB-Lite master
on the south edge, and the configuration ring and the scan pins are on the east edge. This
document gives what you see at each port and in each ring register, and what happens
wherever two requests meet on one address or resource. Cycle numbers count ``clk`` cycles,
and cycle 0 is the cycle in which a request is presented.

Ports
-----

Every input and output budget below counts from the clock edge at the block's port
registers, at the slow corner. ``clk`` and ``rst_n`` sit in the centre of the north edge.

North edge: instruction port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Inputs and outputs have 65% of the period (5.416 ns) of outside delay against ``clk``.

========================  ===  ====  ===================================================
Port                      Dir  Bits  Function
========================  ===  ====  ===================================================
``core_if_req``           in   1     fetch request
``core_if_addr[31:2]``    in   30    word address
``core_if_ready``         out  1     a request is accepted in this cycle if ``req`` is high
``core_if_valid``         out  1     response in this cycle
``core_if_rdata[31:0]``   out  32    instruction word, valid with ``valid``
``core_if_err``           out  1     bus error on this response, valid with ``valid``
========================  ===  ====  ===================================================

North edge: data port
~~~~~~~~~~~~~~~~~~~~~

The data port has the same budget and handshake as the instruction port.

========================  ===  ====  ===================================================
Port                      Dir  Bits  Function
========================  ===  ====  ===================================================
``core_d_req``            in   1     load or store request
``core_d_we``             in   1     store
``core_d_be[3:0]``        in   4     byte enables of a store: 0001, 0010, 0100, 1000, 0011, 1100 or 1111
``core_d_addr[31:2]``     in   30    word address
``core_d_wdata[31:0]``    in   32    store data, on the byte lanes that ``be`` selects
``core_d_ready``          out  1     a request is accepted in this cycle if ``req`` is high
``core_d_valid``          out  1     response in this cycle
``core_d_rdata[31:0]``    out  32    load data, and 0 for a store
``core_d_err``            out  1     bus error on this response
========================  ===  ====  ===================================================

North edge: register files and fault flag
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each register file has its own ports, ``core_rf0_*`` for ``u_register_file0`` and
``core_rf1_*`` for ``u_register_file1``, with the same budget against ``clk``. The list
is given once for ``core_rf0_``.

==============================  ===  ====  =============================================
Port                            Dir  Bits  Function
==============================  ===  ====  =============================================
``core_rf0_ra[4:0]``            in   5     read address of port A
``core_rf0_rb[4:0]``            in   5     read address of port B
``core_rf0_rdata_a[31:0]``      out  32    read data of port A
``core_rf0_rdata_b[31:0]``      out  32    read data of port B
``core_rf0_we``                 in   1     write enable
``core_rf0_wa[4:0]``            in   5     write address
``core_rf0_wdata[31:0]``        in   32    write data
``core_fault``                  out  1     a slice has failed, or a pass has run past its time-out, since the last fault clear or core reset
==============================  ===  ====  =============================================

South edge: AHB-Lite master
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Inputs and outputs have 3.75 ns of outside delay against ``clk``.

========================  ===  ====  ===================================================
Port                      Dir  Bits  Function
========================  ===  ====  ===================================================
``ahb_haddr[31:0]``       out  32    byte address
``ahb_htrans[1:0]``       out  2     IDLE, NONSEQ or SEQ
``ahb_hwrite``            out  1     write
``ahb_hsize[2:0]``        out  3     byte, halfword or word
``ahb_hburst[2:0]``       out  3     SINGLE, or INCR for a refill
``ahb_hprot[3:0]``        out  4     protection, see AHB transfers
``ahb_hmastlock``         out  1     always 0
``ahb_hwdata[31:0]``      out  32    write data
``ahb_hrdata[31:0]``      in   32    read data
``ahb_hready``            in   1     transfer done
``ahb_hresp``             in   1     ERROR response
========================  ===  ====  ===================================================

East edge: ring and scan
~~~~~~~~~~~~~~~~~~~~~~~~

The ring pins have 16 ns of outside delay against ``ring_clk``. The scan pins have 20 ns
in shift mode, ``scan_in`` and ``scan_phase`` against ``shift_clk0`` and ``scan_out``
against ``shift_clk2``. In shift mode the core, AHB and ring pins carry no data, and they
keep 10 ns of outside delay against ``shift_clk0``. That fits within one period for every
group, since the group 1 edge comes 16.7 ns after ``shift_clk0`` and the group 2 edge
16.7 ns before it, so no multicycle path is needed.

========================  ===  ====  ===================================================
Port                      Dir  Bits  Function
========================  ===  ====  ===================================================
``ring_clk``              in   1     ring clock, 25 MHz, asynchronous to ``clk``
``ring_rst_n``            in   1     ring reset, active low, asynchronous assertion
``ring_sel``              in   1     frame select, high while a frame shifts
``ring_in``               in   1     serial data in
``ring_out``              out  1     serial data out
``scan_clk``              in   1     60 MHz scan clock, used in shift mode only
``scan_mode``             in   1     test mode, held high through shift and capture
``scan_en``               in   1     shift enable
``scan_in[7:0]``          in   8     chain inputs
``scan_out[7:0]``         out  8     chain outputs
``scan_phase``            out  1     toggles on each rising edge of ``shift_clk0`` in shift mode, 0 otherwise
========================  ===  ====  ===================================================

``clk`` (120 MHz) and ``rst_n`` (core reset, active low, asynchronous assertion) complete
the list. The RTL declares ``scan_in``, ``scan_out`` and ``scan_phase`` from the start,
and ``scan_out`` is tied low until the chains are stitched.

Cache ports
-----------

``ready`` comes from a flop. A request is accepted at the end of any cycle in which
``req`` and ``ready`` are both high, and ``req`` has no effect in a cycle in which
``ready`` is low. Every accepted request gets exactly one response, a cycle with
``valid`` high, and responses come in request order. ``rdata`` and ``err`` are defined
only with ``valid``.

A hit responds with ``valid`` in cycle 3, and the core samples the data at the end of that
cycle, four cycles after it presented the request. Hits are accepted and answered one a
cycle. The other accesses take the cycles below, with a bus slave that inserts no wait
states, and each wait state adds one cycle. An ERROR response takes two cycles. An ERROR
on the first beat of a refill cancels the second beat, and ``valid`` then comes in cycle 8
plus that beat's wait states. A store hit that gets ERROR responds as a store miss does.
After an access that ends in ERROR, ``ready`` rises in the cycle of its ``valid``.

=================================  ==============  ==============================================
Access                             ``valid`` in    ``ready``
=================================  ==============  ==============================================
load, hit                          cycle 3         stays high
load, miss                         cycle 8         low from cycle 3, high in cycle 12
load, miss, ERROR on first beat    cycle 8         low from cycle 3, high in cycle 8
load, miss, ERROR on second beat   cycle 9         low from cycle 3, high in cycle 9
load, uncached                     cycle 7         low from cycle 3, high in cycle 7
load, uncached, ERROR              cycle 8         low from cycle 3, high in cycle 8
store, hit                         cycle 10        low from cycle 1, high in cycle 10
store, miss or uncached            cycle 7         low from cycle 1, high in cycle 7
store, ERROR                       cycle 8         low from cycle 1, high in cycle 8
=================================  ==============  ==============================================

The ``ready`` figures hold when no younger request is replayed. A load miss or an uncached
load is found in cycle 2, and the requests accepted in cycles 1 and 2 are taken back and
reissued in order, one a cycle, after it has finished. ``ready`` stays low until the last
of them has been reissued, and a replayed request can miss in turn. The loaded word of a
miss is returned as soon as both beats are in, and the line is written in the four cycles
after. A store hit writes the cached word in the cycle before its ``valid``, once the bus
has returned OKAY.

A bus ERROR on a refill or an uncached load returns ``valid`` with ``err`` and ``rdata``
0, and the cache is left as it was. A store that gets ERROR returns ``err`` and leaves the
cached word unchanged. Loads read a whole word and ignore ``be``.

A hit makes its way the most recently used, and a store hit does so also when the store
gets ERROR. A store miss changes no LRU bit. A refill takes an invalid way if the set has
one, way 0 if both ways are invalid, and otherwise the least recently used way, and the
refilled way becomes the most recently used when the line is written. A request that is
taken back changes no LRU bit until it is reissued.

An invalidation holds ``ready`` low for 512 cycles, after the accepted requests have
drained. A change of enable or base lowers ``ready`` in the next cycle. ``ready`` is also
low throughout production test and while the core domain is in reset.

Register-file ports
-------------------

The register files have no handshake. Read addresses and the write are presented in cycle
0, and the read data drives ``rdata_a`` and ``rdata_b`` in cycle 2, where the core samples
it at the end of the cycle. A read returns the value of all writes presented in cycle 0 or
earlier. Both ports can read any register in each cycle, and the online test does not
delay a read or a write. Register 0 is an ordinary register.

AHB transfers
-------------

Each cache has at most one transfer open on the bus. The address phase of one cache's
transfer may overlap the data phase of the other's, as AHB-Lite allows, and when both
caches wait in the same cycle the data cache goes first.

=============================  ===========  ==========  ===========  =========
Transfer                       ``htrans``   ``hburst``  ``hsize``    ``hprot``
=============================  ===========  ==========  ===========  =========
Refill of an instruction line  NONSEQ, SEQ  INCR        word         1010
Refill of a data line          NONSEQ, SEQ  INCR        word         1011
Uncached fetch                 NONSEQ       SINGLE      word         0010
Uncached load                  NONSEQ       SINGLE      word         0011
Store                          NONSEQ       SINGLE      from ``be``  0011
=============================  ===========  ==========  ===========  =========

A refill reads two words from word 0 of the line. A store's ``haddr[1:0]`` and ``hsize``
follow ``be``: 0001, 0010, 0100 and 1000 are bytes at offsets 0 to 3, 0011 and 1100 are
halfwords at offsets 0 and 2, and 1111 is a word. In the second cycle of an ERROR response
the master drops the next beat of the transfer that got the ERROR and starts no new
transfer, and an address phase of the other cache that is already on the bus stays and is
taken. An ERROR ends only the transfer that received it, and the other cache's transfer
goes on.

Ring registers
--------------

The ring samples ``ring_sel`` and ``ring_in`` on the rising edges of ``ring_clk``, and
``ring_clk`` must run throughout a frame and for at least two cycles after it. A frame has
these edges:

* The first rising edge with ``ring_sel`` high is the capture edge. Each station loads
  the read value of its fields, and ``ring_in`` is ignored.
* Each of the next 138 rising edges shifts one bit in at ``ring_in`` and one bit on at
  ``ring_out``. ``ring_out`` shows the first bit of the frame after the capture edge,
  and the next bit after each shift edge. The order of the bits is given in the
  Barometer-OST specification, Configuration ring.
* The first rising edge with ``ring_sel`` low copies each shift register into its
  shadow. ``ring_sel`` must be low before the 140th edge after its rise.

A frame with any other number of shift edges leaves the fields misaligned. The new
settings apply in the core domain within two ``ring_clk`` and four ``clk`` periods of the
copy edge, or within three ``ring_clk`` and four ``clk`` periods more if the previous
update is still in its handshake. Frames must be spaced by at least 16 ``ring_clk``
periods with ``ring_sel`` low. The read values come from a snapshot of the core domain
that the ring renews continuously, and they are at most about 8 ``ring_clk`` periods old
at capture.

A column below gives what the capture loads (read) and what the shadow applies (written).
Bits not listed read 0 and are ignored on write.

S0, cache configuration (14 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Written
     - Read
     - Reset
   * - 0
     - instruction cache enable
     - the delivered value
     - 0
   * - 6:1
     - instruction cache window base, ``addr[31:26]``
     - the delivered value
     - 0
   * - 7
     - data cache enable
     - the delivered value
     - 0
   * - 13:8
     - data cache window base, ``addr[31:26]``
     - the delivered value
     - 0

The delivered value is the one last handed to the core domain. A change of enable or base
makes the cache finish its accepted requests and invalidate itself, and the new value
applies from the start of the invalidation. A change that arrives before the invalidation
for an earlier change has started is applied by that invalidation. A change that arrives
during it gets a second invalidation after it. ``ready`` rises once an invalidation with
the newest setting has ended.

S1, test control (8 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bit
     - Written
     - Read
   * - 0
     - test enable (reset 0)
     - test enable as delivered
   * - 1
     - fault clear, acts once for each frame that carries 1
     - ``core_fault``: a slice has failed, or a pass has counted 600,000
       cycles without ending
   * - 2
     - production start, acts once for each frame that carries 1 and is ignored while
       production test runs
     - production test busy
   * - 3
     - 0
     - production test done since reset
   * - 4
     - 0
     - production test failed
   * - 5
     - 0
     - core results valid (the core domain is out of reset and has its configuration)
   * - 6
     - 0
     - default table fill busy
   * - 7
     - 0
     - 0

Production done and failed hold until the next production start or core reset.

S2, table access (44 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Written
     - Read
     - Reset
   * - 1:0
     - command: 0 none, 1 read, 2 write
     - 0
     - 0
   * - 3:2
     - macro: 0 slice table, 1 signature, 2 status
     - macro of the last read
     - 0
   * - 11:4
     - entry
     - entry of the last read
     - 0
   * - 43:12
     - write data
     - data of the last read
     - 0

After a core reset bits 43:2 read 0 until the next read. A read issued by one frame
returns its data in the capture of the next frame. The scheduler answers a table access
three cycles after its macro access, about five ``clk`` cycles after the command arrives,
but it waits while the default table is written (S1 bit 6) and while production test runs,
and the next frame must then come later. A command field of 3 is ignored, and a macro
field of 3 returns 0 and accesses nothing. Write only bases that lie inside their memory.

S3, results (72 bits, read only)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Read
   * - 7:0
     - first failing slice (table entry), 0 while bit 8 is 0
   * - 8
     - a slice has failed since reset or fault clear (``core_fault`` with this bit low
       means a pass time-out)
   * - 16:9
     - pass count
   * - 36:17
     - length of the last pass, in the cycles in which the walk was enabled or a slice
       was running, saturating at 2^20 - 1
   * - 48:37
     - largest slice length in idle cycles since core reset or fault clear, 0 until a
       slice ends after either
   * - 52:49
     - production test, failing memory
   * - 61:53
     - production test, failing address
   * - 66:62
     - production test, failing bit
   * - 71:67
     - 0

The largest slice length counts the cycles, from the first request of a slice to its last
grant, in which the engine was granted or made no request. Divided by 16 it gives the idle
cycles spent on each word, whose limit is given in the Barometer-OST specification, Test
of one slice. Bits 66:49 read 0 unless the last production test failed. A production test
failure does not set ``core_fault`` or the slice fields.

``core_fault`` has two causes. A slice failure sets it together with bits 7:0 and 8. A pass
time-out sets it alone: when the running pass has counted 600,000 of the
cycles that bits 36:17 count, ``core_fault`` rises at the next clock edge and is set again
in every cycle until the pass ends, so a fault clear has no effect until then. A pass of
exactly 600,000 counted cycles raises nothing. The Barometer-OST specification, Results,
gives the cases of production test, resets and scan.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Requests
     - Outcome
   * - Core read or write and an engine access to the same word in one cycle
     - The core's access is made and the engine waits for a cycle with no functional
       access. The core does not wait.
   * - Core read of a word that the engine complements on the next edge
     - The read returns the true value, because the correction uses the flag as it was
       at the read edge.
   * - Core write to a word that the engine has read but not yet written back
     - The write lands, and the engine's later write-back includes it. When the slice
       ends the word holds the core's value, and the slice passes on a fault-free
       memory.
   * - Core write to a complemented word
     - The data is written inverted under the byte mask, and later reads return the
       written value.
   * - Store and refill in the data cache
     - A store goes to the bus only after all older requests have completed, and no
       younger request is accepted until it responds. A store and a refill therefore
       reach the bus in program order.
   * - Store and instruction refill on the bus
     - When both wait in one cycle, the store goes first. A store does not update the
       instruction cache, and fetches may return the old code until the instruction
       cache is invalidated.
   * - Load after a store to the same word
     - The load is accepted no earlier than the cycle in which the store responds, and it
       returns the stored value, whether it hits, misses or is uncached.
   * - Refill, store or invalidation writing a word of the active slice
     - The write is made, the slice goes on, and its signature is unaffected.
   * - Register-file read and write of one register in one cycle
     - Both read ports return the new value.
   * - Engine access to a register file while a core write waits in the port register
     - The engine waits one cycle, and the core write lands.
   * - Ring update of a cache's enable or base during traffic
     - ``ready`` falls, the accepted requests finish under the old setting, the
       cache invalidates, and ``ready`` rises with the new setting.
   * - Test disable during a slice
     - The slice completes and its results are written, and no new slice starts.
   * - Production start during a slice or during traffic
     - No new slice starts. The slices in progress, a pending table access and the
       accepted requests complete first. ``ready`` stays low from then until production
       test and the invalidation that ends it are done.
   * - Production start while production test runs
     - Ignored.
   * - Table write from the ring and the walk's read of the same entry
     - The ring access goes first in its cycle. A pointer reads ahead while its engine
       runs, so a write to an entry that it has already read takes effect in the next
       pass, and a write to a later entry in this pass.
   * - Ring write and result write to the same signature or status entry
     - The ring access goes first in its cycle, and the result is written after it.
   * - Table command while the previous one is still pending
     - The new command is dropped. With frames spaced as required this happens only
       while a table fill or production test holds the previous command.
   * - Fault clear in the cycle in which a slice fails
     - The failure stands. ``core_fault`` stays set, and the failing slice becomes the
       first failing slice.
   * - Fault clear while the running pass is past its time-out
     - No effect. ``core_fault`` stays set until the pass ends and a later fault clear
       arrives.
   * - Production start while the running pass is past its time-out
     - Production test runs as usual and its count starts again from 0 after it.
       ``core_fault`` stays set until a fault clear.

Resets
------

A reset of one domain never starts a transfer in the other, and no port accepts a transfer
while the logic behind it is in reset. Both resets assert asynchronously and are released
through two flops of their own domain, on the second rising edge of the domain's clock
after the reset pin rises. A pin that rises close to an edge may miss that edge. While
``scan_mode`` is high both resets are ignored.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Ports
     - ``rst_n`` low alone
     - ``ring_rst_n`` low alone
   * - Cache ports
     - ``ready`` and ``valid`` are low, and accepted requests get no response. After the
       release each cache invalidates. If the ring then delivers a setting other than
       disabled with base 0, the cache invalidates a second time with that setting.
       ``ready`` rises when the last invalidation ends, and the first request is accepted
       in that cycle.
     - No effect.
   * - Register-file ports
     - Writes are ignored and the read data is 0. A write still in the port register
       when the reset asserts is dropped. A write or read presented in the first cycle
       after the release is served as usual. The contents are undefined after the
       reset, because a slice in progress can leave words complemented, so a register
       must be written before it is read.
     - No effect.
   * - ``core_fault``
     - Low.
     - No effect.
   * - AHB master
     - Every address and data phase already issued completes with its data. A new
       address phase can start on the first rising edge of ``clk`` after ``rst_n``
       falls, and none starts from the second. The second beat of a refill can follow on
       the first two edges, and none follows from the third. ``htrans`` is then IDLE until
       a few cycles after the release. A fall close to an edge may miss that edge.
     - No effect.
   * - Ring
     - Frames shift as usual. S1 bit 5 reads 0 from about two ``ring_clk`` edges after
       the reset asserts, and the other read fields hold their last values from before
       the reset. After the release the ring re-sends the last S0, S1 and S2 shadows.
       S1 bit 5 rises when the first snapshot taken after the core domain has taken them
       arrives, together with the core domain's values after the reset. Fault clear, production
       start and table commands are dropped from this re-send and from frames that end
       before it. A frame whose capture reads S1 bit 5 as 1 keeps its commands.
     - Frames are ignored during the reset, and a frame cut by it is not applied. A reset within
       about one ``ring_clk`` period after a frame has ended delivers either that whole
       frame or nothing. The read fields, S1 bit 5 included, read 0 until a snapshot taken
       after the release arrives. A frame whose capture edge is up to the fifth rising
       edge of ``ring_clk`` after ``ring_rst_n`` rises reads 0, and one captured from
       the sixth edge reads the new snapshot. The next frame must begin with a rise of ``ring_sel``
       after the release, so a ``ring_sel`` that is already high at the release is
       first taken low. The core domain keeps its settings and the test runs on.

Scan
----

Shift mode is ``scan_mode`` and ``scan_en`` both high. The tester raises ``scan_mode``
before ``scan_en`` and keeps ``clk`` and ``ring_clk`` low at both changes of ``scan_en``.
``shift_clk0`` first rises on the third rising edge of ``scan_clk`` after ``scan_en``
rises, ``shift_clk1`` on the fourth and ``shift_clk2`` on the fifth, and each then rises
on every third edge. ``scan_phase`` goes high after the first rise of ``shift_clk0`` and
toggles after each later one. When ``scan_en`` falls, all shift clocks fall at once and no
group sees a rising edge.

Every chain starts in group 0 and ends in group 2, and its pins are timed as given under
Ports.
