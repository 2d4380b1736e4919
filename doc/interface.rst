Greywacke-PSP interface
=======================

Greywacke-PSP (level ``greywacke_psp``) is one port of a CXL 3 memory-pooling switch. It takes
CXL.mem requests from one host link, maps each address to a pooled device, poisons every access to
a granule that the requesting host does not own, and sends the rest to the crossbar. It tracks which
hosts may hold each line and back-invalidates the holders before a line is evicted from its tracker
or changes owner. Responses from the crossbar go back to the host, and fabric-manager packets on the
crossbar response bus program the decoders and the ownership table.

This document gives what you can see at the ports and registers, with every number and rule that a
testbench needs. All signals are active high unless the name ends in ``_n``. Every functional port is
sampled and driven on the rising edge of ``core_clk``. The TAP pins use ``tck``.

Ports
-----

Link layer (abutting neighbour, south edge):

================ ===== ===== ==========================================================
Port             Dir   Width Use
================ ===== ===== ==========================================================
``lrx_valid``    in    1     request present
``lrx_ready``    out   1     any request may transfer (registered)
``lrx_wb_ready`` out   1     only MemWr and BIConflict may transfer (registered)
``lrx_hdr``      in    156   request header
``lrx_data``     in    512   write data of MemWr and MemWrPtl
``ltx_valid``    out   1     response present
``ltx_hdr``      out   32    response header
``ltx_data``     out   512   response data, valid when the header's data flag is 1
``ltx_credit``   in    1     returns one ``ltx_`` credit in each cycle it is high
``ltx_up``       out   1     port status to the link layer (registered)
``bis_valid``    out   1     BISnp present
``bis_hdr``      out   58    BISnp header
``bis_credit``   in    1     returns one ``bis_`` credit in each cycle it is high
``bir_valid``    in    1     BIRsp present
``bir_ready``    out   1     BIRsp may transfer (registered)
``bir_hdr``      in    12    BIRsp header
================ ===== ===== ==========================================================

Crossbar (across the channel, south edge):

================ ===== ===== ==========================================================
Port             Dir   Width Use
================ ===== ===== ==========================================================
``xrq_valid``    out   1     request present
``xrq_hdr``      out   160   crossbar request header
``xrq_data``     out   512   write data, or the data of a fabric-manager acknowledgement
``xrq_credit``   in    1     returns one ``xrq_`` credit in each cycle it is high
``xrq_up``       out   1     port status to the crossbar (registered)
``xrs_valid``    in    1     response or fabric-manager packet present
``xrs_hdr``      in    36    crossbar response header
``xrs_data``     in    512   response data, or the fabric-manager packet
``xrs_credit``   out   1     returns one ``xrs_`` credit in each cycle it is high (registered)
================ ===== ===== ==========================================================

Clock, reset, TAP and scan (west edge):

================ ===== ===== ==========================================================
Port             Dir   Width Use
================ ===== ===== ==========================================================
``core_clk``     in    1     888.8 ps in function, 10 ns in scan shift
``core_rst_n``   in    1     core reset, asynchronous at the pin, active low
``tck``          in    1     TAP clock, 20 ns, asynchronous to ``core_clk``
``tms``          in    1     TAP mode select
``tdi``          in    1     TAP data in
``tdo``          out   1     TAP data out, from a rising-edge register
``tdo_en``       out   1     ``tdo`` is driven (Shift-IR and Shift-DR)
``scan_in``      in    32    scan chain inputs
``scan_out``     out   32    scan chain outputs
``scan_en``      in    1     scan shift enable
``test_mode``    in    1     scan test (shift and capture)
================ ===== ===== ==========================================================

In functional operation ``test_mode`` and ``scan_en`` are held low. The RTL leaves ``scan_in``
unconnected and ties ``scan_out`` low, and the flow stitches the chains. The specification, section
Test, describes the scan modes.

Transfers
---------

Request link ``lrx_``
~~~~~~~~~~~~~~~~~~~~~

A request transfers in a cycle in which ``lrx_valid`` is high and either ``lrx_ready`` is high, or
``lrx_wb_ready`` is high and the presented opcode is MemWr (4'h9) or BIConflict (4'hC). The header
and its write data transfer together in that one cycle. Nothing else on ``lrx_`` is sampled.

The link layer does not have to hold a presented request until it transfers. In a cycle without a
transfer it may lower ``lrx_valid`` or present another header. In particular, while a request waits
for ``lrx_ready``, the link layer may put a MemWr (a write-back) or a BIConflict ahead of it and send
that under ``lrx_wb_ready``. It must do so when a write-back or BIConflict is pending, because the
block can hold ``lrx_ready`` low until a back-invalidate completes, and the host completes it only
after its write-back or BIConflict has been answered.

Both ready signals are registered and never depend on ``lrx_valid`` in the same cycle.
``lrx_wb_ready`` is high in every cycle in which ``lrx_ready`` is high. Their conditions are:

* ``lrx_wb_ready`` is high when the block holds a crossbar credit for every slot in stages C0 to C4
  and a local response slot for every slot in C0 to C3, each with the current transfer and one more
  (specification, section Admission, gives how each is counted).
* ``lrx_ready`` is high when the ``lrx_wb_ready`` condition holds, when the block holds a queue slot
  for every request in C0 to C3, the current transfer and one more (C0 counted by its valid bit, the
  current transfer by the registered ``lrx_ready``), so that 64 requests can wait in the queue, and
  when it holds one of its 8 byte-mask slots for every partial write in C0 to C2, the current
  transfer and one more. A MemWrPtl keeps its byte-mask slot while it waits in the queue, so at most
  8 partial writes can wait, and ``lrx_ready`` stays low while 7 or 8 of them wait. This misses the
  specification's target of a queue that holds 64 requests behind pending invalidates. Eight partial
  writes back to back fill the byte-mask slots, and when one request in three is a MemWrPtl,
  ``lrx_ready`` stays low with 20 requests waiting.
* Both are low during a core reset and the tracker clear after it, during an MBIST run and the
  tracker clear after it, and for single cycles that the block keeps free for its own work (queue
  drain, replay of a waiting request, a fabric-manager packet and the reassignment walk).
* Both are low from the sixth cycle after a BIConflict transfers until the cycle before its
  BIConflictAck is on ``ltx_``, and while 1,000 crossbar requests are outstanding (section Requests
  to a line with a live entry). They rise again without any action of the host. With nothing
  outstanding the BIConflict window is one cycle, so every BIConflict costs at least that cycle. A
  BIConflict and 12 MemWr behind it at full rate take 14 cycles on ``lrx_``.
* Between an MBIST start and the start of the run, ``lrx_ready`` is low and ``lrx_wb_ready``
  keeps its own condition (section MBIST).

Neither signal waits for a free back-invalidate entry. With crossbar and link credits returned at
full rate, nothing queued, no BIConflict and no fabric-manager packet in progress, ``lrx_ready`` is
high in every cycle, so the block takes one request a cycle.

Back-invalidate response link ``bir_``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A BIRsp transfers in a cycle in which ``bir_valid`` and ``bir_ready`` are both high. ``bir_ready``
is registered. It is low during a core reset, during an MBIST run and during the tracker clear that
follows either, and high in every other cycle.

Credit links ``ltx_``, ``bis_``, ``xrq_`` and ``xrs_``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block sends on ``ltx_``, ``bis_`` and ``xrq_`` only while it holds a credit for that link, and
each send uses one. The receiver returns one credit in each cycle in which it holds ``*_credit``
high. A receiver never returns more credits than it has received transfers. On ``xrs_`` the roles
are reversed. The crossbar sends only while it holds a credit, and the block returns one on
``xrs_credit`` in each cycle in which a slot of its receive buffer frees. ``xrs_`` has no ready
signal, so a send without a credit is a protocol error.

================ ============== ======= ================================
Link             Sender         Credits Held by
================ ============== ======= ================================
``ltx_``         block          8       block, when ``ltx_up`` rises
``bis_``         block          8       block, when ``ltx_up`` rises
``xrq_``         block          16      block, when ``xrq_up`` rises
``xrs_``         crossbar       4       crossbar, when ``xrq_up`` rises
================ ============== ======= ================================

No credit pulses are sent to grant the initial counts. Both sides load them when the status output
rises.

``ltx_`` carries one response a cycle as long as the link layer returns each credit no later than
the fifth cycle after the cycle in which it took the transfer.

Port status ``ltx_up`` and ``xrq_up``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``ltx_up`` tells the link layer and ``xrq_up`` tells the crossbar that the block is out of reset.
Both are registered, fall when a core reset reaches the logic, stay low until the tracker clear after
it ends, and rise in the same cycle as ``lrx_ready``. Nothing else lowers them.

While ``ltx_up`` is low the link layer sends nothing on ``lrx_`` and ``bir_``, the block sends
nothing on ``ltx_`` and ``bis_``, and the block ignores ``ltx_credit`` and ``bis_credit``. While
``xrq_up`` is low the crossbar sends nothing on ``xrs_``, the block sends nothing on ``xrq_`` and
returns no ``xrs_credit``, and it ignores ``xrq_credit``. When a status output rises, both sides of
its links start again from the counts in the table above. Everything in flight when it fell is lost.

Headers
-------

Bit 0 is the least significant bit of each header.

Request header ``lrx_hdr[155:0]``:

========== ================= ===============================================================
Bits       Field             Values
========== ================= ===============================================================
3:0        opcode            see the opcode table
6:4        snoop type        passed to the crossbar unchanged
8:7        meta field        2'b00 Meta0-State, 2'b11 No-Op, 2'b01 and 2'b10 act as No-Op
10:9       meta value        2'b00 I, 2'b10 A, 2'b11 S, 2'b01 acts as I
26:11      tag               echoed in the response
72:27      address [51:6]    host line address
76:73      host ID           requesting host
78:77      traffic class     passed unchanged
91:79      cache key ID      passed unchanged
155:92     byte mask         bit i enables byte i of ``lrx_data`` (MemWrPtl)
========== ================= ===============================================================

Request opcodes:

====== ============= ===============================================
Value  Request       Data on ``lrx_data``
====== ============= ===============================================
4'h1   MemRd         none
4'h9   MemWr         full line
4'hA   MemWrPtl      bytes enabled by the byte mask
4'hC   BIConflict    none
====== ============= ===============================================

Every other opcode is reserved. A request with a reserved opcode transfers only under ``lrx_ready``
and is answered with a poisoned Cmp, whatever its address.

Crossbar request header ``xrq_hdr[159:0]`` carries bits 155:0 of the request header unchanged except
bits 72:27, which hold the device address [51:6] instead of the host address. Bits 159:156 hold the
target device. The byte mask is passed unchanged for every opcode, and so is ``lrx_data`` on
``xrq_data`` for MemWr and MemWrPtl (disabled bytes included). ``xrq_data`` of a MemRd is not
defined. Opcode 4'hF on ``xrq_`` is the fabric-manager acknowledgement (section Fabric-manager
packets).

Response header ``ltx_hdr[31:0]`` and ``xrs_hdr[35:0]``:

========== ================= ===============================================================
Bits       Field             Values
========== ================= ===============================================================
3:0        opcode            see the response opcode table
5:4        meta field        as bits 8:7 of the request header
7:6        meta value        as bits 10:9 of the request header
23:8       tag               tag of the request
27:24      host ID           host ID of the request
28         poison            1 for a poisoned response
30:29      device load       from the device
31         data flag         1 when the data bus carries data
35:32      source device     ``xrs_hdr`` only
========== ================= ===============================================================

Response opcodes:

====== ================ ==============================================================
Value  Response         Use
====== ================ ==============================================================
4'h0   Cmp              completion of a write, or a poisoned response to any non-read
4'h1   MemData          read data
4'h4   BIConflictAck    answer to BIConflict
4'hF   (packet)         ``xrs_`` only: a fabric-manager packet, never forwarded
====== ================ ==============================================================

A crossbar response (``xrs_`` opcode other than 4'hF) is forwarded to ``ltx_`` with
``ltx_hdr`` equal to ``xrs_hdr[31:0]`` and ``ltx_data`` equal to ``xrs_data``. Its opcode is not
checked.

BISnp header ``bis_hdr[57:0]``:

========== ================= ===============================================================
Bits       Field             Values
========== ================= ===============================================================
3:0        opcode            4'h1 BISnpInv (the only one sent)
7:4        host ID           the holder being snooped
11:8       BI tag            index of the back-invalidate entry, 0 to 15
57:12      address [51:6]    host line address
========== ================= ===============================================================

BIRsp header ``bir_hdr[11:0]``:

========== ================= ===============================================================
Bits       Field             Values
========== ================= ===============================================================
3:0        opcode            4'h0 BIRspI, every other value is taken as BIRspI
7:4        host ID           the responding holder
11:8       BI tag            the BI tag of the BISnp
========== ================= ===============================================================

Local responses
---------------

The block answers some requests itself on ``ltx_``. Tag and host ID always echo the request.

.. list-table::
   :header-rows: 1

   * - Request
     - Opcode
     - Poison
     - Data flag
     - Meta (bits 7:4)
     - Device load
     - ``ltx_data``
   * - poisoned MemRd
     - MemData
     - 1
     - 1
     - 4'h0
     - 2'b00
     - all zeros
   * - any other poisoned request
     - Cmp
     - 1
     - 0
     - 4'h0
     - 2'b00
     - not defined
   * - BIConflict
     - BIConflictAck
     - 0
     - 0
     - 4'h0
     - 2'b00
     - not defined

A request is poisoned when it has a reserved opcode, matches no decoder, or addresses a granule
that its host may not use (section Ownership). A poisoned request changes no state in the block.
BIConflict is never poisoned: it carries no data and changes nothing, so it is answered with
BIConflictAck whatever its address and host.

Address decode and granules
---------------------------

Sixteen decoders map a host address to a device. Decoder ``d`` holds a valid bit, window base and
window limit (address bits [51:28], so windows are 256 MB aligned), target device, device base
(bits [51:28]), granule base (8 bits) and granule size (4 bits). For a request address ``A``:

* Decoder ``d`` matches when it is valid and ``base <= A[51:28] <= limit``.
* The lowest-numbered matching decoder is used. A request that matches none is poisoned.
* Device address ``[51:28] = device base + (A[51:28] - window base)``, modulo 2^24, and bits
  [27:6] are those of ``A``.
* Granule index ``= (granule base + ((A[51:28] - window base) >> size)) mod 256``. The granule is
  therefore 2^(28 + size) bytes.

Ownership
---------

The ownership table has one entry for each of the 256 granules: an owner host ID, a valid bit and
a leaving bit. A request that matched a decoder is poisoned when:

* the granule has no valid owner, or
* the request's host ID differs from the owner, or
* the granule is leaving and the request is anything but a MemWr from the old owner.

BIConflict is the exception to all three: it is never poisoned (section Local responses), because
the old owner of a leaving granule must be able to answer the walk's snoops.

Because each granule has one owner, no line is held by two hosts except while its granule is being
reassigned. This holds as long as the fabric manager reassigns a window's granules before a decoder
write changes the window (section Fabric-manager packets), because a decoder write snoops nothing.
If a decoder write moves line L from a granule of host 1 to one of host 2 while host 1 holds L, a read
of L by host 2 with meta A sets the presence to {2}, and host 1's copy is never snooped. A decoder
write that moves or invalidates a window also leaves the old owner with lines whose write-backs are
poisoned. A granule is leaving from the moment an ownership write reaches it until the new owner is
written (section Fabric-manager packets).

Snoop tracking
--------------

The tracker has 8 ways by 128 sets. The set of a line is ``A[12:6]`` and its tag is ``A[51:13]``.
Each entry holds a presence bit for each of the 16 host IDs and a state (invalid, shared, any).
It is updated by every MemRd, MemWr and MemWrPtl that is not poisoned, in arrival order, except
that a request waiting undecided takes its update when it is decided (section Requests to a line
with a live entry). For host ``h`` with meta field Meta0-State:

============ =================================================================================
Meta value   Update
============ =================================================================================
A            presence becomes {h}, state any
S            h's presence bit is set, state shared
I (or 01)    h's presence bit is cleared, and the entry becomes invalid when no bit is left
============ =================================================================================

Meta field No-Op changes nothing. A request with meta value S or A whose line misses installs it
in the lowest-numbered invalid way of its set. In a full set it evicts a victim, and every host in
the victim's presence receives one BISnp for the victim's line. A MemWr never evicts: in a full set
it installs nothing. A MemWr to a leaving granule never installs a line either. A host must
therefore keep a copy after a MemWr with meta S or A only of a line that it already held, which the
tracker lists. To keep a line that it did not hold, the host reads it.

After a core reset and after MBIST the tracker is empty, so it no longer knows about lines that
hosts held before. The host must drop every line it holds from this port when ``ltx_up`` falls, and
you must run MBIST only while the host holds no line from this port.

Victim order
~~~~~~~~~~~~

Each set has a victim pointer that names one of its ways. You can rely on the following rule to
predict every victim:

#. The tracker clear after a core reset and after every MBIST run sets the pointer of every set to
   way 0.
#. The victim of a MemRd or MemWrPtl that installs into a full set is the first way, counting up from
   the pointer and wrapping from way 7 to way 0, whose line has no live back-invalidate entry.
#. The pointer then names the way after the victim, so way 0 follows a victim in way 7.
#. Nothing else moves the pointer. An install into an invalid way, a hit, a line dropped by a MemWr
   with meta I or by the reassignment walk, and a request that waits undecided leave it where it is.

Requests are decided in the order in which they transferred on ``lrx_``, and an undecided request
takes its victim when it is decided again, so you can follow the pointers from that order. For
example, after a reset eight misses fill a set in ways 0 to 7, the ninth evicts the line of way 0
and the tenth the line of way 1, as long as neither line has a live entry.

Back-invalidation
-----------------

The block has 16 back-invalidate entries. An entry is allocated for a victim line, with the victim's
presence as holders, or by the reassignment walk. Each entry sends one BISnpInv on ``bis_`` for each
holder, in any order, with its own index as the BI tag. A BIRsp completes the holder named by its
host ID in the entry named by its BI tag. A BIRsp that matches no live entry, or a holder that is not
outstanding, is accepted and dropped.

An entry completes when every holder has answered. A MemRd or MemWrPtl that transfers in the cycle
after the BIRsp that answers the entry's last holder, or later, does not wait on that entry, and one
that transfers in the cycle of that BIRsp or earlier does. The entry is freed when it is complete
and no queued request is waiting on it. A freed index can be allocated again from the second cycle
after it retires.

Requests to a line with a live entry
------------------------------------

The block decides each request three cycles after its ingress register, in arrival order:

* BIConflict never waits. Its BIConflictAck is sent on ``ltx_`` after the responses to every crossbar
  request that had left for the crossbar, straight from the issue stage (C4) or from the queue,
  before the BIConflict reached C4, in whatever order the crossbar returns them. Requests still
  waiting in the queue at that point are not included. While the BIConflictAck waits, the block
  issues no new crossbar request and takes no request on ``lrx_``. It sends the acknowledgement once
  every crossbar request issued before the BIConflict reached C4 has been answered. A request that
  is on ``xrq_`` in the cycle before the BIConflictAck is on ``ltx_`` can still be outstanding then,
  since it passed C4 as the acknowledgement was made ready. A BIConflict that finds nothing
  outstanding is answered at the latency of any local response.
* MemWr never waits. It goes to the crossbar at once, even when its line has a live entry, and its
  tracker update is applied at decision time.
* A MemRd or MemWrPtl whose line has a live entry takes its tracker update at decision time and
  waits in the ordering queue until that entry completes.
* A MemRd or MemWrPtl whose install needs a victim, when no way without a live entry exists or no
  entry is free, waits in the queue undecided and changes nothing until it is decided again.
* While the queue holds an undecided request, every later MemRd and MemWrPtl also waits undecided
  behind it.
* Every other request goes straight to the crossbar.

Waiting requests leave the queue in arrival order. A request leaving the queue is checked again and
is poisoned (answered locally and sent nowhere) when its host no longer owns the granule, the
granule is leaving, or its decoder has been written since the request was decoded, however many
times. A waiting request keeps its decoder, so every replay and every release uses the decoder that
the request was first decoded with. The specification, section Ordering rules, gives the full
decision rules.

Fabric-manager packets
----------------------

A fabric-manager packet arrives on ``xrs_`` with ``xrs_hdr[3:0] = 4'hF`` and uses an ``xrs_``
credit like any response. Its tag is ``xrs_hdr[23:8]``. The other header fields are ignored. The
packet is in ``xrs_data``:

========== ================= =================================================================
Bits       Field             Use
========== ================= =================================================================
1:0        kind              0 decoder write, 1 ownership write, 2 and 3 no change
7:4        decoder index     decoder write
8          decoder valid     decoder write
32:9       window base       decoder write, address [51:28]
56:33      window limit      decoder write, address [51:28], inclusive
60:57      target device     decoder write
84:61      device base       decoder write, address [51:28]
92:85      granule base      decoder write
96:93      granule size      decoder write, granule is 2^(28 + size) bytes
111:104    granule index     ownership write
115:112    new owner         ownership write, host ID
116        new owner valid   ownership write, 0 leaves the granule without an owner
========== ================= =================================================================

Bits 3:2, 103:97 and 511:117 are ignored. Each packet is answered with one acknowledgement on
``xrq_``: opcode 4'hF in ``xrq_hdr[3:0]``, the packet's tag in ``xrq_hdr[26:11]``, every other header
bit zero, and the packet's ``xrs_data`` on ``xrq_data``. The acknowledgement uses an ``xrq_`` credit
and receives no response.

The fabric manager must send the next packet only after it has received the acknowledgement of the
last. Packets leave the receive buffer in arrival order, behind the responses ahead of them, so a
packet waits while those responses wait for ``ltx_`` credits. The block judges a packet when it
leaves the buffer. A packet sent early is discarded (its credit is returned, it changes nothing and
it is not acknowledged) if the previous acknowledgement has not yet left C4, and is executed
otherwise.

Before a decoder write moves, shrinks or invalidates a window in which a host may hold lines, the
fabric manager must reassign each granule of the window with an ownership write, so that the walk
snoops those lines. A decoder write snoops nothing (section Ownership).

A packet takes effect in the request stream at one point, as if it were a request between two
requests. Requests that transferred before that point see the old decoders and owners, and requests
after it see the new ones.

* A decoder write replaces every field of its decoder in one step. It is acknowledged as its slot
  leaves the issue stage (C4), a few cycles after the packet arrived.
* An ownership write to a granule without a valid owner writes the new owner at once and is
  acknowledged in the same way.
* An ownership write to a granule with a valid owner, even one equal to the new owner, marks the
  granule leaving. The block then walks all 128 tracker sets, and for every tracked line of that
  granule it invalidates the tracker entry and allocates a back-invalidate entry that snoops the
  holders. When the walk is done and every entry for that granule has been freed, the new owner is
  written, the leaving bit is cleared and the packet is acknowledged. The time is that of the walk
  plus the holders' answers (specification, section Reassignment).
* A packet of kind 2 or 3 is acknowledged and changes nothing.

The walk decodes each tracked line with the decoders as they are when it reads the set. While a
packet is in progress no other packet is executed, so the decoders do not change during a walk.

TAP
---

The TAP follows IEEE 1149.1 with a 4-bit instruction register and no TRST. The instruction register
captures 4'b0101. Codes that the table does not list select BYPASS.

=============== ====== ======= ============= ============================================================
Instruction     Code   Length  Access        Contents
=============== ====== ======= ============= ============================================================
IDCODE          4'h1   32      read          32'h1C05_00A3 (default after a TAP reset)
MBIST_CTRL      4'h8   13      read, write   [0] start, [12:1] macro select mask
MBIST_STATUS    4'h9   20      read          [0] done, [12:1] fail mask, [19:13] first failing address
BYPASS          4'hF   1       read          captures 0
=============== ====== ======= ============= ============================================================

The IDCODE fields are version 4'h1, part number 16'hC050, manufacturer 11'h051 and bit 0 set.
MBIST_CTRL captures its current contents in Capture-DR and is loaded at the rising edge of ``tck``
that leaves Update-DR. MBIST_STATUS captures the core's MBIST status, and the shifted value is
discarded.

``tdo`` leaves a rising-edge register. It shows the same bit sequence as an IEEE 1149.1 TDO, with
each bit appearing at the rising edge of ``tck`` half a cycle earlier than the standard allows, so
you sample it at the falling edge or at the next rising edge. ``tdo_en`` comes from the same register
stage and is high while the controller is in Shift-IR or Shift-DR. ``tdo`` is low when ``tdo_en``
is low.

MBIST
-----

The select mask and the fail mask use one bit per macro:

======= ==========================================================================
Bit     Macro
======= ==========================================================================
0 to 7  tracker ways 0 to 7 (128 x 64), and ways 8 and 9 under bit 7 in a build with
        more than 8 ways
8, 9    queue header low, high (64 x 64)
10, 11  queue data low, high (64 x 256)
======= ==========================================================================

A run starts on a rising edge of the start bit, seen in ``core_clk`` after a two-stage synchronizer,
once the TAP has been in Test-Logic-Reset since the last core reset ended (section TAP reset). The
block also keeps the start bit's previous value, which is loaded during a core reset, so a start bit
that is already high when a core reset ends starts nothing. The select mask is taken at the start
edge. ``lrx_ready`` is low from the fourth rising edge of ``core_clk`` after the ``tck`` edge that
loads the start bit, or from the fifth when the synchronizer's first stage misses the new value at
the first edge. That is more than 3 and at most 5 ``core_clk`` cycles after the ``tck`` edge, for
any ``tck`` period.

#. ``lrx_ready`` falls as given above, and done, the fail mask and the first failing address are
   cleared.
#. The block finishes what it holds. ``lrx_wb_ready`` and ``bir_ready`` keep their conditions so
   that write-backs, BIConflicts and BIRsps can still complete the pending back-invalidates.
#. When the queue, the back-invalidate entries, the pipeline and any fabric-manager packet are all
   idle, ``lrx_wb_ready`` and ``bir_ready`` fall and the run begins.
#. March C- runs on all selected macros in parallel at core speed. A 64-word macro ignores the
   addresses above 63.
#. The tracker clear follows (128 cycles), whatever was selected.
#. ``lrx_ready``, ``lrx_wb_ready`` and ``bir_ready`` return to their conditions.

Done is set when the run completes. The fail mask has a bit set for every macro that failed, and the
first failing address is the word address of the first failure seen in the run (of the
lowest-numbered macro if several failed in that cycle). Both are valid only while done is 1. A core
reset clears done and leaves the fail mask and the first failing address as they are until the next
start. A run of all twelve macros took 1,308 ``core_clk`` cycles from the start edge to the end of
the run in the MBIST unit bench (``tests/unit/run_mbist.sh``), against the limit of 20,000. Crossbar
responses still flow to ``ltx_`` during a run, ``ltx_up`` and ``xrq_up`` stay high, and a
fabric-manager packet that arrives is held until the clear ends.

A fall of the synchronized start bit aborts MBIST:

* before the run has begun, the start is cancelled, ``lrx_ready`` returns to its condition at once
  and the tracker is not cleared.
* during the run, the run stops, done stays 0 and the tracker clear still runs.
* after done is set, it has no effect.

A TAP reset clears the start bit, so it aborts MBIST in the same way.

Resets
------

Core reset
~~~~~~~~~~

``core_rst_n`` is asynchronous at the pin and passes a two-stage synchronizer. Every control
register of the core has a synchronous reset from its output. The reset reaches the registers at
the third rising edge of ``core_clk`` at which ``core_rst_n`` is sampled low. Hold ``core_rst_n``
low for at least 4 cycles. Until the reset reaches the registers the block runs on, and requests
that transfer in those cycles are lost with everything else in flight.

After ``core_rst_n`` rises, the synchronizer releases the reset two cycles later and the tracker clear
writes all 128 sets with zeros, one set a cycle. Then ``lrx_ready``, ``lrx_wb_ready``, ``bir_ready``,
``ltx_up`` and ``xrq_up`` rise in the same cycle, at least 128 and at most 132 cycles after the first
rising edge at which ``core_rst_n`` is sampled high. The first request is accepted in the first
cycle in which ``lrx_ready`` is high, and a request already presented then transfers in that cycle.

In ``test_mode`` the reset bypasses the synchronizer. It acts at the first rising edge that samples
``core_rst_n`` low, and these five outputs rise two cycles earlier than in function, 127 cycles after
the first rising edge that samples it high.

.. list-table::
   :header-rows: 1

   * - Register or port
     - During core reset and clear
     - After core reset
   * - ``lrx_ready``, ``lrx_wb_ready``
     - low
     - rise together after the clear
   * - ``bir_ready``
     - low
     - rises with ``lrx_ready``
   * - ``ltx_up``, ``xrq_up``
     - low
     - rise with ``lrx_ready``
   * - ``ltx_valid``, ``bis_valid``, ``xrq_valid``
     - low
     - low until there is traffic
   * - ``xrs_credit``
     - low
     - low until a slot of the receive buffer frees
   * - credit counters
     - incoming credits ignored
     - block holds 8 ``ltx_``, 8 ``bis_`` and 16 ``xrq_`` credits, crossbar holds 4
   * - decoders
     - valid bits cleared
     - all invalid, so every request is poisoned
   * - ownership table
     - owner valid and leaving bits cleared
     - no granule has an owner
   * - tracker
     - cleared
     - every way invalid
   * - back-invalidate entries, ordering queue
     - emptied
     - empty
   * - fabric-manager packet
     - discarded, not acknowledged
     - none outstanding
   * - MBIST status
     - done cleared, fail mask and first failing address kept
     - done 0, the fail mask and first failing address unchanged until the next start
   * - MBIST start
     - not taken
     - taken once the TAP has been in Test-Logic-Reset since the core reset ended
   * - MBIST run
     - stopped
     - not restarted
   * - TAP state, instruction register, MBIST_CTRL
     - unchanged
     - unchanged
   * - ``tdo``, ``tdo_en``
     - unchanged
     - unchanged

The decoder fields other than the valid bit keep unknown values until written. A decoder write
always writes every field.

TAP reset
~~~~~~~~~

The TAP is reset by five rising edges of ``tck`` with ``tms`` high (Test-Logic-Reset). There is no
TRST pin, so you must apply it before you use the TAP. Until then the TAP state and the MBIST start
bit are unknown. The TAP holds Test-Logic-Reset in a flop of its own, which is synchronized into
``core_clk``. After a core reset the core takes an MBIST start only once the TAP has been in
Test-Logic-Reset since the core reset ended. A TAP still in Test-Logic-Reset when the core reset
ends counts, and a TAP reset that ends earlier does not. A TAP state left from power-up therefore
never starts MBIST or clears the tracker. To run MBIST you apply a core reset, then a TAP reset,
and then load MBIST_CTRL. In a four-state simulation the TAP state is unknown until the TAP reset,
and the MBIST controller's state follows it, so there you also apply a TAP reset within the first
core reset.

========================== =======================================================
Register or port           After TAP reset
========================== =======================================================
instruction register       IDCODE
MBIST_CTRL                 0, which aborts MBIST as described in section MBIST
MBIST_STATUS               unchanged (it is the core's status)
``tdo_en``, ``tdo``        low
functional ports, traffic  unchanged
========================== =======================================================

Ordering
--------

The crossbar may return the responses to this port's requests in any order, and fabric-manager
packets may come at any point between them. The block forwards crossbar responses on ``ltx_`` in the
order in which they arrive on ``xrs_``, and the BIConflictAck rule of section Requests to a line with
a live entry holds for any response order. The host's tags need not be unique for it. The crossbar
sends exactly one response for each request, and none for a request from before ``xrq_up`` last
fell.

Latency
~~~~~~~

Without contention for credits, the issue slot or ``ltx_``, transfers leave at these latencies.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Transfer
     - Leaves
     - Register to register
   * - request that goes straight to the crossbar
     - on ``xrq_`` in the sixth cycle after its ``lrx_`` transfer
     - 5, ingress to ``xrq_``
   * - crossbar response
     - on ``ltx_`` in the third cycle after its ``xrs_`` transfer
     - 2, receive buffer to ``ltx_``
   * - local response (poisoned request, BIConflictAck)
     - on ``ltx_`` in the seventh cycle after its ``lrx_`` transfer
     - 6, ingress to ``ltx_``

The limit is eight cycles register to register, so nine from the transfer. A response waits longer
while the block holds no ``ltx_`` credit, and when a crossbar and a local response are ready
together they take turns. A BIConflictAck also waits for its fence. The order of the block's
responses on ``ltx_`` is free, except that a BIConflictAck follows the responses named in section
Requests to a line with a live entry. Crossbar responses
leave on ``ltx_`` in the order in which they arrived on ``xrs_``. The order of BISnps on ``bis_`` is
free.

Where requests meet
~~~~~~~~~~~~~~~~~~~

The table gives the outcome wherever two events can meet on one address or resource.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Back-to-back requests to one line, none waiting
     - Decided in arrival order. Each sees the tracker as the one before left it, and they leave on
       ``xrq_`` in arrival order.
   * - Back-to-back requests to one set, different lines
     - Decided in arrival order, as if one at a time. The second may evict the line that the first
       installed.
   * - Request to a line whose entry was allocated by the request just ahead (eviction of that line)
     - A MemRd or MemWrPtl waits for that entry. A MemWr goes on.
   * - MemRd or MemWrPtl to a line with a live entry
     - Waits until the entry completes, then leaves in arrival order behind earlier waiting requests.
       A later MemRd or MemWrPtl to the same line waits behind it.
   * - MemWr to a line on which an earlier MemRd or MemWrPtl waits
     - The MemWr goes to the crossbar first. The host must not issue a write that depends on an
       earlier request to the same line before that request has completed.
   * - Request in the cycle its line's entry completes
     - The request waits on the entry if it matched it, and the entry stays until the request
       leaves. No request is lost or reordered behind a reused entry.
   * - Install into a set whose ways all have live entries, or with no free entry
     - Waits undecided and changes nothing. Later MemRd and MemWrPtl wait behind it.
   * - Eviction of a line that the host is still requesting
     - The BISnp may reach the host before its response. The host answers with BIConflict, whose
       BIConflictAck follows the responses to every crossbar request issued before it.
   * - BIConflict while crossbar requests are outstanding, answered out of order
     - ``lrx_ready`` and ``lrx_wb_ready`` are low from the sixth cycle after the BIConflict transfers,
       and the queue issues nothing, until every crossbar request issued before the BIConflict reached
       C4 has its response on ``ltx_``. Then the BIConflictAck leaves and both readies return. A
       request on ``xrq_`` in the cycle before the BIConflictAck is on ``ltx_`` can still be
       outstanding then. Responses, BISnps and BIRsps carry on meanwhile.
   * - Write-back (MemWr) or BIConflict crossing a BISnp to its line
     - Both are accepted under ``lrx_wb_ready`` even while ``lrx_ready`` is low, except while a
       BIConflictAck waits. The MemWr goes to the crossbar and is completed with Cmp, and the entry
       completes when the BIRsp arrives.
   * - BIRsp for an entry that has retired
     - Dropped.
   * - Decoder write against traffic to its window
     - Requests before the packet use the old decoder. Later requests use the new one. Requests that
       were decoded with the old decoder and are still queued, decided or undecided, are poisoned
       when they leave, whatever the number of writes.
   * - Ownership write against traffic to its granule
     - Requests before the packet use the old owner. From the packet on, only MemWr and
       BIConflict from the old owner are accepted until the new owner is written. Queued requests to the granule are
       poisoned when they leave. Lines held by the old owner are snooped by the walk.
   * - Second fabric-manager packet while one is outstanding
     - Judged as it leaves the receive buffer. It is discarded without acknowledgement if the previous
       acknowledgement has not yet left C4, and executed otherwise.
   * - Core reset in mid-traffic
     - Everything in flight or queued is lost, with no response. ``ltx_up`` and ``xrq_up`` fall, and
       the first request after the clear is accepted in the first cycle ``lrx_ready`` is high and
       is poisoned until the decoders and owners are written again.
   * - TAP reset in mid-traffic
     - Traffic is not affected. A running MBIST is aborted. From the TAP reset until the next core
       reset, the block takes an MBIST start (section TAP reset).
   * - MBIST start with traffic in flight
     - New requests stop when ``lrx_ready`` falls (section MBIST). Queued requests and pending
       back-invalidates complete, then the run begins.
   * - MBIST abort
     - See section MBIST. After a run or an abort during the run, the tracker is empty.
   * - Core reset during MBIST
     - The run stops and is not restarted although the start bit is still high. To start a new run,
       reset the TAP and load MBIST_CTRL with the start bit set again (section TAP reset).
