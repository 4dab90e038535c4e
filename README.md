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

Figures come from the layout of commit dc850b2 and its whole sign-off at
commit 742d56c, run r6, unless the table names another run (see
[runs/](runs/README.rst)). The macros have typical timing views only, so
timing, power and drop through them are estimates.

| target | specification | measured | by | run |
| --- | --- | --- | --- | --- |
| setup at SS with 5% OCV, three modes | >= 0 | +24.4 ps | sign-off `slack` | r6 |
| hold at SS and FF, three modes | >= 0 | +11.2 ps | sign-off `slack` | r6 |
| uncertainties, port budgets, derates | as specified | pass | sign-off `sdc`, `constrained` | r6 |
| static drop per rail | 2.5% | 1.63% (11.4 mV) | sign-off `ir` | r6 |
| slew, capacitance, fanout | Liberty and SDC limits | **19 scan enable pins over, worst 0.3365 ns against 0.32 ns at SS** | sign-off `electrical` | r6 |
| core skew | 60 ps | **77.1 ps** | `scripts/clock_report.tcl` | r6 |
| insertion from `clk_w` / `clk_n` at SS | 380 ps | 349.4 / 352.3 ps | `scripts/clock_report.tcl` | r6 |
| clock switch: over 200 each way, phase, time | 357 ps, 8 `clk_n` cycles | 300 and 300 switches (75 of them by reset, and 179 resets inside a switch), 357.0 ps, 6.8 cycles | `make checks` (mux netlist) | commit 047830a |
| latency | 11 cycles | 9 cycles | bench `FIGURE latency_cycles` | r6 |
| training set, six lanes | 28,772 cycles | 28,711 cycles | bench `FIGURE training_cycles` | r6 |
| SLVT share | 32% | 16.2% | `scripts/vt_share.py` | r6 |
| starting utilization, aspect | 62%, 1.6 | 62.0%, 1.598 | `scripts/check_floorplan.py` | r6 |
| M7 tracks reserved for the top | a third | 33.4%, no tile shape in them | `scripts/check_floorplan.py`, `scripts/check_flow.py` | r6 |
| placed cells | about 84,000 | 84,430 at placement (r3), 91,144 routed | sign-off `placement` | r6 |
| scan chains | eight, balanced within one flop | 8 of 1,831 and 1,832 flops, shift simulation passes | `make scan_shift` | r6 |
| DRC, LVS, routing | clean | pass | sign-off `drc`, `lvs`, `routing` | r6 |
| bench, coverage, mutants, gate simulation, equivalence, RTL match | pass | pass (100% of lines and branches, mutants 27 of 30 and 19 of 20) | sign-off | r6 |

## Status

The tile is not signed off: the whole sign-off of r6 ended SIGNOFF FAIL on
one check, `electrical`, and the own skew check misses. Both stand in
`signoff/pending` with their figures and causes, and
[runs/signoff2.rst](runs/signoff2.rst) has the diagnosis.

* Closed: function (bench, coverage, mutants, gate simulation), equivalence
  and the RTL match, crossings and structure, setup and hold in all three
  modes at SS, TT and FF, clocks, sdc and exceptions, placement, grid, static
  drop, power, routing, DRC and LVS, the latency and training goals, and the
  own checks for insertion, the clock switch, the four-state reset, the SLVT
  share, the floorplan and the scan chains.
* Open: slew on 19 leaves of the scan enable tree (0.3365 ns against
  0.32 ns at SS), because only the placement's repair buffers that net; and
  a core skew of 77.1 ps against 60 ps, between the weight memories' clock
  pins and the latest registers.
* The DRC deck of the platform ran on 166 of the die's 828 windows, and the
  RTL match rests on random cycles for 2,594 of 47,937 compare points.
* Known weaknesses of the checks: the clock switch is simulated on the
  mux's own synthesized netlist without delays, so duty-cycle distortion
  through the gates is left to timing; the equivalence check runs with its
  control rule off (four clocks), so it does not look for glitches; four
  surviving mutants are argued, not proved, to change nothing at the ports;
  the bench's sweep of APB resets across a core read in test mode has not
  been seen to fail on a broken design; the reset check tests for unknown
  values, not for reset values.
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
