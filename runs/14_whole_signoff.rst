Run 14: one whole sign-off run on run 12's layout
===============================================

Command, on commit 96c51c7 with run 12's build (layout after ECO round 3), 6 threads,
while a clean-checkout rebuild ran beside it on 8 threads::

    signoff run signoff/barometer.toml -j 6 --out build/signoff/whole

Result: ``SIGNOFF PASS barometer: 30 passed; not applicable: frozen, rebuilt, levels,
faults``, exit 0 after 4,667 s (1 h 18 min), of which drc took the longest (4,657 s
from the start). The record check found every main figure within 2% of
``runs/signoff.csv``, which the six ``--only`` parts of run 12 had written, so the
whole run confirms those parts' figures. Nothing was recorded by this run.

The drc check notes that density was not checked; the block's density is left to
chip fill (``doc/integration.rst``).

Output of the run (notes of the mutant check shortened to the survivors, which
``runs/13_mutants.rst`` explains)::

    signoff 1.6d: barometer (block, ihp-sg13g2); logs in /var/cache/barometer/build/signoff/whole
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 19 s
    PASS  structure    7 of 7 items passed, 47 s
            note: latches that are listed: 16
            note: constant outputs that are listed: 6
    PASS  bench        17 of 17 items passed, 130 s
    PASS  crossings    8 of 8 items passed, 184 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: listed with a reason, and not verified: other/rst_n, other/rst_n#2, static/scan_mode
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  placement    3 of 3 items passed, 258 s
    PASS  equiv        6 of 6 items passed, 260 s
            note: compared only with scan_en = 0, scan_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
    PASS  antenna      1 of 1 items passed, 320 s
    PASS  parasitics   3 of 3 items passed, 350 s
    PASS  electrical   19 of 19 items passed, 352 s
    PASS  slack        42 of 42 items passed, 354 s
    PASS  corners      12 of 12 items passed, 355 s
            note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
    PASS  grid         7 of 7 items passed, 377 s
    PASS  exceptions   3 of 3 items passed, 718 s
    PASS  constrained  19 of 19 items passed, 721 s
            note: timed by set_max_delay alone, with no port budget: ring_rst_n, rst_n
    PASS  clocks       19 of 19 items passed, 726 s
    PASS  sdc          24 of 24 items passed, 738 s
    PASS  coverage     3 of 3 items passed, 776 s
            note: 58 points in constant functions, or in code that constants switch off, are not counted
    PASS  routing      6 of 6 items passed, 929 s
            note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  macros       15 of 15 items passed, 987 s
    PASS  lvs          12 of 12 items passed, 1252 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x16_c2_bm_bist, RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_512x32_c2_bm_bist (the kit's)
    PASS  power        4 of 4 items passed, 1284 s
            note: no period was compared at scan_clk: these clocks stand still in the workload or start inside the block
            note: activity comes from a run without cell delays, so glitch power is left out
            note: activity is counted from 56255 to 56655 ns of the run's 1.77251e+06
    PASS  ir           2 of 2 items passed, 1461 s
            note: static, with ideal supplies: VSS at the 6 points of power.sources; VDD at the 6 points of power.sources
    PASS  rtl          6 of 6 items passed, 1476 s
            note: compared only with scan_en = 0, scan_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
    PASS  gatesim      24 of 24 items passed, 1488 s
    PASS  mutants      2 of 2 items passed, 2482 s
            note: all: set aside by rule, without proof, and redrawn: 14, 31. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: survivor 0 (all): rtl/cache_pipeline.sv:353: 'state == STATE_BUS' stuck at 1, in the logic of u_instruction_cache.u_pipeline.refill_buffer
            note: survivor 1 (all): rtl/test_scheduler.sv:182: u_test_scheduler.ring_issue stuck at 0 in '~ring_issue', in the logic of u_test_scheduler.drained
            note: survivor 25 (all): rtl/memory_port.sv:134: u_dcache_port_data1.read_pending stuck at 1
            note: survivor 106 (control): rtl/march_engine.sv:617: 'mode == MODE_TEST' stuck at 1, in the logic of g_engine[0].u_engine.first_last_test
    PASS  drc          3 of 3 items passed, 4657 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x16_c2_bm_bist, RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_512x32_c2_bm_bist (the kit's)
            note: density was not checked
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    figures: bench_pass_cycles=2.0628e+05 bench_word_idle_cycles=14 bench_power_window_start_ns=56263 bench_power_window_end_ns=56663 synth_cells=46204 die_area_um2=2.9594e+06 core_area_um2=2.894e+06 cell_area_um2=9.2257e+05 wire_length_um=3.9349e+06 power_mw=70.39 period_ns=8.333 setup_slack_ns=0.024409 hold_slack_ns=0.048775 timed_endpoints=31676 exceptions=12 excepted_endpoints=800 max_delays_ns=8.333
    SIGNOFF PASS barometer: 30 passed; not applicable: frozen, rebuilt, levels, faults
    EXIT 0 after 4667 s
