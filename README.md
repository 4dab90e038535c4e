# Beam predistortion tile

`dpd_tile` linearizes the main beam of one 16-element subarray of a
massive-array radio unit. It predistorts the transmit stream in real time
with four 64-entry complex gain tables, and it gathers training statistics
(the Gram matrix of a 16-term memory polynomial and its correlation with the
beam observation) for the radio's processor, which writes new tables over
APB. The tile is one flat ASAP7 block at 1.40 GHz (SS, 0.63 V, 100 C) with
36 SRAM macros and six MAC lanes, and one layout serves the wideband,
narrowband and scan shift modes.

![Routed layout of run r9](runs/dpd_tile_routed.png)

Routed layout of run r9 (release 1.0): the two macro rows in mirrored pairs,
the gain tables along the foot of the middle band, and the reserved M7 bands.

Release 1.0 is commit f3a0a63. Its whole sign-off from a clean checkout,
run r9, ends **SIGNOFF PASS**, and so does `signoff run --release` on it.
**The tile is not signed off**, because that needs the own scripts to
pass as well, and two of them stay listed as open: the timed clock switch
misses the specification's 357 ps core clock phase, and the equivalence
checker gives no answer on two surviving mutants, 12 and 107, for which k-induction
proofs stand in (mutant 12's since run r11 after the release; mutant 6 has
its equivalence proof since run r12). Since run r14 a check of the power
intent of the clock gates and memory reads kills both of them. See
[Status](#status) and [doc/release.rst](doc/release.rst).

## Targets and results

Figures come from run r9: a clean checkout of commit f3a0a63 built with
`make` and judged with `make signoff` (see [runs/](runs/README.rst)). The
layout is the same as that of runs r7 and r8. Run r15 rebuilt it on a new
host from the committed files of commit 722736d, which changes no RTL,
constraint or flow setting, and its whole sign-off and own checks gave the
same figures and the same routed picture ([r15](runs/release.rst)). The macros have typical timing
views only, so timing, power and drop through them are estimates.

| target | specification | measured | by | run |
| --- | --- | --- | --- | --- |
| setup at SS with 5% OCV, three modes | >= 0 | +18.9 ps (wideband), +193.1 ps (narrowband), +336.0 ps (shift) | sign-off `slack` | r9 |
| hold at SS and FF, three modes | >= 0 | +9.6 ps (FF), +28.5 ps (SS) | sign-off `slack` | r9 |
| uncertainties, port budgets, derates | as specified | pass | sign-off `sdc`, `constrained` | r9 |
| static drop per rail | 2.5% | 1.63% (11.4 mV) | sign-off `ir` | r9 |
| slew, capacitance, fanout | Liberty and SDC limits | pass (19 of 19) | sign-off `electrical` | r9 |
| core skew | 60 ps | 34.3 ps | `scripts/clock_report.tcl` | r9 |
| insertion from `clk_w` / `clk_n` at SS | 380 ps | 324.3 / 324.7 ps | `scripts/clock_report.tcl` | r9 |
| clock switch on the laid-out mux with SDF, SS and FF | 357 ps, 8 `clk_n` cycles | **343.8 ps low phase at the mux output, 337.3 ps at a leaf (SS)**, 7.36 cycles, both legs never open together | `make clock-switch-timed` | r9 |
| clock switch on the mux netlist: over 200 each way, phase, time | 357 ps, 8 `clk_n` cycles | 300 and 300 switches (75 of them by reset, and 179 resets inside a switch), 357.0 ps, 6.8 cycles | `make checks` | r9 |
| hand-off model against the tile's port slacks | 5 ps | 2.3 ps | `make context-check` | r9 |
| register values after a four-state reset | interface register fields | all 11 readable registers as specified, no X | `make checks` | r9 |
| latency | 11 cycles | 9 cycles | bench `FIGURE latency_cycles` | r9 |
| training set, six lanes | 28,772 cycles | 28,711 cycles | bench `FIGURE training_cycles` | r9 |
| SLVT share | 32% | 16.7% | `scripts/vt_share.py` | r9 |
| starting utilization, aspect | 62%, 1.6 | 62.0%, 1.598 | `scripts/check_floorplan.py` | r9 |
| M7 tracks reserved for the top | a third | 33.4%, no tile shape in them | `scripts/check_floorplan.py`, `scripts/check_flow.py` | r9 |
| placed cells | about 84,000 | 84,430 at placement (r3), 90,445 routed | sign-off `placement` | r9 |
| scan chains | eight, balanced within one flop | 8 of 1,831 and 1,832 flops, shift simulation passes | `make scan_shift` | r9 |
| DRC, LVS, routing | clean | pass | sign-off `drc`, `lvs`, `routing` | r9 |
| bench, coverage, gate simulation, equivalence, RTL match | pass | pass (100% of lines and branches) | sign-off | r9 |
| mutants | 26 of 30, 14 of 20 | 27 of 30 and 19 of 20; of the four survivors, 27 and 6 proved by the equivalence checker (6 with own hints), 107 and 12 by k-induction (the equivalence checker gives no answer on these two) and killed by the power intent check | sign-off `mutants`, `make mutant-proofs mutant-miters power-intent-mutants` | r9; commit 787b992 for 107; r11, commit f5af7e0, for 12; r12, commit 44a392f, for 6; r14, commit d64f709, for the kills |
| gated clock edges and memory reads outside their units' work | none (plan, Memories and Clock gates and scan) | none in the nine bench runs on the RTL; six planted faults and mutants 12 and 107 fail it | `make power-intent power-intent-bad` | r14, commit d64f709 |

## Status

The whole sign-off of run r9 ended `SIGNOFF PASS dpd_tile: 31 passed; not
applicable: frozen, antenna, levels`, with the six own faults caught, the
committed views equal to a fresh build and the figures within 2% of
`runs/signoff.csv` ([runs/release.rst](runs/release.rst)).

* Closed: every sign-off check, and the own checks for skew, insertion, the
  clock switch without delays, the four-state reset with the specified
  register values, the SLVT share, the floorplan, the flow conditions, the
  scan chains and the hand-off context. The APB reset sweep in test mode
  fails on a slave that forgets a withdrawn request (a sign-off fault).
* Open: the timed clock switch misses the 357 ps phase (343.8 ps low at the
  mux output at SS). The bench drives `clk_w` with 357.0 ps phases (a
  714.0 ps period), so the limit leaves no room for any difference between
  rise and fall delays, and falls are slower than rises through the join
  and the tree: the steady clock misses too, and no switch shortens a phase. It stands in `signoff/pending` as
  `clock_duty`.
* Closed after the release: surviving mutant 12 (the MAC array's clock
  gate held open) is proved equal to the RTL at the array's ports by
  k-induction, `make mutant-miter-12_enable_mac` passing at depth 12 in
  562 s (run r11, commit f5af7e0). Its miter takes the lanes' products
  abstract (zero for a zero operand, else free, and equal in both copies
  for equal operands), which every real multiplier satisfies, so the proof
  holds for the real lanes; without that, no solver answered its induction
  step within 50 minutes (run r10)
  ([r10 and r11: the proofs of mutant 12 after release 1.0](runs/proofs.rst)).
* Closed after the release: surviving mutant 6 (the Gram store's write
  word loaded in every cycle) is proved equal to the RTL at its unit's ports
  by the equivalence checker, exit 0 in seconds, with hint lines of its own
  that state the relation names alone do not give: the write word agrees
  wherever a bank is written (run r12, commit 44a392f,
  [r12: mutant 6 proved by the equivalence checker with own hints](runs/proofs.rst)).
* Closed after the release: surviving mutants 12 and 107 are killed by a
  test. They change no output, only power, so sign-off's bench, which sees
  the ports alone, cannot catch them. `make power-intent` watches the five
  gated clocks and the reads of every memory but the gain tables beside
  every bench run, and finds none outside its unit's work on the RTL.
  `make power-intent-mutants` fails mutant 12 on 93,773 MAC array clock
  edges and mutant 107 on 374,068 basis memory reads outside training (run
  r15; the counts first given, 93,805 and 374,196, came from an earlier
  version of the monitor), and
  six planted faults in the other gates and memories fail it too (run r14,
  [r14: surviving mutants 12 and 107 killed by the power intent check](runs/proofs.rst)).
  The check runs on the RTL only, and its capture window stays open in a
  run that never reads the capture unit idle.
* Listed: the equivalence checker gives no answer (exit 2) on mutants 12
  and 107, and none on the unmutated unit that holds them, so `make
  mutant-proofs` fails on them; the k-induction proofs of `make
  mutant-miters` stand in for it on both. It stands in `signoff/pending` as
  `mutant_proofs`. The cause, found in run r13: the checker proves no hint
  relation that crosses a clock gate, and 107 needs one (the sequencer's
  load pipe behind its gate against the memories' read registers), while
  12 holds the MAC array's gate open. `make mutant-gate-probe` shows this on
  four registers in seconds and fails once a checker proves such a relation.
  An enable view of 107's unit, with the gate's function as the
  sequencer's enable, removed the false goals but left the checker's step
  undecided (1,082 of 19,089 goals) and full runs without an answer
  ([r13: the cause that leaves mutants 12 and 107 open in the equivalence checker](runs/proofs.rst)).
  Since run r14 the row stands for that missing answer alone: the failing
  proofs stay in CI as a listed miss, beside the test that kills both.
* `signoff run --release` on the release checkout also ended `SIGNOFF PASS`.
  Its bars judge sign-off's own checks, and the two listed rows, `clock_duty` and `mutant_proofs`, are the
  project's own keys, so they do not enter that verdict. `signoff/pending`
  is therefore not empty, and 1.0 was released with these two items open.
* The DRC deck of the platform ran on part of the die's windows, the RTL
  match rests on random cycles for the actuator's multiplier stages, and
  timing, power and drop through the memories rest on typical views.
* The tile is one level, so there is no flat timing across a hierarchy to
  run. Sign-off's `levels` check is not applicable.
* RTL freeze is declared at commit 047830a (the RTL has not changed since).
  A later RTL change needs a reason from a report or a failing test, written
  in its commit. The outline that the 62% starting utilization gives is a
  die of 356.400 by 223.020 um (79,484 um2), with a core of 354.240 by
  220.860 um.

The plan and its derivations are in [doc/plan.rst](doc/plan.rst), the ports
and registers in [doc/interface.rst](doc/interface.rst), and the review
findings with the tests that cover them in
[doc/design_review.rst](doc/design_review.rst).

## Building

`make` rebuilds every result from the committed files: synthesis,
floorplan, placement, clock tree, routing, the ECO stage and the GDS, under
`build/`. `make ci` is the test command. It is what continuous integration
runs; its last run on the CI host took 70 minutes (4,198 s, at commit
df71fc5), and on this host, with the power intent check added, 23 steps
passed in 60 minutes with the build folder in place (run r14). It holds the function
checks of sign-off with mutants and coverage, the flow at full size through detailed routing and the ECO with
its checks, the early sign-off, equivalence of the final netlist, the own
checks, the mutant proofs with the probe of the equivalence checker's reading
of a clock gate, the power intent check with its mutants and planted faults, and the
hand-off views with their context check.
`make signoff` builds the layout and runs the whole sign-off and the own
checks. It took about 75 minutes and 36 GB beyond the flow in run r9, before
the miter proofs of the mutants joined it; in run r15, on a new host and
with every later own check, `make` took 6 minutes and `make signoff` 59. The tools it
needs are the sign-off command `signoff`, the OpenROAD-flow-scripts with the
ASAP7 platform, KLayout, Verilator, SymbiYosys with Yices, and the team's
synthesis, place-and-route, simulation and equivalence tools, which are
named, with their versions and the step each one runs, in
[tools/README.rst](tools/README.rst).

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file |
| `models/` | behavioural models of the three memory macros |
| `tb/` | top-level testbench and the benches of the own checks |
| `model/` | bit-exact reference model |
| `tests/cases/` | vectors that the project generates, with their generator, and bad inputs of the own checks |
| `constraints/` | SDC by mode |
| `flow/` | flow settings and hook scripts |
| `scripts/` | own checks |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `doc/` | plan, interface, design review |
| `runs/` | run table and run records |
| `tools/` | everything that names the team's tools |
