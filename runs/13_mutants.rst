Surviving mutants
=================

The mutant check of the sign-off command (30 mutants over all modules, 20 in control
logic) left seven survivors on commit d0895e6. Three were observable under the
specification and now have a check in the bench or its macro model; four change
nothing that a port or a macro pin shows.

=========  ===============================================  ============  ===================================
survivor   mutation                                         observable    outcome
=========  ===============================================  ============  ===================================
16         ``pass_cycles + 1`` with bit 0 of the constant    yes           caught: the workload and writes runs
           inverted (``test_scheduler``)                                  compare the pass length read over the
                                                                          ring with the edges between two
                                                                          walks' first reads of table entry 0
99         ``~update_acknowledge`` stuck at 1 in             yes           caught: the resets run ends a frame
           ``update_take`` (``config_ring``)                              that writes signature entry 240 1 ns
                                                                          before a core reset and reads the
                                                                          entry back; the interface drops
                                                                          such commands
102        ``~macro_write`` stuck at 0 in ``macro_read``     yes           caught: the macro model rejects a
           (instruction tag 1 port)                                       write-through, ``A_WEN`` and
                                                                          ``A_REN`` both high
0          ``state == STATE_BUS`` stuck at 1 in the refill   no            a beat outside the refill state comes
           buffer (``cache_pipeline``)                                    only just after a core reset, and the
                                                                          next refill overwrites the buffer
                                                                          before it is read
1          ``ring_issue`` stuck at 0 in ``drained``          no            it matters only for a start in the
           (``test_scheduler``)                                           first cycle after a table fill, when
                                                                          both caches are invalidating and the
                                                                          drain waits 512 cycles anyway
25         ``read_pending`` stuck at 1 (data-cache data 1    no            the capture register and its flag are
           port)                                                          read only in the cycle after a read
                                                                          edge, when the original loads them too
106        ``mode == MODE_TEST`` stuck at 1 in               no            with two engines the extra end pulse
           ``first_last_test`` (``march_engine``)                         at the end of production test rewrites
                                                                          values that are already there
=========  ===============================================  ============  ===================================

Each new check was run on a copy of the RTL with the single mutation applied by hand and
failed there (pass length 206,280 reported against 206,281 measured; signature entry 240
read as 0xdead0240 instead of 0x5eed0240; the write-through error at 438 ns in every run).
The four unobservable cases rest on reading the RTL; no mutated copy was simulated for
them. The default runs keep their figures (``pass_cycles`` 206,281, ``word_idle_cycles``
14). Run 12's sign-off run of the mutant check caught 27 of 30 and 19 of 20 (90% and 95%,
against bars of 85% and 70%).
