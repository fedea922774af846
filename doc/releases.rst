Barometer-OST releases
======================

Each release of ``barometer`` is a commit from which ``make signoff`` rebuilds the layout
and every hand-off view. The releases are not tagged, because a clone of the landed history
carries no tags, so each one is named here by its commit. Every release was signed off
twice. The sign-off command's release run (``signoff run signoff/barometer.toml
--release``) was made in the working folder with the specification's limits beside it, and
``make signoff`` was run from a clean clone of the release commit with an empty ``HOME`` and
8 threads. The lock check applies only where the specification's limits lie beside the
clone, so the clean clones of releases 1.0 to 1.3 passed one check fewer.

.. list-table::
   :header-rows: 1
   :widths: 10 12 14 14 50

   * - Release
     - Commit
     - Release run
     - Clean clone
     - Main change
   * - 1.5
     - b1baa57
     - run 45
     - run 45 (layout and sign-off)
     - pass time-out, reset-crossing repair and snapshot check as patches of the frozen
       sources, laid out anew; a resize stage with a 73rd spare cluster after routing
   * - 1.4
     - 52d1ea3
     - run 38
     - run 40
     - spare cells, decap cells, hold-cell trim, metal-only ECO stage (trial in run 39)
   * - 1.3
     - 72cd41b
     - run 36
     - run 37
     - shared tie cells, placement density 0.7, power recovery, transition margin, fourth
       ECO round and macro output buffers
   * - 1.2
     - 412aa84
     - run 33
     - run 34
     - transition limit, wire figures fitted to the sign-off extraction, smaller clock-tree
       cells, layout rebuilt from placement
   * - 1.1
     - ba2bc22
     - run 27
     - run 28
     - diode stage for the strict antenna reading, antenna figures in the abstract
   * - 1.0
     - cb14d36
     - run 23
     - run 24
     - first handed-off layout, routed in run 12

Release 1.5
-----------

Release 1.5 is built from commit b1baa57: the frozen sources with three patches,
``eco/pass_timeout.patch``, ``eco/reset_crossings.patch`` and ``eco/snapshot_offer.patch``,
laid out anew by the same flow in ``build/barometer_1v5`` (``make patched-layout``) and
judged by ``signoff/barometer_1v5.toml`` (Barometer-OST specification, Release 1.5). It
adds the pass time-out of ``core_fault``, repairs the reset crossings X1 to X5 of the
design review, and offers a result snapshot only if the core domain had its configuration
at the load edge as well as at the offer edge. Its LEF and Liberty views are in
``views/barometer_1v5/``; its pins, outline and power grid are release 1.4's.

The patched flow ends with a stage of its own, ``5_7_mend`` (``flow/mend.tcl``,
``eco/mend_1v5.txt``), on the routed database after the diode stage. It makes the last
buffer of an input path to a tag macro a delay cell for fast-corner hold, gives a net with
eight antenna diodes a ``buf_4`` driver for the slow transition limit, and adds a 73rd
spare cluster under the west instruction-cache data macro, where three routing-repair
buffers lay beyond 150 um of every cluster (runs 44 and 45). Runs 42 and 43 laid out
earlier states of the copy.

Sign-off
~~~~~~~~

The record run and the release run in the working folder (run 45) gave::

   SIGNOFF PASS barometer_1v5: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS barometer_1v5: 31 passed; not applicable: frozen, levels, faults

Func setup is +0.155 ns at the slow corner and func hold +0.006 ns at the fast corner.
The project's own checks (utilization 51.15%, spares within 142.9 um, skew, hold share,
scan, shift IR, reset and scan simulations, views, supply-pin netlist, ECO scope, strict
antenna reading) and the production March passed on the same layout
(runs/45_release_1v5.rst).

An empty clone with an empty ``HOME`` built the layout at commit 697f78b and, pulled to
commit d23f7c7, redid the last stage onward; its final database, DEF, netlist, LEF and
six Liberty views equal the working folder's byte for byte, and its sign-off run gave
SIGNOFF PASS barometer_1v5, 30 passed (lock not applicable beside the clone). The whole
``make signoff`` from one empty clone, which rebuilds release 1.4 as well, was not run
for this release.

Release 1.4
-----------

Release 1.4 is built from commit 52d1ea3, whose flow, layout and views are those of
commit 67b0490, where the release run was made. The later commit leaves the unused spare
cells out of the delay copy that the production test's Icarus runs read (run 38). It adds spare cells and decoupling cells to the
layout, a scripted metal-only ECO stage tried on a copy of it, and takes back the setup
margin that release 1.3 gave to a hold cell. The layout was rebuilt from placement. The
RTL, floorplan, outline, macro places, pins, power grid, scan groups and chains are those
of release 1.3.

Sign-off
~~~~~~~~

The release run in the working folder (run 38) gave::

   SIGNOFF PASS barometer: 31 passed; not applicable: frozen, levels, faults

The project's own checks, ``make production-march``, ``make trial-top``, ``make
check-views``, ``make check-pg``, ``make antenna-strict``, ``make check-eco-scope`` and
``make replay-compare`` passed on the same layout. ``make signoff`` from an empty clone of
the release commit (run 40) gave the same verdict with 31 checks passed, and rebuilt the
same final database, netlist, DEF and views, byte for byte, and the same GDS apart from
its dates. Its shift setup at the slow corner reads +3.682 ns, where run 38 gave
+3.798 ns. Its other figures equal run 38's.

Changes from release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~

Spare cells
   A stage after global placement adds 72 clusters, each of a flop, two NAND and two NOR
   gates, an AOI and an OAI gate, a multiplexer, two inverters, a buffer, a delay cell and
   three tie cells (1,080 cells, 12,933 um2). Every cell lies within 139.5 um of a cluster
   against a bound of 150 um (Barometer-OST specification, Spare cells).
Decoupling cells
   657 pF of ``sg13g2_decap_8`` and ``sg13g2_decap_4`` (20,458 cells, 238,528 um2) in every
   second row around the worst drop, placed before detailed routing. The sign-off DRC is
   clean with them, so the claim that decap cells break M1.b was removed (specification,
   Decoupling).
Metal-only ECO stage
   ``flow/metal_eco.tcl`` applies a change list to the routed database by reconnecting
   spares and pins, and reroutes only what changed. Its trial on a copy of the release
   layout kept the base layers (run 39).
Hold cells and power recovery
   Each ECO round steps hold cells on setup-critical paths down while hold keeps 60 ps,
   and power recovery leaves delay cells out. The stage after the fourth round also
   upsizes the slowest drive-1 gate on paths under 50 ps on the sign-off extraction, since
   the round's estimates read one such path 0.24 ns too fast. Func setup at the slow corner
   is +0.147 ns.
Shared patch steps
   The diode and macro-output stages, the timing ECO and detailed routing share their
   fill, legalize and reroute steps (``flow/patch.tcl``), which remove only plain fill.

Figures against release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~

===================================  ====================  ====================
Figure                               1.3 (run 36)          1.4 (run 38)
===================================  ====================  ====================
standard cells (fill, decap out)     882,822 um2           895,797 um2
utilization                          50.54%                50.99%
utilization with decap               no decap              59.23%
spare cells                          none                  12,933 um2
decap cells                          none                  238,528 um2, 657 pF
func setup, slow / typ / fast        +0.068 / +1.050 /     +0.147 / +1.166 /
                                     +1.586 ns             +1.638 ns
func hold, slow / typ / fast         +0.193 / +0.095 /     +0.216 / +0.108 /
                                     +0.029 ns             +0.036 ns
shift setup, slow / typ / fast       +3.480 / +4.685 /     +3.682 / +4.789 /
                                     +5.364 ns             +5.338 ns
shift hold, slow / typ / fast        +0.193 / +0.103 /     +0.236 / +0.129 /
                                     +0.049 ns             +0.062 ns
slowest data pin, slow               1.129 ns              1.128 ns
skew, core / worst group             0.395 / 0.398 ns      0.403 / 0.430 ns
hold buffers                         0.55%                 0.55%
func power, workload window (typ)    63.98 mW              63.99 mW, of which
                                                           0.015 mW decap leakage
static IR, func (typ)                0.444%                0.466%
static IR, shift at 1.25 times       0.910% / 0.848%       0.901% / 0.830%
(typ, VDD / VSS)
===================================  ====================  ====================

Where the area went
~~~~~~~~~~~~~~~~~~~

From ``make area-report`` on the final databases of runs 36 and 38:

====================  =============  =============
Group                 1.3 (um2)      1.4 (um2)
====================  =============  =============
synthesis and scan    747,975.5      748,044.5
tie cells             6,655.2        6,655.2
repair buffers        77,850.5       77,743.4
clock tree            44,140.7       44,140.7
hold buffers          4,839.0        4,897.1
antenna diodes        1,360.8        1,382.6
spare cells           none           12,933.0
cell total            882,821.7      895,796.5
decap, apart          none           238,528.3
====================  =============  =============

Release 1.3
-----------

Release 1.3 is built from commit 72cd41b. It recovers 38,781 um2 of standard-cell area
and 0.62 mW of functional power on the frozen RTL, most of it by sharing tie cells, and
holds every data net to 1.20 ns or less at sign-off. The layout was rebuilt from placement.
The RTL, floorplan, outline, macro places, pins, power grid, scan groups and chains are
those of release 1.2.

Sign-off
~~~~~~~~

The release run in the working folder (run 36) gave::

   SIGNOFF PASS barometer: 31 passed; not applicable: frozen, levels, faults

The project's own checks, ``make production-march``, ``make trial-top``, ``make
check-views``, ``make check-pg``, ``make antenna-strict`` and ``make check-eco-scope``
passed on the same layout. ``make signoff`` in a clone (run 37), in 58 min at the release commit, gave::

   SIGNOFF PASS barometer: 30 passed; not applicable: lock, frozen, levels, faults

Every own check and the production March passed there too. The clone was made at 65fa2dd
with an empty ``HOME`` and advanced with the flow to 72cd41b, keeping its build, so it was
not started empty at the release commit. Its databases, netlists and views are
byte-identical to the working folder's, and 105 of its 106 sign-off figures are equal (the
other is a wall time).

Changes from release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~

Shared tie cells
   Release 1.2 gave each tied pin a tie cell of its own: 5,530 cells, 40,135 um2, mostly
   the ``RESET_B`` pins of flops without a reset, since the kit has no flop without a reset
   pin. After global placement, pins now share a tie cell, at most eight within a 40 um
   square (Barometer-OST specification, Tie cells). 901 tie cells serve the 5,508 tied
   pins, and 16 more hold the lockup latches' resets: 917 cells, 6,655 um2.
Placement density
   Of the 7,714 buffers that placement's first repair pass left in release 1.2, 6,044 sat
   on 797 nets of more than eight pins, 21% above the least that the fanout limit of 8
   allows, and 1,670 on nets of eight pins or fewer, most of them longer than 300 um (run
   35). The fanout comes from the frozen RTL's register-file read multiplexers and the core
   reset, so the fix is at the length. A target density of 0.7 instead of 0.6 places the
   register files and their multiplexers closer together: 217 fewer placement buffers,
   3% less wire at global route and 152 fewer clock-tree cells.
Power recovery
   ``repair_timing -recover_power`` runs once after the clock tree, with setup repaired
   right after it, so that global route and the ECO rounds still see every resized cell.
   Run 31 had done it after the ECO and lost 0.1 ns of setup at sign-off. It resized 550
   cells, and among them turned two placement buffers into delay cells
   (``sg13g2_dlygate4sd3_1``). One sits on the core reset tree, whose recovery path keeps
   1.9 ns.
Transition margin
   The ECO rounds repair and buffer data nets to 1.137 ns, 10% under the specification's
   1.263 ns, which the SDC keeps. The slowest data pin at sign-off reads 1.129 ns.
Fourth ECO round and macro outputs
   The first build of this flow missed sign-off by a port path into a tag macro 2 ps short
   of hold at the fast corner and by a macro output at 64.01 fF against 64 fF. Both stood
   already in the sign-off extraction of the third round's layout, which that round had not
   seen. A fourth round repeats the third on its own extraction, and a stage after it
   buffers each macro output above 90% of its capacitance limit (five outputs).
Area report
   ``make area-report`` (``scripts/area_by_stage.py``) counts cells and area by kind and by
   the stage that added them.

Where the area went
~~~~~~~~~~~~~~~~~~~

From ``make area-report`` on release 1.2's final database (run 33) and release 1.3's
(run 36):

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Cells
     - Release 1.2, count / um2
     - Release 1.3, count / um2
   * - logic and flops from synthesis, scan flops, lockup latches
     - 40,230 / 748,144
     - 40,230 / 747,976
   * - tie cells
     - 5,530 / 40,135
     - 917 / 6,655
   * - placement buffers (both timing-driven passes)
     - 7,729 / 62,014
     - 7,554 / 60,122
   * - port buffers and repair after them
     - 1,924 / 15,446
     - 1,935 / 15,432
   * - repair after the clock tree and at global route
     - 128 / 1,921
     - 124 / 1,963
   * - ECO buffers
     - 27 / 227
     - 31 / 334
   * - clock trees and clock gates
     - 2,253 / 47,592
     - 2,101 / 44,141
   * - hold buffers
     - 301 / 4,844
     - 297 / 4,839
   * - antenna diodes
     - 235 / 1,279
     - 250 / 1,361
   * - all standard cells
     - 58,357 / 921,603
     - 53,439 / 882,822

Tie sharing gave 33,479 um2, the clock trees 3,451 um2 and placement 1,907 um2. Power
recovery resized 550 cells, and 281 cells from synthesis end on another size than they
were given (303 in release 1.2).

Figures
~~~~~~~

Timing is the sign-off command's (run 36).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2
     - Release 1.3
   * - func setup, slow / typical / fast
     - +0.177 / +1.164 / +1.650 ns
     - +0.068 / +1.050 / +1.586 ns
   * - func hold, slow / typical / fast
     - +0.242 / +0.145 / +0.050 ns
     - +0.193 / +0.095 / +0.029 ns
   * - shift setup, slow / typical / fast
     - +3.847 / +4.849 / +5.373 ns
     - +3.480 / +4.685 / +5.364 ns
   * - shift hold, slow / typical / fast
     - +0.242 / +0.145 / +0.075 ns
     - +0.193 / +0.103 / +0.049 ns
   * - slowest data pin, slow corner, func and shift
     - 1.260 ns
     - 1.129 ns (``_44269_/C``, ``make slew-report``)
   * - slowest data pin, typical / fast
     - 0.705 / 0.450 ns
     - 0.684 / 0.448 ns
   * - clock skew, sign-off / core and worst group (``check_skew.py``)
     - 0.485 / 0.465 and 0.367 ns
     - 0.430 / 0.395 and 0.398 ns
   * - standard cells / utilization
     - 921,603 um2 / 51.88%
     - 882,822 um2 / 50.54%
   * - hold buffers
     - 0.53%
     - 0.55%
   * - power, func window (typical)
     - 64.60 mW
     - 63.98 mW
   * - static IR, func window (typical)
     - 0.441%
     - 0.444%
   * - static IR, shift at 1.25 times (typical)
     - 0.885% VDD, 0.801% VSS
     - 0.910% VDD, 0.848% VSS
   * - static IR, worst corner, func / shift at 1.25 times (slow)
     - 0.448% / 0.953%
     - 0.453% / 0.981% (``make power-corners``)
   * - routed wire length
     - 3,913,560 um
     - 3,776,978 um
   * - diodes placed by the diode stage, routes it rewrote
     - 3, 129
     - 4, 69

Four slacks fall by more than 0.05 ns, and run 36 reads each from its path:

- Func setup at all three corners: the worst path is now the input ``core_if_req`` into
  tag macro 1's ``A_WEN``. The fourth ECO round put a delay cell (``hold31941``, 0.39 ns
  at the slow corner) on the branch that this pin shares with ``A_ADDR[2]``, whose hold at
  the fast corner had missed by 2 ps. Release 1.2's worst path, engine 1's grant fan-out,
  is not the worst.
- Shift setup at the slow and typical corners: the register of ``ahb_haddr[4]`` lies
  880 um from its pin on the south edge, and its net runs through one ``sg13g2_buf_1``
  halfway that drives 157 fF, with a 1.0 ns edge at the slow corner. The path keeps
  3.48 ns.

Func hold at the typical corner is 0.0499 ns below release 1.2's, on the slice table's
``A_DIN`` as before. The transition margin costs no slack that the table shows.

Views
~~~~~

The LEF and the six Liberty views in ``views/`` were rebuilt from the new layout. In the
LEF only the antenna figures of the pins changed (the metal and cut areas of the routes
to each pin, and the gate areas behind 62 inputs); pins, outline and obstruction are
release 1.2's. In the Liberty views the pin capacitances and arcs moved with the new
placement (for example ``ahb_hready``, 3.7 fF where release 1.2 had 5.0 fF). ``make
check-views`` passes every arc within 0.7 ps of flat timing.

Release 1.2
-----------

Release 1.2 is built from commit 412aa84. It holds every data net to a transition limit of
1.263 ns in both modes, and its flow estimates wires with figures fitted to the sign-off
command's extraction. The layout was rebuilt from placement on them. The floorplan,
outline, macro places, pins, power grid, scan groups and chains are those of release 1.1.

Sign-off
~~~~~~~~

The release run in the working folder (run 33) gave the following verdict, the lock check
and the rebuilt check of the committed views included::

   SIGNOFF PASS barometer: 31 passed; not applicable: frozen, levels, faults

The working folder's build started empty on a new machine, and its views and layout picture
came out byte-identical to those committed from run 32. The project's own checks, ``make
production-march`` and ``make trial-top`` passed on the same layout.

``make signoff`` from a clean clone (run 34) ran end to end in 3 h 29 min on shared cores,
and every own check and the production March passed. It gave::

   SIGNOFF PASS barometer: 30 passed; not applicable: lock, frozen, levels, faults

Its databases, netlists and views are byte-identical to the working folder's, and its GDS is
equal apart from dates. Of the 106 sign-off figures, 105 are equal and the other is a wall
time.

Changes from release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~

Transition limit
   ``constraints/barometer_ports.sdc``, which both modes read, sets ``set_max_transition
   1.263 [current_design]``. This is the last index point of the slow tables before their
   end at 2.507 ns (Barometer-OST specification, Transition limit). Release 1.1's
   constraints had left every data net at that library default of 2.507 ns. Every repair
   step holds the nets to the new limit, and ``signoff/barometer.toml`` sets ``max_slew_ns
   = 1.263`` so that the sign-off command's electrical check requires it. The clock nets
   are held by the clock tree's own target and by the clock-pin slew limit of the sign-off
   command.

Liberty
   The stages and the own checks read the platform's standard-cell Liberty (revision
   0.1.3), which the sign-off command reads, in place of the kit's revision 0.1.4. The
   kit's revision read release 1.1's worst path 0.125 ns slower (run 29).

Fitted wire figures
   ``make rc-fit`` (``flow/rc_lengths.tcl``, ``scripts/fit_rc.py``) generates
   ``flow/rc.tcl`` from release 1.1's first routed database and the sign-off extraction of
   each corner. It fits the estimators' own lengths, per layer and via for the global route
   estimates and per micron of Steiner tree for the placement estimates, on relative errors
   (Barometer-OST specification, Parasitics in the flow). Each corner gets its figures by
   name, so the database keeps the technology LEF's layer resistances. Placement, the clock
   trees and global route read these estimates. The timing ECO rounds, the hand-off SPEF and
   the Liberty views read the sign-off command's extraction. ``make rc-compare`` measures
   the estimators.

Clock-tree cells
   The leaves of the trees are ``sg13g2_buf_4``, and the root of each of the 64 gated
   register-file trees is an ``sg13g2_buf_8``. Release 1.1 built the leaves of ``buf_8``
   and those roots of ``buf_16``. On the new constraints the trees take 44,471 um2, against
   52,376 um2 when built the old way, and the skew stays within its target (runs 30 and 32).

Repair margins
   The global route repair keeps a 10% slew and capacitance margin, where release 1.1 kept
   20%.

Own checks
   * ``scripts/check_ir_shift.py`` sets the technology LEF's layer resistances (run 30).
   * ``scripts/write_sdf.tcl`` takes an SDF path with one value. The delay-annotated
     production runs now fail on an ``SDF ERROR``, which they had let pass (run 30).
   * ``scripts/trace_macro_gate.py`` flattens the SRAM cell before it traces a strict
     antenna marker to its pin (run 32).

Synthesis did not change, because it reads no constraints and no wire figures. ``synth.v``
is byte-identical to release 1.1's (run 33).

Rebuilds
~~~~~~~~

Three rebuilds led to release 1.2. Only the third was kept.

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - Run
     - Change
     - Outcome
   * - 30
     - layout rebuilt on the transition limit and the fitted figures
     - passed the sign-off command at 52.22% utilization against the 52% target, because
       the limit took about 10,000 um2 more of repair buffers
   * - 31
     - cell sizes recovered after the timing ECO, in a scratch clone
     - 52.03% utilization and a setup miss of 0.103 ns
   * - 32
     - clock trees, found built of cells twice the size their loads need, rebuilt of
       smaller cells, and placement figures fitted on relative errors
     - 51.88% utilization, every slack positive

Run 30's stages applied the wire figures without ``-corner``, which also wrote them into the
database's layer resistances (Metal1 0). Run 32 gives each corner its figures by name
instead. Release 1.1's shift drop (0.887% and 1.067% in run 27) had been read on the
platform's layer resistances, which its flow wrote into the database. On the technology's
own resistances it reads 0.867% and 0.802% (run 30).

Weaknesses closed
~~~~~~~~~~~~~~~~~

* The transition limit. The slowest data pin at the slow corner went from 2.360 ns to
  1.260 ns in both modes (``make slew-report``, run 32).
* The layer resistances that run 30 wrote into the database, as described above.
* The utilization target, which run 30 missed and run 32 meets.
* Partly, the gap between the flow's estimates and sign-off. Release 1.1's flow read 0.5 ns
  more setup slack at global route than the sign-off command read after detailed routing.
  On one routed database its estimates were biased only a little, because the kit's
  Liberty, 0.125 ns slower than the sign-off command's, cancelled the platform's light wire
  figures. Most of the gap came from the shift-mode hold repair after global route, whose
  0.6 ns delay cell after ``core_if_req`` func mode pays for (run 29). With the sign-off
  command's Liberty and the fitted figures, the estimates carry almost no bias at the
  endpoints (global route -8 ps, placement +10 ps on release 1.1's routed database, run
  32). Their spread remains open.

Figures
~~~~~~~

Timing is the sign-off command's. Release 1.1's figures are from run 27 and release 1.2's
from run 32 unless a cell names another run. Run 33 read run 32's figures again on the
byte-identical layout.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1
     - Release 1.2
   * - func setup, slow / typical / fast
     - +0.024 / +1.118 / +1.649 ns
     - +0.177 / +1.164 / +1.650 ns
   * - func hold, slow / typical / fast
     - +0.259 / +0.149 / +0.049 ns
     - +0.242 / +0.145 / +0.050 ns
   * - shift setup, slow / typical / fast
     - +3.708 / +4.735 / +5.299 ns
     - +3.847 / +4.849 / +5.373 ns
   * - shift hold, slow / typical / fast
     - +0.259 / +0.160 / +0.089 ns
     - +0.242 / +0.145 / +0.075 ns
   * - slowest data pin, slow corner
     - 2.360 ns
     - 1.260 ns (``make slew-report``)
   * - clock skew, sign-off / core and worst group (``check_skew.py``)
     - 0.405 / 0.395 and 0.336 ns
     - 0.485 / 0.465 and 0.367 ns
   * - standard cells / utilization
     - 922,599 um2 / 51.92%
     - 921,603 um2 / 51.88%
   * - hold buffers
     - 0.71%
     - 0.53%
   * - power, func window (typical)
     - 68.12 mW
     - 64.60 mW
   * - static IR, func window (typical)
     - 0.455%
     - 0.441%
   * - static IR, shift at 1.25 times (typical, LEF resistances)
     - 0.867% VDD, 0.802% VSS (run 30)
     - 0.885% VDD, 0.801% VSS
   * - static IR, worst corner, func / shift at 1.25 times (slow)
     - 0.463% / 1.133% (run 20, platform resistances)
     - 0.448% / 0.953% (LEF resistances)
   * - scan chains
     - 876 and 875 flops
     - 876 and 875 flops
   * - diodes placed by the diode stage
     - 5
     - 3

Run 33 explains from its path each slack that is below release 1.1's. Engine 0's read-data
select, release 1.1's worst func path, is no longer the worst. The worst func path at the
slow corner is engine 1's grant fan-out to its event register, so no RTL change is proposed
for the select.

Views
~~~~~

The LEF and the six Liberty views in ``views/`` were rebuilt from the new layout. The LEF
differs from release 1.1's in its antenna figures only, which moved with the routing. You
can see the difference with ``git diff ba2bc22 412aa84 -- views/barometer.lef``. The
figures that moved for the chip are given in the Barometer-OST integration notes.

Release 1.1
-----------

Release 1.1 is built from commit ba2bc22. It adds a diode stage and antenna figures in the
abstract to the layout of release 1.0.

Sign-off
~~~~~~~~

The release run in the working folder (run 27) gave the following verdict, the lock check
and the rebuilt check of the new views included::

   SIGNOFF PASS barometer: 31 passed; not applicable: frozen, levels, faults

The project's own checks, now with the strict antenna reading and the scope check of the
diode stage, and ``make production-march`` passed on the same layout.

``make signoff`` from a clean clone (run 28) ran end to end in 2 h 37 min, and every own
check and the production March passed. It gave::

   SIGNOFF PASS barometer: 30 passed; not applicable: lock, frozen, levels, faults

Its databases, netlists and views are byte-identical to the working folder's, its GDS is
equal apart from dates, and its LEF and Liberty views are equal to the committed ones. Of
the 106 sign-off figures, 105 are equal and the other is a wall time.

Changes from release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~

Diode stage
   The diode stage (``make diodes``, ``flow/diodes.tcl``) runs after the third timing ECO
   round. It reads the routed layout with the strict copy of the kit's antenna deck, traces
   each flagged gate to its sink pin (``scripts/antenna_sinks.py``), places one
   ``sg13g2_antennanp`` beside the pin and reroutes only that net. In the strict reading, a
   gate counts as protected at a metal level only where a diffusion joins its net by that
   level. The flow's own checker had passed five gates of release 1.0, because it leaves out
   the SRAMs' wiring between their pins and their gates (Barometer-OST specification,
   Antennas). On this layout the stage placed five diodes, and the strict reading of the
   final GDS finds no gate over the limit.

Own checks
   ``make antenna-strict`` is one of the own checks of ``make signoff``. ``make
   check-eco-scope`` holds the diode stage to its scope, so that no cell moves and no net's
   pins change but those of the diodes. The detailed router also rewrote short pieces of
   104 other nets, which it does on every incremental run (run 27).

Antenna figures in the abstract
   Every signal pin of the abstract carries the gate area, diffusion area and partial metal
   and cut areas of the block's side of its net (``flow/lef_antenna.py``).
   ``scripts/check_lef.py`` fails on a pin without them, as shown on the abstract of
   release 1.0. The trial top runs the router's antenna check on the abstract (0
   violations, run 27). The block
   still places no diode at its inputs, because its figures cannot tell how the chip's
   wiring joins the pin, so the chip must place one beside each block input (Barometer-OST
   integration notes, Antennas).

Views
   The LEF and the six Liberty views were rebuilt from the new layout and committed. The
   LEF differs from release 1.0's by the antenna statements only, and no slack of any mode
   or corner moved by more than 0.52 ps (run 27).

Both known weaknesses on antennas were closed by these changes. The other weaknesses stayed
open.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0
     - Release 1.1
   * - gates over 200 in the strict antenna reading
     - 5, from 200.7 to 254.9 (run 24)
     - 0 (run 27)
   * - diodes placed by the diode stage
     - none
     - 5 (run 27)
   * - signal pins of the abstract with antenna figures
     - none
     - every one (run 27)
   * - ``make signoff`` from a clean clone
     - 3 h 12 min (run 24)
     - 2 h 37 min (run 28)

Release 1.0
-----------

Release 1.0 is built from commit cb14d36. It is the first handed-off layout. The RTL was
frozen, and the die fixed at 2,176 x 1,360 um (2,959,360 um2, the outline goal of the
specification's limits). Run 12 took the frozen RTL to a routed GDS with three rounds of a
timing ECO on the sign-off command's own parasitics, and release 1.0 handed off that
layout.

Sign-off
~~~~~~~~

The release run in the working folder (run 23) gave the following verdict, the die-area
goal and the rebuilt check of the committed views included::

   SIGNOFF PASS barometer: 31 passed; not applicable: frozen, levels, faults

The project's own checks and ``make production-march`` passed on the same layout (runs 22
and 23).

``make signoff`` from a clean clone (run 24) ran end to end in 3 h 12 min, and every own
check and the production March passed. It gave::

   SIGNOFF PASS barometer: 30 passed; not applicable: lock, frozen, levels, faults

Its layout, netlists and views are byte-identical to a rebuild in the working folder, whose
sign-off run passed the lock check too, and its GDS is equal apart from dates. Its LEF and
Liberty views are byte-identical to those committed at the release commit, and its layout
picture to the one drawn from run 12's layout.

Weaknesses closed
~~~~~~~~~~~~~~~~~

* The bench's random traffic no longer depends on the order in which the simulator wakes
  processes. Each stream has its own generator, and the RTL and both netlists give equal
  port logs of 198,261 lines (``+test=random +seed=7``, run 17).
* The four mutants that the bench cannot catch were each simulated on a mutated copy, with
  no difference at any port in the twelve runs. They were proved equal to the design at
  their ports under the design's own conditions, in 9 of 9 proofs (run 18). Some of those
  conditions are assumed on neighbouring modules and shown only by simulation there (the
  bus master's beat order for survivor 0 and the spacing of ring commands for survivor 1).
