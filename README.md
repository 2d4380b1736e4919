# Greywacke-PSP

Greywacke-PSP is one port of a CXL 3 memory-pooling switch. It takes CXL.mem requests from one host
link, maps each address to a pooled device, poisons every access to a granule that the requesting host
does not own, tracks which hosts may hold each line in an 8-way snoop tracker, and back-invalidates the
holders before a line is evicted or changes owner. Requests that must wait for a back-invalidate wait in
a 64-entry ordering queue in arrival order, and everything else goes straight to the crossbar at one
request and 64 bytes each way per cycle. The block is one flat level, `greywacke_psp`, in ASAP7 at
1.125 GHz (888.8 ps) at the slow corner (SS, 0.63 V, 100 C), with 12 SRAM macros, full scan, and MBIST
run through an IEEE 1149.1 TAP.

![Routed greywacke_psp on the frozen outline after the ECO (run eco_6, signed off as run signoff_5), signal wires on M2 to M7 by layer, SRAM row along the north edge](runs/route_layout.png)

The block is **not signed off**. The RTL is frozen, and the outline with it (core 313.038 x 125.010 um).
One `make signoff` ran uninterrupted from a clean checkout of commit f222a5d with an empty build
folder: synthesis, placement, scan, clock tree, routing with no marker, the ECO, fill, GDS, the final
views, `signoff run` (run signoff_4) and the project's own scripts, in 2 h 57 min on 15 cores. The ECO
then changed to keep the clock nets' wires (commit 888f067), and `make signoff` redid the ECO and the
stages after it on a copy of that run's build folder (run signoff_5, `runs/signoff.rst`). Both runs ended in
SIGNOFF OPEN. Function, logic, placement, routing, DRC, LVS, grid, macros, power and IR drop pass, and
so do the six own scripts that the make runs. Setup, hold, port-register skew, clock slew and signal
slew miss and stand in `signoff/pending` with their figures and causes. The figures below are those of
signoff_5 unless a row names another run. The open items are listed below.

## Targets and results

| Target | Bar | Measured | Run |
|---|---|---|---|
| Placed setup slack at SS, every mode (ideal clocks, 5% OCV) | met before the clock tree | met | `runs/place.rst`, run place_8 |
| Decisions per cycle (bench `test=workload`) | 1.0 | 1.000 | sign-off bench, run signoff_5 |
| Write throughput (bench `test=workload`) | 72 GB/s | 72.0 GB/s | sign-off bench, run signoff_5 |
| Read throughput over 2,048 lines (bench `test=read`) | 72 GB/s | 72.0 GB/s | sign-off bench, run signoff_5 |
| Ingress to egress register, no contention | at most 8 cycles | 5 cycles (6th cycle after transfer on `xrq_`) | bench latency checks |
| Receive buffer to `ltx_` register, no contention | at most 8 cycles | 2 cycles (3rd cycle after transfer on `xrs_`) | bench latency checks |
| Bench runs on the RTL | all pass | 16 of 16 | sign-off bench, run signoff_5 |
| Bench on the synthesized and the final netlist | all pass | 24 of 24 | sign-off gatesim, run signoff_5 |
| RTL line and branch coverage (in CI) | 90% | 99.6% of lines, 99.6% of branches | sign-off coverage, run signoff_5 |
| Mutants caught | 26 of 30, 14 of 20 control | 29 of 30, 19 of 20 | sign-off mutants, run fn (`runs/mutants.rst`) |
| Equivalence, RTL match, structure, size, crossings | pass | pass | sign-off on the final netlist, run signoff_5 |
| Cells | about 50,000 (ceiling 100,000) | 68,795 synthesized, 77,058 placed with taps (place_8), 93,193 with taps in the final layout | runs place_8 and signoff_5 |
| SRAMs | 12 | 12 | floorplan |
| Utilization | 52% at RTL freeze | 44.5% placed, 50.4% final without fill | runs place_8 and signoff_5 |
| SLVT share | at most 35% | 6.9% of the final cells | `scripts/check_slvt`, run signoff_5 |
| Scan chains | 32, lengths within 1%, hops at most 40 um | 32 chains of 505 or 506 flops, longest hop 37.4 um on the final database, shift simulation passes | `scripts/check_chains` and `scripts/check_scan_shift`, run signoff_5 |
| Port-register clock arrival | within 30 ps of the mean in the flow, 44.4 ps in sign-off | 51.2 ps slow and 16.4 ps fast after the tree, 39.6 and 41.8 ps on the global-route estimate, 47.2 ps at SS, 45.5 ps at TT and 43.9 ps at FF in the final layout | `runs/cts.rst`, `runs/route.rst`, `runs/signoff.rst`, runs cts_7, route_9 and signoff_5 |
| MBIST through the TAP on the final netlist | passes | passes, all 12 memories clean in 1,436 core cycles | `scripts/check_mbist_tap`, run signoff_5 |
| Protocol models | no error, each under 5 minutes | both pass, 40 s and 162 s | `doc/protocol_models.rst` |
| Global routing | no overflow | none, after 11 extra iterations | `runs/route.rst`, run route_9 |
| Setup and hold after the clock tree, flow constraints, SS and FF | met | setup +0.4 ps, hold +4.5 ps | `runs/cts.rst`, `runs/route.rst`, run cts_7 |
| Setup and hold on the global-route estimate, flow constraints, SS and FF | met | setup -221.7 ps (22.3 ns TNS), hold -38.9 ps | `runs/route.rst`, run route_9 |
| Detailed routing | no marker | none after 8 passes, and none after 9 passes of the ECO's route | `runs/route.rst`, runs route_10 and eco_6 |
| Setup and hold with extracted parasitics, every mode | met | setup -462.4 ps at SS (1,144 endpoints, 98.9 ns TNS), -65.7 ps at FF, outputs met, hold met at SS, -11.1 ps at FF and -10.5 ps in shift at FF | `runs/signoff.rst`, run signoff_5 |
| Power at the workload (TT) | about 71 mW | 82.5 mW, 16.2 mW of it in the clock | `runs/signoff.rst`, run signoff_5 |
| Static IR drop per rail | at most 2.4% at the workload | 1.95% VDD, 1.71% VSS at 82.5 mW | `runs/signoff.rst`, run signoff_5 |
| DRC and LVS | clean | clean | `runs/signoff.rst`, run signoff_5 |

## Using the repository

The project needs these installed tools: the `signoff` command (the project's sign-off), Yosys with
`read_slang`, OpenROAD with OpenSTA, Verilator 5, Icarus Verilog, KLayout, the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`, and Debian's `rumur` for the protocol models only.

| Command | What it does |
|---|---|
| `make ci` | The test command. Sign-off's lock, design, bench, coverage and mutant checks, the flow through placement with its constraint, macro and supply checks on the global placement and the floorplan rules on the legalized placement, sign-off's early constraint and tap check on the placed database, the bump feed points against their generator and the built grid, and the project's own checks with their bad inputs. CI runs it through `.ci/run`. |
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

- Setup misses by 462.4 ps at SS (1,144 endpoints, 98.9 ns TNS) and by 65.7 ps at FF on the routed
  wires after the ECO (run signoff_5). The worst endpoints are the `ltx_` and fabric data registers
  behind `response_path.read_pointer_reg`, which selects 1,024 mux inputs whose data then crosses from
  the crossbar half of the south edge to the link half. The RTL change that these runs call for is one
  copy of the pointer for each data lane. It needs a buffer tree for `scan_en` as well, since
  timing-driven placement drives the enable's 16,595 loads through a chain of about 90 buffers, and
  with the copies that chain reached 5.9 ns. With both, the read-pointer group went from -221.7 to
  -49.2 ps at global route and the worst path moved to the address decoder, where 143 ps of a 154 ps
  miss is clock skew (`runs/route.rst`, run route_11). The lane copies are now in the RTL, with a
  response stage beside the receive buffer that gives the wire to the `ltx_` registers a cycle of its
  own. That RTL passes the function checks but has not been placed or routed yet, and the `scan_en`
  tree is not in the repository.
- The ECO stage's setup repair stopped twice on an assertion in the database's journal, so the stage
  repairs slew and hold only. Routing only the nets it changed did not converge, so it routes every
  signal net again and keeps the clock nets' wires (`runs/route.rst`, runs eco_2, eco_3 and eco_6).
- Hold misses by 11.1 ps at FF on 7 endpoints (`xrs_hdr[28]` to the receive buffer's header).
- Port registers reach 47.2 ps from their mean at SS and 45.5 ps at TT, against 44.4 ps, on 15 and 5
  registers.
- 301 pins exceed the slew limit at SS, where the ECO's reroute lengthened nets after its slew repair.
- Clock slew reaches 114.4 ps at TT on six register clock pins, against 60 ps.
- Signoff_5 reused the build folder of the clean run up to the detailed route. The last uninterrupted
  `make signoff` from a clean checkout is that of signoff_4, on commit f222a5d.
- The routed-layer rule that `scripts/check_floorplan.tcl` and the finish stage share
  (`flow/routed_layers.tcl`) was seen to fail once by hand, on the final database of run route_5 with an
  M8 wire added to one net. CI builds no routed database, so that case is not kept as a test.
- The block holds 93,193 cells with its taps against the planned 50,000 (ceiling 100,000), 7,296 of
  them hold buffers from the tree stage and 2,181 from the ECO.
- Two mutants survive (13 and 96 of sign-off's draw). Both are equivalent at the ports by a reading of
  the RTL that no tool has proved (`runs/mutants.rst`).
- The BIConflictAck fence relies on the crossbar returning this port's responses in request order.
  Bench run `test=reorder` shows the violation with a crossbar that reorders, and is kept out of
  sign-off's runs as a known limitation (`doc/design_review.rst`, row T1).
