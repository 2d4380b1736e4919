Protocol models
===============

The port's protocol is checked with two Murphi models before its RTL is written. The message model
follows requests, snoops and responses between the hosts, the port and the devices. The pipeline
model follows the C1 to C4 decision pipeline cycle by cycle, with its tables. Both are explicit-state
models for ``rumur``, and each one explores every reachable state of its small configuration.

You run both from the top of the checkout with ``make model`` (or ``make -C model``). The default
target generates each verifier, compiles it with ``cc -O2 -mcx16``, runs it on two threads and fails
if either model finds an error or gives no verdict. Verifiers and logs go to ``build/model/``. The
runs take about four minutes and are not part of CI. You need the Debian package ``rumur``.

``make -C model findings`` checks that each finding below still gives its counterexample. Each model
has a set of rule switches near its top. Every switch holds the rule that the specification states,
and the target flips one switch at a time and expects the verifier to fail.

Message model
-------------

The message model (``model/messages.m``) contains:

* two hosts, each with a cache state per line (I, E or M), a link buffer of two messages towards the
  port, outstanding requests, a count of write-backs in flight per line and a snoop state per
  back-invalidate entry,
* two lines of one granule in one tracker set,
* the tracker, two back-invalidate entries with their holder masks and counts, and a queue of two
  requests, decided or undecided,
* devices that act on each request as it is issued, and a crossbar that holds up to two issued
  requests and returns their responses in any order,
* a buffer of two local responses (poisoned requests and BIConflictAck) towards the hosts, and the
  BIConflictAck fence with its hold,
* a fabric manager that reassigns the granule, with the leaving state, the walk, the drain of the
  entries and the acknowledgement.

The set has one way, so that the two lines compete for it and every install into a full set evicts.
With two ways and two lines no eviction would ever happen. Three lines in two ways give more than
12 million states without finishing in five minutes, so the pipeline model covers that geometry.

Hosts issue MemRd with meta A or I, MemWr and MemWrPtl with meta I, store into an exclusive line,
drop clean lines silently and write dirty lines back. At most two requests are outstanding over both
hosts, and write-backs are not counted against that limit. A host that does not own the granule only
tries exclusive reads. On a BISnp, a host with an outstanding request to the line sends BIConflict
and waits for BIConflictAck. It then invalidates its copy, writes it back if dirty, and sends BIRspI
only after the write-back has completed. Since responses pass each other, a host may read a line
again and write it back while its earlier write-back of the line is still in flight, so the host
counts its write-backs. The link may put a MemWr or BIConflict ahead of a request that is stalled for
``lrx_ready``. The port admits a MemRd or MemWrPtl only with a free queue slot, a local response slot
and room at the crossbar, and a MemWr or BIConflict with a local response slot and room at the
crossbar.

Any outstanding request may be answered next. A crossbar response reaches the host in the step in
which the crossbar returns it, since the hardware forwards crossbar responses in arrival order and
so adds no reordering of its own. A BIConflict that finds no crossbar request outstanding is
acknowledged at once. Otherwise its BIConflictAck is held, and while it is held the port admits
nothing from either host and the queue neither releases nor replays its head. BISnps, BIRsps, the
walk and crossbar responses carry on. The acknowledgement joins the local responses as soon as no
crossbar request is outstanding, which is the level of the issued and sent counts in the
specification, section BIConflictAck fence.

The switch ``DRAIN_FENCE`` selects the fence and is true by default. Set to false, it gives the
count fence of release 1.1 instead. Each held acknowledgement then waits for as many crossbar
responses as requests were outstanding when its BIConflict was admitted, any response counts, and
nothing is held. This variant exists only for finding M6.

The model checks:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Property
     - Check
   * - Ownership
     - A line is cached only by the granule's owner, and only while the tracker lists that host for
       the line or a live entry still waits for that host's BIRsp.
   * - Data
     - A read is never served while a host holds its line dirty or a write-back of the line is still
       on the link. A write-back is never answered with a poisoned Cmp. A request bypassing the queue
       never passes an earlier queued request to its line.
   * - Order
     - Requests to one line reach the devices in arrival order, except that a MemWr may pass an
       earlier MemRd or MemWrPtl that waits in the queue (finding M5). A BIConflictAck reaches its
       host only after the response to every crossbar request that was outstanding when its
       BIConflict was admitted. Those requests are marked at the admission, and the host checks that
       none of them is still at the crossbar when it takes the acknowledgement.
   * - Messages
     - A completion, BIConflictAck or BIRsp that the receiver does not expect is an error, and so is
       a BISnp for a tag that the host still answers.
   * - Deadlock
     - Hosts and manager may stop starting work at any time. From then on, a state whose every
       transition leads back to itself is reported as a deadlock (``--deadlock-detection
       stuttering``), so every request, snoop and reassignment must complete.

The model leaves out the decoders and decoder writes, shared reads, MemWr with meta S or A, a
granule without an owner, credits other than the queue, local response and crossbar slots, and the
sets that the walk reads in other cycles. The walk allocates a second entry for a line that already
has a live entry, where the hardware invalidates the way without one. This only adds snoops.

The crossbar reorders responses but not requests. Requests to one line take effect at their device
in issue order. At most two requests are outstanding at the crossbar, and a third waits for room.
Admission is one step, so the requests that the hardware still has in C0 to C3 when the hold rises
are not modelled. They are issued after the BIConflict and can only delay its acknowledgement. The
hold for 1,000 outstanding requests, the reset of the counts and stray responses are left to the
testbench. The model checks the fence for order but not for progress under load. Its deadlock check
first stops new work, after which every outstanding request drains. A copy of the model without the
hold, with the level check alone, also passes (9,060,554 states). That the hold keeps a stream of
new requests from starving a waiting acknowledgement therefore rests on the argument in the
specification and on the testbench.

Pipeline model
--------------

The pipeline model (``model/pipeline.m``) contains one host and three lines in one set of two ways,
two back-invalidate entries and a queue of two. Each transition is one clock cycle, in which the
ingress offers a request (MemRd with meta A, MemWrPtl or MemWr, to any line) or a bubble, at most one
entry receives its last BIRsp, and the victim way is a free choice among the eligible ways. That
choice includes the round-robin order of the hardware. Within the cycle:

* C1 reads the tracker set. C2 compares the line with the registered entries and counts on a
  matching entry from that cycle.
* C3 decides by the rules of the specification, section Decision, and writes the tracker. The write
  is forwarded to the requests in C1 and C2. C3 also ties the request to the entry that the request
  in C4 allocated in the cycle before, when the lines match.
* C4 sends the request to the crossbar, enqueues it, or applies the outcome of a replay to the
  queue head.
* In a bubble, a decided head whose entry is complete leaves the queue, or an undecided head is
  replayed into C1. One replay is in flight at a time.
* An entry retires at the end of a cycle when it is complete and its count is zero.

The ingress admits a MemRd or MemWrPtl only while the queue could take every request in C1 to C4
plus one. A MemWr is always admitted.

The model checks:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Property
     - Check
   * - Order
     - A request that goes to the crossbar from C4 has no earlier request to its line in the queue,
       except a MemWr (finding M5).
   * - Data
     - A MemRd or MemWrPtl never reaches the crossbar while an incomplete entry covers its line.
   * - Holders
     - A line that the host may hold is listed in the tracker or by an incomplete entry. There is at
       most one live entry per line.
   * - Retirement
     - An entry never retires while a request in C3, C4 or the queue counts on it.
   * - Deadlock
     - From every reachable state, with the ingress idle and every snoop answered at once, the queue
       and the pipeline empty within 24 cycles.

The model leaves out ownership, decoders and the fabric manager, more than one host, MemRd with meta
S or I, credits and the response path, the BISnp issue delay (a BIRsp may arrive in any cycle after
the allocation) and the single-port rule of the data memories. A retired entry may be reused in the
next cycle, earlier than the hardware allows.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Model
     - States
     - Rules fired
     - Verifier time
     - Result
   * - Messages
     - 7,373,998
     - 32,457,585
     - 115 s
     - no error
   * - Pipeline
     - 1,056,289
     - 7,301,696
     - 103 s
     - no error

The figures come from the run of ``make model`` for release 1.2, on two threads bound to two cores.
It took 3 minutes 57 seconds with generation and compilation. With the in-order crossbar of release
1.1 the message model had 2,140,550 states. It has more now because responses wait at the crossbar
and may return in either order. ``make -C model findings`` takes about 1.5 minutes.

Findings
--------

Each finding is listed with the switch that brings back the rule it removed, the failing property,
the counterexample as found, and the decision. In the traces, H is the owning host, L0 and L1 are the
lines, and E is an entry.

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - ID
     - Switch
     - Counterexample and decision
   * - M1
     - ``WB_READY_PATH``
     - Deadlock. H reads L0 with meta A, which evicts L1 into E. H reads L1 twice with meta I, and
       both reads are tied to E, so the queue is full and ``lrx_ready`` is low. H receives the BISnp
       with reads outstanding and sends BIConflict, which cannot enter. E waits for the BIRsp, the
       BIRsp waits for BIConflictAck and the queue waits for E. Kept: ``lrx_wb_ready`` admits MemWr
       and BIConflict without a queue slot.
   * - M2
     - ``ACK_AFTER_READ_DATA``
     - Order ("BIConflictAck ahead of the response to an earlier request"). H reads L0 with meta A,
       and the read is still at the crossbar when a reassignment walk snoops L0 into E. H sends
       BIConflict, which is acknowledged at once, so the BIConflictAck reaches H ahead of the MemData.
       H would conclude that the snoop came before its read and answer BIRspI, E would retire, and
       the MemData would then leave L0 cached by H with neither the tracker nor an entry listing it.
       Kept: BIConflictAck follows the responses of every crossbar request issued before the
       BIConflict.
   * - M3
     - ``LEAVING_ACCEPTS_WRITEBACK``
     - Data. H holds L0 dirty when the ownership write marks the granule leaving. H writes L0 back,
       the MemWr is poisoned and the data is lost. Kept: a leaving granule accepts MemWr from its old
       owner.
   * - M4
     - ``LEAVING_ACCEPTS_CONFLICT``
     - Message. H reads L0 with meta A and the MemData is on its way when the ownership write marks
       the granule leaving. The walk snoops L0, and H sends BIConflict because its read is
       outstanding. A leaving granule that accepts only MemWr poisons the BIConflict, and H receives
       a poisoned Cmp instead of BIConflictAck. The snoop is never answered, so the walk's entry and
       the reassignment never complete. Change: BIConflict is exempt from the ownership check, as
       the specification, section Ownership, now states.
   * - M5
     - ``STRICT_WRITE_ORDER``
     - Order. H reads L0 and then L1 with meta A, which evicts L0 into E. H drops L0 and reads it
       with meta I, and the read is tied to E. H then writes L0 with MemWr, which never waits and
       reaches the device first. The pipeline model gives the same trace. Decision: the order is
       free. A MemWr must not wait behind a snoop that may need its data, and the link may already
       put a MemWr ahead of a stalled request. The read returns the MemWr's data. The specification
       states this outcome, and a host that needs the order waits for the read's completion.
   * - M6
     - ``DRAIN_FENCE``
     - Order ("BIConflictAck ahead of the response to an earlier request"). The count fence of
       release 1.1 with responses out of order. H reads L0 with meta A, and a reassignment walk snoops
       L0 into E while the read is at the crossbar. H sends BIConflict, whose acknowledgement is held
       for one response. H then writes L1 with MemWr, which the old owner of a leaving granule may
       still do. The crossbar returns the MemWr's Cmp first, the count reaches zero and the
       BIConflictAck reaches H ahead of the MemData for L0. Change: the drain fence of the
       specification, section BIConflictAck fence. The acknowledgement waits until no crossbar request
       is outstanding, and the port admits nothing and issues nothing from the queue while it waits.
   * - P1
     - ``FORWARD_C3_UPDATE``
     - Holders. MemRd L1 and MemRd L0 enter back to back into an empty set. L0 reads the set in C1
       before L1's install is written, so both pick way 0 and L0 overwrites L1. The host holds L1 and
       nothing tracks it. Kept: the C3 write is forwarded to C1 and C2.
   * - P2
     - ``CHECK_REQUEST_AHEAD``
     - Data. MemRd L1 and MemRd L0 fill the set. MemRd L2 evicts L1 in C3 and allocates E. MemRd L1,
       one cycle behind, compared the entries in C2 before E existed, so without the check against
       the request ahead it goes to the crossbar while E still waits for the host's write-back.
       Kept: C3 ties a request to the entry that the request ahead allocated.
   * - P3
     - ``COUNT_FROM_C2``
     - Retirement. After the same start as P2, the MemRd L1 behind the eviction evicts L0 into a
       second entry, and a request to L0 right behind it matches that entry in C2 in the cycle its
       BIRsp arrives. If the entry counts the request only from C3, it retires in that cycle while
       the request still carries the match, and it can be reused for another line. Kept: an entry
       counts its requests from the C2 match.
   * - P4
     - ``VICTIM_HAS_NO_ENTRY``
     - Holders. A MemRd re-installs L0 while L0's entry is live, tied to it. A later install into the
       full set picks L0's way as its victim and allocates a second entry for L0. Kept: a way whose
       line has a live entry is never a victim.

Findings M1 to M3 reproduce the second review's cases 1 to 3. The fourth of those cases, a further
ownership change during a walk, cannot arise in the model because the manager sends its next packet
only after the acknowledgement, and that acknowledgement follows the walk and every BIRsp. The
ownership check then shows that the old owner holds nothing once the new owner is written. The case
of a packet that arrives while one is outstanding is left to the testbench. Finding M6 reproduces
row T1 of the Greywacke-PSP design review.

Testbench runs
--------------

Each counterexample becomes one testbench run:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Finding
     - Run
   * - M1
     - Fill the queue with requests tied to one entry, then answer the entry's BISnp with
       BIConflict and with a dirty write-back while ``lrx_ready`` is low. Both must transfer under
       ``lrx_wb_ready``, and the queue must drain.
   * - M2
     - Hold back ``ltx_`` credits while a read's MemData is pending, evict or walk its line, and send
       BIConflict. BIConflictAck must follow the MemData on ``ltx_``.
   * - M3
     - Reassign a granule while the old owner writes back a dirty line. The MemWr must complete
       without poison, and the new owner's read must return its data.
   * - M4
     - Reassign a granule while the old owner's read of a tracked line is in flight, and answer the
       walk's BISnp with BIConflict. BIConflictAck must arrive without poison, and the reassignment
       must be acknowledged after the BIRspI.
   * - M5
     - Queue a MemRd behind an entry of its line, then send a MemWr to the same line. The MemWr must
       leave on ``xrq_`` first, and the read must return its data.
   * - M6
     - ``test=reorder``. Snoop a line while the host's read of it waits at a slow device, answer with
       BIConflict, and let a later request to a fast device be answered first. The BIConflictAck must
       follow the read's MemData on ``ltx_``.
   * - P1
     - Send exclusive reads of two lines of one set back to back into an empty set, then evict both.
       Both lines must be snooped.
   * - P2
     - Send a read that evicts line L, followed in the next cycle and one cycle later by a MemRd and
       a MemWrPtl to L. Both must wait for the BIRsp of L's entry.
   * - P3
     - Send a request to L in the cycle L's entry receives its last BIRsp, and allocate a new entry
       right after. The request must wait on the old entry until it leaves, and the new allocation
       must use another entry.
   * - P4
     - Fill a set with lines whose entries are live and whose tied requests have re-installed them,
       then send a read that misses in the set. It must wait undecided, and no line may get a second
       entry.
