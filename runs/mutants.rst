Mutants and coverage
====================

Sign-off draws 30 mutants over all modules and 20 more in control logic, and the bench must catch 26 and 14
of them. The first draw on commit 9e2e22e, with the twelve runs as then written, caught too few:

=================  ===============  ===============  ===============
Draw               9e2e22e          3cd9c32          9305fac
=================  ===============  ===============  ===============
all modules        19 of 30         23 of 30         26 of 30
control logic      13 of 20         16 of 20         19 of 20
=================  ===============  ===============  ===============

The survivors showed what the bench did not exercise: presence bits of hosts other than the few it used,
the per-granule logic of the ownership table for granules it never touched, MBIST select masks and fault
paths (no macro model could fail), and the test clock mux. The bench now drives all sixteen host IDs, owns,
walks and checks all 256 granules, runs MBIST with a stuck cell in every macro on five select masks through
a fault package that the macro models read, and reads IDCODE with the TAP on ``core_clk`` in test mode. The
RTL timing work between the first two runs moved part of the draw, and the two new survivors it brought (a
window register bit of a queued slot and the second free entry) got cases of their own.

Line and branch coverage on commit 9305fac is 99.6% of each (908 of 912 lines, 465 of 467 branches). The two
branches left are default arms of state machines that use six and five of their eight codes.

Survivors on 9305fac
--------------------

- The tracker clear does not reset the replacement pointer of a set. The interface leaves the victim choice
  free, so the bench does not check it. Stating the victim order in the specification would make it
  checkable.
- The first-failing-address register reloads the same address while MBIST runs (``first_capture`` stuck at
  1), which no port shows.
- With the clock input of one wrapper's fail-address gate stuck high, that register captures on the
  falling edge of the same cycle, which gives the same value in every fault run.
- Two compares (an entry's line in the tracked-way match and the hazard check's way compare) need a tracked
  way invalidated by a MemWr with meta I while its entry is live, in a set where that way is the only
  eligible one. The ``models`` run now builds it (the freed-way case below).

26 of 30 is exactly the bar, so a new draw can fail again.

Freed-way case
--------------

The ``models`` run now fills set 52, ties a re-read to the live entry of each of its lines, drops one of
them with a MemWr with meta I, installs a new line into the emptied way, and misses once more. The
interface allows only the new line as the victim of that miss. The case passes on the RTL, and all sixteen
bench items pass with it.

Sign-off draws its mutants from a fixed seed, and the two survivors of the last bullet above are numbers 1
and 11 of that draw. Each was built into sign-off's mutated netlist and switched on with its
``+signoff_mutant`` number, as the mutants check does, with the RTL files left unchanged:

========================================================  ==============================  ==============
Mutant                                                    Earlier bench, all twelve runs  ``models`` now
========================================================  ==============================  ==============
1, ``bi_engine`` ``g_entry[7].held_line[5]`` stuck at 0   survives                        caught
11, ``hazard_check`` way compare inverted                 survives                        caught
========================================================  ==============================  ==============

Both fail in the new case alone: the miss in set 52 gets no BISnp, and two Decision rule 3c checks follow.
The case reaches entry 7 and entry 11 through the order in which entries are taken, which the interface
leaves free, so an RTL that takes entries in another order can pass it without exercising these two
compares. The whole mutants check with this bench is in the sign-off record.

Survivors on 308ca04
--------------------

Run ``mut_before`` is sign-off's bench and mutant checks on commit 308ca04 (``signoff run
signoff/greywacke_psp.toml --only bench,mutants -j 3`` after ``make macro-views``). It caught 28 of 30
and 19 of 20, and named three survivors:

.. code-block:: text

   note: survivor 8 (all): rtl/snoop_tracker.sv:120: snoop_tracker.clear stuck at 0 in 'clear && clear_set == 7'(set)', in the logic of snoop_tracker.pointers
   note: survivor 13 (all): rtl/clock_gate.sv:19: order_queue.g_data[0].ram.command_gate.clk stuck at 1 in 'clk & enable_latched', in the logic of snoop_tracker.g_way[6].ram.fail_address_gate.gated_clk
   note: survivor 96 (control): rtl/mbist_controller.sv:250: mbist.first_capture stuck at 1 as the condition of 'first_fail_address <= selected_address;', in the logic of mbist.first_fail_address

None of the three changes anything that the Greywacke-PSP interface specifies, so no test at the
ports can catch it, and the bench gained no check for them. Each was switched on in the mutated
netlist with its ``+signoff_mutant`` number, as the mutants check does, and run with the bench:

* Mutant 8 leaves the round-robin pointer of set 71 alone during the tracker clear, so after a core
  reset or MBIST that set starts its victim search from whatever the pointer held. Every pointer value
  names a way, and the search still passes over ways with a live entry, so the only change is which
  eligible way is evicted first. The interface leaves that choice free and says that you must not
  depend on it, so the bench does not check it. Runs ``test=evict`` and ``test=models`` with the
  mutant on gave the same BISnp sequence as without it, since neither evicts in set 71 after a clear.
  To catch it, the interface would have to state the victim order: every pointer at way 0 after a
  clear, the victim the first eligible way at or after the pointer, and the pointer then one past the
  victim. With that stated, a case that evicts once in every set after a reset and checks each BISnp's
  line would catch it. That is a specification change, left open.
* Mutant 13 drops the clock from the AND of the fail-address clock gate in tracker way 6's wrapper, so
  that gate's output follows its latched enable. The register then captures at the falling edge in
  the middle of the cycle in which the first failure is flagged, instead of at the next rising edge.
  Its input comes from a register that changes only at rising edges, so both capture the same address.
  The enable is high for one cycle at a time, because the fail flag it depends on sets in the next
  cycle, and the flag is cleared only at a start or a core reset, when at most one check is in flight. With ``scan_en`` held low,
  as the interface requires in function, no input sequence tells the two apart. The ``test=mbist`` run
  with the mutant on printed the same lines as without it.
* Mutant 96 lets the controller's first-failing-address register load the selected wrapper's address
  in every cycle instead of once. Before the first failure the selection is empty and the address
  loads 0, which is its reset value. After it, the selected wrapper's address no longer changes until
  the next start or core reset, and both clear the selection. The register therefore holds the same
  value in every cycle as in the design, and the ``test=mbist`` run with the mutant on printed the same
  lines as without it. Sign-off's proof cuts the wrappers out and treats their addresses as free
  inputs, which is why it cannot set the mutant aside.

Mutants 13 and 96 are equivalent at the ports, as worked from the RTL above. That was reasoned and
shown on the existing runs, not proved by a tool.

Run ``mut_after`` repeated the check on commit 453c4d1, whose bench adds the directed case
``test=reorder`` (design review row T1) and a reordering crossbar model that is off in every sign-off
run. The draw did not move.

=================  ============================  ============================
Draw               ``mut_before``, 308ca04       ``mut_after``, 453c4d1
=================  ============================  ============================
all modules        28 of 30                      28 of 30
control logic      19 of 20                      19 of 20
survivors          8, 13, 96                     8, 13, 96
bench              16 of 16                      16 of 16
=================  ============================  ============================

Both runs wrote into the build folder's ``signoff/mut_before`` and ``signoff/mut_after``. The case
``test=reorder`` is not one of sign-off's runs, because it is expected to fail.

Draw after the response stage (runs fn_rtl and fn)
--------------------------------------------------

The lane copies of the read pointer and the response stage ahead of the ``ltx_`` registers (specification,
section Response path) moved the draw. Run fn_rtl is the function check of the RTL change with the bench
as it was (``signoff run --only lock,design,bench,coverage,mutants``). It passed every bench item, but one
control mutant that the earlier draw did not hold survived:

.. code-block:: text

    note: survivor 101 (control): rtl/bi_engine.sv:184: 'track_set && track_index == 4'(entry)' stuck
    at 0 as the condition of 'entry_way[entry] <= track_way;', in the logic of bi_engine.entry_way

The mutated netlist shows that the mutant holds the way register of entry 14 alone. Only the victim chain
in set 101 ties a re-read to entry 14, and there all 16 entries are live when the miss with every way live
arrives, so the miss waits for want of an entry whatever the live-way mask says. The bench now answers the
six reserved entries' snoops first in that case. The miss then finds free entries and waits on the live
ways alone, and with entry 14's way lost it evicts that way. Run fn is the same check on the new bench:

=====================  ===========================  ===========================
Figure                 fn_rtl (RTL change)          fn (RTL change, new bench)
=====================  ===========================  ===========================
bench                  16 of 16                     16 of 16
lines, branches        99.58%, 99.57%               99.58%, 99.57%
mutants, all           28 of 30                     28 of 30
mutants, control       18 of 20                     19 of 20
read, write            72 GB/s, 72 GB/s             72 GB/s, 72 GB/s
=====================  ===========================  ===========================

Mutant 101 is caught in ``test=models``. The survivors left are numbers 8, 13 and 96, all three of kinds
listed above (the replacement pointer, a fail-address gate's clock and the first-failing-address reload). The uncovered lines are default arms of
two state machines. Neither run went past the function checks.

Victim order
------------

Mutant 8 survived because the interface left the victim choice free. The Greywacke-PSP interface
now states the victim order that the RTL implements (section Victim order): the tracker clear puts
every set's pointer at way 0, the victim is the first way at or after the pointer, wrapping, whose
line has no live entry, and the pointer then names the way after the victim. The reference model
follows the tracker contents and the pointers by that rule for the cases that feed it.

The ``reset`` run now begins with a sweep of all 128 sets by host 1. It fills every set, misses
1 + (set mod 7) times in each set, core-resets the block, fills every set again, and misses twice
in each. Every BISnp of each sweep must name a line that the model predicts as a victim, and every
predicted victim must get one. No line of the sweep has a live entry when its set misses, so the
sweep checks where the pointer starts after the clear and how it steps, and not the skip over
ways with a live entry. The ``models`` run still checks that skip only as the one eligible way of
a set. A last core reset empties the tracker, so the cases after the sweep start as before.

Run ``fn`` is ``signoff run signoff/greywacke_psp.toml --only lock,design,bench,coverage,mutants
-j 3`` on commit 08c2489 after ``make macro-views``. Its ``reset`` run on the RTL printed:

.. code-block:: text

   [1919] victim sweep from power-up done: 507 BISnp, 0 not predicted, 0 predicted and missing
   [3583] victim sweep after the reset done: 256 BISnp, 0 not predicted, 0 predicted and missing

With mutant 8 switched on, the same run failed in set 71 alone, in both sweeps. The mutant runs
start every register at ones, so the pointer of set 71 was at way 7 from power-up. Its two misses
in the first sweep evicted ways 7 and 0 where the rule picks ways 0 and 1, and left the pointer at
way 1, which the reset kept. The two misses after the reset then evicted ways 1 and 2 instead of 0
and 1:

.. code-block:: text

   CHECK FAIL cycle 1919 [Victim order] BISnp for line 0000004003c7 of set 71, which the victim rule does not pick
   CHECK FAIL cycle 1919 [Victim order] no BISnp for line 0000004000c7, the victim in way 1 of set 71
   CHECK FAIL cycle 3583 [Victim order] BISnp for line 000000400947 of set 71, which the victim rule does not pick
   CHECK FAIL cycle 3583 [Victim order] no BISnp for line 000000400847, the victim in way 0 of set 71

The sweep compares the BISnp lines of a sweep as a set, because the interface leaves the order of
BISnps free. The line that both orders evict in each sweep therefore matches, and each sweep
reports one line too many and one missing.

=================  ============================  ============================
Draw               ``mut_after``, 453c4d1        ``fn``, 08c2489
=================  ============================  ============================
all modules        28 of 30                      29 of 30
control logic      19 of 20                      19 of 20
survivors          8, 13, 96                     13, 96
bench              16 of 16                      16 of 16
line coverage      not run                       99.57% (936 of 940)
branch coverage    not run                       99.57% (461 of 463)
=================  ============================  ============================

The four lines and two branches left uncovered are the same default arms as before, in
``bi_engine`` and ``response_path``. The ``reset`` run grew from 4,613 to 8,174 cycles.

Mutants 13 and 96 read once more
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both were worked through the RTL again, with the cases that the first reading did not name.

Mutant 13 makes the fail-address register of way 6 capture more than once only while its fail
flag stays clear with a mismatch present for two cycles or more. That needs a clear in flight,
which happens at a start or in a core reset. A core reset in the middle of a run with a faulty
column may leave two failing checks in flight while the clear is held, so the original captures
the second address and the mutant keeps the first. With ``scan_en`` high the original captures in
every cycle and the mutant not at all. Neither value can be read: the controller takes a wrapper's
address only in a run in which that wrapper failed, and the wrapper's first failure in that run
loads the register in both designs, in the same cycle's value. So no port sequence tells them
apart, and no test was added.

Mutant 96 loads the controller's first failing address in every cycle. Before the first capture
of a run the selection is empty and the load is 0, the reset value. The selection is set in the
same edge as the original's capture flag, so both load the same address one edge later. The
selected wrapper's address cannot change afterwards, because its fail flag stays set until the
next start or core reset, and both also clear the selection and the address. The two designs
therefore hold the same register value in every cycle, not only at the ports, and no test was
added. Sign-off's proof cuts the wrappers out and takes their addresses as free inputs, which is
why it cannot show this.

Both readings are by hand from the RTL and were not proved by a tool. Their earlier runs with each
mutant switched on, recorded above, still stand.

Host and write-back term registered in C1 (commit 668af34)
----------------------------------------------------------

``signoff run --only mutants`` on the RTL of commit 668af34 (``mut``, three cores, 250 s) caught 29 of 30
and 19 of 20. Its survivors are numbers 12 and 95 of this draw, the same two mutations as 13 and 96
above: the fail-address clock gate of tracker way 6 and the controller's first-failing-address load.
The draw now takes its ownership mutants from the new row term, and all of them were caught: an inverted
``valid`` in the row's owner compare (``test=reassign``) and an inverted ``read_leaving``
(``test=evict``) among them. Bench 16 of 16 and coverage passed on the same RTL (``fn``, 137 s).

Drain fence (release 1.2, commit accfb8e)
-----------------------------------------

``signoff run --only lock,design,bench,coverage,mutants`` on the sources of commit accfb8e (``r12_func``,
five cores, 378 s for the mutants) passed: bench 16 of 16, coverage, and 29 of 30 and 19 of 20 mutants.
The survivors are numbers 13 and 95 of this draw, the same clock-gate and first-failing-address
mutations as before. The control draw reaches the new logic: number 108 inverts ``!drained`` in the
count of sent responses and is caught by ``test=reset``: the counts no longer come level, the hold
stays on, and the run's progress check fails with 525 requests queued at the host. The bench now has the runs ``test=reorder`` and ``test=scatter``, and the cases of
``test=evict`` and ``test=mixed`` run inside ``test=conflict`` and ``test=models``, so the runs named
for earlier draws above are those of their time.

Gated back-invalidate entries (release 1.3, run gating_fn)
----------------------------------------------------------

``signoff run --only lock,design,bench,coverage,mutants`` on the RTL with the gated victim pointers,
back-invalidate entries and local response slots (run ``gating_fn``, eight cores) passed with 29 of 30
and 18 of 20. Two survivors are the clock-gate and first-failing-address mutations of the earlier
draws. The third, number 108 of this draw, makes the core reset load 1 instead of 0 into the tie
count of back-invalidate entry 14 (``rtl/bi_engine.sv``, the reset branch of the entry's gated
registers). No port shows it by a reading of the RTL: the entry is not live after a reset, and its
allocation loads the count with 0 before anything reads it. The check's equivalence proof did not end
in its time, so the mutant counts as a survivor. The testbench is locked, so no test was added for it.
