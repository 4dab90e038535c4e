r4: first full pass to GDS
==========================

This run took the tile from synthesis to GDS at commit b0dd767 with
``make THREADS=8``, in about five minutes: clock tree with the hand-built
legs, global and detailed routing, fill, the ECO stage and the GDS merge.
Timing below is from the flow's own reports on the extracted parasitics,
each mode at both corners. The macros have typical timing views only, so
all of it is an estimate.

Two faults of the earlier trial layouts were mended for this run. The
scan enable reached every scan flop and the training clock gates without a
buffer tree, because case analysis holds ``scan_en`` in every mode and the
placement's repair passes over a constant net. In the whole sign-off of the
trial layout that broke the slew limit on 308 pins at SS::

   fail slew/wideband/SS: 308 pins over; worst u_mac.g_lane[0].u_lane.a_i[10]$_DFF_P_/SE 0.5194 ns (at most 0.32)

The case analysis is now lifted for that one repair step, and the electrical
check of the next trial passed. That trial also missed hold by up to 9 ps in
shift mode at FF, where the flow's extraction had seen +2 ps, so the ECO
stage now repairs whenever a hold slack is under its 10 ps margin. In this
run it added or resized 723 cells and rerouted 2,656 nets, and every hold
slack rose above 11 ps.

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - wideband
     - +7.7 ps
     - +30.3 ps
     - +199.8 ps
     - +12.0 ps
   * - narrowband
     - +199.8 ps
     - +30.3 ps
     - +341.3 ps
     - +12.0 ps
   * - shift
     - +341.7 ps
     - +30.3 ps
     - +527.1 ps
     - +12.0 ps

The worst wideband register paths are the actuator's gain multiply
(``u_actuator.iq_low_6`` to ``z_q_7``, +11.9 ps) and the first multiply stage
of the MAC lanes (+15.9 ps). Global routing left 105 tracks over the derated
capacity on 100 edges, with no edge short of tracks, and detailed routing
ended with no violation. No wire enters the reserved M7 bands.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - target
   * - placed cells (taps, fill and macros aside)
     - 90,873
     - about 84,000
   * - utilization at placement
     - 62.4%
     - 62%
   * - insertion from ``clk_w`` / ``clk_n``
     - 329.3 / 328.0 ps
     - 380 ps
   * - core skew
     - 56.1 ps
     - 60 ps
   * - clock legs to their gates
     - 61.7 / 59.9 ps
     -
   * - SLVT share
     - 18.1%
     - at most 32%

Insertion and skew are from ``scripts/clock_report.tcl`` on the routed
database with its extracted parasitics, over 14,558 registers and the 36
macro clock pins. The skew leaves 4 ps of margin, and its latest sink is a
weight window register beside a weight memory at the row end.
