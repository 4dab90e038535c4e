r9: release 1.0
===============

r9 is the release run of 1.0. A clean checkout of commit f3a0a63 was built
from an empty build folder with ``make`` and judged with ``make signoff``,
which runs the whole sign-off and then the own checks. ``signoff run
signoff/dpd_tile.toml --release`` followed on the same checkout and layout.
Nothing in the flow or the RTL changed since r7, and the layout came out the
same: the synthesized netlist and the final DEF were byte for byte those of
r8, and so is the routed picture.

Sign-off
--------

The whole sign-off ended::

   SIGNOFF PASS dpd_tile: 31 passed; not applicable: frozen, antenna, levels

The six own faults were caught (``faults`` 6 of 6), the committed views
equalled the fresh build (``rebuilt`` 19 of 19) and every recorded figure
lay within 2% of ``runs/signoff.csv`` (``record`` 19 of 19). The worst paths
of each mode at SS, and hold at FF::

   setup/wideband/SS    +0.018945 ns  u_mac.g_lane[5].u_lane.b_i[3]$_DFF_P_/QN to u_mac.g_lane[5].u_lane.real_ii_low[23]$_DFF_P_/D
   setup/narrowband/SS  +0.193096 ns
   setup/shift/SS       +0.335991 ns
   hold/wideband/SS     +0.028452 ns  u_mac.g_lane[2].u_lane.b_i[10]$_DFF_P_/QN to u_mac.g_lane[2].u_lane.a_i[5]$_DFF_P_/SI
   hold, every mode, FF +0.00963 ns

Electrical passed 19 of 19 items, with a worst clock slew of 32.3 ps. The
static drop was 1.63% (11.4 mV) on VSS, power 215.5 mW at the workload (182.5
mW of it in the memories), and the DRC deck ran on 166 of the die's 828
windows with no violation.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
     - bad input
   * - clock switch, mux netlist (``make checks``)
     - pass: 300 and 300 switches (75 by reset), 179 resets inside a switch,
       357.0 ps, worst 6.78 ``clk_n`` cycles
     - mux without feedback fails (1,021 faults)
   * - four-state reset with the register values
     - pass: 11 registers as specified, no X
     - broken reset synchronizer fails; loop delay reset to 16 fails on
       ``LOOP_DELAY.delay``
   * - timed clock switch, SDF at SS and FF
     - **miss on the phase limit**: 343.8 ps at the mux output and 337.3 ps
       at the leaf (SS), 349.9 and 343.5 ps (FF); 346 and 338 switches each
       way (162 and 173 resets inside a switch), worst 7.36 ``clk_n`` cycles, both legs never open together
     - mux without feedback fails (both legs open 622 times at SS)
   * - scan shift, eight chains of the final netlist
     - pass, 14,655 flops
     - broken chain 3 fails
   * - clock report
     - pass: skew 34.3 ps, insertion 324.3 ps (``clk_w``) and 324.7 ps
       (``clk_n``)
     - (bad inputs in ``make clock-bad-inputs``, run in CI)
   * - SLVT share
     - pass: 16.69%
     -
   * - floorplan and flow conditions
     - pass
     - (bad inputs run in CI)
   * - context check of the hand-off views
     - pass: largest gap 2.3 ps against 5 ps
     - a model without an arc and an abstract over a band both fail
   * - mutant proofs, equivalence checker
     - mutant 27 proved (exit 0); 6, 12 and 107 without an answer (exit 2)
     - 27 and 6 variants fail (exit 1); the 107 variant ends without an
       answer (exit 2)

Release bars
------------

``signoff run signoff/dpd_tile.toml --release`` on the same checkout ended::

   SIGNOFF PASS dpd_tile: 31 passed; not applicable: frozen, antenna, levels

with ``"release": true`` in its report, the faults 6 of 6 and the record 19
of 19. ``signoff/pending`` held two rows, ``clock_duty`` and
``mutant_proofs``. Both are keys of the project's own, which sign-off does
not judge, so they did not enter the release verdict. They stay open.

Exit status
-----------

``make signoff`` ended with exit status 2, on the timed switch's
phase and on the three undecided proofs, both listed in ``signoff/pending``.
The k-induction proofs of mutants 6 and 107 (``make mutant-miters``) came
after the release commit, at commit 787b992, and are not part of this run.

r15: release 1.0 rebuilt on a new host
======================================

r15 repeats the release run on a new build host. The host that ran r9 to
r14 was replaced, and with it the build folder, so every result was
rebuilt from the committed files. The checkout is commit 722736d. Since
the release commit f3a0a63, only checks, their cases and documents have
changed: no RTL, model, constraint, flow setting or synthesis script, and
the Makefile only gained the later own checks in ``make signoff``. The
tools gave the versions listed in ``tools/README.rst``.

Build
-----

``make`` from an empty build folder took about 6 minutes on 8 threads
(stage times in seconds: synthesis 6, floorplan 14, placement 34 and its
repair 17, clock tree 105, global route 33, detailed route 19, ECO 80, fill
2, final report 9, GDS 14). ``make routed-picture`` then wrote a picture
equal byte for byte to the committed ``runs/dpd_tile_routed.png`` of r9, so
git showed no change. The build's checksums, for a later rebuild to compare
with (``md5sum``)::

   2c8b3db8dfc2f3650a3b8cfdd50b220d  build/dpd_tile/synth.v
   c98bf4a6c2b3daaa8e23263f94c5088e  build/dpd_tile/final.def

r9 recorded no checksums of its own, so these two files were not compared
with r9's.

Sign-off
--------

``make signoff`` took 59 minutes, the hand-off views included. Its whole
sign-off ended::

   SIGNOFF PASS dpd_tile: 31 passed; not applicable: frozen, antenna, levels

with the same figures as r9: setup +18.945 ps (wideband), +193.1 ps
(narrowband) and +336.0 ps (shift) at SS, hold +9.63 ps at FF and +28.5 ps
at SS, power 215.48 mW, static drop 1.63% (11.4 mV), 0 DRC violations,
cell area 13,058 um2 and the same paths. ``faults`` passed 6 of 6,
``rebuilt`` 19 of 19 and ``record`` 19 of 19.

The own checks gave the figures of r9 as well: skew 34.3 ps and insertion
324.3 and 324.7 ps, SLVT share 16.69%, eight chains of 1,831 and 1,832
flops, the context check's largest gap 2.3 ps, the clock switch on the mux
netlist 357.0 ps with a worst 6.78 ``clk_n`` cycles, and the timed clock
switch's miss on the phase limit (343.8 ps at the mux output and 337.3 ps
at the leaf at SS; 349.9 and 343.5 ps at FF). The checks that came after
the release passed as in their own runs: the k-induction miters of mutants
6, 107 and 12 (PASS after 1, 163 and 385 s), the probe of the equivalence
checker's reading of a clock gate, and the power intent check with its
mutants, planted faults and bad judge inputs. The equivalence checker again
gave no answer (exit 2) on mutants 12 and 107 and on the broken variant of
107, after 516 to 521 s each.

``make signoff`` therefore ended with exit status 2, on the two items in
``signoff/pending``, as in r9.

Release bars
------------

``signoff run signoff/dpd_tile.toml --release`` on the same checkout and
layout ended::

   SIGNOFF PASS dpd_tile: 31 passed; not applicable: frozen, antenna, levels

with ``"release": true`` in its report, ``faults`` 6 of 6, ``rebuilt`` 19
of 19 and ``record`` 19 of 19.

Power intent counts
-------------------

The power intent check failed mutants 12 and 107 on 93,773 MAC array clock
edges and 374,068 basis memory reads outside their windows. The r14 record
had first given 93,805 and 374,196. Those counts came from the first
version of the monitor (commit 09c3f89), which allowed a grace of 32 core
clock edges after a reset only, where the committed one also allows it
after each window closes. Inside and outside together, both versions count
the same edges and reads, and the r14 record now gives the committed
monitor's counts.
