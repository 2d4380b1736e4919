# Greywacke-PSP

Greywacke-PSP is one port of a CXL 3 memory-pooling switch. It takes CXL.mem requests from one host
link, maps each address to a pooled device, poisons every access to a granule that the requesting host
does not own, tracks which hosts may hold each line in an 8-way snoop tracker, and back-invalidates the
holders before a line is evicted or changes owner. Requests that must wait for a back-invalidate wait in
a 64-entry ordering queue in arrival order, and everything else goes straight to the crossbar at one
request and 64 bytes each way per cycle. The block is one flat level, `greywacke_psp`, in ASAP7 at
1.125 GHz (888.8 ps) at the slow corner (SS, 0.63 V, 100 C), with 12 SRAM macros, full scan, and MBIST
run through an IEEE 1149.1 TAP.

![Routed greywacke_psp on the frozen outline (run route_5), signal wires on M2 to M7 by layer, SRAM row along the north edge](runs/route_layout.png)

The block is **not signed off**. The RTL is frozen, and the outline with it (core 313.038 x 125.010 um).
It is placed, clock-tree built, routed with 57 router markers left, filled and streamed out, and the
first whole `signoff run` has judged that layout (run signoff_1, `runs/signoff.rst`). It ended in
SIGNOFF FAIL. Function, logic, LVS, grid, macros, power and IR drop pass. Slack, clocks, slew, routing
and the deck's DRC fail, and the misses stand in `signoff/pending` with their figures and causes. The
ECO stage did not finish on the routed database, so these figures are those of the route without it.
The open items are listed below.

## Targets and results

| Target | Bar | Measured | Run |
|---|---|---|---|
| Placed setup slack at SS, every mode (ideal clocks, 5% OCV) | met before the clock tree | met to 0.1 ps | `runs/place.rst`, run place_7 |
| Decisions per cycle (bench `test=workload`) | 1.0 | 1.000 | sign-off bench, commit 9305fac |
| Write throughput (bench `test=workload`) | 72 GB/s | 72.0 GB/s | sign-off bench, commit 9305fac |
| Read throughput over 2,048 lines (bench `test=read`) | 72 GB/s | 72.0 GB/s | sign-off bench, commit 9305fac |
| Ingress to egress register, no contention | at most 8 cycles | 5 cycles (6th cycle after transfer on `xrq_`) | bench latency checks |
| Bench runs on the RTL | all pass | 12 of 12 | sign-off bench, run signoff_1 |
| Bench on the synthesized and the final netlist | all pass | 24 of 24 | sign-off gatesim, run signoff_1 |
| RTL line and branch coverage (in CI) | 90% | 99.6% of lines, 99.6% of branches | sign-off coverage, run signoff_1 |
| Mutants caught | 26 of 30, 14 of 20 control | 26 of 30, 19 of 20 | sign-off mutants, run signoff_1 |
| Equivalence, RTL match, structure, size, crossings | pass | pass | sign-off on the final netlist, run signoff_1 |
| Cells | about 50,000 (ceiling 100,000) | 83,439 placed with taps, 97,581 with taps in the final layout | `runs/place.rst`, runs place_7 and signoff_1 |
| SRAMs | 12 | 12 | floorplan |
| Utilization | 52% at RTL freeze | 45.7% placed, 51.2% final without fill | runs place_7 and signoff_1 |
| SLVT share | at most 35% | 8.9% of the final cells | `scripts/check_slvt`, run signoff_1 |
| Scan chains | 32, lengths within 1%, hops at most 40 um | 32 chains of 496 or 497 flops, 3,118 lockup latches, one hop of 40.1 um on the final database (39.3 um at the stitch), shift simulation passes | `scripts/check_chains` and `scripts/check_scan_shift`, run signoff_1 |
| Port-register clock arrival | within 30 ps of the mean | 43.1 ps slow, 30.4 ps fast after the tree, 417.0 ps at SS in the routed layout (scan-out lockup latches on the root) | `runs/cts.rst`, `runs/signoff.rst`, runs cts_4 and signoff_1 |
| MBIST through the TAP on the final netlist | passes | passes, all 12 memories clean in 1,436 core cycles | `scripts/check_mbist_tap`, run signoff_1 |
| Protocol models | no error, each under 5 minutes | both pass, 40 s and 162 s | `doc/protocol_models.rst` |
| Global routing | no overflow | none, after nine extra iterations | `runs/route.rst`, run route_4 |
| Setup and hold after the clock tree, flow constraints, SS and FF | met | setup -120.0 ps (4.1 ns TNS), hold +2.1 ps | `runs/cts.rst`, run cts_4 |
| Setup and hold on the global-route estimate, flow constraints, SS and FF | met | setup -181.5 ps (12.9 ns TNS), hold -81.0 ps | `runs/route.rst`, run route_4 |
| Detailed routing | no marker | 57 after 20 passes, all on the clock trunk's double-width rule | `runs/route.rst`, run route_5 |
| Setup and hold with extracted parasitics, every mode | met | setup -220.7 ps, outputs -240.9 ps, hold -90.6 ps at SS and -86.1 ps at FF, no ECO | `runs/signoff.rst`, run signoff_1 |
| Power at the workload (TT) | about 71 mW | 82.5 mW, 16.1 mW of it in the clock | `runs/signoff.rst`, run signoff_1 |
| Static IR drop per rail | at most 2.4% at the workload | 2.01% VDD, 1.86% VSS at 82.5 mW, 1.85% of it from M7 to the rails against 1.2% | `runs/ir.rst`, run signoff_1 |
| DRC and LVS | clean | LVS clean, DRC fails four width and bend rules on the clock trunk | `runs/signoff.rst`, run signoff_1 |

## Using the repository

The project needs these installed tools: the `signoff` command (the project's sign-off), Yosys with
`read_slang`, OpenROAD with OpenSTA, Verilator 5, Icarus Verilog, KLayout, the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`, and Debian's `rumur` for the protocol models only.

| Command | What it does |
|---|---|
| `make ci` | The test command. Sign-off's lock, design, bench, coverage and mutant checks, the flow through placement with its constraint, macro and supply checks on the global placement and the floorplan rules on the legalized placement, sign-off's early constraint and tap check on the placed database, and the project's own checks with their bad inputs. CI runs it through `.ci/run`. |
| `make place` and `make timing-place` | Synthesis to detailed placement in `build/greywacke_psp/`, then placed timing in every mode. |
| `make -f flow/backend.mk backend` | Scan stitching, clock tree, routing, ECO, fill, GDS and hand-off views. |
| `make signoff` | The whole flow from a clean checkout, `signoff run` at this level, and the project's own scripts on the final netlist and database. It takes hours and runs outside CI. |
| `make routed-picture` | The layout picture of a routed build, its signal wires by layer (`runs/route_layout.png`). |
| `make model` | The two Murphi protocol models (outside CI). |
| `tests/unit/run_mbist.sh` | Unit benches of the TAP, the MBIST controller and the SRAM wrappers. |

`build/` is not part of the repository. Make it a link to a folder of your own, for example under
`/var/cache`, before you build.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `models/` | Simulation models of the three SRAM macros |
| `tb/` | Self-checking top-level testbench and its reference model |
| `model/` | Murphi protocol models |
| `constraints/` | SDC for the four modes |
| `flow/` | Yosys and OpenROAD scripts by stage, pin order and chain definition |
| `scripts/` | Pin-order generator and the project's own checks |
| `signoff/` | Sign-off configuration, the specification's limits and the open items |
| `doc/` | Specification, interface, integration notes, design review and protocol models |
| `runs/` | Table of runs and a record of each run that decided something |
| `tests/` | Unit benches and the bad inputs of the own checks |

## Open items

- The ECO stage did not finish on the routed database. Its repair on the extracted wires took setup
  from -244.4 to -154.9 ps and hold from -84.1 to -14.1 ps with 2,745 hold buffers and 74 slew buffers
  (7,815 nets changed), and its detailed route then stopped three times on a pin without access
  (DRT-1231), the third time with 64,381 markers in its first pass (`runs/route.rst`, run eco_1). So no
  ECO result, hand-off views or `make signoff` from a clean checkout exist yet.
- Setup misses by 220.7 ps at SS on the routed database, the worst from `xrs_valid` to the response
  path's clock-gate enables, which are clocked about 100 ps ahead of their registers. Together with the
  decoder's granule registers, these paths call for RTL changes (the enables registered a cycle earlier,
  and the granule sum moved a stage on), which the freeze requires a report for, and these runs are that
  report.
- The port registers spread too far from their mean clock arrival, so outputs miss their budget by up to
  240.9 ps and inputs miss hold by up to 90.6 ps. The tree stage's port-balancing buffers are `BUFx2`
  cells left beside their leaf buffers, and should be stronger and placed among their registers. The
  scan-out lockup latches, clocked from the root, arrive about 400 ps ahead of the mean and should hang
  on the register tree.
- The routed-layer rule that `scripts/check_floorplan.tcl` and the finish stage share
  (`flow/routed_layers.tcl`) was seen to fail once by hand, on the final database of run route_5 with an
  M8 wire added to one net. CI builds no routed database, so that case is not kept as a test.
- The clock trunk's non-default rule doubles the width, which the deck's width rules forbid (M4.W.3,
  M5.W.3) and which leaves the router's 57 markers. The rule should keep the LEF's width or triple it.
- 545 pins exceed the slew limit at SS, most of them scan enables, since slew was repaired on the
  placement estimate only.
- The grid meets 2.4% in all but takes 1.85% from M7 to the rails against the 1.2% budgeted, most of it
  in the M5 and M6 straps, while M8 and M9 take 0.16% (`runs/ir.rst`).
- Hold repair took 8,021 buffers at the tree stage, so the block holds 97,581 cells with its taps
  against the planned 50,000 (ceiling 100,000).
