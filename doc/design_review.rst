Greywacke-PSP design review
===========================

Reviewers who had no part in the plan worked concrete cases through it, and each fix below went into
the plan before design work started. Rows R1 to R13 come from the first review of the plan. Rows S1
to S6 come from a second review of the fixed plan, read against the requirements without running
anything, and were fixed in the specification before the RTL of those units. Rows P1 to P4 come from
a pipeline review of the response stage that was added to the response path after RTL freeze
(specification, section Response path), worked cycle by cycle through the RTL. No requirement was
eased. Row T1 is a later finding on the crossbar's response order, worked through the RTL of the
response path and shown in the bench. It is fixed by the drain fence of the specification, section
BIConflictAck fence, which puts no order obligation on the crossbar. Rows F1 to F10 come from a review
of the drain fence before its RTL was written, worked through the specification and the RTL of
release 1.1 without running anything.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - R1
     - high
     - A MemRd to L misses in a full set, evicts V and waits on V's entry. A MemWr to L two cycles later matches no entry and reaches the crossbar first, so the read returns the new data.
     - An evicting request no longer waits, and the entry fences the victim's line alone. C3 checks each request against the line of the request ahead and any entry that request allocated.
     - Bench run ``test=conflict``: back-to-back and one-apart requests to a line whose first request evicts. Pipeline model.
   * - R2
     - high
     - Every eviction cost an ingress bubble and a BISnp round trip. Random caching reads over 1,100 lines reach at most 0.93 decisions a cycle, and a sweep over 2 MB at most 0.35 with a 40-cycle round trip.
     - As R1.
     - ``test=read`` with a working set above 1,024 lines, which prints ``read_gbps`` (goal 72). ``test=workload``, which prints ``decisions_per_cycle`` and ``write_gbps``.
   * - R3
     - high
     - A dirty victim's write-back matches its own entry and queues behind it. The host sends BIRsp only after the write-back completes, so the port hangs. With 16 live entries ``lrx_ready`` is low and no write-back can enter at all.
     - Write-backs never wait, and ``lrx_ready`` reserves no entry. A request that finds no entry waits undecided and is replayed from the queue head.
     - Message model with the host sending BIRsp after the write-back's completion. Bench run ``test=conflict``: 16 dirty evictions outstanding.
   * - R4
     - high
     - BIConflict for V matches V's live entry and queues behind it, while the entry waits for a BIRsp that waits for the BIConflictAck.
     - BIConflict never waits and is answered with BIConflictAck on ``ltx_``, ordered as the Greywacke-PSP interface states.
     - Message model with BIConflict. Bench run ``test=conflict``: a host request crossing a BISnp to its line.
   * - R5
     - high
     - Eight reads with an 8 KiB stride fill one set with lines under pending invalidation. A ninth read evicts one of them, the host receives that line after answering BIRspI, and a later reassignment walk does not find it.
     - A way whose line has a live entry is never a victim. With every way live the request waits undecided and is replayed.
     - Pipeline model. Bench run ``test=replay``: nine same-set misses while entries are live, then a reassignment.
   * - R6
     - high
     - An entry retires in the cycle a new request matches it in C2. The request is tied to the retired entry, the entry is reused for another line, and a later write to the first line passes the request.
     - Each entry counts its requests from the C2 match until they leave the queue, and retires only at zero.
     - Pipeline model. Bench run ``test=conflict``: requests from four cycles before to two after the cycle the entry completes.
   * - R7
     - high
     - A fabric-manager write lands in C3 after requests in C1 and C2 have read the old decoders and owner. Those requests, and queued ones, leave for the old device or owner.
     - The packet takes its own slot in the pipeline and writes decoders at C1 and owners at C2. Queued requests carry the decoder number and its write count, and each decoder marks the queue position at its write. Every queued request, a replay too, is checked again on release against both.
     - Bench run ``test=reassign``: reassignment and decoder rewrite with requests in every stage and in the queue.
   * - R8
     - high
     - After a core reset, or after MBIST ends or is aborted, the tracker SRAMs hold unknown or March data. The first request reads X tags and drives X onto ``xrq_valid`` and ``bis_valid``, or evicts lines that were never there.
     - The tracker clears all 128 sets after a core reset and after MBIST, with the ready outputs and credits held until the clear ends. MBIST starts only with the queue and the entries empty.
     - Bench runs ``test=reset`` (each reset alone in mid-traffic, a request in the first cycle ``lrx_ready`` is high) and ``test=mbist`` (MBIST aborted, cancelled and cut by a core reset). Four-state reset simulation.
   * - R9
     - high
     - The scan-out lockup latch opens when the 100 MHz shift clock falls at 5 ns. With a 5 ns output budget the required time is 4,975 ps and the arrival at least 5,055 ps, so every scan-out fails by about 80 ps.
     - The shift clock is high for 4 ns of its 10 ns.
     - Sign-off timing in ``shift`` at both corners.
   * - R10
     - high
     - Sign-off adds the stated SRAM power on top of each view's clock-pin energy of 1.345 pJ an edge. The tracker rises from 24 to 51 mW and the static drop to about 4.2% at 1.25 times the power.
     - Power is read with run-time SRAM views that carry no internal power. The grid is sized for about 71 mW at 2.7 W/mm2, with the drop split between bumps to M7 and M7 to the rails.
     - Sign-off ``ir`` with sources at the bump sites, and the run record of the drop split.
   * - R11
     - medium
     - The data macro west of the tracker sends 512 queue nets across the centre line on top of the 1,150 counted, which takes 60% to 88% of the usable horizontal tracks there.
     - The tracker stands west of the centre, and the header and data macros east of it above the crossbar half.
     - Global-route congestion map at the centre after the first placement.
   * - R12
     - medium
     - Partial writes are refused for want of room in the 128-bit queue entry, and the pin count of 2,386 sits below the required 2,500.
     - A 64-bit byte mask on ``lrx_hdr`` and ``xrq_hdr`` (2,514 bus pins). Masks of queued partial writes sit in an 8-entry flop store reserved at admission.
     - Bench run ``test=partial``: partial writes, bypassed and queued, with the mask store full.
   * - R13
     - medium
     - The 50,000-cell estimate leaves no room for about 5 hold buffers on each of 1,964 SRAM inputs, shift hold buffers, port buffers, MBIST muxes and a reset on every data register.
     - Write masks are tied high, SRAM clocks hang on the register tree, only control registers have a reset, and the estimate is rebuilt with these cells.
     - Cell count at the first synthesis, after placement and after the clock tree.
   * - S1
     - high
     - Sixteen read misses evict sixteen lines that host 1 holds modified and take every entry. Each later request waits undecided, and about 64 cycles on the queue is full, before any snoop can return. ``lrx_ready`` falls, so the victims' write-backs cannot enter, the host never sends BIRsp, and the port hangs. Eight waiting partial writes fill the mask store with the same effect.
     - ``lrx_wb_ready`` admits MemWr and BIConflict with only a crossbar credit and a local response slot, and the link layer may present a write-back or BIConflict ahead of a stalled request.
     - Bench runs ``test=conflict`` (16 dirty evictions with a full queue) and ``test=partial`` (mask store full behind a modified victim). Message model.
   * - S2
     - high
     - Host 1 reads nine lines 8 KB apart, starting with X, so the ninth evicts X while X's read is still at the device. The host answers the BISnp with BIConflict, and a BIConflictAck sent at once overtakes X's data. The host takes the snoop as older than its read, answers BIRspI, and then caches X with no tracker entry, so a later reassignment never invalidates it.
     - BIConflictAck waits until every crossbar request issued before the BIConflict reached C4 has had its response sent on ``ltx_``. Release 1.0 counted issued and answered requests and relied on the crossbar's request order (row T1). Release 1.2 drains the port instead (specification, section BIConflictAck fence).
     - Bench run ``test=conflict``. Message model.
   * - S3
     - high
     - Host 3 owns granule G and holds X modified. An ownership write to host 5 changes the owner at C2 before the walk sends BISnp for X. Host 3's write-back is then poisoned at C2 and its data never reaches the device, so host 5 reads old contents.
     - The granule is marked leaving and accepts only MemWr from the old owner. The new owner is written, and the packet acknowledged, after the walk and once every entry of the granule has retired.
     - Bench run ``test=reassign``, with dirty lines at the old owner. Message model.
   * - S4
     - medium
     - With TCK held low at power-up, the TAP has no TRST and its MBIST start bit holds a random value. If it is 1, MBIST starts as soon as the core leaves reset and holds the ingress, and no TCK edge can clear it. Simulation hides this because the bench resets the TAP first.
     - The controller keeps the synchronized start bit's previous value in a core register that is loaded during core reset, and starts only on a later rising edge, which needs a running TCK.
     - Every bench run: the bench touches the TAP only in ``test=mbist``, and each run checks that ``lrx_ready`` rises with ``ltx_up`` after reset, from random and all-ones starts. The MBIST unit bench adds a core reset with the start bit left high.
   * - S5
     - high
     - The crossbar keeps its ``xrs_`` credits through a core reset and may send during the reset and the clear, so those responses are lost. A fixed grant after the clear then leaves the crossbar with twice the buffer's credits, or a cold start with none. The outgoing links have the same fault.
     - The registered outputs ``ltx_up`` and ``xrq_up`` are low from the start of a core reset until the clear ends. While they are low the neighbours send nothing, and both sides reload the initial counts when they rise.
     - Bench run ``test=reset``.
   * - S6
     - high
     - The fabric manager reassigns granules A, B and C in consecutive packets. If B waits for A's walk, C blocks the head of ``xrs_`` and the completions of A's write-backs queue behind it, so the walk never ends. If B restarts the walk, A's remaining lines are never invalidated.
     - Only one packet may be outstanding. It is acknowledged on ``xrq_`` once its walk and every BIRsp of its granule are complete, and a packet that arrives before that is discarded with its credit returned, so it never blocks ``xrs_``.
     - Bench run ``test=reassign``. Message model.
   * - T1
     - high
     - The crossbar answers out of request order. Host 0 reads X from device 1, and while the read is at
       the device a snoop for X reaches the host, which answers with BIConflict. Host 0 then reads Y
       from device 3, which answers first. The fence counts responses, not tags, so Y's MemData
       releases the BIConflictAck, which leaves ahead of X's MemData. The host takes the snoop as older
       than its read, as in S2, and caches X with no tracker entry.
     - The drain fence of the specification, section BIConflictAck fence, replaces the count. A
       BIConflictAck leaves only in a cycle in which as many crossbar responses have been sent on
       ``ltx_`` as crossbar requests were issued in C4, and while it waits the fence hold stops new
       requests and queue drains. Each response answers one request, so the counts come level only
       once every earlier request is answered, in whatever order the crossbar returns them. No order
       obligation on the crossbar remains.
     - Bench run ``test=reorder``, a passing sign-off run. The BIConflictAck must leave after the
       MemData of the earlier read to device 1, both when the later read to device 3 transfers right
       behind the BIConflict and when it is presented while the acknowledgement waits, and the
       ordering check passes. The run also holds the directed cases of rows F1 to F7. Message model
       with a crossbar that answers in any order (finding M6).

   * - P1
     - medium
     - The stage adds a cycle to the ``ltx_`` credit loop. If the loop grew past the credit count, responses would leave at less than one a cycle and the full-rate read run would fall below 72 GB/s.
     - None needed. The loop is 4 cycles with a link layer that returns each credit in the cycle after the transfer, and the 8 credits cover a return up to 5 cycles late, so ``LTX_CREDITS`` stays at 8.
     - Bench runs ``test=read`` (``read_gbps`` 72 in run fn) and ``test=workload``, which also fail when a crossbar response in the window leaves on ``ltx_`` later than the stated latency.
   * - P2
     - high
     - A core reset acts while the stage holds a response. If the stage kept it, ``ltx_valid`` would rise in the first cycle after ``ltx_up`` falls, with a response that the link layer has already dropped.
     - The reset clears the stage's valid bit and ``ltx_valid`` in the cycle in which ``ltx_up`` falls.
     - Bench run ``test=reset``: a core reset during a full-rate response stream, with ``ltx_valid`` high in both last cycles of ``ltx_up``, and the port check in every cycle.
   * - P3
     - medium
     - ``link_up`` falls while the stage holds a response, so a response would leave with the port down.
     - None needed. ``link_up`` falls only when a core reset acts, which is case P2, and the stage loads only while ``link_up`` is high, so it stays empty through the tracker clear.
     - Bench run ``test=reset`` as for P2, and the check that ``ltx_up`` never falls without a core reset.
   * - P4
     - medium
     - ``ltx_credit`` is held back while responses queue. A stage that could wait on a credit would have to stall, and one that loaded without a credit would send a ninth response on 8 credits.
     - None needed. A send takes its credit as the stage loads, so the stage never holds a response without one and never waits.
     - Bench run ``test=reset`` (exactly 8 ``ltx_`` transfers with every return held), runs ``test=isolation`` and ``test=models`` with 20% to 60% of the returns held, the host's check of every transfer against its credits, and the reference model's order check. ``test=reset`` also checks an uncontended local response at the stated latency.
   * - F1
     - low
     - A BIConflict reaches C4 with no crossbar request outstanding. A fence that waited for a
       response event would never release it, and a hold with nothing to drain would close the port
       for good. The acknowledgement could also leave later than the local latency that the
       Greywacke-PSP interface states.
     - None needed. The counts are level in the push cycle, so the readiness registered in that cycle
       is set and the BIConflictAck is sent in the next one. It is on ``ltx_`` in the seventh cycle
       after its transfer, like any local response. The hold is on only while the acknowledgement
       waits, so both readies are low for one cycle.
     - Bench run ``test=reorder``, with a BIConflict alone and one that transfers in the cycle after a
       poisoned request, both with nothing outstanding. It checks the seven-cycle latency and that
       ``lrx_ready`` is low for at most one cycle.
   * - F2
     - medium
     - In the cycle in which the BIConflict reaches C4, the last outstanding response is sent on
       ``ltx_``, or another response arrives on ``xrs_``, and the read just ahead left C4 one cycle
       earlier. A fence that counted arrivals on ``xrs_`` would let the acknowledgement pass a
       response still in the receive buffer. A fence that took the counts from before the push cycle
       would miss the read just ahead, which may be the very read that the BIConflict is about.
     - None needed in the mechanism. In the push cycle ``issued`` already holds the read that left C4
       the cycle before, and C4 carries the BIConflict, so no request issues in that cycle. ``sent``
       counts sends on ``ltx_``, never arrivals. A response sent in the push cycle enters the next
       value of ``sent``, so the acknowledgement can follow it in the next cycle. A response that
       arrives in the push cycle is still outstanding and leaves first.
     - Bench run ``test=reorder``. The crossbar places a response in each of the cycles from two before
       to two after the BIConflict reaches C4, and the read directly ahead of the BIConflict is
       answered last. Every BIConflictAck must follow on ``ltx_`` the response to every request
       issued before its BIConflict reached C4.
   * - F3
     - medium
     - Two BIConflicts are in flight at once, the second in C0 to C3 when the first reaches C4, with a
       read to a slow device between them. The hold could drop when the first acknowledgement leaves
       while the second still waits, or the second could leave before the read between them is
       answered.
     - The counts are shared, and each acknowledgement needs them level in its own send cycle. The read
       between the two is counted once it leaves C4, so the second waits for it. The count of waiting
       acknowledgements stays above zero from the first push until the last send, so the hold stays on
       and nothing new is issued. At most six can wait at once (the first and the five slots admitted
       before the hold reaches the readies), and never more than the eight local response slots that
       ``lrx_wb_ready`` reserves, so the count needs 4 bits.
     - Bench run ``test=reorder``, with BIConflict A, a read to a slow device and BIConflict B back to
       back behind an earlier slow read. It checks that A follows the earlier read, that B follows
       both reads, that A leaves before B, and that both readies stay low from A's push until B has
       left.
   * - F4
     - medium
     - Outstanding requests reach 1,000 with no BIConflict, or acknowledgements and poisoned responses
       fill the local response slots. Past 1,023 outstanding the 10-bit counts would come level with
       every request unanswered, and a full local store would lose a response.
     - The hold rises at 1,000 outstanding and lets through at most the 6 requests already admitted,
       so no more than 1,006 are outstanding and the counts never wrap past each other. The crossbar's
       responses end this hold without any action of the host. Local slots are reserved at admission,
       one for each request in flight plus one, so acknowledgements cannot overflow the eight slots. A
       BIConflict that meets either bound waits in the link layer, as at any low ready.
     - Bench run ``test=reorder``, with a crossbar that holds every response until the port stops
       issuing and then returns them in random order. It checks that issue stops with at most 1,006
       requests outstanding, that both readies fall and rise again as the responses drain, and that a
       BIConflict presented at the bound follows every earlier response. A second case fills the
       local slots with poisoned requests behind a waiting acknowledgement.
   * - F5
     - medium
     - A core reset acts while a BIConflictAck waits and reads are outstanding. If the waiting count,
       ``issued``, ``sent`` or the registered readiness survived the reset, the first BIConflict after
       the clear would leave early or never, and the hold could keep the readies low after the clear.
       A response from before the reset that the crossbar delivered after ``xrq_up`` rises would put
       ``sent`` one ahead of ``issued``. That reads as 1,023 outstanding, so the hold rises and never
       falls, and the port takes no request until the next core reset.
     - The reset clears the local responses, the waiting count, the registered readiness, ``issued``
       and ``sent`` in the same cycle, and the acknowledgement is lost with everything else in flight,
       as the Greywacke-PSP interface states in section Resets. The crossbar must drop its responses
       in flight when ``xrq_up`` falls. To keep one stray response from closing the port, ``sent``
       does not count a response sent while the counts are level. A real response always finds its
       request outstanding, so this changes nothing in correct operation.
     - Bench run ``test=reorder``, with a core reset while an acknowledgement waits on reads to a slow
       device, then a read and a BIConflict after the clear. It checks that nothing from before the
       reset leaves on ``ltx_``, that both readies rise with ``ltx_up``, and that the new
       acknowledgement follows the new read's MemData. A crossbar that delivers one stale response
       after ``xrq_up`` rises must not stop the port.
   * - F6
     - medium
     - Fabric-manager packets and poisoned responses interleave with a waiting BIConflictAck. A packet
       counted as a response would release the acknowledgement one response early. The packet's
       acknowledgement on ``xrq_``, counted as a request, would never be answered, so the counts would
       never come level. An acknowledgement that held ``ltx_`` while waiting would block the responses
       that it waits for. A hold added to ``blocked`` would stop the walk and the packets.
     - ``sent`` counts only crossbar responses sent on ``ltx_``, and a packet leaves the receive buffer
       without a send. ``issued`` counts only slots with the crossbar outcome. The registered readiness
       of a waiting acknowledgement is low, so crossbar responses take every ``ltx_`` cycle. Poisoned
       responses keep their order in the local store, so one ahead of the acknowledgement leaves
       first and one behind it waits for the drain. The hold masks only the queue head's request.
       Packets and walk steps still need ``room``, so they wait while the local store holds more than
       five responses, until the drain ends.
     - Bench run ``test=reorder``, with a decoder write and an ownership write with a walk arriving
       between the outstanding reads' responses while an acknowledgement waits, and poisoned requests
       before and after the BIConflict. It checks that the packet is acknowledged and the walk sends
       its BISnps during the hold, and that the BIConflictAck follows every earlier crossbar response
       and the poisoned responses ahead of it.
   * - F7
     - low
     - A host reuses a tag in the cycle after its response left on ``ltx_``, while a BIConflictAck
       waits. A fence that tracked tags would take the new request for the answered one, and would
       either release the acknowledgement on the new request's response or wait on a tag that is
       already answered.
     - None needed. The drain holds no tags. A request with a reused tag either waits for the hold to
       end or, when it was admitted before the hold rose, counts as one more request, which can only
       delay the acknowledgement.
     - Bench run ``test=reorder``, with an acknowledgement waiting on reads to two devices and the host
       reusing the tag of the first answered read in the next cycle. It checks that each request is
       answered once with its own data, and that the acknowledgement follows every earlier response.
   * - F8
     - medium
     - While the hold keeps ``lrx_ready`` and ``lrx_wb_ready`` low, the host cannot send a write-back or
       a BIConflict, and an entry that waits for the host's BIRsp cannot complete. If the drain needed
       anything from the host, the port would hang as in rows R3 and S1.
     - None needed in the mechanism. The drain waits only for crossbar requests already issued, which
       pooled devices answer without any host. A request that waits on a snoop sits in the queue and
       is never counted. Two conditions keep this true. ``bir_ready`` stays high during the hold, so
       the hold must not enter ``open_write_back``, which drives ``bir_ready``. The link layer returns
       ``ltx_`` credits without waiting for ``lrx_``, as CXL requires of a response channel. A hold
       never stops ``xrs_`` or ``ltx_``, so the holds of several ports cannot wait on each other
       through the crossbar.
     - Bench run ``test=conflict``, with the host holding its write-backs and BIRsps until each
       BIConflictAck, a 40-cycle crossbar and part of the ``ltx_credit`` returns held. It checks that
       ``bir_ready`` stays high during every hold and that every round completes.
   * - F9
     - medium
     - The response path registers the local head's readiness one cycle ahead, and the data gate
       enable and the zero choice are registered from the same next value. If the level check were
       applied late to the send instead of inside that register, a crossbar MemData sent in place of a
       waiting acknowledgement would be zeroed, or would not load the stage, and would leave with the
       wrong data.
     - The level check goes into the registered readiness. Its next value needs a next head and, for an
       acknowledgement, ``issued`` plus this cycle's C4 issue equal to ``sent`` plus this cycle's
       counted crossbar send. The send, the stage gate and the zero choice keep using that one
       register. The fence field of each local response and its gap adders are removed. A level
       compare from any cycle on or after the push is safe, since the responses already sent answer
       distinct requests issued before them, so the exact next value only saves a cycle.
     - Bench run ``test=scatter``, which checks every MemData against the reference model's data and
       every BIConflictAck against the responses before it, with acknowledgements and crossbar
       responses contending for ``ltx_`` at each BIConflict.
   * - F10
     - medium
     - Each BIConflict that finds requests outstanding closes the port for the slowest outstanding
       round trip L plus about 8 cycles. With one BIConflict in 200 requests, ``test=scatter`` can reach
       at most about 200 / (208 + L) decisions a cycle, so its bar of 0.5 cannot be met for L above
       about 192 cycles. The specification gives no latency range for the run, and it weighs the
       mechanisms at latencies of hundreds of cycles.
     - The specification states the latency range of the run's crossbar and derives the bar from it,
       together with the run's own rate without BIConflicts. A slowest latency of 120 cycles, for
       example, bounds the run at about 0.61 decisions a cycle.
     - Bench run ``test=scatter``, which prints decisions a cycle, GB/s, the number of BIConflicts, the
       slowest latency in its window and the cycles with the hold on, and fails below the derived
       bar.

The models are the message model and the pipeline model of the specification, section Protocol
models.
