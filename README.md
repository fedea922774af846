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

The picture shows the routed layout of release 1.2 (run 32) at 3 um a pixel without fill
cells (`flow/picture.py`). The caches' macros are in the north-west (instruction) and
north-east (data) corners, and the three scheduler macros along the south edge. Flops are
coloured by scan group (blue 0, red 1, green 2).

## Status

The RTL is frozen, and the die is fixed at 2,176 x 1,360 um. **Release 1.2 (commit
412aa84) is the handed-off layout.**

- The release run in the working folder gave **SIGNOFF PASS barometer: 31 passed; not
  applicable: frozen, levels, faults**, and every own check and the production March
  passed (run 33).
- `make signoff` from a clean clone of the release commit gave **SIGNOFF PASS barometer:
  30 passed; not applicable: lock, frozen, levels, faults** and rebuilt the layout byte
  for byte (run 34).

Release 1.2 closed the transition limit (1.263 ns on every data net in both modes), the
fit of the flow's wire figures to the sign-off extraction per corner, and the utilization
target. The gap between the flow's estimates and sign-off, the flow's own extraction and
the other weaknesses below stay open. `signoff/pending` lists no open item. The earlier
releases, and what each release changed, are described in the Barometer-OST releases.

## Results

The figures are those of release 1.2 at commit 412aa84, from runs 32 to 34, except where
a row names an earlier run. Run 32 built the layout from the RTL of commit 982e66e and
measured it before the release commit. Run 33 rebuilt it from the release commit byte for
byte in its views and picture, and run 34 rebuilt it from a clean clone. Runs 17 and 18
measured the RTL, unchanged since, and run 12's netlists (release 1.0). Timing is the
sign-off command's, with its own extraction, propagated clocks, 5% derate and 0.25 ns
setup uncertainty. Power and IR figures rest on the kit's SRAM Liberty views, whose fast
view is at -55 C where the corner is at -40 C.

| target | limit | measured | run |
|---|---|---|---|
| bench, twelve runs on the RTL | pass | pass | 33 |
| port logs of the RTL and both netlists, same traffic | equal | equal, 198,261 lines (`+test=random +seed=7`), not run on release 1.2's netlist | 17, `make replay-compare` |
| full test pass at a quarter of cycles idle | 600,000 cycles | 205,068 cycles | 33, `+test=workload` |
| idle cycles per word | 14 | 14 | 33, `+test=workload` |
| mutants caught, all modules / control logic | 26 of 30 / 14 of 20 | 27 / 19 | 33 |
| surviving mutants equal to the design at their ports | proved | 9 of 9 proofs | 18, `make formal` |
| RTL coverage, lines / branches | 90% / 90% | 99.5% / 98.8% | 33 |
| bench on the synthesized and final netlists, four starts | pass | 24 of 24 | 33 |
| equivalence, crossings, structure, size | pass | pass | 33 |
| protocol models | no error or deadlock in 5 min | 123 s and 29 s | `make model`, earlier machine |
| cells after synthesis, ENGINES = 2, buffers aside | 62,000 (twice the planned 31,000) | 40,259 (46,204 with buffers, 58,357 placed) | 33 |
| macro area | at least 579,800 um2 | 579,854 um2 | 33 |
| die area | 2,959,000 to 2,960,000 um2 | 2,959,360 um2 | 33 |
| utilization, cells and macros over the core | 52% | 51.88% | 33, `check_utilization.py` |
| setup, func, slow / typical / fast | 0 | +0.177 / +1.164 / +1.650 ns | 33 |
| hold, func, slow / typical / fast | 0 | +0.242 / +0.145 / +0.050 ns | 33 |
| setup, shift, slow / typical / fast | 0 | +3.847 / +4.849 / +5.373 ns | 33 |
| hold, shift, slow / typical / fast | 0 | +0.242 / +0.145 / +0.075 ns | 33 |
| data-net transition, slow corner, both modes | 1.263 ns | 1.260 ns (`_58182_/A`) | 33, 32 `make slew-report` |
| slew, capacitance, fanout, port buffers | none over | none over | 33 |
| clock skew at the registers | 0.6 ns | 0.485 ns | 33 |
| clock-pin slew (typical) | 150 ps | 108.1 ps | 33 |
| skew per domain and shift group | 0.6 ns | 0.465 ns core, 0.367 ns worst group | 33, `check_skew.py` |
| largest scan group share | 40% | 37.2% (group 2) | 33, `check_scan.py` |
| scan chains balanced | within 2% | 876 and 875 flops | 33, `check_scan.py` |
| scan shift through every chain, final netlist | pass | 0 wrong bits | 33, `scan_tb.sv` |
| no control output unknown after reset (Icarus, four states) | pass | pass | 33, `reset_tb.v` |
| hold buffers, share of cell area | 8% | 0.53% (301 cells) | 33, `check_holdshare.py` |
| power, func workload window (typical) | none | 64.60 mW | 33 |
| static IR, func window, worst corner | 1.6% at the peak | 0.448% (slow), 0.441% (typical) | 32 `make power-corners`, 33 |
| static IR, shift, alternating pattern, 1.25 times, worst corner | 1.6% | 0.953% (slow), 0.885% VDD (typical) | 32 `make power-corners`, 33 `check_ir_shift.py` |
| routing rules, antennas, grid, placement, macros | clean | pass | 33 |
| LVS and DRC (kit deck) | clean | pass | 33 |
| timing views against flat timing | 5 ps | 0.9 ps worst, every arc | 33, `make check-views` |
| committed LEF and Liberty views against the rebuilt ones | 1% | 7 of 7 byte-identical | 33, `cmp` |
| abstract routed in a trial top | no violation or open | 0 violations, 533 of 533 pins, grid on all 85 supply pins | 33, `make trial-top` |
| antenna figures on every signal pin of the abstract | present | 533 of 533 (246 gate, 287 diffusion areas) | 33, `check_lef.py` |
| router's antenna check on the trial top | no violation | 0 nets, 246 of 246 block inputs read as gates | 33, `make trial-top` |
| production March C- on the final netlist, 13 memories | pass, each injected fault reported | pass, 12 of 12 faults, slow and fast SDF runs pass | 33, `make production-march` |
| `make signoff` from a clean clone | SIGNOFF PASS | SIGNOFF PASS in 3 h 29 min, layout byte-identical | 34 |
| netlist with supply pins against the LVS netlist | equal, every supply pin on its rail | equal, 372,821 supply pins on their rails | 33, `make check-pg` |
| strict reading of the kit's antenna deck | no gate over 200 | 0 markers | 33, `make antenna-strict` |
| diode stage within its scope | no cell moved, no pins changed but the diodes' | 3 diodes, 3 nets joined, 129 other routes rewritten | 33, `make check-eco-scope` |
| flow estimates against sign-off, func WNS, slow corner | within 0.1 ns (an aim) | global route 0.172 ns, placement 0.065 ns (release 1.1's database) | 32, `make rc-compare` |

## Open weaknesses

- The flow's estimates carry almost no bias, but their spread of 0.16 to 0.31 ns leaves
  their worst slack 0.07 to 0.27 ns from sign-off's (global route 0.17 to 0.27 ns),
  against the 0.1 ns aimed at (runs 29, 30 and 32). Detours of the detailed routes are
  most of it. The shift-mode hold repair still sees no func path.
- The flow's own extraction, which the skew and shift drop checks read, is not matched to
  the sign-off command's. On run 30's routed database it read +0.16 ns where sign-off read
  -0.189 ns.
- The slowest data pin keeps 3 ps under the transition limit, and a chip that times the
  block on other parasitics may read it over.
- The layout is 3,420 um2 under the utilization target. The back end keeps every buffer
  and tie cell it placed (5,530 tie cells, run 19) and recovers no area after the timing
  ECO, so a later change that adds cells has little room.
- The power window is chosen by its content (every engine mid-slice, a refill stalled on
  the bus), not as the busiest 400 ns, so its figure follows the random draw. The
  replayable traffic moved it from 70.39 to 68.12 mW (run 17).
- Timing ECO rounds 1 and 2 repair setup to 0.05 ns and leave nets over a limit to
  round 3, because with buffering and 0.2 ns in round 1 the resizer stopped in round 2
  (RSZ-0074). The cause inside the tool was not found (runs 15 and 16).
- The production March runs with injected faults are two-state (Verilator), and the
  delay-annotated runs check no setup or hold and leave wire delays out (run 22).
- The abstract's obstruction reaches the outline around each pin, so a router joins the
  south pins edge to edge only. A tool that needs an overlap would read them as open,
  though the kit's DRC found them clean (run 25).
- The detailed router rewrites short pieces of other nets whenever it runs on a routed
  database, so the diode stage's scope check holds the cells and each net's pins rather
  than the routes (run 27).

## Tools

These tools must be on the path:

- `signoff`, the project's sign-off command, which judges everything the project builds.
  A design is signed off only when it reports SIGNOFF PASS.
- OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog and KLayout.
- Python 3 with pytest, rumur for the protocol models, and SymbiYosys with yices for
  `make formal`.

The IHP SG13G2 kit must be installed under `$PDK_ROOT`, and ORFS's platform files under
`$FLOW_HOME`.

## Make targets

| command | what it does |
|---|---|
| `make test` | reference-model tests, then the sign-off command's lock, design, bench, coverage and mutant checks (CI) |
| `make model` | both Murphi models, about 3 minutes (outside CI) |
| `make unit`, `make formal` | the unit benches, and the proofs of the four surviving mutants (minutes each) |
| `make place` | synthesis, floorplan, power grid, scan replacement, placement, placed timing |
| `make check-floorplan`, `make early` | floorplan and scan targets, and the sign-off command's constraint checks, on the placed database |
| `make gds` | scan stitching, clock trees, routing, three timing ECO rounds, diode stage, GDS |
| `make rc-fit`, `make rc-compare` | fit the flow's wire figures to the sign-off extraction, and measure the estimators |
| `make slew-report`, `make power-corners` | slowest transitions per mode and corner, and power and IR per corner |
| `make views`, `make views-commit`, `make check-views` | hand-off views in `build/barometer/views/`, copy to `views/`, compare with flat timing |
| `make check-pg`, `make antenna-strict`, `make check-eco-scope` | own checks of the supply-pin netlist, the strict antenna reading and the diode stage's scope (each with a `-fault` target, as has the abstract check) |
| `make production-march`, `make replay-compare` | production March on the final netlist, and port logs of RTL and netlists compared |
| `make trial-top`, `make trial-top-drc` | the abstract routed in a chip-style top, and DRC across its edges |
| `make signoff` | every build, the whole sign-off run and the own checks (hours, outside CI) |

Stages depend on the content of their sources, not their dates, so a new checkout over a
kept `build/` redoes only what changed. Build results go to `build/`, which is never
committed.

## Documents

- [Specification](doc/specification.rst): the design, its test, clocks, modes and resets,
  floorplan, power grid, sizes and margins.
- [Interface](doc/interface.rst): every port and ring register, and the outcome wherever
  requests meet on one address or resource.
- [Integration notes](doc/integration.rst): what the chip must provide, and the hand-off
  views.
- [Design review](doc/design_review.rst): the findings, fixes and covering tests.
- [Releases](doc/releases.rst): each release's sign-off, changes and figures.
- `views/` holds the LEF and the six Liberty views, and `runs/` the runs table and a
  record of each run that decided something.

Releases are not tagged, because a clone of the landed history carries no tags. To build
release 1.0, 1.1 or 1.2 with its views, run `make signoff` in a clone of cb14d36, ba2bc22
or 412aa84 (runs 24, 28 and 34). The commits after 412aa84 change records and documents
only.
