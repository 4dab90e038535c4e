r5: first whole sign-off
========================

This run judged the layout of r4 (commit b0dd767) with
``signoff run signoff/dpd_tile.toml --record``, in all three modes at SS, TT
and FF, with its own extraction, in 20 minutes. The pending list was empty
for it, so that every item that fails shows. It ended::

   SIGNOFF FAIL dpd_tile (not signed off): 26 passed; failed: ir, slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check of function, logic, layout and decks passed, among them the
bench on the RTL, coverage (100% of lines and branches), mutants (27 of 30
and 19 of 20), gate simulation of the synthesized and final netlists from
three random starts and all ones, equivalence and the RTL match, crossings,
structure, routing, DRC and LVS, power, and in timing the corners, clocks,
electrical, sdc, constrained and exceptions checks. The RTL match rests on
random cycles for 2,594 of 47,937 compare points (the actuator's multiplier
stages), and the DRC deck ran on 166 of the die's 828 windows. Power and drop
rest on the macros' figures from the specification, and all timing through
the macros rests on typical views, so both are estimates.

Two items failed::

   fail hold/shift/FF: -0.001184 ns (at least 0), scan_in[4] to u_actuator.x_i_0[13]$_DFF_P_/SI; 1 of 33107 endpoints miss
   fail drop/VDD: 4.1047 % (at most 2.5), 28.7 mV at u_actuator.g_gain[7].u_gain_mem.u_macro (321.649, 90.624)
   fail drop/VSS: 3.4764 % (at most 2.5), 24.3 mV at u_actuator.g_gain[0].u_gain_mem.u_macro (34.747, 90.24)

The hold miss is on the first flop of scan chain 4, fed straight from its
port in shift mode. Sign-off takes the port's budget from the register
nearest the mean clock arrival, 30 ps earlier than this flop's clock, and
the flow's ECO, which sees the same path at +12 ps with its own extraction,
adds nothing to it. Raising the ECO's hold margin to 20 ps (5,102 more
cells) and a second ECO pass at the fast corner alone both left it at
-2.7 ps, so neither was kept. It stands open.

The grid had been sized for 42 mW of macros and about 60 mW of logic. The
workload draws 215.6 mW, and 182.5 mW of it is in the memories, because each
macro's Liberty power (3.9 mW) comes on top of the figure of the
specification. The worst points are the gain tables at the foot of the
middle band, 6.3 mA each, which stand under an M7 band and reach the M8
pins over one M6 pair and a hop of 5 to 8 um to the nearest M7 pair. The
grid was strengthened afterwards (commit dc850b2): M5 at 5.4 um, M6 at its
widest, M8 every 10.8 um beside the M6 straps, a third M7 pair in each wide
stretch and a denser macro grid on the small memories. On a trial layout
that gave 1.57% on VDD and 1.63% on VSS.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack (worst over modes and corners)
     - +19.3 ps
   * - hold slack
     - -1.2 ps (one endpoint, shift at FF)
   * - power, workload at 714 ps
     - 215.6 mW
   * - static drop VDD / VSS
     - 4.10% / 3.48%
   * - synthesized cells
     - 75,390
   * - standard-cell area
     - 13,144 um2
   * - die
     - 79,484 um2
   * - wire length
     - 1.036 m
   * - training cycles / margin
     - 28,711 / 61
   * - latency
     - 9 cycles
