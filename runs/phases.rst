r17: the core clock phase at every sink, and a tree of inverters
================================================================

Run r17 builds no new release layout. It adds a static check of the core
clock phases at every sink of the tree, runs it on the layout of release
1.1 (run r16, commit f663a7e), and makes the third attempt on the 357 ps
phase: a trial layout whose clock tree is built from inverters. The trial
was judged at the clock tree stage and not adopted. It also lets the timed
switch check run at a leaf behind a clock gate, where it could not run
before.

Phases at every sink
--------------------

The timed switch simulation follows the mux output and one leaf, the
latest register of the tree. The specification asks for no core clock
phase under 357 ps anywhere, so ``make clock-phases``
(``scripts/clock_phases.tcl``) now reads both edges' arrivals at each of the
14,594 clock pins below the mux (14,558 registers and 36 memories, those
behind the coarse clock gates included), in each mode at SS and at FF, one
corner a session and without the derates, which stretch rise and fall
alike. On the layout of r16 with its extracted parasitics:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - shortest high phase, ps
     - shortest low phase, ps
     - result
   * - wideband
     - SS
     - 351.5 (``u_seq.result_valid[1]``)
     - 353.9 (gain table 1's memory)
     - FAIL
   * - wideband
     - FF
     - 357.3
     - 352.8 (``u_regs.gt_req``)
     - FAIL
   * - narrowband
     - SS, FF
     - 504.4, 510.0
     - 503.9, 503.1
     - PASS
   * - shift
     - SS, FF
     - 5,001.3, 5,004.2
     - 4,989.8, 4,991.9
     - PASS

The static figures agree with the timed simulation within about 1 ps
where both look. Read in the same sessions, the mux output's fall is
5.9 ps early at SS and 3.4 ps at FF (simulated: 4.8 and 3.1 ps), and the
timed check's leaf (``u_actuator.mem_wdata_q[5][0]``) is 1.7 ps late at SS
and 4.2 ps at FF (simulated: 2.3 and 3.8 ps). The worst sink, at 351.5 ps at
SS, thus lies 0.7 ps under the shortest simulated phase (352.2 ps at the
mux output) and 3.2 ps under the simulated leaf.

The fall minus rise over all sinks spans 8.6 ps at SS (-5.5 to +3.1 ps
from the source's edges) and 3.9 ps at FF. A change in the join shifts
every sink alike, so with these sinks no join can bring the shortest phase
above about 352.7 ps at SS. The check fails on the release layout, as the
timed check does, and stands beside it under ``clock_duty`` in
``signoff/pending``. It also stops on a DEF without the core clock mux
(``make clock-bad-inputs``).

Trial t3: a tree of inverters
-----------------------------

Each buffer of the tree delays the fall a little more than the rise, and
in a chain of buffers those differences add up. In a chain of inverters
they fall on the rise and the fall by turns, and mostly cancel. From the
SS tables of the SLVT cells, at 15 fF a stage:

.. list-table::
   :header-rows: 1

   * - chain
     - fall minus rise at its end, SS, ps
     - fall minus rise at its end, FF, ps
   * - six BUFx12f
     - +3.5
     - +1.9
   * - six BUFx8
     - +8.9
     - +1.8
   * - eight INVx8
     - +0.7
     - +0.7

The trial gave the tree builder SLVT inverters alone (INVx4 to INVx13) in
place of the buffers, and hung each memory on an inverted net by an INVx8
where the leaves are inverters. Everything else was the flow of commit
c50075a. Judged at the clock tree stage, with parasitics estimated from
placement, against the same stage of r16:

.. list-table::
   :header-rows: 1

   * - figure
     - r16, buffers
     - t3, inverters
   * - tree cells, deepest path
     - 693, 12 levels
     - 1,865, 20 levels
   * - insertion from ``clk_w`` at SS (limit 380 ps)
     - 366.2 ps
     - 420.7 ps
   * - core skew (limit 60 ps)
     - 45.5 ps
     - 62.5 ps
   * - fall minus rise at the mux output, SS / FF
     - -6.3 / -3.5 ps
     - -12.1 / -5.7 ps
   * - the tree's own fall minus rise, median over the registers, SS / FF
     - +4.4 / +5.3 ps
     - -1.3 / -1.1 ps
   * - spread of fall minus rise over the registers, SS / FF
     - 8.3 / 4.2 ps
     - 9.4 / 11.2 ps
   * - shortest phase at any sink, SS / FF
     - 351.1 / 352.5 ps
     - 340.8 / 344.0 ps
   * - setup in wideband at SS
     - +12.4 ps
     - +8.1 ps
   * - hold at FF, functional modes / shift (shift is repaired after the tree)
     - +10.0 / -47.5 ps
     - +10.0 / -75.2 ps
   * - cells, cell area, SLVT share
     - 87,308, 12,797 um2, 14.2%
     - 93,017, 13,208 um2, 18.3%

The inverters did what the tables promise for the tree's mean: its own
fall minus rise went from +4.4 to -1.3 ps at SS. They did nothing for the
spread between the sinks, which comes from the leaves' different loads and
input slews, and it grew at FF. The tree builder put its first inverter
28 um from the join, where the first buffer of r16 stands beside it, so
the NAND2 of the join drives a longer wire, its rise slowed, and the mux
output's fall came 12 ps early. Even with the join resized to centre the
sinks, the spread would leave the shortest phase near 357 - 9.4 / 2 =
352.3 ps at SS and 351.4 ps at FF, no better than r16. Inverters
of equal drive carry far more input load than buffers, so the tree needed
almost three times the cells and eight more levels, and it missed the
insertion and skew limits. The trial was stopped at this stage and not
adopted.

Where this leaves ``clock_duty``
--------------------------------

Three attempts were made on the cause: the join of NOR2 and NAND2 (r16,
adopted, 337.3 to 352.2 ps), the tree without its weakest buffers (t2,
about +0.5 ps, not adopted) and the tree of inverters (t3, worse, not
adopted). The best layout remains that of release 1.1: 352.2 ps in the
timed simulation and 351.5 ps at the worst sink by static timing, both at
SS. What limits it is the limit itself. 357 ps is exactly half the
714.0 ps ``clk_w`` period, so every sink would need its rise and fall
delays equal to within 0.001 ps at both corners, while the sinks of either
tree differ among themselves by 4 to 11 ps.

A leaf behind a clock gate
--------------------------

In trial t2 of r16 the timed check's leaf sat behind the capture unit's
clock gate, and the check could not run. The cause was in the bench: the
cut holds each gate on the leaf's path open through an input that it
names ``hold_high``, and the bench never connected it, so the gate's enable
stayed unknown and the leaf saw no clock. The cut now always has both tie
inputs and the bench drives ``hold_high`` high. ``make
clock-switch-timed-gated`` runs the check, switches alone judged, on the
latest register behind ``u_cg_capture`` (``u_capture.cap_wdata[13]`` on the
release layout):

.. list-table::
   :header-rows: 1

   * - corner
     - shortest phase at the mux output / the leaf
     - worst switch
     - switches each way, resets inside one
     - legs open together
   * - SS
     - 352.2 / 354.5 ps
     - 7.21 ``clk_n`` cycles
     - 346, 163
     - 0
   * - FF
     - 353.9 / 356.1 ps
     - 6.99 ``clk_n`` cycles
     - 341, 170
     - 0

With the bench's connection taken out again, the same target ends
``did not run: no steady high phase at the leaf clock pin`` at both corners
and fails, as it did in t2.

Hand-off models
---------------

Each committed timing model is written in a router session with one
corner's libraries loaded (``flow/handoff_model.tcl``), so the fast model
holds the fast delays. In the wideband models, the clock-to-output of
``pd_valid`` at the smallest load and slew of its table is 460 ps at SS,
335 ps at TT and 266 ps at FF.

Whole sign-off
--------------

``make signoff`` at commit 5299777 took 60 minutes. It rebuilt the same
layout (the clock tree and every later stage, as in CI) and the command
ended::

   SIGNOFF PASS dpd_tile: 31 passed; not applicable: frozen, antenna, levels

with ``faults`` 6 of 6, ``rebuilt`` 19 of 19 and ``record`` 19 of 19. Of the
own checks, the timed clock switch and the static phase check failed on the
357 ps phase (``clock_duty``), and the equivalence checker ended with exit 2
on mutants 12 and 107 and on the broken variant of 107 after about 525 s
each (``mutant_proofs``). Everything else passed: the timed check at the
gated leaf, the netlist switch check, the scan shift through all eight
chains, insertion and skew, the SLVT share, the floorplan and flow
conditions, the context check, the k-induction miters (107 after 190 s, 12
after 440 s), the gate probe, and the power intent check with its mutants
and planted faults failing as they must.

CI
--

``make ci`` at commit d3b8fbc passed its 25 steps in 2,936 s, with the
timed clock switch, the static phase check and the mutant proofs as misses
listed in ``signoff/pending``, and the timed check at the gated leaf
passing. Its flow step built the clock tree and every later stage again,
because the make file that holds the tree builder's settings had changed,
and the final DEF came out equal to that of r16 (``md5sum`` 2d91e783...).

Not run
-------

The trial did not reach routing, so the timed switch simulation, the whole
sign-off and the hand-off views were not run on it. No layout, view or
figure of release 1.1 changed.
