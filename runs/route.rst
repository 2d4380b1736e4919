Global routing after the clock tree
===================================

``flow/route.tcl`` routes globally on M2 to M7 with a 0.25 layer adjustment, reads the overflow from the
router's congestion report and stops there if there is any, and writes a coarse demand map
(``congestion_map.txt``) before it repairs timing on the routed estimate and routes the repair again.

First global routes
-------------------

Two databases were routed globally before the memory clock fix of the clock tree stage, one on each outline.
Both needed the router's extra iterations and then had no overflow::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [INFO GRT-0102] Start extra iteration 10/100
    route: global routing has no overflow

On the 303 um outline (101,044 nets, 1.23 m of wire):

=====  =========  ========  ========
Layer  Resource   Demand    Usage
=====  =========  ========  ========
M2     777,528    381,368   49.1%
M3     1,092,811  466,310   42.7%
M4     845,543    407,323   48.2%
M5     860,810    221,656   25.8%
M6     610,756    266,324   43.6%
M7     616,075    37,603    6.1%
=====  =========  ========  ========

M7 carries almost nothing and M5 a quarter, so the layer assignment, not the tracks, sets the extra
iterations. The first demand map took the worst gcell of each tile and showed every tile over the
memories as full, since capacity there is near zero on the lower layers. It now takes each tile's demand
over its capacity.

Timing at global route, on the database with the memory clock fault:

==============  ===========
Figure          Global route
==============  ===========
Setup WNS       -353.0 ps
Setup TNS       -115.5 ns
Hold WNS        -276.5 ps
==============  ===========

Decision
--------

The global route of the repaired clock tree database (102,047 cells with 16,100 hold buffers, 56%
utilization) did not converge. It was stopped after 25 extra iterations, about 27 minutes, against 10 on
the earlier database with 14,000 fewer buffers::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [INFO GRT-0102] Start extra iteration 25/100

The router prints its usage only when it ends, so no demand map exists for this run. The difference between
the two databases is mostly the hold buffers, which sit on short local nets in the rows already busiest on
M2 to M4.

Detailed routing was not started. The placed design misses setup by 126 ps after the clock tree and by
350 to 420 ps before repair on the address decoder, which only the RTL can recover, and the last global
route did not converge, so no routed database from this placement can be a candidate.

Not run
-------

Antenna check, detailed routing, fill, the final checks, GDS, the hand-off views and the ECO stage have not
run on a routed database. Fill and the final writes ran once on the unrouted database, and the timing model
and a per-mode timing report on an unrouted copy, to check the scripts.

Repair at global routing (runs route_2 and route_3)
---------------------------------------------------

Run route_2 routed the tree of run cts_2 after ten extra iterations, with no overflow and M2 the
busiest layer at 49.1%. The demand map showed the south third busiest, where the port registers and
their buffers sit. Timing on the routed estimate was worse than on the placement estimate::

    worst slack max -191.92
    worst slack min -22.77
    tns max -23984.15

Repair then added 1,015 hold buffers, and the router's incremental mode, asked to route the repaired
and legalized design again, printed nothing for 35 minutes on one core. The run was stopped there.
Legalization had moved most cells by a fraction of a um, so nearly every net was dirty, and the
stage now routes the whole design again after the repair instead.

Run route_3 did so on the tree of run cts_3. Its first route ended after 11 extra iterations, and the
repair added 983 hold buffers. The second route was still in extra iteration 26 after 40 minutes, and
the run was stopped to give its cores to the frozen outline (run route_4). The repair's buffers sit in
the busiest rows, so the second route needs more iterations than the first.

Frozen outline (run route_4)
----------------------------

The tree of run cts_4 on the frozen outline routed globally in 629 s with nine extra iterations and no
overflow, over 94,565 nets and 1.20 m of wire. Every layer is less busy than on the old outline:

=====  ===========  ===========
Layer  route_2      route_4
=====  ===========  ===========
M2     49.1%        45.7%
M3     43.4%        39.8%
M4     47.6%        44.5%
M5     26.1%        21.2%
M6     42.4%        39.4%
M7     6.1%         4.0%
=====  ===========  ===========

The stage no longer repairs, so the figures on the routed estimate are those of the tree::

    address_decoder.granule_copies_reg[20]/D (SDFHx1_ASAP7_75t_L) 1289.05 1470.56 -181.51 (VIOLATED)
    response_path.g_buffer[1].gate.gate/ENA (ICGx1_ASAP7_75t_R) 1076.42 1252.90 -176.49 (VIOLATED)
    ltx_data_reg[348]/SI (SDFHx1_ASAP7_75t_L)  457.41  376.41  -81.01 (VIOLATED)
    port skew: slow: 4256 port registers, arrival 498.9 to 668.0 ps, mean 559.2 ps, all registers 527.3 ps, worst 140.7 ps

The late port registers hang on the tree's port-balancing buffers. One of them, a ``BUFx2`` whose leaf
buffer lay far from it, drove 18 registers at 141 ps of slew::

     7   13.89   30.53  169.20  628.22 ^ clkbuf_leaf_12_response_path.data_clk/Y (BUFx16f_ASAP7_75t_L)
    18   22.01  141.02   81.12  709.35 ^ port_skew_2_628308/Y (BUFx2_ASAP7_75t_L)

The placement estimate of the tree stage put these wires on M5 and missed that. The ECO stage now
swaps every port-balancing buffer for a ``BUFx4`` before it repairs, and the tree stage should size them
so in the next pass.

Detailed routing of the frozen outline
--------------------------------------

The first detailed route of this database ran to its 15th pass and stopped with the session. The
markers it left then lay on fixed shapes alone (``Rect Only``) and fell by a few a pass, so the route
now stops after 20 passes (``-droute_end_iter 20``). Run again from the same global route on twelve
cores, it took 8,510 s with extraction, and the markers fell as before, pass for pass:

==========  ===========  ===============
Pass        Markers      Minutes
==========  ===========  ===============
0           45,225       24.5
1           8,799        24.7
2           7,171        19.1
3           668          10.2
4 to 9      344 to 181   1.5 to 3.3 each
10 to 19    165 to 96    2.1 to 6.2 each
20          57           1.3
==========  ===========  ===============

The route holds 1,009,373 um of wire and 1,188,128 vias. The 57 markers are 39 on M4 and 18 on M5,
three at each of 19 places on 15 nets. Read back from the database, each of the 15 is a trunk net of
the clock tree with the non-default rule of double width and spacing, and each drives ``BUFx16f``
inputs::

    violation type: Rect Only
        srcs: net:clknet_4_13__leaf_core_clk_regs
        bbox = (128.9280, 117.1090) - (128.9520, 117.1360) on Layer M5

Sign-off's routing check found the same 57 and nothing else (see below). Why the
router cannot clear them was not examined. Since they lie only on the double-width nets, the next pass
should try the rule with double spacing and the LEF's width.

Sign-off on the routed database
-------------------------------

Sign-off's layout and timing checks ran on the routed database before the ECO, with its own
extraction (``--only placement,macros,routing,antenna,corners,parasitics,slack,clocks,electrical``,
``-D stage=9_route``). Placement, macros, parasitics and corners passed, routing failed on the 57
markers above, and the clock check had not ended after 45 minutes when the run was stopped to free
its cores for the whole run. Slack at the slow corner, with the worst path of each item:

=============================  ==========  =======================================================
Item                           Slack (ps)  Worst path
=============================  ==========  =======================================================
setup, func, SS                -220.7      ``xrs_valid`` to ``response_path.g_buffer[1].gate.gate/ENA``
output setup, func, SS         -240.9      ``ltx_data_reg[310]/QN`` to ``ltx_data[310]``
hold, func, SS                 -90.6       ``xrs_data[13]`` to ``response_path.g_buffer[0].held_data_reg[13]/D``
hold, func, FF                 -86.1       ``ltx_data_reg[282]/QN`` to ``ltx_data_reg[348]/SI``
setup, func, TT                -52.6       ``xrs_valid`` to ``response_path.g_buffer[1].gate.gate/ENA``
=============================  ==========  =======================================================

466 of 36,554 endpoints missed setup at SS (17.5 ns in all) and 2,315 of 36,541 missed hold at FF.
The electrical check failed on slew alone: 545 pins over the limit at SS, the worst the scan enable
of ``ltx_data_reg[285]`` at 609 ps against 320 ps.

The worst setup path starts at a port: ``xrs_valid`` reaches the gate enables of the response path's
receive buffers in the same cycle, and those gates are clocked about 100 ps ahead of their registers.
The output misses come from the port registers that the tree clocks late (see the global-route
estimate above).

ECO on the routed database
--------------------------

The ECO stage ran for the first time on a routed database, that of run ``route_5`` with its extraction,
and did not finish. Its repair on the extracted wires, as the flow's timer read it at both corners:

====================  ==========  =========  ==========================================
Step                  Setup (ps)  Hold (ps)  Changes
====================  ==========  =========  ==========================================
Extracted, before     -244.4      -84.1
Slew repair                                  74 buffers in 111 nets, 9 cells resized
Setup repair          -154.9                 869 cells resized, 2 cloned, one pass
Hold repair                       -14.1      2,745 buffers
====================  ==========  =========  ==========================================

The hold repair warned ``EST-0027 no estimated parasitics. Using wire load models``, so its figure
rests partly on those models. Legalization moved cells by 0.2 um on average and 19.1 um at most, and
7,815 nets changed. Their incremental global route took about 32 minutes on one thread.

The detailed route then stopped three times on a pin without an access point (``DRT-1231``):

=======  =============================================================  ===================
Attempt  Pin                                                            Nets cleared before
=======  =============================================================  ===================
1        ``address_decoder.g_decoder[12].held_granule_bias_reg[2]/SE``  none
2        ``address_decoder.g_decoder[13].held_reg[57]/D``               1
3        ``address_decoder.g_decoder[14].held_reg[35]/SI``              2
=======  =============================================================  ===================

The first run of the stage cleared no net before its retry, since the Tcl error carries only the
message's code. The stage now reads the pins from its log (commit 30f4ba6). The third attempt's first
pass had 64,381 markers at 60%, and the stage stops after three attempts, so it ended there. All
three pins lie in the address decoder. The next attempt should clear the wires of every net with a pin
on a cell beside a new or moved cell before it routes, and the repair should put fewer buffers into the
routed design. The worst hold misses were at the port registers, whose spread the tree stage should
fix first.

Port balancing at global route (run route_6)
--------------------------------------------

Run route_6 routes the tree of run cts_5 globally. The route has no overflow after 11 extra iterations
(6 min 51 s on eight threads), and on its estimate the port registers spread far wider than on the
placement estimate:

.. code-block:: text

    port skew: slow: 4297 port registers, arrival 494.1 to 607.0 ps, mean 538.1 ps, all registers 525.1 ps, worst 81.9 ps
    port skew: fast: 4297 port registers, arrival 305.0 to 400.0 ps, mean 341.1 ps, all registers 330.7 ps, worst 69.3 ps

The stage then ran the tree stage's balancing again on this estimate. Its first try routed each step
incrementally, and the router's incremental mode stopped at once (``GRT-0116 Global routing finished
with congestion``). The second try routed the whole design again after the late registers had moved up
the tree. That route took 13 extra iterations and its congestion report kept one gcell over capacity::

    violation type: Horizontal congestion
    comment: capacity:19 usage:20 overflow:1
    bbox = (152.1900, 33.6300) - (152.7600, 34.2000) on Layer -

A register moved up the tree joins a net nearer the root, which can carry the trunk's double-spacing
rule, and the route had no margin left for it. The balancing at global route was taken out, and the
stage routed again without it, to the same result as the first route. The spread above stands, and the
registers' balance now depends on the tree stage alone.

On the global-route estimate setup misses by 308.6 ps (91.8 ns TNS) and hold by 52.3 ps (10.2 ns TNS).
The worst setup paths end on the ``ltx_data`` registers, and start at ``response_path.read_pointer_reg[0]``,
the select of the 512 data muxes. It reaches them through a chain of placement buffers across the west
half of the block, and the same path met by 9.5 ps on the placement estimate. The router's layer
assignment of these long nets costs about 300 ps, and the select needs copies of its register placed
along the edge, which is an RTL change.

Detailed route with the spacing-only trunk rule (run route_7)
-------------------------------------------------------------

Run route_7 routes the global route of run route_6 in detail on twelve threads. The trunk's non-default
rule now keeps the layer's width and doubles the spacing (commit 82519a1), and the router ended with no
marker after nine passes, in 52 minutes against 141 for run route_5:

==========================  ===========  ===========
Pass                        Markers      Wire (um)
==========================  ===========  ===========
0                           47,165       1,076,008
1                           10,755       1,073,232
2                           8,474        1,072,651
3                           500          1,073,263
4                           21           1,073,306
5 to 7 (guide tiles)        12 to 11     1,073,310
8 (stubborn tiles)          0            1,073,321
==========================  ===========  ===========

The route has 1,224,066 vias. The finish stage found no antenna violation and every routed signal net on
M7 or below, and the ECO stage read its extraction at both corners under the flow's constraints::

    worst slack max -380.28
    worst slack min -51.18
    tns max -153931.92
    tns min -8945.54

Setup is 72 ps worse than the global-route estimate. A timing session on the same extraction at SS alone
grouped the 1,595 failing endpoints by the registers at their ends:

==============================================================================  =========
Start and end                                                                   Endpoints
==============================================================================  =========
``response_path.read_pointer_reg`` to ``ltx_data_reg``                          504
``response_path.read_pointer_reg`` to ``egress.fabric_data_reg``                252
``decision.outcome_reg`` to ``egress.data_stage.data_out_reg``                  209
``slot_stage3.data_out_reg`` to ``egress.data_stage.data_out_reg``              101
``bi_engine.walk_held_reg`` to ``address_decoder.inserted_windows_reg``         85
``scan_en`` to ``response_path.g_buffer[*].held_data_reg`` (SE)                 61
``egress.insert_stage.data_out_reg`` to ``address_decoder.granule_copies_reg``  60
others, in 30 groups                                                            323
==============================================================================  =========

The worst path (-380.3 ps) runs from ``read_pointer_reg[0]`` through four placement buffers to the
receive buffer's slot mux and then through three more to ``ltx_data_reg[59]``. Two of those buffers
drive long routed wires and take 272 and 208 ps. The pointer selects 1,024 mux inputs (the ``ltx_`` and
fabric data), and the mux output crosses from the crossbar half of the south edge to the link half. Copies
of the pointer for each data lane, or a register stage on the data between the two halves, would cut
this path, and both are RTL changes that this run calls for.

ECO on the clean route (run eco_2)
----------------------------------

The ECO stage read the extraction of run route_7. Slew repair put 143 buffers on 260 nets and took setup
from -380.3 to -282.3 ps at the start of the setup repair. The setup repair's rebuffering then failed on
the long nets of the response data, and in its second iteration the tool stopped::

    [WARNING RSZ-0075] makeBufferedNet failed for driver response_path.read_pointer_reg\[1\]/QN
    stl_stack.h:232: ... std::stack<odb::dbJournal*>::top() ...: Assertion '!this->empty()' failed.
     6# odb::dbDatabase::commitEco(odb::dbBlock*)
     7# rsz::Resizer::journalEnd()
     8# rsz::RepairSetup::repairSetup_Legacy(...)

The second try left rebuffering out (``-skip_buffering``) and stopped on the same assertion in the same
iteration, so the failure is not in the rebuffering. The stage now repairs slew and hold only. Setup is
bound by the response data's long nets, which sizing alone would not have closed.

Without setup repair, the stage repaired slew (143 buffers) and hold with 2,017 buffers, from -51.2 to
about -6.0 ps against its 6 ps margin, and legalized 2,166 cells (0.1 um on average, 24.7 um at most).
4,209 nets changed, and only those were routed again. The detailed router did not converge:

==========  ===========
Pass        Markers
==========  ===========
0           56,509
1           18,598
2           14,746
3           13,397
4           12,757
==========  ===========

The markers after pass 4 were shorts (4,813), end-of-line keep-outs (4,933), end-of-line and metal
spacing (2,413) and cut spacing (572), nearly all on M2 to M4. The run was stopped there. The stage now
clears every signal wire after the repair, routes globally with the route stage's settings and stops on
overflow, and routes in detail as the route stage does, since the full route of run route_7 converged
in nine passes.

Read-pointer copies, an experiment to global route (run route_8)
----------------------------------------------------------------

To measure the RTL change that run route_7 calls for, the RTL of commit 61c758f was changed in a copy of
the repository: the receive buffer's head data is read through 16 copies of the read pointer, one for
each 32-bit lane, and the header through one more, each loaded from ``read_pointer_next``. All sixteen
bench items passed on it. It synthesized to 69,275 cells and went through placement, the tree and
global routing with the flow of commit 2d01f29. Its scan stitch left one hop of 41.6 um in chain 31,
which stops the stitch stage, so the experiment ran with the hop limit raised to 45 um, and it says
nothing about the chains.

A timing session of its own on each global route, at SS under the flow's constraints, grouped the
failing endpoints:

==============================================================  ===================  ===================
Start and end                                                   route_6              experiment
==============================================================  ===================  ===================
read pointer or its copies to ``ltx_data_reg``                  450, -248.3 ps       40, -142.9 ps
read pointer to ``egress.fabric_data_reg``                      72, -122.5 ps        none
read pointer to ``ltx_hdr_reg`` and ``egress.fabric_tag_reg``   46, -105.2 ps        none
``scan_en`` to the receive buffer's scan enables                106, -209.8 ps       539, -436.3 ps
all                                                             -248.3 ps, 62.2 ns   -436.3 ps, 123.1 ns
==============================================================  ===================  ===================

The copies remove nearly every read-pointer miss. The scan enables of the receive buffer's 2,048
registers miss in both placements and far more in the experiment's, so ``scan_en``'s distribution to
them needs its own fix before the change pays off as a whole. The change is not in the repository,
since its placement also breaks the stitch stage's hop limit.

ECO with a full reroute (run eco_3)
-----------------------------------

Run eco_3 is the ECO stage of commit 8a90f5a on the clean route of run route_7. It repaired slew (143
buffers on 260 nets) and hold (2,017 buffers), cleared every signal wire, routed globally with no
overflow after 12 extra iterations (8 min 30 s), and routed in detail to no marker in nine passes:

==========  ===========
Pass        Markers
==========  ===========
0           49,932
1           11,425
2           9,436
3           437
4           34
5 to 7      6 to 5
8           0
==========  ===========

The stage took 71 minutes. On its own extraction at both corners, under the flow's constraints::

    eco: setup WNS -380.3 to -429.1 ps, hold WNS -51.2 to -26.1 ps
    tns max -186484.95
    tns min -1605.93

Hold improved, and setup lost 48.8 ps, as the new route and the hold buffers lengthened the response
data's paths further. The finish stage found no marker and every signal net on M7 or below.

Slew repair with a margin in the ECO (run eco_4, repair only)
-------------------------------------------------------------

Sign-off of run signoff_3 found 691 pins over the 320 ps slew limit at SS, and the flow's own final
report found the same 691. The ECO of run eco_3 had repaired only 260 nets, found on the extraction of
route_7 without a margin. After the full reroute, long nets such as ``net25782`` (a ``BUFx2`` driving
64 fF of wire across 146 um) and the ``scan_en`` branch ``net25788`` (680 ps at the far registers)
were over.

Run eco_4 ran the ECO of commit 3264db7 on route_7's database up to the end of its repairs, and
stopped before legalization and rerouting. The slew repair now uses the tree stage's margins (20% on
slew, 10% on load) and runs again after hold repair:

.. code-block:: text

    [INFO RSZ-0034] Found 720 slew violations.
    [INFO RSZ-0038] Inserted 610 buffers in 709 nets.
    [INFO RSZ-0046] Found 1538 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2182 hold buffers.
    [INFO RSZ-0034] Found 214 slew violations.
    worst slack max -217.87
    worst slack min -5.99

Setup went from -380.3 ps to -217.9 ps before any reroute, since the worst response-data paths ran
through the slow edges that the repair removed. 134 pins were still over 320 ps at the end, the worst
524.3 ps at ``wire25963/A``. The second repair reported 214 nets and inserted nothing, and why it left
these was not traced. The figures mix the extraction of route_7 with estimates on the changed nets.

Read-pointer copies with a scan-enable tree, an experiment to global route (run route_11)
-----------------------------------------------------------------------------------------

Run route_8 left two questions: why ``scan_en`` missed at the receive buffer's scan enables, and whether
the read-pointer copies pay off once that is mended. Run route_11 answers both on a copy of the
repository at commit ba84b61, not in the repository.

The first try put the read-pointer copies of route_8 on the flow of ba84b61. At global route it missed
by 554.4 ps, and 785 of the misses ran from ``scan_en`` to ``response_path.g_buffer[*].held_data_reg[*]/SE``.
The path report shows why. The enable reaches those registers through about 90 ``BUFx16f`` in series,
``load_slew`` and ``wire`` buffers that timing-driven global placement adds along one Steiner tree of
the enable's 16,595 loads, and arrives at 5,947 ps against the flow's 5,000 ps bound. The clean run's
own global route (route_9) has the same chain, 30 such misses at -81.6 ps.

The second try also built a tree for ``scan_en`` after the port buffers at detailed placement. The
616 placement buffers behind the port buffer were removed, and the loads split in halves across the
longer side of their box into groups of at most 24, each driven by a ``BUFx4``. Each level of buffers
was grouped the same way in twelves under a ``BUFx8`` (1,024, 128, 16 and 2 buffers). The stitch ran
with the hop limit at 45 um, since the chain writer counts a hop across a lockup latch as one: its
chain 31 had a 41.6 um hop across a latch, which the halfway latch makes two hops of about 21 um. On
the stitched database ``check_chains`` passed with a longest hop of 39.3 um.

Failing endpoints at global route, grouped by start and end, at SS under the flow's constraints:

==============================================================  ===================  ===================
Start and end                                                   route_9 (clean run)  route_11
==============================================================  ===================  ===================
read pointer or its copies to ``ltx_data_reg``                  269, -221.7 ps       24, -49.2 ps
read pointer to ``egress.fabric_data_reg``                      3, -175.3 ps         none
``scan_en`` to the receive buffer's scan enables                30, -81.6 ps         none
``request_windows_reg`` to ``granule_copies_reg``               none                 64, -154.2 ps
all                                                             -221.7 ps, 22.3 ns   -154.2 ps, 11.6 ns
==============================================================  ===================  ===================

With both changes the worst path moves to the address decoder, whose window registers feed the
granule copies. Its cause is skew: ``request_windows_reg[24]`` is a port register, clocked at 555 ps
behind two balancing buffers, and ``granule_copies_reg[67]`` is captured at 412 ps behind
``address_decoder.decode_gate``, so 143 ps of the 154 ps miss is the clock. Hold was -43.9 ps against -38.9 ps, and port registers 48.1 ps slow and 26.0 ps fast
against 39.6 and 41.8. The experiment synthesized to 69,275 cells, 468 more than the frozen RTL. It was
not routed in detail, and it has no sign-off run.

One make signoff from a clean checkout (runs place_9 to eco_5)
--------------------------------------------------------------

``make signoff SIGNOFF_CORES=14 SIGNOFF_ARGS=--record`` ran once, uninterrupted, in a fresh clone of
commit f222a5d with an empty build folder. Its stages, with the time each took:

=================  ============  ===============================================================================
Stage (run)        Time          Result
=================  ============  ===============================================================================
synthesis          138 s         68,807 cells, the same as place_8
pdn, placement     324 s         setup +11.2 ps with ideal clocks under the flow's constraints
scan stitch        49 s          32 chains of 505 or 506 flops, longest hop 39.0 um before the latches
tree (cts_7)       478 s         the figures of cts_6: port skew 51.2/16.4 ps, setup +0.4 ps, hold +4.5 ps
global (route_9)   280 s         no overflow after 11 extra iterations, setup -221.7 ps (22.3 ns), hold -38.9 ps
detail (route_10)  2,051 s       no marker after 8 passes (45,119, 10,074, 8,132, 344, 13, 6, 4, 0)
ECO (eco_5)        3,523 s       see below
finish to views    about 15 min  fill, GDS, final timing in every mode and the timing models
=================  ============  ===============================================================================

At global route the port registers stood 39.6 ps slow and 41.8 ps fast from their mean, the best of any
run so far, and the worst setup groups were the read pointer to ``ltx_data_reg`` (269 endpoints, -221.7
ps) and ``scan_en`` to the receive buffer (30, -81.6 ps), as run route_11 shows.

The ECO (run eco_5) found 651 slew and 1 load violations on route_10's extraction and inserted 541
buffers on 646 nets, then 2,181 hold buffers for 2,076 endpoints, and the second slew repair reported
208 nets. It cleared every signal wire, routed globally with no overflow after 11 extra iterations and
in detail to no marker after 8 passes (47,582, 10,380, 8,675, 507, 57, 30, 30, 0)::

    eco: setup WNS -329.0 to -411.3 ps, hold WNS -35.2 to -73.3 ps
    tns max -72663.55
    tns min -2318.38

Hold TNS went from 11.8 ns to 2.3 ns, but the worst hold grew. The worst path ends at
``ltx_data_reg[65]/SI`` from ``scan_in[1]``, and its capture clock passes
``clkbuf_1_0_0_response_path.data_clk``, whose stage takes 107.8 ps at the fast corner. That buffer's
output arrived at 274.9 ps fast on route_10's extraction and at 353.2 ps after the ECO (448.7 and
538.0 ps slow), since the ECO cleared and rerouted the clock nets too. The final timing of the flow:

=======  ======================  ====================  =====================
Mode     Setup at SS             Hold at FF            Port registers
=======  ======================  ====================  =====================
func     -411.3 ps, 71.5 ns TNS  -39.5 ps, 0.8 ns TNS  109.2 ps slow, 92.9 ps fast
shift    +257.7 ps               -53.4 ps, 0.8 ns TNS
capture  -411.3 ps, 71.7 ns TNS  -53.4 ps, 0.8 ns TNS
mbist    -411.3 ps, 71.5 ns TNS  -39.5 ps, 0.8 ns TNS
=======  ======================  ====================  =====================

Against signoff_3, TNS at SS fell from 173.5 ns to 71.5 ns with the slew repair's margin, and the worst
setup is still the read pointer's. The ECO now keeps the clock nets' wires (commit 888f067).

The ECO with the clock nets' wires kept (run eco_6)
---------------------------------------------------

Run eco_6 is the ECO of commit 888f067, which keeps the wires of the 3,262 clock nets and reroutes the
86,923 signal nets. It ran through ``make signoff`` in a fresh clone of 888f067 whose build folder was a
copy of the clean run's, so make redid only the ECO and the stages after it. Its repairs matched eco_5's
(they read the same database). Global routing had no overflow after 12 extra iterations, and detailed
routing reached no marker after 9 passes (51,241, 5,807, 3,884, 317, 44, 7, 4, 4, 0) in 3,433 s::

    eco: setup WNS -329.0 to -462.4 ps, hold WNS -35.2 to -20.4 ps

The final timing of the flow, against eco_5:

================================  =====================  =====================
Figure                            eco_5                  eco_6
================================  =====================  =====================
setup at SS, func                 -411.3 ps, 71.5 ns     -462.4 ps, 98.9 ns
setup at FF, func                 +1.2 ps                -65.7 ps, 0.1 ns
hold at FF, func                  -39.5 ps, 0.8 ns       -11.1 ps, 0.03 ns
hold at FF, shift                 -53.4 ps, 0.8 ns       -10.5 ps, 0.03 ns
port registers, slow and fast     109.2 ps, 92.9 ps      47.2 ps, 43.9 ps
insertion delay at SS             457.1 to 637.0 ps      459.0 to 587.7 ps
================================  =====================  =====================

With its clock as the tree stage built it, the block keeps its port-register balance and its hold
repair. Setup loses 51 ps, because eco_5's rerouted clock had delayed the capture of the ``ltx_data``
registers by about 76 ps, which helped the read-pointer paths by chance.

Global routing after the clock tree rework (runs route_12 to route_17)
-----------------------------------------------------------------------

These runs routed the tree stages of the clock tree record (runs cts_8 to cts_13) globally. From run
route_13 on, the stage repairs setup on the scaled estimate of the estimate record, repairs hold on the
platform's values, legalizes and routes the changes incrementally. Figures at SS under the flow's
constraints, on the platform's layer values unless marked:

==================================  ===================  ===================  ===================  ===================
Figure                              route_9 (clean run)  route_12             route_13             route_17
==================================  ===================  ===================  ===================  ===================
RTL                                 61c758f              61c758f              61c758f              response stage
Extra iterations to no overflow     11                   11                   12                   14
Setup WNS before the repair         -221.7 ps            -134.1 ps            -156.1 ps            -74.3 ps
Setup WNS after the repair          no repair            no repair            -256.3 ps            -9.1 ps
Setup TNS after the repair          -22.3 ns             -9.4 ns              -6.4 ns              -9 ps
Setup on the scaled estimate        not measured         not measured         -380.0 ps            -53.4 ps
Hold WNS                            -38.9 ps             -22.5 ps             +3.0 ps              +4.5 ps
Hold buffers added at this stage    0                    0                    9                    1,845
Port registers (slow / fast)        39.6 / 41.8 ps       33.7 / 27.8 ps       46.2 / 40.1 ps       37.1 / 25.0 ps
==================================  ===================  ===================  ===================  ===================

Run route_12 shows the rebuilt tree on the frozen RTL. Its worst paths were still the read pointer to
``ltx_data_reg`` (101 endpoints, -134.1 ps), where the launch and capture clocks share the port and three
levels of the tree.

In run route_13 the repair took setup from -206.8 to -101.5 ps on the scaled estimate, but after hold
repair, legalization and the incremental reroute setup read -256.3 ps. The worst paths then ran from
``ltx_data_reg`` to the ``ltx_data`` pins and from ``xrs_hdr`` into the response path's decode. The new
wire estimate had drawn ``ltx_data_reg[381]`` 140 um from its pin toward the receive buffer, where the
old placement kept it beside the pin, and an ``INVx1`` drove the rest of the way (441 ps). The response
stage of the RTL takes the select out of that register's input path, so the next runs took the RTL with
it.

Runs route_14 and route_15, the first with the response stage, did not converge. Each was stopped after
40 or more extra iterations and about 25 minutes. The stage had doubled the lockup latches to 6,619,
since every gate copy counted as a clock branch. Run route_16, with each copy named by its gate (3,022
lockups), had no overflow after 11 extra iterations, but its placement still packed the logic into the
south and middle of the core and left the east empty, and global route saw hold at -94.4 ps. It was
stopped in its hold repair. Run route_17 placed at a density of 0.55 instead of 0.62.

Hold reads far worse at global route than at the tree stage (+6.0 ps in cts_13, -40.5 ps here), because
the tree stage times short paths on the new signal estimate, which is slower than the routes for short
nets. The stage's hold repair took the 1,845 buffers that the tree stage did not. The scaled estimate's
-53.4 ps is what the extraction is expected to show before the ECO, within the 15 ps mean and 27 ps
spread of the estimate record.

Incremental ECO with setup repair (run eco_7)
---------------------------------------------

Run eco_7 tried an ECO stage that repairs setup, clears and routes only the nets that its repairs change,
and repairs slew again on the extraction of each reroute. It ran by hand on a copy of the clean run's route
(route_10 with its extraction), on four cores and four threads instead of make's twelve. That stage is not
in the repository, since its route did not converge.

The journal assertion
~~~~~~~~~~~~~~~~~~~~~

The setup repair of runs eco_1 and eco_2 stopped on this assertion, and so it did again on route_10's
extraction::

    /usr/include/c++/14/bits/stl_stack.h:232: std::stack<_Tp, _Sequence>::reference std::stack<_Tp,
    _Sequence>::top() [with _Tp = odb::dbJournal*; ...]: Assertion '!this->empty()' failed.
     6# odb::dbDatabase::commitEco(odb::dbBlock*)
     7# rsz::Resizer::journalEnd()
     8# rsz::RepairSetup::repairSetup_Legacy(float, int, int, int, bool, int&, float, float&, char)

No single move triggers it. Each try below ran ``repair_timing -setup -repair_tns 5`` on route_10's
extraction with one or more moves left out, and each stopped exactly when the pass reached its
``-max_iterations`` cap. This tool's moves are ``UnbufferMove``, ``VTSwapSpeed``, ``SizeUpMove``,
``SwapPinsMove``, ``BufferMove``, ``CloneMove`` and ``SplitLoadMove``.

==========================================  ==========  ================================================
Moves                                       Cap         Result
==========================================  ==========  ================================================
all                                         50          assertion at iteration 50
all but buffering (``-skip_buffering``)     50          assertion at iteration 50
all but pin swaps (``-skip_pin_swap``)      50          assertion at iteration 50
all but buffering and cloning               20          assertion at iteration 20, after the slew repair
all but buffering                           20          assertion at iteration 20, after the slew repair
all but cloning (``-skip_gate_cloning``)    20          assertion at iteration 20, after the slew repair
all                                         none        ends after 713 iterations, -223.1 to -28.8 ps
==========================================  ==========  ================================================

The first three tries and a fourth without cloning ran after a global route and
``global_route -start_incremental``. The fourth stopped earlier on another error, from the buffering
estimate::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place13774/Y' and net 'net13773'
    at grid (307515, 7125): found route to 2 pins, expected 39

The global router skips every net that keeps its wires, so its incremental mode holds no route for them,
and the stage no longer starts it. Without any global route, a setup repair that came first in the session
stopped at its first Vt swap on a segmentation fault in ``grt::GlobalRouter::addDirtyNet``. After the slew
repair it did not. The stage therefore repairs slew first and setup next, with every move and no
iteration cap, bounded by ``-repair_tns 5`` and one pass. Runs eco_1 and eco_2 had capped the pass at 150
iterations, so leaving rebuffering out could not help there either.

Repair and reroute
~~~~~~~~~~~~~~~~~~

The changed nets fall back to the placement estimate, which the stage now makes before it reads the
extraction, so hold repair no longer warns ``EST-0027``. On that timing:

===========================  ==========  ===========  ==========  =========  ========================================
Step                         Setup (ps)  TNS (ns)     Hold at FF  Slew pins  Changes
===========================  ==========  ===========  ==========  =========  ========================================
route_10, extracted          -329.0      -66.4        -35.2       932
slew repair                  -223.1                                          542 buffers on 645 nets, 21 resized
setup repair                 -28.8       -0.03                               420 resized (383 to another Vt), 6
                                                                             buffers, 2 removed, 8 pin swaps
hold repair                              -0.03        +6.0                   383 buffers for 1,971 endpoints
second slew repair           -28.8       -0.03        +6.0        46         4 buffers on 84 nets
===========================  ==========  ===========  ==========  =========  ========================================

Legalization moved 2,940 cells, 0.2 um on average and 19.2 um at most, and 6,222 nets changed, against
the 86,923 that eco_6 routed again. Their wires were cleared and the design routed globally. The router
took 26 s for 6,220 nets with no overflow once the layer adjustment was dropped. With the route stage's
0.25 it counted the kept wires on top of the derated tracks and was still in its 33rd extra iteration after
about two minutes, so that first try was stopped.

The detailed router kept the wired nets and stopped in its first pass on a pin that its changes never
touched::

    [ERROR DRT-1231] Pin response_path.g_buffer\[2\].held_data_reg\[171\]/SE does not have access point

The stage cleared that pin's net and routed again, and the second attempt went through. Its first pass
left 53,076 markers after 20.5 minutes, mostly shorts and end-of-line keep-outs on M2 to M6:

.. code-block:: text

    Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Short             5521    247   4584     67   6334    225   2874     72   5099     28    155
    eolKeepOut        3465      0   2804      0   5368      0   2299      0   1572      0    153

The second pass brought the markers to 17,749, close to the 18,598 of eco_2's second pass. In the third
pass the router stopped again, on another flop pin that no change touched::

    [ERROR DRT-1231] Pin slot_stage3.data_out_reg\[83\]/SI does not have access point

The stage cleared that net as well, and the router began again from its first pass. The error discards the
whole route, so each retry costs the pin access and every pass before it, about 15 to 20 minutes a pass on
four threads. The third attempt's passes left 57,215 and 21,863 markers, and the run was stopped in its
third pass, 93 minutes after it started, to report within its time. It wrote no database, so the slew
rounds after the reroute did not run.

Figures
~~~~~~~

Run eco_6's figures come from its own database and extraction, read with the stage's report. Its slew
count, ``sta::max_slew_violation_count`` at the Liberty limit of 320 ps, gave the same 301 pins that
sign-off found at SS in signoff_5. Run eco_7's figures are the repair session's, before rerouting, with
the changed nets on the placement estimate:

==============================  ======================  ======================================
Figure                          eco_6                   eco_7
==============================  ======================  ======================================
setup at SS                     -462.4 ps, 96.9 ns TNS  -28.8 ps, 0.03 ns TNS (before reroute)
hold at FF                      -20.4 ps                +6.0 ps (before reroute)
pins over the slew limit        301                     46 (before reroute)
hold buffers                    2,181                   383
nets routed again               86,923                  6,222
markers                         0 after 9 passes        17,749 after 2 passes, then DRT-1231
time                            3,433 s on 12 threads   stopped after 93 minutes on 4 threads
==============================  ======================  ======================================

The repairs are the gain: setup and hold closed on the estimate, with 1,800 fewer hold buffers, and the
worst setup path moved from the read pointer's data muxes to ``allowed_reg/D``. Whether they
hold after a reroute was not measured.

Not done
~~~~~~~~

- The incremental detailed route has not converged, and each DRT-1231 restarts it. Two ways remain
  untried: clear before routing the nets of every cell beside a new or moved cell, which the blocked
  pins suggest, or route the changed nets and their neighbours with their guides from a full route.
- The slew rounds after the reroute, the child extraction inside the stage and the final figures did not
  run. The extraction session was checked alone on route_10's database, where it wrote the same SPEF as the
  route stage.
- The setup repair's 383 Vt swaps were not counted against the SLVT share. The tree stage still caps its
  setup repair at 100 iterations and can meet the same assertion.
- No sign-off run was made on the result, and make did not run the stage, so its target with the SPEF
  and the stamps were not exercised.

What the flow took from it
~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO stage keeps its full reroute of the signal nets, which converged in every run so far, and now
repairs setup on the extraction between the slew and the hold repairs, without an iteration cap and with
a margin of 20 ps against the reroute's loss. The release run is its first use.

Detailed routing of the rebuilt tree (runs route_18 and eco_8)
---------------------------------------------------------------

Run route_18 routed run route_17 in detail on eight cores with twelve threads, in 2,265 s. The markers
fell over eight passes from 42,548 to 8,138, 6,452, 211, 4, 3, 3 and 0. The first pass had 45,119 in the
clean run (route_10). On the extraction, under the flow's constraints at SS and FF:

==========================  ======================  ======================
Figure                      route_10 (clean run)    route_18
==========================  ======================  ======================
Setup WNS                   -329.0 ps               -45.4 ps
Setup TNS                   not recorded            -59.2 ps
Hold WNS                    -35.2 ps                -2.7 ps
Hold TNS                    not recorded            -8.0 ps
==========================  ======================  ======================

The global-route stage's scaled estimate had given -53.4 ps, and its platform estimate -9.1 ps, so the
extraction fell between them, as the estimate record predicts.

Run eco_8 ran the ECO stage of commit 29a3511 on a copy of route_18, by hand on three cores, and stopped
after its repairs, before the reroute. Slew repair found 149 nets and inserted 143 buffers, the setup
repair fixed 36 of 37 endpoints to its 20 ps margin, and hold repair inserted 221 buffers::

    [INFO RSZ-0094] Found 37 endpoints with setup violations.
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0032] Inserted 221 hold buffers.
    worst slack max -19.76
    worst slack min 6.04

The one endpoint left is ``allowed_reg/D``, the ownership table's verdict. Its path from
``address_decoder.granule_copies_reg[31]`` passes 17 cells (856 ps), and its capture clock arrives 50 ps
before the launch clock (317.0 against 366.6 ps). It needs a shorter compare in the RTL or a later clock
at ``allowed_reg``.
