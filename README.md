# Greywacke-PSP

Greywacke-PSP is one port of a CXL 3 memory-pooling switch. It takes CXL.mem requests from one host
link, maps each address to a pooled device, poisons every access to a granule that the requesting host
does not own, tracks which hosts may hold each line in an 8-way snoop tracker, and back-invalidates the
holders before a line is evicted or changes owner. Requests that must wait for a back-invalidate wait in
a 64-entry ordering queue in arrival order, and everything else goes straight to the crossbar at one
request and 64 bytes each way per cycle. The block is one flat level, `greywacke_psp`, in ASAP7 at
1.125 GHz (888.8 ps) at the slow corner (SS, 0.63 V, 100 C), with 12 SRAM macros, full scan, and MBIST
run through an IEEE 1149.1 TAP.

<img src="runs/route_layout.png" width="600" alt="Routed greywacke_psp of run signoff_16 (release 1.2.1), signal wires on M2 to M7 by layer, SRAM row along the north edge">

Release 1.2.1 of the block is signed off at this level. It is commit 6813e02, on a line of history
that starts from 3f02dbc (release 1.2) and that the merges 8245df1 and 2f06ad7 join to this one. It is
release 1.2 with five repairs in its RTL and constraints, and its flow is release 1.2's with a clock
ECO and a hold ECO after the timing ECO. The repairs:

- The release check marks the queue position at each decoder write, so a queued request is poisoned
  after any number of writes to its decoder, and every head slot, a replay too, is checked against its
  stored decoder (specification, section Queue, release and replay).
- Admission lets 64 requests wait in the queue, at most 8 of them partial writes (specification,
  section Admission).
- After a core reset the core takes an MBIST start only once the TAP has been in Test-Logic-Reset
  since the core reset ended, so a TAP state left from power-up never starts MBIST.
- A core reset keeps the MBIST fail mask and first failing address until the next start.
- The setup and hold checks of the SRAMs take the 10% derate as well as their delays.

Its release runs (`runs/signoff.rst`, section Release 1.2.1, repairs of release 1.2):

| Run | What ran | Result |
|---|---|---|
| signoff_15 | the flow of e5998f9 in a fresh clone with an empty build folder, then `make signoff SIGNOFF_ARGS=--record` and `make handoff` at 65b8f53 on that build | SIGNOFF FAIL on clocks: 24 port registers, the header slots of the crossbar response buffer, up to 46.3 ps after the mean at SS against 44.4 ps |
| signoff_16 | the clock ECO and hold ECO of 6813e02 on signoff_15's build, then the same two commands | SIGNOFF PASS, 28 checks passed. Setup +13.8 ps at SS, hold +5.6 ps at FF, port registers within 28.6 ps of the mean at SS. The six own scripts and `make handoff` pass |

Run signoff_16 reused the stages of signoff_15 up to the timing ECO, whose inputs have the same
content at 6813e02. No run has built 6813e02 from an empty build folder. Setup meets by 13.8 ps at SS
and hold by 5.6 ps at FF (estimates, since the SRAM views are typical only), clock slew and
port-register skew meet in every mode, no pin exceeds the slew limit, and the project's own scripts
pass.

Release 1.2 (commit 3f02dbc, run signoff_14) added the BIConflictAck fence of the specification,
section BIConflictAck fence, so the crossbar may return responses in any order. It and release 1.1
(910529e, run signoff_10) stay buildable from their commits.

This line carries the same repairs and the ECO stages beside the unfinished release 1.3 work. Its flow
ran from an empty build folder in run signoff_19, and run signoff_20 ran the mended clock ECO and the
stages after it on that build, then sign-off (`runs/signoff.rst`, section Scan hop and window-gate
enables, runs signoff_19 and signoff_20). Setup meets at SS in every mode (+5.4 ps) and the chain rules
pass with a longest scan hop of 38.1 um. Its `make signoff` still ends SIGNOFF FAIL, and this line is
not signed off: sign-off's check of the final netlist against the RTL fails, and the pending list
cannot hold that check. The open items give it, and the power goal stays open at 77.4 mW.

Release 1.3, which cuts the block's power at the workload and its hold cells, is in progress and is not
signed off. Its flow ran to sign-off in runs signoff_19 and signoff_20. No release run of it was made,
so no figure in the table below is of release 1.3 unless its row says so. What release 1.2 draws, class by
class and unit by unit, is in `runs/power.rst`.

The column of earlier releases names the release and run of each figure. The figures of run
signoff_10 were not measured again for release 1.2.

## Targets and results

| Target | Bar | Release 1.2.1 | Earlier release | Check |
|---|---|---|---|---|
| Decisions per cycle (bench `test=workload`) | 1.0 | 1.000 (run signoff_16) | 1.000, release 1.1 (run signoff_10) | sign-off bench |
| Write throughput (bench `test=workload`) | 72 GB/s | 72.0 GB/s (run signoff_16) | 72.0 GB/s, release 1.1 (run signoff_10) | sign-off bench |
| Read throughput over 2,048 lines (bench `test=read`) | 72 GB/s | 72.0 GB/s (run signoff_16) | 72.0 GB/s, release 1.1 (run signoff_10) | sign-off bench |
| Requests waiting in the queue behind pending invalidates | 64 | missed: 8 partial writes back to back, 20 waiting requests when one in three is a MemWrPtl | | the admission rule of the RTL (specification, section Admission), no bench run |
| Ingress to egress register, no contention | at most 8 cycles | bench latency checks pass (run fn_r121) | 5 cycles (6th cycle after transfer on `xrq_`) | bench latency checks |
| Crossbar response to `ltx_` register, no contention | at most 8 cycles | bench latency checks pass (run fn_r121) | 2 cycles (3rd cycle after transfer on `xrs_`) | bench latency checks |
| Local response to `ltx_` register, no contention | at most 8 cycles | bench latency checks pass (run fn_r121) | 6 cycles (7th cycle after transfer on `lrx_`) | bench latency checks |
| Decisions per cycle with BIConflicts and responses out of order (bench `test=scatter`) | 0.35 | 0.403 (run signoff_16) | 0.403, release 1.2 (run signoff_14) | sign-off bench |
| Write and read throughput in the same run | 6.0 and 15.0 GB/s | 7.3 and 18.8 GB/s (run signoff_16) | 7.3 and 18.8 GB/s, release 1.2 (run signoff_14) | sign-off bench |
| BIConflictAck after every earlier response, any crossbar order (bench `test=reorder`) | passes | passes (run signoff_16) | passes, release 1.2 (run signoff_14) | sign-off bench |
| Bench runs on the RTL | all pass | 16 of 16 (run signoff_16) | 16 of 16, release 1.2 (run signoff_14) | sign-off bench |
| Bench on the synthesized and the final netlist | all pass | 24 of 24 (run signoff_16) | 24 of 24, release 1.2 (run signoff_14) | sign-off gatesim |
| RTL line and branch coverage (in CI) | 90% | 99.59% of lines, 99.58% of branches (run fn_r121) | 99.59% of lines, 99.57% of branches, release 1.2 (run signoff_14) | sign-off coverage |
| Mutants caught | 26 of 30, 14 of 20 control | 29 of 30, 20 of 20 (run fn_r121) | 29 of 30, 19 of 20, release 1.2 (run signoff_14) | sign-off mutants |
| Equivalence, RTL match, structure, size, crossings | pass | pass, 14 crossings (run signoff_16) | pass, release 1.2 (run signoff_14) | sign-off |
| Cells | the measured size, about 70,000 synthesized (ceiling 100,000) | 71,544 synthesized, 95,989 with taps and the hold ECO's 9 buffers (run signoff_16) | 71,182 synthesized, 89,298 placed, 94,731 with taps, release 1.2 (run signoff_14) | sign-off size and `scripts/check_floorplan.tcl` |
| SRAMs | 12 | 12 | 12 | floorplan |
| Die area | at most 40,084 um2 | 40,083.7 um2, the floorplan of release 1.1 (run signoff_16) | 40,083.7 um2 (315.198 x 127.170 um), release 1.1 (run signoff_10) | sign-off goals |
| Utilization | 52% at RTL freeze | 50.4% final (run signoff_16) | 50.3% final without fill, release 1.2 (run signoff_14) | `scripts/check_floorplan.tcl` |
| SLVT share | at most 35% | 6.8% of the final cells (run signoff_16) | 6.9% of the final cells, release 1.2 (run signoff_14) | `scripts/check_slvt` |
| Scan chains | 32, lengths within 1%, hops at most 40 um | 32 chains of 525 or 526 flops, 3,083 lockup latches, longest hop 36.9 um, shift simulation passes (run signoff_16) | 32 chains of 521 or 522 flops, 3,364 lockup latches, longest hop 36.9 um, shift simulation passes, release 1.2 (run signoff_14) | `scripts/check_chains` and `scripts/check_scan_shift` |
| MBIST through the TAP on the final netlist | passes | passes, all 12 memories clean (run signoff_16) | passes, all 12 memories clean, release 1.2 (run signoff_14) | `scripts/check_mbist_tap` |
| Clock insertion at the registers | about 300 ps at SS | 306 ps at SS, 236 ps at TT, 199 ps at FF (mean, sign-off clocks, run signoff_16) | 347 ps at SS, 266 ps at TT, 221 ps at FF (mean), release 1.2 (run signoff_14) | sign-off clocks |
| Port-register clock arrival | within 30 ps of the mean in the flow, 44.4 ps in sign-off | 28.6 ps at SS, 22.3 ps at TT, 21.6 ps at FF (28.5 ps at SS in capture), and 28.6 ps slow in the flow's report, inside its 30 ps (run signoff_16). Run signoff_15 failed at 46.3 ps at SS | 25.6 ps at SS, 20.8 ps at TT, 20.4 ps at FF (29.6 ps at SS in capture), and 31.1 ps slow in the flow's report, over its 30 ps, release 1.2 (run signoff_14) | sign-off clocks and the flow's views |
| Clock slew | at most 60 ps at TT | 52.9 ps, no pin over (run signoff_16) | 54.3 ps, no pin over, release 1.2 (run signoff_14) | sign-off clocks |
| Signal slew | at most 320 ps | no pin over (sign-off electrical, run signoff_16) | no pin over, worst 271.6 ps at SS, release 1.2 (run signoff_14) | sign-off electrical |
| Protocol models | no error, each under 5 minutes | not run again, the models are release 1.2's | both pass, 40 s and 162 s | `doc/protocol_models.rst` |
| Global routing | no overflow | none (run signoff_15) | none (run route_23) | `runs/cts.rst` |
| Setup and hold after the clock tree, flow constraints, SS and FF | met | estimate: setup -38.6 ps, hold +6.0 ps, 5,309 and 65 hold buffers (run signoff_15) | estimate: setup -36.6 ps, hold +5.9 ps, 5,192 hold buffers (run cts_19) | `runs/cts.rst` |
| Setup and hold on the global-route estimate, flow constraints | met | estimate: setup +16.0 ps (-9.6 ps on the scaled estimate), hold +4.2 ps, 1,395 more hold buffers (run signoff_15) | estimate: setup +16.4 ps (-7.9 ps on the scaled estimate), hold +5.5 ps (run route_23) | `runs/cts.rst` |
| Hold cells, tree plus global route plus ECOs | at most half of release 1.2's 7,132 | 5,309 and 65 at the tree, 1,395 at global route, 809 in the timing ECO (run signoff_15) and 9 in the hold ECO (run signoff_16) | release 1.2: 5,107 + 669 + 1,356 (run r12_rebuild). Release 1.3 work, not released: 1,715 + 731 through global route on release 1.2's placement (runs cts_42, route_42), 1,788 at the tree and 2,785 after global route on its own placement (runs cts_44, route_44), and 2,186 through the hold ECO with the mends, 1,587 + 207 + 385 + 7 (runs signoff_17 and signoff_18), and 2,291 on the flow of this line, 1,697 at the tree, 155 at global route, 437 in the timing ECO and 2 in the hold ECO, counted in the databases of runs signoff_19 and signoff_20 | `runs/power.rst`, `runs/cts.rst`, `runs/signoff.rst` |
| Detailed routing | no marker | none after 5 passes, none after 5 passes of the ECO's route (run signoff_15), and none after 3 and 4 passes of the clock and hold ECOs (run signoff_16) | none after 8 passes, and none after 7 passes of the ECO's route (runs route_24 and eco_13) | `runs/route.rst` |
| Setup with extracted parasitics, every mode | met | estimate: met, +13.8 ps at SS (sign-off slack), and +13.9 ps at SS and +191.5 ps at FF in the flow's final views (run signoff_16) | estimate: +19.3 ps at SS, +136.7 ps at TT, +193.1 ps at FF, release 1.2 (run signoff_14) | sign-off slack |
| Hold with extracted parasitics, every mode | met | estimate: met, +5.6 ps at FF (sign-off slack), and +22.0 ps at SS in the flow's final views (run signoff_16) | estimate: +5.8 ps at FF the least, +16.5 ps at TT, +26.0 ps at SS, release 1.2 (run signoff_14) | sign-off slack |
| Power at the workload (TT) | at most 74.7 mW | estimate: missed, 79.1 mW, 12.5 mW of it in the clock and 36.0 mW in the SRAMs (run signoff_16) | estimate: 78.6 mW, 12.4 mW of it in the clock, release 1.2 (run signoff_14) | sign-off power, split of release 1.2 in `runs/power.rst` |
| Static IR drop | at most 2.4% at the workload | estimate: 1.98% (13.9 mV) on the worse rail, VDD (run signoff_16) | estimate: 1.94% (13.6 mV) on the worse rail, release 1.2 (run signoff_14) | sign-off ir |
| DRC and LVS | clean | clean (run signoff_16) | clean, release 1.2 (run signoff_14) | sign-off |
| Hand-off views, each read back | all | 16 views, all read back (run signoff_16) | 16 views, all read back, release 1.2 (run signoff_14) | `make handoff` (327 s of steps in signoff_10, `runs/handoff.rst`) |
| Liberty models against the block, every port, SS and FF | none optimistic by more than 1 ps | none optimistic by more than 1 ps at the 10,166 figures of each corner (run signoff_16) | none optimistic by more than 1 ps at the 10,166 figures of each corner, release 1.2 (run signoff_14), and pessimistic by 0.49 to 0.51 ps, release 1.1 (run signoff_10) | `make handoff`, `runs/handoff.rst` |
| CI time | about 20 minutes | not run on 6813e02 | 16 min 11 s for 910529e (release 1.1), and 31 min 47 s for 3f02dbc (release 1.2) beside the tree and global route of run signoff_14, each in a fresh clone with an empty HOME on the same 15 cores as a release run. On this line with the release 1.3 work: 38 min 57 s for 1bb5449 on 7 cores beside a flow run, and 36 min 18 s for ec198d9 | `.ci/run` |

Rows marked estimate rest on the SRAM macros' timing and power views, which are typical only
(specification, section Memories).

The planned size is the measured one. The 12 SRAMs fix the tracker at 8 ways, and most of the cells
are in the 512-bit data stages, the buffers, the decoders and the ownership table, which do not depend
on the ways (`runs/way_count.rst`).

## Releases

Git tags do not travel with the repository, so this table records each release by its commit and the
run of `make signoff` that judged it.

| Version | Commit | Run | Verdict | What changed |
|---|---|---|---|---|
| 1.0 | e38d674 | signoff_6, a clean checkout of f1565f0 | SIGNOFF OPEN | The first release of the full layout. Setup missed by 49.6 ps at SS on 14 endpoints, clock slew and port-register skew were over their limits, and 53 pins were over the slew limit. |
| 1.1 | 910529e | signoff_10, a fresh clone with an empty build folder | SIGNOFF PASS | The ownership table judges the owner in each row and takes its host and write-back term from a C1 register. Each clock gate's cluster is split again after scan stitching by its estimated slew. The ECO keeps the route stage's guides for every net that its repairs leave unchanged, and reads its constraints after the extraction. The Liberty models are margined to the block's own timing, so that no model figure is optimistic. |
| 1.2 | 3f02dbc | signoff_14, a fresh clone with an empty build folder | SIGNOFF PASS | The BIConflictAck fence drains the port, so the crossbar may return responses in any order. The tree stage balances the first register of each scan chain with the port registers. Commit 8af4412 (run signoff_13) had failed clocks in capture at SS on 5 chain heads, 51.8 ps early against 44.4 ps. |
| 1.2.1 | 6813e02 | signoff_16, on the stages of signoff_15 up to the timing ECO, which built them in a fresh clone with an empty build folder | SIGNOFF PASS | The release check marks the queue position at each decoder write, admission lets 64 requests wait, a Test-Logic-Reset after the core reset arms the MBIST start, the MBIST fail mask holds through a core reset, and the SRAM checks take the 10% derate. |

You build a release by checking out its commit in a fresh clone and running `make signoff` with an
empty build folder.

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
| `make handoff` | The hand-off views of the final database in `build/greywacke_psp/handoff/`, each read back by an installed tool, and the late and early Liberty models margined to the block and compared with it. It fails if any model figure is optimistic by more than 1 ps (`doc/integration.rst`, section Hand-off views). |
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
| `signoff/` | Sign-off configuration and the specification's limits |
| `doc/` | Specification, interface, integration notes, design review and protocol models |
| `runs/` | Table of runs and a record of each run that decided something |
| `tests/` | Unit benches and the bad inputs of the own checks |

## Open items

- Sign-off's check of the final netlist against the RTL fails in runs signoff_19 and signoff_20. It
  finds no partner for 7,405 registers of the RTL, among them `decision.way_entry` and
  `ownership_table.g_granule[*].held_owner`, whose instances keep their names, and reports that 1,591
  registers' next states, 467 memory inputs and the output `bis_hdr[0]` differ through them. In the same
  runs the check of the final netlist against the synthesised one passes on every register, and the
  synthesised netlist is the same file as in run signoff_18, whose final netlist passed both checks.
  The check fails the same way on signoff_19's final netlist, so the clock ECO of signoff_20 is not its
  cause. The cause was not found. The scan stitch and the tree stage changed between signoff_18 and
  signoff_19 (`runs/scan_stitch.rst`, section Latches out of the memories, and `runs/cts.rst`, section
  Gate copies near their enable wires).
- The queue misses the specification's target of 64 requests behind pending invalidates when partial
  writes wait. A waiting MemWrPtl holds one of 8 byte-mask slots, and `lrx_ready` is low while 7 or
  8 of them are held. Eight MemWrPtl back to back fill the store, and with one request in three a
  MemWrPtl `lrx_ready` stays low with 20 requests waiting. MemWr and BIConflict still pass under
  `lrx_wb_ready` (specification, section Admission).
- Release 1.3 is not signed off. Its power at the workload is 77.4 mW in run signoff_20 (77.6 mW in
  run signoff_18), against the goal of 74.7 mW that `signoff/pending` lists. The specification's estimate
  for the measured size was about 76 mW (specification, section Power estimate).
- The tree stage can leave a clock leaf that the routed wires take over sign-off's 60 ps of slew at the
  typical corner, and the clock ECO mends it. In run signoff_19 the TAP leaf
  `clkbuf_3_6__f_tap.done_sync.clk` reached 87.9 ps, with 7 loads in four channels between the tracker
  memories, and `response_path.g_buffer[1].gate.gate_copy_7` 65.8 ps, with a lockup latch 38 um from
  its other loads. The clock ECO split the leaf and resized the gate, to 55.8 ps (run signoff_20).
- The tree stage takes the TAP clock mux up to the clock port, which leaves the TAP registers far
  ahead of the mean, and then delays them all by buffers at the root of their tree. On routed wires they
  drift ahead again at FF: 51.4 ps after the timing ECO of run signoff_17, which its clock ECO brought to
  24.2 ps with two more buffers. The mux level and the number of root buffers are chosen on estimates
  that lead the routed result by about 16 ps at FF.
- At the tree the packed chains cost setup: -63.3 ps against -47.9 ps (runs cts_42 and r12_rebuild).
  Global route met setup at +19.4 ps there. On the candidate's own placement (run route_44) global route
  ended at -51.35 ps on three head-select paths into the response stage (-153.8 ps on the scaled
  estimate), against -8.8 ps for release 1.2. The ECO was not run on it.
- The stricter chain rule of the release 1.3 work, which counts each copy of a clock gate as its own
  branch, is not part of release 1.2.1. Run on its final database it finds 3,458 hops between copies of
  one gate without a lockup latch (run signoff_15). Sign-off times those hops in `shift`.
- Release 1.2.1's clock ECO moved four gates up the tree on a routed database. The tree stage itself
  still places the response buffer's header slots 46 ps after the mean at SS (run signoff_15), and
  the clock ECO, not the tree, brings them inside the band.
- Hold at FF meets by 5.6 ps (run signoff_16), and by 3.3 ps in run signoff_10 on port inputs such
  as `lrx_hdr[152]`. The port budgets count from the register nearest the mean clock arrival, which
  the SDC picks when it is read. The ECO reads it after the extraction, but the tree and global-route
  stages read it before any wire estimate (`runs/route.rst`, section Constraints read after the extraction).
- Vectorless power compares stages of one placement only: the flow's constraints leave `scan_en` free,
  so each scan flop takes half its activity from its chain predecessor (`runs/cts.rst`, section Release
  1.2 rebuilt).
- The integration notes and `runs/handoff.rst` still give release 1.1's figures (run signoff_10) in
  their detailed sections. They are rewritten with the release run of 1.3.
- The ECO routes all 89,097 signal nets again in detail, on the route stage's guides, for 909 changed
  nets, in about 28 minutes (run eco_13).
- The Liberty models match the block within 0.51 ps, pessimistic, only at the conditions of their
  comparison: ideal input edges, the port loads of the constraints and the 5% derate. Their setup and
  hold checks have no input-slew index (`doc/integration.rst`, section Liberty models).
- On the RTL of release 1.3 a third mutant survives, number 108 of the draw, which resets one
  back-invalidate entry's tie count to 1 (run gating_fn, `runs/mutants.rst`). No port shows it by a
  reading of the RTL, and no tool proved that.
- Two mutants survive (12 and 95 of sign-off's draw, the same mutations as 13 and 96 of earlier
  draws). Both are equivalent at the ports by a reading of the RTL that no tool has proved
  (`runs/mutants.rst`).
- The BIConflictAck fence drains the port: a BIConflict that finds crossbar requests outstanding
  closes `lrx_` for about the slowest outstanding round trip. With one BIConflict in about 180 requests
  and device latencies up to about 306 cycles the port makes 0.403 decisions a cycle (bench
  `test=scatter`). The message model shows that the old count fails under reordering, but it cannot show
  that the hold is needed for progress, which rests on the specification's argument and the bench
  (`doc/protocol_models.rst`).
- The bench's drain checks (hold, release within 24 cycles, readies back within 3 cycles) use margins
  that the bench chose, not figures of the specification. Poisoned responses behind a waiting
  acknowledgement are checked for content, not for when they leave.
- The routed-layer rule that `scripts/check_floorplan.tcl` and the finish stage share
  (`flow/routed_layers.tcl`) was seen to fail once by hand, on the final database of run route_5 with an
  M8 wire added to one net. CI builds no routed database, so that case is not kept as a test.
