Runs
====

Each row is one run of the flow at full size. WNS and TNS are setup at the
slow corner in the wideband mode, in ps; the narrowband figure follows in
the notes. Hold, overflow and router DRC are given once the run reaches the
stage that measures them (a dash means the run did not get there). Area is
the standard-cell area placed, taps aside.

.. list-table::
   :header-rows: 1

   * - run
     - RTL and flow
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cells
     - area um2
     - record
   * - r1
     - RTL of 0fb200d (four lanes), flow of c308b67 at the first outline
     - placement
     - +47.7 (-42.0 before repair)
     - 0
     - -
     - -
     - -
     - 70,152
     - 10,440
     - `r1-r3: lane count and placement <placement.rst>`_
   * - r2
     - RTL of 4e7dbcf (six lanes), flow of c308b67 at the first outline
     - placement
     - +43.1 (-64.6 before repair)
     - 0
     - -
     - -
     - -
     - 80,688
     - 11,970
     - `r1-r3: lane count and placement <placement.rst>`_
   * - r3
     - c308b67
     - placement
     - +57.0 (-222.2 before repair)
     - 0
     - -
     - -
     - -
     - 84,430
     - 12,477
     - `r1-r3: lane count and placement <placement.rst>`_
   * - r4
     - b0dd767
     - GDS
     - +7.7 (flow)
     - 0
     - +12.0 (FF)
     - 0 edges short
     - 0
     - 90,873
     - 13,144
     - `r4: first full pass to GDS <routed.rst>`_
   * - r5
     - b0dd767, whole sign-off of r4
     - sign-off
     - +19.3
     - 0
     - -1.2 (shift, FF)
     - -
     - 0
     - 90,873
     - 13,144
     - `r5: first whole sign-off <signoff.rst>`_
   * - r6
     - dc850b2 (layout), 742d56c (whole sign-off)
     - sign-off
     - +24.4
     - 0
     - +11.2
     - 0 edges short
     - 0
     - 91,144
     - 13,133
     - `r6: the strengthened grid and its whole sign-off <signoff2.rst>`_
   * - r7
     - 77890a4 (layout), 9318378 (whole sign-off)
     - sign-off
     - +18.9
     - 0
     - +9.6
     - 0 edges short
     - 0
     - 90,445
     - 13,058
     - `r7: closure of the scan enable tree, the core skew and the port views <closure.rst>`_
   * - r8
     - b76c80a (layout as 77890a4, whole sign-off with ``--record``)
     - sign-off
     - +18.9
     - 0
     - +9.6
     - 0 edges short
     - 0
     - 90,445
     - 13,058
     - `r8: the r7 layout rebuilt, recorded, and the checks of the weak items <closure.rst>`_
   * - r9
     - f3a0a63, release 1.0 from a clean checkout (``make signoff``, then ``--release``)
     - sign-off
     - +18.9
     - 0
     - +9.6
     - 0 edges short
     - 0
     - 90,445
     - 13,058
     - `r9: release 1.0 <release.rst>`_
   * - r15
     - 722736d, release 1.0 rebuilt on a new host (``make``, ``make signoff``, then ``--release``)
     - sign-off
     - +18.9
     - 0
     - +9.6
     - 0 edges short
     - 0
     - 90,445
     - 13,058
     - `r15: release 1.0 rebuilt on a new host <release.rst>`_
   * - r16
     - f663a7e, release 1.1: the core clock join of a NOR2 and a NAND2 (``make``, ``make signoff``, then ``--release``)
     - sign-off
     - +28.5
     - 0
     - +9.9
     - 0 edges short
     - 0
     - 91,670
     - 13,200
     - `r16: the core clock join and release 1.1 <duty.rst>`_
   * - r17
     - trial t3 on c50075a: a clock tree of SLVT inverters (not adopted); the phase check of cdbfb5b on the layout of r16
     - clock tree
     - +8.1
     - 0
     - +10.0 (FF, functional modes)
     - -
     - -
     - 93,017
     - 13,208
     - `r17: the core clock phase at every sink, and a tree of inverters <phases.rst>`_
   * - r20
     - cc1907a, layout of 911fd58, release 1.2: the reset, capture and crossing repairs (``make``, ``make signoff``, then ``--release``)
     - sign-off
     - +20.7
     - 0
     - +7.9
     - 0 edges short
     - 0
     - 92,479
     - 13,264
     - `r20: the reset, capture and crossing repairs, and release 1.2 <repairs.rst>`_
   * - r21
     - a42145d, layout of 96c8c59, release 1.3: clock cell swaps in the ECO stage, output arcs of the models from a second writing (``make``, ``make signoff``, then ``--release``)
     - sign-off
     - +20.8
     - 0
     - +7.4
     - 0 edges short
     - 0
     - 92,468
     - 13,264
     - `r21: the context check and the core clock phases of release 1.2, and release 1.3 <regressions.rst>`_

Run r18 builds no layout either: `r18: other draws of sign-off's mutants
and DRC windows <review.rst>`_ runs the mutant check with seeds 1 to 3 and
the DRC check with seeds 1 to 10 on the layout of r16. Run r19, also on the
layout of r16, draws the mutants with seeds 4 to 7 and settles all but one
of their 37 survivors, which brought checks of test mode changes on both
clock muxes and two rules for ``scan_clk`` into the specification, in
`r19: mutant draws with seeds 4 to 7, and the test mode changes
<draws.rst>`_.

Runs r10 and r11 build no layout: they are the proof runs on surviving
mutant 12 after release 1.0, recorded in `r10: the proof of mutant 12 after
release 1.0 <proofs.rst>`_ (no answer) and `r11: mutant 12 proved with
abstract products <proofs.rst>`_ (PASS at commit f5af7e0). Run r12 builds
no layout either: `r12: mutant 6 proved by the equivalence checker with own
hints <proofs.rst>`_ (exit 0 at commit 44a392f; mutants 12 and 107 still
without an answer). Run r13, also without a layout, found the cause that
leaves those two open in `r13: the cause that leaves mutants 12 and 107 open
in the equivalence checker <proofs.rst>`_. Run r14, again without a layout,
kills both with a check of the training units' power intent in `r14:
surviving mutants 12 and 107 killed by the power intent check
<proofs.rst>`_. The layout's figures stay those of r9. Run
r15 rebuilt the release on a new host, from the committed files, and its
whole sign-off gave the figures of r9. Run
r16 replaced the core clock join, after two trial layouts of its own, and
is the release run of 1.1. Run r17 checked the phases at every clock pin
of the release layout and stopped a third trial, a tree of inverters, at
the clock tree stage. Run r20 repairs four faults of the RTL of 1.1, lays out the
repaired RTL and is the release run of 1.2. Run r21 takes r20's routed
database through an ECO stage with clock cell swaps, after two trial builds
of its own, writes the models' output arcs a second time, and is the
release run of 1.3.
