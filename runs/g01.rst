Run g01: kufstein_gbx16 trial synthesis, outline and first placement
=====================================================================

kufstein_gbx16 is release 1.3's RTL at ``RX_LANES`` = 16 under its own top
(commit ``9c68974``). It was synthesized with release 1.2's cell set
(fractional-drive cells free), the outline was derived from that netlist by
release 1.0's rule, and the design was placed with release 1.2's settings
and a hold margin of 10 ps (``flow/config_gbx16.mk``).

Synthesis
---------

The flat synthesis (``make synth RELEASE=2.0``) gave 70,981 cells, 16,794
registers and 12,213 um2 at SS (43 s of CPU). The plan expected about 68,000
cells with this cell set and about 15,700 flops, scaled from the first RTL's
sixteen-lane trial (run r01, 15,667 registers). The RTL has changed since
that trial (the revisions at the twelve-lane RTL freeze and releases 1.1 and
1.3), and the 1,127 further registers were not traced to their units.

The cells by unit come from a second synthesis with every module kept
(``tools/synth_units.tcl``, 73,662 cells in all, since no logic crosses a
module border there). The sixteen-lane trial of the first RTL (run r01) is
given beside it.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Area um2
     - Run r01
   * - receive lane (each of 16)
     - 1,775
     - 235.4
     - 1,697
   * - transmit lane (each of 8)
     - 4,077 to 4,103
     - 610
     - about 3,790
   * - deskew (without macros)
     - 7,425
     - 905.4
     - 7,113
   * - crossbar
     - 1,831
     - 228.0
     - 1,831
   * - read pointer
     - 1,714
     - 174.3
     - 1,513
   * - slot decision
     - 368
     - 35.0
     - 373
   * - register port
     - 1,047
     - 120.1
     - 908
   * - top, synchronizers, clock muxes and gates
     - 97
     - 10.2
     -
   * - whole block, units kept
     - 73,662
     - 12,332.4
     - 69,338
   * - whole block, flat
     - 70,981
     - 12,213.1
     - 71,289

The receive lanes take 28,400 cells and the transmit lanes 32,742, 83% of
the block between them. The register port grows by the four lanes' error
counters and the lock-loss bits, and the read pointer by the wider lane
masks and release 1.3's 7-bit compare.

Outline
-------

``make outline RELEASE=2.0`` on the flat netlist, every flop at its scan
twin's area and the eight SRAMs added at 54% of the core, with the die at
1.6:1:

::

  cells 70981, scan flops 16788, standard-cell area 11235.5 um2, macro area 2247.2 um2
  core 201.042 x 124.200 um, die 205.362 x 128.520 um, aspect 1.598, utilization 0.5400

The plan expected about 196 x 122 um from its cell estimate. The outline is
within 0.3% of release 1.0's (205.956 x 128.520 um), because release 1.2's
fractional-drive cells take back about what four more lanes add. The 1,088
receive pins stand 0.185 um apart on the south edge, one in 3.9 M5 tracks.

Placement
---------

``make place RELEASE=2.0`` (scan flops swapped in at the floorplan, chains
stitched after global placement, placement repair), 14,125 um2 of cells
after repair, 57% of the core. Timing at SS in func mode, with scan flops,
clock gates, 5% OCV and 28 ps of setup uncertainty, by ideal clocks and
placement parasitics:

::

  corner SS, mode func, parasitics placement
  tns max 0.00
  wns max 0.00
  worst slack max 59.04
  worst slack min 21.61

Every end meets setup, the worst by 59.0 ps (6% of the period in hand)
inside transmit lane 1, from the scrambler stage to the ready-ones count.
The read pointer loop, the risk at sixteen lanes, is not among the twenty
worst ends. Its worst end, a credit counter, met setup by 74.9 ps.
Slacks that set the skew schedule (``flow/skew_schedule_gbx16.tcl``):

.. list-table::
   :header-rows: 1

   * - Path
     - Worst setup slack at SS
   * - SRAM read into the crossbar register
     - 384.2 ps
   * - any input of the crossbar register
     - 198.4 ps
   * - logic into the SRAM inputs
     - 207.4 ps
   * - ``tx_word`` output budget
     - 106.5 ps
   * - ``tx_req`` input budget
     - 144.7 ps
   * - ``rx_word`` and ``rx_valid`` input budget
     - 336.0 ps

No RTL change was needed for timing, so the RTL was frozen as it was
synthesized (``runs/rtl_freeze_gbx16.rst``).
