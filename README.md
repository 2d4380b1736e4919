# Greywacke-PSP

Greywacke-PSP is one port of a CXL 3 memory-pooling switch. It takes CXL.mem requests from one host
link, maps each address to a pooled device, poisons every access to a granule that the requesting host
does not own, tracks which hosts may hold each line in an 8-way snoop tracker, and back-invalidates the
holders before a line is evicted or changes owner. Requests that must wait for a back-invalidate wait in
a 64-entry ordering queue in arrival order, and everything else goes straight to the crossbar at one
request and 64 bytes each way per cycle. The block is one flat level, `greywacke_psp`, in ASAP7 at
1.125 GHz (888.8 ps) at the slow corner (SS, 0.63 V, 100 C), with 12 SRAM macros, full scan, and MBIST
run through an IEEE 1149.1 TAP.

![Placed greywacke_psp on the frozen outline (run place_7), 313.0 x 125.0 um core, SRAM row along the north edge](runs/place_layout.png)

The block is **not signed off**. The RTL is frozen, and the outline with it (core 313.038 x 125.010 um).
It is placed on that outline and its placed timing meets the period in every mode. Its clock tree is
built and it routes globally with no overflow. Its first detailed route had 115 markers left in its 15th
pass and had not ended, so no routed database, final GDS or whole sign-off run exists. Sign-off's size,
structure, crossing, equivalence, RTL and gate-level bench checks pass on the netlist of the clock tree stage. The
known misses stand in `signoff/pending` with their figures, and the open items are listed below.

## Targets and results

| Target | Bar | Measured | Run |
|---|---|---|---|
| Placed setup slack at SS, every mode (ideal clocks, 5% OCV) | met before the clock tree | met to 0.1 ps | `runs/place.rst`, run place_7 |
| Decisions per cycle (bench `test=workload`) | 1.0 | 1.000 | sign-off bench, commit 9305fac |
| Write throughput (bench `test=workload`) | 72 GB/s | 72.0 GB/s | sign-off bench, commit 9305fac |
| Read throughput over 2,048 lines (bench `test=read`) | 72 GB/s | 72.0 GB/s | sign-off bench, commit 9305fac |
| Ingress to egress register, no contention | at most 8 cycles | 5 cycles (6th cycle after transfer on `xrq_`) | bench latency checks |
| Bench runs on the RTL | all pass | 12 of 12 | sign-off bench, commit 9305fac |
| Bench on the synthesized and a clock-tree netlist | all pass | 24 of 24 | sign-off gatesim on the tree of run cts_4 |
| RTL line and branch coverage (in CI) | 90% | 99.6% of lines, 99.6% of branches | sign-off coverage, commit 9305fac |
| Mutants caught | 26 of 30, 14 of 20 control | 26 of 30, 19 of 20 | sign-off mutants, commit 9305fac |
| Equivalence, RTL match, structure, size, crossings | pass | pass | sign-off on the clock-tree netlist of run cts_4 |
| Cells | about 50,000 (ceiling 100,000) | 83,439 placed with taps, 97,593 with taps after the clock tree and hold repair (run cts_4) | `runs/place.rst` |
| SRAMs | 12 | 12 | floorplan |
| Utilization | 52% at RTL freeze | 45.7% placed, 51% after the clock tree | runs place_7 and cts_4 |
| SLVT share | at most 35% | 9.5% placed on the earlier outline | `scripts/check_slvt` |
| Scan chains | 32, lengths within 1%, hops at most 40 um | 32 chains of 496 or 497 flops, hops at most 39.3 um, 3,118 lockup latches | stitch of run cts_4 |
| Port-register clock arrival | within 30 ps of the mean | 43.1 ps slow, 30.4 ps fast after the tree, 140.7 ps on the routed estimate | `runs/cts.rst`, `runs/route.rst`, runs cts_4 and route_4 |
| MBIST through the TAP on a netlist | passes | passes on the synthesized netlist (1,308-cycle March C-) | `scripts/check_mbist_tap` |
| Protocol models | no error, each under 5 minutes | both pass, 40 s and 162 s | `doc/protocol_models.rst` |
| Global routing | no overflow | none, after nine extra iterations | `runs/route.rst`, run route_4 |
| Setup and hold after the clock tree, flow constraints, SS and FF | met | setup -120.0 ps (4.1 ns TNS), hold +2.1 ps | `runs/cts.rst`, run cts_4 |
| Setup and hold on the global-route estimate, flow constraints, SS and FF | met | setup -181.5 ps (12.9 ns TNS), hold -81.0 ps | `runs/route.rst`, run route_4 |
| Detailed routing | no marker | 115 markers in pass 15, not ended | `runs/route.rst` |
| Setup and hold with extracted parasitics, every mode | met | not yet measured | |
| Static IR drop per rail | at most 2.4% at the workload | not yet measured | |
| DRC and LVS | clean | not yet measured | |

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

- The first detailed route of the frozen outline had not ended (115 markers in pass 15), so the block has
  no final GDS, no whole sign-off run, no IR or power figure and no ECO on a routed database yet
  (`runs/route.rst`). `make signoff` has therefore not been run from a clean checkout.
- Setup after the clock tree misses by 120 ps on the placement estimate and by 182 ps on the routed
  estimate. The worst paths are the clock-gate enables of the response path, whose gates are clocked
  about 100 ps ahead of their registers, and the decoder's granule registers. Both call for RTL changes
  (an enable registered a cycle earlier, and one more split of the granule sum), which the freeze now
  requires a report for, and these runs are that report.
- The port-balancing buffers of the clock tree stage are too weak. On the routed estimate port registers
  spread 140.7 ps from the mean against 30 ps, and one buffer drives 141 ps of clock slew against the
  limit of 60 ps at the typical corner. The ECO stage swaps them for BUFx4, and the tree stage should
  place and size them so itself.
- Hold repair took 8,021 buffers on the frozen outline, 1,185 of them for the port balancing, so the
  block holds 97,593 cells with its taps against the planned 50,000 (ceiling 100,000).
- The layout picture is the placement of run place_7, since no routed layout exists yet. Its east end and
  the corners beside the SRAM row hold few cells, with the logic packed toward the south edge.
