Releases of the beam predistortion tile
=======================================

``dpd_tile`` is delivered to the radio top as one flat ASAP7 block at
1.40 GHz with six MAC lanes and 36 memories, whose one layout serves the
wideband, narrowband and scan shift modes. A release is one layout and the
views built from it, judged by one whole sign-off run. Release 1.3 is the
current one, 1.2 and 1.1 came before it, and release 1.0 was the first. How the
top places, connects and drives the tile is in `Integration notes of the beam
predistortion tile`.

The tables of this document are generated from the layout and reports of
the current release's run by ``scripts/integration_tables.py``, the same generator as those of
the integration notes.

.. include:: integration_tables.rst
   :start-after: .. begin source
   :end-before: .. end source

Contents
--------

.. list-table::
   :header-rows: 1

   * - part
     - where
   * - RTL, one module per file, and the memory models
     - ``rtl/``, ``models/``
   * - testbench, reference model and vectors
     - ``tb/``, ``model/``, ``tests/cases/``
   * - constraints for the wideband, narrowband and shift modes
     - ``constraints/``
   * - flow settings and hooks (floorplan, pins, grid, M7 bands, scan,
       clock legs, ECO)
     - ``flow/``
   * - own checks and CI
     - ``scripts/``, ``.ci/``
   * - sign-off configuration, the specification's limits and the open
       items
     - ``signoff/``
   * - plan, interface, integration notes, design review and these notes
     - ``doc/``
   * - run table and run records
     - ``runs/``
   * - commands of the team's tools
     - ``tools/``
   * - hand-off views, built by ``make handoff``
     - ``build/handoff/``, small views in ``views/``

No netlist, database, GDS, SPEF or log is committed. Every view is rebuilt
from the release commit by ``make`` and ``make handoff``.

Release 1.3
-----------

Judged commit
~~~~~~~~~~~~~

Release 1.3 is commit a42145d. Run r21 built its layout with ``make`` and
judged it with ``make signoff``, the whole sign-off and the own checks, and
``signoff run signoff/dpd_tile.toml --release`` then judged a clean
checkout of the same commit on that layout. The layout is that of every
commit from 96c8c59 on. The run record is "r21: the context check and the
core clock phases of release 1.2, and release 1.3" in the run records. The
run record, these notes, the integration notes and the README were
committed after the release commit and change no design file.

Changes from 1.2
~~~~~~~~~~~~~~~~

The RTL, the constraints and the layout up to detailed routing are those of
1.2. Two things changed, and neither changes what the ports do:

* The flow's ECO stage swaps eight cells of the core clock: the join's
  NAND2 becomes a NAND2x2 in LVT, leaf 201 of the tree a BUFx6f, and the
  legs' NOR2, both leg gates, the MAC and sequencer gates (LVT) and the
  sequencer's leaf 5 (RVT) change threshold voltage only, keeping their
  wires. The shortest core clock phases are 353.3 ps at SS in the timed
  switch (351.7 ps in 1.2, 352.2 ps in 1.1) and 353.0 ps at FF by static
  timing (352.2 and 352.8 ps). The insertion from ``clk_w`` at SS is now
  367.1 ps (350.9 ps) and the skew 46.7 ps (38.5 ps).
* Each timing model is written twice in its session, and its output pins
  take their clock-to-output arcs from the second writing, in which inputs
  of one gate that carry one signal are timed one by one. The arc of
  ``apb_prdata[0]`` in the shift mode is 12.6 ps shorter than in 1.2, and
  every port agrees with the tile within 2.6 ps.

Setup at SS in the wideband mode is +20.8 ps (+20.7 ps) and hold +7.4 ps
(+7.9 ps). The pins and the LEF are those of 1.2. The SDC files of the
hand-off carry the new mean clock arrivals, so the top must take the new
SDC and timing views.

Checks and verdicts
~~~~~~~~~~~~~~~~~~~

Sign-off judges the tile in all three modes at SS, TT and FF, with its own
extraction and 5% on-chip variation (10% on the memories). Its verdict and
the verdict of each check are those of ``make signoff`` at commit a42145d.

.. include:: integration_tables.rst
   :start-after: .. begin checks
   :end-before: .. end checks

.. include:: integration_tables.rst
   :start-after: .. begin figures
   :end-before: .. end figures

``make signoff`` then runs the own checks on the same layout, with the
targets listed for release 1.1 below and the raw reset path check. Their
figures are in the README's table and in the run record of r21.

Open items
~~~~~~~~~~

Both runs of release 1.3 ended SIGNOFF PASS. Two own items of
``signoff/pending`` stay open, and the tile is therefore not signed off.

* ``clock_duty``: the shortest core clock phase is 353.3 ps (a high phase
  at the mux output at SS) against 357 ps, and 353.0 ps at the worst clock
  pin at FF by static timing. No switch shortens a phase, both legs were
  never open together, and every switch ended within 7.15 ``clk_n``
  cycles.
* ``mutant_proofs``: the equivalence checker gives no answer on surviving
  mutants 12 and 107. Both are proved by k-induction on miters and killed
  by the power intent check, and mutants 28 and 6 are proved by the
  equivalence checker.

Release 1.2
-----------

Judged commit
~~~~~~~~~~~~~

Release 1.2 is commit cc1907a. Run r20 built its layout with ``make`` and
judged it with ``make signoff``, the whole sign-off and the own checks, and
``signoff run signoff/dpd_tile.toml --release`` then judged a clean
checkout of the same commit on that layout. The run record is "r20: the
reset, capture and crossing repairs, and release 1.2" in the run records. The run record, these
notes, the README and the row ``handoff_context`` of ``signoff/pending``
were committed after the release commit and change no design file.

Changes from 1.1
~~~~~~~~~~~~~~~~

Four faults of the RTL are repaired (commit 7df4cb8). Each changes what the
ports show only in the case that the fault concerned:

* A core write that ends with ``apb_pslverr`` because of a core reset is no
  longer performed after the reset, however short the reset. After its
  reset the core half of the APB crossing waits until the APB half has
  confirmed that it saw the reset, so ``BUS_STATUS.core_reset`` now stays
  set until the core half has rejoined, at most eight ``pclk`` cycles after
  ``rst_n`` rises (about three in the testbench).
* The reference capture is decided at the ``obs_frame``: a frame with the
  stream idle starts it (``STATUS.ref_active`` rises and ``CAPTURE.ref``
  clears at the frame), and a frame that comes while basis generation is
  busy starts nothing, so the capture waits for the next frame.
* A ``CAPTURE`` write that leaves some bytes unstrobed no longer re-arms a
  chain or the reference whose capture starts within two cycles of it.
* The core reset synchronizer asserts on a core clock edge as well as
  releasing there, so the core registers take ``rst_n`` at the third rising
  edge of the core clock after it falls (the fourth where the fall comes
  too close to the first) and no memory write port can split its first edge
  in reset. ``rst_n`` still needs the core clocks for the last 16 ``clk_n``
  cycles of a reset, as before. The APB reset is unchanged.

With the netlist, the layout changed: 76,060 synthesized cells (75,605),
setup at SS in the wideband mode +20.7 ps (+28.5 ps) and hold +7.9 ps
(+9.9 ps). The pins keep their sides, layers and regions, and the top must
take the new LEF and timing views.

Checks and verdicts
~~~~~~~~~~~~~~~~~~~

Sign-off judged the tile in all three modes at SS, TT and FF, and ``make
signoff`` at commit cc1907a ended ``SIGNOFF PASS dpd_tile: 31 passed; not
applicable: frozen, antenna, levels``. Its figures are in the run record of
r20.

``make signoff`` then runs the own checks on the same layout, with the
targets listed for release 1.1 below and the raw reset path check (``make
reset-paths``), which wants ``rst_n`` to reach only synchronizer first
stages and ``presetn`` only the APB synchronizer and the slave's own
registers. Their figures are in the README's table and in the run record
"r20: the reset, capture and crossing repairs, and release 1.2".

Open items
~~~~~~~~~~

Both runs of release 1.2 ended SIGNOFF PASS. Three own items of
``signoff/pending`` stay open, and the tile is therefore not signed off.

* ``clock_duty``: the shortest core clock phase is 351.7 ps (a high phase
  at the mux output at SS) against 357 ps, and 352.2 ps at the worst clock
  pin at FF by static timing. The join is that of 1.1. No switch shortens a
  phase, both legs were never open together, and every switch ended within
  7.15 ``clk_n`` cycles.
* ``mutant_proofs``: the equivalence checker gives no answer on surviving
  mutants 12 and 107. Both are proved by k-induction on miters and killed
  by the power intent check, and mutants 28 and 6 are proved by the
  equivalence checker.
* ``handoff_context``: the timing model of ``apb_prdata[0]`` in the shift
  mode gives 13.3 ps less setup slack than the tile (4,104.6 against
  4,117.9 ps at SS), against the context check's 5 ps. The model errs on
  the pessimistic side, and every other port is within 2.6 ps.

Between releases 1.1 and 1.2
----------------------------

The commits from release 1.1 up to run r19 change no RTL, constraint, flow
setting or layout, so the views of 1.1 stood until release 1.2. They add checks, and the interface
specification now states rules that hold for the design of 1.1 as well,
found by the mutant draws of run r19:

* ``test_mode`` changes only while ``rst_n`` and ``presetn`` are both low.
* ``test_mode`` falls only in a low phase of ``scan_clk`` that lasts two
  more ``clk_w`` cycles (1.43 ns) after it.
* After ``test_mode`` rises, ``scan_clk`` waits one ``pclk`` cycle (10 ns)
  before its first rising edge, unless it has run for three cycles with
  ``test_mode`` low since power-up or since test mode was last left.

The scan legs of both clock muxes are closed by no handshake, so a tester
that breaks these rules can glitch the core or the APB clock. The
specification also gives the training count for each lane count (28,711
cycles at six lanes), and says that a core reset ends a training set with
nothing of it added afterwards, that it leaves every basis word complete
(new or old), and that the training clock gates pass every core clock edge
while ``scan_en`` is high; the design of 1.1 behaves so. The whole
sign-off of commit 9e8ab2f (run r19) on the layout of 1.1 ended ``SIGNOFF
PASS``, with the same two open items. These rules hold for release 1.2 as
well.

Release 1.1
-----------

Judged commit
~~~~~~~~~~~~~

Release 1.1 is commit f663a7e. Run r16 built its layout with ``make`` and
judged it with ``make signoff``, the whole sign-off and the own checks, and
``signoff run signoff/dpd_tile.toml --release`` then judged a clean
checkout of the same commit on that layout. The run record is "r16: the
core clock join and release 1.1" in the run records.

Changes from 1.0
~~~~~~~~~~~~~~~~

The core clock mux joins its legs with a NOR2 and a NAND2 in place of the
OR3 of 1.0 (commit 114cf80). The OR3's falling edge was about 10 ps slower
than its rising edge, which shortened every low phase of the core clock,
and the new join takes the shortest phase from 337.3 ps to 352.2 ps at SS.
No function seen at the ports or registers changed. With the netlist, the
layout changed too: the core clock insertion is 347.3 ps from ``clk_w`` at
SS (324.3 ps in 1.0), the skew 38.3 ps (34.3 ps), and setup at SS in the
wideband mode +28.5 ps (+18.9 ps). The pins keep their sides, layers and
regions, but the pin placer placed them afresh within each region, so
their coordinates differ from those of 1.0. The top must take the new LEF
and timing views, whose port timing also follows the longer insertion.

Checks and verdicts
~~~~~~~~~~~~~~~~~~~

Sign-off judges the tile in all three modes at SS, TT and FF, with its own
extraction and 5% on-chip variation (10% on the memories). Its verdict and
the verdict of each check are those of the run named above.

Every check of the whole sign-off passed in run r16 (31 passed, with
``frozen``, ``antenna`` and ``levels`` not applicable), at +28.5 ps of
setup and +9.9 ps of hold. The generated tables below the release 1.2
heading now hold the figures of release 1.2.

``make signoff`` then runs the own checks on the same layout. They measure
the targets that sign-off does not.

.. list-table::
   :header-rows: 1

   * - check
     - command
     - target
   * - clock switch, random phase, resets inside a switch, ``scan_clk``
       running in function
     - ``make checks``
     - over 200 switches each way, no core clock phase under 357 ps, each
       switch within 8 ``clk_n`` cycles
   * - four-state reset
     - ``make checks``
     - no control output unknown after reset, and every readable register at
       the value of the interface's register fields
   * - clock switch on the laid-out mux with SDF at SS and FF
     - ``make clock-switch-timed``
     - as the switch above, at the mux output and at a leaf of the core tree
   * - scan shift through every chain, and a broken chain that must fail
     - ``make scan_shift scan_shift_broken``
     - every chain shifts its pattern
   * - core clock insertion and skew
     - ``make clock-report``
     - 380 ps from either port, 60 ps of skew
   * - SLVT share
     - ``make vt-share``
     - at most 32% of the cells
   * - floorplan targets on the placed design
     - ``scripts/check_floorplan.py``
     - utilization, aspect, macro rows and orientation, pin sides, routing
       layers, M7 bands
   * - hand-off views at a small top
     - ``make context-check``
     - port slacks of the models within 5 ps of the tile's
   * - surviving mutants
     - ``make mutant-proofs``
     - each proved equal to the RTL at its unit's ports

The insertion and skew of the release layout are in the insertion table of
the integration notes. The own checks' figures of run r16 are in the
README's table and in the run record "r16: the core clock join and release
1.1".

Open items
~~~~~~~~~~

Both runs of release 1.1 ended SIGNOFF PASS. The two own items of
``signoff/pending`` stay open in this release, as in 1.0, and the tile is
therefore not signed off.

* ``clock_duty``: the shortest core clock phase is 352.2 ps (a high phase
  at the mux output at SS) against 357 ps. 357 ps is exactly half the
  ``clk_w`` period, so any difference between a cell's rise and fall
  delays misses it, and the steady clock misses as well. No switch
  shortens a phase, both legs were never open together, and every switch
  ended within 7.21 ``clk_n`` cycles.
* ``mutant_proofs``: the equivalence checker gives no answer on surviving
  mutants 12 and 107. Both are proved by k-induction on miters and killed
  by the power intent check, and mutants 27 and 6 are proved by the
  equivalence checker.

After 1.1
~~~~~~~~~

No RTL, constraint or layout has changed since the release commit. Run r17
added ``make clock-phases``, which reads the phases of the core clock at
every clock pin of the tree by static timing. On the release layout it
gives 351.5 ps at SS and 352.8 ps at FF in the wideband mode, about a
picosecond under the timed simulation's figure, and passes in the
narrowband and shift modes. It stands under ``clock_duty`` beside the timed
check. The third attempt on that item, a clock tree of inverters, cut the
tree's own mean difference between fall and rise but not its spread over
the sinks, and missed the insertion and skew limits at the clock tree
stage, so it was not adopted. See the run record "r17: the core clock
phase at every sink, and a tree of inverters".

Release 1.0
-----------

Judged commit
~~~~~~~~~~~~~

Release 1.0 is commit f3a0a63. The release run, r9, built the layout from a
clean checkout of that commit and an empty build folder with ``make
signoff``, which runs synthesis, the flow through the ECO stage and the GDS,
the hand-off views, the whole sign-off and the own checks. ``signoff run
signoff/dpd_tile.toml --release`` then judged the same checkout. Sign-off
records the checksum of every file that it judged in its ``report.json``.
The RTL has not changed since the freeze at commit 047830a, and the layout
is the one of runs r7 and r8. The run record is `r9: release 1.0` in the run
records.

Open items
~~~~~~~~~~

The release run r9 ended SIGNOFF PASS, both as ``make signoff`` and with
``--release``. Two own items stand in ``signoff/pending`` and are open in
this release. Sign-off does not judge these keys, so they did not enter its
verdict. The tile is signed off only when the own scripts pass as well, so
release 1.0 is not signed off.

* ``clock_duty``: the core clock's low phase is 343.8 ps at the mux output
  and 337.3 ps at a leaf at SS (349.9 and 343.5 ps at FF), against 357 ps.
  357 ps is exactly half the ``clk_w`` period, and falls are slower than
  rises through the OR3 join and the tree buffers, so the steady clock
  misses as well. No switch shortens a phase, both legs were never open
  together, and every switch ended within 7.36 ``clk_n`` cycles.
* ``mutant_proofs``: of the four mutants that survive sign-off's mutant
  check, mutant 27 is proved equal to the RTL by the equivalence checker.
  Mutants 6 and 107 are proved by k-induction on miters cut at the memory
  pins, which stand in for the equivalence checker because it ends without
  an answer on them. These two proofs landed at commit 787b992, after the
  release commit. Mutant 12 (the MAC array's clock gate held open) has
  neither a test nor a proof: its miter ends UNKNOWN because the induction
  starts from an unreachable sequencer state.

The weaknesses of the checks that the README lists hold for this release
too: timing, power and drop through the memories are estimates from
typical views, the DRC deck ran on part of the die, the equivalence check
does not look for glitches.

After 1.0
~~~~~~~~~

No RTL, constraint or layout has changed since the release commit. Run
r10 strengthened the miter of mutant 12 with invariants of the sequencer
and the drain after the last pass; its base case passes to depth 12, and
its induction step now ends without an answer instead of failing from an
unreachable state, so ``mutant_proofs`` stays open. The ``clock_duty`` row
now states that the bench drives ``clk_w`` with 357.0 ps phases (a 714.0 ps
period), which leaves the limit no room for any difference between rise
and fall delays. See the README's Status section and the run record "r10: the proof of
mutant 12 after release 1.0".

Run r11 (commit f5af7e0) proved mutant 12 by k-induction: its miter now
takes the MAC lanes' products abstract (zero for a zero operand, else free,
and equal in both copies for equal operands), which every real multiplier
satisfies, and ``make mutant-miter-12_enable_mac`` passes at depth 12 in
562 s. All four survivors of sign-off's mutant check are thereby proved.
The row ``mutant_proofs`` stays in ``signoff/pending`` for the equivalence
checker alone, which still ends without an answer on mutants 6, 12 and
107; the k-induction proofs stand in for it. See the run record "r11:
mutant 12 proved with abstract products".

Run r12 (commit 44a392f) proved mutant 6 with the equivalence checker
itself: a hint file of the project's own states the relation that equal
register names do not give (the Gram store's write word agrees wherever a
bank is written), the checker proves it, and ``make
mutant-proof-6_bank_wdata`` ends with exit 0 in seconds. The checker still
gives no answer on mutants 12 and 107, nor on the unmutated tile unit that
holds them, so ``mutant_proofs`` stays in ``signoff/pending`` for those two;
the k-induction proofs stand in for it. See the run record "r12: mutant 6
proved by the equivalence checker with own hints".

Run r13 (commits 0eedfe8 to 624f625) changes no RTL, constraint or layout
either. It found why the equivalence checker leaves mutants 12 and 107
open: it proves no hint relation that crosses a clock gate, and the proof
of 107 needs one, between the sequencer's load pipe behind its gate and the
memories' read registers on the free clock; mutant 12 holds the MAC array's
gate open. ``make mutant-gate-probe`` shows it on four registers and runs in
CI. ``mutant_proofs`` stays listed with this cause. See the run record "r13:
the cause that leaves mutants 12 and 107 open in the equivalence checker".

Run r14 changes no RTL, constraint or layout. It adds a check of the
power intent of the clock gates and memory reads: beside every bench run, a
monitor counts the edges of the five gated clocks and the reads of every
memory but the gain tables outside their units' work. The RTL shows none,
and surviving mutants 12 and 107, which change only power, each fail it
(``make power-intent-mutants``), as do six planted faults. Each survivor of sign-off's
mutant check now has a killing test or an equivalence proof. The
equivalence checker still gives no answer on 12 and 107, and that failing
check stays as a listed miss, so ``mutant_proofs`` stays in
``signoff/pending`` for it alone. See the run record "r14: surviving
mutants 12 and 107 killed by the power intent check".


Run r15 (commit 722736d) rebuilt release 1.0 on a new build host, from the
committed files and an empty build folder. ``make`` took 6 minutes and
``make signoff`` 59; the whole sign-off ended ``SIGNOFF PASS`` with the
figures of r9, the own checks gave r9's figures, and the routed picture came
out byte for byte as committed. The two rows of ``signoff/pending`` stand
as before. The run also corrected the counts by which the power intent
check fails mutants 12 and 107: 93,773 clock edges and 374,068 memory reads
with the committed monitor, where the r14 record first gave the counts of
an earlier version of the monitor. See the run record "r15: release 1.0
rebuilt on a new host".
