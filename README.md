# Aizpute-FPG: attack fingerprint generator

The attack fingerprint generator of a 3.2 Tb/s DDoS scrubbing ASIC, in ASAP7 at 1.25 GHz. Eight identical port
partitions (`afg_port`, on the switched rail VDD_SW) count the header descriptors of one 400 Gb/s port each in
histograms and top-k tables held in eight SRAM macros. The always-on top level (`afg_top`, on VDD_AO) merges the
eight ports' tables once an epoch, tests each value's share of a destination's traffic against the host's
profiles and sends signatures on an AXI4-Stream. In all the block is 268,242 cells as routed (T10, P12) and 64 macros.

![Routed top level: eight partitions with their macros along the south edge, the top's cells by unit over ports 3 and 4 and down the channel between them, and the clock trunk](runs/afg_top_layout.png)

The design is **not signed off**. Both levels are routed to GDS. The partition is SIGNOFF PASS (S7, rebuilt from
an empty build folder at e34fa51, with the figures of S5 and S6). The top's latest full sign-off (T10, commit
e34fa51) passes 26 checks, among them drc, LVS, routing and IR drop on the grid by region (VDD_SW 1.32%, VSS
1.31%, VDD_AO 0.99% against 2.0%), and misses setup (-34.9 ps on the malformed-packet counter), hold (-13.7 ps on
21 partition-to-slice paths), slew on 3 pins (327 ps against 320) and the clocks (port skew 182.9 ps against 40,
clock-pin slew 60.2 ps against 60 on 2 pins). T11 (commit 0e19c2b, the main line's flow) keeps the counter
together, repairs hold with a margin and reroutes nets with late loads: sign-off's slack and electrical checks,
run alone on it, pass (setup +8.8 ps, hold +15.0 ps), and so does its clock-pin slew; port skew stays at 183.6 ps,
and its full sign-off has not run. Flat timing, an own check, fails on T10. The records of the
closure work are in `runs/top_closure.rst`, the earlier sign-offs in `runs/top_backend.rst`.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, partition, routed | setup and hold at SS and FF | setup +7.3 ps, hold +4.3 ps | S7 (as S5, S6) |
| core clock, top, routed | setup and hold at SS and FF | setup +8.8 ps, hold +15.0 ps (sign-off's slack check alone); T10 -34.9 ps on the counter and -13.7 ps | T11, T10 |
| flat timing, top with 8 partitions | setup and hold | setup -68.7 ps (SS, scan_in into port 7 in func), hold -12.0 ps (FF, 24 endpoints) | T6, own check |
| partition cells, placed / routed | about 25,000 | 25,935 / 28,837 (`TOPK_DEPTH` 7) | P9, P12 |
| top cells, placed / routed | about 16,000 | 32,337 / 37,546 | T10 |
| all cells, routed | about 216,000 | 268,242 | T10, P12 |
| partition utilization | 54% | 54.3% placed, 56.6% routed | P9, P12 |
| die outline | near 4:1 | 1,110.24 x 273.78 um, 303,961.5 um2 (4.06:1) | T10 |
| SLVT share by count | at most 25% | partition 16.8%, top 11.0% | T10, P12 |
| static IR, partition share | 0.4% | 0.29% VDD, 0.23% VSS | S7 |
| static IR, top share, grid by region | 2.0%, with 15% margin | VDD_SW 1.32%, VSS 1.31%, VDD_AO 0.99% (34%, 35%, 50% margin) | T10 |
| partition DRC, LVS, routing | no marker beyond a stock block's | pass | S7 |
| top DRC, LVS, routing, grid, placement, macros | | pass | T10 |
| top electrical | Liberty's slew, capacitance, fanout | pass (T10: slew 326.6 ps against 320 on 3 pins of one net) | T11 |
| chip power, workload | | 649.9 mW | T10 |
| top clock-pin slew | 60 ps at TT | pass (T10: 60.2 ps on 2 of 5,644 pins) | T11 |
| top port skew | 40 ps | 183.6 ps, 3 of 14 port registers (T10 182.9 ps) | T11 |
| partition power, workload | | 78.8 mW, macros 56.4 mW | S7 |
| descriptors per 1,000 cycles, lowest port / lost | at least 476 / 0 | 476 / 0 | bench `test=workload` |
| `TOPK_DEPTH` | 6 to 8, planned 8 | 7 | `runs/topk_depth.rst` |
| mutants caught, partition / top | 26 of 30 | 30 / 28 (29 / 28 by the design's own bench) | S7, T10 |
| RTL coverage, lines and branches | 90% | partition 95.5% and 96.9%, top 97.2% and 96.6% | S7, T10 |

Timing is at the SS corner for setup and FF for hold, with the sign-off's parasitics unless a row says placed.
Each run is described in `runs/`, and `runs/index.rst` names its commit.

## RTL freeze

The RTL is frozen at commit 7667cc3: `rtl/` has not changed since, and the runs above are of that RTL. A later
RTL change needs a reason from a report, a review or a failing test. Coverage runs in CI from the freeze on.

## Using it

The project needs these tools on the PATH: `signoff` (the project's sign-off command), OpenROAD and OpenSTA,
Yosys with read_slang, Verilator, Icarus Verilog and KLayout with its Python module (`$PYTHON_EXE`), and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants at both levels, the partition through global placement, the early sign-off checks of both levels, and the floorplan checks of both levels (`.ci/run` calls it) |
| `make port-backend` | the partition from synthesis through scan, clock tree, routing, ECO and GDS, and its views for the top |
| `make top-backend` | the top from synthesis to GDS on the partition's views, and the bump feed points for sign-off |
| `make signoff` | both levels to GDS, `signoff run` on `afg_port` and then `afg_top`, and the own checks |
| `make checks` | the own checks below, each on its input and on its bad case |
| `make views` | the hand-off views from the final databases into `build/views`; `make check-views` reads the GDS, LEF, pin order and Liberty models back and fails on a damaged copy of each (the netlists, SPEF, SDC, UPF and IR maps are copied, not read back) |
| `make picture` | the layout picture above, from the final databases |

A stage is redone when the content of its inputs changes, not their dates. `build/` is a link to a folder
outside the checkout. `.ci/run` took 23 minutes from a clean clone with an empty HOME on the present machine
(commit 9237882, with nothing else running). On the present machine, from an empty build folder, the partition took 56 minutes to GDS
and views (P12) and the top 100 minutes (T10), on 4 and 8 threads; the sign-offs took 27 minutes (S7, -j 4) and
84 minutes (T10, -j 8, beside another layout run).

## Own checks

| check | what it runs | input | result |
|---|---|---|---|
| four-state reset | Icarus, no control output unknown after reset | RTL | pass |
| power cycle | partition outputs unknown while off, then no always-on register or output unknown | RTL | pass |
| clamps | every VDD_SW output into always-on logic passes its clamp | top `final.v` | pass (T10) |
| scan flush, partition | the four chains | partition `final.v` | pass |
| scan flush, chip | all 36 chains through the top and eight partition copies (Verilator) | both `final.v` | pass (T10, P12) |
| memory BIST, partition | March C- on the eight macros (Icarus) | partition `final.v` | pass |
| memory BIST, chip | all 64 macros, each word and bit exercised (Verilator) | both `final.v` | pass (T10, P12) |
| UPF | every name of `upf/afg_top.upf` against the netlist and the grid | top `synth.v` | pass |
| power cycle, gate level | the same sequence on the top's final netlist (Icarus, kit models), partitions as RTL | top `final.v` | pass (T10) |
| flat timing | `sta` on both netlists and SPEFs, func and shift at SS and FF | both `final.v` | fail (T10): setup -34.9 ps at SS (the counter, as hierarchically), hold -26.2 ps at FF out of the partitions (hierarchically -13.7 ps); not run on T11 |
| views against flat | hierarchical and flat slack at every partition bus, within 5 ps (`make check-hier-flat`, not in `make checks`) | T6 databases | fail: out-of-partition hold up to 26.5 ps apart |
| levels | SLVT share, utilization, outlines, cell counts | both `final.odb` | pass (T10, 268,242 cells) |
| IR maps | drop of every rail from the sign-off runs, drawn into `runs/ir/` | sign-off outputs | pass (S7, T10) |
| shift views | the partition's shift views against its func views at SS, TT and FF, within 0.01 ps | partition views | pass (P12, largest difference 0.00064 ps) |
| floorplan | the partition's macro, pin and halo rules | partition `place.odb` | pass (in CI) |
| floorplan, top | pin order and sides, partition row and spacing, bump lattice by rail, routing layers, M6 straps joined to M7 | top `final.odb`; in CI the grid on the placed partition's views | pass (T10 final, CI on c1f5d37) |

Each check fails on a missing tool or file, a crash, a time-out or a missing result line, and `make checks` runs
each on its bad case in `tests/cases/` and requires the failure it looks for.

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
- RTL of both levels at full size, frozen at 7667cc3; the bench's twelve runs pass, and coverage passes at
  both levels.
- Mutants: partition 30 of 30 with its own bench of every export beat, top 28 of 30 (S7, T10); the top's two
  survivors and two of the control draw are proved equivalent in the design review (section "Mutants that no
  port shows").
- The partition through scan, clock tree, routing, ECO and GDS: SIGNOFF PASS in S5, S6 and S7 (run P12 from an
  empty build folder on this machine), setup +7.3 ps, hold +4.3 ps, IR 0.29% / 0.23%, 78.8 mW.
- The grid by region (VDD_SW and VSS over the partitions, VDD_AO and VSS over the strips and channels, a
  21-column bump lattice): signed off in T10 at 1.32%, 1.31% and 0.99% drop against the top's 2.0% share, with
  drc, grid, LVS and routing passing; the IR maps of T10 are in `runs/ir`.
- The top's floorplan check, the partition's shift views against its func views (`make check-shift-views`), the
  views and their read-backs (last built on T6's databases; not rebuilt on T10 or T11), the layout picture, and
  the UPF and own checks listed above.

Open (each sign-off item with its figure in `signoff/pending`):
- The top has no SIGNOFF PASS. Its clocks miss in T10: port skew 182.9 ps against 40, since the sequencer's
  copies now hang on their partitions' taps, whose branches also carry slice registers up to 500 um away, and
  clock-pin slew 60.2 ps against 60 on two pins. T10's setup (-34.9 ps, the counter), hold (-13.7 ps), slew
  (3 pins) and clock-pin slew misses are answered in T11, whose slack, electrical and clock-pin slew pass; its port
  skew is 183.6 ps, and its full sign-off has not run.
  The record row waits for the rest.
- Placement does not follow the floorplan (class 1 of the closure work): the slices' registers stand up to 500 um
  from their partitions, so they cannot hang on their partitions' taps, and the isolation registers cannot share
  a branch with them. Placement regions over-packed the centre in every trial (T7).
- Flat timing (own check) and the hierarchical against flat comparison (up to 26.5 ps on hold out of the
  partitions, T6): the partition's clock pin has 16 ps of wire before its first buffer, and a buffer at the pin
  (P12a) did not route cleanly through the ECO.
- The top is over twice its planned size (37,546 routed cells against 16,000), and the chip 24% over its 216,000.
- The top's shift-mode timing reads the partition's func views, since `signoff` takes one Liberty per corner for
  a macro (a `tool:` row in `signoff/pending`); `make check-shift-views` shows the two equal within 0.001 ps.
- Release 1.0 is not made: it waits for the top's sign-off.
