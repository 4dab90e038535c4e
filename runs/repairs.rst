r20: the reset, capture and crossing repairs, and release 1.2
=============================================================

Run r20 repairs four faults of the RTL of release 1.1, builds a new layout
from the repaired RTL with ``make`` (commit 911fd58; every later commit
builds the same layout), and judges it with ``make signoff`` at commit
cc1907a and with ``signoff run --release`` on the release commit of 1.2. Each fault first got a test that fails on the RTL of 1.1,
or for the fourth a check of the netlist, and each of them passes on the
repaired RTL.

The faults and their repairs
----------------------------

.. list-table::
   :header-rows: 1

   * - fault
     - cause
     - repair (commit 7df4cb8)
   * - a core write that ends with ``apb_pslverr`` in a shortest core reset
       is performed after it
     - the APB half sees the core reset through a two-stage synchronizer,
       two ``pclk`` edges late; a reset of 16 ``clk_n`` cycles that falls
       within 3.5 ns after the setup edge has ended before the half raises
       its request, so the core half, already out of reset, performs it
       while the slave ends the transfer with ``apb_pslverr``
     - after its reset the core half takes no request until the APB half
       has confirmed that it saw the reset (a joined flag and its
       confirmation, each through a synchronizer)
   * - the reference capture is decided at its boundary sample
     - ``capture_ctrl`` judged the armed bit, ``ref_active`` and basis
       generation when the boundary sample left the actuator pipeline, any
       number of cycles after the frame
     - the start is decided in the ``obs_frame`` cycle, which clears the
       armed bit and raises ``ref_active``, and the actuator marks the
       boundary sample of that frame alone
   * - a ``CAPTURE`` write with some byte strobes low re-arms a chain whose
       capture has just started
     - the unstrobed bytes were filled from the armed state in the cycle of
       the request and applied two cycles later over a start
     - the write carries its strobes to the capture unit, which merges the
       strobed bytes into the armed state after the cycle's starts
   * - the core reset's first edge can split a memory write port
     - the core reset synchronizer cleared its output as soon as ``rst_n``
       fell, so the reset reached every core flop at a time unrelated to
       the clock, and the enable, address and data flops of a kept memory
       could take the first edge in reset differently
     - the core synchronizer asserts on a clock edge as well as releasing
       there, so ``rst_n`` reaches only its first stage

The APB reset synchronizer keeps its asynchronous assertion. The APB slave's
flops drive no memory, the held request fields load without regard to the
reset, and the core half performs or drops a request that the split edge
raised or dropped as a transfer that ``presetn`` cut off, which the
specification allows (Resets). The raw reset path check below holds
``presetn`` to the APB synchronizer and the slave's own 23 registers.

The interface specification (Resets, APB transfers, ``BUS_STATUS.core_reset``
and ``STATUS.ref_active``), the plan (Clocks and resets), the integration
notes and the reasons of the sign-off configuration's reset crossings
describe the repaired design. The core registers now take ``rst_n`` at the
third rising edge of the core clock after it falls (the fourth where the fall
comes too close to the first), and after a core reset the slave reports the
core in reset until its half has rejoined, within eight ``pclk`` cycles of
the rise.

Tests that failed before the repair
-----------------------------------

Each line was seen on the RTL of commit b46668a (the RTL of release 1.1)
with the testbench of the repaired tree, and the run passes on the repaired
RTL.

.. list-table::
   :header-rows: 1

   * - fault
     - run and check
     - failure on the RTL of 1.1
   * - 1
     - ``late_ack``: core writes swept against a shortest core reset that
       falls 1 ps to 5 ns after the setup edge, to ``LOOP_DELAY``,
       ``BEAM``, ``CTRL``, ``CAPTURE``, ``GRAM_BANK``, ``TRAIN.start``, a
       gain word and a weight word
     - ``reset cut write of 000005a5 to 010c: read 000005a5 after the write
       ended with pslverr 1, expected 00000000, at 14 of 21 points``, and
       one such line for each of the other seven targets (9 failure lines)
   * - 2
     - ``resets``: four cases of a reference arm against a frame with the
       stream idle, or with basis generation busy
     - ``read of 0108 gave 00010000, expected 00000000`` (the frame with the
       stream idle started nothing), then 13 more lines: ``STATUS``,
       ``CAPTURE`` and Gram words of the training that used the old basis
   * - 3
     - ``refusals``: a ``CAPTURE`` write under strobe 0x9 swept against a
       frame of chain 10 over 57 points, and the same for the reference bit
     - ``CAPTURE 00000510, write of 0000550f under strobe 9 racing a frame
       of chain 10: read 0000050f, expected 0000010f`` (2 of 57 points), and
       ``read 0001000f, expected 0000000f`` for the reference bit (2 of 57)
   * - 4
     - ``make reset-paths`` (``scripts/reset_paths.tcl``): every timing path
       from ``rst_n`` and ``presetn`` in the synthesized netlist, through
       set and clear arcs, must end at a listed synchronizer first stage or,
       for ``presetn``, in the APB slave
     - ``reset_paths: 1559 endpoints, 3 at synchronizer first stages, 23 in
       the APB slave from presetn, 1533 outside them, 1 first stages
       unreached`` (``make reset-paths-bad`` keeps this case)

A zero-delay simulation cannot split a clock edge, so the fourth fault has
no simulation. The shortest reset taken in narrowband, whose switch back to
``clk_w`` stops the core clock for a few cycles, now runs in the
``narrowband`` run (registers read back at their reset values, and a stream
from the first edge after the release); it passed before the repair as
well. The ``late_ack`` sweep also reads ``BUS_STATUS`` eight ``pclk``
cycles after each reset and wants ``core_reset`` clear. With that bound set
to 20 ns it fails at the first point, and it still passes at 40 ns.

Layout
------

The repaired RTL synthesizes to 76,060 cells (75,605 in 1.1). The first
layout of it stopped at global routing with -504.4 ps: the joined flag's
path into its synchronizer had no bound. With the flag and its
confirmation bounded like the other handshake flags (commit 702ca06), the
flow reached the GDS:

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS, wideband SS (flow), ps
     - hold, ps
   * - placement
     - +46.6
     - -
   * - clock tree
     - +12.9
     - +15.8
   * - global route
     - +9.6
     - -
   * - routed, before the ECO
     - +16.2
     - -93.6 (shift, SS)
   * - final, after the ECO
     - +15.8
     - +12.5 (FF)

A second constraint fix (commit 414a141) bounds the raw ``rst_n`` path to
the new first stage by name, as for the other synchronizers, so that the
flow check finds no unbounded endpoint. The flow rebuilt every stage and
wrote the same final database (checksum of ``final.def`` 714b8421...).

Sign-off
--------

A first whole sign-off at commit 911fd58 failed only ``rebuilt`` (the
committed views were those of 1.1) and ``record`` (setup and hold slack
had moved from +28.5 and +9.9 ps). The views and ``runs/signoff.csv`` were
then written from that layout (commits c86a47e and c9c4b37). ``make
signoff`` at commit cc1907a ended::

   SIGNOFF PASS dpd_tile: 31 passed; not applicable: frozen, antenna, levels

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (r16)
     - release 1.2 (r20)
   * - setup, wideband / narrowband / shift, SS
     - +28.5 / +194.6 / +392.4 ps
     - +20.7 / +202.3 / +411.2 ps
   * - hold, FF / SS
     - +9.9 / +26.7 ps
     - +7.9 / +27.1 ps
   * - synthesized cells
     - 75,605
     - 76,060
   * - cell area
     - 13,200 um2
     - 13,264 um2
   * - static drop
     - 1.63% (11.4 mV)
     - 1.63% (11.4 mV)
   * - power at the workload
     - 216.0 mW
     - 215.7 mW
   * - mutants, all / control
     - 27 of 30 / 19 of 20
     - 27 of 30 / 19 of 20
   * - coverage, lines and branches
     - 100%
     - 100% (1,169 lines, 437 branches)

Gate simulation passed 18 of 18 runs, the six own faults were caught, and
the committed views equal the fresh build.

``signoff run signoff/dpd_tile.toml --release``, run from a clean checkout
of commit cc1907a on the same layout, ended::

   SIGNOFF PASS dpd_tile: 31 passed; not applicable: frozen, antenna, levels

with ``"release": true`` in its report, ``lock`` 2 of 2, ``faults`` 6 of 6,
``rebuilt`` 19 of 19 and ``record`` 19 of 19.

Mutants
-------

Sign-off's default draw on the repaired RTL, run on its own before the new
test of mutant 103, gave 27 of 30 (bar 85%) and 18 of 20 (bar 70%); the
whole sign-off, with that test, gives 27 of 30 and 19 of 20. The survivors
of the first draw:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - settled by
   * - 6
     - ``writeback_active && step == 2'd3`` stuck at 1 in the Gram write data
     - the equivalence checker with the project's hints (exit 0)
   * - 12
     - ``seq_busy`` stuck at 1 in the MAC array's gate enable
     - k-induction miter and the power intent check; the equivalence checker
       gives no answer (``mutant_proofs``)
   * - 28
     - ``core_state_q[0]`` stuck at 0 in the idle decode of ``ack_q``, mutant
       27 of the draw on the RTL of 1.1 under a new number
     - the equivalence checker (exit 0 in 2 s)
   * - 103
     - ``!core_out_of_reset`` stuck at 0 in ``core_in_reset``, so the slave
       sees a core reset only through the joined flag
     - new test in the ``timeout`` run: a core reset that starts with the
       core clock stopped must show in ``BUS_STATUS`` and end a core read at
       once; the mutant reads 6 for 1 and times out after 65 cycles
       (``make bench-mutants``)
   * - 107
     - ``u_seq.basis_read`` stuck at 1
     - k-induction miter and the power intent check; the equivalence checker
       gives no answer (``mutant_proofs``)

The draws with seeds 1 to 7 of runs r18 and r19 were drawn on the RTL of
1.1 and were not drawn again. Their patches, the bench mutants, the planted
power intent faults and the miters still apply to the repaired RTL, one
patch (mutant 98 of seed 3) after a rebase onto the new core half of the
crossing. The miters needed three changes: the APB miter assumes the new
flags alike at power-up and asserts them equal, the window and weight
miters start with the core synchronizer low and hold ``rst_n`` low for a
second edge once an edge has seen it (the specification's shortest reset),
and the capture, basis and actuator miters connect the new ports.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make checks`` (clock switch, test mode switch, four-state reset,
       bench mutants, raw reset paths)
     - pass; the raw reset paths reach 4 synchronizer first stages and 23
       APB slave registers, and the must-fail input fails at 1,533
   * - ``make clock-switch-timed``
     - **phase miss** (``clock_duty``): 351.7 ps at the mux output and
       354.1 ps at the leaf at SS, 353.7 and 357.0 ps at FF; switches pass
       within 7.15 ``clk_n`` cycles, both legs never open together
   * - ``make clock-phases``
     - **miss** (``clock_duty``): 353.0 ps at SS and 352.2 ps at FF in
       wideband; 502.4 ps in narrowband
   * - ``make clock-report``
     - insertion 350.9 ps (``clk_w``) and 349.5 ps (``clk_n``), skew 38.5 ps
   * - ``make scan_shift scan_shift_broken``
     - 8 chains of 1,832 and 1,833 flops shift; the broken chain fails
   * - ``make vt-share``, ``make flow-check``
     - 17.5% SLVT; flow conditions pass
   * - ``make context-check``
     - **miss** (``handoff_context``): ``apb_prdata[0]`` in shift, model
       13.3 ps below the tile at SS; every other port within 2.6 ps
   * - ``make mutant-proofs``
     - **no answer** on 12, 107 and 106 of seed 1 (``mutant_proofs``), as on
       the RTL of 1.1; every other proof exits 0 and every broken variant 1
   * - ``make mutant-miters mutant-miters-bad``
     - 17 proofs pass, every broken variant fails with a counterexample, and the two variants that must stay undecided do
   * - ``make power-intent`` and its mutants and faults
     - pass on the nine bench runs; the eight planted faults and six surviving mutants fail it

What was not run or stays open
------------------------------

* The APB synchronizer keeps its asynchronous assertion by the argument
  above. No simulation can split an edge, so the argument and the raw reset
  path check carry it.
* The reference capture cases and the refusals run assume that basis
  generation is still busy 60 to 300 cycles after a reference capture ends,
  which the specification bounds only from above.
* The testbench wants ``pd_valid`` low from eight core cycles after
  ``rst_n`` falls, not from the third edge that the specification now
  gives, and the bound of eight ``pclk`` cycles for
  ``BUS_STATUS.core_reset`` is checked after the shortest reset only.
* The mutant draws with seeds 1 to 7 and the ten DRC window draws were made
  on release 1.1 and not repeated.
* ``make ci`` ran on this host from an empty build folder in a clean
  checkout of commit b4049de: 26 steps passed in 6,052 s, with the timed
  clock switch, the static phase check, the mutant proofs and the context
  check as listed misses.
* ``make signoff`` took about 100 minutes, the last ten of them beside the
  release run.
