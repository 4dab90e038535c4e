Integration notes of the beam predistortion tile
================================================

The radio top places four copies of ``dpd_tile``, one for each 16-element
subarray. Each copy is one flat ASAP7 block with its own clock mux, reset
synchronizers, power grid and scan chains, and it is delivered as the routed
database, the GDS, the constraints by mode and the sign-off reports. This
note gives what the top needs to place, connect, clock, power, reset, switch
and test the tile. The behaviour at the ports and the registers is specified
in `Interface of the beam predistortion tile`, and the reasons behind the
floorplan and the clocking are in `Plan of the beam predistortion tile`.

Every figure that comes from a layout or a report is in tables that
``scripts/integration_tables.py`` writes into ``doc/integration_tables.rst``
from a built layout and its sign-off, so that a later run replaces them all
at once (see `Rebuilding the tables`_).

.. include:: integration_tables.rst
   :start-after: .. begin source
   :end-before: .. end source

Outline and pins
----------------

The die is a rectangle with its long edges north and south. The signal pins
stand on the four edges by interface, as the table below shows. The
transmit samples enter on the west edge and the predistorted samples leave
on the east edge, both inside the middle band between the two macro rows.
The observation inputs stand on the south edge, on either side of the clock
and reset pins, and APB, ``presetn``, the scan ports and ``test_mode`` stand
on the north edge.

.. include:: integration_tables.rst
   :start-after: .. begin pin-sides
   :end-before: .. end pin-sides

``pclk``, ``clk_w``, ``clk_n``, ``scan_clk`` and ``rst_n`` are fixed at
five slots around the vertical centre line of the south edge, ``clk_w`` and
``clk_n`` symmetric about it, because the two clock legs run from there up
a channel to the mux at the die centre. The other pins are placed by the
flow inside their edge regions, so their positions can move from one layout
to the next. The top should take them from the delivered DEF or LEF, not
from this table. The coordinates are the pin origins in um, with the die's
lower left corner at (0, 0).

.. include:: integration_tables.rst
   :start-after: .. begin pins
   :end-before: .. end pins

Reserved M7 bands
-----------------

The top routes its subarray sample bus north to south across the tile on a
third of the M7 tracks. The tile leaves it one band over each column of wide
memories, over the full die height, where the tile needs M7 least. No tile
shape of any net is drawn in a band, power included, and the tile draws
nothing on M9. The tile's supply straps run east to west on M8 over the
whole core (see `Supplies`_), so the top's M7 bus passes under them and must
keep to the M7 spacing rules against the tile's M7 straps at the band edges.

.. include:: integration_tables.rst
   :start-after: .. begin bands
   :end-before: .. end bands

.. include:: integration_tables.rst
   :start-after: .. begin band-share
   :end-before: .. end band-share

The bands are routing blockages in the routed DEF. The final DEF and
database that the flow writes after fill do not carry them, so the top must
take the bands from the LEF abstract, where they are left open, or from the
table above. The floorplan check and the flow check (``make flow-check``)
hold every layout to the bands.

Supplies
--------

``VDD`` and ``VSS`` are one pin each, made of horizontal M8 straps over the
full core width, the two nets alternating up the die. The top connects its
grid to every strap. The tile has one voltage domain and no power switch, and
every memory is fed from the same grid.

.. include:: integration_tables.rst
   :start-after: .. begin supplies
   :end-before: .. end supplies

.. include:: integration_tables.rst
   :start-after: .. begin supply-basis
   :end-before: .. end supply-basis

The drop figures come from a static analysis with ideal supplies at the M8
pins, so the drop of the top's own grid adds to them. The specification
allows 2.5% per rail in total, and the top must keep its share below the
difference. The memories have typical views only, and their power is what
their Liberty files and the specification's figure for each memory give, so
power, currents and drop are estimates. The activity comes from a run
without cell delays, so glitch power is left out.

The strap that runs along the gain tables at the foot of the middle band
carries far more than the others, because the gain tables are the densest
load of the die. The current of each strap is given below for the top's
electromigration check of its vias onto the tile.

.. include:: integration_tables.rst
   :start-after: .. begin straps
   :end-before: .. end straps

Clocks
------

All four clocks enter at the south pins and are asynchronous to each other.

.. list-table::
   :header-rows: 1

   * - port
     - frequency
     - period in the constraints
     - setup / hold uncertainty
     - use
   * - ``clk_w``
     - 1.40 GHz
     - 714 ps
     - 21 / 8 ps
     - core clock in wideband mode
   * - ``clk_n``
     - 983.04 MHz
     - 1017 ps
     - 31 / 8 ps
     - core clock in narrowband mode
   * - ``pclk``
     - 100 MHz
     - 10 ns
     - 300 / 8 ps
     - APB slave
   * - ``scan_clk``
     - 100 MHz
     - 10 ns
     - 300 / 8 ps
     - core and APB clock with ``test_mode`` set

Each clock is created on its port with a 50% waveform. The routed timing
propagates the tile's own tree, so no part of the uncertainty is spent on
the tile's skew. The setup uncertainty (3% of each period) is therefore the
whole allowance for the clock as it reaches the pin: the period jitter of
the source and any noise that the top's distribution adds from one edge to
the next. A hold check launches and captures on the same edge, where the
jitter of the source cancels, and its 8 ps leave room only for noise on the
clock between the two. The constraints give no allowance for duty-cycle
distortion. The core clock's phases are whole phases of its source, and
the clock switch was checked with 357 ps phases of ``clk_w``, so the top
must deliver ``clk_w`` and ``clk_n`` at 50% duty cycle and take any
distortion out of its own budget.

Both ``clk_w`` and ``clk_n`` must run whenever ``rst_n`` is released and
during the last 16 ``clk_n`` cycles of every reset, even when only one of
them is in use. A leg of the mux opens only after it has seen the other leg
closed, so a stopped target clock leaves the core without a clock, and the
APB slave then ends every core access with ``apb_pslverr`` after 64 ``pclk``
cycles. ``pclk`` must run for any APB access. With ``test_mode`` low,
``scan_clk`` must either run or be held low.

The core clock tree starts at the mux output at the centre of the die. The
legs from the ``clk_w`` and ``clk_n`` pins are matched buffers up the south
centre channel. The insertion below is the latest register or memory clock
pin at SS, from the clock pin of the tile, with the extracted parasitics.
The specification asks for at most 380 ps from either port and 60 ps of core
skew.

.. include:: integration_tables.rst
   :start-after: .. begin insertion
   :end-before: .. end insertion

.. include:: integration_tables.rst
   :start-after: .. begin tree-size
   :end-before: .. end tree-size

I/O budgets
-----------

Every port budget counts from the mean clock arrival at the port registers
of its clock, in the mode and at the corner being timed, and not from the
clock pin of the tile. In the constraints, each input and output delay names
as its reference the clock pin of the port register nearest that mean. An
input budget of 286 ps therefore means that the data must be stable at the
tile's pin 286 ps after the clock edge reaches the tile's port registers,
which is the mean arrival of the table below after the edge at the tile's
clock pin. An output budget is the time that the path outside the tile,
from the pin to the top's capturing register, may take within one period.
Sign-off holds every port register within a limit of that mean, in every
mode and at every corner, and the table gives the spread and the limit.

.. list-table::
   :header-rows: 1

   * - ports
     - side
     - wideband
     - narrowband
     - shift
   * - ``tx_*`` in, ``pd_*`` out
     - west, east
     - 286 ps (40%)
     - 407 ps (40%)
     - 5 ns
   * - ``obs_*`` in
     - south
     - 357 ps (50%)
     - 509 ps (50%)
     - 5 ns
   * - ``apb_*``
     - north
     - 5 ns on ``pclk``
     - 5 ns on ``pclk``
     - 5 ns
   * - ``scan_en``
     - north
     - 5 ns on ``scan_clk``
     - 5 ns on ``scan_clk``
     - 5 ns
   * - ``scan_in``, ``scan_out``
     - north
     - one core period, no budget
     - one core period, no budget
     - 5 ns on ``scan_clk``

These are maximum delays. Every minimum delay is zero, so the top's inputs
must hold their data until the edge reaches the port registers. Each input
is driven in the constraints by a ``BUFx4_ASAP7_75t_R`` and each output
loaded with 5 fF. In shift mode every port takes 5 ns against ``scan_clk``.
``rst_n`` and ``presetn`` have no budget. Each is bounded by one period of
the clock that takes it, because it reaches only reset synchronizers.

.. include:: integration_tables.rst
   :start-after: .. begin arrival
   :end-before: .. end arrival

The worst output slack in each mode and corner shows the margin that the
tile leaves against these budgets.

.. include:: integration_tables.rst
   :start-after: .. begin port-slack
   :end-before: .. end port-slack

Reset and test mode
-------------------

``rst_n`` resets the core and ``presetn`` the APB slave. ``rst_n`` asserts
and releases through a two-stage synchronizer on the core clock, and
``presetn`` asserts asynchronously and releases through a two-stage
synchronizer on the APB clock. Either one may be released without the
other. In function the
sequence is:

#. Power up with ``rst_n`` and ``presetn`` low, ``test_mode`` low and
   ``scan_en`` low. At power-up the APB outputs are defined from the
   fourth rising edge of ``pclk`` with ``presetn`` low, so ``presetn`` is
   held low for at least four ``pclk`` cycles.
#. Start ``clk_w``, ``clk_n`` and ``pclk``. ``scan_clk`` runs or is held
   low.
#. Hold ``rst_n`` low for at least 16 ``clk_n`` cycles with both core clocks
   running.
#. Release ``rst_n`` and ``presetn``. The core runs on ``clk_w`` with the
   actuator in bypass, and the first transmit sample taken is the one at
   the third rising edge of the core clock after ``rst_n`` rises.
#. An APB transfer started after ``presetn`` rises completes no earlier
   than the fourth rising edge of ``pclk`` after the rise. A core transfer
   ends with ``apb_pslverr`` while the slave still sees the core in reset,
   which ``BUS_STATUS.core_reset`` shows.

A core reset keeps every memory, so gain tables, steering weights, captures
and Gram banks survive it. A reset of the core returns the core clock to
``clk_w`` whatever the rate was.

``test_mode`` is static while the tile works. It changes only while
``rst_n`` and ``presetn`` are both low, and around a change ``scan_clk``
follows the two rules of the interface specification (Clocks and modes):
it is low when ``test_mode`` falls and for two ``clk_w`` cycles after, and,
unless it has just run, it waits one ``pclk`` cycle after ``test_mode``
rises. With ``test_mode`` set,
``scan_clk`` drives the core and the APB slave through the scan legs of both
muxes, and the functional legs stay shut. ``rst_n`` must then also be held
low for at least 6 ``scan_clk`` cycles, because the scan leg opens only after
three of its own edges.

Rate switch
-----------

``CTRL.rate`` selects ``clk_w`` (0) or ``clk_n`` (1). A change of rate is
refused unless ``CTRL.mute`` was already set before the write, and no sample
is taken while the core clock is stopped. The processor and the radio switch
as follows:

#. Write ``CTRL`` with ``mute`` set, the old rate, and ``bypass`` and
   ``ref_src`` as they were, because the write sets all four bits.
#. Hold ``tx_valid`` and ``obs_valid`` low.
#. Write ``CTRL`` with ``mute`` still set and the new rate.
#. Wait until the write has completed on APB and then for eight ``clk_n``
   cycles (8.1 ns), which is less than one ``pclk`` cycle.
#. Resume the streams, and write ``CTRL`` with ``mute`` clear.

The old leg closes after its own synchronizer and the new leg opens once it
has seen the old one closed, so the switch is done within eight ``clk_n``
cycles and no switch makes a phase of the core clock shorter than the
source's own. ``STATUS.rate`` is a copy of the register, not of the clock,
so it cannot show that the switch has finished. The netlist simulation of
the mux measured at most 6.8 ``clk_n`` cycles over 300 switches each way at
random phase, without cell delays. With the delays of the layout at SS
(run r21), the worst switch took 7.15 ``clk_n`` cycles, and the rise and
fall difference of the cells left a shortest phase of 353.3 ps (see Open
items).

Scan chains
-----------

Every flip-flop of the tile is a scan flop in one of eight chains, except the
clock mux's own flops and the synchronizers, which run on their source
clocks in every mode. The chains are stitched by location after the first
global placement and are balanced to within one flop. A chain that passes
from the core clock tree to the APB clock tree holds its bit across the
change in a lockup latch, which adds no shift cycle. Each scan flop passes
its bit on inverted, so a chain with an odd number of flops returns its
input inverted.

.. include:: integration_tables.rst
   :start-after: .. begin chains
   :end-before: .. end chains

.. include:: integration_tables.rst
   :start-after: .. begin chain-summary
   :end-before: .. end chain-summary

The shift procedure is the one that the scan shift simulation of the final
netlist runs (``make scan_shift``):

#. Set ``test_mode`` and ``scan_en`` high, with ``rst_n`` and ``presetn``
   low.
#. Run ``clk_w`` and ``clk_n`` for at least 16 ``clk_n`` cycles of reset,
   and ``scan_clk`` for at least 6, then release both resets. If
   ``test_mode`` was raised while the other clocks already ran and
   ``scan_clk`` was held low until then, ``scan_clk`` starts at least 10 ns
   after the rise (interface specification, Clocks and modes).
#. Wait 8 ``scan_clk`` cycles for the scan legs to open.
#. Drive ``scan_in`` and sample ``scan_out`` at the falling edge of
   ``scan_clk``, at up to 100 MHz. A bit driven in cycle t appears on
   ``scan_out`` in cycle t + L of a chain of L flops.

Only shifting has been simulated. A capture cycle (``scan_en`` low for one
``scan_clk`` edge) is timed in no mode, and the shift mode times the chains
and the ports against ``scan_clk`` alone.

Hand-off views
--------------

``make handoff`` builds the views of the final layout into
``build/handoff/``: the GDS, the routed database and its DEF, the netlist
with and without the physical-only cells, SPEF for each RC corner that
sign-off times, a LEF abstract with the M7 bands left open, Liberty for each
mode at SS, TT and FF, and a standalone SDC for each mode and corner. The
small views (LEF, Liberty, SDC) are committed in ``views/``, and sign-off's
``rebuilt`` check compares them with a fresh build.

.. list-table::
   :header-rows: 1

   * - view
     - file in ``build/handoff/``
   * - layout
     - ``dpd_tile.gds``, ``dpd_tile.odb``, ``dpd_tile.def``
   * - netlist, logic only and with taps, fill and decaps
     - ``dpd_tile.v``, ``dpd_tile_physical.v``
   * - parasitics for SS, TT and FF
     - ``dpd_tile_SS.spef``, ``dpd_tile_TT.spef``, ``dpd_tile_FF.spef``
   * - abstract
     - ``dpd_tile.lef``
   * - timing models
     - ``dpd_tile_MODE_CORNER.lib``
   * - constraints
     - ``dpd_tile_MODE_CORNER.sdc``
   * - scan chain order
     - ``scan_chains.txt``

Each timing model is written in a session with one mode and one corner
loaded, from an SDC without the driving-cell lines, because several corners
in one session give the fast model the slow clock-to-output. The models carry
the derates in their setup and hold checks but not in their delay arcs, so
the top must apply the ``set_timing_derate`` lines of the tile's SDC of the
same mode. Port delays in the SDC are numbers in ps, counted from the edge at
the clock port. Each file states in a comment the mean clock arrival at the
port registers that the budget was measured against.

The context check (``make context-check``) places the tile from its LEF in a
small top, drives every port at its budget, and times it from the Liberty
model in each mode and corner. In run r21 (release 1.3) its port slacks agree
with the tile's own within 2.6 ps on every port, against a tolerance of
5 ps. Each model is written twice in its session: the input checks come
from the first writing, and the output pins' clock-to-output arcs from a
second one in which inputs of one gate that carry one signal are timed one
by one, because the first took the read data's inputs to one AO221 as
switching together and put 12.6 ps on ``apb_prdata[0]`` in the shift mode.
``make context-check-bad`` removes the setup arc of ``tx_i[0]`` from the
wideband SS model, and the check must then fail on that port. The abstract
is read back by ``make handoff-lef-check``, which fails if an M7 obstruction
covers a reserved band (``make handoff-lef-check-bad``).

Open items
----------

The whole sign-off of run r21, at commit a42145d for release 1.3, passed.
One own target that concerns the top is missed and stands in
``signoff/pending``. The core clock's shortest phase is 353.3 ps (a high
phase at the mux output) and 356.4 ps at a leaf at SS, against 357 ps.
Static timing of every clock pin of the tree gives 353.2 ps at the worst one
at SS and 353.0 ps at FF (``make clock-phases``). 357 ps is exactly half the
``clk_w`` period, so any difference between the cells' rise and fall delays
misses it, and the steady clock is as short as any phase around a switch.
The top should allow for this duty cycle at its boundary. Inside the tile,
every register and memory meets the minimum pulse width of its library
view in sign-off's slack check.

Release 1.3 keeps the RTL, pins and LEF of 1.2. Its ECO stage swaps eight
cells of the core clock, which moves the core clock insertion to 367.1 ps
from ``clk_w`` at SS (from 350.9 ps), and with it the mean clock arrivals in
the hand-off SDC files. Its timing models differ from those of 1.2 in the
output arcs. A top must take the new SDC and timing views.

Release 1.2 repairs four faults of the RTL and comes with a new layout, so
the pin coordinates within each side's region, the core clock insertion
(350.9 ps from ``clk_w`` at SS) and with them the LEF and timing views
differ from those of 1.1. A top must take the new views. After a core reset
the slave now reports the core in reset until the core half of the crossing
has rejoined, at most eight ``pclk`` cycles after ``rst_n`` rises.

Release 1.1 changes the pin coordinates of 1.0 within each side's region,
the core clock insertion (347.3 ps from ``clk_w`` at SS, from 324.3 ps) and
with them the LEF and timing views. A top built on the views of 1.0 must
take the new ones.

Some checks are weaker than their names suggest:

* All timing, power and drop through the memories rest on typical views, so
  they are estimates.
* The DRC deck of the platform ran on part of the die's windows only, and
  the memories are black boxes in DRC and LVS.
* The equivalence check runs with its control rule off, because of the four
  clocks, so glitches and crossings are left to the crossing check.
* The RTL match rests on random cycles for the actuator's multiplier stages.
* Two of the four mutants that survive sign-off's mutant check, 12 and 107,
  are proved equal to the RTL by k-induction on miters, not by the
  equivalence checker, which gives no answer on them because it proves no
  relation across a clock gate (run r13). Both change only power, and a
  check of the tile's clock gates and memory reads kills them (run r14). The checker's missing answer is the second row of
  ``signoff/pending``, ``mutant_proofs``; it touches no view of the tile.

.. include:: integration_tables.rst
   :start-after: .. begin checks
   :end-before: .. end checks

Rebuilding the tables
---------------------

The tables come from the final DEF, the routed DEF (for the bands), the scan
chain list, sign-off's ``report.json`` and its drop analysis, and the clock
report of both functional modes. By default the generator reads them where
``make``, ``make signoff`` and ``make clock-report`` leave them, so after a
run on the final layout::

   python3 scripts/integration_tables.py --run RUN --commit COMMIT

rewrites ``doc/integration_tables.rst``. ``--signoff-commit`` names the
commit of the sign-off run when it differs from the layout's, and every
input has its own option. The current tables were written from the
layout of run r21 with::

   python3 scripts/integration_tables.py --run r21 --commit 96c8c59 --signoff-commit a42145d

The generator stops with exit 2 and writes nothing when an input or a section
of one is missing or cannot be read. ``make -C tests/cases/integration_tables``
shows it refusing a final DEF without pins.
