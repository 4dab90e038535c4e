r10: the proof of mutant 12 after release 1.0
==============================================

Run r10 changes no RTL, constraint or layout: the figures of the layout
stay those of run r9 (release 1.0, commit f3a0a63). It is a set of proof
runs on surviving mutant 12 of sign-off's mutant check, in which the MAC
array's clock gate is held open (``seq_busy`` stuck at 1 in the logic of
``enable_mac``). The miter is ``tests/cases/mutants/miter_mac.sv`` at commit
41bc011.

What was open
-------------

In run r9 the miter's base case passed to depth 12, and its induction
failed from a state that no run can reach: the sequencer idle at pass 6
with sample 4, and every lane holding a valid job of number 160, past the
last job (152). The induction counterexample of that run named the
assertion that no combining select is set after the combining passes.

What changed
------------

The miter gained 64 assertion lines, each an invariant of the design that
the induction may then assume at earlier steps:

* pass counters: idle only at the first pass or past the last one, with
  sample 0, and busy without running only past the last pass; the job base
  as a function of the pass; a valid lane job lies below the number of
  jobs; combining lanes, their next selects and selects only in combining
  passes and for the first edges of the pass after them;
* training state: the write-back pipe holds the end of the pass before for
  its first twelve edges, and ``trained`` holds once it has passed; ``busy``
  holds while ``waiting`` does;
* the drain after the last pass: lane jobs and next selects, and the basis
  and observation words word by word;
* the weight read pipe: empty while idle and at a start, and empty again
  one stage an edge after the combining passes;
* starts only while idle, one edge after the start input, with the
  sequencer's gate enable set; the sequencer's gate open while it is busy;
  the original MAC gate equal to the sequencer's; the mutant's gate open;
* every gate flop and latch outside the MAC array equal in both copies.

Each failing induction of the changed miter was read from its trace, at
depths 2, 4, 6 and 8 (about a minute to five minutes each), and the
invariant that the trace broke was added, until no trace was left. One
intermediate version (commit ffe41bd) also claimed that the lanes' selects
and operands drain a few edges after the last pass. That is false: the
selects hold until the next pass's window, so the operands drain only with
the window's taps, as the assertions of run r9 already said. The depth-2
traces showed it, and those lines were taken out again; the runs of the
table below marked "ffe41bd" used that version, so they could not have
passed.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ffe41bd: ``make mutant-miter-12_enable_mac`` (depth 12, 1,800 s wall)
     - base case passed to depth 12; the induction had not answered when
       the wall time ended (no verdict)
   * - ffe41bd: depths 4 and 6 with Yices, depth 4 with Z3 and with Yices
       unrolled, 3,000 s wall each
     - base case passed in each; each induction reached its step 1 and had
       not answered after 30 to 50 minutes when the wall time ended
   * - 41bc011: ``make mutant-miter-12_enable_mac`` (depth 12, 1,800 s wall)
     - base case passed to depth 12; the induction had not answered when
       the wall time ended (``12_enable_mac: NONE after 1800 s, depth 12``)
   * - 41bc011: depth 2 with Yices, 2,700 s wall
     - base case passed; the induction reached its step 1 after 2 seconds
       and had not answered 45 minutes later
   * - 41bc011 without its line ``busy`` without running only past the
       last pass: depths 4 and 6 with Yices, 2,700 s wall each
     - base case passed in each; the inductions were at their steps 1 and 3
       and had not answered 43 minutes later
   * - broken variant (gate stuck shut), depth 12, at ffe41bd and 41bc011
     - FAIL in the base case at step 3, on the assertion that the mutant's
       gate stays open; it no longer reaches a port assertion first
   * - equivalence checker, two relaxed claims, 1,800 s each
     - no answer (exit 2) for both; see the section Mutant proofs of the
       tools' README

No run of 41bc011 found a failing state, and none proved the induction
step. The slow queries hold the two copies' multipliers under conditional
equalities (``settled`` or ``trained``), which the solvers bit-blast
without merging the copies; that is the likely cause, not a measured one. Mutant 12 therefore stays open in
``signoff/pending`` as ``mutant_proofs``, and ``make mutant-miters-open``
still ends without a PASS. A weakness of the broken variant is listed
above: since the miter now asserts the mutant's gate state, the broken
gate is caught by that assertion rather than by a difference at the
array's ports.

r11: mutant 12 proved with abstract products
============================================

Run r11 changes no RTL, constraint or layout either; the layout's figures
stay those of run r9. It is the proof of mutant 12 at commit f5af7e0, with
the miter of r10 and one change to what the solvers see.

What called for it
------------------

Every induction query of r10 that did not answer held the two copies'
multipliers under conditional equalities: the lanes' operand registers agree
once the pass has settled, and their products must then agree one edge
later. Proving two copies of a multiplier equal bit by bit, under an
equality that holds only in some states, is a query that the solvers did not
finish within 50 minutes.

What changed
------------

* ``tests/cases/mutants/abstract_products.py`` writes, for the miter only, a
  copy of the MAC lane in which each of its eight registered products comes
  from an instance of ``formal_product``: zero when either operand is zero,
  else a free value at each solver step. The script stops unless it replaces
  exactly eight products and leaves no multiplication behind, and
  elaboration stops on an operand wider than the instance takes.
* The miter assumes, for each lane and product, that the two copies'
  products agree whenever their operands agree.
* A real multiplier is one of the behaviours that this allows (it gives
  zero for a zero operand, and equal products for equal operands), so the
  abstract miter has every behaviour of the real one, and a proof of it
  holds for the real lanes. A failure of the abstract miter need not be a
  real one; none was left.
* The first induction of the abstract miter answered within 90 seconds,
  with a counterexample that started from the sequencer waiting for its
  last write-back while the write-back pipe still held a pass end. Three
  invariants of the write-back pipe went in: it is empty while the
  sequencer waits, it equals the final-pass pipe whenever no pass runs, and
  it holds at most one pass end.
* ``make mutant-abstract-bad`` runs the abstraction on three bad lanes: a
  count of seven, a multiplication that the pattern misses, and a 20-bit
  operand. Each stops with its own message.
* ``make mutant-miter-12_products_free`` runs the same miter with the
  products' agreement taken out (each assumption made true), at depth 4.
  It must not pass: the copies' products are then free of each other, and
  the induction must fail on a data equality.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - abstract miter before the three invariants, depths 2, 4, 6 and 12
     - base case passed; induction failed on ``writeback_pipe == '0 ||
       busy`` from the state above, after 90 s at depths 2 to 6 and after
       15 minutes at depth 12
   * - with the three invariants, depths 2, 4 and 6 with Yices
     - PASS (successful proof by k-induction) in about 10 minutes each
   * - ``make mutant-miter-12_enable_mac`` (depth 12, 1,800 s wall)
     - ``12_enable_mac: PASS after 562 s, depth 12``, successful proof by
       k-induction; again from commit f5af7e0 within ``make mutant-miters
       mutant-miters-bad``: ``PASS after 629 s``, with 6 and 107 passing and
       every broken variant failing, 1,063 s for the whole call
   * - ``make mutant-miter-12_enable_mac_bad`` (gate stuck shut)
     - ``12_enable_mac_bad: FAIL after 15 s, depth 12``, on the assertion
       that the mutant's gate stays open, at step 3
   * - ``make mutant-abstract-bad``
     - each of the three bad lanes stopped the abstraction with its message
   * - ``make mutant-miter-12_products_free`` (depth 4)
     - ``12_products_free: UNKNOWN after 149 s, depth 4``: the induction
       failed on the assertion that the lanes' ``product_i`` agree once
       the pass has settled, as it must

Mutant 12 is thereby proved equal to the RTL at the array's ports as the
tile takes them, under the miter's stated assumptions (both copies power up
alike, reset comes first, and a start comes only while the sequencer is
idle and lasts one cycle). ``make mutant-miters`` now holds mutants 6, 12 and
107, and the open target of r10 is gone from CI and ``make signoff``.

What stays listed: the equivalence checker still ends without an answer
(exit 2) on mutants 6, 12 and 107, and ``make mutant-proofs`` fails on them;
the k-induction miters stand in for it, so the row ``mutant_proofs`` of
``signoff/pending`` now lists that miss only. The weakness of the broken
variant named in r10 holds: it is caught by the assertion on the mutant's
gate, not by a difference at the array's ports.

r12: mutant 6 proved by the equivalence checker with own hints
===============================================================

Run r12 changes no RTL, constraint or layout; the layout's figures stay
those of run r9 (release 1.0). It is a set of equivalence checker runs on
the surviving mutants, at commit 44a392f and the commit that records it.

What called for it
------------------

The row ``mutant_proofs`` of ``signoff/pending`` listed the equivalence
checker's missing answer on mutants 6, 12 and 107, with the reason that each
proof needs an invariant that holds only under a condition. The checker's
own report on mutant 6 named the cause: the relation between the two
designs' registers "wants more map or inv lines", and its hint files can
state such lines, which it then proves rather than believes.

What changed
------------

* ``tools/mutant_hints.py`` writes a hint file from a template that names
  register bits by their source names, and stops on a name that a design
  lacks, a bit that synthesis removed or kept in another polarity, and any
  unexpanded name (see the section Mutant proofs of the tools' README).
* ``tools/mutant_hints/6_bank_wdata.lec`` states for mutant 6: the Gram
  store's write word agrees in both designs wherever a bank is written, its
  top 32 bits are zero, the word starts alike in both directions, and in the
  original's memory view a read issued in the last cycle has the macro's
  read flag set (so its read register never takes the view's unknown
  value). The first trials showed each line to be needed: without the last
  one the step failed on the read registers, without the top-bit line on
  bits 127 to 96, and without the start relations the checker could not show
  that the designs start inside the relation.
* The broken variant of mutant 6 runs with the same hints, and ``make
  mutant-hints-bad`` checks that the writer stops on removed bits.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``make -k mutant-proofs mutant-proofs-bad`` (4 threads, 600 s budget
       a proof; 28 min 45 s in all)
     - mutant 6: exit 0 (equal) after 8 s; mutant 27: exit 0 after
       1 s; mutants 12 and 107: exit 2 (no answer) after 562 and 569 s;
       broken variants: 27 and 6 exit 1 (a difference) after 2 and 6 s,
       107 exit 2 after 549 s, so the call fails on 12, 107 and the broken
       107
   * - ``make mutant-proof-6_bank_wdata`` alone, earlier in the run
     - exit 0 after 14 s
   * - ``make mutant-hints-bad``
     - the hint writer stopped on ``B{g_gram[0].u_gram_mem.rdata_q[127]}:
       removed by synthesis``, as it must
   * - hint trials on mutant 6, each read from the checker's report of
       what stays open (9 to 11 s each)
     - without the read-flag lines: the read registers false; without the
       top-bit lines: bits 127 to 96 of the write word false; without
       the start relations: the step held, the start condition not shown;
       with all lines: nothing left open

Mutant 6 is thereby proved equal to the original RTL at the ports of its
unit (the Gram store behind its clock gate with its two bank memories) by
the equivalence checker, with exit 0.

What stays open
---------------

Mutants 12 and 107 still end without an answer (exit 2), and so does the
broken variant of 107, so ``make mutant-proofs`` and ``make
mutant-proofs-bad`` still fail on them; the k-induction miters stand in for
the checker on both. What was tried on them by hand in this run, and not
kept in the repository:

* The unmutated tile unit against its own synthesis, without own hints:
  no answer after 1,200 s (no relation found, unknown values of the
  golden), so the unit that holds both mutants is beyond the checker's own
  search as it stands.
* For mutant 107, a smaller unit: the command registers (the mutant is
  equal only behind their refusal of a start while training is busy: by
  reasoning, not by a run, a restart during the last write-backs could stop
  the sequencer in mid-pass), the start flop and the two clock gates with
  their enable flops, the sequencer, the four basis memories and the MAC
  array with its lanes as boxes. Both the original and the mutant on that
  unit, with hints for the mutant and the memories' read flags, failed the
  first step on registers that equal names did not pair (the command
  registers' and the sequencer's result registers). On the original RTL
  against its own synthesis, with the command registers as a box as well,
  hints for the memories' read flags, explicit equalities for eight
  registers (the sequencer's result job, result valid and beam, and the
  array's two accumulators, two adder-tree words and weight word) and start
  relations for them, and with the reset holding the memories' write
  enables low (as the basis generator's reset does in the tile), the
  induction step held (18,617 goals), but the checker did not show that
  every power-up of the golden leads into the relation, with any of the
  start relations tried and with the claim on registers without a reset
  relaxed. In the one-way claim (each power-up of the netlist acts as one
  of the RTL, which lets off the other direction), the original on the unit
  with the command registers included was proved, with explicit equalities
  for eighteen registers. The mutant on that unit, with the conditions of
  the read registers on the window's load pipe, still failed the step on
  the load pipe and the read registers. With the sequencer's invariants
  that the miter of mutant 107 needed written as hint lines as well (busy
  while the load pipe or a pass runs, the drain after the last pass, the
  gate enabled while busy, a start taken only from idle), and the eleven
  registers that they name paired explicitly, the step still failed, in a
  state under reset with both clock gates' latches closed, on the
  registers that these lines name, and the checker named an unknown value
  of the golden. The attempt stopped there.
* Mutant 12 was not tried with hints: the invariants that its miter needed
  rest on auxiliary state (edges since the start, a flag for a pass ended
  on settled sums) that neither design holds, and they were not restated
  over the designs' own registers.

r13: the cause that leaves mutants 12 and 107 open in the equivalence checker
=============================================================================

Run r13 changes no RTL, constraint or layout; the layout's figures stay
those of run r9 (release 1.0). It is a set of equivalence checker runs at
commit 6a44a3c and the commits that record them (0eedfe8, e0e57a8 and
624f625). The settings are named in the section Mutant proofs of the
tools' README.

What called for it
------------------

The row ``mutant_proofs`` of ``signoff/pending`` lists the checker's
missing answer on mutants 12 and 107. Run r12 had stopped on the
hand-built unit of mutant 107 with the induction step failing, from a state
under reset with both gate latches closed, on the registers that the
sequencer's invariants name.

What was run
------------

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - the tile units of mutants 12 and 107, with the kit's clock gates read
       as enables of their flip-flops, 900 s each
     - no answer (exit 2), no relation found and unknown values of the
       original, as in run r12
   * - the hand-built unit of mutant 107, the original RTL against its own
       synthesis, with the reset also holding the gates' test enable high
       (every register behind a gate then takes its reset at the first
       tick), explicit pairings and the memory view's read-flag relations
     - nothing left open (26 s): the step and the start relation hold
   * - the same, with each of the sequencer's invariants of run r12 alone,
       19 runs, and with all of them
     - the relations of the read registers hold alone; each invariant
       that relates the sequencer's registers alone is not inductive, as
       expected; all together fail from a state under reset, on an
       unknown value of the original
   * - the mutant on that unit, with relations between the two designs'
       read registers that stay on the free clock (a read issued in the
       original implies one in the mutant)
     - those relations hold; only the MAC array's basis word stays false,
       as it must without the relation below
   * - the mutant, with the relation that ties the sequencer's load pipe
       (behind its gate) to the read registers (on the free clock), with
       the test enable held low and held high
     - false in a state that no run reaches, on the load pipe and the read
       registers
   * - full checker runs of the mutant on that unit with these relations,
       with and without the sequencer's invariants, 900 s each
     - no answer (exit 2), no relation found
   * - ``make mutant-gate-probe``: an enable flop, the kit's gate, two
       toggles behind it and one toggle on the free clock with the same
       flop as its enable (5 s)
     - the relation between the two toggles behind the gate is proved;
       the relation between a toggle behind the gate and the one on the
       free clock, true in every reachable state, is reported false
   * - ``make mutant-gate-probe-bad`` (the across case given the hints of
       the case behind the gate)
     - the probe failed, naming mutants 12 and 107, as it must

By hand, on a copy of the probe, a latch written in RTL in place of the
kit's cell, the gates read as enables, and three other settings of the
claim gave the same two answers; those copies are not kept.

A way round the gate was then tried on mutant 107: an enable view of the
unit, written by a script from the RTL, in which the sequencer runs on the
free clock and takes the gate's function (its enable flop or the test
enable) as the enable of every flip-flop, each register keeping its name.
The mutant would then be proved by a chain of checker runs: the original
unit's RTL against its synthesis, that synthesis against the original's
enable view, that view against the synthesis of the mutant's enable view
(the step with the relations, now all on one clock), and so on to the
mutant's synthesis. What ran:

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - the mutant's enable view against its own synthesis, hint check
     - nothing left open
   * - the original's enable view against the mutant's, with the read
       relations and the sequencer's invariants, hint check (about 2
       minutes, several times with larger budgets)
     - nothing false, but 1,082 of 19,089 goals of the step undecided
       within the checker's work budget ("not proved in this time"): the
       next values of the enable flops, busy, pass, sample, the load and
       final pipes and the read registers
   * - the same as full checker runs, one way and both ways, 1,800 s each
     - no answer (exit 2), no relation found
   * - an enable view against the synthesis of the gated RTL, hint check
     - false where the netlist's gate latch has no partner; a design of
       three registers of the same kind was proved equal by a full run,
       but the unit's was not run in full

With the middle step undecided the chain was not pursued further. The
enable view and its scripts are not kept in the repository.

What it shows
-------------

The equivalence checker, as installed, proves hint relations among
registers on one clock, and among registers behind one gate, but not a
relation that crosses a clock gate. Mutant 107 needs one: the original
takes a basis word into the MAC array only two edges after its sequencer,
behind the sequencer's gate, issued the read that the memories' read
registers, on the free clock, carry. Mutant 12 holds the MAC array's gate
open, so the array's registers turn over on other edges in the two
designs; that its relations fail the same way is reasoned from the probe,
not run. Taking the gate out of the relation by an enable view removed the
false goals of mutant 107 but left the checker's step undecided, so even a
checker that proves relations across a gate may need more than it has now
for this unit. ``mutant_proofs`` therefore stays listed, now with this cause; the
k-induction miters still stand in for the checker on both mutants. ``make
mutant-gate-probe`` runs in CI and in ``make signoff`` and fails once a
checker proves the probe's relation across the gate, which is when the two
mutants are worth another run with hints.

``make ci`` ran on this host at commit b22b09b (the later commits of the
run change documents only), with the build folder of earlier runs in place,
in 3,596 s: 22 steps passed and none failed, the clock gate probe and its
broken variant among them, and the two listed misses stood as before
(``misses listed in signoff/pending: clock-switch-timed mutant-proofs``).

r14: surviving mutants 12 and 107 killed by the power intent check
==================================================================

Run r14 changes no RTL, constraint or layout, so the layout's figures stay
those of run r9 (release 1.0). It adds a check of the power intent of the
tile's clock gates and memory reads, at commits 09c3f89 to the commit that
records this run.

What called for it
------------------

Mutants 12 (the MAC array's clock gate held open) and 107 (the basis
memories read in every cycle) change no output: k-induction proves both
equal to the RTL at their units' ports, and the equivalence checker gives
no answer on them (runs r11 to r13). What they change is power. Sign-off's
mutant check says to answer a survivor with a better test, and sets such a
mutant aside only when its own analysis finishes, which it does not on this
design. Sign-off's bench sees only the ports, so no run of it can catch
either mutant. A check of the clock gates and memory enables inside the
tile can.

What changed
------------

* The plan's section Memories now states the enable rule that the design
  follows: a memory is enabled only in the cycles in which it is written or
  its word is used, with the units that read each group. Its section
  Verification describes the check below.
* ``tb/power_intent.sv`` runs as a second root beside the testbench, in
  every run that ``design.json`` lists. It counts the rising edges of the
  five gated clocks (MAC array, sequencer, Gram store, capture unit, basis
  generator) and the reads (enable high, write low) of the 16 capture
  memories, the observation, reference and four basis memories, the two
  Gram banks and the four steering weight memories, each inside and outside
  the windows in which the plan allows it. The windows follow the APB
  transfers at the ports: training (from the setup phase of a write of 1 to
  ``TRAIN.start`` to a completed ``STATUS`` read with ``train_busy`` low),
  clear (likewise with ``TRAIN.clear`` and ``clear_busy``), capture (from a
  write to ``CAPTURE`` to a ``STATUS`` read with no capture or basis
  generation under way, after a ``CAPTURE`` read with nothing armed), and
  the Gram readout and steering weight accesses. Each stays open for 32
  core edges after it closes. Reset and ``scan_en`` high are allowed
  everywhere. An edge or a read outside its windows is a miss.
* A first version watched training alone, and opened its window when the
  ``TRAIN`` write completed: it reported 51 edges of the MAC array's clock
  in the workload run on the unmutated RTL, because the core takes the
  start before the APB transfer completes. The window now opens at the
  transfer's setup phase.
* ``scripts/power_intent.py`` runs the simulation for each bench run and
  passes only when each run's summary line has every field and shows
  nothing outside the windows, the bench ends ``BENCH PASS`` and the
  simulator exits 0, and when over all runs every clock and memory group
  shows edges or reads inside its windows, so that a monitor on a dead
  signal fails. A run without one readable summary line ends as no result.
* ``make power-intent`` runs it on the RTL. ``make power-intent-mutants``
  applies the patches of mutants 12 and 107, and ``make power-intent-bad``
  six planted faults (``tests/cases/power_intent/``: the capture, basis and
  Gram gates held open, and the reference, steering weight and Gram
  memories enabled in every cycle). Each runs the workload alone and must
  fail on its own kind of miss. ``make power-intent-judge-bad`` gives the
  judge a stored log of a dead monitor (must fail) and one with a short
  summary (must give no result). All four run in CI and in ``make
  signoff``.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``make power-intent`` on the RTL (4 threads, 28 s), seed 1, and
       again with seeds 2 and 3
     - pass in all nine runs with each seed, with nothing outside a window
       (the workload's counts are in the table below). The runs without
       training show only the edges and reads of their resets
   * - ``make power-intent-mutants`` (workload)
     - mutant 12 fails on 93,773 MAC array clock edges outside training,
       the first at 47.5 ns, and mutant 107 on 374,068 basis memory reads
       outside training. The bench itself passes on both, as it must.
       These counts are those of the committed monitor, taken from run r15;
       the counts first written here, 93,805 and 374,196, came from the
       first version of the monitor (commit 09c3f89), which gave no grace
       after a training set ends, and the totals of edges and reads are the
       same in both
   * - ``make power-intent-bad`` (workload, six faults, 19 s for these and
       the mutants, four at a time on 2 threads each)
     - each fails on its own kind of miss (capture, basis and Gram clock
       edges, or reference, steering weight and Gram memory reads)
   * - ``make power-intent-judge-bad``
     - the dead monitor's log fails (``... is 0 over all runs: the monitor
       watches a signal that never moves``) and the short summary gives no
       result, as they must
   * - the nine runs in four states, without the random two-state start
       (first version of the monitor)
     - ``test=accumulate`` and ``test=resets`` end ``BENCH FAIL`` on the
       correlation words (``read of 4880 gave xxxxxxxx``), the other seven
       pass. The monitor reports nothing outside training in any of them

Counts inside the windows in ``test=workload`` (one training set of all 16
chains), seed 1:

.. list-table::
   :header-rows: 1

   * - gated clock
     - edges
     - memory group
     - reads
   * - MAC array
     - 28,747
     - capture (16)
     - 16,393
   * - sequencer
     - 28,747
     - observation
     - 5,888
   * - Gram store
     - 32,655
     - basis (4)
     - 28,672
   * - capture unit
     - 17,851
     - Gram (2)
     - 762
   * - basis generator
     - 1,077
     - reference
     - 257
   * -
     -
     - steering weights (4)
     - 16,388

Mutants 12 and 107 are thereby killed by a test, so each of the four
survivors of sign-off's mutant check now has a killing test or an
equivalence proof (27 and 6 by the equivalence checker).

The four-state failures come from the capture memories of chains that no
run arms: training reads all 16 of them, the unarmed ones are never
written, and an unknown word times a zero steering weight stays unknown in
four states, though in the memory it is some value times zero. Sign-off's
bench runs in two states and its netlist runs from random starts, so they
do not show it, and the check runs the tile from a random two-state start
for that reason.

What the check leaves out
-------------------------

The gain tables are not watched: the actuator reads them for every valid
sample by design. The capture window stays open until the bench reads
``CAPTURE`` and ``STATUS`` idle, so in a run that never does, the capture
unit's and the basis generator's gates are allowed for the rest of the run.
The windows are as wide as 32 core edges beyond their close. The check
runs on the RTL only, with the bench's own stimulus.

What stays open
---------------

``make mutant-proofs`` still fails on mutants 12 and 107, since the
equivalence checker gives no answer on them. That failing check stays in
CI and in ``make signoff`` as a listed miss, so the row ``mutant_proofs``
stays in ``signoff/pending``, now for the checker's missing answer alone.
``clock_duty`` stays as it was.

``make ci`` ran on this host with the build folder of earlier runs in place,
from 19:48 to 20:48 (3,593 s). The check was widened while it ran: its
power intent step ran the widened check and ``scripts/ci.sh`` of commit
d64f709, and the steps before it are unchanged since commit 28374d5. 23
steps passed and none failed, and the two listed misses stood as before
(``misses listed in signoff/pending: clock-switch-timed mutant-proofs``).

A whole sign-off of the unchanged layout also ran at commit cb7bf3f, from
20:51 to 21:35. It was started by a dry run of ``make signoff`` (``make
-n``), which runs the recipe's sign-off command for real but passes its
dry-run flag on to every make call inside it. Every check but ``faults``
passed (30 passed, with ``frozen``, ``antenna`` and ``levels`` not
applicable), with the figures of run r9. The ``faults`` check failed on the
two faults whose commands are make targets (``clock_mux_no_feedback`` and
``m7_band_wire``), since under the dry-run flag those targets printed their
commands and exited 0. ``signoff run --only faults`` then ran alone, without
the flag, and passed 6 of 6 items in 576 s. The own checks of ``make
signoff`` ran only in ``make ci`` above, and the run was not recorded with
``--record``.

.. list-table::
   :header-rows: 1

   * - figure
     - r9
     - r14
   * - setup slack, wideband SS / narrowband SS / shift SS
     - +18.9 / +193.1 / +336.0 ps
     - +18.9 / +193.1 / +336.0 ps
   * - hold slack, FF / SS
     - +9.6 / +28.5 ps
     - +9.6 / +28.5 ps
   * - static drop
     - 1.63% (11.4 mV)
     - 1.63% (11.4 mV)
   * - power at the workload, TT
     - 215.5 mW
     - 215.5 mW
   * - placed cells
     - 90,445
     - 90,445
   * - mutants caught, all / control
     - 90% / 95%
     - 90% / 95%

The machine's notes for closing now say that a block's timing views are
written one corner a session, since with several corners loaded the fast
view takes the slow clock-to-output. The hand-off models are already made
so (one mode and one corner a session of the router). In the committed
wideband models, the rise delay from ``pclk`` to ``apb_pready`` reads
433.0 ps at SS, 299.6 ps at TT and 225.5 ps at FF in the first entry of its
table, so the fast view has fast delays. Sign-off's pending list holds no
row whose reason starts with ``tool:``, so there was none to try again.
