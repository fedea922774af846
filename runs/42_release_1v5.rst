Run 42: release 1.5, the patched sources laid out anew
======================================================

Release 1.5 is the frozen sources with ``eco/pass_timeout.patch`` (the pass time-out) and
``eco/reset_crossings.patch`` (the reset crossings of the ring, the caches and the AHB
master). The reset repair adds flops and moves resets, which spare cells do not serve, so
``make patched-layout JOBS=8`` ran the whole flow on the patched copy in
``build/barometer_1v5``. Release 1.4 was rebuilt beside it on this machine (``make gds
views``): its LEF and six Liberty views equal the committed ones byte for byte.

Bench and mutants
-----------------

The directed tests fail on the time-out-only RTL and pass on the repaired RTL:

==========================================  ==============  ==========  =================
test (run)                                  sweep           before      after
==========================================  ==============  ==========  =================
ring reset after a frame (resets)           32 steps,       4 fail      20 of 32 frames
                                            0 to 118 ns                 delivered whole
core reset before a capture (resets)        96 steps,       16 fail     pass, bit 5 reads
                                            0 to 159 ns                 0 in 48
frames after a long ring reset (resets)     edges 5 to 9    5 fail      pass
frames after a ring reset release (ring)    84 steps,       12 fail     zeros to edge 5,
                                            edges 1 to 14               snapshot from 6
core reset with a stalled bus (resets)      120 and 1,600   passes      pass
                                            wait states
==========================================  ==============  ==========  =================

The last test came from a mutant. The first repair cleared a cache's bus request whenever
the master's request block was high outside the cache's bus state. The mutant run on the
patched RTL (coverage 99.5% of lines and 98.8% of branches, mutants 26 of 30 and 18 of 20)
left that condition's constant mutant alive, and the case behind it was a real hang: a
cache that came back from a short reset and missed while the master still waited for a
stalled phase cleared its own request and waited for ever. The condition became the
invalidation state, which the reset holds, and the test kills both that mutant and the
earlier condition (``state != STATE_BUS``, ``state != STATE_RUN``) and the clear removed.
The whole bench then takes 14.1 s of simulation.

Layout attempts
---------------

========  ==============================================  ==========================================
attempt   stopped at                                      cause and fix
========  ==============================================  ==========================================
1         first timing ECO round, on purpose              the bus-clear hang above; RTL changed
2         global route: ``GRT-0116`` after 100            one gcell beside the data port's pins,
          iterations                                      Metal4 capacity 17, usage 18; the north
                                                          pin band keeps 5% of Metal4 instead of
                                                          15% (``flow/route_patched.tcl``)
3         global route: setup -1.290 ns, over the         legalizing the repair (largest move
          -0.3 ns limit                                   86.9 um) took +0.017 to -1.290 ns on an
                                                          engine path to the instruction cache's
                                                          tag macros; a second repair after
                                                          legalizing (trial: +0.091 ns)
4         complete                                        see below
========  ==============================================  ==========================================

The trial of attempt 3's fix ran the same stage on the same database with the extra steps
and printed::

   diag: after setup repair 0.2005995426547143
   diag: after hold repair 0.01735855952555284
   diag: after legalization -1.2896208910228364
   diag: after second repair 0.0910462842000049 hold 0.0801021494029387

Both settings apply to the patched layout alone, through ``ROUTE_SETTINGS``, so release
1.4 routes as before.

Result
------

Attempt 4 passed global route at +0.091 ns setup and +0.080 ns hold, routed, and went
through the four timing ECO rounds and the diode stage. ``signoff run
signoff/barometer_1v5.toml --record -j 8`` on the final layout (the record's first run
for this configuration, so ``record`` wrote its 17 figures and compared none)::

   PASS  slack        42 of 42 items passed, 205 s
   PASS  gatesim      24 of 24 items passed, 1547 s
   PASS  mutants      2 of 2 items passed, 1826 s
   PASS  drc          3 of 3 items passed, 2264 s
   SIGNOFF PASS barometer_1v5: 30 passed; not applicable: frozen, levels, faults, record

================================  ======================  ======================
figure                            release 1.4 (run 38)    release 1.5 (run 42)
================================  ======================  ======================
func setup, slow / typ / fast     +0.147 / +1.166 /       +0.127 / +1.113 /
                                  +1.638 ns               +1.621 ns
func hold, slow / typ / fast      +0.216 / +0.108 /       +0.238 / +0.137 /
                                  +0.036 ns               +0.049 ns
shift setup, slow                 +3.682 ns (run 40)      +3.817 ns
cells after synthesis             46,204                  45,949
cell area                         895,796 um2             896,827 um2
utilization, decap left out       50.99%                  51.03%
power, func window (typical)      63.99 mW                64.02 mW
static IR, func (typical)         0.466%                  0.440% VDD
spare clusters                    72                      71
================================  ======================  ======================

Own checks on the layout: utilization, skew (0.381 ns core, 0.338 ns worst shift group),
hold share (0.44%), scan (37.3% largest group, chains of 877 and 876 flops), shift IR
(0.910% at 1.25 times), the reset and scan simulations, ``check_lef``, ``check_views``
(0.9 ps worst arc), ``check_pg``, ``check_eco_scope`` and the strict antenna reading (0
markers) pass. ``check-spares`` fails: ``wire32076``, a ``buf_8`` that the routing repair
placed at (112.1, 814.6) um, lies 228.2 um from the nearest of the 71 clusters, against
150 um. The spare stage places clusters from the placed cells, before routing adds
buffers. It stands in ``signoff/pending``. ``make patched-production-march`` passed its
fault-free run, reported 12 of 12 injected faults, and passed the slow and fast SDF runs
(0 SDF messages).

The release run, ``signoff run signoff/barometer_1v5.toml --release -j 10``, then gave::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS barometer_1v5: 31 passed; not applicable: frozen, levels, faults

Not run on release 1.5: the port-log replay, the trial top,
power and IR at the slow and fast corners, and ``make signoff`` from an empty clone.
CI (``.ci/run``) passed in a fresh clone
with an empty ``HOME`` at commit f57255d in about 25 minutes, including the patched
copy's bench, coverage, mutants (26 of 30, 19 of 20), unit benches, placement and early
constraint checks.

Reset edges on the final netlists
---------------------------------

Findings X2 and X5 need a reset that falls in the last few hundred ps before an edge, which
zero-delay simulation cannot show. ``tests/gate/reset_edge_tb.sv`` (``make
reset-edge-slow``, ``reset-edge-fast`` and ``reset-edge-zero``, with the parts ``store``,
``refill`` and ``ring``, on any ``BUILD_DIR``) runs the final netlist in Icarus with the
production March's SDF cell delays. It bisects to 2 ps where the outcome changes and
sweeps the fall of ``rst_n`` around the edge at which the master starts a byte store or a
refill, after a transfer that differs in every field, and the fall of ``ring_rst_n``
around the core's take edge of a table write whose 44 command bits all change. Icarus runs
no timing checks, so a flop that samples a changing input keeps the old or the new value
and a torn load shows as such.

=====================  ======================================  ======================================
part                   release 1.4, slow / fast                release 1.5, slow / fast
=====================  ======================================  ======================================
store                  FAIL 106 / 77: 23 / 15 torn phases,     PASS / PASS (62 / 64 points)
                       the rest unknown ``haddr`` bits
refill                 FAIL 131 / 112: 23 / 16 torn phases,    PASS / PASS (62 / 64 points, rule
                                                                        of the interface)
                       13 carrying the previous ``hwrite``
ring                   FAIL 35 / 21 torn table commands        PASS / PASS, 39 of 39 writes taken
=====================  ======================================  ======================================

On release 1.4 the torn phases lie from 1,520 to about 1,200 ps before the edge at the
slow corner and from 430 to 310 ps at the fast one, for example ``htrans 10 haddr
Xa962d1b hwrite 0 hsize 000 hburst 000 hprot 0011`` against the refill ``0a962d18``, word,
INCR, cacheable; 13 torn refills kept ``hwrite`` 1, a byte store to a mixed address. The
torn table commands carried command 00 with new macro, entry and data, which the
scheduler ignores, so they were caught on the command flops, not on the table. The
bench's first rule also failed release 1.5's refill on a second beat that starts on the
second edge after the fall (30 and 31 points). The interface allows that beat on the
first two edges, so the rule now follows the interface, and the refill part was run again
on release 1.5 at both corners. Release 1.4's figures are those of the first rule; its
torn phases fail under both.

The delays are cell delays only (no wire delays), the flop models have no setup or hold
window, and metastability is not modelled. Only the data port runs, without wait states
or ERROR responses, and the ring part covers table writes after a read only.
