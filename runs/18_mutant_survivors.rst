Run 18: the four unobservable mutants, simulated and proved
===========================================================

The mutant check of run 14's whole sign-off run left four survivors that the record
*Surviving mutants* calls unobservable. That reasoning rested on reading the RTL alone.
Each of the four was now applied to a copy of the RTL, run through every bench run and
the unit benches that reach its module, compared with the original at the ports and the
macro pins, and then proved equal to the original with a formal check under the
conditions that the rest of the design sets.

============  ===================================  ====================================  ======================================
survivor      place                                mutation (as the check reports it)    applied to that instance only by
============  ===================================  ====================================  ======================================
0             ``u_instruction_cache.u_pipeline``   ``state == STATE_BUS`` stuck at 1     a parameter of ``cache_pipeline`` set
              (``cache_pipeline.sv`` line 353)     in the enable of ``refill_buffer``    only in ``instruction_cache``
1             ``u_test_scheduler``                 ``ring_issue`` stuck at 0 in          a one-line edit (one instance)
              (``test_scheduler.sv`` line 182)     ``~ring_issue`` of ``drained``
25            ``u_dcache_port_data1``              ``read_pending`` stuck at 1           a parameter of ``memory_port`` set
              (``memory_port.sv`` line 134)                                              only on that port in ``barometer``
106           ``g_engine[0].u_engine``             ``mode == MODE_TEST`` stuck at 1 in   a parameter of ``march_engine`` set
              (``march_engine.sv`` line 617)       ``first_last_test``                   to ``k == 0`` in ``g_engine``
============  ===================================  ====================================  ======================================

Simulation
----------

The bench was built with Verilator as the sign-off command builds it, on the original
and on each mutated copy, and every run of the design description was made with
``+verilator+seed+1`` and ``+verilator+rand+reset+1``, as the mutant check runs them, and
once more with every variable starting at 0. A trace bound into the design hashed every
port at both edges of ``clk``, ``ring_clk`` and ``scan_clk`` (1,827,683 samples over
the twelve runs) and every pin of the eleven macros at each edge of the macro's own
clock (8,296,875 edges), once over all pins and once over the pins that the macro acts
on. The bench logs, both hashes and the checkpoints every microsecond were compared with
the original's.

=========  ===========  =====================================  ==========================================
survivor   bench runs   difference at ports or macro pins      how often the mutation acted (original)
=========  ===========  =====================================  ==========================================
0          12 of 12     none in any run                        never after reset: the only beat outside
           pass                                                the bus state is at 4 ns, before reset acts
1          12 of 12     none in any run                        never: no drain cycle with ``ring_issue``
           pass
25         12 of 12     none in any run                        the flag would have loaded a new value in
           pass                                                8, 25 and 8 cycles (collisions, workload,
                                                               writes), the capture in none
106        12 of 12     none in any run                        at each production end: ``idle_count`` and
           pass                                                ``slice_idle_cycles`` already equal (224 and
                                                               224 in production, 0 and 0 twice in
                                                               production faults)
=========  ===========  =====================================  ==========================================

The unit benches gave logs identical to the original's: the cache bench with survivor 0,
and with survivor 25 on the data cache's way 1 data port alone (through a ``defparam``);
the memory port and engine bench, in all three seeds and the four-state run, with
survivor 106; and the scheduler bench with survivor 1.

Survivor 0 is visible at a pin. A core reset that cuts an instruction refill lets the
AHB master complete the beats already issued while the cache is in reset, and the
mutated buffer takes them. If the next refill ends in ERROR on its first beat, the
fetches behind it are replayed while the buffer still holds those beats, and the buffer
drives ``A_DIN`` of both instruction data macros during those reads. A directed run of
the cache bench gave (mutated copy on the right)::

    PIN 20945000 way 0 we 0 a 00a d ca740a0a    |    PIN 20945000 way 0 we 0 a 00a d ee100e0c
    PIN 20955000 way 0 we 0 a 00b d ca740a0a    |    PIN 20955000 way 0 we 0 a 00b d ee100e0c
    PIN 20965000 way 0 we 0 a 013 d ca740a0a    |    PIN 20965000 way 0 we 0 a 013 d ee100e0c

These are three reads on each way with ``A_WEN`` low, where the macro ignores
``A_DIN``. Every response, write, AHB transfer and old value was the same. No rule of
the specification or of the macro sets ``A_DIN`` during a read, so no test can catch
this mutant, and none was written. The directed case is kept as a new step of the cache
unit bench (*reset during an instruction refill, then a refill with ERROR*), which checks
the fetch side of a core reset in mid-refill: two beats return during the reset, the cut
fetch gets no response, and the refill with ERROR returns exactly one ``err`` with
``rdata`` 0. It passes on the original and on the mutated copy alike.

Formal checks
-------------

``tests/formal`` holds one harness per check. ``survivors.py`` copies the module from
``rtl/`` with the one mutation applied and runs SymbiYosys (Yosys with its SystemVerilog
reader, the yices solver). The four comparisons start both copies in one state in reset,
leave every input free except as listed, and prove by k-induction that the outputs and
the registers outside the mutated ones match. ``cache_idle`` and ``pipeline_reads`` prove
properties of the original that a comparison assumes or relies on. You run them with::

    make -C tests/formal run

They take 2 min 21 s on one thread, 121 s of it for the engine.

=====================  ========  ======================================  ====================================  ==========
check                  survivor  proves                                  assumes                               result
=====================  ========  ======================================  ====================================  ==========
``refill_buffer``      0         every output equal, and ``data_wdata``  beats outside the bus state only       PASS, k=3
                                 equal whenever it is written            during reset or invalidation, and a
                                                                         refill ends without ERROR only with
                                                                         its second beat
``scheduler_drain``    1         every output and register equal         command pulses at least three cycles   PASS, k=3
                                                                         apart, and the ``cache_idle`` rules
``cache_idle`` (both   1         each cache busy for 512 cycles after    none                                   PASS, k=3
caches)                          reset, idle cycles in production mode
                                 continue, and the invalidation that
                                 ends it makes the cache busy
``port_capture``       25        pins and engine side equal in every     no access in reset, and ``A_DOUT``     PASS, k=2
                                 cycle, capture equal after the first    changes only after a read edge
                                 read, corrected data equal in the
                                 cycle after each capture
``pipeline_reads``     25        the data cache uses read data only      none                                   PASS, k=5
                                 two cycles after that port's read
``engine_end_flag``    106       every output and register equal but     grants only for a presented request,   PASS, k=1
                                 the two end flags, which differ only    and slices only on the eight cache
                                 at the end of production test           memories
=====================  ========  ======================================  ====================================  ==========

Two covers show that the checks reach the changed state: the refill buffers differ one
cycle after a beat in reset, and the port's corrected read data differs in a cycle
without a capture. Removing any one environment rule (the slice memories, the command
spacing, the ``A_DOUT`` rule, the beat rule) makes the matching induction fail.

The rules come from the rest of the design. Every memory port grants only a presented
request of its selected engine. The scheduler starts an engine only on a table entry of
its own memories. The ring hands each command to the core domain in one update, and the
next update needs the whole handshake with the ring domain. The macro ports hold
``A_REN`` low on writes. The AHB master completes only the phases already issued when
``rst_n`` falls. In the twelve bench runs on the original, the command pulses were at
least 748 cycles apart, no refill beat came outside the bus state after the first 100 ns,
and ``A_DOUT`` of both way 1 data macros never changed without a read edge before it.

Outcome
-------

=========  ====================================  ==============================================
survivor   before                                after
=========  ====================================  ==============================================
0          unobservable, from reading the RTL    no port or acted-on pin changes (simulated,
                                                 proved); ``A_DIN`` differs in reads after a
                                                 core reset in mid-refill
1          unobservable, from reading the RTL    equal at every port (simulated, proved)
25         unobservable, from reading the RTL    equal wherever the data is used (simulated,
                                                 proved)
106        unobservable, from reading the RTL    equal at every port (simulated, proved)
=========  ====================================  ==============================================

What was not checked:

* The command spacing was not proved on ``config_ring``, which has two clock domains. It
  rests on the handshake and on the bench figure above.
* The two beat rules of survivor 0 were not proved on ``ahb_master``. The bench and the
  new unit bench step show them.
* That the engine reads ``test_rdata`` only two edges after its own granted read follows
  from its registers and was not proved separately. ``port_capture`` shows the captured
  data equal from the first read after reset.
* ``port_capture`` covers functional mode only, since a shift loads every flop.
* No simulation reached the cycle that survivor 1 acts on, a production start in the
  first cycle after a table fill with a ring command waiting. A cover added to a copy of
  ``scheduler_drain`` reached it once, 257 cycles after reset with both caches still
  invalidating (28 min), and that cover is not part of ``survivors.py``.
* The unit benches were compared by their logs alone, without pin traces.
* The sign-off command's mutant check was not run again, and its survivors stay listed
  as before.
