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

=====  ========  ========  ========
Layer  Resource  Demand    Usage
=====  ========  ========  ========
M2     777,528   381,368   49.1%
M3     1,092,811 466,310   42.7%
M4     845,543   407,323   48.2%
M5     860,810   221,656   25.8%
M6     610,756   266,324   43.6%
M7     616,075   37,603    6.1%
=====  ========  ========  ========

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

The detailed route of this database started at 01:59 on twelve cores, after a first attempt stopped at
once on a flag that the router no longer takes (``DRT-0509 -bottom_routing_layer is deprecated``). Its
markers by pass:

==========  ========  ==========
Pass        Markers   Minutes
==========  ========  ==========
initial     45,225    29
1           8,799     about 28
2           7,171     about 19
3           668
4 to 8      344 to 205
9 to 14     195 to 115  about 3 each
==========  ========  ==========

It was still running when this record was written, in its 15th pass with 115 markers left, so no
routed database, extraction, ECO, fill or GDS of the frozen outline exists yet. The router writes the
markers' rules and places only when it ends, so where they lie has not been read.
