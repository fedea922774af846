Run 17: the same bench traffic on the RTL and both netlists
=============================================================

Cause
-----

Until this run the testbench took every random number from one xorshift generator
(``random_state``). Five processes drew from it: the fetch port, the data port, the
register-file ports and the AHB slave, all on the falling edge of ``clk``, and the test
sequence itself. The simulator chooses the order in which it wakes processes on one
edge, and Verilator chooses it again for each model that it builds. The numbers therefore
went to different processes in the RTL run and in each netlist run, and a gate-level run
did not replay the RTL run. Run 14's sign-off run shows it. The workload run reported
``pass_cycles`` 206,281 on the RTL and 206,150 on both netlists, and the random run of
seed 7 ended at 288,844 ns on the RTL and at 284,964 ns on both netlists. Every run
still passed on every model.

Port log
--------

With ``+port_log`` the bench prints one line for each transfer at the ports. Each line
starts with ``PORT`` and the number of the rising edge of ``clk`` that belongs to it,
and within one cycle the lines come in the order fetch, data, register files, bus. The
lines go to standard output because the bench must not write files (the sign-off
command's design check).

==============================================  ==========================================
line                                            written when
==============================================  ==========================================
``fetch request ADDRESS``                       the fetch port accepts a request
``fetch response RDATA err ERR``                ``core_if_valid`` is high
``data load ADDRESS``                           the data port accepts a load
``data store ADDRESS lanes BE data WDATA``      the data port accepts a store
``data response RDATA err ERR``                 ``core_d_valid`` is high
``rfN write REGISTER data WDATA``               a register-file write is taken
``rfN read a|b REGISTER data RDATA``            the bench checks a read, two cycles later
``bus read|write HADDR trans size burst prot``  the AHB slave takes an address phase
``bus write data HWDATA lanes LANES``           a write data phase completes
==============================================  ==========================================

Register reads are logged only where the bench knows the register's value, so unwritten
words, whose contents depend on the model's start, stay out of the log.

``tests/gate/replay.mk`` builds the bench on the RTL, ``synth.v`` and ``final.v``, runs
one run on each with the port log (``REPLAY_RUN``, by default ``+test=random +seed=7``),
and compares the logs with ``scripts/compare_port_logs.py``. The script prints its
progress, the first line that differs with its cycle, and exits with 1 on a difference.
Every model starts from the same random fill (``+verilator+rand+reset+2
+verilator+seed+1``). The standard cells are two-state models that Yosys writes from
the typical Liberty, with ``tests/gate/clock_gate_cells.v`` for the clock gates. The
kit's Verilog cells could not be used because Verilator updates their UDP flops with
blocking assignments, so that in a two-flop test the second flop took the first one's
new value at the same edge. The delayed signals of their ``$recrem`` checks also
stayed at 0, which held every flop with a reset in reset.

With the old generator the logs of the random run agreed for 8,205 lines and then
differed::

    compare_port_logs: first difference at line 8206, cycle 2569 against 2569
    compare_port_logs:   rtl.log: 2569 fetch request 0x0000079c
    compare_port_logs:   final.log: 2569 fetch request 0x00000d54
    compare_port_logs: FAIL

Cycle 2,569 is 20 cycles after round 0 of the run turned on AHB wait states, which are
the first numbers that the AHB slave draws. In that cycle both the fetch port and the AHB
slave took a transfer. The synthesized and final netlists agreed with each other over
all 179,767 lines, and the RTL log had 192,688.

Fix
---

Each process now has its own generator, so the order in which the simulator runs them
no longer decides who gets which number. The five states are derived from ``+seed``
(1 when not given) and a fixed stream number, mixed by the splitmix64 finalizer and
kept odd so that no state is zero.

===================  =================================  ====================================
generator            process                            draws
===================  =================================  ====================================
``fetch_random``     fetch port                         addresses
``data_random``      data port                          load or store, address, lanes, data
``register_random``  register-file ports, rf0 then rf1  addresses, write data, write or not
``bus_random``       AHB slave                          wait states
``test_random``      test sequence                      register contents after each reset,
                                                        the random run's rounds
===================  =================================  ====================================

The runs, their checks and their figures keep their meaning. The traffic is new, so the
figures of the workload run moved a little (table below).

Comparison
----------

Command, on commit d6a4d4d with the new bench::

    make replay-compare REPLAY_DIR=<scratch folder>

::

    compare_port_logs: rtl.log against final.log
    compare_port_logs: 100000 lines equal, up to cycle 16752
    compare_port_logs: 198261 lines equal, last cycle 33746
    compare_port_logs: PASS
    compare_port_logs: rtl.log against synth.log
    compare_port_logs: 100000 lines equal, up to cycle 16752
    compare_port_logs: 198261 lines equal, last cycle 33746
    compare_port_logs: PASS

The script was also shown to fail. In a copy of the final log, line 120,000 was changed
by hand from ``data response 0x63f9d2f8`` to ``0x63f9d2f9``. The script reported
``first difference at line 120000, cycle 19682`` and exited with 1. A copy cut after
150,000 lines failed at line 150,001 (end of log).

The same binaries then ran all twelve runs of ``design.json``. Every log of the
synthesized and of the final netlist equals the RTL's:

=====================  ============  ==========
run                    lines         last cycle
=====================  ============  ==========
workload               1,801,750     211,946
writes                 1,245,696     152,309
collisions             336,513       65,510
configuration          248,224       58,212
resets                 92,894        18,236
errors                 9,383         2,843
ring                   162,408       38,786
production             52,663        45,657
faults                 72,331        20,089
production_faults      3,366         100,706
scan                   7,799         2,510
random, seed 7         198,261       33,746
=====================  ============  ==========

The sign-off command's gatesim check now gives the RTL's figures on both netlists from
all four starts: ``pass_cycles`` 205,068 in the workload run and an end at 281,244 ns in
the random run, the values of the bench check.

Results
-------

Commands, on commit d6a4d4d with the new bench, 4 threads each::

    signoff run signoff/barometer.toml --only design,bench,coverage,mutants -j 4 --out build/signoff/replay_bench
    signoff run signoff/barometer.toml --only gatesim -j 4 --out build/signoff/replay_gatesim
    signoff run signoff/barometer.toml --only power -j 4 --out build/signoff/replay_power

::

    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        17 of 17 items passed, 129 s
    PASS  coverage     3 of 3 items passed, 133 s
    PASS  mutants      2 of 2 items passed, 444 s
    figures: bench_pass_cycles=2.0507e+05 bench_word_idle_cycles=14 bench_power_window_start_ns=56255 bench_power_window_end_ns=56655
    PASS  gatesim      24 of 24 items passed, 446 s
    PASS  power        4 of 4 items passed, 450 s
            note: activity is counted from 56255 to 56655 ns of the run's 1.76636e+06
    figures: power_mw=68.119

=====================================  ========================  ========================
figure                                 before (run 14)           after
=====================================  ========================  ========================
``pass_cycles``, RTL                   206,281                   205,068
``pass_cycles``, both netlists         206,150                   205,068
``word_idle_cycles``                   14                        14
power window                           56,263 to 56,663 ns       56,255 to 56,655 ns
lines / branches covered               99.5% / 98.8%             99.5% / 98.8%
mutants caught, all / control          27 of 30 / 19 of 20       27 of 30 / 19 of 20
power in the window (typical)          70.39 mW                  68.12 mW
macro power in the window              6.65 mW                   4.61 mW
=====================================  ========================  ========================

The survivors of the mutant check are the four that ``runs/13_mutants.rst`` explains
(0, 1, 25 and 106), with the same mutations.

Most of the 2.27 mW drop in power is macro power. In the new traffic a data refill
stalls on the bus at cycle 6,750, and a fetch miss waits behind it, so neither core port
takes or answers a transfer from cycle 6,749 to 6,801, which covers the whole window
(cycles 6,751 to 6,798). The window
still has every engine mid-slice and a refill stalled on the bus, as its markers state,
but whether the cores hit during it depends on the random traffic.

Not run or not checked
----------------------

- The ir check was not run. It reads the same window, now at 68.12 mW.
- The record check was not run. ``runs/signoff.csv`` holds 70.39 mW, and the new power
  lies 3.2% below it, outside the check's 2%. ``pass_cycles`` and the window lie within
  2%. The README's table still gives 206,281 cycles.
- The test sequence still passes directed requests and traffic settings to the port
  processes at the same falling edge. These carry no random numbers, and the logs show
  that Verilator orders that hand-over the same way in all three models. Another
  simulator is not bound to do so.
- The replay build's RTL fails the scan run from the random start, with
  ``first scan_phase toggle on scan_clk edge 1``. Its Liberty flop models have no
  time-zero reset, so the scan-clock divider is never reset by a synchronizer that starts
  in reset. From a zero start it passes, and so does the sign-off command's bench check.
  Its port log still equals both netlists'.
- The replay compared one start of each model. The sign-off command's gatesim check
  covers the other starts through its figures only.
