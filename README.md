# Greywacke-PSP

Greywacke-PSP is one port of a CXL 3 memory-pooling switch. It takes CXL.mem requests from one host
link, maps each address to a pooled device, poisons every access to a granule that the requesting host
does not own, tracks which hosts may hold each line in an 8-way snoop tracker, and back-invalidates the
holders before a line is evicted or changes owner. Requests that must wait for a back-invalidate wait in
a 64-entry ordering queue in arrival order, and everything else goes straight to the crossbar at one
request and 64 bytes each way per cycle. The block is one flat level, `greywacke_psp`, in ASAP7 at
1.125 GHz (888.8 ps) at the slow corner (SS, 0.63 V, 100 C), with 12 SRAM macros, full scan, and MBIST
run through an IEEE 1149.1 TAP.

<img src="runs/route_layout.png" width="600" alt="Routed greywacke_psp of the release run signoff_6, signal wires on M2 to M7 by layer, SRAM row along the north edge">

This is release 1.0, and the block is **not signed off**. One `make signoff` ran uninterrupted from a
clean checkout of commit f1565f0 with an empty build folder, followed by `make handoff`: synthesis,
placement, scan, clock tree, routing, the ECO, fill, GDS, the final views, `signoff run` (run
signoff_6, `runs/signoff.rst`), the project's own scripts and the hand-off views, in 2 h 41 min. It
ended in SIGNOFF OPEN with 25 checks passing. Setup misses by 49.6 ps at SS on 14 endpoints of the
ownership table's verdict, clock slew misses below the clock gates, port-register skew misses by 0.5 ps
(5 ps in capture), and 53 pins exceed the slew limit. Each miss stands in `signoff/pending` with its
figure and cause. Hold meets in every mode and corner, and the six own scripts pass. The figures below
are those of signoff_6 unless a row names another run. Up to the tag v1.0, the commits after f1565f0
add records, the generated chain definition, the layout picture and `scripts/worst_paths.py`, and change
no input of a flow stage. A later commit on main moves repeated code of the placement and global-route
stages into procedures. Those two stages, rerun on the release run's inputs, gave the same placement and
the same global-route figures.

## Targets and results

| Target | Bar | Measured | Run |
|---|---|---|---|
| Decisions per cycle (bench `test=workload`) | 1.0 | 1.000 | sign-off bench, run signoff_6 |
| Write throughput (bench `test=workload`) | 72 GB/s | 72.0 GB/s | sign-off bench, run signoff_6 |
| Read throughput over 2,048 lines (bench `test=read`) | 72 GB/s | 72.0 GB/s | sign-off bench, run signoff_6 |
| Ingress to egress register, no contention | at most 8 cycles | 5 cycles (6th cycle after transfer on `xrq_`) | bench latency checks |
| Crossbar response to `ltx_` register, no contention | at most 8 cycles | 2 cycles (3rd cycle after transfer on `xrs_`) | bench latency checks |
| Local response to `ltx_` register, no contention | at most 8 cycles | 6 cycles (7th cycle after transfer on `lrx_`) | bench latency checks |
| Bench runs on the RTL | all pass | 16 of 16 | sign-off bench, run signoff_6 |
| Bench on the synthesized and the final netlist | all pass | 24 of 24 | sign-off gatesim, run signoff_6 |
| RTL line and branch coverage (in CI) | 90% | 99.58% of lines, 99.57% of branches | sign-off coverage, run signoff_6 |
| Mutants caught | 26 of 30, 14 of 20 control | 29 of 30, 19 of 20 | sign-off mutants, run signoff_6 (`runs/mutants.rst`) |
| Equivalence, RTL match, structure, size, crossings | pass | pass | sign-off, run signoff_6 |
| Cells | the measured size, about 70,000 synthesized (ceiling 100,000) | 70,390 synthesized, 89,971 placed, 95,404 with taps | sign-off size and `scripts/check_floorplan.tcl`, run signoff_6 |
| SRAMs | 12 | 12 | floorplan |
| Die area | at most 40,084 um2 | 40,083.7 um2 (315.198 x 127.170 um) | sign-off goals, run signoff_6 |
| Utilization | 52% at RTL freeze | 50.0% final without fill | `scripts/check_floorplan.tcl`, run signoff_6 |
| SLVT share | at most 35% | 6.8% of the final cells | `scripts/check_slvt`, run signoff_6 |
| Scan chains | 32, lengths within 1%, hops at most 40 um | 32 chains of 523 or 524 flops, 3,192 lockup latches, longest hop 38.6 um, shift simulation passes | `scripts/check_chains` and `scripts/check_scan_shift`, run signoff_6 |
| MBIST through the TAP on the final netlist | passes | passes, all 12 memories clean | `scripts/check_mbist_tap`, run signoff_6 |
| Clock insertion at the registers | about 300 ps at SS | 352 ps at SS, 273 ps at TT, 231 ps at FF (mean) | sign-off clocks, run signoff_6 |
| Port-register clock arrival | within 30 ps of the mean in the flow, 44.4 ps in sign-off | 44.9 ps at SS (49.2 ps in capture), met at TT and FF; 44.9 and 32.6 ps in the flow's report | sign-off clocks, run signoff_6 |
| Clock slew | at most 60 ps at TT | 176.8 ps, 2,810 of 19,954 clock pins over | sign-off clocks, run signoff_6 |
| Signal slew | at most 320 ps | 53 pins over at SS, 14 at TT, 7 at FF, worst 448.4 ps | sign-off electrical, run signoff_6 |
| Protocol models | no error, each under 5 minutes | both pass, 40 s and 162 s | `doc/protocol_models.rst` |
| Global routing | no overflow | none, after 14 extra iterations | `runs/route.rst`, run route_19 |
| Setup and hold after the clock tree, flow constraints, SS and FF | met | setup -26.0 ps, hold +6.0 ps, 354 hold buffers | `runs/cts.rst`, run cts_14 |
| Setup and hold on the global-route estimate, flow constraints | met | setup -9.1 ps (-53.4 ps on the scaled estimate), hold +4.5 ps | `runs/route.rst`, run route_19 |
| Detailed routing | no marker | none after 8 passes, and none after 8 passes of the ECO's route | `runs/signoff.rst`, runs route_20 and eco_9 |
| Setup with extracted parasitics, every mode | met | -49.6 ps at SS (14 endpoints, 186.6 ps TNS), +94.6 ps at TT, +136.3 ps at FF | `runs/signoff.rst`, `runs/signoff_paths.txt`, run signoff_6 |
| Hold with extracted parasitics, every mode | met | met, +0.4 ps at FF the least | `runs/signoff.rst`, run signoff_6 |
| Power at the workload (TT) | about 71 mW | 78.8 mW, 11.9 mW of it in the clock | sign-off power, run signoff_6 |
| Static IR drop | at most 2.4% at the workload | 1.95% (13.6 mV) on the worse rail | sign-off ir, run signoff_6 |
| DRC and LVS | clean | clean | sign-off, run signoff_6 |
| Hand-off views, each read back | all | 14 views, all read back | `make handoff`, `runs/handoff.rst`, run signoff_6 |
| CI time | about 20 minutes | 16 min 24 s on 3 cores for f1565f0, 14 min 28 s on 8 cores for 42d2966, each in a fresh clone with an empty HOME | `.ci/run` |

The planned size is the measured one. The 12 SRAMs fix the tracker at 8 ways, and most of the cells
are in the 512-bit data stages, the buffers, the decoders and the ownership table, which do not depend
on the ways (`runs/way_count.rst`).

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
| `make handoff` | The hand-off views of the final database in `build/greywacke_psp/handoff/`, each read back by an installed tool, and the Liberty models compared with the block (`doc/integration.rst`, section Hand-off views). |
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

- Setup misses by 49.6 ps at SS in func, capture and mbist on 14 endpoints (186.6 ps TNS), from the
  address decoder's granule copies to `allowed_reg`, the ownership table's verdict. The path is a
  carry-free row match over 256 granules, the owner select and the host compare (17 cells, 856 ps),
  and its capture clock arrives 50 ps before its launch clock. The ECO's setup repair took it to
  -19.8 ps, and its full reroute of the signal nets cost the rest (`runs/route.rst`, run eco_8). It
  needs that compare split in the RTL or a later clock at `allowed_reg`. Three different attempts on
  setup are recorded: the response stage and lane copies in the RTL (`doc/specification.rst`, section
  Response path), the rebuilt clock tree (`runs/cts.rst`), and the wire estimates with the
  global-route and ECO repairs (`runs/estimate.rst`, `runs/route.rst`).
- Clock slew reaches 176.8 ps at TT on 2,810 clock pins. Each clock gate copy is an `ICGx3` that drives
  up to 20 registers and their lockup latches with no buffer, and the tree stage does not size or
  buffer those nets (`runs/signoff.rst`, section Clock slew).
- Port registers reach 44.9 ps from their mean at SS, 49.2 ps in capture, against 44.4 ps, and 44.9 ps
  against the flow's own 30 ps.
- 53 pins exceed the slew limit at SS, where the ECO's full reroute lengthened nets after its repair.
  Routing only the changed nets did not converge (`runs/route.rst`, run eco_7).
- The ECO reroutes all 90,822 signal nets for about 1,100 changed ones, in 39 minutes.
- The Liberty models are optimistic at the ports by up to 30.6 ps of setup and 41.6 ps of hold at SS,
  so a parent must add margin or time the block flat (`doc/integration.rst`, section Liberty models).
- Two mutants survive (13 and 96 of sign-off's draw). Both are equivalent at the ports by a reading of
  the RTL that no tool has proved (`runs/mutants.rst`).
- The BIConflictAck fence relies on the crossbar returning this port's responses in request order.
  Bench run `test=reorder` shows the violation with a crossbar that reorders, and is kept out of
  sign-off's runs as a known limitation (`doc/design_review.rst`, row T1).
- The routed-layer rule that `scripts/check_floorplan.tcl` and the finish stage share
  (`flow/routed_layers.tcl`) was seen to fail once by hand, on the final database of run route_5 with an
  M8 wire added to one net. CI builds no routed database, so that case is not kept as a test.
