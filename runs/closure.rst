r7: closure of the scan enable tree, the core skew and the port views
=====================================================================

The whole sign-off of r6 failed on slew at 19 leaves of the scan enable
net, and the own clock report found a core skew of 77.1 ps against 60 ps.
r7 puts every fix that the r6 reports called for into one layout, built with
``make`` at commit 77890a4 and judged with ``make signoff`` at commit
9318378 (record: r7).

Scan enable
-----------

The r6 net was buffered only by the placement's repair, where its case
analysis is lifted, and later repairs passed over it. We now build it as a
tree after placement (``flow/scan_enable.tcl``): the SE pins and the coarse
clock gates' test enables are split by recursive bisection into groups of at
most 32 pins within 40 um at the leaves, and of 8 members above, with 491,
62, 8 and 1 buffers from the leaves up to the north pin (14,660 pins, worst
slew 106 ps at SS in the flow's own estimate). The tree is kept with ``dont_touch`` through the clock
tree, the repairs and the ECO, which only legalize it.

The first whole run on it stopped in every netlist check: the tree's cells
and nets had the same names, and the netlist reader of sign-off refuses a
cell named like a signal. The buffers that the flow inserts now carry names
apart from their nets (``scan_en_buffer_l*``, ``clk_*_leg_buffer*``,
``clk_macro_buffer*``, ``port_in_buffer*``).

Core skew
---------

The weight memories hung at 275 ps while the latest register,
``u_capture.stream_q``, saw 352 ps. Two causes showed in the arrival
histogram. The hanging script raised a late memory onto an upper net, and
the six memories it had raised onto ``clknet_3_2_0`` loaded that net, so
that the registers of the north-east quarter became the tail. The
extraction of the ECO stage also read the vias at about 0 ohm, because it
loaded the resistances before the slow libraries. ``flow/clock_sinks.tcl``
now hangs each memory on the best of the six nearest leaf-parent nets and
never on an upper net, and ``flow/extract.tcl`` reads the libraries first.

Electrical and ports
--------------------

A first trial of this layout left two hold buffers of the ECO at 0.3605 ns
of slew, so the ECO now runs ``repair_design`` after its hold repair. The
context check of the hand-off views missed by up to 13 ps on inputs whose
first cell sat far inside the die, since the model lumps the wire to it.
``flow/port_buffers.tcl`` puts a buffer at each such pin (64 inputs).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r6
     - r7
   * - setup slack, worst (sign-off)
     - +24.4 ps
     - +18.9 ps
   * - hold slack, worst (sign-off)
     - +11.2 ps
     - +9.6 ps
   * - slew over the limit
     - 19 pins, worst 0.3365 ns
     - 0 pins (electrical 19 of 19)
   * - core skew, SS
     - 77.1 ps
     - 34.3 ps
   * - insertion from ``clk_w`` / ``clk_n``, SS
     - 349.4 / 352.3 ps
     - 324.3 / 324.7 ps
   * - context check, largest gap
     - -
     - 2.3 ps (tolerance 5 ps)
   * - static drop, worst rail
     - 1.63%
     - pass (ir 2 of 2)
   * - placed cells
     - 91,144
     - 90,445 (SLVT 16.69%)

The sign-off ended::

   SIGNOFF PASS dpd_tile: 31 passed; not applicable: frozen, antenna, levels

Every sign-off check passed, the five own faults among them, and the
committed views equalled a fresh build. Of the own checks, the clock switch,
four-state reset, scan shift, clock report (skew 34.3 ps, insertion 324.3
and 324.7 ps), SLVT share, floorplan and flow checks passed, each bad input
failing as it must. The timed clock switch failed on the phase limit only::

   slow: switches pass, phase limit miss; shortest phase 343.8 ps at the mux output and 337.3 ps at the leaf, worst switch 7.36 clk_n cycles
   fast: switches pass, phase limit miss; shortest phase 349.9 ps at the mux output and 343.5 ps at the leaf, worst switch 7.02 clk_n cycles

No switch shortens a phase and both legs were never open together. The
short low phase is on the steady ``clk_w`` too, because 357 ps is exactly
half its period and falls run slower than rises through the join and the
tree. It stands in ``signoff/pending`` as ``clock_duty``. Because the first
failure stopped that recipe, ``make clock-switch-timed-bad`` did not run in
this ``make signoff``; the faults check ran the same fault and passed. The
four surviving mutants of the bench (sites 6, 12, 27 and 107) have neither a
killing test nor an equivalence proof yet.

r8: the r7 layout rebuilt, recorded, and the checks of the weak items
=====================================================================

r8 rebuilt the r7 layout with ``make`` at commit b76c80a on a new machine
(the flow and the RTL are those of 77890a4) and ran the whole sign-off with
``--record``, so ``runs/signoff.csv`` now holds its figures. The layout came
out as in r7: the same 90,445 cells, slacks, skew and switch figures, and
the committed views equalled the fresh build.

The run added three checks of the items that r7 left weak. A slave that
forgets a request withdrawn by an APB reset is now planted as a sign-off
fault (``tests/faults/apb_stale_ack.patch``), and the short reset sweep of
the ``test=scan_mode`` run catches it::

   BENCH FAIL short APB reset point 35.0: B read 1a5c2b3d, pslverr 0, expected 00000015

The four-state reset check now reads every readable register after reset
and compares each field with the reset value of the interface's register
fields. A core register file whose loop delay resets to 16 fails it on that
field alone::

   386300.000 ps: 0x010c LOOP_DELAY.delay read 0x010, expected 0x000

The surviving mutants got equivalence proofs at the ports of the unit that
holds each (``make mutant-proofs``). Mutant 27 is proved in 3 s. It reads
bit 0 of the core state as 0 in the idle decode of the acknowledge flop,
which synthesis reads as a parallel case, so in the busy state both words
are selected and ORed, and the busy word already covers the held value.
Mutants 6, 12 and 107 end without an answer, and so does the broken variant
of 107. They stand in ``signoff/pending`` as ``mutant_proofs``.

The whole run first ended FAIL on ``faults``, because the new fault named
its bench item as ``test=scan_mode`` where sign-off names it
``run/test=scan_mode``. The run itself had failed as it must. With the item
named, ``signoff run --only faults`` passed 6 of 6.

.. list-table::
   :header-rows: 1

   * - figure
     - r7
     - r8
   * - setup slack, worst (sign-off, wideband SS)
     - +18.9 ps
     - +18.9 ps
   * - hold slack, worst (sign-off, FF)
     - +9.6 ps
     - +9.6 ps
   * - electrical
     - 19 of 19
     - 19 of 19
   * - core skew / insertion from ``clk_w``, SS
     - 34.3 / 324.3 ps
     - 34.3 / 324.3 ps
   * - shortest core phase, SS, mux output / leaf
     - 343.8 / 337.3 ps
     - 343.8 / 337.3 ps
   * - faults
     - 5 of 5
     - 5 of 6 in the whole run, 6 of 6 alone
   * - surviving mutants proved or killed
     - 0 of 4
     - 1 of 4

The worst paths were the same as in r7::

   setup/wideband/SS  0.018945 ns, u_mac.g_lane[5].u_lane.b_i[3]$_DFF_P_/QN to u_mac.g_lane[5].u_lane.real_ii_low[23]$_DFF_P_/D
   hold/wideband/SS   0.028452 ns, u_mac.g_lane[2].u_lane.b_i[10]$_DFF_P_/QN to u_mac.g_lane[2].u_lane.a_i[5]$_DFF_P_/SI
   hold (FF)          0.00963 ns

The sign-off ended::

   SIGNOFF FAIL dpd_tile (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna, levels, record
