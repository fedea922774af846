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

The routed layout of release 1.3 (run 36, `flow/picture.py`, fill left out). The caches'
macros are in the north-west and north-east corners and the scheduler's along the south
edge. Flops are coloured by scan group (blue 0, red 1, green 2).

## Status

The RTL is frozen, and the die is fixed at 2,176 x 1,360 um. **Release 1.3 (commit
72cd41b) is the handed-off layout.**

- The release run in the working folder gave **SIGNOFF PASS barometer: 31 passed; not
  applicable: frozen, levels, faults**, and every own check, the production March and the
  trial top passed (run 36).
- `make signoff` in a clone gave **SIGNOFF PASS barometer: 30 passed; not applicable:
  lock, frozen, levels, faults** (run 37). The clone was made at 65fa2dd with an empty
  `HOME` and advanced to 72cd41b with its build kept, so it was not started empty at the
  release commit. Its build is byte-identical to the working folder's.

Release 1.3 closed the area and power recovery on the frozen RTL (882,822 um2 of standard
cells, 50.54%, against 921,603 um2 in release 1.2, and 63.98 mW against 64.60 mW), and the
transition margin (the slowest data pin reads 1.129 ns against 1.263 ns). The gap between
the flow's estimates and sign-off, the flow's own extraction and the other weaknesses
below stay open. `signoff/pending` lists no open item. The earlier releases, and what each
release changed, are described in the Barometer-OST releases.

## Results

The figures are those of release 1.3 at commit 72cd41b, from runs 36 and 37, except
where a row names an earlier run. Run 36 built the layout from the RTL of commit 982e66e,
recorded its figures and made the release run, and run 37 rebuilt it in a clone. Runs 17
and 18 measured the RTL, unchanged since, and run 12's netlists (release 1.0). Timing is the
sign-off command's, with its own extraction, propagated clocks, 5% derate and 0.25 ns
setup uncertainty. Power and IR figures rest on the kit's SRAM Liberty views, whose fast
view is at -55 C where the corner is at -40 C.

| target | limit | measured | run |
|---|---|---|---|
| bench, twelve runs on the RTL | pass | pass | 36 |
| port logs of the RTL and both netlists, same traffic | equal | equal, 198,261 lines (`+test=random +seed=7`), not run on release 1.3's netlist | 17, `make replay-compare` |
| full test pass at a quarter of cycles idle | 600,000 cycles | 205,068 cycles | 36, `+test=workload` |
| idle cycles per word | 14 | 14 | 36, `+test=workload` |
| mutants caught, all modules / control logic | 26 of 30 / 14 of 20 | 27 / 19 | 36 |
| surviving mutants equal to the design at their ports | proved | 9 of 9 proofs | 18, `make formal` |
| RTL coverage, lines / branches | 90% / 90% | 99.5% / 98.8% | 36 |
| bench on the synthesized and final netlists, four starts | pass | 24 of 24 | 36 |
| equivalence, crossings, structure, size | pass | pass | 36 |
| protocol models | no error or deadlock in 5 min | 123 s and 29 s | `make model`, earlier machine |
| cells after synthesis, ENGINES = 2, buffers aside | 62,000 (twice the planned 31,000) | 40,259 (46,204 with buffers, 53,439 placed) | 36 |
| macro area | at least 579,800 um2 | 579,854 um2 | 36 |
| die area | 2,959,000 to 2,960,000 um2 | 2,959,360 um2 | 36 |
| utilization, cells and macros over the core | 52% (50.7% aimed at) | 50.54% (882,822 um2 of standard cells) | 36, `check_utilization.py` |
| setup, func, slow / typical / fast | 0 | +0.068 / +1.050 / +1.586 ns | 36 |
| hold, func, slow / typical / fast | 0 | +0.193 / +0.095 / +0.029 ns | 36 |
| setup, shift, slow / typical / fast | 0 | +3.480 / +4.685 / +5.364 ns | 36 |
| hold, shift, slow / typical / fast | 0 | +0.193 / +0.103 / +0.049 ns | 36 |
| data-net transition, slow corner, both modes | 1.263 ns (1.20 ns aimed at) | 1.129 ns (`_44269_/C`) | 36, `make slew-report` |
| slew, capacitance, fanout, port buffers | none over | none over | 36 |
| clock skew at the registers | 0.6 ns | 0.430 ns | 36 |
| clock-pin slew (typical) | 150 ps | 104.5 ps | 36 |
| skew per domain and shift group | 0.6 ns | 0.395 ns core, 0.398 ns worst group | 36, `check_skew.py` |
| largest scan group share | 40% | 37.2% (group 2) | 36, `check_scan.py` |
| scan chains balanced | within 2% | 876 and 875 flops | 36, `check_scan.py` |
| scan shift through every chain, final netlist | pass | 0 wrong bits | 36, `scan_tb.sv` |
| no control output unknown after reset (Icarus, four states) | pass | pass | 36, `reset_tb.v` |
| hold buffers, share of cell area | 8% | 0.55% (297 cells) | 36, `check_holdshare.py` |
| power, func workload window (typical) | below 64.60 mW (an aim) | 63.98 mW | 36 |
| static IR, func window, worst corner | 1.6% at the peak | 0.453% (slow), 0.444% (typical) | 36 |
| static IR, shift, alternating pattern, 1.25 times, worst corner | 1.6% | 0.981% VDD (slow), 0.910% VDD (typical) | 36 `make power-corners`, `check_ir_shift.py` |
| routing rules, antennas, grid, placement, macros | clean | pass | 36 |
| LVS and DRC (kit deck) | clean | pass | 36 |
| timing views against flat timing | 5 ps | 0.7 ps worst, every arc | 36, `make check-views` |
| committed LEF and Liberty views against the rebuilt ones | 1% | 7 of 7 pass (`rebuilt`) | 36 |
| abstract routed in a trial top | no violation or open | 0 violations, 533 of 533 pins | 36, `make trial-top` |
| antenna figures on every signal pin of the abstract | present | 533 of 533 (246 gate, 287 diffusion areas) | 36, `check_lef.py` |
| router's antenna check on the trial top | no violation | 0 nets, 246 of 246 block inputs read as gates | 36, `make trial-top` |
| production March C- on the final netlist, 13 memories | pass, each injected fault reported | pass, 12 of 12 faults, slow and fast SDF runs pass | 36, `make production-march` |
| `make signoff` in a clone | SIGNOFF PASS | SIGNOFF PASS, own checks and production March pass, layout byte-identical; the clone was advanced from 65fa2dd with its build kept | 37 |
| netlist with supply pins against the LVS netlist | equal, every supply pin on its rail | equal, 356,437 supply pins on their rails | 36, `make check-pg` |
| strict reading of the kit's antenna deck | no gate over 200 | 0 markers | 36, `make antenna-strict` |
| diode stage within its scope | no cell moved, no pins changed but the diodes' | 4 diodes, 69 other routes rewritten | 36, `make check-eco-scope` |
| flow estimates against sign-off, func WNS, slow corner | within 0.1 ns (an aim) | global route 0.172 ns, placement 0.065 ns (release 1.1's database) | 32, `make rc-compare` |

## Open weaknesses

- The flow's estimates carry almost no bias, but their spread of 0.16 to 0.31 ns leaves
  their worst slack 0.07 to 0.27 ns from sign-off's (global route 0.17 to 0.27 ns),
  against the 0.1 ns aimed at (runs 29, 30 and 32). Detours of the detailed routes are
  most of it. The shift-mode hold repair still sees no func path.
- The flow's own extraction, which the skew and shift drop checks read, is not matched to
  the sign-off command's. On run 30's routed database it read +0.16 ns where sign-off read
  -0.189 ns.
- The ECO's timer, with three corners in one session, read a port path into tag macro 1
  22 ps more optimistic in hold than sign-off, and a macro output 0.09 fF under sign-off's
  load. A fourth ECO round and a macro output stage cover both (run 36), and the delay
  cell that the fourth round added makes that port path the worst func setup path
  (+0.068 ns).
- Power recovery after the clock tree turned two placement buffers (an `sg13g2_buf_16` and
  an `sg13g2_buf_8`) into `sg13g2_dlygate4sd3_1` delay cells, one of them on the core reset
  tree, where it takes 1.39 ns. That path keeps 1.9 ns of recovery slack (run 36).
- Placement still leaves 7,497 buffers, most on nets of more than eight pins from the
  frozen RTL's read multiplexers and the core reset (run 35).
- The power window is chosen by its content, not as the busiest 400 ns, so its figure
  follows the random draw (run 17).
- Timing ECO rounds 1 and 2 repair setup to 0.05 ns and leave nets over a limit to
  round 3, because with buffering and 0.2 ns in round 1 the resizer stopped in round 2
  (RSZ-0074). The cause inside the tool was not found (runs 15 and 16).
- The production March runs with injected faults are two-state (Verilator), and the
  delay-annotated runs check no setup or hold and leave wire delays out (run 22).
- The abstract's obstruction reaches the outline around each pin, so a router joins the
  south pins edge to edge only (run 25).
- The detailed router rewrites short pieces of other nets whenever it runs on a routed
  database (69 routes in the diode stage, run 36).
- `flow/macro_loads.tcl` repeats the diode stage's legalize, reroute and fill steps.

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
| `make area-report` | cells and area by kind and by the stage that added them |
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
release 1.0, 1.1, 1.2 or 1.3 with its views, run `make signoff` in a clone of cb14d36,
ba2bc22, 412aa84 or 72cd41b (runs 24, 28, 34 and 37). The commits after 72cd41b change
records and documents only.
