# Beam predistortion tile

`dpd_tile` linearizes the main beam of one 16-element subarray of a
massive-array radio unit. It predistorts the transmit stream in real time
with four 64-entry complex gain tables, and it gathers training statistics
(the Gram matrix of a 16-term memory polynomial and its correlation with the
beam observation) for the radio's processor, which writes new tables over
APB. The tile is one flat ASAP7 block at 1.40 GHz (SS, 0.63 V, 100 C) with
36 SRAM macros and six MAC lanes, and one layout serves the wideband,
narrowband and scan shift modes.

![Routed layout of run r7](runs/dpd_tile_routed.png)

Routed layout of run r7: the two macro rows in mirrored pairs, the gain
tables along the foot of the middle band, and the reserved M7 bands.

The whole sign-off of run r7 ends **SIGNOFF PASS**. One own target, the
core clock's 357 ps phase, is missed and listed. See [Status](#status).

## Targets and results

Figures come from the layout of commit 77890a4 and its whole sign-off at
commit 9318378, run r7, unless the table names another run (see
[runs/](runs/README.rst)). The macros have typical timing views only, so
timing, power and drop through them are estimates.

| target | specification | measured | by | run |
| --- | --- | --- | --- | --- |
| setup at SS with 5% OCV, three modes | >= 0 | +18.9 ps | sign-off `slack` | r7 |
| hold at SS and FF, three modes | >= 0 | +9.6 ps | sign-off `slack` | r7 |
| uncertainties, port budgets, derates | as specified | pass | sign-off `sdc`, `constrained` | r6 |
| static drop per rail | 2.5% | 1.63% (11.4 mV) | sign-off `ir` | r6 |
| slew, capacitance, fanout | Liberty and SDC limits | pass (19 of 19) | sign-off `electrical` | r7 |
| core skew | 60 ps | 34.3 ps | `scripts/clock_report.tcl` | r7 |
| insertion from `clk_w` / `clk_n` at SS | 380 ps | 324.3 / 324.7 ps | `scripts/clock_report.tcl` | r7 |
| clock switch on the laid-out mux with SDF, SS and FF | 357 ps, 8 `clk_n` cycles | **343.8 ps low phase at the mux output, 337.3 ps at a leaf (SS)**, 7.36 cycles, both legs never open together | `make clock-switch-timed` | r7 |
| hand-off model against the tile's port slacks | 5 ps | 2.3 ps | `make context-check` | r7 |
| clock switch: over 200 each way, phase, time | 357 ps, 8 `clk_n` cycles | 300 and 300 switches (75 of them by reset, and 179 resets inside a switch), 357.0 ps, 6.8 cycles | `make checks` (mux netlist) | commit 047830a |
| latency | 11 cycles | 9 cycles | bench `FIGURE latency_cycles` | r6 |
| training set, six lanes | 28,772 cycles | 28,711 cycles | bench `FIGURE training_cycles` | r6 |
| SLVT share | 32% | 16.7% | `scripts/vt_share.py` | r7 |
| starting utilization, aspect | 62%, 1.6 | 62.0%, 1.598 | `scripts/check_floorplan.py` | r6 |
| M7 tracks reserved for the top | a third | 33.4%, no tile shape in them | `scripts/check_floorplan.py`, `scripts/check_flow.py` | r6 |
| placed cells | about 84,000 | 84,430 at placement (r3), 91,144 routed | sign-off `placement` | r6 |
| scan chains | eight, balanced within one flop | 8 of 1,831 and 1,832 flops, shift simulation passes | `make scan_shift` | r6 |
| DRC, LVS, routing | clean | pass | sign-off `drc`, `lvs`, `routing` | r6 |
| bench, coverage, mutants, gate simulation, equivalence, RTL match | pass | pass (100% of lines and branches, mutants 27 of 30 and 19 of 20) | sign-off | r6 |

## Status

The whole sign-off of run r7 ended `SIGNOFF PASS dpd_tile: 31 passed; not
applicable: frozen, antenna, levels`, with the five own faults caught and the
committed views equal to a fresh build ([runs/closure.rst](runs/closure.rst)).

* Closed: every sign-off check, and the own checks for skew, insertion, the
  clock switch without delays, the four-state reset, the SLVT share, the
  floorplan, the flow conditions, the scan chains and the hand-off context.
* Open: the timed clock switch misses the 357 ps phase (343.8 ps low at the
  mux output at SS). 357 ps is exactly half the `clk_w` period and falls are
  slower than rises through the join and the tree, so the steady clock
  misses too; no switch shortens a phase. It stands in `signoff/pending` as
  `clock_duty`.
* Not done: release 1.0 from a clean checkout with `--release`; the four
  surviving mutants (sites 6, 12, 27 and 107) still lack a killing test or an
  equivalence proof; the APB reset sweep in test mode has not been seen to
  fail on a broken design; the four-state check compares with X, not with
  the reset values of the interface specification; `runs/signoff.csv` was
  not recorded again for r7 (its `record` check passed within 2%).
* The DRC deck of the platform ran on part of the die's windows, the RTL
  match rests on random cycles for the actuator's multiplier stages, and
  timing, power and drop through the memories rest on typical views.
* The tile is one level, so there is no flat timing across a hierarchy to
  run. Sign-off's `levels` check is not applicable.
* RTL freeze is declared at commit 047830a (the RTL has not changed since).
  A later RTL change needs a reason from a report, a review or a failing
  test, written in its commit. The outline that the 62% starting utilization
  gives is a die of 356.400 by 223.020 um (79,484 um2), with a core of
  354.240 by 220.860 um.

The plan and its derivations are in [doc/plan.rst](doc/plan.rst), the ports
and registers in [doc/interface.rst](doc/interface.rst), and the review
findings with the tests that cover them in
[doc/design_review.rst](doc/design_review.rst).

## Building

`make` rebuilds every result from the committed files: synthesis,
floorplan, placement, clock tree, routing, the ECO stage and the GDS, under
`build/`. `make ci` is the test command; it is what continuous integration
runs, in about 20 minutes: the function checks of sign-off with mutants and
coverage, the flow at full size through detailed routing and the ECO with
its checks, the early sign-off, equivalence of the final netlist, and the
own checks. `make signoff` builds the layout and runs the whole sign-off
and the own checks; it takes about 20 minutes and 36 GB beyond the flow. The tools it needs are the sign-off command `signoff`, the
OpenROAD-flow-scripts with the ASAP7 platform, KLayout, Verilator, and the
team's synthesis, place-and-route, simulation and equivalence tools, which
are named, with their versions and the step each one runs, in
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
