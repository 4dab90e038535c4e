r21: the context check and the core clock phases of release 1.2, and release 1.3
===================================================================================

Release 1.2 (run r20) signed off, but two of our own checks came out worse
than on release 1.1: the context check missed its 5 ps on one port, and the
core clock's shortest phases at SS in the timed switch and at FF by static
timing fell under the figures of 1.1. Both are matters of the layout and its
views, so run r21 keeps the RTL and the layout of r20 up to detailed routing,
adds clock cell swaps to the flow's ECO stage, and writes the hand-off
models' output arcs a second time. Its layout is release 1.3.

The context check
-----------------

On r20 the model of ``apb_prdata[0]`` in the shift mode gave 13.3 ps less
setup slack than the tile at SS. We timed the tile's path in the model
writer's own session, with its clock slew and output load set to the
model's table points and the derates taken off, and read the table beside
it:

.. list-table::
   :header-rows: 1

   * - scan_clk to ``apb_prdata[0]``, SS, slew 0, 0.51 fF
     - tile, ps
     - model, ps
     - model minus tile, ps
   * - fall
     - 793.9
     - 806.5
     - +12.6
   * - rise
     - 732.8
     - 737.3
     - +4.5

The offset was the same at every load point of the table, so it is not the
table's interpolation. Swapping or resizing the last hold buffer, the port
buffer, the AND2 or the AO221 of the path in that session moved the gap by
less than 1 ps, so the ten hold buffers are not the cause (upsizing the
inverter that fans the read data out took it to 8.3 ps). The cause is in
the read mux that synthesis made of the RTL of 1.2: the read data reaches
one AO221 by three inputs (A1, B1 and, through an AND2, C), up to 120 ps
apart. The router counts inputs of one gate that carry one signal as
switching together. The tile's own timing places each at its own arrival,
and its path moves by less than 0.01 ps with or without that counting, but
the model writer took them as arriving together. With the counting turned
off for the writing, the arcs came within 0.6 ps of the tile. With one
input of the AO221 moved to another net in a probe, the gap on the fall
arc was 9.6 ps (A1 moved) and 1.0 ps (B1 moved).

Turned off for the whole model (trial build r21a below), the input checks
lost the joint switching that the tile does see: the context check failed
135 port checks, and the 40 that it listed were all input checks of
``apb_paddr``, ``apb_pstrb`` and ``apb_pwdata``, up to 18.1 ps with the
model optimistic. So each model is now written twice in its session: the first
writing gives the input checks, and every output pin takes its arcs from a
second writing with joint inputs timed one by one (commits 7e9c296 and
4f926a8). On the layout of r21::

   largest gap between model and tile: 2.6 ps, tolerance 5.0 ps
   context check: pass

``make context-check-bad`` still fails on the model without the ``tx_i[0]``
arc, as it must.

The core clock phases
---------------------

The r20 records gave 354.1 ps (SS) and 357.0 ps (FF) at the timed check's
leaf. Those were the figures of the gated run (``make
clock-switch-timed-gated``, leaf ``u_capture.cap_wdata[39]``). The check's
own leaf on r20, ``u_weight_window.weight_addr[26]``, had 356.2 ps at SS and
353.8 ps at FF. The table below gives both runs for each layout.

We dumped the fall minus rise (d) of every one of the 14,602 clock pins
below the mux, one corner a session and without derates, with its path of
tree cells. On r20 the mux output had d = -6.3 ps at SS (its high phase is
short), and the tree then adds about +9 ps at SS and +8.5 ps at FF, more in
some branches:

.. list-table::
   :header-rows: 1

   * - where
     - d at SS, ps
     - d at FF, ps
     - why
   * - mux output (NAND2x1)
     - -6.3
     - -3.6
     - the NAND2's fall is faster than its rise
   * - ``u_seq.cap_read[0,4,12]`` (leaf 5 of the sequencer branch)
     - +0.1
     - +4.8
     - the leaf's input is the end of a 16 ps wire, and the leaf adds +3.5
   * - leaves 47, 46 and 40 of the MAC branch (84 flops)
     - -1.7 to -1.0
     - +4.1 to +4.3
     - the ICG and three BUFx16f stages each add +1.6 to +2.2 at FF
   * - leaf 201 of the main tree (12 flops)
     - +4.3
     - +1.3
     - the latest fall at SS

The join shifts every pin alike, but the phases at SS want the fall later
and those at FF want it earlier, so the join alone cannot help; a cell that
moves the fall differently at the two corners, and local swaps on the
outliers, can. We timed candidate swaps on r20's database in the same way,
27 combinations of threshold voltage for the join and leg cells and about
30 of sizes and voltages for the join, gates and leaves. Threshold swaps
moved d by the same ratio at both corners (FF about 0.4 of SS); the NAND2x2
moved the mux output by +1.7 ps at SS and +0.1 ps at FF and sharpened the
tree's first edge.

Three builds followed, each ``make final`` from the routed database of r20:

.. list-table::
   :header-rows: 1

   * - build
     - swaps in the ECO stage
     - timed SS, mux / leaf
     - timed FF, mux / leaf
     - static SS / FF
     - result
   * - r21a
     - NAND2x2 LVT join, MAC and sequencer gates ICGx2 LVT, leaf 201
       BUFx6f, leaf 5 BUFx4f, all routed again
     - 353.3 / 356.1
     - 353.8 / 352.7
     - 353.1 / 352.3
     - the gates' and leaf 5's large nets were routed again, longer, and
       most of the gain at FF was lost; not adopted
   * - r21b
     - join and leaf 201 as in r21a, the gates ICGx1 LVT and leaf 5 BUFx12f
       RVT by threshold voltage alone, wires kept
     - 353.3 / 356.3
     - 353.8 / 354.0
     - 353.2 / 353.2
     - FF mux output 0.1 ps under 1.1's 353.9; not adopted
   * - r21
     - r21b, with the legs' NOR2 and both leg gates in LVT
     - 353.3 / 356.4
     - 353.9 / 353.9
     - 353.2 / 353.0
     - adopted (commit 96c8c59)

Every threshold swap keeps the cell's outline and pins, and the ECO stage
keeps its wires; the NAND2x2 and the BUFx6f are routed again. The static
figures of r21b came within 0.06 ps of those predicted on r20's database,
and those of r21 within 0.01 ps of those predicted on r21b's.
The eight cells are named in ``flow/eco.tcl`` with the masters that r20's
tree gave them, and the stage stops if it finds another master, so a
rebuilt tree cannot take swaps chosen for this one.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r16 (1.1)
     - r20 (1.2)
     - r21 (1.3)
   * - timed switch at SS, mux output / leaf
     - 352.2 / 354.7 ps
     - 351.7 / 356.2 ps
     - 353.3 / 356.4 ps
   * - timed switch at FF, mux output / leaf
     - 353.9 / 353.2 ps
     - 353.7 / 353.8 ps
     - 353.9 / 353.9 ps
   * - gated leaf run at SS, mux output / leaf
     - 352.2 / 354.5 ps
     - 351.7 / 354.1 ps
     - 353.3 / 356.6 ps
   * - gated leaf run at FF, mux output / leaf
     - 353.9 / 356.1 ps
     - 353.7 / 357.0 ps
     - 353.9 / 356.9 ps
   * - static timing, every clock pin, SS / FF
     - 351.5 / 352.8 ps
     - 353.0 / 352.2 ps
     - 353.2 / 353.0 ps
   * - worst switch at SS
     - 7.21 ``clk_n`` cycles
     - 7.15
     - 7.15
   * - insertion from ``clk_w`` / ``clk_n`` at SS
     - 347.3 / 345.0 ps
     - 350.9 / 349.5 ps
     - 367.1 / 365.7 ps
   * - core skew
     - 38.3 ps
     - 38.5 ps
     - 46.7 ps
   * - context check, largest gap
     - 1.9 ps
     - 13.3 ps
     - 2.6 ps

The 1.1 records keep one decimal. The timed check gives the FF mux output
of r21 as 353.885 ps, which is 353.9 ps at that precision. The leaves
differ between layouts, because the check takes the latest register: on
r21 that is ``u_seq.cap_read[0]``, which leaf 5's RVT buffer now clocks
last. The insertion rose by 16 ps, 7 ps of it from the slower leg gates at
every sink, and the skew by 8 ps, from the sequencer's three flops behind
leaf 5. Both stay inside their limits (380 and 60 ps). The port budgets
follow the mean arrival at the port registers, so the uniform shift moves
them along.

Whole sign-off
--------------

A whole sign-off with ``--record`` at commit e2b988c wrote
``runs/signoff.csv`` (SIGNOFF PASS, 30 passed). ``make signoff`` at commit
a42145d found every stage up to date and the command ended::

   SIGNOFF PASS dpd_tile: 31 passed; not applicable: frozen, antenna, levels

with ``faults`` 6 of 6, ``rebuilt`` 19 of 19 and ``record`` 19 of 19.
Setup at SS is +20.8, +197.9 and +411.3 ps in the wideband, narrowband and
shift modes, hold +7.4 ps (shift, FF) and +27.1 ps (SS), the static drop
1.63% and the routed cells 92,468. ``signoff run signoff/dpd_tile.toml
--release`` on a clean checkout of a42145d, on the same layout, ended
``SIGNOFF PASS`` with ``"release": true``.

.. list-table::
   :header-rows: 1

   * - own check
     - result
   * - ``make checks`` (clock switch, test mode switch, four-state reset,
       bench mutants, raw reset paths)
     - pass; the raw reset paths reach 4 synchronizer first stages and 23
       APB slave registers, and the must-fail input fails at 1,533
   * - ``make clock-switch-timed``, ``clock-switch-timed-gated``
     - **phase miss** (``clock_duty``), figures above; switches pass
       within 7.15 ``clk_n`` cycles, both legs never open together
   * - ``make clock-phases``
     - **miss** (``clock_duty``): 353.2 ps at SS and 353.0 ps at FF in
       wideband, 503.5 ps in narrowband
   * - ``make clock-report``
     - insertion 367.1 ps (``clk_w``) and 365.7 ps (``clk_n``), skew 46.7 ps
   * - ``make scan_shift scan_shift_broken``
     - 8 chains of 1,832 and 1,833 flops shift; the broken chain fails
   * - ``make vt-share``, ``make flow-check``
     - 17.47% SLVT; flow conditions pass
   * - ``make context-check``, ``context-check-bad``
     - pass, largest gap 2.6 ps; the model without an arc fails
   * - ``make mutant-proofs``
     - **no answer** on 12, 107 and 106 of seed 1 (``mutant_proofs``), as
       before; every other proof exits 0 and every broken variant 1
   * - ``make mutant-miters mutant-miters-bad``, gate probe, power intent
     - 17 proofs pass (107 after 229 s, 12 after 488 s), every broken
       variant fails; the gate probe as in r13; the power intent check
       passes and its mutants and planted faults fail it

``make signoff`` took 113 minutes, the last hour of it beside the release
run, and ended with exit status 2 on the two listed items alone.

CI
--

``make ci`` in a clean checkout of commit 4b2b355, from an empty build
folder, passed its 26 steps in 5,551 s, with the timed clock switch, the
static phase check and the mutant proofs as misses listed in
``signoff/pending``. Its flow step built the final DEF of r21 again
(``md5sum`` 22fd2abc...), and its context check passed.

What was not run
----------------

* The swaps were judged by static timing and the timed switch at SS and
  FF. The typical corner was not looked at.
* The mutant draws with seeds 1 to 7 and the DRC window draws were not
  repeated on this layout.
* The 357 ps target itself is still missed (``clock_duty``), for the reason
  given in r17: it is half the ``clk_w`` period, and no tree has its rise
  and fall delays equal at both corners.
