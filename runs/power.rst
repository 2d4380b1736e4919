Power and hold cells of release 1.2
===================================

Release 1.2 of ``greywacke_psp`` (commit 3f02dbc) was signed off in run ``signoff_14`` at 78.6 mW on
the full-rate write workload at TT. Of that, 36 mW are the twelve SRAMs, which sign-off counts at the
fixed figures under ``[power]`` in the limits, and 12.4 mW is sign-off's clock group. This record splits
the rest by class and by unit, counts the hold cells that each back-end stage adds and what they sit in
front of, and gives the register clock insertion at each corner. It is the base against which release
1.3 is measured.

The rebuild (run r12_rebuild)
-----------------------------

Run ``r12_rebuild`` rebuilt commit 3f02dbc in a fresh clone with an empty build folder, with the same
commands as the flow of ``signoff_14``, the front-end stages of the Makefile and then ``make -f
flow/backend.mk backend``. It ran every stage on eight cores (``BACKEND_CPUS=0-7`` and
``BACKEND_ROUTE_CPUS=0-7``), where ``signoff_14`` routed in detail on twelve, with the same thread counts.
Up to the routed database its figures equal those of ``signoff_14`` to the last digit printed:

=======================================  ==================  ==================
Figure                                   signoff_14          r12_rebuild
=======================================  ==================  ==================
synthesized cells (flow's count)         71,194              71,194
cells after the tree                     87,132              87,132
setup and hold after the tree            -47.9 and +5.6 ps   -47.9 and +5.6 ps
hold buffers at the tree                 5,019 and 88        5,019 and 88
port registers after the tree, slow      19.6 ps (4,318)     19.6 ps (4,318)
port registers after the tree, fast      14.1 ps             14.1 ps
cells after global route                 87,878              87,878
setup and hold at global route           -8.8 and +3.7 ps    -8.8 and +3.7 ps
port registers at global route, slow     37.4 ps             37.4 ps
setup on the scaled estimate             -45.6 ps            -45.6 ps
ECO, setup and hold before repair        -21.9 and -10.3 ps  -21.9 and -10.3 ps
=======================================  ==================  ==================

From the ECO on, the flow's own figures of ``r12_rebuild`` equal those of ``signoff_14`` too:

=======================================  ==================  ==================
Figure                                   signoff_14          r12_rebuild
=======================================  ==================  ==================
ECO, setup and hold after repair         +19.3 and +5.8 ps   +19.3 and +5.8 ps
placed cells (no taps or fillers)        89,298              89,298
final ``func``, SS setup and hold        +19.3 and +26.0 ps  +19.3 and +26.0 ps
final ``func``, FF hold                  +5.8 ps             +5.8 ps
flow's port skew, SS, ``func``           31.1 ps             31.1 ps
=======================================  ==================  ==================

Power by class
--------------

Sign-off's power check writes the power of every instance (``power/instances.tsv``) and names the
instances whose outputs carry a clock, its clock group. ``scripts/power_detail.tcl`` repeats sign-off's
power session from the files that the check wrote, and it matches sign-off's figure for every register
exactly. OpenSTA gives power by instance only, so the script then reads each register again with every
pin but ``CLK`` held still at its duty. What is left is the internal power that the clock alone causes,
the power that finer clock gating can save. ``scripts/power_split.py`` adds the classes up, and stops
unless they give sign-off's total and clock figures.

Run ``power_1`` is sign-off's power check (``--only power``) on the routed database of ``r12_rebuild``
before the ECO, and gave 78.44 mW. Run ``power_2`` is the same check on the ECO's database, which is the
final one without its fillers, and gave 78.59 mW with 12.41 mW in the clock group on 6,953 ns of the
workload, the 78.6 and 12.4 mW of ``signoff_14``. Split by class, on ``power_2``:

===============================  =======  =====  ========  =========  =======
Class                            Power    Share  Internal  Switching  Leakage
===============================  =======  =====  ========  =========  =======
SRAMs, at the fixed figures      36.00    45.8%  0.00      0.00       0.00
Clock buffers and clock gates    12.41    15.8%  5.08      7.32       0.01
Register clock pins              12.26    15.6%  12.26     0.00       0.00
Registers, data and outputs      5.47     7.0%   3.44      1.98       0.05
Hold cells                       1.45     1.8%   0.83      0.62       0.00
Other logic                      11.01    14.0%  3.06      7.84       0.12
Total (mW)                       78.59    100%   24.66     17.75      0.18
===============================  =======  =====  ========  =========  =======

The clock costs 24.7 mW, half in the tree and its gates and half in the registers' clock pins, against
5.5 mW for the registers' data and outputs and 11.0 mW for the rest of the logic. The 7,132 hold cells
cost 1.45 mW, and the ECO's 1,356 of them about 0.20 mW of that (1.25 mW in ``power_1``). Glitches are not
counted, since the workload runs without cell delays.

Power by unit
-------------

Synthesis names only the registers, clock gates and memories after their unit. Every other cell takes the
unit of the nearest named cell that it feeds, found backward from their data pins, so a hold buffer counts
with the register that it delays. Clock pins are not followed, so the tree's buffers form a row of their
own. ``(top module)`` is the registers of the top level, such as the ``ltx_`` and ``bis_`` output
registers, and ``(output ports)`` the cells that feed only output ports.

On ``power_2``, in mW:

================  =====  =====  ==========  ==========  =========  ====  =====
Unit              Power  SRAMs  Tree and    Register    Registers  Hold  Other
                                gates       clock pins                   logic
================  =====  =====  ==========  ==========  =========  ====  =====
snoop_tracker     25.52  24.00  0.66        0.78        0.00       0.00  0.08
order_queue       13.30  12.00  0.04        0.23        0.20       0.06  0.78
egress            5.23   0.00   0.78        0.93        0.71       0.03  2.78
data_stage1       4.29   0.00   0.30        1.30        1.19       0.94  0.56
(top module)      4.08   0.00   0.00        1.96        0.95       0.08  1.10
data_stage2       3.98   0.00   0.33        0.66        0.89       0.04  2.07
response_path     3.85   0.00   1.05        1.99        0.34       0.09  0.39
data_stage3       2.63   0.00   0.30        0.64        0.53       0.04  1.11
bi_engine         1.46   0.00   0.04        1.29        0.06       0.00  0.07
address_decoder   1.19   0.00   0.17        0.53        0.11       0.01  0.37
22 other units    4.29   0.00   1.19        1.92        0.49       0.17  0.51
(clock tree)      7.55   0.00   7.55        0.00        0.00       0.00  0.00
(output ports)    1.22   0.00   0.00        0.03        0.01       0.00  1.18
================  =====  =====  ==========  ==========  =========  ====  =====

A unit's clock gates count in its own row, and the tree's buffers in ``(clock tree)``.

Hold cells by stage and class
-----------------------------

Every hold cell is a buffer that ``repair_timing -hold`` adds, named ``hold`` and a number, at the tree
stage, at global route and in the ECO. The tree and global route repair hold with a 6 ps margin
(``hold_margin``) and the ECO with 10 ps (``eco_hold_margin``), each at the slow and the fast corner in
one session, with the flow's constraints, which leave ``scan_en`` free so that shift paths are repaired
too. ``scripts/hold_census.tcl`` counts the hold cells of one stage, the names that are new against the
stage before and any that are gone, and classes each from the netlist. A cell counts as a port input when
an input port lies in its fan-in cone, by bus. It counts as scan when it reaches a ``SI`` pin, a lockup
latch's ``D`` pin or a scan output, or comes from ``scan_in`` or ``scan_en``, and as a memory input when
it reaches a macro pin. The rest reach a register from other registers, on the same clock-gate branch
or from another one. On the tree database, 1,045 of the cells were also classed from the worst timed
hold path through each, and both ways agreed on every one.

The first three columns give the hold cells that each stage adds, and the last one every hold cell of the
final database by class. No stage removed a hold cell of the stage before, and the final stage, which
only fills, adds none.

======================================  ========  ============  ========  ==========
Class                                   Tree      Global route  ECO       Final, all
======================================  ========  ============  ========  ==========
Port inputs, ``lrx_data``               1,758     55            167       1,980
Port inputs, ``lrx_hdr``                397       44            30        471
Port inputs, ``xrs_data``               1,435     91            90        1,616
Port inputs, ``xrs_hdr``                80        14            20        114
Port inputs, TAP and reset              3         4             0         7
Scan and lockup                         1,058     280           762       2,100
Memory inputs                           198       84            34        316
Registers across clock-gate branches    165       94            244       503
Registers on one branch                 12        3             9         24
Clock-gate enables                      1         0             0         1
New at the stage                        5,107     669           1,356     0
Hold cells in the database              5,107     5,776         7,132     7,132
======================================  ========  ============  ========  ==========

At the tree, 3,673 of the 5,107 hold cells (72%) are on port inputs, 3,193 of them on the 1,024 bits of
``lrx_data`` and ``xrs_data``, about three a bit. Scan and lockup paths take 1,058, and paths between
registers on different clock-gate branches only 165. Global route adds 669, mostly on scan and lockup
paths (280) and memory inputs (84). The ECO, with its 10 ps margin on extracted wires, adds 1,356, and
here scan and lockup paths (762) and paths across clock-gate branches (244) lead. Over all stages, port
inputs hold 4,188 of the 7,132 hold cells (59%) and scan and lockup paths 2,100 (29%).

The port inputs take most of the hold cells because the hold check of a port input compares two clock
arrivals derated in opposite directions over the whole insertion. The minimum input delay of 0 counts
from the clock at a register near the mean, taken early, and the port register captures on its own clock,
taken late. No common path is credited, since the launch is a port. On the final database at FF, in
``func`` (``SAMPLE=xrs_data[104]``)::

    205.0 ^ address_decoder.g_decoder[12].held_low_limit_reg[0]/CLK (SDFHx1_ASAP7_75t_L)
      0.0   205.0 v input external delay
     15.1   223.9 v hold23850/Y (BUFx2_ASAP7_75t_R)
     13.1   237.1 v hold23822/Y (BUFx2_ASAP7_75t_R)
     12.4   249.5 v hold23851/Y (BUFx2_ASAP7_75t_R)
     14.6   264.1 v input21025/Y (BUFx4_ASAP7_75t_L)
     16.1   280.2 v hold23823/Y (BUFx2_ASAP7_75t_R)
            280.9   data arrival time
    240.9 ^ response_path.g_buffer[1].held_data_reg[104]/CLK (SDFHx1_ASAP7_75t_L)
      8.0   248.9   clock uncertainty
      6.3   255.2   library hold time
             25.8   slack (MET)

Without derates the two clocks are 215.8 and 229.4 ps, 13.6 ps apart. The 5% derates add 22.3 ps to
that, about a tenth of the insertion at FF. With the uncertainty and the hold time, the path from the pin
must take 50.2 ps, and the pin and its input buffer give about 19 ps. Four hold buffers of 12 to 16 ps each
make up the rest.

Register clock insertion
------------------------

``scripts/clock_insertion.tcl`` times ``func`` at one corner a session, on a database and its extraction,
and gives the spread of every ``core_clk`` register's clock arrival, midway between early and late as
sign-off takes it (19,977 registers: 16,617 flops and 3,360 lockup latches).

On the final database of ``r12_rebuild`` with its extraction (``final.spef``), in ps, against the mean
that sign-off's clocks check gave for ``signoff_14``:

=======  ======  ======  ======  =========  ======  =======  ==========
Corner   Mean    Min     Max     Deviation  1st     99th     signoff_14
=======  ======  ======  ======  =========  ======  =======  ==========
SS       347.3   288.1   388.8   16.7       303.7   378.9    347.3
TT       265.6   220.1   301.2   13.1       233.1   292.8    265.6
FF       221.4   183.4   253.9   11.0       195.3   245.1    221.4
=======  ======  ======  ======  =========  ======  =======  ==========

The means equal sign-off's. The lockup latches come about 16 ps after the flops at SS (mean 360.9 ps
against 344.6 ps).

What the counts point to
------------------------

Outside the SRAMs' fixed 36 mW, the clock is the largest part, 24.7 mW of the 42.4 mW. Other logic
takes 11.0 mW, 7.8 mW of it switching, and 6.5 mW of it sits in the 512-bit data stages (``egress`` and
``data_stage1`` to ``data_stage3``), which carry the written data in every cycle. The clock's share divides into the tree's buffers (7.55 mW), the clock gates (4.86 mW) and the registers'
clock pins (12.26 mW). A lower insertion with fewer buffer levels cuts the first, and finer gating cuts
the other two.

The workload's activity, the same in both runs, shows where finer gating pays. Of the 16,694 flops, 14,590 see their clock run,
and 6,933 of those (41.5% of all flops) change their output in fewer than 1% of their clocked cycles. They
reload the value that they hold, and their clock pins draw 4.59 mW. Taken at 10% of the clocked cycles,
the count is 10,714 flops and 6.79 mW.

================================  ==========  =========  =======  ===========  ============
Register bank                     Flops       Reloading  Ungated  Clock pins   Clock runs
================================  ==========  =========  =======  ===========  ============
``decision.way_entry_reg``        456         456        0        615 uW       94.7%
``snoop_tracker.pointers_reg``    384         384        384      542 uW       100%
``bi_engine.outstanding_reg``     256         256        256      361 uW       100%
``bi_engine.pending_reg``         256         256        256      361 uW       100%
``response_path.locals_reg``      176         176        176      249 uW       100%
``bi_engine.count_reg``           112         112        112      158 uW       100%
``slot_stage2.data_out_reg``      220         113        0        151 uW       94.7%
``slot_stage3.data_out_reg``      220         109        0        145 uW       94.7%
``address_decoder.request_...``   96          88         0        120 uW       94.5%
``s1_slot_reg``                   174         71         0        94 uW        94.7%
184 more banks                    5,451       4,798      905      1,637 uW     28.7%
================================  ==========  =========  =======  ===========  ============

Two groups stand out. The first is 2,143 flops on ungated branches of the tree, clocked in every cycle,
whose clock pins draw 3.02 mW: the victim pointers of the 128 tracker sets, the ``pending``,
``outstanding`` and ``count`` fields of the 16 back-invalidate entries and the eight local-response
slots. Each is written under a condition of its own set, entry or slot, with no clock gate, and hardly
ever changes in the write workload. The second is banks behind gates that the workload enables in 94.7%
of cycles while their data repeats. The largest is the way entries that the tracker's compare stages
register for the decision (``decision.way_entry_reg`` in the netlist, behind the eight
``snoop_tracker.g_way[*].compare.gate`` gates), and the slot stages are next. A gate on a narrower
condition would stop most of their edges. Clock gates on these two groups could save up to their
4.6 mW, and part of the leaf buffers that drive them.

The hold cells are worth 1.45 mW. Port inputs set most of them, through the
derates on the whole insertion. Each picosecond of insertion at FF costs about 0.1 ps of hold on every
port bit, so the derates alone cost 22 ps, one and a half hold buffers of 12 to 16 ps on each of the
1,024 data bits, and halving the insertion would spare about one buffer a bit. Scan and lockup paths
come next with 2,100 cells, 762 of them from the ECO, and register paths across clock-gate branches
third with 503.

Running the scripts
-------------------

From the repository root, after ``signoff run signoff/greywacke_psp.toml --only power --out OUT`` and
with ``build/greywacke_psp`` holding the stage databases::

    env POWER_DIR=OUT/power OUT_DIR=build/power openroad -exit -no_init scripts/power_detail.tcl
    python3 scripts/power_split.py OUT build/power
    env DB=build/greywacke_psp/8_global_route.odb OUT=build/census/8_global_route.hold.tsv \
        PREVIOUS=build/census/7_cts.hold.tsv openroad -exit -no_init scripts/hold_census.tcl
    env CORNER=typical openroad -exit -no_init scripts/clock_insertion.tcl

Each stops with an error on a missing input or a line that it cannot read. That was seen once for each:
a missing power folder, a power table with a broken line, a missing database, a census of the stage
before with a broken line and an unknown corner.

What was not run
----------------

- Sign-off's power check on ``final.odb`` itself. ``power_2`` read ``10_eco.odb``, which the finish
  stage only fills, and ``power_1`` the routed database.
- The rest of sign-off on ``r12_rebuild``. Its figures are compared above through the flow's own logs
  and views.
- Glitch power, which sign-off leaves out.
