Interface of the beam predistortion tile
========================================

The tile has four interfaces: the transmit stream in from the west, the
predistorted stream out to the east, the observation captures from the south
and the APB4 register port on the north. This document gives what is seen at
those ports and in the registers, with the numbers that a testbench needs.
The block itself is described in the plan (`Plan of the beam predistortion
tile`).

Conventions
-----------

All samples are two's complement. A complex sample carries its real part as I
and its imaginary part as Q. ``sat16(v)`` clamps ``v`` to -32768..32767.
``>>`` is an arithmetic shift right (rounding towards minus infinity).
Cycles are counted on the rising edges of the core clock. In wideband mode the
core clock is ``clk_w`` and in narrowband mode it is ``clk_n``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk_w``
     - in
     - 1
     -
     - 1.40 GHz wideband clock
   * - ``clk_n``
     - in
     - 1
     -
     - 983.04 MHz narrowband clock, asynchronous to ``clk_w``
   * - ``pclk``
     - in
     - 1
     -
     - 100 MHz APB clock, asynchronous
   * - ``scan_clk``
     - in
     - 1
     -
     - 100 MHz scan shift clock
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``tx_i``, ``tx_q``
     - in
     - 16 each
     - core
     - transmit sample
   * - ``tx_valid``
     - in
     - 1
     - core
     - the transmit sample is valid in this cycle
   * - ``pd_i``, ``pd_q``
     - out
     - 16 each
     - core
     - predistorted sample
   * - ``pd_valid``
     - out
     - 1
     - core
     - the predistorted sample is valid in this cycle
   * - ``obs_i``, ``obs_q``
     - in
     - 14 each
     - core
     - observation sample from the PA coupler
   * - ``obs_chain``
     - in
     - 4
     - core
     - chain whose coupler feeds ``obs_i`` and ``obs_q``
   * - ``obs_valid``
     - in
     - 1
     - core
     - the observation sample is valid in this cycle
   * - ``obs_frame``
     - in
     - 1
     - core
     - frame trigger, high for one cycle at a frame start
   * - ``apb_psel`` .. ``apb_pprot``
     - in
     -
     - ``pclk``
     - APB4 request: ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
       ``apb_paddr[15:0]``, ``apb_pwdata[31:0]``, ``apb_pstrb[3:0]``,
       ``apb_pprot[2:0]``
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - 32, 1, 1
     - ``pclk``
     - APB4 response
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - scan shift enable, also the test enable of the training clock gates
   * - ``scan_in``
     - in
     - 8
     - ``scan_clk``
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - ``scan_clk``
     - scan chain outputs
   * - ``test_mode``
     - in
     - 1
     - static
     - selects ``scan_clk`` as the core and APB clock

``tx_*`` and ``pd_*`` samples are sampled and launched on the core clock.
``obs_*`` inputs are sampled on the core clock. A transmit sample is taken in
every cycle in which ``tx_valid`` is high. ``apb_pprot`` is ignored.

Clocks and modes
----------------

Both ``clk_w`` and ``clk_n`` must run whenever ``rst_n`` is released and
during the last 16 ``clk_n`` cycles of every reset. ``rst_n`` must be held low
for at least 16 ``clk_n`` cycles, and with ``test_mode`` set for at least 6
``scan_clk`` cycles as well, because the core clock then comes from
``scan_clk`` and its leg opens only after three of its edges. With
``test_mode`` low, ``scan_clk`` must either run or be held low, and
``scan_en`` must be low. While ``scan_en`` is high, the training clock gates
pass every core clock edge, whether or not their units work.

``test_mode`` is static while the tile works: it changes only while both
``rst_n`` and ``presetn`` are low. It may change then with ``pclk`` and
``scan_clk`` running, and the APB clock passes from one to the other
without a phase shorter than half a period of the faster one. Two rules
apply to ``scan_clk`` around a change, because the scan legs of both clock
muxes are not closed by a handshake:

* ``test_mode`` falls only in a low phase of ``scan_clk``, and that low
  phase must last for at least two more ``clk_w`` cycles (1.43 ns). The
  ``clk_w`` leg of the core clock reopens within that time without waiting
  for the scan leg to close.
* After ``test_mode`` rises, ``scan_clk`` must not rise for at least one
  ``pclk`` cycle (10 ns), unless it has run for at least three cycles with
  ``test_mode`` low since power-up or since ``test_mode`` last fell. The
  scan legs' enable flops have no reset and keep their values while
  ``scan_clk`` is stopped, so both scan legs can open at its first rising
  edge, whereas the ``pclk`` leg closes only after its current high phase
  and the ``clk_w`` or ``clk_n`` leg only after one more pulse (the core
  clock alone needs two cycles of that clock, 1.43 ns on ``clk_w`` and
  2.03 ns on ``clk_n``).

The rate is selected by ``CTRL.rate``. A rate change takes effect only while
the stream is muted (see ``CTRL``). After the write, the core clock stops
after the current cycle of the old clock and restarts on the new one. The
switch is done within eight ``clk_n`` cycles. Every high and low phase of the
core clock is at least 357 ps. No transmit or observation sample is taken
while the clock is stopped, so the radio holds both streams idle
(``tx_valid`` and ``obs_valid`` low) from the mute until the switch is done.
A reset of the core domain returns the core clock to ``clk_w`` in the same
way, whatever the rate was. A reset taken while the core already runs on
``clk_w`` leaves the core clock running without a gap.

Resets
------

Each domain has its own reset, and a reset of one domain alone leaves the
other working.

.. list-table::
   :header-rows: 1

   * - reset
     - what it resets
     - what it leaves
   * - ``rst_n`` low
     - every core register, the actuator and training pipelines, the
       captures, the clock mux select (back to ``clk_w``) and the core half
       of the APB crossing. From the edge given below, ``pd_valid`` is
       low and transmit and observation samples are ignored.
     - every memory: gain tables, steering weights, captures, basis and both
       Gram banks keep their contents. The APB slave goes on answering its
       own registers.
   * - ``presetn`` low
     - the APB slave and its half of the crossing. ``apb_pready`` is low, so
       no transfer is accepted.
     - the whole core, including a core access that is under way, which
       finishes on its own.

``rst_n`` asserts and releases through a two-stage synchronizer on the
core clock. The core registers take the reset at the third rising edge of
the core clock after ``rst_n`` falls, or at the fourth where the fall comes
too close to the first, and from that edge ``pd_valid`` is low and transmit
and observation samples are ignored. ``presetn`` asserts asynchronously and
releases through a two-stage synchronizer. The first transmit sample taken after ``rst_n`` rises is the one
sampled at the third rising edge of the core clock after the rise. The
first APB transfer accepted after ``presetn`` rises completes no earlier than
the fourth rising edge of ``pclk`` after the rise; a transfer started earlier
is held with ``apb_pready`` low until the third edge, and a held core transfer
counts its 64 ``pclk`` cycles from there. At power-up the APB outputs are
defined from the fourth rising edge of ``pclk`` with ``presetn`` low, so
``presetn`` is held low for at least four ``pclk`` cycles.

After ``rst_n`` is released, all core registers have their reset values, the
active gain bank of every table is bank 0, and ``pd_*`` follows ``tx_*`` in
bypass.

Transmit path
-------------

Timing
~~~~~~

A transmit sample taken at core cycle ``t`` appears on ``pd_i``, ``pd_q``
with ``pd_valid`` high in cycle ``t + 9``, that is, it is launched by the
ninth rising edge after the one that sampled it. The latency is the same in
bypass, predistortion and mute, and in both rate modes. In a cycle with no
output sample ``pd_valid`` is low and ``pd_i``, ``pd_q`` are zero.

Predistortion
~~~~~~~~~~~~~

Number the valid transmit samples ``x[n]`` from the reset. For every sample
and every table ``m`` (0 to 3):

* ``e[n] = x_i[n]^2 + x_q[n]^2``, unsigned, 32 bits.
* The table index ``k[n]`` is 63 if bit 30 or bit 31 of ``e[n]`` is set, and
  bits 29 to 24 of ``e[n]`` otherwise.
* ``G_m = (g_i, g_q)`` is entry ``k[n]`` of table ``m`` in the bank that is
  active for table ``m`` at sample ``n``. Gains are two's complement with 12
  fractional bits, so 4096 is a gain of 1.
* ``z_m[n] = (x_i g_i - x_q g_q, x_i g_q + x_q g_i)``.

The output is

* ``s[n] = z_0[n] + z_1[n-1] + z_2[n-2] + z_3[n-3]``, with ``z_m[j] = 0`` for
  ``j < 0`` (the first samples after a core reset), each part on 33 bits,
* ``pd[n] = sat16((s[n] + 2048) >> 12)`` for I and for Q.

The delays count valid samples, so a gap in ``tx_valid`` does not enter the
sum. In bypass ``pd[n] = x[n]``, and with ``CTRL.mute`` set ``pd[n] = 0``,
whatever ``CTRL.bypass`` is; ``pd_valid`` follows ``tx_valid`` in both. The ``z`` history runs in every
case, so leaving bypass in mid-stream gives the sum above at once.

A change of ``CTRL.bypass`` or ``CTRL.mute`` is applied to the output stage.
Outputs that leave during the ten cycles after the core register write may
show the old or the new setting; the order is free.

Gain bank swap
~~~~~~~~~~~~~~

Each of the four tables has two banks in two memories. One bank of each table
is active (read by the actuator) and the other is the staging bank (written
and read over APB). A write of 1 to ``SWAP.arm`` makes a swap pending. The
swap is taken by the first ``obs_frame`` that is sampled while it is pending.
The boundary sample ``b`` is the first valid transmit sample taken in that
``obs_frame`` cycle or later. Table 3 reads its other bank from sample ``b``,
table 2 from ``b + 1``, table 1 from ``b + 2`` and table 0 from ``b + 3``.
Every output therefore uses only old or only new tables: outputs up to
``pd[b+2]`` use the old banks, and from ``pd[b+3]`` on the new ones. The
pending flag clears when table 3 switches. A frame before the boundary sample
of a swap that has been taken takes nothing more. Each swap switches its
tables on its own schedule, also while those of the previous swap still
switch. Table ``m`` has its own active bank flag, which flips when that table
switches.

A gain table write goes to the staging bank of that table at the cycle in
which the core performs the write, which is the bank that the table does not
read. A write to table 0 in the three samples after the boundary therefore
still lands in the old staging bank, which table 0 is about to read. The
processor writes its tables before it arms the swap, or after ``SWAP.pending``
has cleared and four more valid samples have passed.

Observation and training
------------------------

Captures
~~~~~~~~

The transmit reference and the chain observations are captured from
frames. The processor arms them in ``CAPTURE`` and the radio repeats the
training frame for every capture.

* **Reference.** If ``CAPTURE.ref`` is armed and basis generation is idle,
  the first ``obs_frame`` that is sampled starts the reference capture. It
  takes 1,024 consecutive valid transmit samples from the boundary sample
  ``b`` (defined as for the swap): ``ref[k]`` is the actuator output
  ``pd[b+k]`` when ``CTRL.ref_src`` is 0, and the input ``x[b+k]`` when it is
  1. Its armed bit clears when it starts.
* **Observation.** If no observation capture is active and the chain that
  ``obs_chain`` gives in the ``obs_frame`` cycle is armed, that frame starts
  its capture. Valid observation samples are counted from the ``obs_frame``
  cycle (a valid sample in that cycle is number 0). Samples
  ``LOOP_DELAY`` to ``LOOP_DELAY + 1023`` are written to that chain's
  capture memory as ``cap_c[k]``, sign-extended to 16 bits. ``LOOP_DELAY``
  is read in the ``obs_frame`` cycle that starts the capture. ``obs_chain`` is
  read only in the ``obs_frame`` cycle. The chain's armed bit clears when the
  capture starts.

One ``obs_frame`` may start the reference and one observation capture
together. An ``obs_frame`` that arrives while a capture of the same kind is
active is ignored by it. Frames are at least 32 cycles apart. An arm or a
swap written within 16 cycles of an ``obs_frame`` may or may not be taken by
that frame; the order is free.

Basis generation
~~~~~~~~~~~~~~~~

When the reference capture completes, the basis generator computes four
orders of the reference and writes them to the four basis memories. It takes
less than 1,300 cycles, and ``STATUS.basis_busy`` is high meanwhile. For
each ``k``:

* ``b_0[k] = ref[k]``
* ``p[k] = (ref_i[k]^2 + ref_q[k]^2) >> 15``, unsigned, 17 bits
* ``b_{o+1}[k] = sat16((b_o[k] * p[k]) >> 15)`` for I and for Q, for
  ``o`` = 0, 1, 2

so ``b_o`` stands for order ``2o + 1``.

A core reset stops basis generation at once. Every basis word then holds
either its complete new value or its old contents, so a generation that is
cut off on the same reference as the one before leaves the basis unchanged.

Training
~~~~~~~~

A write of 1 to ``TRAIN.start`` starts a training set. It first forms the
beam observation from the captures and the steering weights of the beam in
``BEAM``. ``BEAM`` is read when the set starts, so a write during a set
applies to the next one.

* ``w_c`` is the weight of chain ``c`` for that beam, two's complement
  with 15 fractional bits,
* ``y[k] = sat16((sum over c of w_c * cap_c[k]) >> 15)`` for I and for Q,
  where the complex sum is exact.

It then forms the 16 basis terms ``phi_n[k] = b_o[k - t]`` for term
``n = 4o + t`` (order ``o`` and tap ``t``, both 0 to 3), with
``phi_n[k] = 0`` for ``k < t``, and accumulates over ``k`` = 0 to 1023:

* the Gram entries ``R[i][j] = sum of conj(phi_i[k]) * phi_j[k]`` for
  ``0 <= i <= j <= 15`` (136 entries),
* the correlation entries ``r[i] = sum of conj(phi_i[k]) * y[k]`` (16
  entries).

Each result is added, modulo 2^48 for I and for Q, to its word in the active
Gram bank, so successive training sets accumulate until the bank is cleared.
A training set takes at most ``168 * 1024 / MAC_LANES + 100`` cycles, from
the cycle that accepts the start to the cycle after the last Gram write;
``TRAIN_CYCLES`` gives the count of the last set. The count does not depend
on the data: it is 28,711 at six lanes, 43,039 at four, 57,371 at three and
86,039 at two. A core reset ends a training set at once. Results that were
added before the reset stay in the Gram bank, and nothing of the set is added
after it, also not when the next set starts.

A write of 1 to ``TRAIN.clear`` writes zero to all 256 words of the active
Gram bank. It takes at most 300 cycles.

Refused requests
~~~~~~~~~~~~~~~~

Some writes would break a capture or a training set that is under way. Those
writes have no effect, and they set ``STATUS.refused``. The APB transfer
itself completes normally, without ``apb_pslverr``. A write that strobes no
byte of the register's fields writes nothing and is never refused.

.. list-table::
   :header-rows: 1

   * - request
     - refused while
   * - ``TRAIN.start``
     - training or a clear is busy, the reference or any chain is armed, a
       capture is active, or basis generation is busy
   * - ``TRAIN.clear``
     - training or a clear is busy
   * - ``TRAIN`` with both bits set
     - always
   * - a ``CAPTURE`` write
     - training is busy
   * - a ``GRAM_BANK`` write
     - training or a clear is busy
   * - a change of ``CTRL.rate``
     - ``CTRL.mute`` was 0 before the write (the other bits of the write
       still apply)
   * - a steering weight read or write
     - training is busy (a read returns 0)

Registers
---------

APB transfers
~~~~~~~~~~~~~

The port is APB4 with 16 address bits; ``apb_paddr[1:0]`` is ignored.
Registers are written byte by byte as ``apb_pstrb`` gives, so a field is
written only when the byte that holds its bits is strobed (``STATUS.refused``
is cleared through byte 3). A memory window takes whole words only: a write to
a window with any ``apb_pstrb`` bit low is ignored and ends with
``apb_pslverr``. An address that names no register or memory reads 0 and
ignores writes. The APB domain answers it without wait states, also while the
core is in reset.

``apb_prdata`` is zero in every ``pclk`` cycle but the last cycle of a read,
the one in which ``apb_psel``, ``apb_penable`` and ``apb_pready`` are high and
``apb_pwrite`` is low: it is zero while the slave is idle, while a transfer
waits, and at the end of a write. There is one exception: the slave's flops
take ``presetn`` at the first ``pclk`` edge after it falls (the APB domain's
resets are synchronous, from its reset synchronizer), so a read that
``presetn`` cuts off may still complete at that edge, and its data and
``apb_pready`` then stand for one cycle, whatever the bus does meanwhile. From
the next edge until the reset is released, ``apb_prdata`` is zero. A bus that
joins the read data of its slaves by OR needs no gating for this one, but
where ``presetn`` of the tile alone falls during another slave's read, that
read can take the tile's data in this one cycle.

``ID`` and ``BUS_STATUS`` belong to the APB domain and complete without wait
states. All other registers and the memory windows belong to the core; a
transfer to them is passed to the core domain, and ``apb_pready`` is low until
the core has acknowledged it. A core transfer ends with ``apb_pslverr`` and
read data 0 in these cases:

* the APB slave sees the core in reset when the transfer starts, or while it
  waits. After a core reset it does so until the core half of the crossing
  has rejoined, at most eight ``pclk`` cycles after ``rst_n`` rises;
* the core gives no acknowledge within 64 ``pclk`` cycles of the start of
  the access phase (a stopped core clock). ``apb_pready`` rises with
  ``apb_pslverr`` in the 65th cycle of the access phase, and
  ``BUS_STATUS.timeout`` is set.

A write that timed out may still take effect in the core. A write that ends
with ``apb_pslverr`` because the core went into reset while it waited may have
taken effect before the reset, but it is never performed after it, so a core
register reads its reset value once the core has left reset. After a timeout or
an error in reset the slave starts no new core request until the old
handshake has returned to idle, and it discards the old acknowledge. A core
transfer that arrives meanwhile waits with ``apb_pready`` low (and times out
in turn after 64 ``pclk`` cycles). The acknowledge of an abandoned request
never completes a later transfer.

Two core transfers never overlap, so their order is the order of the APB
transfers. Requests of the core side (captures, training, the swap) and APB
accesses to different resources proceed independently. Where they meet on a
resource, the outcome is given with the register.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - domain
   * - 0x0000
     - ``ID``
     - RO
     - APB
   * - 0x0004
     - ``BUS_STATUS``
     - RO, W1C
     - APB
   * - 0x0100
     - ``CTRL``
     - RW
     - core
   * - 0x0104
     - ``STATUS``
     - RO, W1C
     - core
   * - 0x0108
     - ``CAPTURE``
     - RW
     - core
   * - 0x010C
     - ``LOOP_DELAY``
     - RW
     - core
   * - 0x0110
     - ``BEAM``
     - RW
     - core
   * - 0x0114
     - ``TRAIN``
     - WO, reads 0
     - core
   * - 0x0118
     - ``GRAM_BANK``
     - RW
     - core
   * - 0x011C
     - ``SWAP``
     - RW
     - core
   * - 0x0120
     - ``TRAIN_CYCLES``
     - RO
     - core
   * - 0x0124
     - ``PARAMS``
     - RO
     - core
   * - 0x1000 - 0x13FC
     - gain tables
     - RW
     - core
   * - 0x2000 - 0x2FFC
     - steering weights
     - RW
     - core
   * - 0x4000 - 0x4FFC
     - Gram readout
     - RO
     - core

Register fields
~~~~~~~~~~~~~~~

Fields not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - register
     - bits
     - field
     - reset
     - meaning
   * - ``ID``
     - 31:0
     -
     - 0x44505401
     - identifies the tile
   * - ``BUS_STATUS``
     - 0
     - ``core_reset``
     - 
     - the core domain is in reset, or has left it and its half of the
       crossing has not yet rejoined, as seen through synchronizers
   * -
     - 1
     - ``timeout``
     - 0
     - a core transfer timed out; write 1 to clear
   * -
     - 2
     - ``waiting``
     - 0
     - a handshake that was abandoned or cut by a reset has not yet returned
       to idle
   * - ``CTRL``
     - 0
     - ``rate``
     - 0
     - 0 wideband (``clk_w``), 1 narrowband (``clk_n``)
   * -
     - 1
     - ``mute``
     - 0
     - output samples are zero
   * -
     - 2
     - ``bypass``
     - 1
     - output samples equal the input
   * -
     - 3
     - ``ref_src``
     - 0
     - reference from the actuator output (0) or its input (1); changes
       only while no reference capture is armed or under way
   * - ``STATUS``
     - 0
     - ``rate``
     - 0
     - copy of ``CTRL.rate``
   * -
     - 1
     - ``ref_active``
     - 0
     - the reference capture is under way, from the ``obs_frame`` that
       starts it
   * -
     - 2
     - ``obs_active``
     - 0
     - an observation capture is under way, loop delay included
   * -
     - 3
     - ``basis_busy``
     - 0
     - basis generation is under way
   * -
     - 4
     - ``train_busy``
     - 0
     - a training set is under way
   * -
     - 5
     - ``clear_busy``
     - 0
     - a Gram clear is under way
   * -
     - 6
     - ``swap_pending``
     - 0
     - copy of ``SWAP.pending``
   * -
     - 11:8
     - ``obs_chain``
     - 0
     - the chain of the active or last observation capture
   * -
     - 31
     - ``refused``
     - 0
     - a request was refused; write 1 to clear
   * - ``CAPTURE``
     - 15:0
     - ``chains``
     - 0
     - armed chains; a write replaces the mask in the bytes that it
       strobes, and leaves the other byte as it is
   * -
     - 16
     - ``ref``
     - 0
     - the reference capture is armed
   * - ``LOOP_DELAY``
     - 11:0
     - ``delay``
     - 0
     - valid observation samples skipped after ``obs_frame``
   * - ``BEAM``
     - 5:0
     - ``beam``
     - 0
     - steering weight set used by training
   * - ``TRAIN``
     - 0
     - ``start``
     -
     - write 1 to start a training set
   * -
     - 1
     - ``clear``
     -
     - write 1 to clear the active Gram bank
   * - ``GRAM_BANK``
     - 0
     - ``active``
     - 0
     - the bank that training adds into; APB reads the other one
   * - ``SWAP``
     - 0
     - ``arm``, ``pending``
     - 0
     - write 1 to arm a gain bank swap; reads 1 while it is pending
   * -
     - 7:4
     - ``active``
     - 0
     - active bank of tables 0 to 3 (bit 4 is table 0)
   * - ``TRAIN_CYCLES``
     - 31:0
     - ``cycles``
     - 0
     - core cycles of the last training set
   * - ``PARAMS``
     - 3:0
     - ``lanes``
     -
     - ``MAC_LANES``
   * -
     - 7:4
     - ``combining``
     -
     - lanes used in combining: 4, or 2 below four lanes

Memory windows
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - window
     - address of one word
     - data
   * - gain tables
     - ``0x1000 + 0x100 * table + 4 * entry`` (entry 0 to 63)
     - ``[13:0]`` gain I and ``[29:16]`` gain Q of the staging bank; a read
       returns the staging bank, with bits 15:14 and 31:30 zero
   * - steering weights
     - ``0x2000 + 0x40 * beam + 4 * chain``
     - ``[15:0]`` weight I and ``[31:16]`` weight Q
   * - Gram readout
     - ``0x4000 + 0x10 * word + 4 * slice``
     - the bank that ``GRAM_BANK.active`` does not name. Slice 0 is bits
       31:0 of the real part, slice 1 bits 47:32 of it sign-extended, slice 2
       bits 31:0 of the imaginary part and slice 3 bits 47:32 of it
       sign-extended. A whole-word write is ignored and completes without
       ``apb_pslverr``.

Gram word ``16i - i(i-1)/2 + (j - i)`` holds ``R[i][j]`` (words 0 to 135),
and word ``136 + i`` holds ``r[i]``. Words 152 to 255 are written only by a
clear.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - APB read of the Gram bank that training is writing
     - cannot happen: APB reads the other bank, and a bank change is refused
       while training is busy
   * - gain table write across a bank swap
     - lands in the staging bank of that table at the cycle the core
       performs it (see `Gain bank swap`_)
   * - ``obs_frame`` during a capture
     - ignored by the active capture; it can start the other kind of capture
       and take a pending swap
   * - ``obs_frame`` during training
     - no capture can be armed, so it only takes a pending swap
   * - rate select written without mute
     - refused, the rate is unchanged
   * - core transfer while the core is in reset
     - ends at once with ``apb_pslverr``
   * - any transfer while the APB domain is in reset
     - not accepted (``apb_pready`` low)
   * - core transfer with the core clock stopped
     - ends with ``apb_pslverr`` after 64 ``pclk`` cycles
   * - acknowledge arriving after a timeout
     - discarded; the next core request waits for the idle handshake
   * - first transfer after ``presetn`` rises
     - held until the APB reset has released, then completes normally
   * - first transfer after ``rst_n`` rises
     - ends with ``apb_pslverr`` while the slave still sees the core in
       reset, and completes normally from then on
   * - steering weight access during training
     - refused
   * - register write and a capture or training event in the same cycle
     - the event is taken first; for example a ``CAPTURE`` write in the cycle
       in which a capture starts replaces the mask after that chain's bit
       has cleared
