Design review
=============

Before any design work, the plan was read against the requirements alone for
three kinds of failure: area and pin counts against the floorplan, timing
budgets across boundaries and corners, and the clock and power plans together
with the design's own hazards. Each reading worked concrete cases through the
plan step by step, recomputed its budgets and kept only the faults that a
failing case shows. A second reading of the plan and the requirements found
three more cases, the last three rows of the table. The plan was fixed before
the RTL was written, and the table keeps each fault, its severity, the fix now
in the design and the test or run that covers it.

The readings found the following sound: the macro count and area
(35,814 um2), the packing of four samples to a word, the access rates of the
single-port memories, the training counts for 2, 3, 4 and 6 lanes, the 48-bit
accumulator, the actuator latency within 11 cycles, the port budgets against
the edge registers, the switch time of the clock mux, the macro read path in
one cycle, the drop estimate for the memories, and the cell count against the
one-level limit of sign-off on this machine. The drop estimate did not hold in
the layout, because each memory's Liberty power comes on top of the
specification's figure, and the first grid missed the drop until it was
strengthened (see the run record `r5: first whole sign-off`).

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - failing case
     - severity
     - fix
     - covered by
   * - ``MAC_LANES`` = 5 misses the training limit. One operand window serves
       all lanes, so the last 3 of 148 jobs take a whole pass: 34,816 cycles
       against 34,506.
     - major
     - The RTL accepts 2, 3, 4 and 6 and stops at elaboration on any other
       value.
     - Bench figures ``training_cycles`` and ``mac_lanes`` against the
       goal; ``make lanes-check`` elaborates with 5 and expects the failure.
   * - Reference and observation captured from the same frame without an
       offset. With a 60-sample PA loop every correlation measures lag 57 to
       60.
     - major
     - Programmable loop delay of 0 to 4,095 valid samples between the
       reference start and the observation start.
     - Bench run ``test=workload`` with a modelled PA loop and a
       ``LOOP_DELAY`` of 37, bit-exact Gram and correlation.
   * - The kit's memory models OR new data into the old word, so a cleared
       Gram bank keeps its contents and a write-back of 1 + 1 stores 3.
     - major
     - Own overwrite models for all three macros; the kit's are never
       compiled.
     - Bench run ``test=accumulate``: clear, read zeros, two sets in a row
       with the second bit-exact.
   * - The top six bits of ``|x|^2`` reach only table entries 0 to 15 for any
       sample inside full scale.
     - major
     - Index is bits 29 to 24, saturated to 63 when bit 30 or 31 is set.
     - Bench run ``test=sweep``: an envelope sweep over all 64 entries against
       the model.
   * - Taps counted cycles, so a ``tx_valid`` gap mixed in an empty cycle,
       and a bank swap gave three outputs that mixed old and new tables.
     - minor
     - Taps advance on valid samples. Table 3 switches first and table 0
       three samples later.
     - Bench runs ``test=workload`` (a swap in mid-stream) and
       ``test=sweep`` (valid gaps, a swap on a frame without a valid sample,
       table writes just after the boundary), bit-exact.
   * - ``clk_n`` stopped in its high phase holds the ICG output and the core
       clock at 1, ``rst_n`` cannot clear the latch, and every APB access
       hangs.
     - major
     - Both clocks must run out of reset (specified); the reset is an
       ordinary switch to ``clk_w``; unacknowledged core transfers end with
       ``apb_pslverr`` after 64 ``pclk`` cycles.
     - Bench run ``test=timeout``: stopped clocks ending in ``apb_pslverr``
       and recovery through ``rst_n`` to ``clk_w``; ``test=narrowband``: a
       reset on ``clk_n``.
   * - Mode constraints that leave the legs' flops unclocked, or cut their
       crossings with clock groups, which removes the bound that sign-off
       keeps.
     - major
     - All four source clocks in every mode, case analysis at the unused gate
       outputs, every crossing bounded with a reason, no clock groups between
       clocks that cross.
     - ``signoff run --early`` in every mode in CI; the whole sign-off's
       ``constrained``, ``exceptions`` and ``crossings``.
   * - 380 ps of insertion at SS is out of reach with the root at the south
       edge: 470 to 525 ps.
     - major
     - Root at the die centre, legs as matched SLVT buffers on M7, one
       three-leg mux joined by a NOR2 and a NAND2, SLVT tree.
     - ``scripts/clock_report.tcl`` in CI on the final layout: 347.3 ps of
       insertion and 38.3 ps of skew at SS in run r16 (release 1.1).
   * - The unit sizes add up to about 34,000 + 4,500 L synthesized cells, far
       from 84,000 placed cells.
     - major
     - The first synthesis counts cells and sets L; a design still far off
       keeps its function and corrects the planned size.
     - Cell counts of the first synthesis and placement in the run table
       (runs r1 to r3).
   * - A 560 ps logic budget per stage ignored the clock-to-output of an RVT
       scan flop, OCV and skew.
     - major
     - About 500 ps at SS with LVT scan flops, 5% OCV and 20 ps of local
       skew.
     - Placed timing at SS within 5% of the period before RTL freeze: +57.0
       ps in run r3.
   * - A new reference capture, armed while training runs, rewrites the basis
       in mid-training, so later passes and the correlation use another basis
       and the processor gets an inconsistent system without an error.
     - major
     - Arming a capture is refused while training is busy, and a start is
       refused while a capture is armed or active or basis generation is
       busy, with ``STATUS.refused``.
     - Bench run ``test=refusals``: every row of the refusal table.
   * - Resetting the clock mux's enable flops defeats break-before-make: an
       enable that resets open gives a 50 ps low phase, and one that resets
       closed leaves the core without a clock.
     - major
     - The enable flops have no reset; ``rst_n`` only forces each leg's
       select towards ``clk_w`` through its own synchronizer. The clock
       switch simulation then showed that a reset landing inside a switch to
       ``clk_n`` still opened both legs (38 of 179 cases), so under reset the
       ``clk_w`` leg now waits until the ``clk_n`` leg reports that it has
       seen the reset and closed.
     - Clock switch simulation (``make checks``): 75 resets from narrowband
       and 179 resets inside a switch; the same with the routed delays at SS
       and FF (``make clock-switch-timed``), in which 162 resets land inside
       a switch and both legs are never open together (run r9); bench run
       ``test=narrowband``.
   * - After an APB timeout a late acknowledge completes the next transfer
       with the old transfer's data, or reports an error for a write that
       took effect.
     - major
     - After a timeout no new core request starts until the old handshake is
       idle, and the old acknowledge is discarded. A timed-out write may have
       taken effect (specified).
     - Bench run ``test=late_ack``: clock restart and reset release swept
       across the 64-cycle timeout of a read followed by another read. Bench
       runs ``test=resets`` and ``test=scan_mode``: APB resets swept across a
       core read. A slave that forgets the withdrawn request is planted as a
       sign-off fault and fails ``test=scan_mode``.
