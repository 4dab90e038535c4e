r16: the core clock join and release 1.1
=========================================

Every run up to r15 missed the specification's 357 ps core clock phase in
the timed clock switch check, and ``clock_duty`` stood in
``signoff/pending`` without an attempt on the layout. Run r16 is that
attempt. It replaces the OR3 that joined the legs of the core clock mux and
ends in release 1.1.

Cause
-----

The timed check reports the rise and fall delay of every stage from the
``clk_w`` port to its leaf, as the layout's SDF gives them. On the layout of
r9 and r15, at SS, the falling edge lost 19.7 ps on the rising one, half of
it in the join:

.. list-table::
   :header-rows: 1

   * - stage
     - cell
     - fall minus rise, ps
   * - two leg buffers
     - BUFx12f
     - +0.9, +1.1
   * - leg gate
     - ICGx1
     - +1.1
   * - join
     - OR3x1
     - +10.1
   * - six tree buffers to the leaf
     - BUFx12f, BUFx8, BUFx6f
     - +1.2, +0.5, +2.3, +0.3, -0.1, +2.2
   * - total
     -
     - +19.7

The OR3 is a NOR3 and an inverter. Its NOR3 pulls up through three stacked
transistors, so the inverter sees a slow rising input on every falling edge
of the clock. The cell libraries show the same at the join's load of about
2 fF (SLVT, SS, 15 ps input slew):

.. list-table::
   :header-rows: 1

   * - cell
     - rise, ps
     - fall, ps
     - fall minus rise, ps
   * - OR3x1
     - 20.0
     - 31.1
     - +11.0
   * - OR2x2
     - 21.4
     - 23.8
     - +2.4
   * - NOR2x1 (output)
     - 15.4
     - 15.1
     - -0.3
   * - NAND2x1 (output)
     - 18.5
     - 11.2
     - -7.3
   * - NAND2x2 (output)
     - 14.1
     - 8.1
     - -6.0

For the inverting cells the edges are those of the output. In the join
below, the clock's falling edge is the NOR2's rising output and the NAND2's
falling one: 15.4 + 11.2 ps against 15.1 + 18.5 ps for the rising edge, so
the pair takes about 7 ps off the falling edge where the OR3 added 11.

Fix
---

The join is now a NOR2 of the two functional legs and a NAND2 of that with
the inverted scan leg (commit 114cf80). The NOR2 is nearly balanced, and
the NAND2's fall is faster than its rise, which makes up for most of the
tree's slower falls. The NOR2 stands on the centre line between the leg
gates, as the OR3 did, and the NAND2 in the row above. The timed check's
cut now follows the join through its cells and their polarity, and the
synthesis scripts keep every ``u_join*`` cell.

Trials
------

Both trials were built with ``make final`` in a separate checkout and
judged at the final layout with the timed check's SDF and sign-off's
``slack,electrical``.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - shortest phase, SS, mux output / leaf
     - shortest phase, FF
     - insertion, skew
     - result
   * - t1
     - NOR2x1 and NAND2x1 join
     - 352.2 / 354.7 ps
     - 353.9 / 353.2 ps
     - 347.3 ps, 38.3 ps
     - adopted as run r16; setup +28.5 ps, hold +9.9 ps
   * - t2
     - t1 with a NAND2x2, and the tree built from BUFx6f, BUFx12f and
       BUFx16f alone (without BUFx4 and BUFx8)
     - -4.3 ps at the mux output and +0.5 ps at its leaf (SDF stages, SS)
     - +2.3 ps at the leaf (SDF stages)
     - 337.9 ps, 36.7 ps
     - the timed check did not run (see below); not adopted

The t2 figures are fall minus rise from the SDF, not simulated phases: the
timed check chose as its leaf the latest register, which sat behind the
capture unit's clock gate, and the simulation then saw no steady high
phase at that leaf, so the check ended without a result, as a check that
can't run must. This is a weakness of the check: its leaf choice does not
avoid a register behind a coarse clock gate. On t2 the mux output would
have given a high phase of about 352.7 ps, within 0.5 ps of t1's.

No third attempt was made. With the join set exactly against the tree, the
shortest phase is 357 ps less half of the tree's own difference between
fall and rise (4.8 ps in t2, 7.1 ps in t1), about 354.6 ps at best at SS.
No choice among these cells makes the difference zero at both corners, and
the specification's 357 ps is exactly half the ``clk_w`` period, so it
leaves no room for any.

Run r16
-------

``make`` built the layout of commit f663a7e (the same DEF as trial t1,
checksum 2d91e783...), and ``make signoff`` judged it in 55 minutes. The
whole sign-off ended::

   SIGNOFF PASS dpd_tile: 31 passed; not applicable: frozen, antenna, levels

with ``faults`` 6 of 6, ``rebuilt`` 19 of 19 (after ``make handoff-views``
wrote the new views) and ``record`` 19 of 19. Against release 1.0:

.. list-table::
   :header-rows: 1

   * - figure
     - r9 and r15 (1.0)
     - r16 (1.1)
   * - setup at SS, wideband / narrowband / shift
     - +18.9 / +193.1 / +336.0 ps
     - +28.5 / +194.6 / +392.4 ps
   * - hold at FF / SS
     - +9.6 / +28.5 ps
     - +9.9 / +26.7 ps
   * - worst slew at SS (limit 320 ps)
     - 313.4 ps (r15)
     - 292.1 ps
   * - static drop, power
     - 1.63%, 215.5 mW
     - 1.63%, 216.0 mW
   * - insertion ``clk_w`` / ``clk_n``, skew
     - 324.3 / 324.7 ps, 34.3 ps
     - 347.3 / 345.0 ps, 38.3 ps
   * - shortest core phase at SS, mux output / leaf
     - 343.8 / 337.3 ps (low phases)
     - 352.2 (high) / 354.7 (low) ps
   * - shortest core phase at FF, mux output / leaf
     - 349.9 / 343.5 ps
     - 353.9 / 353.2 ps
   * - worst switch, SS
     - 7.36 ``clk_n`` cycles
     - 7.21 ``clk_n`` cycles
   * - routed cells, cell area
     - 90,445, 13,058 um2
     - 91,670, 13,200 um2
   * - SLVT share
     - 16.69%
     - 17.12%
   * - context check, largest gap
     - 2.3 ps
     - 1.9 ps

The stages of the release layout from ``clk_w`` to the timed check's leaf
(``u_actuator.mem_wdata_q[5][0]``, on the ungated tree), fall minus rise at
SS: leg buffers +1.0 and +1.1, leg gate +0.9, NOR2 -0.4, NAND2 -7.3, and
seven tree buffers -1.3, +1.5, +1.6, +0.6, +2.3 (a BUFx4), -1.0 and +3.5.
The mux output is thus 4.8 ps early on the fall, which makes its high phase
the shortest (352.2 ps), and the tree brings the leaf to 2.3 ps late
(354.7 ps low).

The other own checks gave the figures of r15: eight chains of 1,831 and
1,832 flops, the four-state reset with every register as specified, the
netlist switch check at 357.0 ps and 6.8 cycles, the SLVT share, the
floorplan and flow conditions, and the hand-off context. The pins keep
their sides, layers and regions, but their coordinates within each region
changed with the new placement, as the generated pin table of the
integration notes shows. The equivalence checker again gave no answer on
mutants 12 and 107 (exit 2 after 513 s each) and the broken variant of 107,
while the k-induction miters passed (12 after 325 s, 107 after 156 s) and
the power intent check failed both mutants and the six planted faults, as
it must. ``make signoff`` thus ended with exit status 2, on the two items of
``signoff/pending``.

Release bars
------------

``signoff run signoff/dpd_tile.toml --release``, run from a clean checkout
of commit f663a7e on the same layout, ended::

   SIGNOFF PASS dpd_tile: 31 passed; not applicable: frozen, antenna, levels

with ``"release": true`` in its report, ``lock`` 2 of 2, ``faults`` 6 of 6,
``rebuilt`` 19 of 19 and ``record`` 19 of 19. The two rows of
``signoff/pending`` are the project's own keys, which sign-off does not
judge, so release 1.1 goes out with them open and the tile not signed off.

CI and record
-------------

``make ci`` at commit 13ec6c7, with the build folder of r16 in place,
passed its 23 steps in 2,541 s. Two of them passed as listed misses: the
timed clock switch (``clock_duty``) and the mutant proofs
(``mutant_proofs``). A further whole sign-off with ``--record`` on the same
layout wrote ``runs/signoff.csv`` with the figures of r16.
