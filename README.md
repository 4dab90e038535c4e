# Beam predistortion tile

`dpd_tile` linearizes the main beam of one 16-element subarray of a
massive-array radio unit. It predistorts the transmit stream in real time
with four 64-entry complex gain tables, and it gathers training statistics
(the Gram matrix of a 16-term memory polynomial and its correlation with the
beam observation) for the radio's processor, which writes new tables over
APB. The tile is one flat ASAP7 block at 1.40 GHz (SS, 0.63 V, 100 C) with
36 SRAM macros and six MAC lanes, and one layout serves the wideband,
narrowband and scan shift modes.

![Routed layout of run r21](runs/dpd_tile_routed.png)

Routed layout of run r21 (release 1.3): the two macro rows in mirrored pairs,
the gain tables along the foot of the middle band, and the reserved M7 bands.

Release 1.3 is commit a42145d. It keeps the RTL of release 1.2 and
its layout up to detailed routing. Its ECO stage swaps eight cells of the
core clock by size or threshold voltage, which brings the core clock's
shortest phases back to at least those of release 1.1, and its hand-off
timing models take their output arcs from a second writing, which brings
them within 2.6 ps of the tile on every port. Its whole sign-off, `make
signoff` in run r21, ends **SIGNOFF PASS**, and so does `signoff run
--release` on it. **The tile is not signed off**, because that needs the
own scripts to pass as well, and two of them stay listed as open. The timed
clock switch misses the specification's 357 ps core clock phase (353.3 ps
at SS), and the equivalence checker gives no answer on surviving mutants 12
and 107, for which k-induction proofs stand in and which a check of the
power intent kills. See [Status](#status), [doc/release.rst](doc/release.rst)
and the run record [r21](runs/regressions.rst).

## Targets and results

Figures come from run r21: the layout built with `make` at commit 96c8c59
(every later commit builds the same layout) and judged with `make signoff`
at commit a42145d (see [runs/](runs/README.rst)). The macros have typical
timing views only, so timing, power and drop through them are estimates.

| target | specification | measured | by | run |
| --- | --- | --- | --- | --- |
| setup at SS with 5% OCV, three modes | >= 0 | +20.8 ps (wideband), +197.9 ps (narrowband), +411.3 ps (shift) | sign-off `slack` | r21 |
| hold at SS and FF, three modes | >= 0 | +7.4 ps (FF), +27.1 ps (SS) | sign-off `slack` | r21 |
| uncertainties, port budgets, derates | as specified | pass | sign-off `sdc`, `constrained` | r21 |
| static drop per rail | 2.5% | 1.63% (11.4 mV) | sign-off `ir` | r21 |
| slew, capacitance, fanout | Liberty and SDC limits | pass (19 of 19) | sign-off `electrical` | r21 |
| core skew | 60 ps | 46.7 ps | `scripts/clock_report.tcl` | r21 |
| insertion from `clk_w` / `clk_n` at SS | 380 ps | 367.1 / 365.7 ps | `scripts/clock_report.tcl` | r21 |
| clock switch on the laid-out mux with SDF, SS and FF | 357 ps, 8 `clk_n` cycles | **353.3 ps high phase at the mux output, 356.4 ps at the leaf (SS); 353.9 and 353.9 ps (FF)**; at the leaf behind the capture gate 356.6 (SS) and 356.9 ps (FF); 7.15 cycles, both legs never open together | `make clock-switch-timed`, `make clock-switch-timed-gated` | r21 |
| core clock phase at every clock pin of the tree, static timing, SS and FF | 357 ps | **353.2 ps (SS) and 353.0 ps (FF) in wideband**; 503.5 ps in narrowband | `make clock-phases` | r21 |
| clock switch on the mux netlist: over 200 each way, phase, time | 357 ps, 8 `clk_n` cycles | 300 and 300 switches (75 of them by reset, 75 resets taken on `clk_w`), 357.0 ps, 6.62 cycles | `make checks` | r21 |
| test mode entered and left on both clock muxes, under the specification's `scan_clk` rules | no overlap of legs, no short phase | core clock: 150 entries (80 with stale scan enables) and 150 exits, 357.0 ps; APB clock: 200 and 200 (114 stale), 5,000 ps; the forbidden orders fail | `make checks` | r21 |
| raw resets reach only synchronizer first stages (`presetn` also the APB slave's own registers) | none elsewhere | 4 first stages and 23 APB slave registers, nothing else; the asynchronous core synchronizer fails at 1,533 endpoints | `make reset-paths reset-paths-bad` | r21 |
| hand-off model against the tile's port slacks | 5 ps | 2.6 ps at most, every port, mode and corner | `make context-check` | r21 |
| register values after a four-state reset | interface register fields | all 11 readable registers as specified, no X | `make checks` | r21 |
| latency | 11 cycles | 9 cycles | bench `FIGURE latency_cycles` | r21 |
| training set, six lanes | 28,772 cycles | 28,711 cycles | bench `FIGURE training_cycles` | r21 |
| SLVT share | 32% | 17.5% | `scripts/vt_share.py` | r21 |
| starting utilization, aspect | 62%, 1.6 | 62.0%, 1.598 | `scripts/check_floorplan.py` | r21 |
| M7 tracks reserved for the top | a third | 33.4%, no tile shape in them | `scripts/check_floorplan.py`, `scripts/check_flow.py` | r21 |
| placed cells | about 84,000 | 84,430 at placement (r3), 92,468 routed | sign-off `placement` | r21 |
| scan chains | eight, balanced within one flop | 8 of 1,832 and 1,833 flops, shift simulation passes | `make scan_shift` | r21 |
| DRC, LVS, routing | clean | pass | sign-off `drc`, `lvs`, `routing` | r21 |
| bench, coverage, gate simulation, equivalence, RTL match | pass | pass (100% of lines and branches) | sign-off | r21 |
| mutants | 26 of 30, 14 of 20 | 27 of 30 and 19 of 20; of the four survivors, 28 and 6 proved by the equivalence checker (6 with own hints), 107 and 12 by k-induction (the equivalence checker gives no answer on these two) and killed by the power intent check | sign-off `mutants`, `make mutant-proofs mutant-miters power-intent-mutants` | r21 |
| gated clock edges and memory reads outside their units' work | none (plan, Memories and Clock gates and scan) | none in the nine bench runs on the RTL; eight planted faults and six surviving mutants of the draws fail it | `make power-intent power-intent-bad power-intent-mutants` | r21 |

## Status

The whole sign-off of release 1.3, `make signoff` at commit a42145d (run
r21), ended `SIGNOFF PASS dpd_tile: 31 passed; not applicable: frozen,
antenna, levels`, with the six own faults caught, the committed views equal
to a fresh build and the figures within 2% of `runs/signoff.csv`. Its own
checks failed only on the two listed items below, and `signoff run
--release` on a clean checkout of a42145d also ended `SIGNOFF PASS`
([r21](runs/regressions.rst)).

* Closed: every sign-off check, and the own checks for skew, insertion, the
  clock switch without delays, test mode changes on both clock muxes, the
  four-state reset with the specified register values, the raw reset paths,
  the SLVT share, the floorplan, the flow conditions, the scan chains, the
  hand-off context and the power intent. The four faults of release 1.1
  each have a test that failed on its RTL and passes since release 1.2
  ([r20](runs/repairs.rst)).
* Open: the timed clock switch misses the 357 ps phase. Its shortest phase
  is 353.3 ps (a high phase at the mux output at SS), and static timing
  finds 353.2 ps at SS and 353.0 ps at FF at the worst of the tree's clock
  pins. The bench drives `clk_w` with 357.0 ps phases (a 714.0 ps period),
  so the limit leaves no room for any difference between rise and fall
  delays, and the steady clock misses as well, while no switch shortens a
  phase. Three attempts were made in runs r16 and r17: a NOR2 and NAND2
  join in place of the OR3 (337.3 ps to 352.2 ps), another NAND2 with a
  tree without BUFx4 and BUFx8 (about 0.5 ps, not adopted), and a tree of
  inverters (over the insertion and skew limits, not adopted)
  ([r16](runs/duty.rst), [r17](runs/phases.rst)). The layout of release
  1.2 fell under the figures of 1.1, and the ECO stage of run r21 swaps
  eight cells of the join, the gates and two leaves by size or threshold
  voltage, which brought every figure back to at least that of 1.1
  ([r21](runs/regressions.rst)). The item stands in `signoff/pending` as
  `clock_duty`.
* Listed: the equivalence checker gives no answer (exit 2) on mutants 12
  and 107 of sign-off's default draw, and none on mutant 106 of the seed-1
  draw, so `make mutant-proofs` fails on them. It stands in
  `signoff/pending` as `mutant_proofs`. The cause, found in run r13: the
  checker proves no hint relation that crosses a clock gate, and 107 needs
  one (the sequencer's load pipe behind its gate against the memories' read
  registers), while 12 holds the MAC array's gate open. `make
  mutant-gate-probe` shows this on four registers in seconds and fails once
  a checker proves such a relation ([r13](runs/proofs.rst)). K-induction
  proofs on miters stand in for all three (`make mutant-miters`), and the
  power intent check kills 12 and 107. The failing proofs stay in CI as a
  listed miss.
* `signoff run --release` judges sign-off's own checks, and the listed rows
  are the project's own keys, so they do not enter that verdict.
  `signoff/pending` is therefore not empty, and 1.3 was released with these
  items open, as 1.2, 1.1 and 1.0 were.
* Sign-off's default draw of mutants on the repaired RTL gives 27 of 30 and
  19 of 20. Mutant 103 of it (the slave seeing a core reset only through the
  core half's joined flag) first survived and is killed by a new test in the
  `timeout` run; mutant 28 is mutant 27 of the draw on the RTL of 1.1 under
  a new number. The seven draws with seeds 1 to 7 of runs r18 and r19 were
  drawn on the RTL of 1.1 and not drawn again on the repaired RTL. Their
  patches, proofs and miters were run again on it and pass. On the RTL of
  1.1 sign-off's own count of the seed-4, 6 and 7 draws stayed under 85%,
  because that check reads only the testbench, and mutant 100 of the seed-7
  draw (`STATUS` shows basis generation idle for the one core cycle after a
  reference capture ends) has no killing test.
* The APB reset synchronizer keeps its asynchronous assertion, by an
  argument written in the plan (Clocks and resets): the slave's flops drive
  no memory, and a request that a split first edge raises or drops is taken
  by the core half as one that `presetn` cut off. No simulation can split an
  edge, so this rests on that argument and on the raw reset path check,
  which holds `presetn` to the slave's own registers.
* Weaknesses of the new tests: the reference capture cases and the
  refusals run assume that basis generation is still busy 60 to 300 cycles
  after a reference capture ends, which the specification bounds only from
  above (less than 1,300 cycles). The testbench wants `pd_valid` low only
  from eight core cycles after `rst_n` falls, not from the third edge that
  the specification gives. The bound of eight `pclk` cycles for
  `BUS_STATUS.core_reset` after a reset is checked after the shortest reset
  only.
* Found by the draws of r19: leaving test mode with `scan_clk` running
  glitches the core clock, and entering it can glitch the core and the APB
  clock when the scan legs' enable flops hold a stale value, because the
  scan legs are not closed by a handshake. The interface specification
  (Clocks and modes) gives the rules that avoid it, and the checks pass
  under these rules and fail on each forbidden order. The exit rule's
  margin is not simulated with cell delays.
* The timed clock switch check takes the latest register of the tree as its
  leaf (`u_seq.cap_read[0]` on the layout of 1.3). `make
  clock-switch-timed-gated` runs it on the latest register behind the
  capture unit's clock gate; its switches pass. The records of release 1.2
  gave that gated run's leaf figures for the check's own leaf; run r21
  gives both.
* The ECO stage names its eight clock cells with the masters that the tree
  of run r20 gave them, and stops on any other master, so a change that
  rebuilds the tree needs the swaps chosen again. The swaps raised the
  insertion from 350.9 to 367.1 ps and the skew from 38.5 to 46.7 ps,
  inside their limits, and were judged at SS and FF only.
* The hand-off models take their output arcs from a second writing with
  inputs of one gate that carry one signal timed one by one, because the
  first writing took the read data's three inputs to one AO221 as switching
  together and came out 12.6 ps late on `apb_prdata[0]` in the shift mode.
  Their input checks keep the joint switching. The context check holds both
  to the tile's own port slacks (run r21).
* The DRC deck of the platform runs on a fifth of the die's windows in a
  sign-off run. With ten further draws in r18 on the layout of 1.1 it
  covered 490 of the 828 windows; the draws were not repeated on the
  layouts of 1.2 and 1.3. The RTL match rests on random cycles for the actuator's
  multiplier stages, and timing, power and drop through the memories rest
  on typical views. The power intent check runs on the RTL only, and its
  capture window stays open in a run that never reads the capture unit
  idle. Mutant 98 of the seed-3 draw is killed, but its other effect, a
  core request taken one cycle late, is not checked.
* The tile is one level, so there is no flat timing across a hierarchy to
  run. Sign-off's `levels` check is not applicable.
* RTL freeze is declared at commit 047830a. The RTL has changed twice since:
  at commit 114cf80, where the core clock join's cells were replaced (the
  timed switch report), and at commit 7df4cb8, the four repairs of release
  1.2. The layout needs no ECO or metal change script beyond the flow's own
  ECO stage, which since release 1.3 also swaps the eight clock cells. The outline that the 62% starting utilization gives is a die
  of 356.400 by 223.020 um (79,484 um2), with a core of 354.240 by
  220.860 um.
* Releases 1.0 (commit f3a0a63, run r9), 1.1 (commit f663a7e, run r16) and
  1.2 (commit cc1907a, run r20) are recorded in [doc/release.rst](doc/release.rst) and the run records.

The plan and its derivations are in [doc/plan.rst](doc/plan.rst), the ports
and registers in [doc/interface.rst](doc/interface.rst), and the review
findings with the tests that cover them in
[doc/design_review.rst](doc/design_review.rst).

## Building

`make` rebuilds every result from the committed files: synthesis,
floorplan, placement, clock tree, routing, the ECO stage and the GDS, under
`build/`. `make ci` is the test command. It is what continuous integration
runs; the CI host last passed it in 100 minutes (6,023 s) at commit ec05e9b. On
this host, from an empty build folder in a clean checkout of commit 4b2b355
(run r21), its 26 steps passed in 93 minutes (5,551 s), with the timed
clock switch, the static phase check and the mutant proofs as listed
misses, and its flow step built the final DEF of r21 bit for bit; the
miters take 47 minutes of that. It holds the function
checks of sign-off with mutants and coverage, the flow at full size through detailed routing and the ECO with
its checks, the early sign-off, equivalence of the final netlist, the own
checks, the mutant proofs with the probe of the equivalence checker's reading
of a clock gate, the power intent check with its mutants and planted faults, and the
hand-off views with their context check.
`make signoff` builds the layout and runs the whole sign-off and the own
checks. It took about 75 minutes and 36 GB beyond the flow in run r9, before
the miter proofs of the mutants joined it; on the present host, with every
later own check, `make` took 6 minutes and `make signoff` 59 in run r15,
55 in run r16, 82 in run r19, about 100 in run r20 and 113 in run r21. The tools it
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
