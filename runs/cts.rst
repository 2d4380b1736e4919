Clock tree on the stitched design
=================================

One tree serves the flops, the clock gates and the lockup latches. The memory clock pins are taken off
their wrappers' gates before the tree is built and hung back on them after it, each gate then clocked beside
its wrapper's other gates and its pins driven through a ``BUFx12f``. The scan-out latches are clocked from four buffers on the clock root, and
the trunk nets from the clock port down carry a non-default rule of double width and spacing on M4 to M7.
Clock wires are estimated on M5. The constraints are then read again with the tree built, so the port
budgets count from the registers' mean arrival at each corner.

Traps met on the way
--------------------

The first builds stopped or went wrong on the tool:

- ``[ERROR CTS-0118] No phyiscal master cell found for dummy cell INVx2_ASAP7_75t_L`` with both corners
  loaded. The tree is built with ``-dont_use_dummy_load``.
- With the scan-out latches still on the clock port's net, a port buffer on ``core_clk`` was not seen as
  one, and the tree builder skipped the root (``CTS-0105 Net "core_clk" already has clock buffer``), which
  left 2,253 flops on one BUFx4 at 12 ns of latency. The latches now come off the net first, and any buffer
  left alone on a clock port is removed before the tree.
- ``EST-0104 inconsistent parasitics state`` when a buffer was removed after placement parasitics had
  been estimated. Parasitics are now estimated just before the tree.
- Each memory wrapper's ``ICGx1`` drives two memory clock pins of 25 fF, slowly enough to put the
  memories 460 ps after the registers on the first outline. A ``BUFx12f`` now drives the pins after the
  gate.

Memory clocks on the 303 um outline
-----------------------------------

On the larger outline the first tree missed hold at every memory input by up to 534 ps::

        0 |       0 |       0 |            0 |    +0.0% | -534.076 | -233378.359 | snoop_tracker.g_way[1].ram.macro/wen_in
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The clock path showed why. With the memory pins off its output, each memory gate was a sink that drove
nothing, and the tree builder balanced it as if a whole subtree hung below it, with a chain of 20
``delaybuf_*`` buffers in front of its clock pin::

    885.1 ^ delaybuf_65_core_clk/Y (BUFx16f_ASAP7_75t_L)
    908.6 ^ clkbuf_leaf_18_core_clk/Y (BUFx16f_ASAP7_75t_L)
   1026.7 ^ snoop_tracker.g_way[1].ram.macro_gate.gate/GCLK (ICGx4_ASAP7_75t_R)
   1030.5 ^ snoop_tracker.g_way[1].ram.macro/wclk (fakeregfile_128x64)

So the memories were clocked about 530 ps after the registers that feed them, and hold repair could not
add that much delay without breaking setup (68 buffers, -387 ps left). Each memory gate now takes its clock
from the net of another clock gate of its own wrapper, which the tree clocks like any gate with registers
below it, and the delay chain left driving nothing is removed.

Port registers
--------------

The tree leaves the registers on the south port paths up to 55 ps from the mean. After the repairs, whose
legalization moves the clock buffers, each port register more than 20 ps ahead of the mean at the slow
corner gets a ``BUFx2`` of its own on its leaf net, in up to three rounds, and hold is repaired again::

    cts: round 1 delays 1269 early port registers on 88 leaf nets
    cts: round 2 delays 115 early port registers on 15 leaf nets
    cts: round 3 delays 4 early port registers on 2 leaf nets

On the 303 um outline (4,256 port registers):

====================  ==================  ==================
Corner                After the tree      After balancing
====================  ==================  ==================
slow, arrival         493.8 to 581.2 ps   530.5 to 582.0 ps
slow, mean / worst    545.1 / 51.3 ps     548.6 / 33.4 ps
fast, arrival         291.7 to 373.8 ps   312.8 to 373.8 ps
fast, mean / worst    346.7 / 55.0 ps     348.5 / 40.3 ps
====================  ==================  ==================

The bar is 30 ps at every corner, so both corners still miss. The latest port registers sit behind clock
gates, which delaying cannot bring in, and a ``BUFx2`` adds less at the fast corner than at the slow one, so
the fast corner keeps early registers that the slow one has already pulled in.

Tree
----

The builder made 2,507 buffers on about 370 clock nets, about 300 of them on small gated branches, where it
still builds a two-level tree for a handful of flops. Flop insertion is about 490 to 600 ps at the slow
corner and 290 to 375 ps at the fast corner, against about 300 ps that the platform notes give for a
BUFx12 tree of this size. The trunk rule went on 102 nets.

Timing repair
-------------

Flow constraints (shift paths included), placement parasitics, both corners:

==========================  ==============  ==============
Figure                      After the tree  After repair
==========================  ==============  ==============
Setup WNS                   -409.6 ps       -126.4 ps
Setup TNS                   -27.8 ns        -14.1 ns
Hold WNS                    -124.4 ps       +5.7 ps
Hold buffers                                16,100
Cells (taps included)                       102,047
Utilization                                 56%
==========================  ==============  ==============

The worst setup paths end in the address decoder (``address_decoder.granule_copies_reg``, -126 ps), and
before repair in its compare chain (``address_decoder.decode_reg``), about 30 levels of logic that placement
already missed by 350 to 370 ps in the functional mode. A repair of the worst fifth of the failing endpoints
ran 300 moves in eight minutes for 2 ps, so setup repair after the tree is held to one pass over the worst
5% and 100 moves; most of what it gains comes from Vt swaps. The rest is for the RTL.

Hold repair found 9,384 endpoints, the worst on memory inputs and scan inputs, and inserted 14,321 buffers,
then 1,779 more after the port balancing. That is far above the plan's 7,000 (4,000 on memory inputs and
3,000 for shift), and it takes the block to about twice its planned 50,000 cells as placed.

Open points
-----------

- Port-register skew: 33.4 ps (slow) and 40.3 ps (fast) against 30 ps.
- The hold buffer count, and with it the cell count. The 12 ps hold margin at both corners, the scan hops
  within a branch whose leaves differ by up to 100 ps, and memory inputs clocked one gate after their
  registers all add to it; none has been measured apart yet.
- The per-mode timing after the tree (``make -f flow/backend.mk cts_reports``) was not run on this
  database.

Memory clocks ahead of the registers (runs cts_2 and cts_3)
-----------------------------------------------------------

Both trees ran on the placement of commit 687c59c (run place_6). The first tree of this placement
counted its hold misses by the kind of pin they end on, before repair, at both corners with the flow
constraints::

    hold classes: memory        556 endpoints, worst -90.0 ps
    hold classes: scan_in        46 endpoints, worst -74.3 ps
    hold classes: data         5452 endpoints, worst -68.7 ps
    hold classes: SE              8 endpoints, worst -45.2 ps

So shift hold was never the bulk. Each memory gate now hangs one to three buffers nearer the root than
its wrapper's other gates, chosen from the fast-corner arrivals so that the memory clock leads the mean
register clock by about 30 ps::

    cts: snoop_tracker.g_way\[4\].ram.macro_gate.gate up 2 buffers, memory clock 287.5 ps fast and 477.2 ps slow, registers 320.3 and 528.1 ps

The hold margin went from 12 to 6 ps, since the routed database is repaired again by the ECO stage.

Run cts_2 kept the chain order of the earlier placement. Its worst setup paths ended on the scan
outputs, 92 ps short at the slow corner. The chain's last flop stood at x = 269 um, and the transparent
lockup latch passed the late bit through five repeaters to the west edge::

    111.15  857.86 v scan_lockup_18_out/Q (DLLx1_ASAP7_75t_L)
     51.19 1116.82 v scan_out_buffer_18/Y (BUFx4_ASAP7_75t_L)
            -92.03   slack (VIOLATED)

The chain order now sweeps the south half of each band east and the north half back west, and keeps
the order whose last flop lies within 40 um of the band's west end. 29 of the 32 chains now end within
33 um of the edge and the other three within 50 um. Lockups rose from 2,489 to 3,235, and hop wire from
47,072 to 60,106 um. Run cts_3 is the tree on these chains.

======================================  =============  =============  =============
Figure, flow constraints, both corners  cts_1          cts_2          cts_3
======================================  =============  =============  =============
Setup WNS after repair                  -126.4 ps      -113.8 ps      -111.9 ps
Setup TNS after repair                  -14.1 ns       -8.5 ns        -2.2 ns
Hold WNS after repair                   +5.7 ps        -1.4 ps        +0.1 ps
Hold endpoints before repair            9,384          6,959          5,064
Hold buffers                            16,100         4,658          7,478
Port registers, worst (slow / fast)     33.4 / 40.3    47.8 / 31.5    36.3 / 26.9
Utilization                             56%            55%            55%
======================================  =============  =============  =============

Run cts_1 was on the earlier placement of 18:47 with its 12 ps margin. In cts_3, 3,938 of the hold
buffers came after the port balancing, which now also delays a port register that is 13 ps early at
the fast corner and so delayed 4,075 registers. The clock gates' enables are the worst setup paths
left (``response_path.data_gate.gate/ENA``, -111.9 ps): a gate is clocked about 100 ps ahead of the
registers below it, and its enable comes from registers at the mean.

Frozen outline (run cts_4)
--------------------------

Run cts_4 is the tree on the placement of run place_7, with the chain order that ends each chain near
the west edge. It needed 8,021 hold buffers (6,836 before and 1,185 after the port balancing), missed
setup by 120.0 ps (4.1 ns TNS) and met hold by 2.1 ps on the placement estimate, at 20,042 um2 and 51%
utilization. Port registers came to 43.1 ps (slow) and 30.4 ps (fast) from the mean. The worst setup
paths are again the clock-gate enables of the response path and the decoder's granule registers.

Registered enables on the frozen outline (run cts_5)
----------------------------------------------------

Run cts_5 is the tree on the placement of run place_8, the RTL of commit 61c758f with the registered
gate enables, the granule sum in C2 and the registered zero choice of the ``ltx_`` data. The scan-out
latches now hang on the register tree, and the port balancing first moves a late port register from a
buffer's output to its input before it delays the early ones:

.. code-block:: text

    port skew: slow: 4297 port registers, arrival 459.3 to 563.1 ps, mean 492.2 ps, all registers 512.3 ps, worst 70.9 ps
    cts: moved 34 late port registers up the tree and removed 1 buffers left driving nothing
    cts: round 1 delays 2647 early port registers on 176 leaf nets
    cts: round 2 delays 438 early port registers on 44 leaf nets
    cts: round 3 delays 93 early port registers on 11 leaf nets
    port skew: slow: 4297 port registers, arrival 472.4 to 545.3 ps, mean 499.2 ps, all registers 498.1 ps, worst 47.2 ps
    port skew: fast: 4297 port registers, arrival 294.5 to 327.2 ps, mean 310.3 ps, all registers 309.0 ps, worst 18.3 ps

======================================  =============  =============
Figure, flow constraints, both corners  cts_4          cts_5
======================================  =============  =============
Setup WNS after repair                  -120.0 ps      -46.5 ps
Setup TNS after repair                  -4.1 ns        -2.6 ns
Hold WNS after repair                   +2.1 ps        +5.6 ps
Hold buffers                            8,021          8,975
Port registers, worst (slow / fast)     43.1 / 30.4    47.2 / 18.3
Area and utilization                    20,042 um2     19,647 um2, 50%
======================================  =============  =============

The clock-gate enables no longer lead the setup report. The worst paths now end on the decoder's
window and granule registers, and the cause is skew, not logic. The path to
``address_decoder.granule_copies_reg[2]`` launches at 533 ps from a port register behind a balancing
buffer and is captured at 414 ps behind ``address_decoder.decode_gate``, whose branch the tree builder
clocks about 90 ps ahead of the mean. The same path met by 11 ps on the placement with ideal clocks.

The late port registers at 545 ps were not moved, so they hang on nets that no buffer drives. The
flow's constraints also time the TAP on ``core_clk`` at half its period in capture, and there
``tms`` to ``tdo_reg`` misses by 57.1 ps, because the TAP's clock mux (an ``AND2x2`` with 17 fF of load and 141 ps
of slew) sits below the tree and clocks ``tdo_reg`` about 100 ps ahead of the launching reference.

Halfway lockups and buffered scan-out latches (run cts_6)
---------------------------------------------------------

Run cts_6 repeats the stitch and the tree on the placement of run place_8, with the flow of commit
3264db7. Three things changed since cts_5:

- Each lockup latch inside a chain is placed halfway between its two flops. Beside the flop ahead of it,
  a latch made the whole hop alone, and legalization stretched one such hop to 40.5 um (run signoff_3).
- Scan-out latches that hang on a net which also feeds leaf buffers get a ``BUFx8`` at their centroid.
  Sign-off saw 201 ps of clock slew at ``scan_lockup_0_out/CLK`` at TT, on a ``BUFx16f`` net that spans
  35 um with 18 leaf buffers and 17 latches on it.
- The port balancing buffer is a ``BUFx8``, since the ``BUFx4`` nets reached 120 ps of slew at SS.

.. code-block:: text

    check_chains: 16182 flops, lengths 505 to 506 (0.20%, limit 1.0%), 3124 lockups, longest hop 37.4 um (limit 40.0)
    cts: moved 32 late port registers up the tree and removed 1 buffers left driving nothing
    cts: drove the scan-out latches on 8 trunk nets from a buffer among them
    cts: round 1 delays 1612 early port registers on 106 leaf nets
    cts: round 2 delays 588 early port registers on 54 leaf nets
    cts: round 3 delays 246 early port registers on 32 leaf nets
    port skew: slow: 4297 port registers, arrival 490.9 to 562.3 ps, mean 511.0 ps, all registers 514.9 ps, worst 51.2 ps
    port skew: fast: 4297 port registers, arrival 296.8 to 327.4 ps, mean 311.0 ps, all registers 312.0 ps, worst 16.4 ps

======================================  =============  =============
Figure, flow constraints, both corners  cts_5          cts_6
======================================  =============  =============
Setup WNS after repair                  -46.5 ps       +0.4 ps
Setup TNS after repair                  -2.6 ns        0
Hold WNS after repair                   +5.6 ps        +4.5 ps
Hold buffers                            8,975          7,296
Port registers, worst (slow / fast)     47.2 / 18.3    51.2 / 16.4
Area and utilization                    19,647 um2     19,532 um2, 50%
======================================  =============  =============

The check_chains line is from the stitched database, before the tree. The run stopped after the tree
stage. Its clock slew on routed wires was not measured.

One trunk for gated and ungated registers (runs cts_8 to cts_11)
----------------------------------------------------------------

The worst path of sign-off run signoff_5 shows how the old tree was built. The launch clock passed 13
``delaybuf_*`` in series before the ungated register tree (about 270 ps at SS), and the capture clock
passed five more, the ``ICGx1`` and a three-level subtree below it. Insertion was about 530 ps at SS and
the two branches shared only the clock port, so the 5% OCV acted on nearly the whole clock path of every
gated and ungated pair. The tree stage needed 7,296 hold buffers and the ECO 2,181 more.

The log of the tree stage gives the cause. The tree builder puts every sink with an insertion delay, and
every clock gate, on a tree of its own (``Clock net "core_clk" for macros has 380 sinks``), builds the
registers a second tree (``core_clk_regs``, 2,451 sinks), and then delays the shorter one with a chain of
buffers to match the gates' subtrees, which had up to 616 sinks each.

The flow now builds the tree this way:

- At detailed placement every clock gate with more than 20 registers is copied, one copy for each
  cluster of at most 20 placed registers, and placed at the cluster's centroid. Every gate is resized to
  ``ICGx3``. The 379 gates became 1,064 on the frozen RTL.
- The tree is built with ``-no_insertion_delay`` and only for the nets that no gate drives. The gates
  are then sinks of the one tree beside the registers, and each drives its own cluster directly.
- After the tree, a gate whose registers are late against the mean of every register takes its clock
  from its leaf buffer's input instead, where that brings them nearer the mean.
- The test clock mux's input on the register tree moves up to the level that brings the TAP registers
  nearest the mean. Without this, run cts_9 clocked the TAP registers 270 ps late in test mode, and hold
  missed by 70.5 ps at ``tap.tms_history_reg[0]``.

Run cts_8 used the frozen RTL (commit 61c758f) with the platform's wire estimates, on a placement that
also had the ``scan_en`` buffer tree of run route_11. Its tree, from the clock port, is a port buffer,
seven levels of ``BUFx16f`` and the leaf gates or registers. The worst path at global route shares the
port and the first three levels (193 ps of 330 ps at SS) between launch and capture::

    cts: trees for core_clk, _060138_, tck, tap.done_sync.clk
    [INFO CTS-0018]     Created 348 clock buffers.
    [INFO CTS-0012]     Minimum number of buffers in the clock path: 7.
    [INFO CTS-0013]     Maximum number of buffers in the clock path: 7.
    cts: 60 of 1064 clock gates moved up one buffer, estimated gated registers -24.8 to 16.5 ps from the mean 342.0 ps

Run cts_9 added the wire estimates of the estimate record (``runs/estimate.rst``) and the global-route
repair, still on the frozen RTL. Runs cts_10 and cts_11 took the RTL with the response stage and the TAP
balancing. Run cts_11 kept the platform's wire estimates through placement and used the new ones from
the tree on. Figures under the flow's constraints at both corners, after the stage's repairs:

==============================================  ===============  ===============  ===============  ===============  ===============
Figure                                          cts_7            cts_8            cts_9            cts_10           cts_11
==============================================  ===============  ===============  ===============  ===============  ===============
RTL                                             61c758f          61c758f          61c758f          response stage   response stage
Wire estimate at placement                      platform         platform         60 ohm/um        60 ohm/um        platform
Clock gates                                     379              1,064            1,064            1,096            1,096
Delay buffers on the tree                       123              0                0                0                0
Register insertion, mean at SS / FF             515 / 312 ps     347 / 218 ps     338 / 215 ps     369 / 234 ps     368 / 233 ps
Setup WNS after repair                          +0.4 ps          -0.6 ps          -87.0 ps         -38.7 ps         -67.1 ps
Setup TNS after repair                          0                -0.6 ps          -1.36 ns         -0.89 ns         -7.43 ns
Hold WNS after repair                           +4.5 ps          +5.5 ps          -70.5 ps         +5.7 ps          +4.7 ps
Hold buffers                                    7,296            71               19               253              196
Port registers, worst (slow / fast)             51.2 / 16.4 ps   28.0 / 13.8 ps   27.4 / 18.9 ps   34.7 / 25.1 ps   37.1 / 21.1 ps
Lockup latches                                  3,124            6,411            6,494            6,619            6,713
Area                                            19,532 um2       19,471 um2       19,697 um2       19,993 um2       20,020 um2
==============================================  ===============  ===============  ===============  ===============  ===============

Insertion fell from 515 ps to about 340 ps at SS, and hold buffers from 7,296 to a few hundred. The
setup figures of runs cts_9 to cts_11 are on the new wire estimate, which is 216 ps more pessimistic on
the worst paths than the one of cts_7 and cts_8, so they are not comparable with the first two columns.

Each copy of a gate counted as a clock branch of its own, so the chains changed branch twice as often
and the lockup latches doubled. A copy is a leaf of its gate's branch, just as the leaf buffers of an
ungated branch are, so the stitch and ``check_chains`` now name a copy by its gate (first used in run
cts_12).

Gate clusters sized by their clock slew (runs cts_15 to cts_18)
---------------------------------------------------------------

Run signoff_6 ended with 2,810 clock pins over 60 ps at TT, each below an ``ICGx3`` copy that drove up to 20
registers and their lockup latches. The tree stage now splits each gate's cluster again after scan
stitching, with the lockups counted. It estimates a gate net's slew at TT as 1.55 ps per clock pin plus
0.77 ps per um of width plus height for an ``ICGx3`` (a fit over the 1,096 gate nets of signoff_6, within
5 ps), and 0.65 of that for an ``ICGx5``. Every gate becomes an ``ICGx5``, and a cluster over 40 ps is
split in halves until each part is within it (``flow/clock_gates.tcl``).

All four runs started from one placement of commit 82e58dc, whose ownership table judges the owner in
each row (run place_17). Clock slew is counted at TT on the placement estimate at register and latch
clock pins, by a session outside the flow, and is more pessimistic than the extracted figure of
signoff_6.

=====================================  ================  ================  ================  ================
Figure                                 cts_15            cts_16            cts_17            cts_18
=====================================  ================  ================  ================  ================
Clock gates                            ``ICGx3``, 1,096  ``ICGx5``, 1,266  580 ``ICGx5``     as cts_16
                                                                           of 1,266
Setup WNS after repair                 -69.3 ps          -56.0 ps          stopped           -145.5 ps
Setup TNS after repair                 -5.66 ns          -0.82 ns          stopped           -2.07 ns
Hold WNS after repair                  +5.6 ps           +5.8 ps           stopped           +5.8 ps
Port registers, slow / fast            51.7 / 48.3 ps    26.0 / 14.0 ps    50.0 / 29.8 ps    22.2 / 23.6 ps
                                                                           before balancing
Setup skew at SS, before repair        243.5 ps          194.7 ps          189.7 ps          208.9 ps
Clock pins over 60 ps at TT            4,054 of 20,094   12 of 20,094      not counted       not counted
=====================================  ================  ================  ================  ================

Run cts_15 is the flow of signoff_6. Run cts_16 adds the split and sizes every gate to ``ICGx5``. Run
cts_17 kept an ``ICGx3`` wherever its cluster was within the budget as one, and was stopped before its
repairs once cts_16 had shown the way. Run cts_18 took cts_16's flow with the write-back term of the
ownership verdict moved after the OR of the rows, proven equal to commit 82e58dc by a Yosys induction
(257 of 257 cells). Synthesis then built a slower verdict, and that change was dropped.

The worst path of cts_15 and cts_16 is ``s1_slot_reg[0]`` to ``allowed_reg/D``. The opcode compare that
makes the write-back term fans out to all 256 rows through six buffers (325 ps at SS). In cts_15 the
launch clock also came 41 ps late, behind an ``ICGx3`` with 56 ps of slew, and the snoop tracker's hit path
lost 90 ps to skew, with 143 ps of clock to Q behind an 84 ps clock slew.

At global route (route.tcl's repair, 8 threads):

=====================================  ================  ================
Figure                                 route_21          route_22
=====================================  ================  ================
Tree                                   cts_15            cts_16
Overflow                               none              none
Setup WNS after repair                 -37.3 ps          +17.3 ps
Setup WNS, capacitance scaled by 1.2   -97.7 ps          -11.3 ps
Setup TNS after repair                 -51.7 ps          0
Hold WNS after repair                  +4.4 ps           +4.3 ps
Port registers, slow / fast            58.7 / 49.3 ps    38.6 / 26.4 ps
=====================================  ================  ================

The gate split is the first tree that meets setup at global route on the flow's estimate and comes within
11.3 ps on the scaled one. Port registers still miss 30 ps at SS after global route. Detailed routing,
the ECO and a sign-off of this tree were not run.

Write-back term registered in C1 (runs cts_19 and route_23)
-----------------------------------------------------------

Commit 668af34 registers the ownership table's host and write-back term in C1, one copy for each quarter
of the table, beside the slot register and under its enable. C2 then compares no opcode, and neither
term fans out to all 256 rows. The runs below are stages of ``make signoff`` in a fresh clone of commit
824fc8b with an empty build folder, on seven cores (placement place_18). Run cts_16's flow and settings
are unchanged. A second clone of c47fea5, the RTL of cts_16, repeated cts_16 and route_22 to the
figure on eight cores.

=====================================  ================  ================
Figure                                 cts_16            cts_19
=====================================  ================  ================
Synthesized cells                      71,321            71,171
Clock gates                            1,266             1,247
Setup WNS after repair                 -56.0 ps          -36.6 ps
Setup TNS after repair                 -0.82 ns          -0.44 ns
Hold WNS after repair                  +5.8 ps           +5.9 ps
Hold buffers                           5,066 and 237     5,121 and 71
Port registers, slow / fast            26.0 / 14.0 ps    25.0 / 16.5 ps
=====================================  ================  ================

The worst setup endpoints after the tree are now the granule copies of the address decoder, from
``granule_copies_reg[50]`` at -36.6 ps, and no longer ``allowed_reg``.

At global route:

=====================================  ================  ================
Figure                                 route_22          route_23
=====================================  ================  ================
Tree                                   cts_16            cts_19
Overflow                               none              none
Setup WNS after repair                 +17.3 ps          +16.4 ps
Setup WNS, capacitance scaled by 1.2   -11.3 ps          -7.9 ps
Setup TNS, scaled                      -54.0 ps          -20.1 ps
Hold WNS after repair                  +4.3 ps           +5.5 ps
Hold buffers                           631               370
Port registers, slow / fast            38.6 / 26.4 ps    25.1 / 17.3 ps
=====================================  ================  ================

Port registers meet 30 ps at both corners after global route for the first time.

Hold buffers at the tree
~~~~~~~~~~~~~~~~~~~~~~~~

The split tree needs about 5,100 hold buffers at the tree stage, against 354 in cts_14. Before repair,
cts_19 had 4,008 hold misses, 2,884 of them on data pins, the worst -61.1 ps at
``response_path.g_buffer[1].held_data_reg[104]/D``. A session on cts_19's database (fast corner,
placement estimate) read that path after repair. Its start is the port ``xrs_data[104]``, whose minimum
input delay of 0 counts from the clock arrival at a register at the mean of every register, as the port
budgets of the constraints set it. On the early launch and late capture clock delays, the port register's
clock came 23.5 ps after that reference at FF. With 8 ps of uncertainty and 6.5 ps of hold time, the
path from the pin must take about 38 ps, and its input buffer gives 15 ps. After repair the path runs
through five hold buffers and meets hold at FF by 45.5 ps. Which corner set that many buffers, and how
many of the 5,121 buffers lie on port paths, was not read.

Release 1.2 rebuilt (runs r12_rebuild and trace_1 to trace_3)
-------------------------------------------------------------

Run r12_rebuild is a rebuild of commit 3f02dbc, release 1.2, in a fresh clone with an empty build folder
on eight cores. Its placement, tree and global route repeat those of signoff_14 to the figure: 77,871
placed cells, 5,019 and 88 hold buffers at the tree, 123.01 mW of vectorless power after the tree, and
-8.8 ps of setup with 37.4 ps of port-register skew at global route. Two questions that signoff_14 left
open were read on its databases, in sessions outside the flow. Run trace_1 rebuilt commit accfb8e, the
sources of signoff_11, through the tree stage in a fresh clone on one core. Run trace_2 is the placement
of the response stage that the specification, section Response path, describes.

Port registers that the trace missed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's clocks check counts a register as a port register when it ends a path from a data input
port, or starts a path to an output that has an output delay, in the mode at hand. It then holds every
such register that the clock reaches through the tree to its bar around the mean. The flow's trace
follows only the south ports, ``scan_in`` and ``scan_out``. A session on the scan-stitched database of
r12_rebuild selected the registers as sign-off does, in ``capture`` at SS with the committed
constraints, and found the 4,341 of signoff_14. The trace found 4,318 there, the count that the tree
stage reports. Every register of the trace is in sign-off's set, and the 23 others are TAP registers:

=========  =========================================================================  =============
Port       Registers                                                                  Cells on path
=========  =========================================================================  =============
``tms``    ``tap.state_reg[0]`` to ``tap.state_reg[15]``                              2 to 4
``tms``    ``tdo_en_reg`` and ``tdo_reg``, which also drive ``tdo_en`` and ``tdo``    5 and 7
``tdi``    ``tap.dr_shift_reg[0]``, ``[12]``, ``[19]`` and ``[31]``,                  2 to 5
           ``tap.ir_shift_reg[3]``
=========  =========================================================================  =============

In ``capture`` the test clock mux puts the TAP registers on ``core_clk``, and the constraints time
``tms``, ``tdi``, ``tdo`` and ``tdo_en`` at half the core period from the mean arrival, so sign-off
holds these registers to the port bar. The trace's pattern left those four pins out. None of the 23
was missed for depth (seven cells at most against the limit of 24), a memory, a clock-gate enable, a
mux, ``scan_en`` or the reset, and the last two are constant in ``capture``.

Commit 8fdff76 adds the four pins to the trace. On the tree database of r12_rebuild the trace then finds
4,341 registers, the same set as sign-off's selection there, and on the final database with its
extraction the selection and the trace again give the same 4,341. The tree stage was not run again with
it, so its effect on the tree is not measured. On that tree the 23 TAP registers sit 13.6 to 19.0 ps
after the mean at SS and 4.3 to 11.3 ps ahead of it at FF in ``capture``, inside the stage's 20 ps
target and its 13 ps at FF, so the balancing should leave them as they are. Sign-off's own clocks check
ran on the routed database of r12_rebuild (run trace_3, on one shared core) and was stopped after 58
minutes, before it reached its port-register audit, so sign-off's count on this rebuild was not read.

Vectorless power after the tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Between accfb8e (signoff_11) and 8af4412 (signoff_12 and signoff_13) the tree stage moves fewer clock
gates up the tree and lifts the TAP clock mux further, and the ingress data register's gate takes
``lrx_valid`` and either ready in place of the transfer decode. Neither adds cells to the tree, which
held 87,115 cells against 87,380, so the rise was measured.
Run trace_1 repeated signoff_11's tree to the figure (setup -45.1 ps, hold +5.9 ps, port registers
32.6 and 33.6 ps, 116.59 mW). The table splits ``scripts/endpoint_slack.tcl``'s figure by class, from
the same session settings (flow constraints, placement estimate, SS):

=========================  =====================  =====================  ==========
Class                      accfb8e (trace_1)      3f02dbc (r12_rebuild)  Change
=========================  =====================  =====================  ==========
SRAMs                      12, 49.21 mW           12, 51.51 mW           +2.30 mW
logic and repair buffers   60,739, 32.35 mW       60,255, 34.59 mW       +2.24 mW
registers                  16,694, 21.74 mW       16,694, 23.47 mW       +1.73 mW
clock gates                1,297, 4.39 mW         1,257, 4.60 mW         +0.21 mW
hold buffers               4,877, 0.56 mW         5,107, 0.70 mW         +0.13 mW
lockup latches             3,283, 2.00 mW         3,364, 2.07 mW         +0.07 mW
clock buffers              490, 6.34 mW           455, 6.07 mW           -0.27 mW
total                      116.59 mW              123.01 mW              +6.42 mW
total, ``scan_en`` still   66.91 mW               66.92 mW               +0.01 mW
=========================  =====================  =====================  ==========

The rise lies in the tracker SRAMs (+2.27 mW over the eight ways), the logic and the registers, while
the clock tree fell. It comes from the estimate and not from the design. The flow's constraints leave
``scan_en`` free, so OpenSTA gives it the default input activity with a duty of 0.5, and each scan
flop's output then takes half its duty, and much of its toggle rate, from its predecessor on the chain.
A register whose D is rarely high reads as high for a fifth to two fifths of the time. The chain order
follows the placement, and the placement of 2f4c20a's synthesis (158 cells more) rewrote most of the
chain table. With ``scan_en`` held still, the two trees give the same power. The ready registers show
the effect:

======================  =====================  ========  ========================  ===========
Register                Tree                   D duty    Chain predecessor         Output duty
======================  =====================  ========  ========================  ===========
``lrx_ready_reg``       accfb8e (trace_1)      0.004     ``scan_lockup_18_56``     0.20
``lrx_ready_reg``       3f02dbc (r12_rebuild)  0.007     ``lrx_wb_ready_reg``      0.39
``lrx_wb_ready_reg``    accfb8e (trace_1)      0.014     ``scan_lockup_18_16``     0.26
``lrx_wb_ready_reg``    3f02dbc (r12_rebuild)  0.014     ``ltx_hdr_reg[9]``        0.23
======================  =====================  ========  ========================  ===========

The ingress data gate's enable therefore reads a duty of 0.264 against 0.113, and the header gate's,
still the transfer decode, 0.204 against 0.113. The RTL change itself accounts for 0.04 mW: with the
data gate's enable given the header gate's activity, r12_rebuild's tree gives 122.97 mW. Sign-off's
power at the workload, which takes the bench's activity with ``scan_en`` low, stayed at 78.5 mW in
signoff_13 and 78.6 mW in signoff_14. The vectorless figure compares stages of one placement, but not
placements, while ``scan_en`` keeps its default activity. Global-route power was not measured again.

Release 1.3, hold repair on delay cells (runs cts_40 to cts_43)
---------------------------------------------------------------

Release 1.2's tree took 5,107 hold buffers and its global route 669 more, each a ``BUFx2``, because
repair takes the buffer with the most delay for its area and the kit's delay cells were barred with the
other weak cells. A port input that needs about 50 ps at FF then takes four or five buffers of 12 to
16 ps (``runs/power.rst``, section Hold cells by stage and class). The RVT delay cells give much more
delay for their area, read from the kit's FF tables with a 1 fF load and a 20 ps input edge:

===============  ==========  ======  ======
Cell             Area (um2)  FF      SS
===============  ==========  ======  ======
``BUFx2`` (RVT)  0.073       11.8    22.9
``HB1xp67``      0.058       12.7    26.0
``HB2xp67``      0.073       21.2    43.2
``HB3xp67``      0.087       30.6    62.0
``HB4xp67``      0.102       40.8    84.6
===============  ==========  ======  ======

The figures are rise delays in ps. Hold repair at the tree, at global route and in the ECO now runs on
``HB1xp67`` to ``HB4xp67`` (RVT) with every buffer barred, and then once more on the plain buffers for
any endpoint whose setup cannot carry a delay cell (``repair_hold`` in ``flow/backend_settings.tcl``).
Repair picks ``HB4xp67`` almost everywhere.

Run cts_40 built the tree with that change on the scan-stitched database of r12_rebuild, and run
route_40 routed it globally. Runs cts_42 and route_42 added the chains packed along clock-gate copies
(``runs/scan_stitch.rst``) and the TAP registers in the port-register trace, on the same placement.
Hold cells are counted on each database as the cells named ``hold`` and a number.

=========================================  ===================  ===================  ===================
Figure                                     r12_rebuild (1.2)    cts_40, route_40     cts_42, route_42
=========================================  ===================  ===================  ===================
hold cells after the tree                  5,107                2,305                1,715
cells after the tree                       87,132               84,330               not read
cell area after the tree                   19,509 um2           19,372 um2           19,412 um2
setup and hold after the tree              -47.9 and +5.6 ps    -47.9 and +5.6 ps    -63.3 and +6.0 ps
port registers after the tree, SS and FF   19.6 and 14.1 ps     19.6 and 14.1 ps     38.3 and 15.7 ps
power after the tree (vectorless)          123.01 mW            122.72 mW            not read
hold cells after global route              5,776                2,670                2,446
setup and hold at global route             -8.8 and +3.7 ps     +15.4 and +6.0 ps    +19.4 and -0.8 ps
port registers at global route, SS and FF  37.4 and 17.9 ps     37.8 and 25.5 ps     66.7 and 19.2 ps
cell area at global route                  19,566 um2           19,416 um2           19,461 um2
=========================================  ===================  ===================  ===================

The port-register figures of cts_42 and route_42 count the 23 TAP registers (4,341 registers), the
others do not (4,318). Route_42 left one hold endpoint at -0.8 ps after legalization
(``address_decoder.g_decoder[2].held_reg[48]``), which the ECO's 10 ps margin covers. The vectorless
power barely moves, since OpenSTA's default activity gives the hold cells little toggling. On the
workload the hold cells of release 1.2 drew 1.25 mW (``runs/power.rst``, run power_1).

The TAP clock mux
~~~~~~~~~~~~~~~~~

In route_42 the latest port registers are the TAP registers, 66.7 ps after the mean at SS
(``tap.tms_history_reg[0]`` and the TAP state register). With the gates packed along chain runs the
tree stage moved the TAP clock mux up 6 levels, onto the output of the root buffer, where release 1.2
took 7, onto the clock port's net. The stage's own timing put the TAP registers 20.8 ps ahead of the
mean right after that choice, 38 ps after it at the end of the stage and 66.7 ps after it at global
route. The memory gates that later join the upper nets and the legalization of the tree account for
that drift. The stage now checks the level on its own timing and moves the mux up while that brings
the TAP registers nearer a lead of 80 ps on the mean (``tap_mux_lead``), about the drift measured.
Run cts_43 built the tree with that check three times, with leads of 60, 80 and 90 ps, the first two
stopped after the choice. Each time the mux stayed at 6 levels and the TAP registers at 20.8 ps ahead of the mean after the
choice, so the move onto the clock port's net was either not taken or undone, and which was not read.
Up to the stage's last report cts_43 gave cts_42's figures to the digit. It then stopped with a Tcl
error at the trunk rule, because a comment of ``flow/cts.tcl`` was edited while the stage was reading the
script, and its database was not written. The TAP registers' lateness stays open.

What was not run
~~~~~~~~~~~~~~~~

Detailed routing, the ECO and sign-off were not run on these flows. A detailed route of route_40 on
three cores was stopped in its first optimization pass to free the cores. The workload power of the
new flow is therefore not measured, and the hold cells of the ECO are not counted.

Release 1.3 candidate on its own placement (run cts_44)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run cts_44 built the whole candidate from its RTL in a fresh clone with an empty build folder: the
gated victim pointers, back-invalidate entries and local response slots (``doc/design_review.rst``,
rows W1 to W3), the chains packed along gate copies, the TAP registers in the trace, the TAP mux check
and the delay-cell hold repair, on eight cores. Its commit differs from the release branch's head
only in comments and records. Synthesis gave 70,907 cells and the stitch 32 chains of 521 or 522 flops
with 3,534 lockup latches, 274 of them cutting runs on one gate. On this placement the TAP mux check
did move the mux: the stage took it up 3 levels and the check left the TAP registers 81.0 ps ahead of
the mean, which the port balancing then takes back.

=========================================  ===================  ===================
Figure, after the tree                     r12_rebuild (1.2)    cts_44
=========================================  ===================  ===================
hold cells                                 5,107                1,788
cell area                                  19,509 um2           19,314 um2
clock gates                                1,257                1,292
setup and hold                             -47.9 and +5.6 ps    -49.0 and +3.5 ps
mean register clock, SS                    352.0 ps             341.3 ps
port registers from the mean, SS and FF    19.6 and 14.1 ps     34.9 and 33.5 ps
=========================================  ===================  ===================

The port registers of cts_44 count the TAP registers (4,344), release 1.2's do not (4,318). After the
port balancing its last hold repair left +3.5 ps, under the 6 ps margin. Run route_44 routed cts_44 globally with no overflow. Hold cells rose to 2,785 (1.2: 5,776), hold
ended at +2.6 ps and the port registers at 31.5 ps at SS and 31.4 ps at FF from the mean. Setup ended
at -51.35 ps on three endpoints (TNS -88 ps), all on the head select into the response stage, from
``response_path.g_lane[3].lane_pointer_reg[1]`` to ``response_path.stage_data_reg[126]``, and at
-153.8 ps on the scaled estimate (1.2: -8.8 and -45.6 ps). That is the wire across the block that the
specification, section Response path, describes, and on this placement it misses. Detailed routing,
the ECO and sign-off were not run on the candidate.

Power work with the repairs of release 1.2 (runs cts_45 and route_45)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run cts_45 built commit f744a43, the power work with the RTL mends of release 1.2.1, from its RTL in a
fresh clone with an empty build folder on eight threads. Synthesis gave 70,972 cells and the stitch 32
chains with 3,868 lockup latches. The TAP mux check took the mux up 6 levels and left the TAP
registers 35.1 ps ahead of the mean.

=========================================  ===================  ===================
Figure, after the tree                     cts_44               cts_45
=========================================  ===================  ===================
hold buffers of the two repairs            1,788 cells          1,541 and 52
setup and hold                             -49.0 and +3.5 ps    -125.0 and +5.2 ps
port registers from the mean, SS and FF    34.9 and 33.5 ps     49.6 and 33.4 ps
=========================================  ===================  ===================

The worst setup paths run from the link pins to the enables of the copies of the ingress and egress
window gates, ``ingress.window_stage.gate.gate_copy_4/ENA`` at -125.0 ps. The port balancing moved no
late port register. A session on the tree database, at SS on the placement estimate, put the latest
port registers on the new gated banks, ``snoop_tracker.g_pointer_group[0].g_pointer[4].held_pointer_reg[2]``
and ``bi_engine.g_entry[0].held_count_reg[0]`` among them, next to the scan-out latches of chains 27
to 31. These registers are port registers because chains begin or end on them.

Run route_45 routed cts_45 globally with no overflow. Setup read -68.05 ps (-130.5 ps on the worst
endpoint of the repair's own estimate) and the repair took it to -48.57 ps with TNS -322.9 ps, worst on
``egress.window_stage.gate.gate_copy_5/ENA``. The run was stopped during its hold repair, which had
found 1,117 endpoints, to free the cores for the release run of 1.2.1. Its port-register skew at
global route was not reported. The port-register skew of 49.6 ps after the tree is over sign-off's
44.4 ps, so the power work needs the gated banks balanced as port registers before a release run.

Sign-off misses of the power work (runs cts_46 to cts_48, route_46)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run cts_46 built commit 47792bc from its RTL in a fresh clone with an empty build folder on eight threads,
and run route_46 routed it. Both repeat runs cts_45 and route_45 to the printed figure: -125.0 ps setup
and +5.2 ps hold after the tree, port registers 49.6 ps from the mean at SS, and -48.57 ps after the
repair at global route. Route_46 went on: the hold repair put in 270 buffers, global route ended at
-65.93 ps setup and -2.11 ps hold with the port registers 47.2 ps (SS) and 40.9 ps (FF) from the mean,
and detailed routing left no marker after 7 passes in 2,266 s.

Sessions on these databases, with the constraints read after the wire estimate or the extraction, gave
the causes of three of the sign-off misses of 47792bc:

- Hold from ``tms`` in ``func``. The tree stage had put three leaf buffers in front of the 13 TAP
  registers on the TAP pins, which are port registers of the flow, since they led the mean of all
  registers. In ``func`` these pins count from the mean of the registers behind the test clock mux
  instead, and the 13 sat 75 ps after the other TAP registers at SS (277 to 288 ps against 203 to 247
  ps). Hold from ``tms`` read -21.1 ps at FF in ``func`` on the tree database, and +38.2 ps in the flow.
- Port registers early at FF. On the routed database the same 13 TAP registers led the mean by up to
  61.1 ps at FF and 28.1 ps at SS, against sign-off's 44.4 ps.
- Clock slew. The slew at the typical corner reached 60.0 ps on the routed database, on the 8 registers
  of ``address_decoder.g_decoder[6].gate.gate_copy_2``, which sign-off failed at 60.4 ps.

The fourth miss, setup into the window gates' enables, has two causes that add up. The enable comes from
``lrx_valid`` across the block to copies that sit among the window registers, and each copy sees the
clock about 107 ps ahead of the mean, as in release 1.2.1. On the routed database the path to
``egress.window_stage.gate.gate_copy_6/ENA`` took 377 ps against 337 ps in run signoff_16, and its last
wire ended at 128 ps of slew, which raised the gate's setup time to 60.2 ps. The window registers behind
the failing copies launch with only 22 to 37 ps to spare, so a later clock on those copies cannot
answer it.

Run cts_47 took the TAP hold into the flow's constraints for every stage. The tree stage picks the
budgets' reference pins before any wire estimate, and its hold repair put two delay cells on the TAP
inputs that cost 127 ps of setup from ``tdi`` to ``tdo_reg`` on the estimate. It was stopped at
global route. Run cts_48 ran the tree stage alone on cts_46's stitched database, first with three
rounds of a buffer at the root of the TAP tree, which left the TAP port registers 75 ps ahead at FF, and
then with the loop that the flow now has. That loop put in 3 buffers and stopped when no TAP port
register led the mean at SS, at 35.6 ps ahead at FF. Hold from ``tms`` then read +10.5 ps in ``func`` and
the setup from ``tdi`` +5.5 ps in ``capture``, with the tree stage's other figures unchanged (-125.0 ps
setup, +6.0 ps hold).
