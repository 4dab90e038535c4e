# Beam predistortion tile

`dpd_tile` linearizes the main beam of one 16-element subarray of a
massive-array radio unit. It predistorts the transmit stream in real time
with four 64-entry complex gain tables, and it gathers training statistics
(the Gram matrix of a 16-term memory polynomial and its correlation with the
beam observation) for the radio's processor, which writes new tables over
APB. The tile is one flat ASAP7 block at 1.40 GHz (SS, 0.63 V, 100 C) with
36 SRAM macros and six MAC lanes, and one layout serves the wideband,
narrowband and scan shift modes.

![Placed layout of run r3](runs/dpd_tile_placed.png)

Placed layout of run r3: the two macro rows in mirrored pairs, the gain
tables along the foot of the middle band, and the clock channel on the
south centre line.

The tile is **not signed off**. See [Status](#status).

## Targets and results

Figures come from commit b0dd767: the layout of run r4 and its whole
sign-off, run r5 (see [runs/](runs/README.rst)). The macros have typical timing
views only, so timing, power and drop through them are estimates.

| target | specification | measured | by | run |
| --- | --- | --- | --- | --- |
| setup at SS with 5% OCV, three modes | >= 0 | +19.3 ps | sign-off `slack` | r5 |
| hold at SS and FF, three modes | >= 0 | **-1.2 ps**, one endpoint (shift, FF) | sign-off `slack` | r5 |
| uncertainties, port budgets, derates | as specified | pass | sign-off `sdc`, `constrained` | r5 |
| static drop per rail | 2.5% | **VDD 4.10%, VSS 3.48%** | sign-off `ir` | r5 |
| core skew | 60 ps | 56.1 ps | `scripts/clock_report.tcl` | r4 |
| insertion from `clk_w` / `clk_n` at SS | 380 ps | 329.3 / 328.0 ps | `scripts/clock_report.tcl` | r4 |
| clock switch: over 200 each way, phase, time | 357 ps, 8 `clk_n` cycles | 300 and 300 switches (75 of them by reset, and 179 resets inside a switch), 357.0 ps, 6.8 cycles | `make checks` (mux netlist) | commit 047830a |
| latency | 11 cycles | 9 cycles | bench `FIGURE latency_cycles` | r5 |
| training set, six lanes | 28,772 cycles | 28,711 cycles | bench `FIGURE training_cycles` | r5 |
| SLVT share | 32% | 18.1% | `scripts/vt_share.py` | r4 |
| starting utilization, aspect | 62%, 1.6 | 62.2%, 1.598 | `scripts/check_floorplan.py` | r3 |
| M7 tracks reserved for the top | a third | 33.4%, no tile shape in them | `scripts/check_floorplan.py`, `scripts/check_flow.py` | r3, r4 |
| placed cells | about 84,000 | 84,430 at placement, 90,873 routed | placed DEF | r3, r4 |
| DRC, LVS, routing | clean | pass | sign-off `drc`, `lvs`, `routing` | r5 |
| bench, coverage, mutants, gate simulation, equivalence | pass | pass (100% lines and branches, mutants 27 of 30 and 19 of 20) | sign-off | r5 |


## Status

The tile is not signed off: the whole sign-off of r4 ended SIGNOFF FAIL
with two items, the static drop and one hold endpoint. Both stand in
`signoff/pending` or in the run record with their figures and causes, and
[runs/signoff.rst](runs/signoff.rst) has the diagnosis.

* Closed: function (bench, coverage, mutants, gate simulation), equivalence
  and the RTL match, crossings and structure, setup in all three modes at
  both corners, clocks and electrical limits, placement, routing, DRC and
  LVS, power, the latency and training goals, and the own checks for skew,
  insertion, the clock switch, the SLVT share, the floorplan and the scan
  chains.
* Open: static drop (the grid was sized for 60 mW of logic, and the workload
  draws about 170 mW), and a 1.2 ps hold miss on the first flop of scan chain
  4 in shift mode at FF, which the ECO does not see with its own extraction.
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
runs, in about 30 minutes: the function checks of sign-off with mutants and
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
