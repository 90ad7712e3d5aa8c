Run p07: placement of the twelve-lane design
============================================

The design at ``RX_LANES`` = 12 was built from an empty ``build/`` with
``make place``, on the designed floorplan, and reached a legal detailed
placement in about 1.5 minutes. A second build from scratch gave the same
figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - synthesized cells, registers
     - 61,904, 13,921
   * - die, core (um)
     - 200.93 x 125.55, 196.61 x 121.23
   * - utilization at the floorplan, after placement
     - 54.1%, 56.0%
   * - placed cells (taps aside), standard-cell area
     - 67,235, 11,102 um2
   * - scan chains
     - 16 of 869 or 870 flops, 7 lockup latches
   * - worst setup slack, TNS
     - +49.8 ps, 0
   * - worst hold slack
     - +16.9 ps

Timing is the project's own report of the placed database at SS, in func
mode, with ideal clocks, 5% derates (10% on the SRAM) and 28 ps and 8 ps of
uncertainty. Before the setup repair that follows detailed placement the
worst slack was -0.2 ps at one end, by the repair's own count.

The worst paths are logic, not wire:

.. code-block:: text

    slack ps levels  cell ps  wire ps  start -> end
        49.8     14    811.4      3.1  g_tx[6].u_lane.buffer_rd[1] -> g_tx[6].u_lane.s3_word[30]
        51.0     13    816.3      4.6  g_rx[3].u_lane.crc_high -> g_rx[3].u_lane.crc_fail
        51.6     14    808.3      2.9  g_tx[2].u_lane.s3_word[21] -> g_tx[2].u_lane.ready_ones[0][4]
        53.4     14    806.7      2.0  u_unstripe.rx_next[2][8] -> u_unstripe.credits[4][3]

The SRAM read into the crossbar register has 425 ps of slack, the macros'
address and data inputs 207 ps, ``tx_word`` 85 ps and ``tx_req`` 157 ps.

``signoff run --early`` on the placed DEF, with func and shift as modes,
passed lock, placement (taps), sdc, constrained and exceptions, for a verdict
of SIGNOFF PARTIAL. The floorplan check passed.

Not checked: clock latency, skew and hold with a built tree, the fast corner,
routing and IR drop. The scan chains were not simulated.
