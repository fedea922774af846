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

The routed layout of release 1.5 (run 45, `flow/picture.py`, fill left out). The caches'
macros are in the north-west and north-east corners and the scheduler's along the south
edge. Flops are coloured by scan group (blue 0, red 1, green 2), the 73 spare-cell clusters
are the black squares and the decap cells are pale. Release 1.4's picture is
`runs/barometer_final.png`.

## Status

**Release 1.5 is signed off: SIGNOFF PASS barometer_1v5, 31 passed** in its release run
(run 45, commit b1baa57), and it is the layout to hand off, with its LEF and Liberty views
in `views/barometer_1v5/`. The frozen RTL, bench and flow still rebuild release 1.4
(commit 52d1ea3): SIGNOFF PASS barometer, 31 passed, in its release run (run 38) and from
an empty clone of 52d1ea3 (run 40, same layout byte for byte).

**Release 1.5** applies three patches to a copy of the frozen sources and lays the copy
out anew with the same flow (`make patched-layout`, `signoff/barometer_1v5.toml`):

- the pass time-out of `core_fault` (600,000 counted cycles),
- the repair of five reset crossings: a ring reset could split a frame's settings from
  its commands or tear a table command, a core reset could let the ring read reset
  values as valid, a ring reset left results valid beside zeros and then a stale
  snapshot, and a core reset could tear an AHB address phase (design review X1 to X5), and
- the result snapshot's check at its load edge: after a core reset, S1 bit 5 could rise
  with a snapshot taken at the edge that took the re-sent settings, beside S0 = 0.

Its bench, model, unit benches, coverage and mutants pass, and CI runs them. The patched
flow ends with a stage of its own on the routed database, `5_7_mend` (`flow/mend.tcl`,
change list `eco/mend_1v5.txt`): it turns one address buffer into a delay cell for
fast-corner hold, gives a long net with eight antenna diodes a stronger driver for the
transition limit, and adds a 73rd spare cluster under the west instruction-cache data
macro (runs 44 and 45). The own checks and the production March pass, and
`signoff/pending` is empty.

The metal-only time-out ECO on release 1.4 (run 41, SIGNOFF FAIL on one goal) is not
the release: the reset repair needs new flops, which spare cells do not serve. Its
scripts stay in the tree outside the build and run at commit 696c6d1.

## Results

The figures are those of release 1.5's layout of run 45 (commit b1baa57; later commits change no layout input), from its record
and release runs and own checks in the working folder, except where a row names another
run; rows marked 42, 43 or 1.4 were not measured again on run 45.
Timing is the sign-off command's, with its own extraction, propagated clocks, 5% derate
and 0.25 ns setup uncertainty. Power and IR figures rest on the kit's SRAM Liberty views,
whose fast view is at -55 C where the corner is at -40 C.

| target | limit | measured | run |
|---|---|---|---|
| bench, twelve runs on the RTL | pass, 40 s | pass, 24.4 s of simulation (beside other runs; 17.8 s in run 43) | 45 |
| full test pass at a quarter of cycles idle | 600,000 cycles | 205,068 cycles | 45, `+test=workload` |
| idle cycles per word | 14 | 14 | 45, `+test=workload` |
| mutants caught, all modules / control logic | 26 of 30 / 14 of 20 | 27 / 19 | 45 |
| RTL coverage, lines / branches | 90% / 90% | 99.5% / 98.8% | 45 |
| bench on the synthesized and final netlists | pass | 24 of 24, four starts each | 45 |
| equivalence, crossings, structure | pass | pass | 45 |
| utilization, cells and macros over the core, decap left out | 52% (51.5% aimed at) | 51.15%; 59.54% with decap | 45, `check_utilization.py` |
| setup, func, slow / typical / fast | 0 | +0.155 / +1.177 / +1.642 ns | 45 |
| hold, func, slow / typical / fast | 0 | +0.107 / +0.045 / +0.006 ns (`core_if_req` to `u_icache_data0.u_macro/A_ADDR[4]`) | 45 |
| setup, shift, slow / typical / fast | 0 | +3.648 / +4.800 / +5.396 ns | 45 |
| hold, shift, slow / typical / fast | 0 | +0.263 / +0.144 / +0.064 ns | 45 |
| transition, slow corner, func and shift | 1.263 ns (lower at macro pins) | 0 pins over; closest 0.591 ns at `u_icache_tag0.u_macro/A_ADDR[4]` against its 0.595 ns | 45 |
| time for the AHB master's one-flop reset sample to resolve, slow / typ / fast | none set | 4.573 / 5.950 / 6.722 ns | 45, `make patched-resolution-time` |
| skew per domain and shift group | 0.6 ns | 0.481 ns core (slow), 0.385 ns worst group | 45, `check_skew.py` |
| largest scan group share | 40% | 37.3% (group 2) | 45, `check_scan.py` |
| scan chains balanced | within 2% | 877 and 876 flops | 45, `check_scan.py` |
| scan shift through every chain, final netlist | pass | pass | 45, `scan_tb.sv` |
| no control output unknown after reset (Icarus, four states) | pass | pass | 45, `reset_tb.v` |
| hold buffers, share of cell area | 8% | 0.47% (259 cells) | 45, `check_holdshare.py` |
| power, func workload window (typical) | against 63.99 mW (release 1.4) | 64.09 mW (estimate, typical only) | 45 |
| static IR, func window | 1.6% at the peak | 0.469% (typical) | 45 |
| static IR, shift, alternating pattern, 1.25 times (typical) | 1.6% | 1.006% VDD | 45, `check_ir_shift.py` |
| routing rules, antennas, grid, placement, macros | clean | pass, 0 violations, 0 opens | 45 |
| LVS and DRC (kit deck) | clean | pass | 45 |
| timing views against flat timing | 5 ps | 0.7 ps worst, every arc | 45, `make check-views` |
| netlist with supply pins against the LVS netlist | equal, every supply pin on its rail | equal | 45, `make check-pg` |
| strict reading of the kit's antenna deck | no gate over 200 | 0 markers | 45, `make antenna-strict` |
| diode and resize stages within their scope | no cell moved but the listed ones | pass | 45, `make check-eco-scope` |
| spare cells, every standard cell within | 150 um of a cluster | 142.9 um worst, 73 clusters, 1,095 cells | 45, `make check-spares` |
| production March C- on the final netlist, 13 memories | pass, each injected fault reported | pass, 12 of 12 faults, slow and fast SDF runs pass | 45, `make patched-production-march` |
| reset falling across a clock edge, final netlist with cell delays, slow and fast | no torn AHB phase or table command | none: store, refill and ring pass at both corners; release 1.4 tears both (run 42) | 45, `make patched-reset-edge` |
| abstract routed in a trial top | no violation or open | 0 violations, 533 of 533 pins routed, antenna clean | 45, `make patched-trial-top` |
| static IR and power at the slow and fast corners | 1.6% | func 0.479% (slow) / 0.468% (fast), 53.02 / 77.78 mW; shift at 1.25 times 1.085% (slow) / 0.989% (fast) | 45, `make patched-power-corners` |
| port logs of the RTL and both netlists | equal | equal, 198,261 lines each | 45, `make patched-replay-compare` |
| the layout rebuilt and signed off from an empty clone | SIGNOFF PASS, same layout | 1.5: same final DEF, netlist and views byte for byte, SIGNOFF PASS (30 passed, lock not applicable there); the whole `make signoff` of both releases not run. 1.4: SIGNOFF PASS (run 40) | 45 |

## Open weaknesses

- Release 1.5's fast-corner func hold is +0.006 ns at sign-off (`core_if_req` to an
  instruction-cache data macro's address pin), and three more macro inputs read about
  +0.01 ns in a session on sign-off's parasitics: closed, with little margin.
- Release 1.5's empty-clone build ran `make patched-layout` in two steps (at 697f78b, then
  the last stage onward at d23f7c7) and `make patched-signoff`, not the whole
  `make signoff`, which rebuilds release 1.4 too (about 6 h).
- Release 1.5's last stage (`eco/mend_1v5.txt`) is a change list written for one layout,
  by instance name; the stage stops on any other layout, so a change to the flow or the
  sources ahead of it needs a new list. Its spare cluster repeats the spare stage's code
  (`flow/spares.tcl`), whose change would rerun both releases' layouts. The spare stage
  itself still places its clusters from the cells of global placement, so the routing
  repair can again put buffers beyond 150 um in another layout.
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
| `make check-pg`, `make antenna-strict`, `make check-eco-scope` | own checks of the supply-pin netlist, the strict antenna reading and the scope of the diode stage and of release 1.5's resize stage (each with a `-fault` target, as has the abstract check) |
| `make production-march`, `make replay-compare`, `make reset-edge-slow` | production March on the final netlist, port logs of RTL and netlists compared, and resets swept across clock edges on the final netlist with delays (also `-fast`, `-zero`) |
| `make check-spares`, `make metal-eco`, `make metal-eco-signoff` | the spare cells' mix, ties and spacing (with a `-fault` target), and the metal-only ECO trial with its sign-off run |
| `make trial-top`, `make trial-top-drc` | the abstract routed in a chip-style top, and DRC across its edges |
| `make patched-sources`, `make patched-ci` | release 1.5's patched copy in `build/barometer_1v5/src`, and its model tests, bench, coverage, mutants and unit benches (CI) |
| `make patched-layout`, `make patched-checks` | the whole flow on the patched copy with its last stage `5_7_mend` (`eco/mend_1v5.txt`), and its views, then its sign-off, own checks, production March and reset-sample resolution time; `patched-*` forms of the other targets run on it too |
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
