r1 to r3: lane count and placement
==================================

These runs set ``MAC_LANES`` and checked that the full-size tile places at
714 ps. Each ran synthesis, floorplan and placement with 4 threads, and the
figures are setup at the slow corner with ideal clocks, the 5% derates, 10%
on the macros, scan flops stitched and the clock gates in. The macros have
typical timing views only, so every figure here is an estimate.

Lane count
----------

The unit sizes of the plan add up to far less than the 84,000 placed cells
that the specification plans, so the first synthesis decided the lane count.
Four lanes (r1) synthesized to 64,120 cells and placed 70,152 cells beside
taps and macros. Each lane adds about 5,200 synthesized cells, so six lanes
(r2) came to 73,262 synthesized and 80,688 placed cells, the supported value
nearest 84,000. We set ``MAC_LANES`` to 6. Training then takes 28,711 cycles
against the limit of 28,772.

Far memories
------------

In r2 the worst paths before the placement's timing repair ran from single
flops to memories at all four corners of the die::

   u_capture.cap_wdata[8]$_DFFE_PP_/QN  g_cap[2].u_cap_mem.u_macro/wd_in[8]    -64.6
   u_capture.cap_wdata[8]$_DFFE_PP_/QN  g_cap[6].u_cap_mem.u_macro/wd_in[8]    -61.9

The capture write word, the weight window's address and data, and the
training read addresses each drove 4 or 16 macros that stand 300 um apart.
Each capture group and each weight memory now has its own input flops
(commit 6160fdf), and capture writes land one cycle later, which no reader
sees because training never runs during a capture.

In r3 the outline is also sized for six lanes (12,800 um2 of cells and
taps, commit c308b67). Before repair its worst path is the training
sequencer's capture read enables, which the placer pulls towards the
memories at the corners::

   u_seq.pass[3]$_SDFFE_PP0P_/QN  u_seq.cap_read[8]$_SDFF_PP0_/D   -222.2

The placement's timing repair buffers these nets and meets every path, so
the RTL keeps them for now. The enables are the first candidates for a
per-group register if the routed timing is short.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - lanes
     - synthesized cells
     - placed cells
     - utilization
     - wideband WNS before / after repair
     - narrowband WNS
     - SLVT share
   * - r1
     - 4
     - 64,120
     - 70,152
     - 61.8%
     - -42.0 / +47.7 ps
     - +298.7 ps
     - 18.7%
   * - r2
     - 6
     - 73,262
     - 80,688
     - 63.8%
     - -64.6 / +43.1 ps
     - +270.8 ps
     - 21.9%
   * - r3
     - 6
     - 76,168
     - 84,430
     - 62.5%
     - -222.2 / +57.0 ps
     - +277.2 ps
     - 18.9%

The specification asks for placed timing within 5% of the period, -36 ps in
wideband and -51 ps in narrowband. All three meet it after the placement's
repair. r1 and r2 used the first outline (11,100 um2 of cells and taps), and
r3 the outline for six lanes (die 356.400 x 223.020 um). The floorplan check
passes on r3 (utilization 62.18% as it counts, aspect 1.598).

Not checked
-----------

Hold, the shift mode and the fast corner are not timed at placement. The
clock is ideal, so the figures leave out the tree's skew. The SLVT share
is counted on the placed DEF over all cells but taps, fill, decap and
macros.
