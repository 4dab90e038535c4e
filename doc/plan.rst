Plan of the beam predistortion tile
===================================

The tile linearizes the main beam of one 16-element subarray of a massive-array
radio unit. Four tiles serve the 64 transmitters of the radio ASIC. In real time
the tile predistorts the transmit stream with four 64-entry complex gain tables
(the actuator). Off line it gathers training statistics: it captures the PA
coupler outputs one chain at a time, weights each chain by its steering
coefficient into a beam observation, builds a 16-term memory-polynomial basis
from the transmit reference, and accumulates the Hermitian Gram matrix and the
basis-to-observation correlation. The radio's processor solves the fit and
writes new tables over APB.

The tile is hardened flat in ASAP7 as one level, ``dpd_tile``, for the slow
corner (SS, 0.63 V, 100 C) at 1.40 GHz, with about 84,000 placed cells and 36
SRAM macros. One layout serves the wideband, narrowband and scan shift modes.
What is seen at the ports and registers is specified in `Interface of the beam
predistortion tile`; this document explains how the tile does it and derives
its sizes and margins.

Data flow
---------

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
   * - APB slave
     - ``apb_regs``
     - APB4 decode on ``pclk``, request/acknowledge crossing to the core
   * - core registers
     - ``core_regs``
     - control and status registers, refusal rules, memory windows
   * - actuator
     - ``actuator``
     - bypass or predistortion with the four gain tables
   * - capture
     - ``capture_ctrl``
     - reference and observation capture, four samples a word
   * - basis generator
     - ``basis_gen``
     - orders 1, 3, 5 and 7 of the reference into four memories
   * - MAC array
     - ``mac_array``, ``mac_lane``
     - ``MAC_LANES`` complex MACs with 48-bit accumulators
   * - sequencer
     - ``train_seq``
     - job schedule, memory addressing, training cycle count
   * - Gram store
     - ``gram_store``
     - accumulating write-back into two banks, clear, APB readout

The transmit stream enters on the west edge and leaves on the east edge after
nine cycles. The observation stream enters on the south edge. Training reads
the 24 wide memories, which stand in a north and a south row, and the MAC array
sits between them at the centre of the die.

Actuator
~~~~~~~~

All four tables are read for every valid sample with the index of the current
sample, the four products ``z_m[n] = x[n] G_m`` are formed, and ``z_m`` is
delayed by ``m`` valid samples before the sum. That equals indexing each table
by the delayed sample, and it needs only one read per table and cycle. The
index is bits 29 to 24 of the squared magnitude, saturated to 63 when bit 30 or
31 is set, so that a full-scale envelope reaches the last entry. Indexing by
the top six bits would reach only entries 0 to 15 for samples inside full
scale.

.. list-table:: Actuator pipeline
   :header-rows: 1

   * - stage
     - cycles
   * - input register at the west edge, transport to the centre
     - 1
   * - squared magnitude and index
     - 2
   * - table read and read register
     - 2
   * - complex gain multiply
     - 2
   * - four-term sum, rounding, mute
     - 1
   * - output register at the east edge
     - 1

The total is 9 cycles from the edge that samples ``tx_*`` to the edge that
launches ``pd_*``, against the specification's 11. Bypass has the same
latency, so a change of setting does not move the stream.

Each table has two banks. A swap armed by the processor is taken at the next
frame: table 3 switches at the boundary sample and table 0 three valid samples
later, so that each output uses only old or only new tables.

Capture and basis
~~~~~~~~~~~~~~~~~

The reference (the actuator output by default) is captured from the first
valid transmit sample of a frame. The observation capture of one chain starts a
programmable loop delay (0 to 4,095 valid samples) after the same kind of
frame, so that it lines up with the reference across the DAC, PA, coupler and
ADC. Without that delay a PA loop of 60 samples would make every correlation
measure lag 57 to 60. Each capture takes 1,024 samples, four to a 128-bit word.
The radio repeats the training frame for all 16 chains. When the reference is
complete the basis generator writes ``x |x|^(2k)`` for k = 0 to 3.

Training
~~~~~~~~

A start runs combining and then accumulation on the MAC array. Combining uses
C = 4 lanes (C = 2 below four lanes). Each cycle it takes C chains of one
sample, sums the C weighted products in an adder tree and accumulates over
16 / C cycles, so no partial sum goes to memory. Lanes beyond C run whole
Gram jobs meanwhile. Accumulation gives each lane one job (one of the 136
upper-triangle Gram entries or one of the 16 correlation entries) for a pass
of 1,024 samples. The 16-term basis window (four orders by four taps, zero
before the first sample) and the beam observation are fanned out to every lane,
which picks its two operands with a 17-to-1 select. Correlation jobs run last,
after the beam observation is complete.

With one operand window shared by all lanes, the jobs of a pass start and end
together, so a training set takes ``ceil(jobs / L)`` passes of 1,024 cycles
after combining. That meets the specification's ``168 x 1024 / L + 100`` only
where L divides 168, so the RTL accepts 2, 3, 4 and 6 and stops at elaboration
on any other value. With 5 lanes the last 3 of 148 jobs would take a whole
pass, 34,816 cycles against 34,506.

.. list-table:: Training cycles
   :header-rows: 1

   * - ``MAC_LANES``
     - combining
     - Gram jobs during combining
     - accumulation
     - total
     - limit
   * - 2
     - 8,192
     - 0
     - 77,824
     - 86,016
     - 86,116
   * - 3
     - 8,192
     - 8
     - 49,152
     - 57,344
     - 57,444
   * - 4
     - 4,096
     - 0
     - 38,912
     - 43,008
     - 43,108
   * - 6
     - 4,096
     - 8
     - 24,576
     - 28,672
     - 28,772

Pipeline fill, drain and the last write-back must therefore fit in 100
cycles. The RTL takes 28,711 cycles at six lanes (61 to spare), and 43,039,
57,371 and 86,039 at four, three and two.

The lane count sets the size of the tile. The plan's unit sizes add up to
about 34,000 + 4,500 L synthesized cells, well short of the 84,000 placed
cells that the specification plans, so the first synthesis decided it. Four
lanes gave 64,120 synthesized and 70,152 placed cells, and each lane adds
about 5,200 synthesized cells. Six lanes gave 80,688 placed cells in the
same outline and 84,430 once the far memories had their own input flops and
the outline was sized for six lanes, so ``MAC_LANES`` is 6.
Each accumulator is one 48-bit add in one cycle for I and for Q, which is
enough for 1,024 products of 32 bits with margin for accumulation over many
sets. At the end of a pass the accumulator value moves to a holding register
while the accumulator reloads, so passes run back to back, and the write-back
of one pass overlaps the next. Write-back adds each result into the active Gram
bank (read, add, write).

Memories
--------

.. list-table::
   :header-rows: 1

   * - group
     - instances
     - macro
     - count
   * - chain captures
     - ``g_cap[0..15].u_cap_mem``
     - ``fakeram_256x128``
     - 16
   * - transmit reference
     - ``u_ref_mem``
     - ``fakeram_256x128``
     - 1
   * - beam observation
     - ``u_obs_mem``
     - ``fakeram_256x128``
     - 1
   * - basis orders
     - ``g_basis[0..3].u_basis_mem``
     - ``fakeram_256x128``
     - 4
   * - Gram banks
     - ``g_gram[0..1].u_gram_mem``
     - ``fakeram_256x128``
     - 2
   * - steering weights
     - ``g_weight[0..3].u_weight_mem``
     - ``fakeram7_256x32``
     - 4
   * - gain tables
     - ``u_actuator.g_gain[0..7].u_gain_mem``
     - ``fakeram7_64x28``
     - 8

Every memory sits behind a wrapper (``sram_256x128``, ``sram_256x32``,
``sram_64x28``). The kit's behavioural models OR new data into the old word,
which would leave a cleared Gram bank unchanged and store 3 for a write-back of
1 + 1, and the kit has no model for the 64x28. The project therefore has its
own overwrite models for all three macros and never compiles the kit's. The
macros have typical timing views only, so they are derated by 10% and every
figure that rests on them is an estimate.

A wide memory's read data is registered beside its pins, and the register
holds zero unless the memory was read in the cycle before. The words of a group
are then joined by a plain OR tree, so the MAC array takes in the four capture
groups and five dedicated 128-bit words (four basis orders and the beam
observation), not 24 buses. Capture group g holds chains g, g + 4, g + 8 and
g + 12, so that the four chains read together in one combining cycle come from
four different groups.

A memory is enabled only in the cycles in which it is written or its word is
used, because the memories draw most of the workload's power (section Power
and static drop). The training sequencer alone reads the capture, observation
and basis memories, so none of them is read outside a training set. The
basis generator alone reads the reference memory. The Gram memories are
read only while training, a clear or an APB readout is under way, and the
steering weights only in training or in an APB access to them. The
sequencer's read flags sit behind its clock gate and are low when the gate
closes, so they stay low while training is idle.

The capture groups stand at the four ends of the two rows, about 300 um apart,
so each group and each weight memory has its own input flops for address,
write data and enables. A capture write therefore lands one cycle after the
capture unit issues it, which no reader sees, because training never runs
during a capture.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - setup / hold uncertainty
   * - ``clk_w``
     - port, 1.40 GHz
     - 714 ps
     - 21 / 8 ps
   * - ``clk_n``
     - port, 983.04 MHz
     - 1017 ps
     - 31 / 8 ps
   * - ``pclk``
     - port, 100 MHz
     - 10 ns
     - 300 / 8 ps
   * - ``scan_clk``
     - port, 100 MHz
     - 10 ns
     - 300 / 8 ps

The core clock is the output of an on-block glitch-free mux with three legs:
``clk_w``, ``clk_n`` and ``scan_clk``. Each leg is an integrated clock gate
(test enable tied low) whose enable flop runs on that leg's own clock. The
``clk_w`` and ``clk_n`` legs are cross-coupled: each leg's enable is
synchronized into the other leg, and a leg opens only after it has seen the
other one closed. The ``scan_clk`` leg opens only with ``test_mode``, which
also holds the other two shut. A NOR2 joins the two functional legs and a
NAND2 adds the inverted scan leg, so there is no separate test mux in the
path. An OR3 would do the same with one cell, but its falling edge is about
10 ps slower than its rising edge at SS, and every tree buffer adds 0.5 to
2 ps more. The NAND2's fall is faster than its rise, which makes up for most
of the tree's. ``pclk`` has a two-leg mux of the same kind with
``scan_clk``.

The rate select comes from the core register ``CTRL.rate``, which runs on the
core clock itself. A switch takes three edges of the old clock to close the old
leg (two in the select's synchronizer and one in the enable flop) and three
edges of the new clock to open the new one, after its synchronizer has seen the
old enable low. That is about five ``clk_n`` cycles, and up to about seven
when the two clocks meet at the worst phase. The netlist simulation of the mux
measured at most 6.8 cycles, within the specification's eight. Every phase of
the core clock is a whole phase of one source clock, so no switch makes a
phase shorter than the 357 ps half period of ``clk_w``. The cells' own
difference between rise and fall delays still shortens one phase of each
cycle by a few picoseconds, since the 357 ps of the specification is exactly
half the ``clk_w`` period and leaves no room for it. The layout's ECO stage
trims that difference once the tree is routed: it swaps the join's NAND2 for
a NAND2x2 and the legs' NOR2 and gates for LVT cells, whose falls move
differently at SS and FF, and takes the latest falls of a few branches
back by threshold voltage alone (``flow/eco.tcl``).

The enable flops of the mux have no reset. ``rst_n`` is synchronized into each
leg and only forces that leg's select towards ``clk_w``. A reset taken while
the core runs on ``clk_n`` is therefore an ordinary break-before-make switch:
the ``clk_n`` leg closes, and the ``clk_w`` leg opens once it has seen that.
Resetting the enable flops instead would either open ``clk_w`` at once, with a
low phase as short as the skew between the two legs, or close both legs and
leave the core without a clock. A reset can also arrive inside a switch to
``clk_n``, when the ``clk_w`` leg has closed and its copy of the ``clk_n``
enable is two cycles old. Under reset the ``clk_w`` leg therefore opens only
once the ``clk_n`` leg reports that it has seen the reset and closed, unless
it is still open itself. The netlist simulation of the mux found that case:
without the report, 38 of 179 resets inside a switch opened both legs. An ICG cannot be cleared while its clock
stands high, so no asynchronous override is attempted, and the tile assumes
that both source clocks run while ``rst_n`` is released (the specification
asks for at least 16 ``clk_n`` cycles of reset with both running).

.. list-table:: Resets
   :header-rows: 1

   * - reset
     - domain
     - what a reset of this domain alone does
   * - ``rst_n``
     - core
     - resets the core registers, pipelines, captures and the core half of
       the crossing; returns the clock to ``clk_w``. The APB slave goes on
       and ends core transfers with ``apb_pslverr``.
   * - ``presetn``
     - APB
     - resets the APB slave and its half of the crossing; the core goes on,
       and a core access under way finishes on its own.

Each reset passes a two-stage synchronizer in its domain. Scan flops have
no asynchronous reset, so all logic resets are synchronous and taken from
those synchronizers. The core's synchronizer asserts as well as releases on
a clock edge, so ``rst_n`` reaches only its first stage and every core
register takes the reset on a timed path. With an asynchronous assertion the
first edge in reset could split a memory write port, some of its flops taking
the reset and some not, and write a wrong word into a memory that the reset
keeps. The APB synchronizer asserts asynchronously, because the slave's
flops drive no memory. A split first edge there can raise or drop a request,
whose fields load without regard to the reset, and the core half then
performs or drops it as one that ``presetn`` cut off. After its own reset the
core half takes no request until the APB half has confirmed that it saw the
reset (a second flag pair in the crossing), because the APB half sees a short
core reset only two ``pclk`` edges late and could otherwise raise a request
that the core performs after the reset while the slave ends it with
``apb_pslverr``. The crossing
is a four-phase handshake, so after a reset of either side alone both halves
return to idle. The APB slave ends a core transfer that is not acknowledged
within 64 ``pclk`` cycles with ``apb_pslverr``, so a stopped core clock never
hangs the bus, and after such a timeout it starts no new request until the old
handshake is idle. Otherwise an acknowledge that arrives just after the timeout
would complete the next transfer with the data of the old one.

Clock gates and scan
~~~~~~~~~~~~~~~~~~~~

The capture unit, the basis generator, the MAC array, the sequencer and the
Gram store each sit behind a clock gate of their own, which opens only while
the unit works. A gate opens one cycle after its request, so each command
pulse is held in a flop and reaches its unit one cycle late, when the unit's
clock runs. Every gate is open under reset, so that the synchronous resets of
the gated flops take effect. ``scan_en`` is the test enable of these gates.
The actuator and the APB crossing run on the ungated core clock.

Every flip-flop is a scan flop, except the clock muxes' own flops and the
synchronizers, which run on their source clocks in every mode. The scan flops
are swapped in after the floorplan and stitched by location after the first
global placement into eight chains, balanced to within one flop. The flops
are grouped by clock root first, so at most one chain changes from the core
tree to the APB tree, and it holds its bit across the change in a lockup
latch. ``scan_en`` is held by case analysis in every mode, so the timing
repair passes over it and would leave its long wires unbuffered. It gets a
buffer tree of its own after placement instead, built by cutting its pins
into groups of about 32 within 40 um, each behind a leaf buffer, with up to
eight children for each buffer above. The tree is kept from resizing and
removal, so the tree builder, the repairs and the ECO only move it, and every
scan enable pin meets the slew limit at SS.

Modes and constraints
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - mode
     - constraints
     - live clocks
     - case analysis
   * - ``wideband`` (main)
     - ``constraints/wideband.sdc``
     - ``clk_w`` through the mux, ``pclk``
     - ``test_mode`` 0, ``scan_en`` 0, ``clk_n`` and ``scan_clk`` legs off
   * - ``narrowband``
     - ``constraints/narrowband.sdc``
     - ``clk_n`` through the mux, ``pclk``
     - ``test_mode`` 0, ``scan_en`` 0, ``clk_w`` and ``scan_clk`` legs off
   * - ``shift``
     - ``constraints/shift.sdc``
     - ``scan_clk`` at both roots
     - ``test_mode`` 1, ``scan_en`` 1, functional legs off

No clock is created at the mux. All four source clocks are created on their
ports in every mode, so the legs' own flops are always clocked. Case analysis
at the unused legs' gate outputs blocks them from the join, so the core
registers are timed by one clock under its own name. Without it the timer would
propagate both sources through the mux and report ``clk_w`` to ``clk_n`` paths
that cannot occur, and repair would buffer them. The crossings that remain
carry ``set_max_delay -ignore_clock_latency`` of one period of the faster clock
at either end, with ``set_false_path -hold`` and a written reason. Clock groups
are not used between clocks that cross, because they would remove that bound.

Derived sizes and margins
-------------------------

Logic per stage
~~~~~~~~~~~~~~~

At 714 ps the wideband stage loses 21 ps of setup uncertainty, about 70 ps of
clock-to-output and 30 ps of setup of an LVT scan flop at SS, 20 ps of local
skew and 5% of on-chip variation on the data path (about 25 ps). That leaves
about 545 ps, and we design every stage for about 500 ps of logic so that
placement and wire delay have some room. A scan flop of the RVT flavour has
about 106 ps of clock-to-output, which would take another 36 ps from every
stage, so the flops are LVT. A 16 by 16 multiplier therefore takes two stages,
and a 17-to-1 select of 32-bit operands has a stage of its own.

The macros' clock-to-output is 218 ps in their typical view, 240 ps with the
10% derate, which is why the read data is registered beside the macro pins.

Latency
~~~~~~~

The actuator takes 9 cycles (see `Actuator`_) against the specification's 11.
The two spare cycles are kept for the placement: if the transport from the
west edge to the centre or from the centre to the east edge does not fit one
cycle, one more register stage can be added there.

Training count
~~~~~~~~~~~~~~

See `Training`_. For six lanes the count is 28,672 cycles by the table and
28,711 in the RTL, against 28,772.

Clock insertion and skew
~~~~~~~~~~~~~~~~~~~~~~~~

The specification asks for at most 380 ps of insertion from either clock port
at SS and 60 ps of core skew. With the root at the south edge behind a buffer,
clock gate, OR and test mux, about 170 to 200 ps are spent before the root, and
the farthest sink is about 410 um away, which gives 470 to 525 ps. The tree
root is therefore the mux output at the die centre, reached from the mid-south
ports by the two clock legs, which run as matched, hand-placed SLVT buffers on
M7 in a channel on the vertical centre line of the south row. The farthest sink
is then about 273 um from the root. The mux cells and the tree are SLVT when
the tree is built; the ECO stage later sets the join's cells, the leg gates
and two coarse gates to LVT for the core clock phases.

The tree builder spends skew on data paths unless it is bounded, so it gets a
bound of 20 ps. The 36 memory clock pins are taken off the net before the tree
is built, because the builder would otherwise give them a tree of their own
that is clocked well before the registers. Afterwards each memory gets a
BUFx12 beside its clock pin, hung on the parent net of a nearby leaf buffer,
so the memory is clocked one buffer below the same net as the registers
around it. Only leaves whose input arrives within 15 ps of the median are
used, because the builder balances some near registers with a shallow leaf
behind a long wire, and such a net is far too early for a memory. A memory
pin loads about as much as a full leaf, so the buffer has to drive like one.
The measured insertion and skew are in the integration notes.

Power and static drop
~~~~~~~~~~~~~~~~~~~~~

The specification allows 2.5% static drop per rail. Sign-off feeds the power
of the workload at TT from 0.70 V, so the bar is 17.5 mV, and we aim for 2%
so that the top keeps part of the budget. The grid was first sized for the
specification's 1.5 mW for each active 256x128 memory and 0.5 mW for each
smaller one, 42 mW for the 36 macros, plus about 60 mW of logic. The first
whole sign-off (run r5) found that each memory's Liberty power comes on top
of that figure, so the memories draw most of the workload's power, and the
gain tables at the foot of the middle band, which stand under an M7 band,
dropped furthest. The grid now has:

* M1 and M2 rails on every row;
* M5 straps 0.12 um wide at a 5.4 um pitch, and M6 straps 0.544 um wide at
  10.8 um, over the cells and the macros;
* M7 pairs in the stretches between the reserved bands, against each band
  edge, and a third pair in the middle of each wide stretch except the one
  over the clock channel;
* M8 straps 1.6 um wide at a 10.8 um pitch, 1.3 um from the M6 pairs, which
  carry the block's supply pins.

The grid script (``flow/pdn.tcl``) derives the drop of each level, and the
drop of the current layout is in the integration notes. When the tile is
placed in the radio top, the top's own drop adds to the tile's, so the top
must keep its share below the difference to its own limit.

Floorplan
---------

Utilization is standard cells, taps and macros over the core area, as
sign-off counts it. The macros take 35,814 um2. The outline is set from the
standard-cell area of the first placement at 62% starting utilization, with
the long edges north and south at 1.6 to 1. With six lanes the placement
holds 12,477 um2 of cells after its timing repair and 328 um2 of taps, so we
size the core for 12,800 um2 of cells and taps:
(12,800 + 35,814) / 0.62 = 78,410 um2. With a margin of 1.08 um the die is
356.400 by 223.020 um (79,484 um2, aspect 1.598), and the core is 354.240 by
220.860 um after rounding to whole sites and row pairs. The plan's first
estimate of 8,000 um2 of cells (336 by 210 um) was too small: below about
10,100 um2 the two rows of twelve macros no longer leave 14 um of row in
every channel.

* The 24 wide macros stand in a north row and a south row of 12, each 84 um
  tall, in mirrored pairs (MY beside R0), so that both pin edges of a pair face
  one shared vertical channel. The channels hold the read registers and the OR
  trees.
* The basis, beam observation, Gram and reference memories take the centre
  columns, next to the MAC array. The captures take the outer columns, four at
  each end of each row. The weight memories stand at the row ends.
* The middle band holds the MAC array at its centre, the sequencer and basis
  generator beside it, and the actuator as a west-to-east strip with the gain
  tables along it.
* The clock ports are at the middle of the south edge, and a channel on the
  vertical centre line of the south row carries the two clock legs to the mux
  at the centre of the die.
* M7 is vertical. A third of its tracks is reserved for the top's subarray
  sample bus as vertical routing blockages in bands over the macro columns,
  and no tile shape of any net is drawn there. Signals use M1 to M7.

Verification
------------

The reference model (``model/dpd_model.py``) is written from the interface
document and generates the vectors of the top-level testbench
(``tb/dpd_tile_tb.sv``). The testbench is self-checking and bit-exact against
the model. One of its runs is a sustained workload, a full 16-chain training
set with the actuator streaming, which measures the training count and the
latency and gives the activity for power.

Sign-off runs the testbench on the RTL and the netlists, with coverage and
mutants, and proves the netlists equal to the RTL. The targets that it does
not measure have checks of their own: the clock switch and the four-state
reset in netlist simulation, the scan shift through every chain of the final
netlist, the insertion and skew of the built tree, the SLVT share, and the
floorplan and flow conditions on the placed and routed layouts. Each of them
except the flow check is also run on a bad input that it must refuse.

The clock gates and memory enables save power without changing any output,
so the testbench, which sees only the ports, cannot tell whether they work.
A monitor (``tb/power_intent.sv``) runs beside the testbench in each of its
runs and counts the edges of the five gated clocks and the reads of every
memory outside the windows in which the rules above allow them, which it
follows from the APB transfers (training, clear, capture with the basis
generation after it, Gram readout, steering weight and gain table access)
and, for a gain table's active bank, from the samples in flight; any is a
miss (``make power-intent``). It must fail on the surviving mutants of
sign-off's draws that hold a gate open or read a memory in every cycle
(mutants 12 and 107, and 7, 13, 105 and 106 of other draws), which no
output shows, and on one planted fault for each other gate and memory
group.
