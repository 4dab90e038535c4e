r18: other draws of sign-off's mutants and DRC windows
=====================================================

Run r18 changes no RTL, constraint or layout: the layout stays that of
release 1.1 (run r16, commit f663a7e). Sign-off draws its mutants and the
windows of its DRC deck at random, and ``signoff run --seed S`` draws
others, for a review. We ran the mutant check with seeds 1, 2 and 3 and the
DRC check with seeds 1 to 10 on the release layout, to see what the default
draw leaves unseen.

Mutant draws
------------

Each draw holds 30 mutants of all kinds and 20 of the control logic. The
draws of seeds 1 and 2 passed sign-off's bars (85% and 70%) on the
testbench as it stood, and left ten survivors, against four in the default
draw:

.. list-table::
   :header-rows: 1

   * - seed
     - all
     - control
     - survivors
   * - 1
     - 27 of 30
     - 18 of 20
     - 10, 11, 25, 98, 106
   * - 2
     - 27 of 30
     - 18 of 20
     - 6, 7, 11, 100, 101
   * - 3
     - 26 of 30
     - 19 of 20
     - (0), 8, 11, 22, 29, 98

The first run of seed 3 was made while the testbench was being edited.
Mutant 0 survived it, but three of its kills (22, 29 and 98, all in
``test=accumulate``) came from a command file that the testbench could not
yet read ("unknown command 12"), so the row gives the run of the same draw
on the finished testbench, in which the new test of the resets run already
catches mutant 0.

Each survivor got a test that kills it or a proof that it is equal to the
RTL, as follows. Mutants are named by seed and number.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - outcome
     - by
   * - s1_98
     - ``apb_psel`` taken as 1 for the status flops
     - killed: ``apb_prdata`` shows the status in idle cycles
     - testbench, ``test=timeout`` (read data monitor)
   * - s1_25
     - the sequencer ends a set before the last Gram write
     - killed: a ``GRAM_BANK`` write placed after the reported end lands in
       the write-back
     - testbench, ``test=accumulate`` (``OP_TRAIN_BANK``)
   * - s3_0
     - capture memory 14 written during a core reset
     - killed: correlation words after a reset between capture and training
     - testbench, ``test=resets``
   * - s2_6, s2_11
     - the core clock mux's feedback from the ``clk_n`` leg lost
     - killed: both legs open (225 and 75 faulty switches)
     - ``make checks`` (clock switch)
   * - s3_8
     - the ``clk_w`` leg closes under reset
     - killed: the core clock stops in the 75 resets taken on ``clk_w``
     - ``make checks`` (clock switch)
   * - s2_7
     - the capture unit's busy term held at 1
     - killed: 104,474 capture clock edges outside its work
     - ``make power-intent-mutants``
   * - s1_10, s2_101
     - a lane word where no lane is named; the sequencer's waiting flag
       kept after a set
     - proved, exit 0 (32 s, 28 s)
     - equivalence checker, ``make mutant-proofs``
   * - s1_106
     - the APB slave's request flag follows the default arm in CORE_BUSY
     - proved by k-induction (1 s); the equivalence checker gives no
       answer (exit 2)
     - ``make mutant-miters``
   * - s1_11, s2_100, s3_11
     - capture memory 3 keeps its read flag after writes; lane 4 always
       valid in the write-back; the combining valid pipe fills with ones
     - proved by k-induction (1 s, 1 s, 221 s)
     - ``make mutant-miters``
   * - s3_29
     - a bit of the basis generator's last power stage, which nothing reads
     - proved, exit 0 (4 s)
     - equivalence checker, ``make mutant-proofs``
   * - s3_22
     - the basis write address at 8 in reset and in the start cycle
     - proved by k-induction (3 s)
     - ``make mutant-miters``
   * - s3_98
     - the APB slave's request flag read inverted
     - differs at the slave's ports (exit 1): a request is taken one core
       cycle late, and one left high across a core reset would be taken at
       once
     - killed: a write cut off by a core reset is performed after it
     - testbench, ``test=late_ack`` (commit f2b4c70, after the whole sign-off)

The tests and proofs that each case needed:

* ``s1_98``: the interface specification now says that ``apb_prdata`` is
  zero outside the last cycle of a read, with one exception found by the
  first version of the monitor: a read that a one-cycle ``presetn`` pulse
  cuts off may complete at the first edge after the pulse, because the APB
  domain's resets are synchronous. The testbench checks the rule in every
  ``pclk`` cycle and idles the bus after a status read of nonzero data.
* ``s1_25``: the write is placed a whole number of ``pclk`` cycles after
  the start, so it lands as many core cycles after it as the testbench
  counts. On the mutant it landed 11 cycles after the set's reported end,
  inside the write-back of the last six lanes, and the last Gram word read
  ``003e8bc4 ffb04d6b`` against ``f929f4ed feabb328``.
* ``s3_8``: the specification now says that a reset taken on ``clk_w``
  leaves the core clock running; the switch testbench takes 75 such resets
  and the judge fails on any phase longer than the source's half period
  outside a switch.
* ``s1_106``: on the two-clock APB unit the equivalence checker's reset
  counts no clock tick, so it cannot show the start of the relation (see
  tools/README.rst). The miter proves it with both clocks free.
* ``s3_22``: the basis memories' ports join the generator's address and
  the sequencer's by OR, so the mutant could change only a read in a reset
  or start cycle of the generator. The miter shares one generator front and
  compares the two pack stages, because two whole generators left the
  solver at step 2 of the base case for 45 minutes. It proves that training
  and basis generation exclude each other, with the same one assumption as
  ``s1_11``.
* ``s1_11``: the miter holds the command registers, the capture unit, the
  sequencer and the gate flops around capture memory 3, and proves that
  captures and training exclude each other. It takes one assumption, that
  ``cb_req`` is never high in two core cycles running, which the APB miter
  proves.

Run ``signoff run --only mutants --seed 1`` on the finished testbench gave
28 of 30 and 19 of 20 (25 and 98 caught), and the default draw still gives
27 of 30 and 19 of 20 with its four survivors, coverage 100% of lines and
branches, and every bench run passing.

DRC windows
-----------

The deck runs on 10 um windows, 36 by 23 of them (9.900 by 9.697 um on
this die), and sign-off checks 166, a fifth, in each run. ``make
drc-draws`` runs the drc check with seeds 1 to 10 and places each clip on
the grid (``scripts/drc_windows.py``; a clip keeps whole the shapes that
touch it, so it is placed by the extent of its vias, at most 12% of a pitch
from a window's centre). All ten runs passed with no marker outside the
16 rules that stock blocks break. Together with the default draw they
covered 490 of the 828 windows (59.2%, ``runs/drc_windows.csv``). The draws
favour windows with many cells: the logic band in the middle of the die is
covered almost whole, and the windows that no draw reached lie mostly over
the memories and in the east column of macros::

  ...##.#.###.##.#.##.###..###..#...#.
  .....#..###..###.##.#.#..##.#.###..#
  ..##.#...##..#.####.###..#.....##.#.
  #....#...##.##.#....#.##..##..####..
  ...#....#..##.#..###.....#...#.#....
  ##..#....##...##.#####..##.#....##..
  #..##.#.####..##.######....#...###.#
  ...###.####.####.##.###..###.###....
  ...##########################.####..
  .#################################..
  #################################...
  #.###############################...
  #######################.##########..
  ..######################.########..#
  .#..#...####.###.##.####.###..###..#
  .#.##...###..#####..###..###.....#..
  ........##.....##...###..#.#.....#..
  ........##...###..#.###..##.....#.#.
  ##..##..####.####..####..###.#......
  #.#.#.#.......##....###....#..#..#..
  ...####.#..#####....###..#.#....####
  ...##.#.##...###.##.###.#.##.####.##
  ...####.###..#....#.####.#######...#

The last draws added 14 to 20 windows each, so a full cover by more draws
would take far more runs than these. 338 windows remain unchecked by the
deck.

What was not run
----------------

* A check of mutant ``s3_98``'s other effect, a core request taken one
  cycle late; the specification states no such timing.
* ``make signoff`` after the ``s3_98`` test: the whole sign-off of this run
  is at commit 67b3e61 (``SIGNOFF PASS``, 31 passed; own checks failing only
  on ``clock_duty`` and ``mutant_proofs``, and the mutant miters all as
  expected).

* Mutant draws with seeds beyond 3.
* The DRC deck on the 338 windows that no draw reached.
