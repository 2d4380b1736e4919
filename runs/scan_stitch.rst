Scan stitching on the placed design
===================================

The chains are stitched on the legalized placement, after the flops have become ``SDFHx1``.
``flow/scan_stitch.tcl`` lists every scan flop with its place and clock branch (the clock gate, the port or
the TAP clock mux that drives it), ``scripts/write_chain_def`` orders the chains and writes
``flow/scan_chains.csv``, and the script then connects SI, inserts the lockup latches and the scan port
buffers, and legalizes the new cells.

First order
-----------

Chains were cut into 32 horizontal bands of equal flop count and each band was swept east and west,
following one clock branch as far as it went. On the placed design the first order left hops far over the
limit::

    write_chain_def: chain 31: 470 flops, 59 lockups, longest hop 202.5 um, 1484 um of hops
    write_chain_def: lengths 470 to 471 (0.21%), 2394 lockups, longest hop 202.5 um, 42391 um of hops
    write_chain_def: a hop is longer than 40.0 um

Two causes showed in the hop list. The 55 flops in the channel between the two data memories (x 226 to
232 um) had no neighbor within 40 um in their own band, since the memories stand on both sides. And the
last sweep of a band picked up flops that earlier sweeps had passed over, 200 um apart.

Fix
---

Flops that no hop within reach joins to the main group of their band now move into a band up to three away
whose main group they reach, each traded for a flop of that band which joins this one's main group, so every
band keeps its length. Each remaining long hop is then mended by moving one of its ends where it fits, by
reversing a stretch of the chain, or by moving flops from elsewhere into the gap. The order aims at 38 um
and falls back to the 40 um limit only where the floorplan leaves no shorter crossing.

On the first placement of the larger outline (303 um wide), two islands needed the wider reach: about 200 flops east of the data
memories (x 277 to 291 um, y 73 to 86 um), which no band at their height reaches round the memories, and
35 flops in the channel between the data memories. The island now belongs to chain 27, whose band reaches it
from below the memories, and the channel flops to chain 29.

The scan-out latch is clocked from a buffer on the clock root instead of the last flop's branch. It opens on
the falling edge, and in capture the scan ports have half the core period, which a latch at the tree's mean
insertion delay would miss by about 100 ps.

Result
------

=====================================  ===============  ===============  ===============
Figure                                 First order      Fixed, 255 um    Fixed, 303 um
=====================================  ===============  ===============  ===============
Scan flops                             15,067           15,067           15,882
Chain length (flops)                   470 to 471       470 to 471       496 to 497
Length spread                          0.21%            0.21%            0.20%
Longest hop                            202.5 um         40.0 um          38.0 um
Lockup latches (with 32 scan-outs)     2,394            2,577            2,560
Scan hop wire (sum of hops)            42.4 mm          44.9 mm          47.6 mm
=====================================  ===============  ===============  ===============

On the 303 um outline the lockups per chain run from 25 (chain 1, among the port registers at the south
edge) to 129 (chain 20, in the middle of the die, where a band crosses about 60 clock branches of a few flops
each). Every synchronizer's first stage is followed by its second stage, so no chain ends on one.

Open points
-----------

- The 2,560 latches are well over the plan's estimate of 1,000 cells for the clock tree, clock gates and
  lockups. Most come from small register banks, each with its own clock gate, that a band crosses. Grouping
  them by branch within a band would need sweeps that cross the die more often (more scan wire through the
  centre line), which was not tried.
- Hops are measured between cell centres.
- No shift simulation has been run on the stitched netlist yet.

Chains across clock gate copies (runs cts_36 to cts_38)
-------------------------------------------------------

Every clock gate is copied for each local cluster of its registers, once at detailed placement (at most
20 registers a copy) and again at the tree stage with the lockup latches (within the ``ICGx5`` slew
budget). The chain order and the chain check named a copy by its gate, so a chain could pass from one copy
to another without a lockup latch. The tree builder hangs copies on leaves that can be far apart in the
tree. The worst hold of release 1.2 in every mode (+5.8 ps at FF, run signoff_14) was such a hop:
``ltx_data_reg[475]`` is clocked through ``response_path.data_gate.gate_copy_30`` below ``clkbuf_1_0_0``
and ``ltx_data_reg[483]`` through ``gate_copy_29`` below ``clkbuf_1_1_0``, 30 ps later.

The hops were counted on the rebuild of release 1.2 (commit 3f02dbc, run r12), whose stitch wrote the
committed chain definition of that release again. A hop is counted where two neighbouring flops of a chain
take their clocks from different copies of one gate with no lockup latch between them. Hold buffers are the
instances named ``hold*`` on the scan net between the two flops.

====================================================  ==================  ==================  ==================
Database of run r12                                   Stitched            Tree                Final
====================================================  ==================  ==================  ==================
Hops between copies without a lockup latch            3,051               3,242               3,242
Copies made at placement / at the tree stage          3,051 / 0           3,051 / 191         3,051 / 191
Lockup latches on another copy than their flop        0                   159                 159
Such hops with hold buffers (buffers)                 none                672 (835)           1,318 (1,715)
Hold buffers on all scan hops / in the design         none                1,058 / 5,107       2,100 / 7,132
====================================================  ==================  ==================  ==================

The chain check now takes each copy as a branch of its own and compares the copy's gate with the chain
definition. On the final database of run r12, with release 1.2's chain definition, it fails as it should.
The 3,401 problems are the 3,242 hops and the 159 latches::

    check_chains: 16694 flops, lengths 521 to 522 (0.19%, limit 1.0%), 3364 lockups, longest hop 36.9 um (limit 40.0)
    check_chains: 3242 hops between copies of one clock gate without a lockup latch
    check_chains: chain 0: no lockup latch between data_stage1.data_in_reg\[48\] (ingress.data_stage.gate.gate) and data_stage1.data_in_reg\[80\] (ingress.data_stage.gate.gate_copy_4)
    check_chains: 3361 more, every problem is listed in the log
    check_chains: FAIL: 3401 problems
    problem: chain 1: no lockup latch between ltx_data_reg\[475\] (response_path.data_gate.gate_copy_30) and ltx_data_reg\[483\] (response_path.data_gate.gate_copy_29)

A lockup latch at every such hop would have added 3,242 latches on r12's tree, and an order that treats
the placement's copies as branches needs 6,632 latches on r12's placement against 3,364. The copies of one
gate are alike, so the registers can be shared out among them along the chains instead. The tree stage
(``clone_clock_gates`` in ``flow/clock_gates.tcl``) now takes the registers and latches of a gate and of
all its copies together and packs them into clusters within the slew budget. A run of one chain on one gate,
with the lockup latch at its end, always stays in one cluster. The stitch cuts a run that would outgrow one
copy by a lockup latch on the same gate (``cut_runs`` in ``scripts/write_chain_def``), with 2 ps of the
budget left for the legalization of the latches. A chain then passes from one copy to another only
through a lockup latch, which the tree stage keeps on the copy of the flop ahead of it.

Halving the clusters, as the placement does, cuts across the long boxes of the runs and needed 1,540 gates
on the stitched database of run cts_36. Taking the largest cluster that fits from one end of the runs,
sorted along x, y or a diagonal, and then merging clusters whose union fits needs 1,258, one more than r12.
The placement's copies are unchanged, and ``clone_clock_gates`` gives the same clusters as before on the
globally placed database of r12.

Run cts_36 stitched r12's detailed placement with this flow and built the tree
(``make -f flow/backend.mk scan_stitch cts``). The tree stage then moved the TAP clock mux up six levels, where r12
took seven, and the TAP registers came about 70 ps after the mean. The stage estimates the mux's arrival
without the load that the mux adds to the net it joins, and here the estimate put the mux on the output of
``clkbuf_0_core_clk`` instead of its input. Run cts_37 repeated cts_36 with the mux held at r12's level, as an experiment outside the
flow. Both are against r12's tree stage below. The setup and hold figures are the stage's own report after
its repairs, with flow constraints at both corners.

===============================================  ==================  ==================  ==================
Tree stage                                       r12                 cts_36              cts_37
===============================================  ==================  ==================  ==================
Hops between copies without a lockup latch       3,242               0                   0
Lockup latches on another copy than their flop   159                 0                   0
Lockup latches                                   3,364               3,627               3,627
Clock gates (copies)                             1,257 (876)         1,258 (877)         1,258 (877)
Hold buffers                                     5,107               5,336               4,411
Hold buffers on scan hops                        1,058               246                 196
Scan-in hold misses before repair                358, -53.1 ps       58, -129.9 ps       45, -64.5 ps
Setup WNS and TNS                                -47.9 ps, -1.16 ns  -62.3 ps, -2.59 ns  -63.2 ps, -1.31 ns
Hold WNS                                         +5.6 ps             +5.3 ps             +5.7 ps
Port registers from the mean, SS and FF          19.6 and 14.1 ps    72.1 and 43.5 ps    23.2 and 15.5 ps
TAP mux moved up                                 7 levels            6 levels            7 levels
===============================================  ==================  ==================  ==================

The port skew lines of cts_37 and r12::

    port skew: slow: 4318 port registers, arrival 337.0 to 379.1 ps, mean 356.0 ps, all registers 356.6 ps, worst 23.2 ps
    port skew: fast: 4318 port registers, arrival 211.6 to 238.8 ps, mean 223.2 ps, all registers 224.7 ps, worst 15.5 ps
    port skew: slow: 4318 port registers, arrival 332.3 to 370.9 ps, mean 351.4 ps, all registers 352.0 ps, worst 19.6 ps
    port skew: fast: 4318 port registers, arrival 208.8 to 234.6 ps, mean 220.5 ps, all registers 221.8 ps, worst 14.1 ps

The 263 extra latches are the runs that outgrow one copy. In exchange the tree stage needs 696 fewer hold
buffers when the TAP mux sits where r12 put it, and the scan hops keep 196 of them. The worst setup moves
from -47.9 to -63.2 ps on the same endpoints, the tracker's read addresses
(``snoop_tracker.g_way[1].ram.macro/raddr_in[1]``), which depend on the memory clocks and not on the chains.
``check_chains`` passes on the tree databases of cts_36 and cts_37 with the regenerated chain definition,
and ``scripts/check_scan_shift`` passes on a netlist written from cts_37's tree database.

A trial of every level on the tree before its repairs, with the mux connected and the parasitics estimated
each time, chose eight levels and ended at 36.9 ps at SS (run cts_38), so the choice needs more than the
arrival before the repairs.

Not run: global route, detailed route, ECO and sign-off on this flow, and power. The TAP mux level of
cts_36 is a fault of the tree stage's estimate that this change exposed on r12's placement, and it must be
fixed there before the flow gives cts_37's figures on its own.

Latches out of the memories (run cts_49)
----------------------------------------

The chain rules of ``make signoff`` failed run signoff_18 on one hop of chain 31, 46.3 um from
``scan_lockup_31_8`` to ``order_queue.g_data[0].ram.write_copy_reg``, while the stitch had reported
28.2 um as that chain's longest hop. The chain rules measure the distance between consecutive cells of a
chain, latches included, and that is the hop that the limit bounds. The stitch reported the order's
estimate, which counted a hop with a latch as two wires of half its length.

The two flops of that hop stand on both sides of the data memory ``order_queue.g_data[0]``, 55 um apart.
Halfway lies inside the memory, and the legalizer put the latch 19 um east of halfway, in the channel
beside the memory, 46.2 um from the flop after it. No place outside the memory leaves both wires within
40 um, so the order must not change branch there at all.

Run cts_49 took run signoff_18's placement (its ``5_detail_place.odb``):

=======================================================  ======================  ======================
Scan stitch                                               877e09c                 b956b17
=======================================================  ======================  ======================
Hops over 40 um after legalization                        2 on chain 31           0
Longest hop after legalization                            46.2 um                 38.1 um
Longest planned wire                                      (28.2 um on chain 31)   37.0 um
Lockup latches (within runs on one gate)                  3,868 (294)             3,773 (306)
Hops, flop to flop                                        67,466 um               69,944 um
Stitch time                                               33 s                    111 s
=======================================================  ======================  ======================

The stitch of 877e09c measures every hop on the legal placement and stops on the two of chain 31, 45.5 um
and 46.2 um. The stitch of b956b17 passes the memories, their halos and the core to
``scripts/write_chain_def``, which places a latch whose halfway point lies in a memory just outside it
on the side that keeps its longer wire shortest, and judges and bridges each hop by that wire.
``scripts/check_chains`` on the stitched database of b956b17 gives 38.1 um as the longest hop, the same
as the stitch. It reports the hops between copies of one gate without a lockup latch too, which the tree
stage removes by splitting the clusters again.
