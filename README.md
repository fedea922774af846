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
routed layout of run 12: the instruction cache's four macros in the north-west corner,
the data cache's in the north-east corner, the three scheduler macros along the south
edge, and the flops coloured by scan group (blue 0, red 1, green 2).

## Status

The RTL is frozen, and the die is fixed at 2,176 x 1,360 um. Run 12 took the frozen RTL to
a routed GDS with three rounds of a timing ECO on the sign-off command's own parasitics.
One whole run of the sign-off command on that layout (run 14, `runs/14_whole_signoff.rst`)
gave **SIGNOFF PASS**: 30 checks passed in both modes and at every corner, DRC and LVS
included, and the record check found every main figure within 2% of `runs/signoff.csv`.
The project's own checks pass on the same layout. `signoff/pending` holds no row.

`make signoff` from a clean checkout of commit e9a569a, with an empty `HOME` and 8
threads (run 16, `runs/16_clean_make_signoff.rst`), rebuilt that layout byte for byte
(databases, DEF, netlist, LEF and Liberty views identical; the GDS and SPEF differ only in
their dates), gave **SIGNOFF PASS** again (29 checks passed; the lock check does not apply
in a clone without the specification's limits beside it, and run 14 passed it), and
passed every one of the project's own checks. It exited with status 0 after 4 h 43 min:
3 h 16 min to the GDS and views, 80 min of sign-off (drc the longest), 8 min of own checks.
Run 15 (`runs/15_clean_rebuild.rst`) records the earlier rebuild that stopped in ECO
round 2 and the flow fix that followed it.

Open: nothing of the sign-off; the known weaknesses below stay.

| target | limit | measured | run |
|---|---|---|---|
| bench, twelve runs on the RTL | pass | pass | run 12 sign-off (bench) |
| full test pass at a quarter of cycles idle | 600,000 cycles | 206,281 cycles | bench `+test=workload` |
| idle cycles per word | 14 | 14 | bench `+test=workload` |
| mutants caught, all modules / control logic | 26 of 30 / 14 of 20 | 27 / 19 | run 12 sign-off (mutants) |
| RTL coverage, lines / branches | 90% / 90% | 99.5% / 98.8% | run 12 sign-off (coverage) |
| bench on the synthesized and final netlists, four starts | pass | pass, all twelve runs | run 12 sign-off (gatesim) |
| netlists equal to synthesis and RTL (equiv, rtl) | pass | pass | run 12 sign-off |
| crossings, structure, size | pass | pass | run 12 sign-off |
| protocol models | no error or deadlock, 5 minutes each | pass, 123 s and 29 s | `make model` (earlier machine) |
| cells after synthesis, ENGINES = 2, buffers aside | about 31,000 planned | 40,261 (46,204 with buffers) | run 12 |
| macro area | at least 579,800 um2 | 579,854 um2 | run 12 |
| utilization, cells and macros over the core | 52% | 51.92% (2,176 x 1,360 um die) | run 12, `check_utilization.py` |
| routed setup, func, slow / typical / fast | 0 | +0.024 / +1.118 / +1.649 ns | run 12 sign-off (slack) |
| routed hold, func, slow / typical / fast | 0 | +0.259 / +0.149 / +0.049 ns | run 12 sign-off (slack) |
| routed setup, shift, slow | 0 | +3.708 ns | run 12 sign-off (slack) |
| routed hold, shift, slow / typical / fast | 0 | +0.259 / +0.160 / +0.089 ns | run 12 sign-off (slack) |
| slew, capacitance, fanout, port buffers | none over | none over | run 12 sign-off (electrical) |
| clock skew at the registers (sign-off) | 0.6 ns | 0.405 ns | run 12 sign-off (clocks) |
| skew per domain and shift group | 0.6 ns | 0.395 ns core, 0.337 ns worst group | run 12, `check_skew.py` |
| largest scan group share | 40% | 37.2% (group 2) | run 12, `check_scan.py` |
| scan chains balanced | within 2% | 876 and 875 flops | run 12, `check_scan.py` |
| scan shift through every chain, final netlist | pass | pass, 0 wrong bits | run 12, `tests/gate/scan_tb.sv` |
| no control output unknown after reset (Icarus, four states) | pass | pass | run 12, `tests/gate/reset_tb.v` |
| hold buffers, share of cell area | 8% | 0.71% | run 12, `check_holdshare.py` |
| static IR drop, func workload window (typical corner) | 1.6% at the peak | 0.47% (VDD), 0.43% (VSS) at 70.4 mW | run 12 sign-off (ir) |
| static IR drop, shift mode, alternating pattern in every chain | 1.6% at the peak | 1.07% (VSS), 0.87% (VDD) at 105 mW | run 12, `check_ir_shift.py` |
| routing rules, antennas, grid, placement, macros | clean | pass (0 rule markers, 0 antenna nets, 0 opens) | run 12 sign-off |
| LVS | clean | pass, 12 of 12 items | run 12 sign-off |
| DRC (kit deck) | clean | pass, 862 rules, 0 markers; GDS equal to the database | run 12 sign-off |

Figures come from commit 2e8b7d5 and the layout of run 12 (`runs/12_eco_signoff.rst`); the
whole sign-off run of commit 96c51c7 on that layout (run 14) and the clean-checkout
`make signoff` of commit e9a569a (run 16) repeated them.
The frozen RTL is that of commit 982e66e. Timing is the sign-off command's, with its own
extraction, propagated clocks, 5% derate and 0.25 ns setup uncertainty.

Known weaknesses:

- Four mutants survive the bench (three of the general draw, one of the control draw).
  Each was traced to a change that no port or macro pin shows under the specification;
  the reasons are in `runs/13_mutants.rst`.
- The bench draws its random traffic from one generator shared by processes that run on
  the same clock edge, so a netlist can receive different traffic from the RTL. Every run
  passes on both netlists from four starts, but the traffic of a netlist run is not that
  of the RTL run.
- The flow's own extraction reads about 0.5 ns more setup slack than the sign-off
  command's, whose slow corner scales capacitance by 1.12. The timing ECO therefore reads
  the sign-off command's parasitics, which costs an extraction run for each round.
- The timing ECO's rounds 1 and 2 repair setup to 0.05 ns and leave the nets over a
  limit to round 3, because with buffering and 0.2 ns in round 1 the resizer stopped in
  round 2 on a global route that it could not walk (RSZ-0074). The stop repeats on the
  same net in a separate build; the cause inside the tool was not found. The trials are
  in `runs/15_clean_rebuild.rst` and `runs/16_clean_make_signoff.rst`.

## Using the repository

The project needs these tools on the path: `signoff` (the sign-off command, which judges
everything the project builds), OpenROAD, Yosys with `read_slang`, Verilator, Icarus
Verilog, KLayout, Python 3 with pytest, and rumur for the protocol models. The IHP SG13G2
kit must be installed under `$PDK_ROOT`, and ORFS's platform files under `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make test` | the reference-model tests, then the sign-off command's lock, design, bench, coverage and mutant checks (the CI test command) |
| `make model` | both Murphi models, about 3 minutes (outside CI) |
| `make place` | synthesis, floorplan, power grid, scan replacement, placement and placed timing of both modes |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make early` | the sign-off command's constraint checks on the placed database |
| `make gds views` | scan stitching, clock trees, routing, the three timing ECO rounds, GDS, LEF and Liberty views |
| `make signoff` | everything above, the whole sign-off run and the project's own checks (hours, outside CI) |

Build results go to `build/`, which is never committed.

## Documents

- `doc/specification.rst`: the design, its pipelines, the online and production test,
  clocks, modes and resets, floorplan, power grid and the main sizes and margins.
- `doc/interface.rst`: every port and ring register, and the outcome wherever requests
  meet on one address or resource.
- `doc/design_review.rst`: the review findings, their fixes and the tests that cover them.
- `doc/integration.rst`: what the chip must provide.
- `runs/`: the runs table and a record of each run that decided something.
