r19: mutant draws with seeds 4 to 7, and the test mode changes
==============================================================

Run r19 changes no layout: the layout stays that of release 1.1 (run r16,
commit f663a7e). It continues the review of run r18 with four more draws of
sign-off's mutant check, ``signoff run --only mutants --seed 4`` to
``--seed 7``. Seeds 4 and 5 were drawn on the testbench of commit e5fee3b,
seeds 6 and 7 on that of commit d834ad4, after the tests for the first two
had landed and been judged by a whole sign-off.

Mutant draws
------------

.. list-table::
   :header-rows: 1

   * - seed
     - all (bar 85%)
     - control (bar 70%)
     - survivors
   * - 4
     - 24 of 30 (80%, **below the bar**)
     - 18 of 20
     - 1, 8, 13, 19, 21, 24, 91, 106
   * - 5
     - 26 of 30
     - 16 of 20
     - 13, 16, 27, 29, 90, 103, 105, 108

The seed-4 draw is the first draw that misses a bar of sign-off's mutant
check. Its six survivors of the wider draw sit in the clock muxes, the
clock gates and the basis generator's last stage, where the testbench,
which sees only the tile's ports, has nothing to observe. Each of the
sixteen survivors now has a killing test or a proof:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - outcome
     - by
   * - s4_8
     - the ``clk_n`` leg reports itself closed one cycle early under reset
     - killed: ``clk_w`` returns 2,148 to 2,856 ps after the last ``clk_n``
       edge, where the handshake needs 3,159 ps (75 of 75 reset switches)
     - ``make checks`` (clock switch)
   * - s5_13
     - the first stage of the ``closed_n`` synchronizer stuck at 1
     - killed: both legs open, a low phase of 0.02 ps (75 of 75 reset
       switches)
     - ``make checks`` (clock switch)
   * - s4_19, s5_90
     - the APB clock mux's scan leg opened by ``test_mode`` alone; its
       ``pclk`` leg not closed by ``test_mode`` at once
     - killed on entering test mode: 95 and 82 of 200 entries faulty,
       shortest phases 57.7 and 245.2 ps
     - ``make checks`` (test mode switch)
   * - s4_13, s5_105
     - the MAC array's gate with its test enable high; the sequencer's gate
       always enabled
     - killed: 93,773 clock edges outside the unit's work, each
     - ``make power-intent-mutants``
   * - s4_106
     - gain memory 7 enabled in every cycle
     - killed: 54,276 reads outside a sample or a table access
     - ``make power-intent-mutants`` (the monitor now watches the gain
       tables)
   * - s5_108
     - the write-back's last cycle dropped from its busy flag
     - killed: ``TRAIN_CYCLES 28710, expected 28711 at 6 lanes``
     - testbench, ``test=accumulate``
   * - s5_29
     - the sequencer's write-back pipe loses its reset
     - killed: a set cut by the shortest test-mode reset adds to the Gram
       bank after it (``Gram word 2 slice 0 read cba25d01``)
     - testbench, ``test=scan_mode``
   * - s4_1, s4_21
     - the basis read's end compare runs while idle; bit 6 of the last
       power stage stuck at 0, which nothing reads
     - proved, exit 0 (5 s each)
     - equivalence checker, ``make mutant-proofs``
   * - s4_24
     - a bit of lane 2's operand select that its branch never sets
     - proved, exit 0 (2 s)
     - equivalence checker, ``make mutant-proofs``
   * - s4_91
     - the window wait flag set by anything but a Gram read
     - proved by k-induction (5 s)
     - ``make mutant-miters`` (``miter_window``)
   * - s5_16
     - capture memory 3 takes a write as a read (the change of ``s1_11``)
     - proved by k-induction
     - ``make mutant-miters`` (``miter_capture``)
   * - s5_27
     - the actuator's bypass copy resets to 0
     - proved by k-induction (1 s)
     - ``make mutant-miters`` (``miter_output``)
   * - s5_103
     - the weight window's read pipe loses its reset
     - proved by k-induction (2 s)
     - ``make mutant-miters`` (``miter_weight``)

Each proof has a broken variant that must fail it, and each new kill was
seen to pass on the unmutated design.

What the survivors showed
-------------------------

* Nothing tested ``test_mode`` changing while clocks run, though the
  interface specification lets it rise before the resets are released and
  the integration notes raise it with ``pclk`` running. The new test mode
  switch check (``tb/test_mode_switch_tb.sv``) enters and leaves test mode
  200 times each on the APB clock mux. On the core clock mux, the clock
  switch bench now leaves and enters test mode 150 times each.
* Leaving test mode with ``scan_clk`` running glitches the core clock: under
  reset the ``clk_w`` leg reopens one or two ``clk_w`` cycles after
  ``test_mode`` falls, without waiting for the scan leg, whose last high
  phase can last 5 ns (56 of 150 exits faulty, a low phase of 9.4 ps, in
  ``make clock-switch-test-exit-running``). Entering can glitch too, because
  the scan legs' enable flops have no reset and keep a stale 1 while
  ``scan_clk`` is stopped (53 of 150 entries faulty in ``make
  clock-switch-test-entry-early``). The design is unchanged. The interface
  specification now states the rules that avoid both (``test_mode`` falls in
  a low phase of ``scan_clk`` that lasts two more ``clk_w`` cycles, and
  ``scan_clk`` waits one ``pclk`` cycle after ``test_mode`` rises unless it
  has run three cycles since test mode was last left), and the checks pass
  under them (150 exits and 150 entries, 80 of them with a stale enable).
* The training count is exact: the specification now gives it for each
  lane count (28,711 cycles at six lanes), and the testbench checks it.
* A core reset ends a training set with nothing of it added afterwards;
  the specification says so, and the scan_mode run cuts two sets with the
  shortest reset that test mode allows (8 core edges).

Weaknesses found
----------------

* The two test mode rules are a limit of the design, written into the
  specification, not removed. The exit rule's hold of two ``clk_w`` cycles
  is a margin: the checks run without cell delays, and the clock gate's
  setup at SS is not simulated there.
* The kill of ``s4_8`` rests on the handshake's latency, not on a glitch:
  at the specified clock ratio that mutant changes no phase.
* The miters assume that both copies power up alike, as the earlier ones
  do. ``miter_capture`` assumes the spacing of ``cb_req`` from its first
  cycle, while ``miter_apb`` proves it only after its reset has been seen.
* The proof of ``s5_103`` needs the crossing in front of the weight window:
  with free requests the mutant fails the miter (``s5_103_free_request``).
* The testbench's ``core_reset`` task holds ``rst_n`` for 24 ``clk_n``
  cycles, which in test mode is shorter than the 6 ``scan_clk`` cycles that
  the specification asks for; no run calls it in test mode.
* The power intent monitor starts the grace of the weight and Gram windows
  on core clock edges only, so an access that times out while the core clock
  is stopped would get none there; no run does that.
* The mutant check counts only the testbench. On the seed-4 draw the
  testbench kills none of the eight survivors, so sign-off's own count of
  that draw stays at 24 of 30 (see below).
* Of the seeds 6 and 7 (below): the kill of ``s6_15`` needs a reset that
  cuts a switch to ``clk_n`` short, and the plain switch run does not show
  it. The kills of ``s6_108``, ``s7_107`` and ``s7_23`` rest on exact
  timing (one restart delay of 61 ``pclk`` cycles, a cut window of 11 core
  cycles, four cut points that cover the four phases of the packing). The
  reference model keeps its basis through a reset after a capture, which is
  right only when the new reference equals the old one, as in the resets
  run; the generator asserts that. The scan enable rule of the power intent
  check runs on the RTL with the units idle only. ``miter_gain`` and
  ``miter_gain_model`` take assumptions on the memories' power-up state.
  ``s7_100`` has no killing test.

The draws on the finished testbench
-----------------------------------

The same two draws on the testbench of commit 9e8ab2f:

.. list-table::
   :header-rows: 1

   * - seed
     - all (bar 85%)
     - control (bar 70%)
     - caught now
   * - 4
     - 24 of 30 (80%, **below the bar**)
     - 18 of 20
     - none
   * - 5
     - 27 of 30
     - 17 of 20
     - 29 (``test=scan_mode``), 108 (``test=resets``)

Sign-off's mutant check reads only the testbench, so the seed-4 draw stays
below its bar. Its eight survivors are settled by the own checks and proofs
above, which that check does not read. The default draw, which the whole
sign-off judges, is unchanged by these edits (see below).

Whole sign-off after seeds 4 and 5
----------------------------------

``make signoff`` at commit 9e8ab2f rebuilt nothing (the layout of r16 is
unchanged) and ran the whole sign-off and every own check in 82 minutes::

   PASS  bench        15 of 15 items passed, 84 s
   PASS  mutants      2 of 2 items passed, 1050 s
   PASS  faults       6 of 6 items passed, 331 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dpd_tile: 31 passed; not applicable: frozen, antenna, levels

The default draw of mutants gives 27 of 30 and 19 of 20, as before, with
the same four survivors (6, 12, 27 and 107). The own checks failed only on
the two listed items: the timed clock switch and the static phase check
(``clock_duty``: 352.2 ps high phase at the mux output at SS, 353.2 ps at
FF, every switch within 7.21 ``clk_n`` cycles and both legs never open
together) and the equivalence checker's missing answers (``mutant_proofs``:
exit 2 on 12, 107, the broken variant of 107 and s1_106). Every other own
check passed, among them the clock switch and test mode checks with all
their must-fail cases, the twelve miter proofs and their sixteen broken
cases, the power intent check with its fourteen patched copies and eight
planted faults, the four-state reset, the scan shift, the clock report
(347.3 ps of insertion and 38.3 ps of skew), the SLVT share (17.12%), the
flow check and the context check.

An earlier attempt of the same run at commit e5fee3b was stopped by the
host's memory limit during sign-off's ``gatesim``, while simulations of the
new checks ran beside it. Its own checks ran to their end and are not
counted here.

Continuous integration after seeds 4 and 5
------------------------------------------

``make ci`` on a checkout of commit 9e8ab2f with an empty build folder
passed its 25 steps in 5,023 s, with the three listed misses
(``clock-switch-timed`` and ``clock-phases`` for ``clock_duty``,
``mutant-proofs`` for ``mutant_proofs``). Its ``make checks`` step ran the
new clock switch and test mode cases, and its miter step took 2,160 s.

Draws with seeds 6 and 7
------------------------

Two more draws on the testbench of commit d834ad4 both missed bars:

.. list-table::
   :header-rows: 1

   * - seed
     - all (bar 85%)
     - control (bar 70%)
     - survivors
   * - 6
     - 24 of 30 (80%, **below the bar**)
     - 18 of 20
     - 0, 6, 7, 15, 18, 19, 102, 108
   * - 7
     - 24 of 30 (80%, **below the bar**)
     - 13 of 20 (65%, **below the bar**)
     - 0, 4, 14, 20, 21, 23, 90, 96, 100, 104, 105, 107, 109

Three of the seven extra draws thus miss a bar, where the default draw
passes with a margin of one mutant in the wider draw. Most survivors sit
where the ports show nothing (clock gates, memory enables, the clock
muxes, logic that no input reaches), but five were real gaps of the
testbench. Their outcomes:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - outcome
     - by
   * - s7_14, s7_4, s7_105
     - the same changes as ``s4_13``, 107 and ``s5_13``
     - killed by the same cases
     - ``make power-intent-mutants``, ``make checks``
   * - s6_15
     - the ``clk_n`` leg opens without the ``clk_w`` leg's report
     - killed when a reset cuts a switch to ``clk_n`` short: a 6.1 ps low
       phase, 21 faults (the plain switch run passes, because ``clk_w`` is
       the faster clock)
     - ``make checks`` (clock switch, reset race)
   * - s7_104
     - the APB mux's ``pclk`` leg enable stuck open
     - killed on leaving test mode: 88 of 200 exits faulty
     - ``make checks`` (test mode switch)
   * - s7_20, s7_90, s7_96
     - gain memory 2 always enabled; the capture and Gram clock gates
       always enabled
     - killed: 122,635 gain reads, 104,474 capture and 42,238 Gram clock
       edges outside their work
     - ``make power-intent-mutants``
   * - s6_19
     - the basis clock gate ignores its test enable
     - killed: 8 basis clock edges missing under ``scan_en``; the check now
       wants every gated clock to pass each core clock edge while
       ``scan_en`` is high, and the scan_mode run ends with an eight-cycle
       ``scan_en`` pulse
     - ``make power-intent-mutants``
   * - s6_102
     - an unmapped access passed to the core
     - killed: ``write of 0200 took 4 wait states, not 0``
     - testbench, ``test=sweep``
   * - s6_108
     - a request raised in the cycle its transfer times out
     - killed: a later read completed with the abandoned request's data
       (restart 61 ``pclk`` cycles into the transfer)
     - testbench, ``test=late_ack``
   * - s7_109
     - a table-3 write also enables the active bank of gain memory 7
     - killed: the live table is written at the in-flight sample's index
       (eight table writes during a stream with bank 1 active)
     - testbench, ``test=sweep``
   * - s7_107
     - the Gram store's write-back flag loses its reset
     - killed: a second training set cut 2,061 cycles after its start
     - testbench, ``test=scan_mode``
   * - s7_0
     - the write-back's hold value changed only where it is 0
     - proved, exit 0 (26 s)
     - equivalence checker, ``make mutant-proofs``
   * - s6_0, s6_7
     - the window wait flag set by anything but a gain access; the
       combining stage's done flag without its valid flag
     - proved by k-induction (3 s, 231 s)
     - ``make mutant-miters`` (``miter_window``, ``miter_comb``)
   * - s6_6
     - basis order 0's write address at 32 in reset and start
     - proved by k-induction (1 s)
     - ``make mutant-miters`` (new ``miter_basis_order0``)
   * - s7_21
     - gain memory 2's write flag loses its reset
     - proved by k-induction (85 s)
     - ``make mutant-miters`` (new ``miter_gain``)
   * - s6_18
     - the gain table model writes on its write flag alone
     - proved by k-induction (1 s)
     - ``make mutant-miters`` (new ``miter_gain_model``)
   * - s7_23
     - order 1's basis memory also written with a partial word one cycle
       early
     - killed: a core reset in that cycle leaves the partial word, and the
       Gram word 4 reads ``5bbb7167`` against ``5d109860`` (four basis
       generations cut at 485 to 500 cycles after the reference)
     - testbench, ``test=resets``
   * - s7_100
     - ``STATUS`` shows basis generation idle for the one core cycle after
       the reference capture ends
     - **not settled**: a ``STATUS`` read or a ``TRAIN`` start served in that
       cycle would see it, and no run times one there
     - none yet

The specification gained three sentences for these: while ``scan_en`` is
high the training clock gates pass every core clock edge, a core reset
leaves every basis word complete (new or old), and the rules on test mode
above.

After the tests of seeds 6 and 7
--------------------------------

The same draws on the testbench of commit 2fbd0bc:

.. list-table::
   :header-rows: 1

   * - seed
     - all (bar 85%)
     - control (bar 70%)
   * - 6
     - 24 of 30 (80%, **below the bar**)
     - 20 of 20
   * - 7
     - 25 of 30 (83%, **below the bar**)
     - 15 of 20

The first reruns of these two draws were started before the last testbench
commit and read its new resets vectors with the old testbench ("unknown
command"), so their counts were false and are not given. What was run on
the final commits, each passing: ``make checks`` (every clock switch, test
mode switch and bench mutant case), the power intent check with all its
patched copies and planted faults, sign-off's ``bench``, ``coverage`` and
``gatesim`` (18 of 18 items, so the ``scan_en`` pulse at the end of the
scan_mode run also passes on the scan-stitched netlist), the new miter and
equivalence proofs with their broken cases, and the whole miter suite
(17 proofs pass, 19 broken cases fail and two stay undecided as they
must, in 36 minutes). A
whole ``make signoff`` and ``make ci`` were not run after the tests of
seeds 6 and 7; the last of each is at commit 9e8ab2f (above).
