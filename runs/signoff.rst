Whole sign-off of the frozen outline
====================================

Run ``signoff_1`` is the first whole ``signoff run`` of the block. It judged the detailed route of run
``route_5`` after the finish stage (fill, supply ties, DEF, netlist and extraction) and stream-out, with
no ECO, since the ECO had not finished on the routed database when the run started. The flow was that of
commit 646cb72. The run used seven cores (``-j 7``) and wrote ``runs/signoff.csv``.

Verdict
-------

The run ended ``SIGNOFF FAIL``: 23 checks passed, routing, drc and electrical failed, slack and clocks
failed on rows that ``signoff/pending`` held at the start of the run, and frozen, antenna, rebuilt,
levels, faults and record had nothing to judge. It took 7,110 s.

================  ========  ===========================================================================
Check             Result    Figures
================  ========  ===========================================================================
lock, design      pass      copies equal the locked files, design.json true of the sources
bench             pass      16 of 16, 1.0 decisions a cycle, 72 GB/s write and read, MBIST 1,438 cycles
coverage          pass      99.56% of lines, 99.57% of branches
mutants           pass      26 of 30, 19 of 20 in control logic
gatesim           pass      24 of 24 on the synthesized and the final netlist
size              pass      74,003 cells synthesized
equiv, rtl        pass      final netlist proved equal to the synthesized one and matched to the RTL
structure         pass      7 of 7
crossings         pass      14 of 14
placement         pass      4 of 4
macros, grid      pass      15 of 15 and 7 of 7
routing           fail      57 markers of ``Rect Only`` on M4 and M5
power             pass      82.46 mW at TT on the workload, 16.1 mW of it in the clock
ir                pass      14.0 mV (2.01%) on VDD, 13.0 mV (1.86%) on VSS
drc               fail      M4.W.3, M5.W.3, M4.AUX.3, M5.AUX.3
lvs               pass      7 of 7
corners           pass      17 of 17
parasitics        pass      3 of 3
slack             open      24 of 72 items fail, setup -240.9 ps, hold -90.9 ps
clocks            open      port registers up to 417 ps from the mean at SS, clock slew 135.8 ps at TT
electrical        fail      545 pins over the slew limit at SS
sdc               pass      39 of 39
constrained       pass      33 of 33
exceptions        pass      13 exceptions over 176 endpoints
goals             pass      3 of 3
================  ========  ===========================================================================

Timing
------

Slack failed in 24 of 72 items. The worst at each corner in mode func:

=======================  ==========  ========================================================
Item                     Slack (ps)  Worst path
=======================  ==========  ========================================================
setup, SS                -220.7      ``xrs_valid`` to ``response_path.g_buffer[1].gate.gate/ENA``
output setup, SS         -240.9      ``ltx_data_reg[310]/QN`` to ``ltx_data[310]``
hold, SS                 -90.6       ``xrs_data[13]`` to ``response_path.g_buffer[0].held_data_reg[13]/D``
setup, TT                -52.6       ``xrs_valid`` to ``response_path.g_buffer[1].gate.gate/ENA``
hold, FF                 -86.1       ``ltx_data_reg[282]/QN`` to ``ltx_data_reg[348]/SI``
=======================  ==========  ========================================================

466 of 36,554 endpoints miss setup at SS (17.5 ns in all), 95 of 1,313 outputs miss their budget
(7.3 ns), and 2,315 endpoints miss hold at FF (64.6 ns). Modes capture, shift and mbist show the same
paths. Three causes stand out:

- The response path's clock-gate enables are computed in the cycle from ``xrs_valid`` and the gates are
  clocked about 100 ps ahead of their registers.
- The port registers spread far from their mean clock arrival. Late ``ltx_data`` registers miss the
  output budget and early receive registers miss hold from ``xrs_data``. The tree stage's
  port-balancing buffers are ``BUFx2`` cells left beside their leaf buffers.
- 545 pins exceed the 320 ps slew limit at SS, most of them scan enables of ``ltx_data`` registers
  (609 ps at worst). The tree stage repaired slew on the placement estimate only.

The ECO stage repairs slew, setup and hold on the extracted wires, but it did not finish on this route
(see ``runs/route.rst``).

Clocks
------

The clock check failed on port-register arrival in every mode and corner and on clock slew at TT:

=============================  =========  ==========================================================
Item                           Figure     Worst
=============================  =========  ==========================================================
port skew, func, SS            417.0 ps   ``scan_lockup_19_out/CLK`` at 95.3 ps against a mean of
                                          512.4 ps, 2,017 of 4,288 port registers beyond 44.4 ps
port skew, func, TT            322.1 ps   ``scan_lockup_29_out/CLK``, 1,727 of 4,288 beyond
port skew, func, FF            273.8 ps   ``scan_lockup_29_out/CLK``, 1,529 of 4,288 beyond
clock slew, TT                 135.8 ps   ``ltx_data_reg[179]/CLK``, 2,192 of 19,000 pins over 60 ps
=============================  =========  ==========================================================

The worst port registers are the scan-out lockup latches, which the tree stage clocks from the root so
that the scan-out pins meet their shift budget. Sign-off counts them as port registers,
since they drive the ``scan_out`` ports. Clocked from the root, they arrive about 400 ps ahead of the
mean. The chains now end within about 40 um of the west edge, so the latches can hang on the register
tree near the mean and still leave time for the shift budget. That was reasoned and has not been run.
The slew misses are on the registers behind the weak port-balancing buffers.

Layout
------

The deck ran on 84 of the die's 416 windows. Beyond the rules that stock blocks break, it found four:

==========  =======  ================================================================
Rule        Markers  Meaning
==========  =======  ================================================================
M4.W.3      78       M4 vertical width may not be an even multiple of its minimum width
M5.W.3      19       M5 horizontal width may not be an even multiple of its minimum width
M4.AUX.3    8        M4 may not bend
M5.AUX.3    4        M5 may not bend
==========  =======  ================================================================

The bend markers lie at the router's own markers on the clock trunk, whose non-default rule doubles
the width, and the width rules forbid exactly an even multiple. The places of the width markers were not
each compared with the trunk's wires. The routing check found the router's 57 markers and nothing else.
A rule of triple width, or double spacing at the LEF's width, should meet the deck. LVS, grid, macros and placement passed, and antenna is not applicable since
the kit has no antenna rules.

Power and IR drop
-----------------

Power passed with 82.5 mW on VDD at the workload, against the plan's 71 mW. IR drop passed with 14.0 mV
(2.01%) on VDD and 13.0 mV (1.86%) on VSS. Its split by grid level is in ``runs/ir.rst``.

Own checks on the final netlist and database
--------------------------------------------

The project's own scripts ran on the same final netlist and database:

=======================  ======  ===========================================================
Script                   Result  Figures
=======================  ======  ===========================================================
``check_reset_x``        pass    no control output unknown after reset (four-state Icarus)
``check_scan_shift``     pass    every chain shifts, 107 s of simulation
``check_chains``         fail    32 chains of 496 or 497, 3,118 lockups, one hop of 40.1 um
                                 (chain 28, limit 40.0 um)
``check_mbist_tap``      pass    all 12 memories clean through the TAP, 1,436 core cycles
``check_slvt``           pass    8.9% SLVT (limit 35%)
``check_floorplan.tcl``  pass    51.2% with 97,581 cells, pins, memories, signals on M1 to M7
=======================  ======  ===========================================================

The stitch had left 39.3 um at most, and the tree stage's legalization is the only later step that
moves cells, so the hop grew there.

Clean route without ECO (run signoff_2)
=======================================

Run ``signoff_2`` judged the detailed route of run ``route_7`` after the finish stage and stream-out,
without ECO, as a copy of the routed database in a build folder of its own (``-D build``). The RTL is
that of commit 61c758f, the flow that of commit c2fd55a, and the bench that of commit c05d582. The run
used seven cores and took 85 minutes. It was not recorded (``--record``), so the record check compared
it with the figures of run signoff_1.

It ended ``SIGNOFF FAIL``. 23 checks passed. Routing and drc failed only because their pending rows had
nothing left to cover, record failed on the figures of the earlier run, and slack, clocks and electrical
stayed open.

================  ========  ===========================================================================
Check             Result    Figures
================  ========  ===========================================================================
bench             pass      16 of 16, 1.0 decisions a cycle, 72 GB/s write and read, MBIST 1,438 cycles
coverage          pass      99.57% of lines, 99.57% of branches
mutants           pass      28 of 30, 19 of 20 in control logic
gatesim           pass      24 of 24 on the synthesized and the final netlist
size              pass      68,795 cells synthesized, 63,792 without buffers and ties
placement         pass      86,765 cells, 50.2% utilization
routing           clean     no open, short or rule violation, nothing above M7
drc               clean     no marker beyond the rules that stock blocks break, on 84 of 416 windows
lvs               pass      7 of 7
power             pass      82.6 mW at TT on the workload, 16.2 mW of it in the clock
ir                pass      14.4 mV (2.05%) on VDD, 12.5 mV (1.79%) on VSS
slack             open      48 of 72 items pass, setup -380.3 ps, hold -69.2 ps
clocks            open      port registers up to 95.3 ps from the mean at SS, clock slew 224.2 ps at TT
electrical        open      695 pins over the slew limit at SS
================  ========  ===========================================================================

Slack at each corner, mode func, with the worst path:

=================  ==========  ======================================================================
Item               Slack (ps)  Worst path and count
=================  ==========  ======================================================================
setup, SS          -380.3      ``response_path.read_pointer_reg[0]`` to ``ltx_data_reg[59]``, 1,533 endpoints
setup, TT          -175.1      same path, 134 endpoints
setup, FF          -56.0       same path, 3 endpoints
output setup, SS   -71.0       ``ltx_data_reg[2]`` to ``ltx_data[2]``, 1 of 1,313 outputs
hold, SS           -17.8       ``xrs_data[13]`` to ``response_path.g_buffer[0].held_data_reg[13]``, 9
hold, TT           -35.4       ``xrs_data[11]`` to ``g_buffer[0].held_data_reg[11]``, 143
hold, FF           -48.1       same input, 670 endpoints
hold, shift, SS    -69.2       ``core_rst_n`` to ``core_reset_sync.stage1_reg``, 11
=================  ==========  ======================================================================

Against run signoff_1 the clock-gate enables and the ``ltx_`` send logic have left the setup list, and
the scan-out latches the port-skew list. Outputs went from 95 misses (-240.9 ps) to one, and hold at FF from -86.1 to -48.1 ps.
Setup is now bound by the response data, whose cause is in ``runs/route.rst`` (run route_7).

The worst port registers are ``ltx_data`` registers clocked late (``ltx_data_reg[468]`` at 585.4 ps
against a mean of 490.1 ps at SS) and receive registers clocked early at TT and FF. The clock slew
miss is at the scan-out latch of chain 0 and 55 more pins.

The project's own scripts on the same final netlist and database:

=======================  ======  ===========================================================
Script                   Result  Figures
=======================  ======  ===========================================================
``check_reset_x``        pass    no control output unknown after reset (four-state Icarus)
``check_scan_shift``     pass    32 chains of 505 or 506 flops, 570 shift cycles
``check_chains``         fail    one hop of 40.5 um (chain 31, limit 40.0 um)
``check_mbist_tap``      pass    IDCODE read, all 12 memories clean, 1,436 core cycles
``check_slvt``           pass    6.9% SLVT of 86,765 cells (limit 35%)
``check_floorplan.tcl``  pass    50.2% with 92,198 cells and taps, pins, memories, layers
=======================  ======  ===========================================================

After the ECO (run signoff_3)
=============================

Run ``signoff_3`` judged the final layout of the whole back end with the ECO of run eco_3 (commit
8a90f5a), on the RTL of commit 61c758f. It used seven cores, took 80 minutes and was recorded
(``--record`` wrote ``runs/signoff.csv``). It ended ``SIGNOFF OPEN``: 25 checks passed, and every miss
is on the pending list (slack, clocks and electrical).

==============  ===================================  ===================================
Figure          signoff_2 (no ECO)                   signoff_3 (ECO)
==============  ===================================  ===================================
setup, SS       -380.3 ps, 1,533 endpoints           -429.1 ps, 1,888 endpoints
setup, TT, FF   -175.1 ps, -56.0 ps                  -183.7 ps, -49.5 ps
output setup    -71.0 ps, one output                 met
hold, SS        -17.8 ps, 9 endpoints                -3.1 ps, one endpoint
hold, TT, FF    -35.4 ps, -48.1 ps (670 at FF)       -10.6 ps, -23.6 ps (171 at FF)
hold, shift     -69.2 ps                             -70.4 ps
port skew, SS   95.3 ps                              91.1 ps
clock slew, TT  224.2 ps, 56 pins                    201.1 ps, 60 pins
slew, SS        695 pins                             691 pins
routing, DRC    clean                                clean
LVS             pass                                 pass
power           82.6 mW                              83.0 mW
IR drop         2.05% VDD, 1.79% VSS                 2.05% VDD, 1.79% VSS
cells, util.    86,765, 50.2%                        88,925, 50.6%
==============  ===================================  ===================================

The ECO's 2,017 hold buffers took hold at FF from 670 failing endpoints to 171, and the full reroute
cost 48.8 ps of setup on the response data. The hold miss in shift is the reset input against the
reset synchronizer. In run signoff_2 that synchronizer was clocked 92 ps after the register that the
input budget refers to, and the ECO's hold repair, which works under the flow's constraints, left it.

The project's own scripts on the same final netlist and database, and the final views:

=======================  ======  ===========================================================
Script                   Result  Figures
=======================  ======  ===========================================================
``check_reset_x``        pass    no control output unknown after reset (four-state Icarus)
``check_scan_shift``     pass    32 chains of 505 or 506 flops
``check_chains``         fail    one hop of 40.5 um (chain 31, limit 40.0 um)
``check_mbist_tap``      pass    IDCODE read, all 12 memories clean, 1,436 core cycles
``check_slvt``           pass    6.8% SLVT (limit 35%)
``check_floorplan.tcl``  pass    50.6% with 94,358 cells and taps, pins, memories, layers
port-skew report         fail    91.1 ps slow, 61.8 ps fast (limit 30 ps)
=======================  ======  ===========================================================

One make signoff from a clean checkout (run signoff_4)
======================================================

Run ``signoff_4`` is the sign-off at the end of one uninterrupted ``make signoff`` in a fresh clone of
commit f222a5d with an empty build folder (``SIGNOFF_CORES=14 SIGNOFF_ARGS=--record``). Its stages are
runs place_9 to eco_5 in ``runs/route.rst``. The whole command took 2 h 57 min, about 50 minutes of it in
``signoff run``. It ended ``SIGNOFF OPEN``: 25 checks passed, and slack, clocks and electrical stayed
open on the rows of ``signoff/pending``.

==============  ====================================  ========================================
Figure          signoff_3                             signoff_4
==============  ====================================  ========================================
setup, SS       -429.1 ps, 1,888 endpoints, 173.5 ns  -411.3 ps, 1,171 endpoints, 71.5 ns
setup, TT, FF   -183.7 ps, -49.5 ps                   -149.0 ps (9 endpoints), met
output setup    met                                   -9.5 ps at ``ltx_data[258]``
hold, SS        -3.1 ps, one endpoint                 met
hold, TT, FF    -10.6 ps, -23.6 ps (171 at FF)        -15.4 ps, -39.5 ps (75 at FF)
hold, shift     -70.4 ps, reset synchronizer          -28.4 ps TT, -53.4 ps FF, ``scan_in[1]``
port skew       91.1 ps SS, 61.8 ps FF                109.2 ps SS, 99.1 ps TT, 92.9 ps FF
clock slew, TT  201.1 ps, 60 pins                     98.1 ps, 7 pins
slew, SS        691 pins, worst 730.4 ps              375 pins, worst 989.8 ps
routing, DRC    clean                                 clean
LVS             pass                                  pass
power           83.0 mW                               82.6 mW
IR drop         2.05% VDD, 1.79% VSS                  1.95% VDD, 1.71% VSS
mutants         28 of 30, 19 of 20                    28 of 30, 19 of 20
coverage        99.57% lines, 99.57% branches         99.57% lines, 99.57% branches
==============  ====================================  ========================================

The slew repair's margin in the ECO took setup TNS at SS from 173.5 to 71.5 ns and the slew misses from
691 to 375 pins. The worst setup path is still ``response_path.read_pointer_reg[0]`` to
``ltx_data_reg[71]``. The reset synchronizer has left the hold list, since the flow now repairs that
path in shift. The scan-out latches have left the clock slew list. The worst hold and the port skew come
from the ECO's reroute of the clock nets (``runs/route.rst``, run eco_5). ``ltx_data_reg[65]`` and
``ltx_data_reg[508]`` are clocked about 76 ps later than on the routed database before the ECO.

Run signoff_3's IR figures used feed points of the earlier 303 x 121 um outline, 5 um off centre. This
run used the points for the frozen outline.

The project's own scripts on the same final netlist and database:

=======================  ======  ===========================================================
Script                   Result  Figures
=======================  ======  ===========================================================
``check_reset_x``        pass    no control output unknown after reset (four-state Icarus)
``check_scan_shift``     pass    32 chains of 505 or 506 flops
``check_chains``         pass    longest hop 37.4 um (chain 31, limit 40.0 um), lengths within 0.20%
``check_mbist_tap``      pass    IDCODE read, all 12 memories clean, 1,436 core cycles
``check_slvt``           pass    6.9% SLVT of 87,760 cells (limit 35%)
``check_floorplan.tcl``  pass    50.4% with 93,193 cells and taps, pins, memories, layers
port-skew report         fail    109.2 ps slow, 92.9 ps fast (limit 30 ps)
=======================  ======  ===========================================================


The ECO that keeps the clock wires (run signoff_5)
==================================================

Run ``signoff_5`` is ``make signoff`` in a fresh clone of commit 888f067, whose build folder was a copy
of the clean run's. Make found every stage up to the detailed route unchanged and redid the ECO (run
eco_6), the finish, GDS and views, ``signoff run`` (``--record``) and the own scripts. It ended
``SIGNOFF OPEN``: 25 checks passed, and slack, clocks and electrical stayed open.

=================  ===================================  =================================================
Figure             signoff_4 (ECO reroutes the clock)   signoff_5 (ECO keeps the clock wires)
=================  ===================================  =================================================
setup, SS          -411.3 ps, 1,171 endpoints, 71.5 ns  -462.4 ps, 1,144 endpoints, 98.9 ns
setup, TT, FF      -149.0 ps (9 endpoints), met         -205.0 ps (32), -65.7 ps (2)
output setup       -9.5 ps at ``ltx_data[258]``         met
hold, SS           met                                  met
hold, TT, FF       -15.4 ps, -39.5 ps (75 at FF)        -0.1 ps (1), -11.1 ps (7 at FF)
hold, shift        -28.4 ps TT, -53.4 ps FF             -10.5 ps FF (7 endpoints)
port skew          109.2 ps SS, 99.1 ps TT, 92.9 ps FF  47.2 ps SS (15 over), 45.5 ps TT (5 over), FF met
clock slew, TT     98.1 ps, 7 pins                      114.4 ps, 6 pins
slew, SS           375 pins, worst 989.8 ps             301 pins, worst 726.8 ps
routing, DRC, LVS  clean                                clean
power              82.6 mW                              82.5 mW, 16.2 mW of it in the clock
IR drop            1.95% VDD, 1.71% VSS                 1.95% VDD, 1.71% VSS
mutants, coverage  28 of 30, 19 of 20, 99.57%           28 of 30, 19 of 20, 99.57%
=================  ===================================  =================================================

Keeping the clock's wires took the port registers from 109.2 to 47.2 ps at SS, 2.8 ps over the limit on
15 registers, and the worst hold from -53.4 to -11.1 ps. Setup lost 51.1 ps at SS and now misses at FF
too, since the rerouted clock of signoff_4 had delayed the ``ltx_data`` captures. The worst clock slew
is at ``response_path.g_buffer[1].held_header_reg[28]/CLK``.

The project's own scripts on the same final netlist and database all passed, with the figures of
signoff_4 (longest hop 37.4 um, 6.9% SLVT, 50.4% with 93,193 cells and taps). The flow's own
port-skew report gave 47.2 ps slow and 43.9 ps fast against its 30 ps.

Release run from a clean checkout (run signoff_6)
-------------------------------------------------

``make signoff SIGNOFF_CORES=14 SIGNOFF_ARGS=--record`` ran once, uninterrupted, in a fresh clone of
commit f1565f0 with an empty build folder, followed by ``make handoff``. It holds the response stage in the
RTL, the rebuilt clock tree, the wire estimates of the estimate record, the global-route repair and the
ECO's setup repair. Its stages were runs place_16, cts_14, route_19, route_20 and eco_9, whose figures
equal those of runs place_15, cts_13, route_17 and route_18, made earlier on three and four threads.

=================  ============  ===============================================================================
Stage (run)        Time          Result
=================  ============  ===============================================================================
synthesis          87 s          70,402 cells
pdn, placement     351 s         setup met on the placement estimate
scan stitch        58 s          32 chains of 523 or 524 flops, 3,192 lockup latches, longest hop 36.9 um
tree (cts_14)      555 s         setup -26.0 ps, hold +6.0 ps, port registers 29.2 / 18.3 ps, 354 hold buffers
global (route_19)  824 s         no overflow, setup -9.1 ps (-53.4 ps scaled), hold +4.5 ps, 1,845 hold buffers
detail (route_20)  1,492 s       no marker after 8 passes, setup -45.4 ps and hold -2.7 ps on the extraction
ECO (eco_9)        2,358 s       repairs to -19.8 ps, full reroute to no marker, then -49.6 ps and -11.1 ps
finish to views    about 10 min  fill, GDS, final timing in every mode, one corner a session, and the models
sign-off           about 47 min  14 cores
=================  ============  ===============================================================================

``make signoff`` took 9,362 s (2 h 36 min) and ``make handoff`` 276 s. The ECO changed 1,075 nets with
143 slew buffers, 76 resized cells and 221 hold buffers, but rerouted all 90,822 signal nets, and the
reroute moved setup from -19.8 to -49.6 ps. Its two-corner session read hold at -11.1 ps, and the final
views, one corner a session, read +0.4 ps.

The run ended ``SIGNOFF OPEN``: 25 checks passed, and slack, clocks and electrical are open on rows of
``signoff/pending``. Frozen, antenna, rebuilt, levels, faults and record had nothing to judge.

=================  ===========================  ===========================
Figure             signoff_5                    signoff_6
=================  ===========================  ===========================
setup, SS          -462.4 ps, 98.9 ns TNS       -49.6 ps, 14 endpoints, 186.6 ps TNS
setup, TT and FF   -205.0 and -65.7 ps          +94.6 and +136.3 ps
hold, FF           -11.1 ps                     +0.4 ps
port registers     47.2 ps at SS, 45.5 at TT    44.9 ps at SS (49.2 in capture), met at TT and FF
clock slew, TT     114.4 ps, 6 pins             176.8 ps, 2,810 pins
slew, SS           301 pins, worst 726.8 ps     53 pins, worst 448.4 ps
cells              93,193 with taps             89,971, 95,404 with taps
power (TT)         82.5 mW, 16.2 in the clock   78.8 mW, 11.9 in the clock
IR drop            1.95% VDD, 1.71% VSS         1.95% worst rail (13.6 mV)
mutants            28 of 30, 19 of 20           29 of 30, 19 of 20
coverage           99.57%                       99.58% of lines, 99.57% of branches
=================  ===========================  ===========================

Routing, DRC, LVS, grid, macros, placement, power, IR, equivalence, crossings, the bench (16 of 16) and
gatesim (24 of 24) pass. The six own scripts pass on the final netlist and database: reset X, scan shift
through all 32 chains, ``check_chains`` (16,762 flops, 3,192 lockups, longest hop 38.6 um), MBIST through
the TAP (all 12 memories clean), SLVT 6.8% and the floorplan rules (50.0% with 95,404 cells). The flow's
own port-skew report gave 44.9 ps slow and 32.6 ps fast against its 30 ps.

The worst setup path is in ``runs/signoff_paths.txt``. It runs from
``address_decoder.granule_copies_reg[51]`` to ``allowed_reg/D`` through the ownership table's row match,
owner select and host compare. Thirteen more endpoints miss by up to 22.3 ps, the granule copies and the
granule gates' enables.

Clock slew
~~~~~~~~~~

The clock slew count rose from 6 to 2,810 pins. A slow-corner session on the final netlist and SPEF,
counting clock pins by the cell that drives them, shows where:

==================  ==========  ====================  ==========
Driver              Clock pins  Over 90 ps at SS      Worst
==================  ==========  ====================  ==========
``ICGx3``           16,834      2,526                 228.9 ps
``BUFx16f``         3,591       80                    178.4 ps
``BUFx8``           637         0                     43.2 ps
==================  ==========  ====================  ==========

Each gate copy drives up to 20 registers and their lockup latches directly, and the tree stage neither
sizes nor buffers the nets below a gate, since the tree is built only for the nets that no gate drives.
The old tree put its own buffers below each gate. A stronger gate, smaller clusters, or a repair of the
gated nets after the tree should mend this. None was tried, since no time was left for another run.


The split tree and the ECO on kept guides (runs signoff_7 to signoff_9)
=======================================================================

Three runs of ``make signoff SIGNOFF_CORES=14 SIGNOFF_ARGS=--record`` judged the RTL of commit 668af34
(the ownership table's host and write-back term registered in C1) on the tree that splits each clock
gate's cluster by its estimated slew.

- ``signoff_7``: a fresh clone of commit 824fc8b with an empty build folder, on seven cores (placement
  place_18 to ECO eco_10, ``runs/cts.rst`` and ``runs/route.rst``). The ECO rerouted every signal net on
  new guides.
- ``signoff_8``: a fresh clone of commit 2f3b034 with an empty build folder, on 15 cores. Its stages
  repeated place_18 to route_24 to the figure, and its ECO (eco_12) repeated eco_11, which routes every
  signal net in detail on the route stage's guides and gives new guides only to the changed nets.
- ``signoff_9``: a fresh clone of commit 7fd5222, whose build folder was a copy of signoff_8's. Make
  found every stage up to the detailed route unchanged and redid the ECO (eco_13), the finish, GDS and
  views, ``signoff run`` and the own scripts. Its ECO reads the constraints after the routed extraction.
  Commit 7fd5222 also removes every row of ``signoff/pending``.

=====================  ===========================  ===========================  ===========================
Figure                 signoff_7                    signoff_8                    signoff_9
=====================  ===========================  ===========================  ===========================
verdict                ``SIGNOFF FAIL``             ``SIGNOFF FAIL``             ``SIGNOFF PASS``
ECO reroute            new global route             kept guides                  kept guides, SDC read after
                                                                                 the extraction
setup, SS              +7.3 ps                      +26.8 ps                     +21.7 ps
setup, TT and FF       +130.5 and +180.9 ps         +138.6 and +194.9 ps         +121.6 and +171.2 ps
hold, SS and TT        -1.9 and -4.2 ps             +6.6 and +2.1 ps             +14.7 and +9.0 ps
hold, FF               -8.7 ps, 72 endpoints        -3.5 ps, 48 endpoints        +3.3 ps
port registers, SS     23.5 ps                      25.7 ps                      29.5 ps
clock slew, TT         58.4 ps, no pin over         57.4 ps, no pin over         57.2 ps, no pin over
slew                   3 pins over at SS, 394.7 ps  none over, 259.8 ps          none over, 259.1 ps
placed cells           88,150                       88,150                       88,392
power (TT)             78.8 mW, 12.7 in the clock   78.8 mW, 12.7 in the clock   78.8 mW, 12.7 in the clock
IR drop                1.85%                        1.85%                        1.85%
mutants                29 of 30, 19 of 20           29 of 30, 19 of 20           29 of 30, 19 of 20
=====================  ===========================  ===========================  ===========================

Signoff_7 and signoff_8 failed clocks, and signoff_8 electrical too, only because ``signoff/pending``
still held rows under which nothing failed. Routing, DRC, LVS, grid, macros, placement, power, IR,
equivalence, crossings, the bench (16 of 16) and gatesim (24 of 24) passed in all three runs, and the
six own scripts passed on each final netlist and database.

The split tree met clock slew and port skew in every mode and corner, where signoff_6 had 2,810 clock
pins over 60 ps at TT. With setup met, the misses left in signoff_7 were hold on port inputs at FF and
three pins over the slew limit after the ECO's new global route. Keeping the guides (signoff_8) left
only the port-input hold at FF, which the ECO had not seen because its SDC picked the port reference on
a clock without wires (``runs/route.rst``, section Constraints read after the extraction). Signoff_9
repaired it.

The worst setup path of signoff_9 runs from ``address_decoder.inserted_windows_reg[45]`` to
``address_decoder.granule_reg[16]``, the decoder's C1 granule select, and the worst hold path from the
port ``lrx_hdr[152]`` to ``ingress.header_stage.data_out_reg[152]`` (``runs/signoff_paths.txt``).

The six own scripts passed on signoff_9's final netlist and database: reset X, scan shift through all
32 chains, ``check_chains`` (16,779 flops, 3,184 lockups, longest hop 37.0 um), MBIST through the TAP
(all 12 memories clean), SLVT 6.6% and the floorplan rules (50.0% with 93,825 cells). The flow's own
port-skew report gave 25.8 ps slow and 18.6 ps fast against its 30 ps. ``make signoff`` took 95 minutes
from the ECO on, on 15 cores that it shared with run signoff_8's sign-off for its first 50 minutes, and
with CI for 17 of them.


Release 1.1 (run signoff_10)
============================

``signoff_10`` is the release run of release 1.1. It ran ``make signoff BACKEND_CPUS=0-14
BACKEND_ROUTE_CPUS=0-14 SIGNOFF_CORES=14 SIGNOFF_ARGS=--record`` and then ``make handoff`` in a fresh
clone of commit 910529e with an empty build folder. Commit 910529e adds the late and early Liberty
models and their comparison, the ECO's global route through ``route_globally`` with an adjustment
argument, and the signal layers' RC read from the platform's layer values.

It ended ``SIGNOFF PASS`` with 28 checks passed. Every one of its 127 figures equals signoff_9's except
the bench's simulation time, so the two code changes in the flow left every stage's result as it was.
The synthesized netlist was identical to signoff_9's, the tree stage ended with hold at +5.9 ps (as
cts_19), global route at -7.9 ps on the scaled estimate (as route_23) and the ECO at +21.7 ps setup
and +2.8 ps hold (as eco_13). ``--record`` wrote ``runs/signoff.csv`` again without a change, and
``scripts/worst_paths.py`` gave the same eight paths (``runs/signoff_paths.txt``).

==========================  ==============================================
Figure                      signoff_10
==========================  ==============================================
verdict                     ``SIGNOFF PASS``, 28 checks passed
setup, SS, TT and FF        +21.7, +121.6 and +171.2 ps
hold, SS, TT and FF         +14.7, +9.0 and +3.3 ps
port registers, SS          25.8 ps (29.5 ps in capture)
clock slew, TT              57.2 ps, no pin over
slew                        none over, worst 259.1 ps at SS
cells                       71,159 synthesized, 88,392 placed
power (TT)                  78.8 mW, 12.7 mW in the clock
IR drop                     1.85%
bench, gatesim              16 of 16, 24 of 24
mutants                     29 of 30, 19 of 20
==========================  ==============================================

The six own scripts passed on the final netlist and database, and ``make handoff`` wrote the 16 views
and read each back in 327 s of steps. No Liberty figure of the handed-off models is optimistic by more
than 1 ps (``runs/handoff.rst``, section Liberty models margined to the block). The whole run took
2 h 41 min on 15 cores, which it shared with CI for 16 minutes and with bench, coverage and mutant
runs of the next release's sources for about 40 minutes.


Release 1.2, the drain fence (run signoff_11)
=============================================

``signoff_11`` is the release run of release 1.2. It ran the same command as signoff_10 in a fresh
clone of commit accfb8e with an empty build folder. Commit accfb8e changes the response path and the
top level only: the BIConflictAck waits until no crossbar request is outstanding, and a 4-bit count
of waiting acknowledgements holds ``lrx_ready``, ``lrx_wb_ready`` and the queue head while it is not
zero (specification, section BIConflictAck fence). The floorplan, macro placement, pin order, clock
structure and flow settings are those of release 1.1.

The stages against release 1.1's (signoff_10), in the flow's own timing with flow constraints. Power
at the tree and at global route is ``scripts/endpoint_slack.tcl`` with ``POWER=1`` on the stage's
database, vectorless at SS, for comparison only.

=====================================  ========================  ========================
Figure                                 1.1 (signoff_10)          1.2 (signoff_11)
=====================================  ========================  ========================
synthesized cells                      71,171                    71,036
placed cells, detail placement         78,021                    78,369
setup at detail placement              -5.2 ps                   +1.6 ps
cells after the tree                   87,126                    87,380
setup and hold after the tree          -36.6 and +5.9 ps         -45.1 and +5.9 ps
hold buffers at the tree               5,192                     4,877
port registers after the tree          25.0 ps slow, 16.5 fast   32.6 ps slow, 33.6 fast
power after the tree (vectorless)      115.33 mW                 116.59 mW
cells after global route               87,940                    89,624
setup and hold at global route         +16.4 and +5.5 ps         -44.7 and +4.6 ps
setup on the scaled estimate           -7.9 ps                   -138.7 ps
power at global route (vectorless)     115.46 mW                 116.96 mW
ECO, setup on its extraction           +13.3 to +21.7 ps         -86.6 to -4.2 ps
ECO, hold on its extraction            -13.5 to +2.8 ps          -5.7 to -2.1 ps
final ``func``, SS setup and hold      +21.7 and +14.7 ps        -3.3 and +17.2 ps
final ``func``, FF hold                +3.4 ps                   -2.1 ps
flow's port-skew report, slow, fast    25.8 and 18.6 ps          35.3 and 39.7 ps
=====================================  ========================  ========================

The fence removes 135 synthesized cells, the 10-bit fence field of each of the 8 local responses, and
adds two 10-bit compares and the count. The worst setup path at global route is not in the new logic.
It runs from ``response_path.g_lane[5].lane_pointer_reg[1]`` through the head select to
``response_path.stage_data_reg[179]``, with 445 ps in three buffers on the way. The lane pointer sits
at x = 282.8 um beside the receive buffer, and the stage register at x = 35.1 um beside the ``ltx_``
pins, so the wire crosses the block in the cycle that the stage was meant to keep short. Release 1.1's
tree database has the same placement (x = 280.4 and 37.8 um), so the response stage has never sat
beside the buffer as the specification, section Response path, intends. Release 1.1 met that path by
a margin that the new placement does not leave.

The final views of signoff_11 miss in two places, and neither path runs through the new logic:

- Setup at SS, -3.3 ps: the port ``lrx_hdr[0]`` through the write-back decode to the enable of the
  clock gate ``ingress.data_stage.gate.gate_copy_5``. The gate's clock arrives at 245 ps against the
  port reference register's 343 ps, and two hold buffers (40 ps) sit on the port input.
- Hold at FF, -2.1 ps: ``slot_stage3.data_out_reg[41]`` to the lockup latch ``scan_lockup_8_25`` in
  ``func``.

The flow's port-skew report is over its 30 ps at 35.3 ps slow and 39.7 ps fast, under sign-off's
44.4 ps. The register that the port budgets count from moved with the tree.

Sign-off of signoff_11 ended ``SIGNOFF FAIL`` with 25 checks passed and slack, clocks and electrical
failed. Slack misses as the final views above show:
setup by 3.3 ps at SS in ``func`` and ``mbist`` (4 endpoints) and by 5.7 ps in ``capture`` (7
endpoints), and hold by 2.1 ps at FF in every mode at one endpoint. Electrical finds 3 pins over the
320 ps slew limit at SS, the worst ``_066425_/A`` at 354.0 ps. Lock, design, size, structure,
placement, bench (16 of 16), coverage, mutants, equivalence, gatesim (24 of 24), DRC, LVS, power,
grid, crossings, parasitics, corners, IR, macros, RTL, routing, exceptions, constrained, SDC and goals
passed. Clocks finds 5 clock pins at 65.1 ps of slew at TT against 60 ps, the worst
``slot_stage2.data_out_reg[3]/CLK``, and in ``capture`` 27 port registers over 44.4 ps from the
mean at SS, the worst ``tap.state_reg[14]`` at 116.5 ps. The TAP registers take ``core_clk`` through
the test clock mux in that mode, and release 1.1 kept them within 29.5 ps. The six own scripts
passed (SLVT 6.9%). ``make handoff`` did not run, since ``make signoff`` stopped with the failure.


Release 1.2, second run (run signoff_12)
========================================

``signoff_12`` ran the same command as signoff_11 in a fresh clone of commit 2f4c20a with an empty
build folder. Commit 2f4c20a mends the misses of signoff_11 at their causes:

- The ingress data register's clock gate is enabled by ``lrx_valid`` and either ready, not by the
  transfer decode. C1 reads the data only in the cycle after a transfer, so the extra loads are
  harmless, and the opcode decode leaves the gate's enable path (setup -3.3 ps at SS in signoff_11).
- The tree stage lifts a clock gate by one buffer only while the upper net keeps at most 16 loads
  (``gate_move_fanout``). Signoff_11 moved 15 gates onto one net, 30 loads and 65.1 ps of clock
  slew at TT.
- The tree stage balances the TAP clock through any buffer of the tree, the root's wire buffer too.
  In signoff_11 the walk stopped there and the TAP registers arrived 116.5 ps late in ``capture``.
- The ECO repairs hold with a 10 ps margin (``eco_hold_margin``), since its reroute lost 8.1 ps at a
  lockup latch, and buffers each routed net that repair leaves over the slew limit.

The flow met every final view: ``func`` setup +12.6 ps and hold +22.8 ps at SS, hold +6.0 ps at FF,
``shift`` hold +5.8 ps at FF, ``capture`` setup +12.4 ps at SS and hold +5.8 ps at FF. Its stages are
listed with those of signoff_13 below, which repeated them.

Sign-off ended ``SIGNOFF FAIL`` on crossings. Its entry for a chain that ends on a TAP register
ahead of the ``core_clk`` scan-out latch matched no crossing, because this placement ended every
chain on a core register, chain 31 on ``snoop_tracker.pointers_reg[59]``. Lock, design, size,
structure, bench (16 of 16) and coverage passed, and frozen, rebuilt and antenna had nothing to judge.
The machine was shut down after the run, with its build folder, before the rest of its report was
read, so the results of the other checks are not known. ``--record`` had written ``runs/signoff.csv``
by then, with setup +12.4 ps, hold +5.8 ps and 78.5 mW at the workload. ``make handoff`` did not run.


Release 1.2 (run signoff_13)
============================

``signoff_13`` is the release run of release 1.2. It ran the same command in a fresh clone of commit
8af4412 with an empty build folder. Against signoff_12's commit, 8af4412 ends no scan chain on a
TAP register (``scripts/write_chain_def``), drops the crossing entry for such a chain, and removes
``signoff/pending``, since sign-off fails a pending row under which nothing fails. The chain order
on this placement is the one that signoff_12 wrote, so the checkout stayed unchanged after the run.

Every stage repeated signoff_12 to the figure. The stages against releases 1.1 and 1.2's first run,
in the flow's own timing with flow constraints. Power at the tree and at global route is
``scripts/endpoint_slack.tcl`` with ``POWER=1`` on signoff_12's databases, vectorless at SS, for
comparison only.

=====================================  ==================  ==================  ==================
Figure                                 1.1 (signoff_10)    signoff_11          signoff_12 and 13
=====================================  ==================  ==================  ==================
synthesized cells                      71,171              71,036              71,194
placed cells, detail placement         78,021              78,369              77,871
setup at detail placement              -5.2 ps             +1.6 ps             +0.1 ps
gates lifted by one buffer             not counted         not counted         11 of 1,245
cells after the tree                   87,126              87,380              87,115
setup and hold after the tree          -36.6 and +5.9 ps   -45.1 and +5.9 ps   -47.9 and +5.6 ps
hold buffers at the tree               5,192               4,877               5,019 and 74
port registers after the tree, slow    25.0 ps             32.6 ps             19.5 ps
port registers after the tree, fast    16.5 ps             33.6 ps             14.1 ps
power after the tree (vectorless)      115.33 mW           116.59 mW           123.00 mW
cells after global route               87,940              89,624              87,666
setup and hold at global route         +16.4 and +5.5 ps   -44.7 and +4.6 ps   +11.2 and +5.1 ps
setup on the scaled estimate           -7.9 ps             -138.7 ps           -22.1 ps
power at global route (vectorless)     115.46 mW           116.96 mW           123.08 mW
ECO, setup on its extraction           +13.3 to +21.7 ps   -86.6 to -4.2 ps    -2.2 to +11.0 ps
ECO, hold on its extraction            -13.5 to +2.8 ps    -5.7 to -2.1 ps     -6.0 to +5.9 ps
final ``func``, SS setup and hold      +21.7 and +14.7 ps  -3.3 and +17.2 ps   +12.6 and +22.8 ps
final ``func``, FF hold                +3.4 ps             -2.1 ps             +6.0 ps
=====================================  ==================  ==================  ==================

The tree stage moved the TAP clock mux up 7 levels of the tree, from 220.1 ps off the mean of the
registers. The ECO found 11 nets over the slew limit on the routed wires, and its repair left none
of them over, so it buffered none. It changed 2,979 nets and routed all 89,812 signal nets again on their
guides. The tree's vectorless power rose by 6.4 mW against signoff_11, which was not traced to a
cause. Sign-off's power at the workload is the figure that counts.

Sign-off of signoff_13 ended ``SIGNOFF FAIL`` with 27 checks passed and clocks failed on one of its
26 items. In ``capture`` at SS, 5 of 4,341 port registers sit over 44.4 ps from the mean, the worst
``bi_engine.outstanding_reg[156]`` at 51.8 ps early (298.9 ps against 350.7 ps). Capture times the
``scan_in`` ports, so the first register of each chain is a port register in that mode only. The tree
stage balances the south ports and the scan-out latches but not the chain heads, and chains 13 to 19
begin on ungated ``core_clk`` registers of ``bi_engine``, which arrive early. Capture meets at TT
(39.3 ps) and FF (32.3 ps), and ``func``, ``shift`` and ``mbist`` meet at every corner (27.0 ps at
SS in ``func``). Signoff_12 had the same placement and tree, so it had the same miss.

==========================  ==============================================
Figure                      signoff_13
==========================  ==============================================
verdict                     ``SIGNOFF FAIL``, 27 checks passed, clocks failed
setup, SS, TT and FF        +12.4, +136.1 and +193.0 ps (``capture``)
hold, SS, TT and FF         +22.8, +15.3 and +5.8 ps
port registers, SS          27.0 ps in ``func``, 51.8 ps in ``capture``
clock slew, TT              51.8 ps, no pin over
slew                        none over, worst 268.6 ps at SS
cells                       71,182 synthesized, 89,112 placed
power (TT)                  78.5 mW, 12.4 mW in the clock
IR drop                     1.94% (13.6 mV) on VDD
bench, gatesim              16 of 16, 24 of 24
coverage                    99.59% of lines, 99.57% of branches
mutants                     29 of 30, 19 of 20
crossings                   13 of 13
==========================  ==============================================

The six own scripts passed: chains of 521 or 522 flops with 3,364 lockup latches and a longest hop
of 36.9 um, shift simulation, MBIST through the TAP, reset, SLVT 6.8% and the floorplan rules at
50.2%. ``make handoff`` did not run, since ``make signoff`` stopped with the failure. ``--record``
wrote ``runs/signoff.csv``, equal to signoff_12's. The run took about 4 h 45 min on 15 cores, which it
shared with CI for 29 minutes.

To close the miss, the tree stage should balance the first register of each chain with the other
port registers, or the stitch should begin each chain on a register near the mean. Neither was run.
