Run 43: release 1.5 laid out again with the snapshot-offer mend
==============================================================

Release 1.5's patched copy gained a third patch, ``eco/snapshot_offer.patch``: the core
side of the result handshake offers a snapshot only if the core domain had its
configuration at the load edge as well as at the offer edge (one flop,
``result_configured``). The RTL change needs new logic, so ``make patched-layout JOBS=8``
ran the whole flow on the patched copy at commit 583e6e7 (flow inputs unchanged at
5c91c3c). An empty clone of 5c91c3c, with an empty ``HOME`` and its own empty build
folder, ran ``make patched-checks JOBS=8`` beside it.

Bench
-----

The new part of ``+test=resets`` (``core_reset_then_frames``): 100 core resets, each
falling at a ``clk`` phase that moves from step to step, 4 to 44 cycles long, each
followed by a frame captured 0 to 24 ring periods after the release. A frame that reads S1
bit 5 as 1 must read the re-sent S0 (0x2899) and S1 bit 0 = 1.

==========================  ===============================================================
RTL                         result
==========================  ===============================================================
before the mend             14 of 100 frames read S1 bit 5 as 1 with S0 0x0000 and S1 0x60
after the mend              pass; 83 frames read S1 bit 5 as 1, each with the re-sent values
==========================  ===============================================================

``make patched-ci`` on the mended copy: model tests, bench (17 of 17 items), coverage
99.5% of lines and 98.8% of branches, mutants 27 of 30 and 19 of 20, unit benches pass.
The four survivors are the mutations that ``make formal`` proves on the frozen RTL.

Layout
------

One start, no stop. Global route: no overflow (Metal4 16.9%), repair to +0.186 ns, then
+0.071 ns after the second repair. Routed at -0.63 ns on the sign-off extraction; the ECO
rounds read -0.01, +0.06 and +0.10 ns. The flow took 176 min beside the clone's run.

The empty clone built the same layout: ``final.def``, the LEF and the six Liberty views
are byte-equal to the working folder's.

Sign-off of the clone's build (``signoff run signoff/barometer_1v5.toml -j 8``)::

   FAIL  rebuilt      0 of 7 items passed
   FAIL  electrical   17 of 19 items passed
           fail slew/func/slow_1p08V_125C: 11 pins over; worst ANTENNA_318/A 1.297 ns (at most 1.263)
           fail slew/shift/slow_1p08V_125C: 11 pins over; worst ANTENNA_318/A 1.297 ns (at most 1.263)
   FAIL  slack        41 of 42 items passed
           fail hold/func/fast_1p32V_m40C: -0.002363 ns (at least 0), core_if_addr[10] to
                u_icache_tag0.u_macro/A_ADDR[7]; 1 of 14452 endpoints miss
   FAIL  record       18 of 19 items passed
           fail excepted_endpoints: 698, recorded as 714 (within 0.02)
   SIGNOFF FAIL barometer_1v5 (not signed off): 26 passed; failed: slack, electrical,
   rebuilt, record; not applicable: lock, frozen, levels, faults

``rebuilt`` compared run 42's committed views, which the next commit replaces with this
layout's. ``record`` compares run 42's figures; the layout has one flop more and 16 fewer
excepted endpoints. The hold miss (2.4 ps at the fast corner, an input port to a tag
macro's address pin) and the slow transitions on 11 antenna-diode pins are real misses of
this layout, and are left open: the --record and --release runs of the working folder were
stopped unfinished once the clone's result showed them.

================================  ======================  ======================
figure                            run 42                  run 43
================================  ======================  ======================
func setup, slow / typ / fast     +0.127 / +1.113 /       +0.156 / +1.177 /
                                  +1.621 ns               +1.642 ns
func hold, slow / typ / fast      +0.238 / +0.137 /       +0.108 / +0.044 /
                                  +0.049 ns               **-0.002 ns**
shift setup, slow / typ / fast    +3.817 / +4.786 /       +3.648 / +4.800 /
                                  +5.338 ns               +5.396 ns
shift hold, slow / typ / fast     +0.238 / +0.145 /       +0.263 / +0.144 /
                                  +0.075 ns               +0.064 ns
cells after synthesis             45,949                  45,616
cell area                         896,827 um2             900,091 um2
utilization, decap left out       51.03%                  51.14%
power, func window (typical)      64.02 mW                64.09 mW (estimate)
static IR, func (typical)         0.440%                  0.469%
================================  ======================  ======================

Own checks and production test (clone)
--------------------------------------

Utilization (51.14%), skew (0.481 ns core at slow, 0.385 ns worst shift group), hold share
(0.47%, 259 cells), scan (chains of 877 and 876 flops, largest group 35.5%), shift IR,
the reset and scan simulations, ``check_lef``, ``check_views``, ``check_pg``,
``check_eco_scope`` and the strict antenna reading pass. ``check-spares`` fails: three
routing-repair ``buf_8`` cells at the west end of the north band lie 185.7 to 228.9 um from
the nearest cluster (``wire32338`` at (113.0, 814.6) um, 228.9 um). ``make
patched-production-march`` passes: fault-free, 12 of 12 injected faults reported, slow
and fast SDF runs.

Resolution time of the AHB master's reset sample
------------------------------------------------

``make patched-resolution-time`` (``scripts/resolution_time.tcl``) times the paths from
``request_block``, which synthesis names ``bus_clear$_DFF_P_``, on the sign-off
extraction in func mode::

   resolution_time: func slow bus_clear$_DFF_P_ 4.573 ns to ahb_haddr[15]$_DFFE_PN0P_/D, 77 endpoints, period 8.333 ns
   resolution_time: func typ bus_clear$_DFF_P_ 5.950 ns to ahb_haddr[31]$_DFFE_PN0P_/D, 77 endpoints, period 8.333 ns
   resolution_time: func fast bus_clear$_DFF_P_ 6.722 ns to ahb_haddr[31]$_DFFE_PN0P_/D, 77 endpoints, period 8.333 ns

The script stopped with "no instance u_ahb_master.request_block" when it was first given
the RTL name. The crossing reason of ``rst_n`` into ``u_ahb_master.reset_request`` in
``signoff/barometer_1v5.toml`` now states the one-flop sample and the 4.57 ns.

Not run on this layout: the working folder's record and release runs (stopped), the
reset-edge sweep, the port-log replay, the trial top and power at the slow and fast
corners.
