Hand-off views of run signoff_5
===============================

``make handoff`` writes the hand-off views into ``build/greywacke_psp/handoff/`` from the final
database and reads each one back once. The record below is of its run on a copy of the build folder of
run ``signoff_5`` (the ECO database of run ``eco_6``, whose sign-off ended ``SIGNOFF OPEN``), with
the views stage run again because the abstract changed. It ran on three cores with one thread a
session.

Abstract
--------

The abstract that the views stage wrote for run ``signoff_5`` blocked every occupied layer, the six
threshold-voltage implant layers and M8 and M9 included, and gave the supplies pins on M9 only. A chip
router would then see M8 and M9 blocked under pins that it must reach. ``flow/views.tcl`` now keeps the
blockage on M1 to M7 and adds each supply's M8 straps from the database to its pin.

================================  =============================================  ==============================
Item                              Before (run ``signoff_5``)                     After
================================  =============================================  ==============================
obstructions                      M1 to M9 and LVTN, LVTP, RVTN, RVTP, SLVTN,     M1 to M7
                                  SLVTP, whole outline
supply pins                       VDD 60 and VSS 61 straps on M9                 VDD 84 and VSS 85 shapes on
                                                                                 M8 and M9
signal pins                       2,590                                          2,590
================================  =============================================  ==============================

Read-backs
----------

Every read-back passed. The lines below are from the logs in ``build/greywacke_psp/handoff/logs/``::

    write_pin_table: PASS: every pin sits as flow/pin_order.csv orders it
    write_chain_table: 16182 flops, 505 to 506 a chain, 3124 lockup latches
    write_chain_table: PASS: every chain matches flow/scan_chains.csv
    write_mbist_tap: PASS: the RTL agrees with doc/interface.rst
    read_back_gds: 733799 cell instances in greywacke_psp, 733799 components in the DEF
    read_back_lef: obstructions: M1 1, M2 1, M3 1, M4 1, M5 1, M6 1, M7 1
    read_back_netlist: 93205 cells: 16182 scan flops, 3124 latches, 12 memories, 5433 tap cells, 0 fillers
    read_back_sdc: func slow: setup WNS -462.4 ps TNS -98941.3 ps, hold WNS 13.2 ps TNS 0.0 ps

The constraint read-back gave the flow's own figures in all four modes at SS, so each SDC, read by
OpenSTA on the netlist and SPEF, reproduces the timing of the database. The models' read-back found all
2,590 pins of the pin table in both Liberty files.

Liberty models against the block
--------------------------------

Each Liberty model was compared with the block on 16 inputs and 18 outputs spread over both halves of
the south edge. Both were timed from a zero delay at ``core_clk`` without uncertainty, the block on the
netlist with its SPEF and the constraints that the models were written from, and the model in a
wrapper with the block's cell derates and output loads. The difference is the model's figure less the
block's. A negative setup or hold difference, or a positive difference of the earliest clock to output,
is optimistic in the model.

======  ======================  =====  ===============  ================
Corner  Quantity                Paths  Largest (ps)     At port
======  ======================  =====  ===============  ================
SS      input setup             16     -40.7            ``xrq_credit``
SS      input hold              16     -38.2            ``xrs_data[255]``
SS      clock to output, max    18     +10.9            ``xrq_up``
SS      clock to output, min    18     +38.0            ``xrq_data[255]``
FF      input setup             16     -26.6            ``xrq_credit``
FF      input hold              16     -23.1            ``xrs_data[0]``
FF      clock to output, max    18     +5.5             ``xrq_up``
FF      clock to output, min    18     +21.5            ``xrq_up``
======  ======================  =====  ===============  ================

A few rows of the SS table in ``liberty_comparison.rpt``::

    port             quantity                  block    model  difference
    lrx_data[0]      input setup              -249.0   -276.6       -27.6  over
    xrq_credit       input setup               -16.2    -56.9       -40.7  over
    xrs_data[255]    input hold                307.7    269.5       -38.2  over
    ltx_data[0]      clock to output, max      792.5    795.6         3.1
    ltx_data[0]      clock to output, min      673.4    705.0        31.6  over
    xrq_data[255]    clock to output, min      609.7    647.7        38.0  over

The model is optimistic by 26 to 41 ps in setup and hold at SS and by up to 38 ps in the earliest
clock to output, while its latest clock to output is within 11 ps. The figures fit arcs that
``write_timing_model`` built from underated delays. In a first comparison without the derates in the
model's session, every quantity differed by about 30 ps at SS, the latest clock to output by the 5% of
the late derate. The chip's derate reaches the model's delay arcs but no timing check, so the OCV of the
port's data path and of the clock tree (a mean insertion delay of 507 ps at SS) is missing from setup
and hold. The model also has one clock-to-output table, taken from the latest path, so the early derate
starts from a late delay. A chip that times the block from these models must therefore add setup and
hold margin at the ports, at least the 41 ps at SS and 27 ps at FF seen on the sampled ports, or time
the block flat. The report marks the 103 differences over 10 ps and does not fail on them.

Bad inputs
----------

``tests/cases/run_handoff_bad_inputs.sh`` (``make -f flow/handoff.mk handoff-bad-inputs``) spoils one view
of the finished hand-off for each generator and read-back: a LEF without the pin ``lrx_data[5]``, a LEF
blocked on M8, a GDS whose top cell is another, a netlist with one lockup latch swapped for a DHLx1, an
SDC that names ``lrx_data[512]``, a Liberty model with ``ltx_up`` renamed, a comparison with one path
missing, a chain definition with two flops swapped, a pin order with two pins swapped, and an interface
with another IDCODE. Each fails with its own message, and the unspoiled LEF passes.

Time
----

From the final database, ``make -j3 handoff`` took 9 minutes 55 seconds on three cores. That includes
the six sessions of the views stage that it needs, timing of each mode at SS (which writes the SDC) and
the model of each corner. With the views already built it took 5 minutes 4 seconds.

Simulations on the views
------------------------

Outside the make, the project's scan and MBIST checks were run once on the hand-off netlist. The shift
simulation read the chain table of the hand-off rather than the stitching's definition, and
MBIST ran through the TAP as the description's run sequence gives it::

    scan_shift: chain 31 (scan_in[31] to scan_out[31]) 505 flops, inverted, 66 bits compared, ok
    SCAN_SHIFT PASS
    mbist_tap: lrx_ready low for 1436 core cycles (wait, March C- and tracker clear)
    MBIST_TAP PASS: all 12 macros clean

The description counts 1,439 core cycles from the start bit to the end of the clear, three of them for
the synchronizer before ``lrx_ready`` falls.

Not checked
-----------

The GDS read-back counts cells, layers and the outline, and does not compare shapes with the DEF. The
constraints were read back at SS only, and the models compared on 34 sampled ports. No chip-level route
was tried against the abstract, whose M1 to M7 blockage covers the whole outline, pin shapes included.

Release views (run signoff_6)
-----------------------------

``make handoff`` ran on the release database, after ``make signoff`` in the same clean clone of commit
f1565f0, in 276 s. It wrote the 14 views and every read-back passed::

    handoff: 14 views in build/greywacke_psp/handoff, each read back

The Liberty comparison on the release database, from ``liberty_comparison.rpt``:

======  ======================  =====  ============  ================
Corner  Quantity                Paths  Largest (ps)  At port
======  ======================  =====  ============  ================
SS      input setup             16     -30.6         ``xrs_hdr[0]``
SS      input hold              16     -29.3         ``xrs_data[255]``
SS      clock to output, max    18     +10.9         ``xrq_valid``
SS      clock to output, min    18     +41.6         ``xrq_data[0]``
FF      input setup             16     -21.0         ``xrs_valid``
FF      input hold              16     -17.6         ``xrs_data[0]``
FF      clock to output, max    18     +5.0          ``xrq_valid``
FF      clock to output, min    18     +23.7         ``xrq_data[0]``
======  ======================  =====  ============  ================

The report marks 104 differences over 10 ps. The scan shift and MBIST simulations ran on the final
netlist inside ``make signoff`` and both passed. They were not run again on the hand-off netlist.


Hand-off views of run signoff_9
===============================

``make handoff`` ran once on run signoff_9's build folder after its sign-off, in 277 s. It wrote the 14
views and read each one back: pins in the order of ``flow/pin_order.csv``, chains as
``flow/scan_chains.csv`` gives them, the GDS, the LEF, the netlist, and the four mode SDCs, each giving
the flow's timing at the slow corner. Its comparison of the Liberty models with the block marked 103
differences over 10 ps. The largest were these:

======  =====================  ==========  ===============
Corner  Quantity               Largest     At port
======  =====================  ==========  ===============
SS      input setup            -31.1 ps    ``lrx_valid``
SS      input hold             -25.5 ps    ``xrs_data[0]``
SS      clock to output, max   +10.7 ps    ``xrq_hdr[0]``
SS      clock to output, min   +34.3 ps    ``xrq_data[0]``
FF      input setup            -18.6 ps    ``lrx_hdr[0]``
FF      input hold             -15.5 ps    ``xrq_credit``
FF      clock to output, max   +4.9 ps     ``xrq_hdr[0]``
FF      clock to output, min   +18.5 ps    ``xrq_data[0]``
======  =====================  ==========  ===============


Liberty models margined to the block (release 1.1)
==================================================

The models that OpenSTA writes were optimistic at the ports (section Hand-off views of run signoff_9).
The writer leaves the 5% derate out of its arcs and writes one clock-to-output table, taken from the
latest path. ``make handoff`` now builds the handed-off models from the written one:

1. ``scripts/compare_liberty.tcl`` times the block flat on its netlist and SPEF at the corner, with
   the derates and port loads of its constraints, and the written model in a wrapper in the same way.
   Every port of the pin table but the two clocks is timed at each edge of its data. Each figure is
   read from the port's worst slack, and a port whose slack reads zero is looked up by a path search.
2. ``scripts/margin_liberty.py`` shifts each port's setup and hold values by the difference, and
   writes a late model whose clock to output meets the block's late figure and an early model whose
   clock to output meets the early one, each plus 0.5 ps. The shift of a clock-to-output table is the
   difference divided by the derate that the chip applies to it.
3. The pair is timed again, with ``read_liberty -max`` and ``-min``, and
   ``scripts/liberty_comparison.py`` fails if any of its figures is optimistic by more than 1 ps.

The written model's figures were those below, against the handed-off pair's, on the database of run
signoff_9 (``make handoff`` in a fresh clone of the release scripts whose build folder was a copy of
signoff_9's). Optimism is the model's error in the unsafe direction, so a negative figure is
pessimistic. The written model's input setup leaves out ``core_rst_n``, whose figure it gave 291.5 ps
short at SS and 199.5 ps at FF, because the block bounds that pin at one period without the clock
insertion.

======  ======================  =======  =========================  =================
Corner  Quantity                Figures  Written model, largest     Handed-off pair
======  ======================  =======  =========================  =================
SS      input setup             2,458    +31.1 ``lrx_valid`` fall   -0.49 to -0.51
SS      input hold              2,456    +27.4 ``xrs_data[35]``     -0.50 at all
SS      clock to output, late   2,626    -3.1                       -0.49 to -0.51
SS      clock to output, early  2,626    +36.7 ``xrq_data[44]``     -0.49 to -0.51
FF      input setup             2,458    +19.0 ``xrs_hdr[1]``       -0.49 to -0.51
FF      input hold              2,456    +16.4 ``xrs_data[50]``     -0.49 to -0.51
FF      clock to output, late   2,626    -1.6                       -0.49 to -0.51
FF      clock to output, early  2,626    +20.0 ``xrq_data[44]``     -0.49 to -0.50
======  ======================  =======  =========================  =================

Each corner has 10,166 figures, and 186 quantities have no path in the block and none in the models:
``scan_in``, ``scan_en`` and ``test_mode``, which the ``func`` constraints hold, and the port bits
that reach no register. The earlier comparison sampled 16 inputs and 18 outputs and found at most
31.1 ps of setup, 25.5 ps of hold and 34.3 ps of early clock to output.

What was tried first
--------------------

One model with both clock-to-output arcs did not serve. OpenSTA keeps only the first of two timing
groups of the same type between the same two pins. With the late arc first, the early clock to output
of ``tdo_en`` came out 16.0 ps optimistic, and with the early arc first, the late one came out 17.7 ps
optimistic. So each corner has two files, one for max delays and one for min delays.

A path search for each port and edge (``find_timing_paths``) took 19 minutes a corner on the block.
Reading the ports' slacks takes 53 s and gave the same figures within 0.02 ps at all 10,166 of them.
Launch and capture share no clock path on these paths, since the port side is the clock source, so
the slacks need no reconvergence credit.

Bad inputs
----------

``make -f flow/handoff.mk handoff-bad-inputs`` has three new Liberty cases, and the short-model case
now reads the new figures. Each failed as it should on the database of run signoff_9:

=============================  ====================================================================
Case                           Message
=============================  ====================================================================
comparison_written_model       7540 figures of the handed-off models are optimistic by more than
                               1.0 ps (the written model handed off without its margins)
comparison_optimistic_model    1 figures of the handed-off models are optimistic by more than 1.0 ps
                               (one setup figure set 2 ps short of the block's)
comparison_short_model         the block and the handed-off model give different sets of quantities
margin_short_block             the block and the model give different sets of quantities
=============================  ====================================================================

In the release run signoff_10, ``make handoff`` on the final database of commit 910529e wrote the same
four Liberty models byte for byte and the same comparison report as the run above. Its steps took
327 s.
