Greywacke-PSP specification
===========================

Greywacke-PSP is one port of a CXL 3 memory-pooling switch. The switch has 16 such ports, each
facing one host over an x8 link, and the pooled memory devices sit behind its crossbar. The port
decodes each host request to a device, poisons every access to a granule that the host does not
own, tracks which hosts may hold each line, and back-invalidates the holders before a line is
evicted from the tracker or its granule changes owner. Requests that must wait for a back-invalidate
wait in an ordering queue in arrival order, and everything else goes straight to the crossbar.
Crossbar responses return to the host, and fabric-manager packets on the crossbar response bus
program the decoders and the ownership table.

The block is implemented flat as one level, ``greywacke_psp``, in ASAP7 at 1.125 GHz (SS corner,
0.63 V, 100 C). It holds 12 SRAM macros and about 70,000 synthesized cells. The planned size is the
measured one: the 12 SRAMs fix the tracker at 8 ways, and the 512-bit data stages, the receive and
response buffers, the decoders and the ownership table, which do not depend on the ways, make up most of
the rest (run records, section Tracker way count). It takes one request decision a cycle and
moves 64 bytes each way a cycle, which is 72 GB/s.

The ports, header fields, credit counts, registers and every outcome that you can observe are given
in the Greywacke-PSP interface. This document gives the structure behind them.

Interfaces
----------

================================ ========================== ======================== ==============
Interface                        Prefix                     Neighbour                Budget
================================ ========================== ======================== ==============
link receive and transmit        ``lrx_``, ``ltx_``         link layer, abutting     355 ps
back-invalidate snoop, response  ``bis_``, ``bir_``         link layer, abutting     355 ps
crossbar request and response    ``xrq_``, ``xrs_``         crossbar, across channel 445 ps
clock and reset                  ``core_clk``,              chip                     synchronized
                                 ``core_rst_n``
TAP                              ``tck``, ``tms``,          chip TAP chain           10 ns
                                 ``tdi``, ``tdo``,
                                 ``tdo_en``
scan                             ``scan_in``, ``scan_out``, tester                   5 ns in shift
                                 ``scan_en``,
                                 ``test_mode``
================================ ========================== ======================== ==============

The budget is the input and output delay that the neighbour takes from the period. Every wide bus
and both back-invalidate buses sit on the south edge, and the clock, reset, TAP and scan pins on the
west edge. ``lrx_`` is valid/ready with a second ready (``lrx_wb_ready``) that admits only
write-backs and BIConflict. ``ltx_``, ``bis_`` and ``xrq_`` are credit links on which the block
sends, and on ``xrs_`` the block returns the credits. ``ltx_up`` and ``xrq_up`` tell the two
neighbours when the block is out of reset, so that both sides reload their credit counts.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 63 15

   * - Unit
     - Function
     - Storage
   * - ``ingress``
     - ``lrx_`` register, ``lrx_ready`` and ``lrx_wb_ready``
     - flops
   * - ``address_decoder``
     - 16 range decoders with target device, device base and granule map
     - flops
   * - ``ownership_table``
     - 256 granules with owner, valid and leaving bits, read once in C2
     - flops
   * - ``snoop_tracker``
     - 8 ways by 128 sets, a ``tracker_compare`` beside each way, replacement state, update and forwarding
     - 8 SRAMs, flops
   * - ``hazard_check``
     - request against the 16 back-invalidate entries
     - flops
   * - ``decision``
     - C3 decision and the check against the request one stage ahead
     - flops
   * - ``bi_engine``
     - 16 entries, BISnp issue, BIRsp collection, reassignment walk
     - flops
   * - ``order_queue``
     - 64 requests in arrival order, 8-entry byte-mask store
     - 4 SRAMs, flops
   * - ``egress``
     - ``xrq_`` credit link, drain arbitration, fabric-manager acknowledgements
     - flops
   * - ``response_path``
     - ``xrs_`` receive buffer, packet decode, local responses, response stage, ``ltx_`` credit link
     - flops
   * - ``tap_controller``
     - IEEE 1149.1 TAP with IDCODE, BYPASS, MBIST_CTRL and MBIST_STATUS
     - flops (TCK)
   * - ``mbist_controller``
     - March C- on the 12 SRAMs at core speed
     - flops

The SRAMs, clock gates, synchronizers and the TAP clock mux sit behind wrappers
(``tracker_way_ram``, ``queue_header_ram``, ``queue_data_ram``, ``clock_gate``, ``sync_2ff``,
``reset_sync``, ``test_clock_mux``).

Pipeline
--------

A request takes these stages after the ingress register. The pipeline never stalls. A cycle that the
block needs for its own work (queue drain, replay, a fabric-manager packet, a walk step) is made by
holding both ready outputs low for one cycle, which leaves an empty slot in C0. The block picks that
work in a cycle in which nothing can transfer, because both readies are low or ``lrx_valid`` is low,
and holds it in its own register beside the ingress register. C1 decodes both registers side by side
and keeps the result of the one that is full, so no choice sits in front of the range compares.

.. list-table::
   :header-rows: 1
   :widths: 8 72 20

   * - Stage
     - Work
     - Budget
   * - C0
     - ingress register, header and data
     - 509 ps from the link pins
   * - C1
     - 16 range compares and granule index for the ingress request and for the inserted slot,
       decoder select, tracker read of set ``A[12:6]`` in every way, decoder write of a
       fabric-manager slot
     - one period
   * - C2
     - ownership check, tag compare beside each way, hazard compare against the 16 back-invalidate
       entries, leaving mark of an ownership write
     - about 500 ps (estimate)
   * - C3
     - decision and the check against the request one stage ahead, registered as the record of the
       slot
     - about 500 ps (estimate)
   * - C4
     - issue (bypass to egress, enqueue or local response), tracker and victim pointer write,
       back-invalidate allocation, tie and release from the record
     - one period
   * - C5
     - ``xrq_`` egress register
     - 419 ps to the crossbar pins

Each decoder keeps two sums that are formed when it is written: the granule bias, (granule base <<
size) - window base, and the device bias, device base - window base. The granule bias is held already
shifted by the size: its high byte, and a low limit and fill from which a plain compare gives the carry
out of the low size bits. The granule index is bits size + 7 to size of window plus granule bias. C1
selects its three addends beside the range compares (the window's high byte, the bias's high byte and
the low carry) and registers them with the hit and the one-hot decoder select. C2 reads the ownership
row whose index equals their sum by a carry-free test on every row, so the read waits for no adder.
Each row also compares its owner with the request's host and applies its valid and leaving bits beside
the match, and the verdict is the OR over the rows of the match and the row's result. The host and
the write-back term (the opcode is MemWr) are registered in C1 with the slot, in one copy for each
quarter of the table, so that C2 compares no opcode and fans neither out to all 256 rows. In the release
run signoff_6 the owner read, the host compare and the verdict were in series on the worst setup path,
from ``granule_copies_reg[51]`` to ``allowed_reg``, which missed by 49.6 ps at SS. C2 also reads the
target, the write count and the device bias of the selected decoder, and the device address is the
window plus the device bias, added over C2 and C3.

The ingress data register loads whenever ``lrx_valid`` is high and either ready is up, without the
opcode decode that decides a transfer. C1 reads it only in the cycle after a transfer, so a load without
one is harmless. Its gate copies then see ``lrx_valid`` and the two ready registers alone. In the
run signoff_11 the enable through the opcode decode missed setup by 3.3 ps at SS, since a gate is
clocked about 100 ps ahead of the port registers.

The ingress register to the egress register takes 5 cycles against a limit of 8. Write data follows
the header through flops in C1 to C4. These flops are also the repeaters of each data byte, which
crosses half the block on average.

The decision of each slot is registered at the end of C3, and the tracker, the victim pointers and the
back-invalidate entries take it in C4, so none of these wide writes shares a cycle with the decision.
The tracker is read in C1, so the next three requests read a stale set. The request one stage behind
corrects its ways in C3 from the registered decision. The two behind it take the write in C2 by set
compare, the later one because it read the word in the cycle in which it was written. The hazard
compare in C2 includes the entry that is being allocated in C4, and C3 passes over the lowest free
entry when the request one stage ahead has just taken it. The SRAM model returns X for a read of the
word written in the same cycle, so no logic may use that read.

Response path
-------------

Crossbar responses load a four-slot receive buffer straight from the ``xrs_`` pins. In each cycle the
response path sends at most one response: the head of the buffer or the head of the local responses, in
turn when both are ready, and only while it holds an ``ltx_`` credit. A send takes the credit and loads
the response stage (valid bit, header and data). The ``ltx_`` registers sit at their pins and load from
the stage in the next cycle. The stage never holds a response for longer than that cycle, so it has no
stall and no credit of its own.

The buffer head is read through 16 copies of the read pointer, one for each 32-bit lane of the
data, and one more for the header. Every copy loads from the pointer's next value. The stage's data
register and the ``ltx_data`` registers are clock gated. The stage gate's enable and the zero choice
of a poisoned read are registered one cycle ahead from the next values of the send flags, and the
``ltx_data`` gate takes the stage gate's enable through one more register, since a gate enable must
arrive early.

The copies and the stage answer the worst setup path of the sign-off run signoff_5 (Whole sign-off of
the frozen outline, section The ECO that keeps the clock wires). It missed by 462.4 ps at SS from
``response_path.read_pointer_reg[0]`` through five buffers to the 1,024 head-select muxes, and then
across the block to ``ltx_data_reg[71]``, in one cycle. In run route_11 (Global routing after the
clock tree, section Read-pointer copies with a scan-enable tree) the copies, placed with a buffer
tree for ``scan_en``, took that group from -221.7 to -49.2 ps at global route. The stage takes the
send logic and the zero choice out of the path to the ``ltx_`` registers. The fabric-manager
holding register (``egress.fabric_data_reg`` in the netlist) also loads from the head select, but it
sits with the buffer in the crossbar half and keeps its single cycle. In route_11 the copies removed
every miss to it without a stage, against 3 endpoints at -175.3 ps in the clean run route_9.

The header stage and the valid bit sit near the centre of the south edge, between the header slots of
the buffer and the ``ltx_hdr`` registers. The 512 data stage registers sit beside their ``ltx_data``
registers instead, so the wire across the block lies in the cycle of the head select, and the move to
the ``ltx_data`` registers is a few um long. A data stage register has two nets that reach beyond its
neighbours: its D from the head select, which ends at the buffer, and its output to its ``ltx_data``
register, which the port net holds at its pin. Its clock and scan-enable nets are local. The placer's
wire length is the same anywhere between the two ends, and timing-driven placement weights only the nets
of the worst paths, which do not include the head select. The figures below are from run r12_rebuild, a
rebuild of release 1.2 whose placement and global route equal those of the sign-off run signoff_14, at
SS under the flow's constraints (ideal clocks at placement, the built tree at global route).

=============================================  ======================  ======================
Figure                                         Detail placement        Global route
=============================================  ======================  ======================
stage data registers, x (median)               58.3 um                 58.3 um
``ltx_data`` registers, x (median)             54.5 um                 54.5 um
lane pointers and buffer data, x (median)      259.6 and 259.8 um      259.6 and 259.8 um
head select, worst slack                       +84.5 ps                +78.9 ps
head select, wire from pointer to stage        218 um mean, 334 max    219 um mean, 340 max
head select, buffers and inverters             3.4 mean, 6 max         3.5 mean, 6 max
stage to ``ltx_data``, worst slack             +703.5 ps               +564.2 ps
stage to ``ltx_data``, hold buffers            none yet                59
``ltx_data`` register to pin, worst slack      +279.0 ps               +181.5 ps
=============================================  ======================  ======================

The worst head-select path at global route runs from ``response_path.g_lane[1].lane_pointer_reg[0]`` at
x = 298.9 um to ``response_path.stage_data_reg[37]`` at x = 14.6 um, with 354 ps in four buffers across
the block. A placement with each data stage register beside its bit of the buffer was tried on the same
global placement (run trace_2). The buffers of the head-select wire were taken out, and the flow's
detail placement stage then repaired and legalized the design. It gave the head select +274.6 ps and the
move to ``ltx_data`` +409.8 ps at detail placement, with the design's worst slack unchanged at +0.1 ps,
but slew repair put 1,193 more buffers (2.0% more cell area) on the 512 wires from the stage registers'
outputs. The stage therefore stays where the placer puts it, and the head select is held to its slack at
global route, which the route stage reports at every run.

=========================================  ========================  =======================
Path                                       Registers                 Cycles (limit 8)
=========================================  ========================  =======================
ingress register to ``xrq_`` register      C0 to C5                  5
receive buffer to ``ltx_`` register        buffer, stage, ``ltx_``   2
ingress register to ``ltx_`` register      C0 to C3, local head      6
(local response)                           (with C4), stage,
                                           ``ltx_``
=========================================  ========================  =======================

The Greywacke-PSP interface, section Latency, gives the same paths as cycles from the transfer.

Local responses wait in eight slots of 22 bits (read flag, conflict flag, host and tag), written in
C4 in push order. Each slot has a clock gate that opens only in the cycle of a push into that slot,
so a slot is clocked once for each response that it holds.

The stage adds one cycle to the ``ltx_`` credit loop. A credit taken in cycle t is on ``ltx_`` in
cycle t + 2, comes back on ``ltx_credit`` d cycles later and can be used in cycle t + 3 + d, so the
loop is 3 + d cycles. A link layer that registers its return, as the testbench's does, has d = 1
and a loop of 4 cycles. ``LTX_CREDITS`` stays at 8, which sustains one response a cycle for d up to
5, one cycle less than before the stage. The testbench's full-rate read run (``test=read``), which
moves its data on ``ltx_``, still measures 72 GB/s with the stage in (run fn, Mutants and coverage,
section Draw after the response stage).

Ordering rules
--------------

Tracker
~~~~~~~

A tracker entry is 64 bits:

======= ======================================================
Bits    Field
======= ======================================================
38:0    tag, address [51:13]
54:39   presence, one bit for each host ID
56:55   state: 2'b00 invalid, 2'b01 shared, 2'b10 any
63:57   zero
======= ======================================================

The set is address [12:6]. The number of ways is the parameter ``TRACKER_WAYS``, 8 as built, and
values from 6 to 10 are accepted. The update for each meta value is given in the Greywacke-PSP
interface, section Snoop tracking. All updates are made at decision time (C3), in arrival order.

Ownership
~~~~~~~~~

In C2 a request is poisoned when it matches no decoder, when its host does not own the granule or the
granule has no owner, or when the granule is leaving and the request is not a MemWr from the old
owner. A poisoned request is answered locally and changes nothing. A request with a reserved opcode
is poisoned as well. BIConflict is exempt from the ownership check, because it changes nothing and
the old owner of a leaving granule must still be able to complete the walk's snoops.

Since a granule has one owner, no line is held by two hosts outside a reassignment, and a decision
never has to invalidate another host's copy to serve a request. This holds as long as the fabric
manager reassigns each granule of a window with an ownership write before a decoder write moves,
shrinks or invalidates the window (Greywacke-PSP interface, section Fabric-manager packets). A
decoder write snoops nothing, so one that moves a window can put a line that its old owner holds into
another host's granule, and the old owner's write-backs of such lines are poisoned.

Decision
~~~~~~~~

In C3, a request that is not poisoned is decided as follows.

#. BIConflict never waits and changes nothing. It goes to the response path, which sends
   BIConflictAck once every crossbar request that had been issued when the BIConflict reached C4 has
   had its response sent on ``ltx_``, in whatever order the crossbar returns them (section
   BIConflictAck fence). Requests waiting in the queue are not covered, because they would wait on a
   snoop that the host answers only after the acknowledgement.
#. A MemWr never waits. It is not tied to a live entry of its line. It takes the tracker update for
   its meta and goes straight to the crossbar. It never needs a victim: a MemWr with meta S or A that
   misses in a full set installs nothing. A MemWr to a leaving granule never installs a line, so no
   line of that granule can enter the tracker behind the walk.
#. A MemRd or MemWrPtl is decided by the first rule that applies:

   a. If the queue, or the request one stage ahead, holds an undecided request, the request is
      queued undecided and changes nothing.
   b. If its line matches a live entry E, it takes its tracker update now, is queued decided and
      tied to E, and counts on E. The match comes from the C2 hazard compare, from the entry that
      the request one stage ahead allocated, or from the request one stage ahead being to the same
      line and tied to E.
   c. If it installs into a full set, a victim is picked among the ways whose line has no live
      entry, and an entry is allocated for the victim's line with the victim's presence as holders.
      The request then goes on to the crossbar, or to the queue if rule b also holds. If every way
      has a live entry, or no entry is free, the request is queued undecided and changes nothing.
   d. Otherwise it takes its tracker update and goes straight to the crossbar.

An install takes the lowest-numbered invalid way. The victim among the eligible ways is chosen
round-robin within the set, by the rule in the Greywacke-PSP interface, section Victim order. Each
set keeps a victim pointer in flops (3 bits at 8 ways), which the tracker clear sets to way 0. C3 picks the
lowest eligible way at or above the pointer, or the lowest eligible way when there is none, and
writes the way after the victim back to the pointer in C4. The request one stage behind takes that
value from the registered decision, and the one behind it by set compare at its lookup, so every
decision sees the pointer left by the one before it. Only an eviction writes a pointer.

The pointers are clock gated in 16 groups of eight sets. A group's gate opens only in a cycle in
which the tracker clear or the pointer write of C4 addresses one of its sets, so a pointer is clocked
only when it can change. A MemWr never evicts, so a write workload leaves the pointers unclocked.

Entries and retirement
~~~~~~~~~~~~~~~~~~~~~~

Each of the 16 entries holds the line address, the holder mask, the mask of responses outstanding,
the count of tied requests and a state. An entry keeps no granule, since a victim's granule is not
known without decoding its line again. An entry issues one BISnpInv on ``bis_`` for
each holder and collects the BIRsps by BI tag and host ID. The engine picks one holder a cycle and
sends its BISnpInv from a register in the next cycle.

A request that matches an entry in C2 counts on it from that cycle. If C3 does not tie it to that
entry, the count is released at once. An entry completes when every holder has answered, and
retires when it is complete and its count is zero. This closes the case of an entry that completes
in the cycle a new request matches it: the request holds the entry, so the entry cannot be reused
for another line while the request waits. A tie decided in C3 is counted in C4, and the entry is
held in that cycle as well. A retired entry is offered for allocation from the second cycle after it
retires.

Each entry's line address, masks and count sit behind clock gates of their own, and each gate opens
only in the cycles in which its registers can change:

====================================  ===============================================================
Registers of one entry                Gate opens on
====================================  ===============================================================
line address (46 bits)                allocation of the entry
holder mask, outstanding mask and     core reset, allocation of the entry, a BISnp picked for the
count (16, 16 and 7 bits)             entry, a BIRsp for the entry, a tie or a release that names
                                      the entry
====================================  ===============================================================

The live and tracked bits and the tracked way stay on the ungated clock.

Queue, release and replay
~~~~~~~~~~~~~~~~~~~~~~~~~

Queued decided requests leave in arrival order (strict FIFO). The head leaves when its entry is
complete, and each departure decrements that entry's count. Because every request behind an
undecided one is undecided too, the queue holds decided requests ahead of undecided ones.

When the head is undecided it re-enters C1 from the queue in an empty ingress slot (replay). If it
must then wait on an entry it becomes decided and stays at the head. If it is still undecided it
stays at the head and is replayed again later. If it can go on, it leaves for the crossbar.

A request leaving the queue passes through the pipeline once more, as a drain slot, and is checked
again on the way. The queue entry keeps the number of the decoder that the request was first decoded
with and that decoder's write count as read in C1. Every head slot, a replay included, takes that
decoder in C1 in place of the range compares, and the granule is formed again from its fields. C2
reads the ownership table through the same single port as new requests. The request is poisoned when
its host no longer owns the granule, the granule is leaving, or its decoder has been written since
the request was decoded, however many times. Two records of a write catch it:

* Each decoder has a 4-bit write counter. A count that differs from the stored one catches a request
  that was in C2 to C4 when its decoder was written.
* Each decoder marks, at its write, the queue position that the tail reaches in that cycle. A queued
  request ahead of the mark reads as stale until the head passes the mark. This catches every
  request that was already queued at the write, where the count alone would miss a multiple of 16
  writes. Queue positions count to 128, so a mark stays distinct across a full queue.

A queued MemRd keeps its byte mask in its unused data word, and a queued MemWrPtl keeps its mask in
the 8-entry mask store, taking a slot when it is queued and freeing it when it leaves. At most 8
partial writes can therefore wait in the 64-request queue. This misses the target of a queue that
holds 64 requests behind pending invalidates. Eight partial writes back to back fill the store, and
when one request in three is a MemWrPtl, ``lrx_ready`` stays low with 20 requests waiting (section
Admission). The tracker update of a request poisoned at release stays in place. It can only cause a
snoop that the host answers with BIRspI.

The data SRAMs are single port, so a cycle writes one queue entry or reads one. Only the slot in C3
touches them: a request that may be queued writes the tail, and a drain or replay slot reads the
head, so a write and a read never meet. Drains and replays use empty ingress slots that the queue
asks for. One head slot is in flight at a time, and a replay is retried only after an entry retires
or the head changes. Measured on the RTL, the queue drains one entry every 6.0 cycles with ``lrx_``
idle, and one every 6.2 to 6.5 cycles while the link layer presents requests.

Admission
~~~~~~~~~

The readies are registered, and the transfer of the current cycle is known from the pins too late
to count, so each condition reserves for it and for one more. ``lrx_wb_ready`` requires an ``xrq_``
credit for each of these:

* the request or inserted slot in C0, counted by its valid bit,
* every slot in C1 to C4,
* the current transfer or insert, counted by the credit and local-slot check registered in the cycle
  before, and
* one more.

It also requires a local response slot for each of the same except C4. ``lrx_ready`` requires all of
that, and besides:

* a queue slot for the request in C0 (by its valid bit), for every slot in C1 to C3, for the current
  transfer (by the registered ``lrx_ready``) and for one more, so 64 requests can wait in the queue.
* one of the 8 byte-mask slots for every partial write in C0 to C2, for the current transfer and for
  one more. A MemWrPtl holds its slot while it waits in the queue, so ``lrx_ready`` stays low while
  7 or 8 partial writes wait, and the queue falls short of 64 requests when partial writes wait
  (section Queue, release and replay).

Neither waits for a free entry, so a write-back or BIConflict can always enter while a snoop is
pending. Both are low while the fence hold is on (section BIConflictAck fence), which ends without
any action of the host.

BIConflictAck fence
~~~~~~~~~~~~~~~~~~~

The fence drains the port instead of tracking requests. The response path counts the crossbar
requests issued in C4 and the crossbar responses sent on ``ltx_``. A BIConflictAck is made ready by
a register that is set in a cycle in which the responses sent, that cycle's included, equal the
requests issued before that cycle, and it can leave from the next cycle. The register is evaluated
again in every cycle, so the acknowledgement leaves once every crossbar request issued before the
BIConflict reached C4 has been answered. A request that passed C4 as the acknowledgement was made
ready, which is on ``xrq_`` in the cycle before the BIConflictAck is on ``ltx_``, can still be
outstanding when it leaves. While a BIConflictAck waits in the local responses, the fence hold is
on: ``lrx_ready`` and ``lrx_wb_ready`` are low and the queue head enters no slot, so after the
requests already in C0 to C3 have passed C4, no crossbar request is issued until the acknowledgement
has left. Every request issued before the BIConflict reached C4 is then answered before the count
can come level, whatever the order of the responses, since a response answers exactly one request.

The hold also rises while 1,000 crossbar requests are outstanding, so that the 10-bit counts never
wrap past each other. The requests in C0 to C4 when it rises add at most 6, and the crossbar's
responses bring the count down.

Both readies are low from the sixth cycle after a BIConflict transfers until the cycle before its
BIConflictAck is on ``ltx_``. A BIConflict with nothing outstanding is answered at the latency of
any local response, and the window is then one cycle, so every BIConflict costs at least one cycle
of ``lrx_`` (a BIConflict and 12 MemWr behind it at full rate take 14 cycles). A BIConflict that
finds requests outstanding closes the port until the last of them is answered, so its cost is one
round trip of the slowest outstanding request, plus the 5 cycles from C0 to C4. A second BIConflict
in C0 to C3 while the first waits joins the same drain, and the local responses hold at most 8.
Fabric-manager packets and poisoned requests are not crossbar requests and do not count. Neither
does the fabric-manager acknowledgement on ``xrq_``, which has no response. The reassignment walk
and fabric-manager packets keep their slots while the hold is on, as long as the local responses
have room for the slots in flight, the same condition as at any other time.

The count of sent responses counts only a response that finds a request outstanding. The crossbar
sends one response for each request and none for a request from before a core reset, so this changes
nothing in correct operation. A stray response is still forwarded, but it cannot make the counts read
1,023 outstanding and hold the port until the next reset.

The fence puts no obligation on the crossbar's order or on the host's tags. The mechanisms below
were weighed for one port with 16 devices behind the crossbar, latencies of hundreds of cycles and
full-rate traffic.

===================================  ======================  ======================  ===================
Mechanism                            State in flops          Throughput              Obligation kept
===================================  ======================  ======================  ===================
Count of issued against sent         one 10-bit count        full                    the crossbar
requests (release 1.1)                                                               returns the port's
                                                                                     responses in order
Outstanding requests by host tag,    about 8,000 for 256     full up to 256          host tags unique
a mask of them for each waiting      requests: 16-bit tags,  outstanding, then held  among a host's
acknowledgement                      valid bits and 8 masks                          outstanding
                                                                                     requests
Count for each device, a snapshot    16 sent counts and 8    full                    each device
for each waiting acknowledgement     snapshots of 16                                 answers the port
                                     counts, about 1,600                             in request order
Drain: hold issue until nothing is   a 4-bit count of        one round trip lost     none
outstanding (chosen)                 waiting                 for each BIConflict
                                     acknowledgements                                that finds
                                                                                     requests
                                                                                     outstanding
===================================  ======================  ======================  ===================

The drain is chosen because it removes the order obligation without adding one, and costs a few
dozen cells where tag tracking costs a content-addressed table on the response path that bounds the
requests in flight. Its price is paid only when the host sends BIConflict, which it does when a snoop
crosses its own outstanding request to the snooped line. BIConflict is rare in normal traffic: the
bench's full-rate read run, which evicts continually, has none.

The random workload run with BIConflicts (``test=scatter``) sets the bar for the price. Its crossbar
gives each of the 16 devices a base latency from 24 to 204 cycles, in steps of 12, and adds up to half
of the base again at random to each response, so the slowest response takes about 306 cycles and
responses leave out of order throughout. The host sends one BIConflict in about 180 requests, most of
them spurious, as a stress. It takes up each BISnp when it arrives. If it has a MemRd or MemWrPtl to
the line in flight, it first sends BIConflict and waits for the BIConflictAck, and if it has a MemWr
to the line in flight, it waits for that write's Cmp. If it holds the line modified, it then writes
the line back with a MemWr through the same slow crossbar and waits for the Cmp, so the snoop of
every modified line holds its entry for at least a device round trip. The BIRsp follows in the cycle
after the last response that the host waited for, or after the BISnp, with no delay of its own.

With these latencies a BIConflict costs at most about 306 + 8 cycles, so the port makes at least
about 180 / (180 + 314) = 0.36 request decisions a cycle. The bars are:

==========================================  =========  =============================================
Figure of ``test=scatter``, over its        Bar        Reason
20,000-cycle window
==========================================  =========  =============================================
``scatter_decisions_per_cycle``             0.35       the bound above, rounded down
``scatter_write_gbps``                      6.0 GB/s   the run's share of writes, about a quarter of
                                                       the decisions, at 72 GB/s a decision a cycle
``scatter_read_gbps``                       15.0 GB/s  the run's share of reads, about 60% of the
                                                       decisions
==========================================  =========  =============================================

The run prints its BIConflicts, the responses out of order and the cycles in which an
acknowledgement waited, and fails if the window holds no BIConflict or no response out of order.
The full-rate runs without BIConflicts keep their bars of one decision a cycle and 72 GB/s.

Reassignment
~~~~~~~~~~~~

Packets leave the receive buffer in arrival order, behind the responses ahead of them. The response
path takes a fabric-manager packet off the head of the buffer into a holding register and frees its
slot. A packet that reaches the head while another is held or in progress, that is, before the
previous acknowledgement has left C4, is discarded. The packet enters the pipeline as its own slot in
an empty ingress slot. A decoder write changes the decoder as the slot passes C1 and increments the
decoder's write counter and sets its queue mark (section Queue, release and replay). The packet is
acknowledged on ``xrq_`` as it leaves C4.

An ownership write to a granule with an owner marks it leaving as the slot passes C2. The walk then
reads all 128 sets in empty ingress slots, one scan slot a set, through the same forwarding path as
requests. For each way whose line lies in the granule and has a holder, a further slot decodes the
line, allocates an entry with the presence as holders and invalidates the way. At a line that still
has a live entry the walk waits until that entry retires and then walks the way, because a request
tied to the entry may have installed the line again for a holder that the entry does not snoop. The
walk waits for a free entry when none is free. Measured on the RTL, a walk took 529 cycles with an
empty tracker and about 4 cycles more for each valid way (4,625 with all 1,024 ways valid), and the
snoop answers come on top. When the walk is done and every entry that was live at its end has
retired, the new owner is written, the leaving bit is cleared and the acknowledgement, which echoes
the packet's 512-bit data, is sent. Entries keep no granule, so this also waits for unrelated entries
that were live then. An ownership write to a granule without an owner writes the new owner as the
slot passes C2 and is acknowledged as it leaves C4.

The two ordering points (decoders at C1, owners at C2) mean that every request ahead of the packet
sees the old state and every request behind it sees the new state. Queued requests are caught by the
release check.

Memories
--------

=================== ======================= ===== ============= ======= ========
Use                 Kit macro               Count Size (um)     Ports   Power
=================== ======================= ===== ============= ======= ========
tracker way         ``fakeregfile_128x64``  8     8.36 x 33.6   1R1W    3 mW
queue header        ``fakeregfile_64x64``   2     8.36 x 28.0   1R1W    2 mW
queue write data    ``fakeram7_64x256``     2     33.25 x 46.8  1RW     4 mW
=================== ======================= ===== ============= ======= ========

The power is each macro's figure at full-rate write traffic. The two header macros hold one 128-bit
queue entry side by side, and the two data macros hold 512 bits. The kit has no 1R1W macro of
64x256, so the queue data is single port. Whole words are always written, so the write-mask pins
are tied high. All signal pins sit on the left edge of each macro on M4.

The kit has no usable simulation model for these macros, so the project has a model of each from its
LEF pins and Liberty timing. The SRAM timing views are typical only, so SRAM timing is derated by
10% and every figure that rests on them is an estimate. The derate covers the macros' delays and
their setup and hold checks (``set_timing_derate -cell_check 1.10``, given early and late, since
OpenSTA takes the early factor for hold). The kit views also carry a placeholder clock-pin energy of
1.345 pJ an edge. Power and IR drop are therefore read with run-time copies of the views without
internal power, made by a committed script, so each macro counts exactly its stated power.

Each macro sits behind a wrapper that holds the functional and MBIST input mux, one clock gate in
front of its clock pins, and its own MBIST compare with a registered copy of the controller's
command. No MBIST path crosses the macro row in one cycle. The macro clock pins hang on the register
clock tree.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Uncertainty
     - Domain
   * - ``core_clk``
     - 888.8 ps, and 10 ns in shift with the clock high from 0 to 4 ns
     - 25 ps setup, 8 ps hold
     - everything but the TAP
   * - ``tck``
     - 20 ns
     - 25 ps setup, 8 ps hold
     - TAP controller and its registers

The two clocks are asynchronous. Timing uses 5% OCV derates on cells and nets and 10% on the SRAMs.

Hold is repaired at both corners after the clock tree and at global routing with a 6 ps margin, and in
the ECO with 10 ps. Most port inputs need a hold cell, because the two derates on the register clock
insertion (221 ps at FF) take about 22 ps of the budget. Repair uses the RVT delay cells ``HB1xp67`` to
``HB4xp67`` first. An ``HB4xp67`` gives about 41 ps at FF for 1.4 times the area of a ``BUFx2``, which
gives 12 ps, so an input that took five buffers takes one delay cell. A second repair with the plain
buffers takes any endpoint whose setup cannot carry a delay cell.

After the ECO, a port register that the routed tree clocks more than 30 ps after the mean of all
registers at SS takes its clock, or its clock gate's, one buffer higher. The same clock ECO puts more
``BUFx8`` at the root of the TAP tree while the TAP port registers lead the mean by more than 30 ps at
SS or FF, as far as none comes more than 30 ps late at SS. It reads the typical corner too, where
sign-off judges clock slew. A clock gate whose registers see more than 56 ps there gets a ``BUFx16f``
among them, where they can launch 20 ps later with 40 ps to spare, and otherwise takes the next size,
``ICGx8DC``. A leaf buffer over 56 ps takes the next size, and a ``BUFx16f`` shares its loads with a copy
of itself on the same input, placed among the part of its loads farther from it. A hold repair with a 5
ps margin then follows, and each of these two ECOs routes only the nets that it changed.

The timing ECO and the clock ECO read the constraints on extracted wires with the hold of ``tms`` and
``tdi`` counted from the TAP registers' own mean, as in ``func``, and the max budget moved so that setup
stays that of ``capture``. The hold ECO counts it from the mean of all registers, as ``capture`` and
``shift`` do, since the clock ECO moves the TAP registers only together and leaves their ``func`` hold as
it was. The tree and global-route stages pick the budgets' reference pins before any wire estimate and
keep the mean of all registers.

=========== ============ =========== ============= =========== =============================================
Mode        ``core_clk`` ``tck``     ``test_mode`` ``scan_en`` Timed
=========== ============ =========== ============= =========== =============================================
``func``    888.8 ps     20 ns       0             0           every functional path
``shift``   10 ns        not used    1             free        scan paths, and functional paths at 10 ns
``capture`` 888.8 ps     not used    1             0           at-speed capture
``mbist``   888.8 ps     20 ns       0             0           MBIST paths into the SRAMs
=========== ============ =========== ============= =========== =============================================

In ``shift`` and ``capture`` the test clock mux feeds ``core_clk`` to the TAP registers, so every
flip-flop shifts from one pin. In ``mbist`` the MBIST select register is set by case analysis.

In ``func`` the pins ``tms``, ``tdi``, ``tdo`` and ``tdo_en`` count from the mean of the registers
behind the mux, and in ``capture`` from the mean of all registers. The tree stage therefore moves the
TAP registers only together: it picks the level of the mux on the tree, and then puts up to eight
``BUFx8`` at the root of the TAP tree while a TAP port register leads the mean by more than 20 ps at SS
or 13 ps at FF and none is late at SS. Leaf buffers on the TAP port registers alone had put them 75 ps
after the other TAP registers and failed hold from ``tms`` in ``func``.

Three signals cross between the clocks, each through a ``sync_2ff``: the MBIST start bit and the
TAP's Test-Logic-Reset flag into ``core_clk``, and the done bit into ``tck``. The TAP holds
Test-Logic-Reset in a flop of its own (``in_reset``), and after a core reset the MBIST controller
takes a start only once that flag has been seen since the core reset ended. The flag still set at
the release counts, and a TAP state left from power-up never starts MBIST or clears the tracker. The
test sequence is therefore a core reset, then a TAP reset (five ``tck`` cycles with ``tms`` high),
and then the load of MBIST_CTRL. The select mask, the fail mask
and the first failing address are held stable while the other side reads them, so they cross without
a synchronizer. The fail mask and the address change only at a start, and a core reset leaves them
as they are.

Resets
------

``core_rst_n`` is asynchronous at the pin and passes ``reset_sync``, two flops with no reset of
their own. Every control flip-flop of the core (valid bits, pointers, counters, state) has a
synchronous reset from its output. Data registers have none, since a valid bit qualifies them. In
``test_mode`` the reset follows the pin directly, so that the tester drives it like a scan input in
shift. The capture constraints hold ``core_rst_n`` high, and its paths are timed in shift only.

After a core reset the tracker clears all 128 sets, one a cycle with every way written together, and
only then do the ready outputs and the port status outputs rise. The same clear follows every MBIST
run. The TAP has no TRST and is reset by five ``tck`` cycles with ``tms`` high. A core reset leaves
the TAP alone, and a TAP reset leaves traffic alone but clears MBIST_CTRL, which aborts a running
MBIST. From a TAP reset until the next core reset the core takes an MBIST start. What each reset
does to every register and port, and when the first request is accepted, is given in the
Greywacke-PSP interface, section Resets.

Test
----

Scan
~~~~

Every flip-flop is a scan flip-flop. Synthesis maps flip-flops to ``DFFHQNx1``, and a scripted step
after floorplan swaps them for ``SDFHx1``. The chains are stitched in placement order after global
placement into 32 chains, whose lengths differ by at most 1% and in which no hop is longer than
40 um. The scan ports sit on the west edge, so each chain leaves the west edge, runs east through
one band of the die and returns.

A ``DLLx1`` lockup latch is placed wherever a chain passes from one clock-gate branch to another or
into the TCK domain, and at every scan-out. A latch between two flops stands halfway between them, or,
where halfway lies in a memory or its halo, just outside it on the side that keeps the longer of its two
wires shortest. The 40 um limit holds for every hop between consecutive cells of a chain, latches
included, and the scan stitch stops on a longer hop after it legalizes the latches. The scan-out latch opens when the shift clock falls, so
the shift clock is high for 4 ns of its 10 ns. No chain ends on a TAP register, so each scan-out
latch takes its bit from the ``core_clk`` domain. Every register bank with an enable is clock gated by a
``clock_gate`` wrapper (``ICGx1``) whose SE pin is ``scan_en``.

The flow copies a gate for each local cluster of its registers, and each copy is a clock-gate branch of
its own, since the tree hangs copies on leaves that can lie far apart. The tree stage packs a gate's
registers into its copies along the chains, so that a chain runs through one copy and leaves it only at
a lockup latch. Each new cluster takes the nearest gate of its family, the gate itself first, so a copy
stays near the enable wire that placement buffered for it, and a new copy takes the enable and scan
enable of the nearest gate.

Synthesis gives 421 gates (run synth_g1), 40 more than release 1.2, for the victim pointer groups,
the back-invalidate entries and the local response slots. Each new branch adds lockup latches where
a chain enters or leaves it, so the latch count is known only after the scan stitch.

MBIST and TAP
~~~~~~~~~~~~~

The MBIST controller runs March C- (10 operations a word) on the selected SRAMs in parallel at core
speed, and the TAP starts it and reads its result. The instructions, registers, the start and abort
rules and the cycle count are given in the Greywacke-PSP interface, sections TAP and MBIST. The
controller keeps the previous value of the synchronized start bit in a core register that is loaded
during core reset, so a start bit left high over a core reset starts nothing.

A start holds ingress from the start edge and waits until the queue, the back-invalidate entries,
the pipeline and the fabric-manager sequence are idle. The write-back ready stays on during the wait,
because a pending back-invalidate can complete only after the host's write-back. ``tdo`` leaves a
rising-edge register, so the 10 ns budget leaves 10 ns inside the block. The chip's TDO pad stage
retimes it to the falling edge that IEEE 1149.1 requires at the package pin.

Floorplan
---------

The outline is a rectangle of about 2.5:1 with the long edge south. Its area follows from 52%
utilization of standard cells, tap cells and macros over the core, counted with the clock tree, the
hold buffers and the port balancing. The RTL is frozen, and with it the outline and the pin order.
After the freeze an RTL change needs a reason from a report, a review or a failing test.

===================================  ==============================================================
Item                                 Frozen value
===================================  ==============================================================
Measured area                        20,201 um2 after the clock tree (run cts_3), about 20,350 um2
                                     with the hold repair at global routing
Core                                 20,350 / 0.52 = 39,135 um2, so 313.038 x 125.010 um (2.50:1)
Die                                  315.198 x 127.170 um, the core with a 1.08 um margin
Share at detailed placement          about 46%, which the floorplan rules hold to 42 to 50%
===================================  ==============================================================

::

   north +------------------------------------------------------------------------------+
         | TAP,  | T0 T1 | T2 T3 | T4 T5 | T6 T7 | HDR0 HDR1 | DATA_LO   DATA_HI  |      |
         | MBIST |  tag compares in the channels | queue control, mask store        |      |
         |  decoders, ownership, decision, hazard, BI engine   egress, response path       |
         |  write-data stages C1 to C4, spread along each byte's path                      |
         |  lrx/ltx port registers                          xrs/xrq port registers         |
   south +------------------------------------------------------------------------------+
    W: lrx0 ltx0 lrx1 ltx1 .. lrx63 ltx63 | lrx/ltx hdr, bis, bir || xrs/xrq hdr | xrs63 xrq63 .. xrs0 xrq0 :E

The macros form one row flush with the north edge. The tracker sits west of the centre, at about
x = 35 to 135 um, directly above the decoders and the decision logic, which take the link headers at
the centre of the south edge. Its ways stand in four mirrored pairs whose pin edges face a shared
channel, and each way's tag compare is placed in that channel, so only a hit bit and the fields that
C3 needs travel to the decision. The header and data macros stand east of the tracker, pin edges
west, above the crossbar half where every queued entry leaves, so no queue data crosses the centre
line. The TAP and the MBIST controller sit at the west end of the row near their pins.

Pin order
~~~~~~~~~

The south edge carries the neighbours' order. From the west corner it runs link receive byte 0,
link transmit byte 0, receive byte 1, transmit byte 1 and so on to byte 63, then the link header and
handshake pins, then ``bis_`` and ``bir_`` at the centre. The east half mirrors it from the east
corner with crossbar request and response bytes, byte 0 at the corner. Pins alternate between M5 and
M7 at 0.192 um on each layer. The pin order is a committed file that the floorplan script reads.

Each data byte's path is a U from its receive pin up to the pipeline and back to its transmit pin,
and its length is the block width less twice its distance from the corner. At the centre line about
1,400 long nets (the two data paths and the headers) cross on M4 and M6 against about 2,700
horizontal tracks before power straps, so the decision logic there keeps its local wiring low.

Power grid
~~~~~~~~~~

Signals route on M1 to M7, and M8 and M9 carry only power. The grid has M1 and M2 rails, M5 and M6
straps, M7 straps that join M6 to M8, and wide M8 and M9 straps under a 50 um bump array, VDD and
VSS alternating. Macro grids tie each macro's M4 supply pins with M5 straps. The strap widths are
sized from the IR budget below, and the tracker pairs sit under different bumps. Sign-off feeds the
grid at the bump sites, with several source points under each bump.

Sizes and margins
-----------------

Every figure here is an estimate until the flow measures it.

================================ ================================================================
Item                             Derivation
================================ ================================================================
Period                           1 / 1.125 GHz = 888.9 ps, used as 888.8 ps
Link-layer port budget           889 - 355 - 25 = 509 ps from pin to register, less derate
Crossbar port budget             889 - 445 - 25 = 419 ps
C2 tag compare                   240 ps RAM (218 ps typical plus 10%) + 150 ps compare + 60 ps
                                 forwarding + setup, about 500 ps of 864 ps
C3 decision                      about 500 ps, while the tracker write in C4 has a full period for
                                 the 55 ps RAM setup and the wire to the macro row
Data byte crossing               up to 253 um in 5 register hops, about 50 um a hop
Port register clock arrival      within 30 ps of the mean of all port registers
Cells                            12,700 scan flops x 0.36 um2 = 4,570 um2, plus 37,000 other cells,
                                 about 7,700 um2 in all
Macros                           8 x 280.9 + 2 x 234.1 + 2 x 1,556.1 = 5,830 um2
Outline                          (7,700 + 5,830) / 0.52 = 26,000 um2, so about 255 x 102 um
South edge pins                  2,517 signal pins x 0.096 um = 241.6 um of 255 um
Scan chains                      12,700 / 32 = 397 flops, lengths within 3 flops (1%)
Shift scan-out                   latch opens at 4 ns, required at 10 - 5 - 0.025 = 4.975 ns,
                                 so about 0.9 ns for the clock, the latch and the pin path
Static IR drop                   3% at 1.25 times the workload power is 2.4% at the workload,
                                 1.2% from bumps to M7 and 1.2% from M7 to the rails
Power                            at most 74.7 mW at the workload, 36 mW of it SRAMs (8 x 3 + 2 x 2
                                 + 2 x 4), over 0.040 mm2, about 1.9 W/mm2 (see Power estimate)
SLVT share                       at most 35% of cells
MBIST                            10 operations x 128 words = 1,280 cycles, about 1,300 with the
                                 pipeline, of 20,000
================================ ================================================================

The other cells are about 25,000 of logic, 4,000 hold buffers on SRAM inputs, 3,000 for shift hold,
2,500 port buffers, 1,300 MBIST input muxes and 1,000 in the clock tree, clock gates and lockup
latches. The estimate leaves out the tap cells, which the measured utilization includes.

Power estimate
~~~~~~~~~~~~~~

The first estimate of 71 mW (35 mW without the SRAMs) was made for about 50,000 cells. The block has
about 89,000 placed cells and 13,700 um2 of cells. At that size release 1.2 drew 78.6 mW at the
workload (run power_2 on its ECO database, ``runs/power.rst``). The table restates the estimate class by
class for the measured size with the changes of release 1.3.

=============================  ===============  ===============  =========================================
Class                          1.2 measured     1.3 estimate     Basis
=============================  ===============  ===============  =========================================
SRAMs                          36.00 mW         36.00 mW         fixed figures of the limits
Clock buffers and gates        12.41 mW         12.5 mW          40 more gates on reloading banks
Register clock pins            12.26 mW         10.6 mW          less the gated banks' 1.67 mW
Registers, data and outputs    5.47 mW          5.5 mW           unchanged
Hold cells                     1.45 mW          0.7 mW           about half the cells, on delay cells
Other logic                    11.01 mW         11.0 mW          unchanged
Total                          78.59 mW         about 76 mW
=============================  ===============  ===============  =========================================

The classes support no bound below 5% under release 1.2, so the goal stays at 74.7 mW. Reaching it needs
about 1.6 mW more than these changes give, from the tree's buffers and gates or from more of the 4.59 mW
that reloading registers draw in their clock pins.


The south edge carries 2,514 bus pins and the three status and ready outputs (``lrx_wb_ready``,
``ltx_up``, ``xrq_up``). Each layer holds a pin every 0.192 um and the two layers alternate, so a
pin takes 0.096 um of the edge and about 13 um of the 255 um stays free. The corner byte's path is
the longest, at the block width less the pin's offset from the corner on each side.

The SRAM timing views hold a clock-to-output of 218 ps at the typical corner only, so the C2 budget
is an estimate until the macros are characterized at the slow corner. Placed timing at the slow
corner, with scan flops, clock gates, OCV and uncertainty in, must come within about 5% of the period
(about 44 ps) before routing starts, and long paths are fixed in the RTL while that is cheap.

LVT and RVT cells are used first, and SLVT only where timing repair needs it. Static IR drop is
linear in current, so the grid is sized for 2.4% at the workload's power. Each rail's bumps are about
71 um apart on the diagonal of the 50 um array.

Protocol models
---------------

The protocol is model-checked with Murphi (``rumur``) before its RTL is written, and ``make model``
runs both models outside CI. The message model has two hosts, two lines in one granule and one set
of one way (so that the lines evict each other), two back-invalidate entries, a queue of two,
write-backs, BIConflict and a reassignment. The pipeline model has one host, three lines in one set
of two ways and the C1 to C4 stages with their tables, forwarding, replay and the one-cycle hazard
check, and only the stalls and bypasses that this document states. The Greywacke-PSP protocol
models document gives their sizes, run times and what each leaves out. Both check
ownership, data, order and deadlock, and each counterexample becomes a testbench run.
