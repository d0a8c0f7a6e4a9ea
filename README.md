# Aizpute-FPG: attack fingerprint generator

The attack fingerprint generator of a 3.2 Tb/s DDoS scrubbing ASIC, in ASAP7 at 1.25 GHz. Eight identical port
partitions (`afg_port`, on the switched rail VDD_SW) count the header descriptors of one 400 Gb/s port each in
histograms and top-k tables held in eight SRAM macros. The always-on top level (`afg_top`, on VDD_AO) merges the
eight ports' tables once an epoch, tests each value's share of a destination's traffic against the host's
profiles and sends signatures on an AXI4-Stream. In all the block is about 240,000 cells and 64 macros.

![Placed top level: eight partitions along the south edge, top logic in the north strip](runs/afg_top_place.png)

The design is **not signed off**. Both levels are placed at full size. The partition is routed to GDS and has had
two full sign-off runs. In the latest (S2) every check passes but two: setup misses by 0.9 ps on one endpoint,
and the static IR drop is 0.52% and 0.88% against the partition's 0.4% share. The top level is not yet past
placement.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, routed and extracted, partition | setup and hold at SS and FF | setup -0.9 ps, hold +6.3 ps (sign-off) | S2, ce405c2 |
| core clock at SS, placed, partition | 800 ps | WNS +23.8 ps, TNS 0 | P5, 50e1b08 |
| core clock at SS, placed, top | 800 ps | WNS -37.7 ps, TNS -0.14 ns | T3, e8191f7 |
| partition cells (placed) | about 25,000 | 26,009 (`TOPK_DEPTH` 7) | P5, 50e1b08 |
| top cells (placed) | about 16,000 | 32,368 | T3, e8191f7 |
| all cells, 8 partitions and top | about 216,000 | 240,440 | P5 and T3 |
| partition utilization | 54% | 54.3% placed | P5, 50e1b08 |
| die outline | near 4:1 | 1,110.24 x 273.78 um (4.06:1) | T3, e8191f7 |
| partition spacing | at most 12 um | 12 um | T3, e8191f7 |
| SLVT share | at most 25% | partition 14.5%, top 7.6% placed | P5, T3 |
| descriptors per 1,000 cycles, lowest port | at least 476 | 476 | bench `test=workload`, e8191f7 |
| descriptors lost at line rate | 0 | 0 | bench `test=workload`, e8191f7 |
| `TOPK_DEPTH` | 6 to 8, planned 8 | 7 | `runs/topk_depth.rst` |
| static IR, partition share | 0.4% at workload power | 0.52% VDD, 0.88% VSS (sign-off) | S2, ce405c2 |
| static IR, top share | 2.0% at workload power | not run | |
| partition DRC and LVS | no marker beyond a stock block's | pass (sign-off) | S2, ce405c2 |
| partition routing | no violation | 0 | S2, ce405c2 |
| partition clock slew and port skew | 60 ps at TT, 5% or 30 ps | pass (sign-off) | S2, ce405c2 |
| partition power, workload | | 78.7 mW, macros 56.4 mW (sign-off) | S2, ce405c2 |
| mutants caught, partition / top | 26 of 30 | 29 / 25 | M1b, M2 |
| RTL coverage, lines and branches | 90% | pass at both levels (sign-off) | S2 and the top's function run |
| clamp check, power-cycle simulation | pass | pass on the top's synthesized netlist and RTL (own checks) | 9c1c22a |

Placed timing is at the SS corner with ideal clocks and parasitics estimated from placement. Figures from the
sign-off's own runs are in `runs/` when they exist.

## Using it

The project needs these tools on the PATH: `signoff` (the project's sign-off command), OpenROAD and OpenSTA,
Yosys with read_slang, Verilator, Icarus Verilog and KLayout with its Python module (`$PYTHON_EXE`), and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.

| command | what it does |
|---|---|
| `make ci` | the test command: function checks with mutants at both levels, the partition through global placement, the early sign-off checks of both levels, and the floorplan check (`.ci/run` calls it) |
| `make port-place`, `make top-place` | a level through global placement |
| `make port-backend` | the partition through scan, clock tree, routing and GDS, and its views for the top |
| `make flow` | every stage that the flow has |
| `signoff run signoff/afg_port.toml` | the partition's full sign-off (then `signoff/afg_top.toml`) |

A stage is redone when the content of its inputs changes, not their dates. `build/` is a link to a folder
outside the checkout. `make ci` took 12 minutes from a clean clone with an empty HOME on this machine.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/` | the top-level testbench and the project's models of the two macros |
| `model/` | the reference model (`python3 model/afg_model.py --selftest`) |
| `constraints/` | SDC by level and mode |
| `flow/` | the Tcl flow library and each level's setup, floorplan, grid, clock and ECO scripts |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `tests/` | the project's own checks and their bad cases |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the run table and the record of each run that decided something |

## Closed and open

Closed:
- Specification, interface and design review table (findings R1 to R11 and the second review's S1 to S4).
- RTL of both levels at full size, and the bench: twelve runs, all passing.
- `TOPK_DEPTH` set to 7 from the placed partition counts.
- Both levels placed within 40 ps of the period at the slow corner.
- The partition through scan, clock tree, routing and GDS; its sign-off passes every check but slack (0.9 ps)
  and IR drop, among them gate simulation, mutants, coverage, equivalence, crossings, clocks, DRC and LVS.
- Own checks: four-state reset simulation, power-cycle simulation, clamp check, scan flush through the
  partition's four chains and memory BIST on its netlist, each seen to fail on its bad case.

Open (each with its figure in `signoff/pending`):
- The partition's sign-off misses: setup -0.9 ps on one export-bus endpoint (no ECO stage yet), and IR drop
  0.52% and 0.88% against its 0.4% share (the grid's straps are too thin).
- The top's mutants: 25 of 30 caught against 26.
- The top level is twice its planned size (32,368 cells against 16,000), and its placed WNS of -37.7 ps is not
  a stable margin.
- The top level's scan, clock tree, routing and GDS, and its sign-off.
- Own checks not written yet: flat timing across the levels, SLVT share as a script, clock skew and insertion
  delay across the levels, memory BIST and scan on the top's final netlist, IR maps of both rails.
- RTL freeze is not declared, and the die outline is not yet stated from a routed partition.
