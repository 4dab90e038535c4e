# Beam predistortion tile

`dpd_tile` linearizes the main beam of one 16-element subarray of a
massive-array radio unit. It predistorts the transmit stream in real time
with four 64-entry complex gain tables, and it gathers training statistics
(the Gram matrix of a 16-term memory polynomial and its correlation with the
beam observation) for the radio's processor, which writes new tables over
APB. The tile is one flat ASAP7 block at 1.40 GHz (SS, 0.63 V, 100 C) with
36 SRAM macros and six MAC lanes, and one layout serves the wideband,
narrowband and scan shift modes.

![Routed layout of run r16](runs/dpd_tile_routed.png)

Routed layout of run r16 (release 1.1): the two macro rows in mirrored pairs,
the gain tables along the foot of the middle band, and the reserved M7 bands.

Release 1.1 is commit f663a7e. Its whole sign-off, run r16, ends **SIGNOFF
PASS**, and so does `signoff run --release` on it. **The tile is not signed
off**, because that needs the own scripts to pass as well, and two of them
stay listed as open. The timed clock switch misses the specification's
357 ps core clock phase: its shortest phase is 352.2 ps at SS, where
release 1.0 gave 337.3 ps, and static timing finds 351.5 ps at the worst
of the tree's clock pins. The equivalence checker gives no answer on two
surviving mutants, 12 and 107, for which k-induction proofs stand in and
which a check of the power intent kills. Release 1.1 differs from 1.0 only
in the cells that join the core clock mux's legs, and with them the layout,
the pin coordinates within each side's region, and the hand-off views. See
[Status](#status) and [doc/release.rst](doc/release.rst).

## Targets and results

Figures come from run r16: commit f663a7e built with `make` and judged with
`make signoff` (see [runs/](runs/README.rst)). The static phase check was
added after the release and run on the same layout in run r17 (`make
signoff` at commit 5299777), and the rows marked r19 come from `make
signoff` at commit 9e8ab2f, again on the same layout. The macros have typical
timing views only, so timing, power and drop through them are estimates.

| target | specification | measured | by | run |
| --- | --- | --- | --- | --- |
| setup at SS with 5% OCV, three modes | >= 0 | +28.5 ps (wideband), +194.6 ps (narrowband), +392.4 ps (shift) | sign-off `slack` | r16 |
| hold at SS and FF, three modes | >= 0 | +9.9 ps (FF), +26.7 ps (SS) | sign-off `slack` | r16 |
| uncertainties, port budgets, derates | as specified | pass | sign-off `sdc`, `constrained` | r16 |
| static drop per rail | 2.5% | 1.63% (11.4 mV) | sign-off `ir` | r16 |
| slew, capacitance, fanout | Liberty and SDC limits | pass (19 of 19) | sign-off `electrical` | r16 |
| core skew | 60 ps | 38.3 ps | `scripts/clock_report.tcl` | r16 |
| insertion from `clk_w` / `clk_n` at SS | 380 ps | 347.3 / 345.0 ps | `scripts/clock_report.tcl` | r16 |
| clock switch on the laid-out mux with SDF, SS and FF | 357 ps, 8 `clk_n` cycles | **352.2 ps high phase at the mux output, 354.7 ps low phase at a leaf (SS); 353.9 and 353.2 ps (FF)**, 7.21 cycles, both legs never open together | `make clock-switch-timed` | r16 |
| core clock phase at every clock pin of the tree, static timing, SS and FF | 357 ps | **351.5 ps (SS) and 352.8 ps (FF) in wideband**; 503.1 ps in narrowband | `make clock-phases` | r17 (layout of r16) |
| clock switch on the mux netlist: over 200 each way, phase, time | 357 ps, 8 `clk_n` cycles | 300 and 300 switches (75 of them by reset, 75 resets taken on `clk_w`), 357.0 ps, 6.62 cycles | `make checks` | r19 |
| test mode entered and left on both clock muxes, under the specification's `scan_clk` rules | no overlap of legs, no short phase | core clock: 150 entries (80 with stale scan enables) and 150 exits, 357.0 ps; APB clock: 200 and 200 (114 stale), 5,000 ps; the forbidden orders fail | `make checks` | r19 |
| hand-off model against the tile's port slacks | 5 ps | 1.9 ps | `make context-check` | r16 |
| register values after a four-state reset | interface register fields | all 11 readable registers as specified, no X | `make checks` | r16 |
| latency | 11 cycles | 9 cycles | bench `FIGURE latency_cycles` | r16 |
| training set, six lanes | 28,772 cycles | 28,711 cycles | bench `FIGURE training_cycles` | r16 |
| SLVT share | 32% | 17.1% | `scripts/vt_share.py` | r16 |
| starting utilization, aspect | 62%, 1.6 | 62.0%, 1.598 | `scripts/check_floorplan.py` | r16 |
| M7 tracks reserved for the top | a third | 33.4%, no tile shape in them | `scripts/check_floorplan.py`, `scripts/check_flow.py` | r16 |
| placed cells | about 84,000 | 84,430 at placement (r3), 91,670 routed | sign-off `placement` | r16 |
| scan chains | eight, balanced within one flop | 8 of 1,831 and 1,832 flops, shift simulation passes | `make scan_shift` | r16 |
| DRC, LVS, routing | clean | pass | sign-off `drc`, `lvs`, `routing` | r16 |
| bench, coverage, gate simulation, equivalence, RTL match | pass | pass (100% of lines and branches) | sign-off | r19 |
| mutants | 26 of 30, 14 of 20 | 27 of 30 and 19 of 20; of the four survivors, 27 and 6 proved by the equivalence checker (6 with own hints), 107 and 12 by k-induction (the equivalence checker gives no answer on these two) and killed by the power intent check | sign-off `mutants`, `make mutant-proofs mutant-miters power-intent-mutants` | r19 |
| gated clock edges and memory reads outside their units' work | none (plan, Memories and Clock gates and scan) | none in the nine bench runs on the RTL; eight planted faults and six surviving mutants of the draws fail it | `make power-intent power-intent-bad power-intent-mutants` | r19 |

## Status

The latest whole sign-off, `make signoff` at commit 9e8ab2f (run r19), on
the layout of release 1.1, ended `SIGNOFF PASS dpd_tile: 31 passed; not
applicable: frozen, antenna, levels`, with the six own faults caught, the
committed views equal to a fresh build and the figures within 2% of
`runs/signoff.csv`. Its own checks failed only on the two listed items
below ([r19](runs/draws.rst)). The tests of the last mutant draws (seeds 6
and 7) came after that run and were checked on their own (make checks, the
power intent, miter and equivalence proofs, and sign-off's bench, coverage
and gate simulation), not by a whole sign-off. The release run of 1.1 is r16
([r16: the core clock join and release 1.1](runs/duty.rst)).

* Closed: every sign-off check, and the own checks for skew, insertion, the
  clock switch without delays, test mode changes on both clock muxes, the
  four-state reset with the specified register values, the SLVT share, the
  floorplan, the flow conditions, the scan chains, the power intent and the
  hand-off context. The APB reset sweep in test mode fails on a slave that
  forgets a withdrawn request (a sign-off fault).
* Open: the timed clock switch misses the 357 ps phase. Its shortest phase
  is 352.2 ps (a high phase at the mux output at SS). The bench drives
  `clk_w` with 357.0 ps phases (a 714.0 ps period), so the limit leaves no
  room for any difference between rise and fall delays, and the steady
  clock misses as well, while no switch shortens a phase. Run r16 attacked
  the cause: the OR3 that joined the legs made every fall 10 ps slower than
  the rise, and a NOR2 and a NAND2 in its place took the worst phase from
  337.3 ps (release 1.0) to 352.2 ps. A second trial, with another NAND2
  and a tree without the BUFx4 and BUFx8 buffers, gained about 0.5 ps and
  was not adopted. The timed check follows one leaf, so `make
  clock-phases` reads the phases at all 14,594 clock pins of the tree by
  static timing. On the release layout the worst is 351.5 ps at SS and
  352.8 ps at FF, because the sinks' differences between fall and rise
  spread over 8.6 ps at SS. A join can only shift them all alike, and the
  limit, exactly half the period, leaves them no room. A third trial, a
  tree of inverters, whose differences alternate from stage to stage, cut
  the tree's mean difference from +4.4 to -1.3 ps but not the spread, and
  at the clock tree stage gave 340.8 ps with 420.7 ps of insertion and
  62.5 ps of skew, over their limits, so it was not adopted
  ([r16](runs/duty.rst), [r17](runs/phases.rst)). After these three
  attempts the item stands in `signoff/pending` as `clock_duty`, with the
  layout of r16 as its best.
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
* `signoff run --release` on the release checkout of 1.1 also ended
  `SIGNOFF PASS`. Its bars judge sign-off's own checks, and the two listed
  rows, `clock_duty` and `mutant_proofs`, are the project's own keys, so
  they do not enter that verdict. `signoff/pending` is therefore not empty,
  and 1.1 was released with these two items open, as 1.0 was.
* Sign-off's default draw of mutants gives 27 of 30 and 19 of 20. Seven
  more draws were run for a review, with seeds 1 to 3 in run r18
  ([r18](runs/review.rst)) and 4 to 7 in run r19 ([r19](runs/draws.rst)).
  Three of them (seeds 4, 6 and 7) first missed a bar. All of their 53
  survivors but one now have a killing test or a proof: new testbench
  checks (read data outside a read, a `GRAM_BANK` write at the end of a
  set, training after a reset that follows a capture, a write cut off by a
  core reset, the exact training count, training sets and basis generations
  cut by the shortest reset, zero wait states on unmapped addresses, an
  APB timeout swept against a clock restart, table writes during a stream),
  the clock switch check, a new check of test mode changes on both clock
  muxes, the power intent check (which now also watches the gain tables
  and the clock gates under `scan_en`), the equivalence checker and
  k-induction miters. On the final testbench the draws of seeds 6 and 7
  give 24 and 25 of 30, still under the 85% bar in sign-off's own count,
  because that check reads only the testbench and the rest of their
  survivors are settled by the other checks; seed 4 stays at 24 of 30.
  Mutant 100 of the seed-7 draw (`STATUS` shows basis generation idle for
  the one core cycle after a reference capture ends) has no killing test.
* Found by the draws of r19: leaving test mode with `scan_clk` running
  glitches the core clock, and entering it can glitch the core and the APB
  clock when the scan legs' enable flops hold a stale value, because the
  scan legs are not closed by a handshake. The design is unchanged, and the
  interface specification (Clocks and modes) now gives the rules that avoid
  it: `test_mode` changes only with both resets low, falls in a low phase
  of `scan_clk` that lasts two more `clk_w` cycles, and `scan_clk` waits
  one `pclk` cycle after `test_mode` rises unless it has just run. The
  checks pass under these rules and fail on each forbidden order. The exit
  rule's margin is not simulated with cell delays. The specification also
  says now that the training clock gates pass every core clock edge while
  `scan_en` is high, and that a core reset leaves every basis word
  complete, new or old (Basis generation).
* The timed clock switch check takes the latest register of the tree as its
  leaf. `make clock-switch-timed-gated` runs it on the latest register
  behind the capture unit's clock gate: on the release layout its switches
  pass and its shortest phase is 354.5 ps at SS ([r17](runs/phases.rst)).
* The DRC deck of the platform runs on a fifth of the die's windows in a
  sign-off run. With ten further draws in r18 it has covered 490 of the 828
  windows (59.2%); the 338 that no draw reached lie mostly over the
  memories. The RTL match rests on random cycles for the actuator's
  multiplier stages, and timing, power and drop through the memories rest
  on typical views. The power intent check runs on the RTL only, and its
  capture window stays open in a run that never reads the capture unit
  idle. Mutant 98 of the seed-3 draw is killed, but its other effect, a
  core request taken one cycle late, is not checked.
* The tile is one level, so there is no flat timing across a hierarchy to
  run. Sign-off's `levels` check is not applicable.
* RTL freeze is declared at commit 047830a. The RTL has changed once since,
  at commit 114cf80, where the core clock join's cells were replaced for
  the reason given in that commit (the timed switch report). The outline
  that the 62% starting utilization gives is a die of 356.400 by 223.020 um
  (79,484 um2), with a core of 354.240 by 220.860 um.
* Release 1.0 (commit f3a0a63, run r9) and its rebuild on a new host (run
  r15) are recorded in [runs/release.rst](runs/release.rst).

The plan and its derivations are in [doc/plan.rst](doc/plan.rst), the ports
and registers in [doc/interface.rst](doc/interface.rst), and the review
findings with the tests that cover them in
[doc/design_review.rst](doc/design_review.rst).

## Building

`make` rebuilds every result from the committed files: synthesis,
floorplan, placement, clock tree, routing, the ECO stage and the GDS, under
`build/`. `make ci` is the test command. It is what continuous integration
runs; the CI host passed it in 67 minutes (4,011 s) at commit e5fee3b. On
this host, from an empty build folder, its 25 steps passed in 84 minutes
(5,023 s, at commit 9e8ab2f, run r19), with the timed clock switch, the
static phase check and the mutant proofs as listed misses; the miters of
runs r18 and r19 take 36 minutes of that. It holds the function
checks of sign-off with mutants and coverage, the flow at full size through detailed routing and the ECO with
its checks, the early sign-off, equivalence of the final netlist, the own
checks, the mutant proofs with the probe of the equivalence checker's reading
of a clock gate, the power intent check with its mutants and planted faults, and the
hand-off views with their context check.
`make signoff` builds the layout and runs the whole sign-off and the own
checks. It took about 75 minutes and 36 GB beyond the flow in run r9, before
the miter proofs of the mutants joined it; on the present host, with every
later own check, `make` took 6 minutes and `make signoff` 59 in run r15,
55 in run r16 and 82 in run r19. The tools it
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
