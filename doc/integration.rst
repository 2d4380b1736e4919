Greywacke-PSP integration notes
===============================

Greywacke-PSP (``greywacke_psp``) is one port of the memory-pooling switch. It is placed 16 times,
once for each host, with its south edge against the host's link layer and, across the channel, the
crossbar. It is delivered as one hard macro in ASAP7, signed off flat at 1.125 GHz at the SS corner
(0.63 V, 100 C) with hold also at FF.

Pins and edges
--------------

============ ===================================================================================
Edge         Pins
============ ===================================================================================
south        every wide bus and ``bis_``, ``bir_``, ``lrx_wb_ready``, ``ltx_up``, ``xrq_up``:
             2,517 pins on M5 and M7 alternately, 0.192 um apart on each layer
west         ``core_clk``, ``core_rst_n``, ``tck``, ``tms``, ``tdi``, ``tdo``, ``tdo_en``,
             ``scan_in[31:0]``, ``scan_out[31:0]``, ``scan_en``, ``test_mode``
north, east  none
============ ===================================================================================

The south edge follows the neighbours' order. The west half carries the link layer, receive and
transmit byte-interleaved with byte 0 at the west corner, then the link header and handshake pins,
then ``bis_`` and ``bir_`` at the centre. The east half carries the crossbar, request and response
byte-interleaved and mirrored, with byte 0 at the east corner. The pin order view gives every pin's
position. The RTL is frozen, and with it the pin order and the outline: a core of 313.038 x 125.010 um
inside a die of 315.198 x 127.170 um.

The block routes signals on M1 to M7. M8 and M9 carry power only and are fed from the chip's 50 um
bump array over the block, so keep chip signal routing off the block and bring the bumps down onto
its M9 straps.

Clocks and reset
----------------

.. list-table::
   :header-rows: 1
   :widths: 20 55 25

   * - Pin
     - Requirement
     - Budget at the pin
   * - ``core_clk``
     - 888.8 ps in function, 10 ns in shift with the clock high for the first 4 ns
     - not applicable
   * - ``tck``
     - 20 ns, asynchronous to ``core_clk``
     - not applicable
   * - ``core_rst_n``
     - asynchronous, active low, at least 4 ``core_clk`` cycles low
     - none, synchronized inside
   * - link-layer buses
     - input and output delay
     - 355 ps
   * - crossbar buses
     - input and output delay
     - 445 ps
   * - TAP pins
     - input and output delay
     - 10 ns
   * - scan pins
     - input and output delay in shift
     - 5 ns

Setup uncertainty is 25 ps and hold uncertainty 8 ps. The port registers sit at their pins, with
clock arrivals within 30 ps of their mean. The Liberty view gives the clock insertion delay to them,
which the chip's clock tree balances against the neighbours' port registers.

A core reset resets the port, tells both neighbours through ``ltx_up`` and ``xrq_up``, and clears
the decoders and the ownership table. Its effects, and when the first request is accepted, are given
in the Greywacke-PSP interface, section Resets. The TAP has no TRST. The chip must hold ``tms`` high
for at least five ``tck`` cycles after power-up, before or during the first core reset, or the MBIST
control is unknown.

Neighbours' obligations
-----------------------

Link layer:

* Send nothing on ``lrx_`` and ``bir_`` while ``ltx_up`` is low, and reload the credit counts when
  it rises (the block holds 8 ``ltx_`` and 8 ``bis_`` credits). Drop everything in flight when it
  falls.
* Return one credit a cycle on ``ltx_credit`` and ``bis_credit`` as the receive buffers free, and
  never more than the block has sent.
* Pass write-backs. While a request waits for ``lrx_ready``, present any pending MemWr or BIConflict
  ahead of it and send it under ``lrx_wb_ready``. The block can hold ``lrx_ready`` low until a
  back-invalidate completes, and the host completes it only after its write-back or BIConflict has
  been answered, so a link layer that does not pass them can hang the port.

Crossbar:

* Send nothing on ``xrs_`` while ``xrq_up`` is low, and reload the counts when it rises (the block
  holds 16 ``xrq_`` credits and the crossbar 4 ``xrs_`` credits). Drop everything in flight when it
  falls.
* Return the responses to this port's requests in the order in which the requests left on ``xrq_``.
  Fabric-manager packets may come in between. The block's BIConflictAck ordering relies on this, so
  a crossbar that reorders them can break coherence between the host and the tracker.
* Treat a request with opcode 4'hF as a fabric-manager acknowledgement, expect no response for it,
  and route it to the fabric manager with its tag.

Fabric manager:

* Keep one packet outstanding per port. Send the next only after the acknowledgement of the last
  has arrived. A packet sent earlier is discarded and never acknowledged.
* After ``xrq_up`` rises, program every decoder and owner again, since a core reset clears them, and
  resend any packet that was outstanding when ``xrq_up`` fell.
* Expect an ownership change to take as long as the old owner takes to answer its snoops.

MBIST is destructive to the tracker, so start it only while the host holds no line from this port.

TAP in the chip's chain
-----------------------

The block's TAP is one device in the chip's IEEE 1149.1 chain, sharing ``tck`` and ``tms`` and
connected in series through ``tdi`` and ``tdo``. Its instruction register is 4 bits and captures
4'b0101, and BYPASS is 1 bit. The IDCODE is 32'h1C05_00A3. ``tdo`` leaves a rising-edge register, so
the chip's TDO pad stage (or the next device's input) must retime it on the falling edge of ``tck``
to give the standard timing at the package pin. ``tdo_en`` is high in Shift-IR and Shift-DR and
drives the pad enable. The instructions and registers are given in the Greywacke-PSP interface,
section TAP.

Scan
----

The block has 32 scan chains of about 397 flip-flops each (an estimate), equal within 1%, each with
its own ``scan_in`` and ``scan_out`` pin. ``test_mode`` high selects scan test, and ``scan_en`` high
shifts. In ``shift`` and ``capture`` the TAP registers run from ``core_clk``, so every flip-flop is
on a chain. Each scan-out has a lockup latch that opens when the shift clock falls, so the tester
must keep the 10 ns shift clock high for the first 4 ns only. Strobe ``scan_out`` in shift only: in
the other modes the block times each scan-out for 100 ps of wire to the test controller, half a cycle
after its latch opens. In ``test_mode`` the core reset
follows ``core_rst_n`` directly. The chain definition view lists every chain in order.

Hand-off views
--------------

``make views`` writes the views into ``build/greywacke_psp/views/``. They are produced by the flow
once it reaches GDS, and the directory is empty until then.

=================== ======================================= =====================================
View                File                                    Contents
=================== ======================================= =====================================
GDS                 ``greywacke_psp.gds``                   layout of the block
LEF                 ``greywacke_psp.lef``                   outline, pins, routing blockage on
                                                            M1 to M7, supply pins
Liberty             ``greywacke_psp_ss.lib``,               port timing at the SS and FF corners
                    ``greywacke_psp_ff.lib``
netlist             ``greywacke_psp.v``                     final netlist with the scan chains,
                                                            without filler cells
SPEF                ``greywacke_psp.spef``                  extracted parasitics
SDC                 ``greywacke_psp_func.sdc``,             constraints by mode
                    ``greywacke_psp_shift.sdc``,
                    ``greywacke_psp_capture.sdc``,
                    ``greywacke_psp_mbist.sdc``
pin order           ``greywacke_psp_pins.csv``              every pin with edge, layer and offset
chain definition    ``greywacke_psp_chains.csv``            every chain in shift order with its
                                                            lockup latches
MBIST and TAP       ``greywacke_psp_mbist_tap.txt``         IR length and codes, IDCODE, register
                                                            layouts, macro order of the masks
=================== ======================================= =====================================
