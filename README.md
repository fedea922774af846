# Barometer-OST

Barometer-OST is the L1 storage block of a lockstep core pair, with an online self-test
of every memory it holds. The flat block `barometer` contains the 4 KB two-way
instruction and data caches (data in four 512x32 macros, tags in four 256x16 macros),
both 32x32 integer register files in flops, and two March engines that run a transparent
March C- on 16-word slices in the cycles that the cores leave idle. A scheduler walks a
slice table in a 256x32 macro and keeps each slice's predicted signature and status in
two more. The same engines run a destructive March C- for production test. The block is
built in IHP SG13G2 for 120 MHz, with staggered-clock scan in three groups.

![Routed layout](runs/barometer_final.png)

The picture (drawn by `flow/picture.py` at 3 um a pixel, fill cells left out) shows the
routed layout that this commit's flow builds, the release 1.2 candidate (run 30), which is
not handed off: the instruction cache's four macros in the north-west corner,
the data cache's in the north-east corner, the three scheduler macros along the south
edge, and the flops coloured by scan group (blue 0, red 1, green 2).

## Status

The RTL is frozen, and the die is fixed at 2,176 x 1,360 um (2,959,360 um2, the outline
goal of the specification's limits). Run 12 took the frozen RTL to a routed GDS with three
rounds of a timing ECO on the sign-off command's own parasitics. Release 1.0 (commit
cb14d36) handed off that layout after its release run (run 23) and a `make signoff` from a
clean clone (run 24) both gave **SIGNOFF PASS**.

Release 1.1 (commit ba2bc22) is an ECO on that layout. A diode stage after the third
timing ECO round places a diode at each gate that a strict reading of the kit's antenna
deck flags (five gates), and the abstract carries antenna figures on every signal pin.
The RTL, constraints, outline and timing targets are those of release 1.0. Its release run
in the working folder gave **SIGNOFF PASS**, and every own check and the production March
passed (run 27). `make signoff` from a clean clone of the release commit gave **SIGNOFF
PASS** too and rebuilt the layout byte for byte (run 28).

Release 1.2 is not made. This commit's flow holds every net to a transition limit of
1.263 ns in both modes, reads the sign-off command's standard-cell Liberty in every stage,
and applies wire figures fitted to the sign-off extraction (run 29). It rebuilt the layout
from placement (run 30): the sign-off command gave **SIGNOFF PASS** on it, and every own
check and the production March passed but one. The routed standard cells take
931,428 um2, so the utilization is **52.22% against the 52% target** (`make
check-utilization` fails). The transition limit and the fitted wire figures took
10,251 um2 more of repair buffers, and the area that this release may recover does not
make up for it: a second rebuild with placement figures fitted on relative errors, a
smaller repair margin and a stage that recovers cell sizes reached 52.03% and lost its
setup slack (-0.103 ns), and was not kept in the flow (run 31).
**Release 1.1 (commit ba2bc22) therefore stays the handed-off layout**, with its views in
that commit; `views/` and `runs/signoff.csv` at this commit are the candidate's.

Open:

- The candidate misses the utilization target by 0.22 points (`signoff/pending`,
  `own:utilization`). Sharing the tie cells or recovering repair buffers would close it,
  and neither is in this release.
- The global route estimates agree with the sign-off extraction at the endpoints on
  average (8 and 10 ps on two routed databases), but the worst slack read on them is
  0.17 ns under and 0.27 ns over sign-off's, not within the 0.1 ns aimed at (runs 29
  and 30).
- No `make signoff` from a clean clone was run on this commit, since it is no release.
- The placement figures read 0.14 ns pessimistic at the endpoints on average; fitted on
  relative errors they read 0.010 ns optimistic (run 31). That fit, and applying the figures
  with a corner so that the database keeps the technology's resistances, are in
  `runs/31_rebuild_trial.patch` for the next rebuild, not in this flow.

## Release 1.2 candidate

What changed from release 1.1, and why:

- **Transition limit.** `constraints/barometer_ports.sdc`, which both modes read, sets
  `set_max_transition 1.263 [current_design]`, the slow tables' last index point before
  their 2.507 ns end (the specification, Transition limit). Every repair step holds the
  nets to it, and `signoff/barometer.toml` sets `max_slew_ns = 1.263` so that the
  sign-off command's electrical check requires it. The slowest data pin at the slow
  corner went from 2.360 ns to 1.101 ns in both modes (`make slew-report`, run 30).
- **The sign-off command's Liberty.** The stages and the own checks read the platform's
  standard-cell Liberty (revision 0.1.3), which the sign-off command reads, in place of
  the kit's revision 0.1.4, which read release 1.1's worst path 0.125 ns slower (run 29).
- **Fitted wire figures.** `flow/rc.tcl` is generated by `make rc-fit`
  (`flow/rc_lengths.tcl`, `scripts/fit_rc.py`) from release 1.1's first routed database
  and the sign-off extraction of each corner. It fits the estimators' own lengths: global
  route estimates per layer and via, placement estimates per micron of Steiner tree
  (the specification, Parasitics in the flow). `make rc-compare` measures them.
- **Own checks.** `scripts/check_ir_shift.py` sets the technology LEF's layer
  resistances, since the flow's figures overwrite them in the database (release 1.1's
  shift drop read 0.887% and 1.067% on the platform's figures, 0.867% and 0.802% on the
  LEF's, run 30). `scripts/write_sdf.tcl` takes an SDF path with one value, and the
  delay-annotated production runs fail on an `SDF ERROR`, which they had let pass
  (run 30).

Figures of the candidate against release 1.1 (runs 27 and 30, the sign-off command's
timing). The candidate was built from the flow of commit 03e9060, which later commits
leave as it is; their changes to the own checks do not touch the layout:

| figure | release 1.1 | candidate |
|---|---|---|
| func setup, slow / typical / fast | +0.024 / +1.118 / +1.649 ns | +0.149 / +1.116 / +1.632 ns |
| func hold, slow / typical / fast | +0.259 / +0.149 / +0.049 ns | +0.182 / +0.110 / +0.047 ns |
| shift setup, slow | +3.708 ns | +3.721 ns |
| shift hold, slow / typical / fast | +0.259 / +0.160 / +0.089 ns | +0.252 / +0.151 / +0.076 ns |
| slowest data pin, slow corner | 2.360 ns | 1.101 ns |
| clock skew (sign-off) / core and worst group (`check_skew.py`) | 0.405 / 0.395 and 0.336 ns | 0.345 / 0.338 and 0.272 ns |
| standard cells / utilization | 922,599 um2 / 51.92% | 931,428 um2 / **52.22%** |
| hold buffers | 0.71% | 0.40% |
| power, func window (typical) | 68.12 mW | 68.41 mW |
| static IR, func window (typical) | 0.455% | 0.458% |
| static IR, shift, at 1.25 times (typical, LEF resistances) | 0.867% VDD, 0.802% VSS | 0.886% VDD, 0.816% VSS |
| static IR, worst corner: func / shift at 1.25 times (slow) | 0.463% / 1.133% (run 20, platform resistances) | 0.466% / 0.955% (LEF resistances) |
| scan chains | 876 and 875 flops | 876 and 875 flops |
| diodes placed by the diode stage | 5 | 3 |

Run 30 explains each slack below release 1.1's from its path. Engine 0's read-data select,
release 1.1's worst path, now has +0.238 ns; the worst func path is engine 1's grant
fan-out to its event register. Releases 1.0 and 1.1 stay buildable: `make signoff` in a
clone of cb14d36 or ba2bc22 rebuilds each one (runs 24 and 28).

## Release 1.1

The release commit is ba2bc22. `signoff run signoff/barometer.toml --release` in the
working folder, with the specification's limits beside it, gave **SIGNOFF PASS
barometer: 31 passed; not applicable: frozen, levels, faults** on that commit (run 27), the
lock check and the rebuilt check of the new views included. The project's own checks,
now with the strict antenna reading and the scope check of the diode stage, and `make
production-march` passed on the same layout (run 27). `make signoff` from a clean clone
of the release commit, with an empty `HOME` and 8 threads, ran end to end in 2 h 37 min
and gave **SIGNOFF PASS barometer: 30 passed; not applicable: lock, frozen, levels,
faults**, the lock check not being applicable outside the working folder, and every own
check and the production March passed (run 28, `runs/28_clean_release_1v1.rst`). Its
databases, netlists and views are byte-identical to the working folder's, its GDS equal
apart from dates, its LEF and Liberty views equal to the committed ones, and 105 of the
106 sign-off figures are equal (the other is a wall time).

What changed from release 1.0, and why:

- The diode stage (`make diodes`, `flow/diodes.tcl`) runs after the third timing ECO
  round. It reads the routed layout with the strict copy of the kit's antenna deck, traces
  each flagged gate to its sink pin (`scripts/antenna_sinks.py`), places one
  `sg13g2_antennanp` beside the pin and reroutes only that net. The flow's own checker
  passed the five gates of release 1.0 because it leaves out the SRAMs' wiring between
  their pins and their gates (the specification, Antennas). On this layout the stage placed
  five diodes, and the strict reading of the final GDS finds no gate over the limit.
- `make antenna-strict` is one of the own checks of `make signoff`, and `make
  check-eco-scope` holds the stage to its scope: no cell moved, and no net's pins changed
  but those of the diodes. The detailed router also rewrote short pieces of 104 other
  nets, which it does on every incremental run (run 27).
- Every signal pin of the abstract carries the gate area, diffusion area and partial
  metal and cut areas of the block's side of its net (`flow/lef_antenna.py`).
  `scripts/check_lef.py` fails on a pin without them (shown on the abstract of release
  1.0), and the trial top runs the router's antenna check on the abstract (0 violations).
  The block still places no diode at its inputs, so the chip places one beside each
  block input (`doc/integration.rst`, Antennas).
- The LEF and the six Liberty views were rebuilt from the new layout and committed. The
  LEF differs from release 1.0's by the antenna statements only, and no slack of any mode
  or corner moved by more than 0.52 ps (run 27).

The two known weaknesses on antennas are closed. The others stay open.

Release 1.0 and 1.1 are not tagged. A clone of the landed history carries no tags, so the
release commits are the ones named here: cb14d36 for release 1.0 and ba2bc22 for release
1.1.

The hand-off, written by `make views` into `build/barometer/views/` from the layout of
release 1.1 (`doc/integration.rst`, Hand-off views, says what each was made from):

| view | file | made from |
|---|---|---|
| layout | `barometer.gds` | the final database, with the kit's cells and SRAM macros merged in |
| abstract | `barometer.lef` (also `views/`) | the final database; supply pins on TopMetal1, Metal1 to Metal5 blocked, TopMetal2 free; antenna figures on every signal pin |
| netlist | `barometer.v`, `barometer_pg.v` | the final database, without and with supply pins |
| parasitics | `barometer_{slow,typ,fast}.spef` | the sign-off command's extraction |
| timing | `barometer_{func,shift}_{slow,typ,fast}.lib` (also `views/`) | each corner's SPEF and each mode's SDC, one session each |
| constraints | `barometer_{func,shift}.sdc` | the constraints as the layout was timed |
| production test | `tests/cases/production_march.txt` | the ring frames that `make production-march` sends |

## Release 1.0

The release commit is cb14d36. `signoff run signoff/barometer.toml --release` in the
working folder, with the specification's limits beside it, gave **SIGNOFF PASS
barometer: 31 passed; not applicable: frozen, levels, faults** on that commit (run 23,
`runs/23_release.rst`), the die-area goal and the rebuilt check of the committed views
included. The project's own checks and `make production-march` passed on the same layout
(runs 22 and 23). `make signoff` from a clean clone of the release commit, with an empty
`HOME` and 8 threads, ran end to end in 3 h 12 min and gave **SIGNOFF PASS barometer: 30
passed; not applicable: lock, frozen, levels, faults**, the lock check not being
applicable outside the working folder; every own check and the production March passed
(run 24, `runs/24_clean_release_signoff.rst`). Its layout, netlists and views are
byte-identical to a rebuild in the working folder, whose sign-off run passed the lock check
too, its GDS equal apart from dates; its LEF and Liberty views are byte-identical to the
committed ones at that commit, and its layout picture to the one drawn from run 12's layout.
Release 1.0 stays buildable from its commit.

## Results

The figures of release 1.1, the handed-off layout (the candidate's are under Release 1.2
candidate). The known weaknesses that stay open are the last eleven in the
list below the table.

| target | limit | measured | run |
|---|---|---|---|
| bench, twelve runs on the RTL | pass | pass | run 27 (bench) |
| same traffic on the RTL and both netlists, port logs | equal | equal, 198,261 lines (`+test=random +seed=7`) | run 17, `make replay-compare` |
| full test pass at a quarter of cycles idle | 600,000 cycles | 205,068 cycles | run 27, bench `+test=workload` |
| idle cycles per word | 14 | 14 | run 27, bench `+test=workload` |
| mutants caught, all modules / control logic | 26 of 30 / 14 of 20 | 27 / 19 | run 27 (mutants) |
| surviving mutants equal to the design at their ports | proved | 9 of 9 proofs | run 18, `make formal` |
| RTL coverage, lines / branches | 90% / 90% | 99.5% / 98.8% | run 27 (coverage) |
| bench on the synthesized and final netlists, four starts | pass | pass, 24 of 24 | run 27 (gatesim) |
| netlists equal to synthesis and RTL (equiv, rtl) | pass | pass | run 27 |
| crossings, structure, size | pass | pass | run 27 |
| protocol models | no error or deadlock, 5 minutes each | pass, 123 s and 29 s | `make model` (earlier machine) |
| cells after synthesis, ENGINES = 2, buffers aside | 62,000 (twice the planned 31,000) | 40,261 (46,204 with buffers, 57,801 routed) | run 19, `size_by_unit.py` |
| macro area | at least 579,800 um2 | 579,854 um2 | run 27 (goals) |
| die area | 2,959,000 to 2,960,000 um2 | 2,959,360 um2 | run 27 (goals) |
| utilization, cells and macros over the core | 52% | 51.92% | run 27, `check_utilization.py` |
| routed setup, func, slow / typical / fast | 0 | +0.024 / +1.118 / +1.649 ns | run 27 (slack) |
| routed hold, func, slow / typical / fast | 0 | +0.259 / +0.149 / +0.049 ns | run 27 (slack) |
| routed setup, shift, slow | 0 | +3.708 ns | run 27 (slack) |
| routed hold, shift, slow / typical / fast | 0 | +0.259 / +0.160 / +0.089 ns | run 27 (slack) |
| slew, capacitance, fanout, port buffers | none over | none over | run 27 (electrical) |
| clock skew at the registers (sign-off) | 0.6 ns | 0.405 ns | run 27 (clocks) |
| skew per domain and shift group | 0.6 ns | 0.395 ns core, 0.336 ns worst group | run 27, `check_skew.py` |
| largest scan group share | 40% | 37.2% (group 2) | run 16, `check_scan.py` (no flop changed in run 27) |
| scan chains balanced | within 2% | 876 and 875 flops | run 27, `check_scan.py` |
| scan shift through every chain, final netlist | pass | pass, 0 wrong bits | run 27, `tests/gate/scan_tb.sv` |
| no control output unknown after reset (Icarus, four states) | pass | pass | run 27, `tests/gate/reset_tb.v` |
| hold buffers, share of cell area | 8% | 0.71% | run 27, `check_holdshare.py` |
| power, func workload window (typical) | none | 68.12 mW | run 27 (power) |
| static IR drop, func workload window, worst corner | 1.6% at the peak | 0.463% (VDD, slow); 0.455% at typical | runs 20 and 27 (ir) |
| static IR drop, shift mode, alternating pattern, worst corner | 1.6% at the peak | 1.133% (VSS, slow); 1.067% at typical | runs 20 and 27, `check_ir_shift.py` |
| routing rules, antennas, grid, placement, macros | clean | pass | run 27 |
| LVS | clean | pass | run 27 (lvs) |
| DRC (kit deck) | clean | pass | run 27 (drc) |
| hand-off views: timing views against flat timing | 5 ps | 0.7 ps worst, every arc | run 27, `make check-views` |
| committed LEF and Liberty views equal to the rebuilt ones | 1% | pass, 7 of 7 | run 27 (rebuilt) |
| abstract routed in a trial top, every signal pin | no violation or open | 0 violations, 533 of 533 pins, grid on all 85 supply pins | runs 25 and 27, `make trial-top` |
| antenna figures on every signal pin of the abstract | present | 533 of 533 (246 gate areas, 287 diffusion areas) | run 27, `check_lef.py` |
| router's antenna check on the trial top with the abstract | no violation | 0 nets, 246 of 246 block inputs read as gates | run 27, `make trial-top` |
| production March C- on the final netlist, 13 memories | pass; each injected fault reported | pass; 12 of 12 faults; slow and fast SDF runs pass | run 27, `make production-march` |
| `make signoff` from a clean clone of the release commit | SIGNOFF PASS | SIGNOFF PASS, 2 h 37 min; layout byte-identical to the working folder's | run 28 |
| netlist with supply pins against the netlist that LVS reads | equal, every supply pin on its rail | equal; 371,875 supply pins on their rails | run 27, `make check-pg` |
| antennas, strict reading of the kit's deck (an own check) | no gate over 200 | pass, 0 markers (release 1.0: 5 gates, 200.7 to 254.9) | run 27, `make antenna-strict` |
| diode stage within its scope | no cell moved, no net's pins changed but the diodes' | pass; 5 diodes, 5 nets rerouted | run 27, `make check-eco-scope` |

Figures come from commit ba2bc22 (the release run of release 1.1, run 27) and from the
runs that the table names, which are records in `runs/`. Run 27 measures the layout of
release 1.1, which is run 12's (`runs/12_eco_signoff.rst`, RTL of commit 982e66e) with
five diodes, and run 28 rebuilt it from a clean clone of ba2bc22. The rows that name an
earlier run measure run 12's layout: run 16 ran on commit e9a569a, runs 17 to 22 on the
sources that commits f53cb3b to 63895ab landed, and run 25 on the commit that added the
trial top. Timing is the sign-off command's, with its own extraction, propagated clocks,
5% derate and 0.25 ns setup uncertainty.
Power and IR figures rest on the kit's SRAM Liberty views, and the SRAMs' fast view is at
-55 C where the corner is at -40 C.

Known weaknesses, and what became of the earlier ones:

- Closed: the bench's random traffic no longer depends on the order in which the
  simulator wakes processes. Each stream has its own generator, and the RTL and both
  netlists give equal port logs (run 17).
- Closed: the four mutants that the bench cannot catch were each simulated on a mutated
  copy (no difference at any port in the twelve runs) and proved equal to the design at
  their ports under the design's own conditions (run 18). Some of those conditions are
  assumed on neighbouring modules and shown only by simulation there: the bus master's
  beat order for survivor 0 and the spacing of ring commands for survivor 1.
- Closed in release 1.1: a strict reading of the kit's antenna deck, in which a gate
  counts as protected at a metal level only where a diffusion joins its net by that
  level, flagged five gates of release 1.0 (200.7 to 254.9 against 200, run 24). The
  diode stage now places a diode beside each gate that the reading flags, and the
  reading of the final GDS is an own check that passes (run 27).
- Closed in release 1.1: the abstract carried no antenna areas. Every signal pin now has
  its gate, diffusion and partial metal and cut areas, and the trial top's antenna check
  reads them (run 27). The chip must still place a diode beside each block input, since
  the block's figures cannot tell how the chip's wiring joins the pin.
- The power window is chosen by its content (every engine mid-slice, a refill stalled on
  the bus), not as the busiest 400 ns of the workload, so its figure follows the random
  draw. The replayable traffic moved it from 70.39 to 68.12 mW, because in the new draw
  the fetch port waits behind the stalled refill.
- Changed in the release 1.2 candidate: release 1.1's flow read 0.5 ns more setup slack
  at global route than the sign-off command read after detailed routing. On one routed
  database its estimates were biased only a little, because the kit's Liberty, 0.125 ns
  slower than the sign-off command's, cancelled the platform's light wire figures; most
  of the gap came from the shift-mode hold repair after global route, whose 0.6 ns delay
  cell after `core_if_req` func mode pays for (run 29). The flow now reads the sign-off
  command's Liberty and fitted wire figures, and its global route estimates carry no bias
  at the endpoints. Their spread of 0.16 to 0.20 ns remains, so their worst slack still
  differs from sign-off's by 0.17 to 0.27 ns (runs 29 and 30). The timing ECO reads the
  sign-off command's parasitics, as do the hand-off SPEF and Liberty views. The
  shift-mode hold repair still sees no func path.
- The flow's own extraction (the platform's rules, in the detailed-route report and
  `final.spef`, which the skew and shift drop checks read) is not matched to the sign-off
  command's: on the candidate's routed database it read +0.16 ns where sign-off read
  -0.189 ns.
- The single-corner stages apply the wire figures without `-corner`, which also writes
  them into the database's layer resistances (Metal1 0 in the candidate). The sign-off
  command and `check_ir_shift.py` set the technology's own resistances before they use
  them, but any other reader of the database would take the fitted figures (run 30).
- The timing ECO's rounds 1 and 2 repair setup to 0.05 ns and leave the nets over a
  limit to round 3, because with buffering and 0.2 ns in round 1 the resizer stopped in
  round 2 on a global route that it could not walk (RSZ-0074). The cause inside the tool
  was not found (runs 15 and 16).
- The production March runs with injected faults are two-state (Verilator, cell models
  from the Liberty), because the bench's fault models do not compile in Icarus. The
  delay-annotated runs check no setup or hold and leave wire delays out (run 22).
- The abstract's obstruction reaches the outline around each pin, so a router joins the
  south pins edge to edge only. The trial top's joins were clean in the kit's DRC, but a
  tool that needs an overlap would read them as open (run 25).
- The detailed router rewrites short pieces of other nets whenever it runs on a routed
  database: on reading one it finds a few hundred violations of its own in routes that
  it wrote without any, and it repairs them wherever they are. The diode stage therefore
  changed the routes of 104 nets besides its five (run 27), and the scope check holds
  the cells and each net's pins rather than the routes.

- Release 1.1's constraints leave every data net at the library's default slew limit of
  2.507 ns (its slowest data pin reads 2.360 ns at the slow corner). The candidate holds
  every net to 1.263 ns (slowest 1.101 ns, run 30), but it is not handed off.
- The back end keeps every buffer and tie cell it placed (5,530 tie cells, one for each
  tied pin, run 19), with no recovery of area after the timing ECO. With the transition
  limit this takes the candidate over the utilization target (run 30).
- Release 1.1's shift drop figures (run 27: 0.887% and 1.067%) were read on the
  platform's layer resistances, which its flow had written into the database; on the
  technology's own they are 0.867% and 0.802% (run 30).

## Using the repository

The project needs these tools on the path: `signoff` (the sign-off command, which judges
everything the project builds), OpenROAD, Yosys with `read_slang`, Verilator, Icarus
Verilog, KLayout, Python 3 with pytest, rumur for the protocol models, and SymbiYosys with
yices for `make formal`. The IHP SG13G2 kit must be installed under `$PDK_ROOT`, and
ORFS's platform files under `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make test` | the reference-model tests, then the sign-off command's lock, design, bench, coverage and mutant checks (the CI test command) |
| `make model` | both Murphi models, about 3 minutes (outside CI) |
| `make unit` | the unit benches of the ring, clock control, register file, engines, scheduler and caches, about 4 minutes |
| `make formal` | the proofs of the four surviving mutants (SymbiYosys with yices), about 3 minutes |
| `make place` | synthesis, floorplan, power grid, scan replacement, placement and placed timing of both modes |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make early` | the sign-off command's constraint checks on the placed database |
| `make gds` | scan stitching, clock trees, routing, the three timing ECO rounds and the GDS |
| `make rc-fit` | fits the flow's wire figures to the sign-off extraction of a routed database and writes `flow/rc.tcl` (`RC_FIT_DB`, `RC_FIT_SPEF`; about a minute) |
| `make rc-compare` | times one routed database in func mode on each estimator and on the sign-off extraction, with the kit's or the flow's Liberty and the platform's or the fitted figures (about 5 minutes) |
| `make slew-report` | the slowest data and clock transitions of the final layout in each mode and corner, on the sign-off extraction |
| `make views` | every hand-off view in `build/barometer/views/` (see `doc/integration.rst`) |
| `make views-commit` | copies the LEF and the six Liberty views into `views/` |
| `make check-views` | compares each Liberty view with flat timing of the final netlist |
| `make check-pg` | holds the netlist with supply pins to the final netlist (also `make check-pg-fault`) |
| `make diodes` | the diode stage: the strict antenna reading of the third ECO round's layout and a diode at each flagged gate |
| `make antenna-strict` | the kit's antenna deck in the strict reading on the final GDS, about 19 minutes (one of the own checks; `make antenna-strict-fault` shows it failing on release 1.0) |
| `make check-eco-scope` | holds the diode stage to its scope: no cell moved, no net's pins changed but the diodes' (also `make check-eco-scope-fault`) |
| `make check-lef-fault` | shows the abstract check failing on the abstract of release 1.0, which has no antenna figures |
| `make production-march` | the production March C- on the final netlist through the ring, with and without faults and delays |
| `make replay-compare` | the bench on the RTL, `synth.v` and `final.v` with port logs, compared |
| `make trial-top` | routes the committed abstract in a chip-style top with a TopMetal2 grid and checks every pin, about 3 minutes |
| `make trial-top-drc` | the kit's DRC on four windows of that top across the block's edges, about 5 minutes |
| `make power-corners` | func power and IR at the slow and fast corners, shift IR at all three |
| `make signoff` | everything above that builds, the whole sign-off run and the project's own checks (hours, outside CI) |

Stages depend on the content of their sources, not their dates, so a new checkout over a
kept `build/` redoes only what changed.

Build results go to `build/`, which is never committed.

## Documents

- `doc/specification.rst`: the design, its pipelines, the online and production test,
  clocks, modes and resets, floorplan, power grid and the main sizes and margins.
- `doc/interface.rst`: every port and ring register, and the outcome wherever requests
  meet on one address or resource.
- `doc/design_review.rst`: the review findings, their fixes and the tests that cover them.
- `doc/integration.rst`: what the chip must provide, the scan and ring sequences, the
  supply taps and the hand-off views.
- `views/`: the LEF abstract and the six Liberty timing views, written by `make views`.
- `runs/`: the runs table and a record of each run that decided something.
