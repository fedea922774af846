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

The routed layout of release 1.4 (run 38, `flow/picture.py`, fill left out). The caches'
macros are in the north-west and north-east corners and the scheduler's along the south
edge. Flops are coloured by scan group (blue 0, red 1, green 2), the 72 spare-cell clusters
are the black squares and the decap cells are pale.

## Status

The RTL is frozen, and the die is fixed at 2,176 x 1,360 um. **Release 1.4 (commit
52d1ea3) is the handed-off layout.**

- Its release run gave **SIGNOFF PASS barometer: 31 passed; not applicable: frozen,
  levels, faults** (run 38), and `make signoff` from an empty clone of 52d1ea3 with an
  empty `HOME` gave the same verdict and rebuilt the same database, netlist, DEF and views
  byte for byte in 3 h 13 min (run 40). Every own check, the production March and the
  trial top passed.
- **Open: release 1.5**, the pass time-out of `core_fault` as a metal-only ECO on
  release 1.4's layout (`eco/`, `signoff/pass_timeout.toml`, run 41). Its bench, model,
  unit bench, coverage and mutants pass. Release 1.4's synthesis had merged `core_fault`
  with `slice_failed` and their ring snapshot, copy and read gate, so the fix also moves
  them onto three spare flops and spare gates (24 spares). Attempt 4 gave **SIGNOFF FAIL
  pass_timeout: 29 passed; failed: goals**: equiv, rtl, gatesim, slack, frozen base
  layers, DRC and LVS pass, no slack moved by over 2 ps, nine metal and via masks change
  and no base layer; its goal of no removed cell reads 1, a tie cell whose net the stage
  removed (in `signoff/pending`).

Release 1.4 adds 72 spare-cell clusters, 657 pF of decap cells placed before detailed
routing, a scripted metal-only ECO stage and the setup margin back (func setup +0.147 ns
at the slow corner). Utilization is 50.99% with the spares, decap left out, and 59.23% with
decap. `signoff/pending` lists no open item of release 1.4.

## Results

The figures are those of release 1.4 at commit 52d1ea3 (layout of 67b0490), from run 38,
except where a row names another run. Timing is the sign-off command's, with its own
extraction, propagated clocks, 5% derate and 0.25 ns setup uncertainty. Power and IR
figures rest on the kit's SRAM Liberty views, whose fast view is at -55 C where the corner
is at -40 C.

| target | limit | measured | run |
|---|---|---|---|
| bench, twelve runs on the RTL | pass | pass | 38 |
| port logs of the RTL and both netlists, same traffic | equal | equal, 198,261 lines (`+test=random +seed=7`) | 38, `make replay-compare` |
| full test pass at a quarter of cycles idle | 600,000 cycles | 205,068 cycles | 38, `+test=workload` |
| idle cycles per word | 14 | 14 | 38, `+test=workload` |
| mutants caught, all modules / control logic | 26 of 30 / 14 of 20 | 27 / 19 | 38 |
| RTL coverage, lines / branches | 90% / 90% | 99.5% / 98.8% | 38 |
| bench on the synthesized and final netlists, four starts | pass | 24 of 24 | 38 |
| equivalence, crossings, structure, size | pass | pass | 38 |
| protocol models | no error or deadlock in 5 min | 123 s and 29 s | `make model`, earlier machine |
| cells after synthesis, ENGINES = 2, buffers aside | 62,000 (twice the planned 31,000) | 40,259 (46,204 with buffers, 54,522 placed with the spares) | 38 |
| utilization, cells and macros over the core, decap left out | 52% (51.5% aimed at) | 50.99% (895,797 um2 of standard cells, spares in); 59.23% with decap | 38, `check_utilization.py` |
| setup, func, slow / typical / fast | 0 (+0.10 ns aimed at, slow) | +0.147 / +1.166 / +1.638 ns | 38 |
| hold, func, slow / typical / fast | 0 | +0.216 / +0.108 / +0.036 ns | 38 |
| setup, shift, slow / typical / fast | 0 | +3.682 / +4.789 / +5.338 ns | 40 (run 38 gave +3.798 ns at slow) |
| hold, shift, slow / typical / fast | 0 | +0.236 / +0.129 / +0.062 ns | 38 |
| data-net transition, slow corner, both modes | 1.263 ns (1.20 ns aimed at) | 1.128 ns (`place28740/A`) | 38, `make slew-report` |
| clock skew at the registers | 0.6 ns | 0.464 ns | 38 |
| skew per domain and shift group | 0.6 ns | 0.403 ns core, 0.430 ns worst group | 38, `check_skew.py` |
| largest scan group share | 40% | 37.2% (group 2) | 38, `check_scan.py` |
| scan chains balanced | within 2% | 876 and 875 flops | 38, `check_scan.py` |
| scan shift through every chain, final netlist | pass | 0 wrong bits | 38, `scan_tb.sv` |
| no control output unknown after reset (Icarus, four states) | pass | pass | 38, `reset_tb.v` |
| hold buffers, share of cell area | 8% | 0.55% (304 cells) | 38, `check_holdshare.py` |
| power, func workload window (typical) | against 63.98 mW (release 1.3) | 63.99 mW, of which 0.015 mW decap leakage | 38 |
| static IR, func window, worst corner | 1.6% at the peak | 0.475% (slow), 0.466% (typical) | 38 |
| static IR, shift, alternating pattern, 1.25 times, worst corner | 1.6% | 0.974% VDD (slow), 0.901% VDD (typical) | 38 `make power-corners`, `check_ir_shift.py` |
| routing rules, antennas, grid, placement, macros | clean | pass | 38 |
| LVS and DRC (kit deck), decap cells placed before detailed routing | clean | pass | 38 |
| timing views against flat timing | 5 ps | 0.7 ps worst, every arc | 38, `make check-views` |
| abstract routed in a trial top | no violation or open | 0 violations, 533 of 533 pins | 38, `make trial-top` |
| production March C- on the final netlist, 13 memories | pass, each injected fault reported | pass, 12 of 12 faults, slow and fast SDF runs pass (idle spares not annotated) | 38, `make production-march` |
| `make signoff` from an empty clone of the release commit | SIGNOFF PASS | SIGNOFF PASS, 31 passed; same layout and views | 40 |
| spare cells, every standard cell within | 150 um of a cluster | 139.5 um, 72 clusters, 1,080 cells, 12,933 um2 | 38, `make check-spares` |
| decap placed before detailed routing | 650 pF (specification, Decoupling) | 657.0 pF, 20,458 cells | 38 |
| netlist with supply pins against the LVS netlist | equal, every supply pin on its rail | equal, 358,179 supply pins on their rails | 38, `make check-pg` |
| strict reading of the kit's antenna deck | no gate over 200 | 0 markers | 38, `make antenna-strict` |
| diode stage within its scope | no cell moved, no pins changed but the diodes' | 3 diodes, 74 other routes rewritten | 38, `make check-eco-scope` |

## Open weaknesses

- Release 1.5 is not signed off (run 41): the removed tie net, then the `--release` run,
  the views, the production March, replay, power corners, strict antennas and an
  empty-clone `make signoff` of its commit are still to run. `make signoff` at this commit
  signs off release 1.4, then the ECO, whose miss stands in `signoff/pending`.
- Release 1.3 has no `make signoff` from an empty folder (run 37 kept its build). Run 38's
  shift setup at the slow corner (+3.798 ns) could not be traced: both rebuilds of run 40
  read +3.682 ns, and run 38's report was lost with its machine.
- The flow's estimates leave their worst slack 0.07 to 0.27 ns from sign-off's (runs 29,
  30, 32), and the fourth ECO round read one path 0.24 ns too fast (run 38). The flow's own
  extraction is not matched to sign-off's (run 30), and the ECO's three-corner timer read a
  hold path 22 ps optimistic (run 36).
- The decap target rests on a lumped typical-corner model, and no dynamic drop is run.
- Spare flops used by a metal-only fix stay outside the scan chains. The ECO's change list
  for merged registers is written by hand from the equivalence points, not generated.
- The router rewrites other nets whenever it runs on a routed database: 74 routes in the
  diode stage (run 38) and 69 in the time-out ECO, 48 of the changed nets clocks (run 41).
- Placement leaves 7,497 buffers on the frozen RTL's wide nets (run 35). RSZ-0074 limits
  ECO rounds 1 and 2 to 0.05 ns of setup (runs 15, 16).
- The production March fault runs are two-state, and the SDF runs check no setup or hold
  (run 22). The abstract's obstruction reaches the outline around each pin (run 25).
- The router settings are repeated in each routing stage, and `signoff/metal_eco.toml` and
  `signoff/pass_timeout.toml` repeat `signoff/barometer.toml`.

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
| `make place` | synthesis, floorplan, power grid, scan replacement, placement with the spare cells, placed timing |
| `make check-floorplan`, `make early` | floorplan and scan targets, and the sign-off command's constraint checks, on the placed database |
| `make gds` | scan stitching, clock trees, decap cells, routing, four timing ECO rounds, the macro-output and diode stages, GDS |
| `make area-report` | cells and area by kind and by the stage that added them |
| `make rc-fit`, `make rc-compare` | fit the flow's wire figures to the sign-off extraction, and measure the estimators |
| `make slew-report`, `make power-corners` | slowest transitions per mode and corner, and power and IR per corner |
| `make views`, `make views-commit`, `make check-views` | hand-off views in `build/barometer/views/`, copy to `views/`, compare with flat timing |
| `make check-pg`, `make antenna-strict`, `make check-eco-scope` | own checks of the supply-pin netlist, the strict antenna reading and the diode stage's scope (each with a `-fault` target, as has the abstract check) |
| `make production-march`, `make replay-compare` | production March on the final netlist, and port logs of RTL and netlists compared |
| `make check-spares`, `make metal-eco`, `make metal-eco-signoff` | the spare cells' mix, ties and spacing (with a `-fault` target), and the metal-only ECO trial with its sign-off run |
| `make trial-top`, `make trial-top-drc` | the abstract routed in a chip-style top, and DRC across its edges |
| `make eco-sources`, `make eco-ci` | the patched copy of the pass time-out ECO, and its model tests, bench, coverage, mutants and unit bench (CI) |
| `make eco-layout`, `make eco-checks`, `make check-masks` | the ECO's change list and metal-only stage, its sign-off and own checks, and the masks that differ from release 1.4 |
| `make signoff` | every build, the whole sign-off run and the own checks, then the ECO's (hours, outside CI) |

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
release 1.0, 1.1, 1.2, 1.3 or 1.4 with its views, run `make signoff` in a clone of cb14d36,
ba2bc22, 412aa84, 72cd41b or 52d1ea3 (runs 24, 28, 34, 37 and 40). The commits after
52d1ea3 leave release 1.4's flow and layout as they were and add the ECO beside them.
