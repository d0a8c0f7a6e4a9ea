# Aizpute-FPG: attack fingerprint generator

The attack fingerprint generator of a 3.2 Tb/s DDoS scrubbing ASIC, in ASAP7 at 1.25 GHz. Eight identical port
partitions (`afg_port`, on the switched rail VDD_SW) count the header descriptors of one 400 Gb/s port each in
histograms and top-k tables held in eight SRAM macros. The always-on top level (`afg_top`, on VDD_AO) merges the
eight ports' tables once an epoch, tests each value's share of a destination's traffic against the host's
profiles and sends signatures on an AXI4-Stream. In all the block is 274,084 cells as routed (T23, P18) and 64 macros.

![Routed top level: eight partitions with their macros along the south edge, the top's cells by unit over ports 3 and 4 and down the channel between them, and the clock trunk (T23)](runs/afg_top_layout.png)

Both levels are signed off at the present RTL (fed02e5, where the top was changed so that a power-down during a
memory BIST completes; `runs/bist_power.rst`). The partition, unchanged since 24f6a7d (P18, commit 8189545):
SIGNOFF PASS in S13 and again in S16 at bb2d404 (28 checks, setup +6.9 ps, hold +6.4 ps, port skew 22.3 ps). The top
on it (T23, `make top-backend` at fed02e5 from synthesis, then `make -j2 signoff` at 4d4a513): SIGNOFF PASS with
29 checks, setup +9.7 ps, hold +13.9 ps, port skew 22.5 ps, IR drop by region 1.33%, 1.32% and 0.82%
against 2.0%, 654.9 mW. Both rows are in `runs/signoff.csv`. The hand-off
views are built on T23 and P18 and read back (`make views`, `make check-views`). Release 1.0 is not made (see
"Closed and open"). The records of the closure work are in `runs/top_closure.rst`, `runs/bist_walk.rst` and
`runs/bist_power.rst`, the earlier sign-offs in `runs/top_backend.rst`.

## Targets and results

The top's layout figures are of fed02e5 where the run is T23. The partition's are of 24f6a7d where the run is S12
to S16 or P18 (its RTL has not changed since), and of the RTL before it otherwise (T17 and earlier). The function
figures (bench, coverage, mutants) are of fed02e5 with bb2d404's bench.

| target | specification | measured | run |
|---|---|---|---|
| core clock, partition, routed | setup and hold at SS and FF | setup +6.9 ps, hold +6.4 ps (S10, old RTL: +5.6 / +5.0 ps) | S13, S16 |
| partition port skew | 40 ps | 22.3 ps at SS (S12, before the export band branch: 44.8 ps, fail) | S13 |
| core clock, top, routed | setup and hold at SS and FF | setup +9.7 ps, hold +13.9 ps, both modes, every corner (TT hold +21.0 ps; T22: +9.0 / +14.8 ps) | T23 |
| flat timing, top with 8 partitions | setup and hold | setup +6.9 ps (SS), hold +6.4 ps (FF, inside a partition); out of the partitions +14.8 ps | T23, own check |
| partition cells, placed / routed | about 25,000 | 25,935 / 28,837 (`TOPK_DEPTH` 7); routed at 24f6a7d 29,780 | P9, P12; P18 |
| top cells, placed / routed | about 16,000 | 32,337 / 37,147; routed at fed02e5 35,844 | T10, T17; T23 |
| all cells, routed | about 216,000 | 274,084 (T17 and P12: 267,843) | T23, P18 |
| partition utilization | 54% | 54.3% placed, 56.6% routed; at 24f6a7d 54.0% synthesized, 57.0% routed (outline fixed at 125.28 um) | P9, P12; P18 |
| die outline | near 4:1 | 1,110.24 x 273.78 um, 303,961.5 um2 (4.06:1) | T10 |
| SLVT share by count | at most 25% | partition 14.8%, top 10.7% | T23, P18 |
| static IR, partition share | 0.4% | 0.32% VDD, 0.29% VSS | S13 |
| static IR, top share, grid by region | 2.0%, with 15% margin | VDD_SW 1.33%, VSS 1.32%, VDD_AO 0.82% (34%, 34%, 59% margin) | T23 |
| partition DRC, LVS, routing | no marker beyond a stock block's | pass | S13 |
| top DRC, LVS, routing, grid, placement, macros | | pass | T23 |
| top electrical | Liberty's slew, capacitance, fanout | pass, worst slew 287.6 ps against 320 | T23 |
| chip power, workload | | 654.9 mW (T22: 654.9 mW) | T23 |
| top clock-pin slew | 60 ps at TT | 53.9 ps (T13: 66.9 ps on 8 pins) | T23 |
| top port skew | 40 ps | 22.5 ps at SS, 23.2 at TT, 23.5 at FF; clocks 16 of 16 (T13: 56.8 ps at SS) | T23 |
| partition power, workload | | 79.5 mW; macros 56.4 mW in S16 (S10: 78.8 mW) | S13, S16 |
| descriptors per 1,000 cycles, lowest port / lost | at least 476 / 0 | 476 / 0 | bench `test=workload` (T23) |
| `TOPK_DEPTH` | 6 to 8, planned 8 | 7 | `runs/topk_depth.rst` |
| mutants caught, partition / top | 26 of 30 | 30 / 28 (29 / 28 by the design's own bench) | S16, T23 |
| RTL coverage, lines and branches | 90% | partition 96.2% and 97.5%, top 98.1% and 98.2% | S16, T23 |

Timing is at the SS corner for setup and FF for hold, with the sign-off's parasitics unless a row says placed.
Each run is described in `runs/`, and `runs/index.rst` names its commit.

## RTL freeze

The RTL was frozen at 7667cc3 and has changed twice since, each time for a defect shown by a failing test. At
24f6a7d a memory BIST during an export walk, or ending just before an epoch end, stopped the merge and the power
handshake until core reset; only `afg_port`, `afg_export` and `afg_mbist` changed (`runs/bist_walk.rst`). At
fed02e5 a power-down during a memory BIST that a walk waited on did not complete while `mbist_start` stayed high;
only `afg_top` and `afg_merge` changed (`runs/bist_power.rst`). A later RTL change needs a reason from a report, a
review or a failing test. Coverage runs in CI from the freeze on.

## Using it

The project needs these tools on the PATH: `signoff` (the project's sign-off command), OpenROAD and OpenSTA,
Yosys with read_slang, Verilator, Icarus Verilog and KLayout with its Python module (`$PYTHON_EXE`), and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants at both levels, the partition through global placement, the early sign-off checks of both levels, and the floorplan checks of both levels (`.ci/run` calls it) |
| `make port-backend` | the partition from synthesis through scan, clock tree, routing, ECO and GDS, and its views for the top |
| `make top-backend` | the top from synthesis to GDS on the partition's views, and the bump feed points for sign-off |
| `make -j2 signoff` | both levels to GDS, `signoff run --record` on `afg_port` (beside the top's backend; redone only when what it reads changes or its last run did not pass) and then on `afg_top`, and the own checks (`make -k checks`) |
| `make checks` | the own checks below, each on its input and on its bad case |
| `make views` | the hand-off views from the final databases into `build/views`; `make check-views` reads the GDS, LEF, pin order and Liberty models back and fails on a damaged copy of each (the netlists, SPEF, SDC, UPF and IR maps are copied, not read back) |
| `make picture` | the layout picture above, from the final databases |

A stage is redone when the content of its inputs changes, not their dates. `build/` is a link to a folder
outside the checkout. `.ci/run` took 23 minutes from a clean clone with an empty HOME on the present machine
(commit ce4cec9, 1,376 s), and passed from a clean clone with an empty HOME at 3d5be55 (1,530 s) at 4dcbb3c (1,654 s, beside the top's layout), at 010c6f5 (1,670 s, beside no other run) at c7601e0 (1,946 s, beside the own checks and a function run), at e743cc9 (1,742 s, beside no other run) and at e272c22 (1,758 s, beside no other run). At 62731d7 it failed in `ci-early`: the top's SDC looked for a view derate
file that the early check, with no partition built, does not have. 58ddb5d fixes that; on the same clone
`ci-early`, `ci-floorplan` and `ci-floorplan-top` then passed (13 minutes), and the whole `.ci/run` then passed from a
clean clone with an empty HOME at baa68cb (2,323 s, beside no other run). With P13 merged and the views
rewritten, it passed again from a clean clone with an empty HOME at 7b781b1 (2,052 s, beside the release build's
partition ECO and sign-off), and with the views' early arcs at 97576b6 (2,449 s) and 007e4d0 (2,549 s), each beside
the release build's partition stages. On the present machine, from an empty build folder, the partition took 56 minutes to GDS
and views (P12) and the top 100 minutes (T10), on 4 and 8 threads; the sign-offs took 27 minutes (S7, -j 4) and
84 minutes (T10, -j 8, beside another layout run). With the top's routes on 12 threads, T23 took 3 hours 39
minutes from synthesis to GDS (beside the partition's sign-offs and the top's function checks), and the top's
sign-off 98 minutes (-j 12, beside the own checks).

## Own checks

| check | what it runs | input | result |
|---|---|---|---|
| four-state reset | Icarus, no control output unknown after reset | RTL | pass (fed02e5) |
| power cycle | partition outputs unknown while off, then no always-on register or output unknown | RTL | pass (fed02e5) |
| clamps | every VDD_SW output into always-on logic passes its clamp | top `final.v` | pass (T23) |
| scan flush, partition | the four chains | partition `final.v` | pass (P18) |
| scan flush, chip | all 36 chains through the top and eight partition copies (Verilator) | both `final.v` | pass (T23, P18) |
| memory BIST, partition | March C- on the eight macros (Icarus) | partition `final.v` | pass (P18) |
| memory BIST, chip | all 64 macros, each word and bit exercised (Verilator) | both `final.v` | pass (T23, P18); since a mend at T22, the check ends each escaped net name of P18's netlist with the space that Verilator needs |
| UPF | every name of `upf/afg_top.upf` against the netlist and the grid | top `synth.v` | pass |
| power cycle, gate level | the same sequence on the top's final netlist (Icarus, kit models), partitions as RTL | top `final.v` | pass (T23) |
| flat timing | `sta` on both netlists and SPEFs, func and shift at SS and FF | both `final.v` | pass (T23): setup +6.9 ps at SS, hold +6.4 ps at FF (inside a partition), out of the partitions +14.8 ps; both modes (T16: fail, hold -6.2 ps) |
| views against flat | hierarchical and flat slack at every partition bus, within 5 ps (`make check-hier-flat`, in `make checks` from c077c41) | T23's top with P18's views | pass: every class within 3.5 ps, hold out of the partitions within 0.9 ps (with c077c41's views, before the early arcs: up to 9.1 ps worse with the views) |
| levels | SLVT share, utilization, outlines, cell counts | both `final.odb` | pass (T23 and P18, 274,084 cells) |
| IR maps | drop of every rail from the sign-off runs, drawn into `runs/ir/` over one extent a level | sign-off outputs | pass (S16, T23) |
| shift views | the partition's shift views against its func views at SS, TT and FF, within 0.01 ps | partition views | pass (P18, `make check-shift-views`: 326 arcs a corner, largest difference 0.00092 ps) |
| floorplan | the partition's macro, pin and halo rules | partition `place.odb` | pass (in CI) |
| floorplan, top | pin order and sides, partition row and spacing, bump lattice by rail, routing layers, M6 straps joined to M7 | top `final.odb`; in CI the grid on the placed partition's views | pass (T23 final; CI on ce4cec9) |

Each check fails on a missing tool or file, a crash, a time-out or a missing result line, and `make checks` runs
each on its bad case in `tests/cases/` and requires the failure it looks for. On T23 and P18 every check passed, and
every bad case failed, in `make -k checks`, the last step of `make -j2 signoff` at 4d4a513 (08:33 to 09:38, after
the top's sign-off); `make -j2 signoff` ended with status 0.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/` | the top-level testbench and the project's models of the two macros |
| `model/` | the reference model (`python3 model/afg_model.py --selftest`) |
| `constraints/` | SDC by level and mode, and the flow's own constraints |
| `upf/` | the top's power intent |
| `flow/` | the Tcl flow: shared stages in `flow/lib`, each level's setup, floorplan, grid, scan and clock scripts |
| `signoff/` | sign-off configuration, locked limits, the generated bump feed points and the list of open items |
| `tests/` | the project's own checks and their bad cases |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the run table, the record of each run that decided something, layout pictures and IR maps |

## Closed and open

Closed:
- Specification, interface, integration notes and design review table (findings R1 to R11, S1 to S4 and layout
  rows L1 to L7), the outline and cell counts from the routed partition, and the clock tree as built.
- RTL of both levels at full size, at fed02e5 (frozen at 7667cc3, changed for memory BIST during an export walk at
  24f6a7d and for a power-down during such a test at fed02e5); the bench's twelve runs pass at both levels, its
  memory BIST run with the tests that failed before each change, and coverage passes at both levels (S16, T23).
- Mutants: partition 30 of 30 with its own bench of every export beat (S16), top 28 of 30 and 18 of 20 in
  control logic (T23); the top's two survivors and two of the control draw are the ones argued equivalent in the
  design review (section "Mutants that no port shows"). The control survivor of the first test of fed02e5 (M11,
  the mend taken out of slice 1 alone) is caught since bb2d404.
- The partition at 24f6a7d: SIGNOFF PASS in S13 (P18, commit 8189545, 28 checks, setup +6.9 ps, hold +6.4 ps, port
  skew 22.3 ps at SS, IR 0.32%, 79.5 mW), and again through make at fa001fd (S14), 647016d (S15) and bb2d404
  (S16) with the same figures, its row in `runs/signoff.csv`. Its outline is fixed at 125.28 um
  (3d5be55), and its export band's port registers hang on a clock branch of their own from the clock pin's buffer
  (8189545), since S12 on the tree alone failed port skew at 44.8 ps.
- At the RTL before 24f6a7d, the partition through scan, clock tree, routing, ECO and GDS: SIGNOFF PASS in S5 to S8 (setup +7.3 ps, hold
  +4.3 ps), and with the clock buffer at its pin in S9 and S10; S10 comes from the release build (`make -j2
  signoff` at c077c41 from an empty build folder, run P14) and was the row in `runs/signoff.csv` until S13: setup +5.6 ps,
  hold +5.0 ps, IR 0.29%, 78.8 mW, 28 checks.
- The top at fed02e5, on P18: SIGNOFF PASS in T23 (`make top-backend` at fed02e5 from synthesis, then `make -j2
  signoff` at 4d4a513; `runs/bist_power.rst`, "The top on P18: T23"), recorded in `runs/signoff.csv`: 29
  checks, setup +9.7 ps at SS, hold +13.9 ps at FF (+21.0 ps at TT), port skew 22.5 ps, clock-pin slew
  53.9 ps, IR drop 1.33%, 1.32% and 0.82%, 654.9 mW, 35,844 top cells. Its own checks pass in `make -k checks`
  (flat timing setup +6.9 ps, hold +6.4 ps; views against flat timing within 3.5 ps on every class). No ECO script
  or patch was written for the change of fed02e5 (the top was laid out again from synthesis, and its two ECO
  stages are the flow's own) nor for that of 24f6a7d (both levels laid out again from their floorplans). At 24f6a7d the top passed sign-off as T22 (`runs/bist_walk.rst`).
- At the RTL before 24f6a7d, the top: SIGNOFF PASS in T17 (a55117c, `runs/top_closure.rst`, "The views' clock-to-output arcs, and the
  second ECO: T17"), recorded in `runs/signoff.csv`: slack in func and shift at SS, TT and FF (setup +10.2 ps,
  hold +15.0 ps at FF, +21.7 ps at TT), clocks (port skew and clock-pin slew, open since T6, closed by the ECO's
  clock trims on the routed database; clock-pin slew 49.5 ps against 60), electrical, drc, LVS, routing, IR and
  power (649.7 mW). The ECO runs twice: the first trims the clock and repairs, the second repairs again on the
  first one's extracted wires, which closed T16's 6.2 ps hold miss on a trimmed flop's scan link.
- The partition views' clock-to-output arcs: OpenSTA's timing model writes them from the latest path only, and
  the earliest is up to 10.7% shorter, so hold out of the partitions read up to 26.5 ps better with the views
  than flat. Each arc now has an early twin, conditioned on the clock pin, whose tables give the partition's
  earliest path under the top's 0.95 derate (e6ef192, record section "Early clock-to-output arcs"); one early
  derate per view before it (T17, c077c41) left hold out of the partitions up to 9.1 ps pessimistic.
- Flat timing (own check) passes on T23 in both modes: setup +6.9 ps at SS, hold +6.4 ps at FF (inside a
  partition), +14.8 ps out of the partitions (T17: +7.3, +4.3 and +14.4 ps).
- The grid by region (VDD_SW and VSS over the partitions, VDD_AO and VSS over the strips and channels, a
  21-column bump lattice): signed off in T10 and again in T13 at 1.32%, 1.31% and 0.93% drop against the top's
  2.0% share, with drc, grid, LVS and routing passing, in T17 and T22 at the same figures to within 0.01 point,
  and in T23 at 1.33%, 1.32% and 0.82%; the IR maps of S16 and T23 are in `runs/ir`.
- The tree builder no longer moves or clones the top's branch heads (T12 on), and the sequencer's copies are
  placed by their loads: port skew fell from 183.6 ps (T11) to 56.8 ps (T13).
- The top's floorplan check, the partition's shift views against its func views (`make check-shift-views`), the
  hold buffers by class (`make report-hold-classes`, 2,326 in T13 against 2,898 in T10), the layout picture (T23), and
  the UPF and own checks listed above. The hand-off views on T23 and P18: `make -j3 views` and `make check-views`
  at 4d4a513 (16 minutes): every view written, every read-back passing (the Liberty models within 45.7 ps of flat
  timing against the 80 ps allowed), each damaged copy failing (`runs/bist_power.rst`, "Hand-off views on T23"; on
  T22 within 41.5 ps, `runs/bist_walk.rst`; on T17 they were built by hand, `runs/top_closure.rst`).

- The views against flat timing, on T17's top with P13's partition: the views' input checks are tables over the
  data pin's slew, their input loads have least and most values, they take the clock pin's slew that the top
  drives, and their clock-to-output arcs pass through the partition's timed latest paths (c077c41, record
  section "Views that time as flat does"). Setup into the partitions, which read up to 24.1 ps better with S8's
  views, now agrees within 1.0 ps, as do hold into them and setup out of them. P13 (the clock buffer at the
  partition's pin, sign-off S9 PASS) is merged, since without it the top's clock gate drives the partition's
  clock wire as a lump that no view setting matches. With the early arcs (e6ef192), hold out of the partitions
  agrees within 1.2 ps too, and `tests/compare_hier_flat.sh` passes on that pair, on T22 with P18's views
  (`make check-hier-flat`: every class within 3.3 ps) and on T23 (within 3.5 ps); `signoff run --only slack` reads
  the arcs alike (worst hold at FF +15.0 ps inside the top, against +11.6 ps out of a partition before).

Open (each item with its figure in `signoff/pending`):
- Release 1.0 is not made: no release run (`signoff run --release`, a tag) at fed02e5, and the items of
  placement and size below stay open. The release build at e6ef192 (P15 and T19) was given up with its machine and
  with the RTL change: its partition passed sign-off (S11) and `signoff run --release`, and its top reached GDS
  after two ECOs (the flow's extraction: setup +10.2 ps, hold +15.0 ps), without a sign-off
  (`runs/top_closure.rst`, "The release build resumed").
- The top's ECO reroute stops once on DRT-1231 on a scan pin that it did not touch (T19: both ECOs; T22 and T23:
  the first, on a scan input), and `flow/lib/eco_route.sh` then frees that cell's nets and routes again, which costs
  25 to 50 minutes.
- Placement does not follow the floorplan (class 1 of the closure work): the slices' registers stand up to 305 um
  from their partitions, so an isolation flop cannot sit both with its clamps and with its partition's branch.
  Placement regions over-packed the centre in every trial (T7). Moving the slices over their partitions by script
  after placement (branch `slices`) took setup at placement from -71.5 ps to -189.9 ps, since the central merge
  reads every slice's data from up to 450 um; a register stage between slice and merge would be an RTL change.
- The top is over twice its planned size (35,844 routed cells against 16,000 in T23), and the chip 27% over its
  216,000.
- The bench does not reach the merge's half of fed02e5 (the beat count restarting in `IDLE`): with that half taken
  out, a sweep outside the bench corrupted the first record after a power cycle in 24 of 427 runs, all with
  `pwr_req` falling in a window of about 2 cycles at the start of a field. The cuts of `test=mbist_power` that make
  slices 1 to 7 wait are placed by offsets tuned to the present RTL's walk timing, which no output shows
  (`runs/bist_power.rst`, "Function checks and a better test").
