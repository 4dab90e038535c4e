r6: the strengthened grid and its whole sign-off
================================================

This run built the layout of commit dc850b2, whose grid was strengthened
after r5 (see `r5: first whole sign-off <signoff.rst>`_), with ``make``, and
judged it with ``make signoff`` at commit 742d56c, with an empty pending
list. It ended::

   SIGNOFF FAIL dpd_tile (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults

The drop and the hold miss of r5 are gone. Slack passed in all 63 items
(worst setup +24.4 ps, worst hold +11.2 ps), and the static drop is 1.63%
at worst (11.4 mV) against 2.5%. The record check found the main figures
within 2% of r5's. One item failed::

   fail slew/wideband/SS: 19 pins over; worst u_cg_basis.u_icg/SE 0.3365 ns (at most 0.32), u_regs.wt_wdata[5]$_DFFE_PP_/SE 0.3292 ns (at most 0.32)

These are leaves of the scan enable tree, which is built only in the
placement's repair, where its case analysis is lifted. The later repairs and
the ECO pass over the net, and in this layout the denser M5 and M6 straps
lengthened some of its wires. The own checks, run by hand after the command
stopped ``make signoff``, found one more miss: the core skew is 77.1 ps
against 60 ps in both functional modes. The earliest sinks are the weight
memories' clock pins, which are hung on the tree after it is built (275 ps),
and the latest a capture register (352 ps); r4, on the old grid, had
56.1 ps. Both misses stand in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - figure
     - r5 (grid of b0dd767)
     - r6 (grid of dc850b2)
   * - setup slack, worst
     - +19.3 ps
     - +24.4 ps
   * - hold slack, worst
     - -1.2 ps
     - +11.2 ps
   * - static drop, worst rail
     - 4.10%
     - 1.63%
   * - slew over the limit
     - 0 pins
     - 19 pins, worst 0.3365 ns
   * - insertion from ``clk_w`` / ``clk_n``
     - 329.3 / 328.0 ps (r4)
     - 349.4 / 352.3 ps
   * - core skew
     - 56.1 ps (r4)
     - 77.1 ps
   * - placed cells
     - 90,873
     - 91,144
   * - utilization, final
     - -
     - 63.0%
   * - SLVT share
     - 18.1%
     - 16.2%
   * - scan chains
     - -
     - 8, of 1,831 and 1,832 flops (14,655)
   * - power
     - 215.6 mW
     - 215.6 mW
   * - wire length
     - 1.036 m
     - 1.030 m

The scan shift simulation of the final netlist passed on all eight chains,
and its broken copy failed on chain 3 as it must. The clock switch and
four-state checks, the SLVT share and the floorplan check passed.
