Trial synthesis and the receive lane count
==========================================

The whole RTL at commit ``bb02475`` was synthesized flat at ``RX_LANES`` = 16
against the ASAP7 RVT SS libraries with the 931 ps constraint, to set the
receive lane count from the cell count.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Plan
   * - receive lane (each of 16)
     - 1,697
     - 1,500
   * - transmit lane (each of 8)
     - about 3,790
     - 2,800
   * - deskew (without macros)
     - 7,113
     - 5,500
   * - crossbar
     - 1,831
     - 2,000
   * - read pointer
     - 1,513
     - 1,000
   * - slot decision
     - 373
     -
   * - register port
     - 908
     - 2,000
   * - whole block, flat
     - 71,289 (15,667 registers, 11,812 um2)
     - about 56,000

The unit split comes from a run with the hierarchy kept (69,338 in total).
Removing four receive lanes takes about 6,800 cells, so twelve lanes come to
about 64,500. Twelve is the value from 12 to 16 nearest the planned 50,000,
and ``RX_LANES`` was set to 12. The block is still about 29% above the
planned size at that setting. The plan's estimate is corrected rather than
the design.

Where the cells go beyond the plan:

* The control-flag banks of the deskew unit take about 4,500 cells, because
  every one of the 1,024 flag bits needs a flop, the inverter behind ASAP7's
  inverted-output flop, a write enable and a share of a 128:1 read mux.
* The transmit lane stores ten words (queue, payload buffer, ready buffer)
  and the port word, and ASAP7's flops have no enable, so about 840 cells per
  lane are enable muxes.
* The row-latency monitor in the read pointer takes about 360 cells.

The estimate of the layout missed the 931 ps clock by 109 ps, on the
``tx_word`` output path, which is the port register's clock-to-output
against the 326 ps output budget. Its fix belongs to the clock schedule,
not the logic.

Not checked in this run: timing after placement, and the count at
``RX_LANES`` = 12, which the first flow run records.
