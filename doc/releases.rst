Barometer-OST releases
======================

Each release of ``barometer`` is a commit from which ``make signoff`` rebuilds the layout
and every hand-off view. The releases are not tagged, because a clone of the landed history
carries no tags, so each one is named here by its commit. Every release was signed off
twice. The sign-off command's release run (``signoff run signoff/barometer.toml
--release``) was made in the working folder with the specification's limits beside it, and
``make signoff`` was run from a clean clone of the release commit with an empty ``HOME`` and
8 threads. The lock check does not apply outside the working folder, so the clean clone
passes one check fewer.

.. list-table::
   :header-rows: 1
   :widths: 10 12 14 14 50

   * - Release
     - Commit
     - Release run
     - Clean clone
     - Main change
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
