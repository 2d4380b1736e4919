Greywacke-PSP design review
===========================

Reviewers who had no part in the plan worked concrete cases through it, and each fix below went into
the plan before design work started. Rows R1 to R13 come from the first review of the plan. Rows
S1 to S6 come from a second review of the fixed plan, read against the requirements without running anything, and were fixed in the specification before the RTL of those units. Rows P1 to P4 come from a pipeline review of the response stage that was added to the response path after RTL freeze (specification, section Response path), worked cycle by cycle through the RTL. No requirement was eased. Row T1 is a
later finding on the crossbar's response order, worked through the RTL of the response path and shown
in the bench. It is not fixed, and its obligation on the crossbar stands in the integration notes.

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
     - Bench run ``test=evict``: back-to-back and one-apart requests to a line whose first request evicts. Pipeline model.
   * - R2
     - high
     - Every eviction cost an ingress bubble and a BISnp round trip. Random caching reads over 1,100 lines reach at most 0.93 decisions a cycle, and a sweep over 2 MB at most 0.35 with a 40-cycle round trip.
     - As R1.
     - ``test=read`` with a working set above 1,024 lines, which prints ``read_gbps`` (goal 72). ``test=workload``, which prints ``decisions_per_cycle`` and ``write_gbps``.
   * - R3
     - high
     - A dirty victim's write-back matches its own entry and queues behind it. The host sends BIRsp only after the write-back completes, so the port hangs. With 16 live entries ``lrx_ready`` is low and no write-back can enter at all.
     - Write-backs never wait, and ``lrx_ready`` reserves no entry. A request that finds no entry waits undecided and is replayed from the queue head.
     - Message model with the host sending BIRsp after the write-back's completion. Bench run ``test=evict``: 16 dirty evictions outstanding.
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
     - Pipeline model. Bench run ``test=evict``: requests from four cycles before to two after the cycle the entry completes.
   * - R7
     - high
     - A fabric-manager write lands in C3 after requests in C1 and C2 have read the old decoders and owner. Those requests, and queued ones, leave for the old device or owner.
     - The packet takes its own slot in the pipeline and writes decoders at C1 and owners at C2. Queued requests carry the decoder number, its write count and the granule, and are checked again on release.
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
     - Bench runs ``test=evict`` (16 dirty evictions with a full queue) and ``test=partial`` (mask store full behind a modified victim). Message model.
   * - S2
     - high
     - Host 1 reads nine lines 8 KB apart, starting with X, so the ninth evicts X while X's read is still at the device. The host answers the BISnp with BIConflict, and a BIConflictAck sent at once overtakes X's data. The host takes the snoop as older than its read, answers BIRspI, and then caches X with no tracker entry, so a later reassignment never invalidates it.
     - BIConflictAck waits until every crossbar request issued before the BIConflict reached C4 has had its response sent on ``ltx_``. The crossbar returns this port's responses in request order, so a count of issued and answered requests is enough.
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
     - None before release 1.0. The crossbar must return this port's responses in request order, which
       costs it a reorder buffer per port, and the integration notes state this obligation. A fence
       that records the tags outstanding at the BIConflict's C4 and waits for them does not depend on
       the crossbar's order. It is a functional change left for a release after 1.0.
     - Bench run ``test=reorder``, outside sign-off's runs, is expected to fail: the BIConflictAck
       leaves one cycle after Y's MemData and 179 cycles ahead of X's, and the ordering check reports
       it. It is a known limitation, not a passing test.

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
     - Bench run ``test=reset`` (exactly 8 ``ltx_`` transfers with every return held), runs ``test=isolation`` and ``test=mixed`` with 20% to 60% of the returns held, the host's check of every transfer against its credits, and the reference model's order check. ``test=reset`` also checks an uncontended local response at the stated latency.

The models are the message model and the pipeline model of the specification, section Protocol
models.
