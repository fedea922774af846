# Barometer-OST

Barometer-OST is the L1 storage block of a lockstep core pair, with an online self-test
of every memory it holds. The flat block `barometer` contains the 4 KB two-way
instruction and data caches (data in four 512x32 macros, tags in four 256x16 macros),
both 32x32 integer register files in flops, and two March engines that run a transparent
March C- on 16-word slices in the cycles that the cores leave idle. A scheduler walks a
slice table in a 256x32 macro and keeps each slice's predicted signature and status in
two more. The same engines run a destructive March C- for production test. The block is
built in IHP SG13G2 for 120 MHz, with staggered-clock scan in three groups.

![Routed layout](runs/barometer_1v5.png)

The routed layout of release 1.5 (run 43, `flow/picture.py`, fill left out). The caches'
macros are in the north-west and north-east corners and the scheduler's along the south
edge. Flops are coloured by scan group (blue 0, red 1, green 2), the 72 spare-cell clusters
are the black squares and the decap cells are pale. Release 1.4's picture is
`runs/barometer_final.png`.

## Status

The frozen RTL, bench and flow rebuild release 1.4 (commit 52d1ea3), the handed-off
layout: **SIGNOFF PASS barometer: 31 passed** in its release run (run 38) and from an
empty clone of 52d1ea3 (run 40, same layout byte for byte). This machine rebuilt it
again with the same LEF and Liberty views (run 42).

**Release 1.5** applies three patches to a copy of the frozen sources and lays the copy
out anew with the same flow (`make patched-layout`, `signoff/barometer_1v5.toml`):

- the pass time-out of `core_fault` (600,000 counted cycles),
- the repair of five reset crossings: a ring reset could split a frame's settings from
  its commands or tear a table command, a core reset could let the ring read reset
  values as valid, a ring reset left results valid beside zeros and then a stale
  snapshot, and a core reset could tear an AHB address phase (design review X1 to X5), and
- the result snapshot's check at its load edge: after a core reset, S1 bit 5 could rise
  with a snapshot taken at the edge that took the re-sent settings, beside S0 = 0.

Its bench, model, unit benches, coverage and mutants pass, and CI runs them.
**Release 1.5 is not signed off.** Run 43 laid the copy out at commit 583e6e7, and an
empty clone built the same layout byte for byte; the sign-off of that build gave
**SIGNOFF FAIL**: func hold at the fast corner misses by 2.4 ps on one input-port path to
a tag macro, and 11 antenna-diode pins exceed the slow corner's transition limit (1.297
against 1.263 ns). Both stand in `signoff/pending` with the record of the excepted
endpoints, and need an ECO on the routed database. The own checks and the production
March pass but `check-spares`. Release 1.4 stays the layout handed off. Run 42's layout
(SIGNOFF PASS, 31 passed, commit c544904) lacks the snapshot mend.

The metal-only time-out ECO on release 1.4 (run 41, SIGNOFF FAIL on one goal) is not
the release: the reset repair needs new flops, which spare cells do not serve. Its
scripts stay in the tree outside the build and run at commit 696c6d1.

## Results

The figures are those of release 1.5's layout of run 43 (commit 583e6e7; later commits
change no layout input), from the sign-off and own checks of its empty-clone build, except
where a row names another run; rows marked 42 or 1.4 were not measured again on run 43.
Timing is the sign-off command's, with its own extraction, propagated clocks, 5% derate
and 0.25 ns setup uncertainty. Power and IR figures rest on the kit's SRAM Liberty views,
whose fast view is at -55 C where the corner is at -40 C.

| target | limit | measured | run |
|---|---|---|---|
| bench, twelve runs on the RTL | pass, 40 s | pass, 17.8 s of simulation | 43 |
| full test pass at a quarter of cycles idle | 600,000 cycles | 205,068 cycles | 43, `+test=workload` |
| idle cycles per word | 14 | 14 | 43, `+test=workload` |
| mutants caught, all modules / control logic | 26 of 30 / 14 of 20 | 27 / 19 | 43 |
| RTL coverage, lines / branches | 90% / 90% | 99.5% / 98.8% | 43 |
| bench on the synthesized and final netlists | pass | 24 of 24, four starts each | 43 |
| equivalence, crossings, structure | pass | pass | 43 |
| utilization, cells and macros over the core, decap left out | 52% (51.5% aimed at) | 51.14%; 59.53% with decap | 43, `check_utilization.py` |
| setup, func, slow / typical / fast | 0 | +0.156 / +1.177 / +1.642 ns | 43 |
| hold, func, slow / typical / fast | 0 | +0.108 / +0.044 / **-0.002 ns** (one path, `core_if_addr[10]` to a tag macro) | 43 |
| setup, shift, slow / typical / fast | 0 | +3.648 / +4.800 / +5.396 ns | 43 |
| hold, shift, slow / typical / fast | 0 | +0.263 / +0.144 / +0.064 ns | 43 |
| transition, slow corner, func and shift | 1.263 ns | **1.297 ns** at 11 antenna-diode pins (`ANTENNA_318/A`) | 43 |
| time for the AHB master's one-flop reset sample to resolve, slow / typ / fast | none set | 4.573 / 5.950 / 6.722 ns | 43, `make patched-resolution-time` |
| skew per domain and shift group | 0.6 ns | 0.481 ns core (slow), 0.385 ns worst group | 43, `check_skew.py` |
| largest scan group share | 40% | pass (group 0 35.5%) | 43, `check_scan.py` |
| scan chains balanced | within 2% | 877 and 876 flops | 43, `check_scan.py` |
| scan shift through every chain, final netlist | pass | pass | 43, `scan_tb.sv` |
| no control output unknown after reset (Icarus, four states) | pass | pass | 43, `reset_tb.v` |
| hold buffers, share of cell area | 8% | 0.47% (259 cells) | 43, `check_holdshare.py` |
| power, func workload window (typical) | against 63.99 mW (release 1.4) | 64.09 mW (estimate, typical only) | 43 |
| static IR, func window | 1.6% at the peak | 0.469% (typical) | 43 |
| static IR, shift, alternating pattern, 1.25 times (typical) | 1.6% | 1.006% VDD | 43, `check_ir_shift.py` |
| routing rules, antennas, grid, placement, macros | clean | pass, 0 violations, 0 opens | 43 |
| LVS and DRC (kit deck) | clean | pass | 43 |
| timing views against flat timing | 5 ps | 0.7 ps worst, every arc | 43, `make check-views` |
| netlist with supply pins against the LVS netlist | equal, every supply pin on its rail | equal | 43, `make check-pg` |
| strict reading of the kit's antenna deck | no gate over 200 | 0 markers | 43, `make antenna-strict` |
| diode stage within its scope | no cell moved | pass | 43, `make check-eco-scope` |
| spare cells, every standard cell within | 150 um of a cluster | **228.9 um** (`wire32338` and two more routing-repair buffers at the west edge), 72 clusters, 1,080 cells | 43, `make check-spares` |
| production March C- on the final netlist, 13 memories | pass, each injected fault reported | pass, 12 of 12 faults, slow and fast SDF runs pass | 43, `make patched-production-march` |
| reset falling across a clock edge, final netlist with cell delays, slow and fast | no torn AHB phase or table command | none on run 42's layout (store, refill, ring pass); release 1.4 tears both; not run on run 43 | 42, `make reset-edge-slow` |
| abstract routed in a trial top | no violation or open | 1.4: 0 violations, 533 of 533 pins; not run on 1.5 | 38 |
| static IR and power at the slow and fast corners | 1.6% | 1.4: 0.475% func, 0.974% shift (slow); not run on 1.5 | 38 |
| port logs of the RTL and both netlists | equal | 1.4: equal, 198,261 lines; not run on 1.5 | 38 |
| `make signoff` from an empty clone of the release commit | SIGNOFF PASS | 1.4: SIGNOFF PASS (run 40); not run for 1.5 | 40 |

## Open weaknesses

- Release 1.5 (run 43) misses func hold at the fast corner by 2.4 ps and the slow
  transition limit at 11 pins; no ECO on its routed database is made yet. Its empty-clone
  build ran `make patched-checks` only, not the whole `make signoff`. Its trial top, power
  and IR at the slow and fast corners, the reset-edge sweep and the port-log replay were
  not run on its layout.
- `make check-spares` fails on release 1.5 (in `signoff/pending`): the spare stage places
  its clusters from the placed cells, and three buffers that the routing repair added at
  the west edge lie up to 228.9 um from the nearest cluster.
- The patched layout needs two settings of its own (`flow/route_patched.tcl`): a Metal4
  reserve of 5% over the north pin band, and a second repair after legalizing at global
  route, because the first legalization moved a cell 87 um (run 42).
- The reset-edge sweep that shows X2 and X5 (`make reset-edge-slow`, run 42) uses cell
  delays only, without wire delays, setup and hold windows or metastability, and runs only
  the data port and table writes.
- The bench's check that the master drives IDLE in the second cycle of an ERROR response
  would also fail when the other cache's address phase is already on the bus, which the
  interface allows; no bench run makes that case.
- Release 1.3 has no `make signoff` from an empty folder (run 37 kept its build). Run 38's
  shift setup at the slow corner (+3.798 ns) could not be traced (run 40 read +3.682 ns).
- The flow's estimates leave their worst slack 0.07 to 0.27 ns from sign-off's (runs 29,
  30, 32), and the flow's own extraction is not matched to sign-off's (run 30).
- The decap target rests on a lumped typical-corner model, and no dynamic drop is run.
- The metal-only time-out ECO (run 41) stays unsigned: its change list for merged
  registers was written by hand, its spare flops stay outside the scan chains, and the
  router rewrote 48 clock nets there.
- Placement leaves 7,497 buffers on the frozen RTL's wide nets (run 35). The production
  March fault runs are two-state, and the SDF runs check no setup or hold (run 22).
- `signoff/barometer_1v5.toml`, `signoff/metal_eco.toml` and `signoff/pass_timeout.toml`
  repeat most of `signoff/barometer.toml`.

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
| `make production-march`, `make replay-compare`, `make reset-edge-slow` | production March on the final netlist, port logs of RTL and netlists compared, and resets swept across clock edges on the final netlist with delays (also `-fast`, `-zero`) |
| `make check-spares`, `make metal-eco`, `make metal-eco-signoff` | the spare cells' mix, ties and spacing (with a `-fault` target), and the metal-only ECO trial with its sign-off run |
| `make trial-top`, `make trial-top-drc` | the abstract routed in a chip-style top, and DRC across its edges |
| `make patched-sources`, `make patched-ci` | release 1.5's patched copy in `build/barometer_1v5/src`, and its model tests, bench, coverage, mutants and unit benches (CI) |
| `make patched-layout`, `make patched-checks` | the whole flow and views on the patched copy, then its sign-off, own checks, production March and reset-sample resolution time; `patched-*` forms of the other targets run on it too |
| `make signoff` | release 1.4's build, sign-off and own checks, then release 1.5's (hours, outside CI) |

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
52d1ea3 leave release 1.4's layout as it was. The metal-only ECO's targets
(`flow/pass_timeout.mk`, `flow/pass_timeout_layout.mk`, `flow/masks.mk`) run at commit
696c6d1, and its configuration is `signoff/pass_timeout.toml`. Release 1.5's views are
in `views/barometer_1v5/`.
