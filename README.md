# Greywacke-PSP

Greywacke-PSP is one port of a CXL 3 memory-pooling switch. It takes CXL.mem requests from one host
link, maps each address to a pooled device, poisons every access to a granule that the requesting host
does not own, tracks which hosts may hold each line in an 8-way snoop tracker, and back-invalidates the
holders before a line is evicted or changes owner. Requests that must wait for a back-invalidate wait in
a 64-entry ordering queue in arrival order, and everything else goes straight to the crossbar at one
request and 64 bytes each way per cycle. The block is one flat level, `greywacke_psp`, in ASAP7 at
1.125 GHz (888.8 ps) at the slow corner (SS, 0.63 V, 100 C), with 12 SRAM macros, full scan, and MBIST
run through an IEEE 1149.1 TAP.

![Routed greywacke_psp on the frozen outline after the ECO (run eco_3), signal wires on M2 to M7 by layer, SRAM row along the north edge](runs/route_layout.png)

The block is **not signed off**. The RTL is frozen, and the outline with it (core 313.038 x 125.010 um).
The RTL of commit 61c758f is placed, clock-tree built, routed with no marker, repaired for hold by the
ECO and routed again with no marker, filled and streamed out. A whole `signoff run` of that layout (run
signoff_3, `runs/signoff.rst`) ended in SIGNOFF OPEN. Function, logic, placement, routing, DRC, LVS,
grid, macros, power and IR drop pass. Setup, hold, port-register skew, clock slew and signal slew miss
and stand in `signoff/pending` with their figures and causes. The stages ran through make from an empty
build folder, with the ECO stage changed between two runs, so one uninterrupted `make signoff` from a
clean checkout has not yet run. The open items are listed below.

## Targets and results

| Target | Bar | Measured | Run |
|---|---|---|---|
| Placed setup slack at SS, every mode (ideal clocks, 5% OCV) | met before the clock tree | met | `runs/place.rst`, run place_8 |
| Decisions per cycle (bench `test=workload`) | 1.0 | 1.000 | sign-off bench, run signoff_3 |
| Write throughput (bench `test=workload`) | 72 GB/s | 72.0 GB/s | sign-off bench, run signoff_3 |
| Read throughput over 2,048 lines (bench `test=read`) | 72 GB/s | 72.0 GB/s | sign-off bench, run signoff_3 |
| Ingress to egress register, no contention | at most 8 cycles | 5 cycles (6th cycle after transfer on `xrq_`) | bench latency checks |
| Bench runs on the RTL | all pass | 16 of 16 | sign-off bench, run signoff_3 |
| Bench on the synthesized and the final netlist | all pass | 24 of 24 | sign-off gatesim, run signoff_3 |
| RTL line and branch coverage (in CI) | 90% | 99.6% of lines, 99.6% of branches | sign-off coverage, run signoff_3 |
| Mutants caught | 26 of 30, 14 of 20 control | 28 of 30, 19 of 20 | sign-off mutants, run signoff_3 |
| Equivalence, RTL match, structure, size, crossings | pass | pass | sign-off on the final netlist, run signoff_3 |
| Cells | about 50,000 (ceiling 100,000) | 68,795 synthesized, 77,058 placed with taps, 94,358 with taps in the final layout | runs place_8 and signoff_3 |
| SRAMs | 12 | 12 | floorplan |
| Utilization | 52% at RTL freeze | 44.5% placed, 50.6% final without fill | runs place_8 and signoff_3 |
| SLVT share | at most 35% | 6.8% of the final cells | `scripts/check_slvt`, run signoff_3 |
| Scan chains | 32, lengths within 1%, hops at most 40 um | 32 chains of 505 or 506 flops, one hop of 40.5 um on the final database, shift simulation passes | `scripts/check_chains` and `scripts/check_scan_shift`, run signoff_3 |
| Port-register clock arrival | within 30 ps of the mean in the flow, 44.4 ps in sign-off | 47.2 ps slow and 18.3 ps fast after the tree, 81.9 ps on the global-route estimate, 91.1 ps at SS and 61.8 ps at FF in the final layout | `runs/cts.rst`, `runs/route.rst`, `runs/signoff.rst`, runs cts_5, route_6 and signoff_3 |
| MBIST through the TAP on the final netlist | passes | passes, all 12 memories clean in 1,436 core cycles | `scripts/check_mbist_tap`, run signoff_3 |
| Protocol models | no error, each under 5 minutes | both pass, 40 s and 162 s | `doc/protocol_models.rst` |
| Global routing | no overflow | none, after 11 extra iterations | `runs/route.rst`, run route_6 |
| Setup and hold after the clock tree, flow constraints, SS and FF | met | setup -46.5 ps (2.6 ns TNS), hold +5.6 ps | `runs/cts.rst`, run cts_5 |
| Setup and hold on the global-route estimate, flow constraints, SS and FF | met | setup -308.6 ps (91.8 ns TNS), hold -52.3 ps | `runs/route.rst`, run route_6 |
| Detailed routing | no marker | none after 9 passes, and none after 9 passes of the ECO's route | `runs/route.rst`, runs route_7 and eco_3 |
| Setup and hold with extracted parasitics, every mode | met | setup -429.1 ps at SS (1,888 endpoints), outputs met, hold -3.1 ps at SS, -23.6 ps at FF and -70.4 ps in shift | `runs/signoff.rst`, run signoff_3 |
| Power at the workload (TT) | about 71 mW | 83.0 mW, 16.3 mW of it in the clock | `runs/signoff.rst`, run signoff_3 |
| Static IR drop per rail | at most 2.4% at the workload | 2.05% VDD, 1.79% VSS at 83.0 mW | `runs/signoff.rst`, run signoff_3 |
| DRC and LVS | clean | clean | `runs/signoff.rst`, run signoff_3 |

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

- Setup misses by 429.1 ps at SS on the routed wires after the ECO (run signoff_3), and by 380.3 ps
  without it (run signoff_2). About half of the failing endpoints are the `ltx_` and fabric data
  registers behind `response_path.read_pointer_reg`, which selects 1,024 mux inputs whose data then
  crosses from the crossbar half of the south edge to the link half. The same path met by 9.5 ps on the
  placement estimate. Copies of the pointer for each data lane, or a register stage on the data between
  the halves, is the RTL change that these runs call for (`runs/route.rst`, runs route_7 and route_8).
  Lane copies removed nearly every read-pointer miss at global route in run route_8, whose placement
  then missed on the receive buffer's scan enables. The decision outcome and the insert stage into the
  egress data stage follow with about 300 endpoints.
- The ECO stage's setup repair stopped twice on an assertion in the database's journal, so the stage now
  repairs slew and hold only. Routing only the nets it changed did not converge (12,757 markers after
  five passes), so it now routes every signal net again (`runs/route.rst`, run eco_2). With that, run
  eco_3 routed to no marker in nine passes and took hold from -51.2 to -26.1 ps and setup from -380.3 to
  -429.1 ps on its own extraction.
- Port registers spread 91.1 ps from their mean at SS in the final layout against sign-off's 44.4 ps.
  The tree stage balances them to 47.2 ps on the placement estimate, and global routing spreads them
  to 81.9 ps. Balancing them again at global route left one gcell over capacity and was taken out
  (run route_6). Clock slew reaches 201.1 ps at TT at the scan-out latch of chain 0.
- 691 pins exceed the slew limit at SS after the ECO's slew repair, many of them scan enables.
- Hold misses by 70.4 ps in shift at the reset input's synchronizer.
- One scan hop is 40.5 um against 40 um after the tree stage's legalization.
- The routed-layer rule that `scripts/check_floorplan.tcl` and the finish stage share
  (`flow/routed_layers.tcl`) was seen to fail once by hand, on the final database of run route_5 with an
  M8 wire added to one net. CI builds no routed database, so that case is not kept as a test.
- The block holds 94,358 cells with its taps against the planned 50,000 (ceiling 100,000), 8,975 of
  them hold buffers from the tree stage and 2,017 from the ECO.
- Three mutants survive (`runs/mutants.rst`).
