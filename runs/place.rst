Placement of the first full RTL
===============================

These runs take the RTL through synthesis, floorplan, scan swap, power grid, timing-driven global placement,
port buffers, repair and legalization at the frozen outline of 284.2 x 113.7 um (``make place``), and time the
legalized placement at SS in every mode with ideal clocks, OCV and uncertainty (``make timing-place``).
Placed timing is in ``place_timing.txt`` and the picture in ``place_layout.png``, both from the last run.

First run
---------

The first synthesis of the full top gave 59,925 cells with 15,051 flops, 4,468 of them ABC buffers that the
floorplan removes. After placement and repair the flow's own mode, with scan_en free, stood far below the
functional modes::

    flow     setup WNS  -1072.6 ps  TNS -6621646.7 ps  violations 17061
    func     setup WNS   -371.6 ps  TNS  -382585.3 ps  violations 2994
    capture  setup WNS   -371.6 ps  TNS  -535867.1 ps  violations 3996

The worst flow path was scan_en itself. With the scan ports at half the core period, repair had strung
thirty BUFx16f stages along the net to every SE pin and still ended 1.07 ns late at
``ingress.data_stage.gate.gate/SE``. scan_en switches only between shift and capture, and sign-off times it in
shift against 5 ns. The flow constraints now bound it by that budget with ``set_max_delay 5000`` and keep its
hold check, so repair works on the functional paths.

Capture failed 1,698 more paths than func, all from ``core_rst_n`` at half the core period to the
synchronous resets of about 3,000 control flops (``bi_engine.pending_reg[23]`` at -343 ps). The tester changes
the reset only while shifting, so capture now holds it off by case analysis and shift times it.

Second run
----------

The RTL had grown to 71,985 cells and 15,364 flops by the second run. Repair then met every path but the
C1 decode, and capture matched func:

=========  ===========  ===========  ==============  ==============
Mode       WNS before   WNS after    TNS before      TNS after
=========  ===========  ===========  ==============  ==============
flow       -1072.6 ps   -245.9 ps    -6621.6 ns      -19.5 ns
func       -371.6 ps    -349.4 ps    -382.6 ns       -15.1 ns
capture    -371.6 ps    -349.4 ps    -535.9 ns       -15.1 ns
mbist      -371.6 ps    -349.4 ps    -308.8 ns       -15.1 ns
shift      met          met          0               0
=========  ===========  ===========  ==============  ==============

The 73 failing endpoints fall in three groups, all in the RTL:

=============================================  ==============================  =========  =========
From                                           To                              Endpoints  Worst
=============================================  ==============================  =========  =========
``ingress.header_stage.data_out_reg`` (C0)     ``address_decoder.decode_reg``  8          -349.4 ps
``egress.insert_stage.data_out_reg``           ``address_decoder.decode_reg``  61         -243.1 ps
``response_path.read_pointer_reg``             ``response_path.local_ready``   1          -170.8 ps
``address_decoder.decode_reg``                 ownership check (C2)            1          -35.9 ps
=============================================  ==============================  =========  =========

The decode path runs 31 cells deep in 1,190 ps: sixteen 24-bit range compares, the lowest-match select, the
device address sum and the granule index shift all fall in C1. It has to be split in the RTL, for example
by registering the sixteen match bits and the offsets in C1 and selecting in C2.

After repair the placement holds 81,468 cells (14,802 of them buffers, 10.1% SLVT) at 56.2% utilization.
``check_floorplan`` passes every rule but utilization, since the outline was sized from the first synthesis
and the RTL has grown by a fifth since. At this size 52% needs about 302 x 121 um once hold buffers and the
clock tree are in, and the outline is frozen only with the RTL. Hold was met at every port and register with
ideal clocks. Congestion at global placement ended at a weighted 0.99. No global route, clock tree or IR
analysis was run here.

Third run
---------

The outline was resized for the grown RTL to 303.0 x 121.2 um (52% once about 700 um2 of hold buffers and
clock tree come in), and the RTL had split the C1 decode by then. Synthesis gave 73,457 cells with 15,690
flops. Placement holds 77,748 cells and 5,321 taps at 48.8% utilization, 8.6% of them SLVT, and
``check_floorplan`` passes. The CI flow (synthesis to global placement and its checks) took 14 min 50 s on
8 threads of a loaded machine.

=========  ===========  ===========  =============  =============
Mode       WNS before   WNS after    TNS before     TNS after
=========  ===========  ===========  =============  =============
func       -349.4 ps    -102.4 ps    -15.1 ns       -2.5 ns
capture    -349.4 ps    -102.4 ps    -15.1 ns       -2.5 ns
mbist      -349.4 ps    -102.4 ps    -15.1 ns       -2.5 ns
shift      met          met          0              0
=========  ===========  ===========  =============  =============

All 34 failing endpoints now run from ``ingress.header_stage.data_out_reg`` (C0) to
``address_decoder.granule_reg`` and ``granule_copies_reg``: the granule index still takes the window offset,
its shift by the granule size and the sum with the granule base in C1, 25 cells and 868 ps deep.

Fourth run
----------

With the granule index computed from four registered copies of each window (c17ffc0), synthesis gave 74,527
cells with 15,882 flops and 379 clock gates. Placement holds 79,970 cells (10,869 buffers, 7.2% SLVT) and
5,321 taps at 48.9% utilization, and ``check_floorplan`` passes. Placed timing is within 5% of the period in
every mode::

    func     setup WNS    -18.6 ps  TNS      -84.1 ps  hold WNS      0.0 ps  violations 10
    shift    setup WNS      0.0 ps  TNS        0.0 ps  hold WNS      0.0 ps  violations 0
    capture  setup WNS    -18.6 ps  TNS      -84.1 ps  hold WNS      0.0 ps  violations 10
    mbist    setup WNS    -18.6 ps  TNS      -84.1 ps  hold WNS      0.0 ps  violations 10

The ten endpoints are ``address_decoder.granule_reg`` and ``granule_copies_reg``, from
``inserted_windows_reg`` (-18.6 ps) and ``request_windows_reg`` (-2.7 ps). Global placement ended at a
weighted congestion of 1.11, above the routability target of 1.01, which a global route must confirm
before the clock tree. Two runs of this flow on the same RTL gave identical databases.

Granule sum split at the shift
------------------------------

At commit 427619d the same C1 path came out 30 ps worse than at c17ffc0 on a new placement of almost the
same netlist, which shows how close it ran to the edge::

    func     setup WNS    -48.9 ps  TNS     -292.0 ps  hold WNS      0.0 ps  violations 16
    -48.9     4 address_decoder.request_windows_reg -> address_decoder.granule_copies_reg

Each decoder formed its granule as bits size + 7 to size of the 24-bit sum of the window and the granule
bias, so a full carry chain came before the variable shift. Commit 687c59c shifts the window and the bias
first and adds only their 8-bit tops, with the carry out of the low bits taken from a compare of the
window's low bits against the bias's inverted low bits. A Yosys SAT miter proved the two forms equal for
every window, bias and size, and all twelve bench runs pass. The next placement met every mode:

=========  ===========  ===========
Mode       WNS before   WNS after
=========  ===========  ===========
func       -48.9 ps     met (+1.9 ps worst)
capture    -48.9 ps     met
mbist      -48.9 ps     met
shift      met          met
=========  ===========  ===========

That placement holds 82,956 cells with its taps at 48.6% utilization, with 9.5% SLVT cells, and passes the
floorplan rules (``make check-floorplan``). The picture ``place_layout.png`` and ``place_timing.txt`` come
from it.

Frozen outline (run place_7)
----------------------------

The RTL of commit 687c59c was synthesized again with its ports kept as buses, to the same 74,015 cells,
and placed on the frozen outline of 313.038 x 125.010 um. The two worst endpoints meet the period to
within 0.1 ps at the slow corner::

    func     setup WNS     -0.0 ps  TNS       -0.0 ps  hold WNS      0.0 ps  violations 2
    address_decoder.granule_copies_reg[28]/D (SDFHx1_ASAP7_75t_L)  823.0  823.1    0.0 (VIOLATED)

The placement holds 83,439 cells with its taps at 45.7% utilization and passes the floorplan rules, which
hold a placement without its clock tree to 46%. ``place_timing.txt`` and ``place_layout.png`` now come
from this run. The picture shows the east end of the core and the corners beside the SRAM row nearly
empty, with the logic packed toward the port pins along the south edge.

Registered enables (run place_8)
--------------------------------

The RTL of commit 61c758f (registered gate enables, the granule sum in C2 and the registered zero choice
of the ``ltx_`` data) synthesizes to 68,807 cells and meets every mode on the frozen outline with ideal
clocks:

.. code-block:: text

    func     setup WNS      0.0 ps  TNS        0.0 ps  hold WNS      0.0 ps  violations 0
    shift    setup WNS      0.0 ps  TNS        0.0 ps  hold WNS      0.0 ps  violations 0
    capture  setup WNS      0.0 ps  TNS        0.0 ps  hold WNS      0.0 ps  violations 0
    mbist    setup WNS      0.0 ps  TNS        0.0 ps  hold WNS      0.0 ps  violations 0

It holds 77,058 cells with its taps at 44.5% utilization and passes the floorplan rules. Sign-off's early
run on its global placement passes sdc, constrained, exceptions and placement. ``place_timing.txt`` comes
from this run; the picture is still that of run place_7.
