Greywacke-PSP integration notes
===============================

Greywacke-PSP (``greywacke_psp``) is one port of the memory-pooling switch. You place it 16 times,
once for each host, with its south edge against the host's link layer and, across the channel, the
crossbar. It is delivered as one hard macro in ASAP7 for 1.125 GHz at the SS corner (0.63 V, 100 C),
with hold also timed at FF.

These notes describe release 1.2.1. It is release 1.2, whose BIConflictAck fence lets the crossbar
return responses in any order, with five repairs:

* The release check also marks the queue position at each decoder write, so a queued request is
  poisoned after any number of writes to its decoder.
* Admission lets 64 requests wait in the queue, at most 8 of them partial writes.
* After a core reset the core takes an MBIST start only once the TAP has been in Test-Logic-Reset
  since the core reset ended.
* A core reset keeps the MBIST fail mask and first failing address.
* The setup and hold checks of the SRAMs take the 10% derate.

Release 1.2.1 is commit 6813e02, signed off by run signoff_16. That run took the stages of run
signoff_15, built in a fresh clone with an empty build folder, up to the timing ECO, and added a clock
ECO and a hold ECO. It then ran ``make signoff`` and ``make handoff``, ended SIGNOFF PASS, and wrote
the 16 hand-off views, each read back. Setup meets by 13.8 ps at SS and hold by 5.6 ps at FF
(estimates, since the SRAM views are typical only). The clock slew and the skew at the port registers
meet in every mode, the port registers within 28.6 ps of their mean at SS, and no pin exceeds the slew
limit. Run signoff_15 without the two ECOs failed at 46.3 ps on the header slots of the crossbar
response buffer. These are the views to integrate.

Release 1.2 (commit 3f02dbc, run signoff_14) lacks the repairs. Its views are superseded by release
1.2.1's. Section Open items at the end lists what you must still allow for.

Every figure in these notes names the run that produced it. Many come from run signoff_10 of release
1.1 and were not measured again for release 1.2. Where run signoff_14 of release 1.2 gave a figure,
the notes name it. The ports, the pin order and the outline are frozen and will not change.

Instantiation
-------------

The macro has no parameters. Its tracker is built with 8 ways, and its supply pins are ``VDD`` and
``VSS``. Connect every port. The scan ports are part of the netlist and the layout, while the RTL
ties ``scan_out`` low and leaves ``scan_in`` unread, so use the netlist wherever you simulate scan.

.. code-block:: systemverilog

   greywacke_psp port_3 (
       .core_clk     (core_clk),
       .core_rst_n   (port_3_rst_n),
       .lrx_valid    (link_3_lrx_valid),    .lrx_ready (link_3_lrx_ready),
       .lrx_wb_ready (link_3_lrx_wb_ready), .lrx_hdr   (link_3_lrx_hdr),   .lrx_data (link_3_lrx_data),
       .ltx_valid    (link_3_ltx_valid),    .ltx_hdr   (link_3_ltx_hdr),   .ltx_data (link_3_ltx_data),
       .ltx_credit   (link_3_ltx_credit),   .ltx_up    (link_3_ltx_up),
       .bis_valid    (link_3_bis_valid),    .bis_hdr   (link_3_bis_hdr),   .bis_credit (link_3_bis_credit),
       .bir_valid    (link_3_bir_valid),    .bir_ready (link_3_bir_ready), .bir_hdr  (link_3_bir_hdr),
       .xrq_valid    (xbar_3_xrq_valid),    .xrq_hdr   (xbar_3_xrq_hdr),   .xrq_data (xbar_3_xrq_data),
       .xrq_credit   (xbar_3_xrq_credit),   .xrq_up    (xbar_3_xrq_up),
       .xrs_valid    (xbar_3_xrs_valid),    .xrs_hdr   (xbar_3_xrs_hdr),   .xrs_data (xbar_3_xrs_data),
       .xrs_credit   (xbar_3_xrs_credit),
       .tck          (tck),  .tms (tms),  .tdi (tap_chain[3]),  .tdo (tap_chain[4]),  .tdo_en (port_3_tdo_en),
       .scan_in      (port_3_scan_in),      .scan_out  (port_3_scan_out),
       .scan_en      (scan_en),             .test_mode (test_mode)
   );

The ports, header fields, credit counts and every outcome at the ports are given in the Greywacke-PSP
interface. These notes cover what the chip around the block must provide.

Pins and edges
--------------

===========  ====================================================================================
Edge         Pins
===========  ====================================================================================
south        every bus of ``lrx_``, ``ltx_``, ``bis_``, ``bir_``, ``xrq_`` and ``xrs_``, with
             ``lrx_wb_ready``, ``ltx_up`` and ``xrq_up``: 2,517 pins on M5 and M7 alternately,
             0.096 um apart along the edge and 0.192 um apart on each layer
west         ``core_clk``, ``core_rst_n``, ``tck``, ``tms``, ``tdi``, ``tdo``, ``tdo_en``,
             ``scan_in[31:0]``, ``scan_out[31:0]``, ``scan_en``, ``test_mode``: 73 pins on M4 and
             M6 alternately, spread evenly over the edge
north, east  none
===========  ====================================================================================

The south edge follows the neighbours' order. The west half carries the link layer, receive and
transmit byte-interleaved with byte 0 at the west corner, then the link header and handshake pins,
then ``bis_`` and ``bir_``. The east half carries the crossbar, request and response
byte-interleaved and mirrored, with byte 0 at the east corner. The floorplan script starts each field
about 1.7 um from its corner of the die, so the 1,292 link pins end at about x = 125.6 um and the
1,225 crossbar pins start at about x = 196.0 um, with no pin in between. The pin order view gives
every pin's edge, layer, slot and offset from its corner.

The outline is frozen with the pin order. Its core is 313.038 x 125.010 um, inside a die of
315.198 x 127.170 um. The block routes signals on M1 to M7, and M8 and M9 carry its power
grid, so route no chip wiring over the block on any layer.

Clocks and reset
----------------

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Pin
     - What you provide
     - Note
   * - ``core_clk``
     - 888.8 ps in function, capture and MBIST. 10 ns in shift, high for the first 4 ns.
     - setup uncertainty 25 ps, hold 8 ps
   * - ``tck``
     - 20 ns, asynchronous to ``core_clk``
     - TAP only, unused in shift and capture
   * - ``core_rst_n``
     - asynchronous, active low, at least 4 ``core_clk`` cycles low
     - synchronized inside in function

Port budgets count from the mean clock arrival at the block's registers. In run signoff_10 that mean
``core_clk`` arrival was 345 ps at SS, 265 ps at TT and 222 ps at FF (sign-off's clocks check), and
the Liberty views carry the block's own insertion. Balance the chip's clock tree so that the
neighbours' port registers are clocked at that mean arrival, since the budgets below hold only then.

A core reset resets the port, lowers ``ltx_up`` and ``xrq_up`` to both neighbours, and clears the
decoders, the ownership table and the tracker. The ports rise again 128 to 132 cycles after
``core_rst_n`` is sampled high, and the first request is accepted in that cycle. The Greywacke-PSP
interface, section Resets, gives what each reset does to every register and port.

The TAP has no TRST, and its state is unknown until you hold ``tms`` high for at least five ``tck``
cycles. After a core reset the core takes an MBIST start only once the TAP has been in
Test-Logic-Reset since the core reset ended. A TAP still in Test-Logic-Reset when the core reset
ends counts, and a TAP reset that ends earlier does not. A TAP state left from power-up therefore
never starts MBIST or clears the tracker. For MBIST, apply the core reset, then the TAP reset, and
then load MBIST_CTRL.

Port budgets
------------

The budget is the input or output delay that the neighbour takes from the period, counted from the
mean clock arrival above. Each input is timed as driven by a ``BUFx4`` port buffer, and each output
into the load in the table, so keep the neighbour's driver at least that strong and its load at most
that large.

.. list-table::
   :header-rows: 1
   :widths: 30 22 22 26

   * - Ports
     - ``func``, ``capture``, ``mbist``
     - ``shift``
     - Load on outputs
   * - ``lrx_``, ``ltx_``, ``bis_``, ``bir_``
     - 355 ps
     - 5 ns
     - 2 fF
   * - ``xrq_``, ``xrs_``
     - 445 ps
     - 5 ns
     - 6 fF
   * - ``tms``, ``tdi``, ``tdo``, ``tdo_en``
     - 10 ns in ``func`` and ``mbist``, 444 ps in ``capture``
     - 444 ps
     - 4 fF
   * - ``scan_in``
     - 444 ps in ``capture``
     - 5 ns
     - not applicable
   * - ``scan_out``
     - 100 ps, not strobed
     - 5 ns
     - 4 fF
   * - ``scan_en``
     - held low
     - 5 ns
     - not applicable
   * - ``core_rst_n``
     - none, synchronized in ``func`` and ``mbist``, held high in ``capture``
     - 5 ns, bypasses its synchronizer
     - not applicable

The minimum delay is zero on every port, so the neighbour's launch must not change a signal before
the clock edge. In ``shift`` the tester drives and strobes every functional pin at half the period,
as it does the scan ports. In ``capture`` the TAP registers run on ``core_clk`` and their pins are
timed at half the core period.

In run signoff_10 every input and output met its budget in every mode and corner. Hold from
``lrx_hdr`` into the ingress header register has the least margin, 3.3 ps at FF (``lrx_hdr[152]``),
so the link layer must not launch ``lrx_hdr`` before the clock edge. The port registers were clocked
within 25.8 ps of their mean at SS (29.5 ps in ``capture``), 20.7 ps at TT and 18.6 ps at FF, against
sign-off's limit of 44.4 ps.

If you time the chip with the block's Liberty models rather than flat, read the late model for max
delays and the early model for min delays, as section Liberty models below describes.

Latency and ordering
--------------------

Without contention for credits, the issue slot or ``ltx_``, transfers leave the block at these
latencies (Greywacke-PSP interface, section Latency):

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Transfer
     - Leaves
     - Register to register
   * - request that goes straight to the crossbar
     - on ``xrq_`` in the sixth cycle after its ``lrx_`` transfer
     - 5
   * - crossbar response
     - on ``ltx_`` in the third cycle after its ``xrs_`` transfer
     - 2
   * - local response (poisoned request, BIConflictAck)
     - on ``ltx_`` in the seventh cycle after its ``lrx_`` transfer
     - 6

These are the earliest cycles, so a neighbour may rely on them as a minimum but never as a fixed
latency. A response waits longer while the block holds no ``ltx_`` credit, and a crossbar and a
local response that are ready together take turns. A BIConflictAck also waits for its fence
(section BIConflictAck fence). Crossbar responses leave on ``ltx_`` in the order in which they
arrived on ``xrs_``, and local responses share ``ltx_`` with them. Apart from the BIConflictAck
fence, the order between crossbar and local responses is free, and so is the order of BISnps on
``bis_``.

The hand-off netlist of run signoff_10 holds the response stage, so a chip simulation with it shows
these latencies.

Neighbours' obligations
-----------------------

Link layer:

* Send nothing on ``lrx_`` and ``bir_`` while ``ltx_up`` is low, and reload the credit counts when
  it rises (the block then holds 8 ``ltx_`` and 8 ``bis_`` credits). Drop everything in flight when
  it falls.
* Return one credit a cycle on ``ltx_credit`` and ``bis_credit`` as your receive buffers free, and
  never more than the block has sent. The block sends no credit pulses to grant the initial counts.
* Return each ``ltx_`` credit no later than the fifth cycle after the cycle in which you took the
  transfer, if ``ltx_`` is to carry one response a cycle. With the response stage, a credit returned
  d cycles after the transfer is used again 3 + d cycles after it was taken, and the 8 credits cover
  d up to 5 (specification, section Response path). A later return only slows ``ltx_``.
* Pass write-backs. While a request waits for ``lrx_ready``, present any pending MemWr or BIConflict
  ahead of it and send it under ``lrx_wb_ready``. The block can hold ``lrx_ready`` low until a
  back-invalidate completes, and the host completes it only after its write-back or BIConflict has
  been answered, so a link layer that does not pass them can hang the port.

Crossbar:

* Send nothing on ``xrs_`` while ``xrq_up`` is low, and reload the counts when it rises (the block
  then holds 16 ``xrq_`` credits and the crossbar 4 ``xrs_`` credits). Drop everything in flight
  when it falls. ``xrs_`` has no ready, so a send without a credit is a protocol error.
* Return one ``xrq_credit`` a cycle as your buffers free, and never more than the block has sent.
  The block returns an ``xrs_credit`` in each cycle in which a slot of its four-slot receive buffer
  frees.
* Send exactly one response for each request, in any order, and none for a request from before
  ``xrq_up`` last fell. Fabric-manager packets may come at any point between the responses. You
  need no reorder buffer for the port.
* Treat a request with opcode 4'hF as a fabric-manager acknowledgement, expect no response for it,
  and route it to the fabric manager with its tag.

Release 1.1 also asks you to return the responses in request order, and release 1.2 drops that
obligation (section BIConflictAck fence). If you still integrate release 1.1's views, the order
obligation stands for them.

Fabric manager:

* Keep one packet outstanding per port. Send the next only after you have received the
  acknowledgement of the last. Packets leave the port's receive buffer in arrival order, behind the
  responses ahead of them, so a packet waits while those responses wait for ``ltx_`` credits. A
  packet sent early is judged when it leaves the buffer. It is discarded (its credit is returned, it
  changes nothing and it is not acknowledged) if the previous acknowledgement has not yet left C4,
  and executed otherwise.
* Before a decoder write moves, shrinks or invalidates a window in which a host may hold lines,
  reassign each granule of the window with an ownership write, so that the walk snoops those lines.
  A decoder write snoops nothing.
* After ``xrq_up`` rises, program every decoder and owner again, since a core reset clears them, and
  resend any packet that was outstanding when ``xrq_up`` fell.
* Expect an ownership write to a granule with an owner to walk all 128 tracker sets. Measured on the
  RTL, the walk took 529 cycles with an empty tracker and about 4 cycles more for each valid way
  (4,625 with all 1,024 ways valid). The old owner's snoop answers and any unrelated back-invalidate
  entries live at the walk's end come on top.

Host:

* Drop every line held from this port when ``ltx_up`` falls, since the tracker is cleared.
* Start MBIST only while the host holds no line from this port, since MBIST overwrites the tracker.

The host's tags need not be unique among its outstanding requests.

BIConflictAck fence
-------------------

A BIConflictAck leaves once every crossbar request that the port issued before the BIConflict
reached C4 has had its response sent on ``ltx_``, whatever order the crossbar returned them in
(Greywacke-PSP specification, section BIConflictAck fence). A request that is on ``xrq_`` in the
cycle before the BIConflictAck is on ``ltx_`` can still be outstanding then, since it passed C4 as
the acknowledgement was made ready. From the sixth cycle after the BIConflict transfers until the
cycle before its acknowledgement leaves, the block holds ``lrx_ready`` and ``lrx_wb_ready`` low and
issues no new crossbar request. ``bir_ready``, ``xrs_`` and ``ltx_`` keep running, so the host can
answer snoops and the responses drain. A core reset drops a waiting acknowledgement with everything
else in flight.

==============================================  ==================================================
What you see                                    When
==============================================  ==================================================
BIConflictAck at the local-response latency,    no crossbar request outstanding at the BIConflict
both readies low for one cycle (the sixth
after the BIConflict transfers)
``lrx_ready`` low for one round trip            requests outstanding: until the slowest of them is
                                                answered, plus about 5 cycles
``lrx_ready`` low until responses come back     1,000 crossbar requests outstanding
==============================================  ==================================================

The hold costs throughput only when the host sends BIConflict. In the bench run ``test=scatter``
the crossbar answers from 16 devices with latencies from 24 to about 306 cycles, out of order, and
the host sends one BIConflict in about 180 requests. There the port made 0.403 request decisions a
cycle, 18.8 GB/s of reads and 7.3 GB/s of writes, with 44 BIConflicts and 6,755 responses out of
order (runs signoff_12 to signoff_14). Without BIConflicts the port keeps one decision a cycle and
72 GB/s each way.

Power and the bump array
------------------------

The block is fed only from the chip's 50 um bump array above it. Its grid has M1 and M2 rails, M5
and M6 straps at a 5.4 um pitch, M7 straps that join M6 to M8, and M8 and M9 straps 1.6 um wide at a
5.2 um pitch. The bumps sit in 6 columns and 3 rows centred on the die, with VDD at the south-west
site (32.599, 13.585 um) and VDD and VSS alternating in a checkerboard, so 9 bumps feed each net. A
16 um pad feeds its net where an M9 strap crosses an M8 strap beneath it. Place the chip's bumps on
exactly these sites, because sign-off solved the grid with its feed points there.

In run signoff_10 the block drew 78.8 mW at TT on the full-rate write workload, 12.7 mW of it in the
clock tree. That is about 113 mA from the 0.7 V supply. The twelve SRAMs count exactly their stated
powers, 36 mW in all (specification, section Memories), so the power and the IR drop below are
estimates.

The specification gives the block the whole static IR-drop budget of the chip, 3% per rail at
1.25 times the power of full-rate write traffic, or 2.4% at the workload's power, since static drop
is linear in current. Sign-off fed the block's grid at ideal points under the bump sites, so its
figure is the drop inside the block alone. Run signoff_10 gives the drop on the worse of the two
rails, so the figures below bound both:

==============================================  =================
Figure (run signoff_10)                         Worse rail
==============================================  =================
Block drop at the workload (78.8 mW)            1.85%, 12.9 mV
Block drop at 1.25 times that power             2.31%
Left of 3% for the levels above the block       0.69%, 4.8 mV
==============================================  =================

The block therefore uses at most 2.31% of the 3% on either rail. In a hierarchy the drops of the
levels add, so the drop from the supply through the package, the bumps and any chip grid to the
block's M9 straps comes on top of the block's own. If the chip holds the whole path to 3%, that
leaves its bumps and package at least 0.69% (4.8 mV) on each rail. How the 3% is split between the
levels is the chip's decision. If it gives the block less than the figures above, the block's grid
must be strengthened, first its M5 and M6 straps, which take about half of its drop (run record IR
drop by grid level, run signoff_1).

At 1.25 times the workload the block draws about 141 mA, or about 16 mA a bump on average, so the
path from the supply to each bump may have about 0.3 ohm on either rail. These are averages, since
the bumps do not share the current equally. Nearly all of the block's drop is taken below M7 (same
run record), so a wider M8 and M9 would gain little. Dynamic drop was not analysed.

Test
----

Modes
~~~~~

=========== ============ =========== ============= =========== ======================================
Mode        ``core_clk`` ``tck``     ``test_mode`` ``scan_en`` Use
=========== ============ =========== ============= =========== ======================================
``func``    888.8 ps     20 ns       0             0           normal operation
``shift``   10 ns        not used    1             1           load and unload the chains
``capture`` 888.8 ps     not used    1             0           at-speed capture pulses
``mbist``   888.8 ps     20 ns       0             0           MBIST, run and read through the TAP
=========== ============ =========== ============= =========== ======================================

Hold ``test_mode`` and ``scan_en`` low in function. With ``test_mode`` high, a test clock mux puts
the TAP registers on ``core_clk``, so every flip-flop shifts from one pin, and the core reset follows
``core_rst_n`` without its synchronizer, so the tester drives it like a scan input in shift.

Shift and capture
~~~~~~~~~~~~~~~~~

Shift at 100 MHz on ``core_clk``, with the clock high for the first 4 ns of each 10 ns cycle. Each
scan-out passes a lockup latch that opens when the shift clock falls, and with the clock high for
4 ns the scan-out still meets the 5 ns output budget. A 50% duty cycle would fail every scan-out by
about 80 ps (design review row R9). Raise ``scan_en`` for the whole load and unload, and strobe
``scan_out`` only in shift.

For at-speed capture, lower ``scan_en`` with ``test_mode`` still high and give the launch and
capture pulses at 888.8 ps. Hold ``core_rst_n`` high from the last shift cycle through launch and
capture, and change it only in shift. The capture constraints hold it high, so its paths are timed
in shift only. ``tck`` is not used, since the TAP registers take ``core_clk``. Capture is timed with
the functional constraints, and in run signoff_10 it met setup by 21.7 ps at SS.

In run signoff_10 shift met setup with 816.7 ps to spare at SS and met hold at every corner, by 3.3 ps
at FF (sign-off's timing with extracted parasitics).

Chains
~~~~~~

The block has 32 chains, each between its own ``scan_in`` and ``scan_out`` pin. They were stitched
in placement order after global placement, run east from the west edge through one band of the die
and return. The chain definition view lists every cell of every chain from ``scan_in`` to
``scan_out``.

====================================  ================================================================
Item                                  Value
====================================  ================================================================
Flip-flops                            16,779 ``SDFHx1``, 524 or 525 a chain, lengths within 0.19%
Shift cycles for a full load          525
Lockup latches                        3,184 ``DLLx1``, 32 of them at the scan-outs
Longest hop                           37.0 um, against 40 um
Shift simulation through every chain  passes on the final netlist
====================================  ================================================================

The figures are those of run signoff_10 (``scripts/check_chains`` and ``scripts/check_scan_shift``),
with the chain definition that the scan stitch stage writes for this RTL, which is the committed one.
A lockup latch stands wherever a chain passes from one clock-gate branch to another or into the TCK
domain, and at every scan-out. Each latch is clocked by the branch of the flip-flop ahead of it, and
the scan-out latch by an early tap of ``core_clk``. The latches hold a bit for half a cycle and add
no shift cycle. ``SDFHx1`` drives only QN, so the chain definition marks every cell that holds the
complement of the bit shifted in at ``scan_in``. Your test patterns must follow those inversions.
Every register bank with an enable is clock gated, and the gate's SE pin is ``scan_en``, so every
gated flip-flop shifts.

MBIST through the TAP
~~~~~~~~~~~~~~~~~~~~~

The block's TAP is one device in the chip's IEEE 1149.1 chain. It shares ``tck`` and ``tms`` and is
connected in series through ``tdi`` and ``tdo``. Its instruction register is 4 bits and captures
4'b0101.

=============== ====== ======= ============================================================
Instruction     Code   Length  Contents
=============== ====== ======= ============================================================
IDCODE          4'h1   32      32'h1C05_00A3, selected after a TAP reset
MBIST_CTRL      4'h8   13      [0] start, [12:1] macro select mask
MBIST_STATUS    4'h9   20      [0] done, [12:1] fail mask, [19:13] first failing address
BYPASS          4'hF   1       captures 0, as does every code not listed
=============== ====== ======= ============================================================

``tdo`` leaves a rising-edge register, so the chip's TDO pad stage, or the next device's input, must
retime it on the falling edge of ``tck`` to give the standard timing at the package pin. ``tdo_en`` is
high in Shift-IR and Shift-DR and drives the pad enable. The mask bits are tracker ways 0 to 7 on
bits 0 to 7, the queue header memories on bits 8 and 9, and the queue data memories on bits 10
and 11.

To run MBIST:

#. Make sure that the host holds no line from this port.
#. Reset the TAP with five ``tck`` cycles with ``tms`` high, at any time after the last core reset
   began, unless you have done so since then. The core takes no start before that.
#. Load MBIST_CTRL (4'h8) with the select mask and the start bit set, for example 13'h1FFF for all
   twelve memories. The run starts on the rising edge of the start bit.
#. The block lowers ``lrx_ready`` a few ``core_clk`` cycles after the ``tck`` edge that leaves
   Update-DR (Greywacke-PSP interface, section MBIST) and finishes the requests and back-invalidates
   that it holds, with ``lrx_wb_ready`` and ``bir_ready`` keeping their conditions. Then it runs
   March C- on the selected memories in parallel at core speed and clears the tracker.
#. Load MBIST_STATUS (4'h9) and shift it until done (bit 0) reads 1. Read the fail mask and the first
   failing address in the same shift. They are valid only while done is 1. A core reset clears done
   but keeps them until the next start.
#. The port accepts requests again once the tracker clear has ended. Load MBIST_CTRL with the start
   bit clear, so that the next run can start on a new rising edge. After done, this has no effect
   on the result.

Lowering the start bit or resetting the TAP before done aborts the run, and the tracker is cleared
whenever the run had begun. A core reset stops a run, which does not restart until the TAP has been
reset again and the start bit rises again. In run signoff_10 all twelve memories ran clean through
the TAP on the final netlist (``scripts/check_mbist_tap``), and sign-off's bench on the RTL counted
1,435 core cycles from the start to the end of the tracker clear, against the limit of 20,000. The
Greywacke-PSP interface, sections TAP and MBIST, gives the abort rules in full.

Hand-off views
--------------

``make handoff`` builds the back end where it is out of date, writes the views below into
``build/greywacke_psp/handoff/`` from the final database, the views stage and the RTL, and reads
each view back once with an installed tool. A read-back that fails stops the make. In run signoff_10
it wrote the 16 views below and every read-back passed.

.. list-table::
   :header-rows: 1
   :widths: 14 20 36 30

   * - View
     - File
     - How it was read back
     - How you use it
   * - GDS
     - ``greywacke_psp.gds``
     - KLayout: one top cell, ``greywacke_psp``, with shapes on M1 to M9 and V1 to V8, an outline
       equal to the LEF's size, and as many cell instances as the DEF has components (743,047 in
       run signoff_6)
     - Merge it into the chip layout at stream-out, and run the chip's DRC and LVS over it.
   * - LEF
     - ``greywacke_psp.lef``
     - OpenROAD ``read_lef`` after the technology LEF: size equal to the die, every signal pin of the
       pin table on its layer, at its position and with its direction, ``VDD`` and ``VSS`` on M8 and
       M9, and blockage on M1 to M7 only
     - Place and route the chip around the abstract. It gives the outline, the pins with their layers,
       the supply pins and the blockage of the signal layers.
   * - Liberty, SS
     - ``greywacke_psp_ss_late.lib`` and ``greywacke_psp_ss_early.lib``
     - OpenSTA: every pin of the pin table is found in each model, and the pair is timed in a wrapper
       against the block at every port (section Liberty models)
     - Time the chip at the slow corner, the late model for max delays and the early model for min
       delays.
   * - Liberty, FF
     - ``greywacke_psp_ff_late.lib`` and ``greywacke_psp_ff_early.lib``
     - As for SS, at the fast corner
     - Time the chip at the fast corner in the same way.
   * - Netlist
     - ``greywacke_psp.v``
     - Yosys with the ASAP7 cells and the memories: every cell defined, no filler, 12 memories, as
       many port bits as the pin table has pins, and as many scan flip-flops and latches as the chains
       hold (16,779 flip-flops and 3,184 latches in run signoff_10). The read-back of run signoff_6
       counted 95,416 cells.
     - Simulate the chip with the real block, scan chains included, run chip LVS against the GDS, and
       generate test patterns.
   * - SPEF
     - ``greywacke_psp.spef``
     - OpenSTA, with the netlist, in the read-back of each SDC and in the Liberty comparison
     - Time the chip flat through the block's netlist instead of the Liberty model, with the block's
       extracted wires.
   * - SDC, ``func``
     - ``greywacke_psp_func.sdc``
     - OpenSTA on the netlist and the SPEF at SS: no warning on any line of the file, and setup and
       hold WNS and TNS equal to the flow's own timing of the mode
     - Check that your clocks, budgets and exceptions for the block agree with its own, and time the
       block in context, in normal operation.
   * - SDC, ``shift``
     - ``greywacke_psp_shift.sdc``
     - As for ``func``
     - As above, for scan shift at 10 ns.
   * - SDC, ``capture``
     - ``greywacke_psp_capture.sdc``
     - As for ``func``
     - As above, for at-speed capture.
   * - SDC, ``mbist``
     - ``greywacke_psp_mbist.sdc``
     - As for ``func``
     - As above, for MBIST with the select register set by case analysis.
   * - Pin order
     - ``greywacke_psp_pins.csv``
     - Written from the final database with each pin's direction, edge, corner, slot, layer, offset
       from its corner and centre, and checked against the frozen pin order (``flow/pin_order.csv``)
     - Place the neighbours' port registers and the channel wiring to the same byte order, and check
       the chip floorplan against each pin's edge, layer and offset.
   * - Chain definition
     - ``greywacke_psp_chains.csv`` and ``greywacke_psp_chain_summary.csv``
     - Each chain traced in the final database from its ``scan_in`` to its ``scan_out`` and checked
       cell by cell against the stitching's chain definition (``flow/scan_chains.csv``)
     - Build the chip's scan description and translate patterns, with each chain's order, lockup
       latches and inverted cells. The summary gives each chain's length and its inversion at
       ``scan_out``.
   * - MBIST and TAP description
     - ``greywacke_psp_mbist_tap.txt``
     - Generated from the RTL of the TAP, the MBIST controller and the memories, and checked against
       the Greywacke-PSP interface, sections TAP and MBIST
     - Add the block to the chip's TAP chain description and write the MBIST steps of the test
       program from its run sequence.
   * - Liberty comparison
     - ``liberty_comparison.rpt``
     - Written from OpenSTA sessions on the block, on the model that OpenSTA wrote and on each pair of
       handed-off models. ``make handoff`` fails if any figure of a handed-off model is optimistic by
       more than 1 ps.
     - Read it before you time the chip with the Liberty models.

``make -f flow/handoff.mk handoff-bad-inputs`` spoils one view for each generator and read-back and
shows that each fails with its own message. The read-backs leave some things unchecked. The GDS
read-back counts cells, layers and the outline and does not compare shapes with the DEF. The
constraints were read back at SS only. No chip-level route was tried against the abstract, whose
M1 to M7 blockage covers the whole outline, pin shapes included, so route to a few south-edge pins of
each layer early in your floorplan.

Liberty models
~~~~~~~~~~~~~~

Each corner has two models of the block, a late one and an early one. They hold the same setup and
hold checks at the inputs and differ in the clock to output. Read both into OpenSTA like this, and
derate the models' cells as the block's constraints derate its own, 5% early and late:

.. code-block:: tcl

   read_liberty -max greywacke_psp_ss_late.lib
   read_liberty -min greywacke_psp_ss_early.lib
   set_timing_derate -early -cell_delay 0.95
   set_timing_derate -late -cell_delay 1.05

OpenSTA's model writer leaves the derates out of the arcs and writes one clock-to-output table, taken
from the latest path. ``make handoff`` therefore times the block flat on its netlist and SPEF with the
derates and the port loads of its constraints, times the written model in a wrapper in the same way,
and shifts each port's arcs by the difference, plus 0.5 ps. The late model takes the late clock to
output and the early model the early one. ``scripts/margin_liberty.py`` generates both, and each file
says so in its first lines.

The comparison times every port at each edge of its data, 2,456 input setup and hold figures and
2,626 clock-to-output figures at each corner. Every port has the same set of paths in the block and
in the models. The table gives how far the models are optimistic against the block, so a negative
figure is pessimistic (``make handoff`` of run signoff_10). The written model's first column leaves
out ``core_rst_n``, whose setup it gave 291.5 ps short, since the block bounds that pin at one period
without the clock insertion. The handed-off models carry the bound.

==========================  ====================  ====================  ====================
Quantity                    Written model, SS     Handed-off, SS        Handed-off, FF
==========================  ====================  ====================  ====================
Input setup                 +31.1 ps              -0.49 ps              -0.49 ps
Input hold                  +27.4 ps              -0.50 ps              -0.49 ps
Clock to output, late       -3.1 ps               -0.49 ps              -0.49 ps
Clock to output, early      +36.7 ps              -0.49 ps              -0.49 ps
==========================  ====================  ====================  ====================

The handed-off models are pessimistic by 0.49 to 0.51 ps at every compared figure, so they need no
margin of your own. They are exact only at the conditions of the comparison: an ideal edge at each
input and at the clock pins, the port loads of the block's constraints (2 fF on the link ports, 6 fF
on the crossbar ports, 4 fF on the TAP and scan outputs) and the 5% derate. The setup and hold checks
are single values with no input-slew index, and the clock-to-output tables keep the written model's
dependence on load. If your drivers are slow or your loads differ much from these, time the block flat
with its netlist and SPEF.

The models are written in ``func``. ``scan_in`` and ``scan_en`` are held low there and have no arcs,
and the block has no path from them either. Time scan with the netlist and the ``shift`` constraints.

Open items
----------

The release run of 1.2.1 is signoff_16, given at the start of these notes. It and run signoff_14
(release 1.2, commit 3f02dbc) met setup, hold, clock slew, port-register skew and signal slew in every
mode and corner, so sign-off holds no open item for either release. These points still affect how you
integrate the block.

* Hold at FF meets by only 5.6 ps (run signoff_16), and by 3.3 ps on port inputs such as
  ``lrx_hdr[152]`` in run signoff_10. Drive the inputs no earlier than the budgets of section Port
  budgets allow.
* Release 1.1's BIConflictAck fence counts responses and does not look at their tags, so with its
  views the crossbar must return this port's responses in request order (design review row T1).
  Releases 1.2 and 1.2.1 remove that obligation, and both are signed off (runs signoff_14 and signoff_16).
