Kufstein-GBX integration notes
==============================

``kufstein_gbx`` is a flat ASAP7 block of 200.93 × 125.55 um (run p07) that
sits between the receive PHYs on its south edge and the transmit PHYs on its
north edge. It runs on ``core_clk``, with its register port on ``reg_clk``.
These notes give what chip integration needs to place, clock, power and test
it. The function is in :doc:`spec`, and the ports, their protocols and the
register map are in :doc:`interface`.

Deliverables
------------

The build writes below ``build/``, and ``SIGNOFF_MODE`` (``func`` or
``shift``) selects the constraints' mode. The layout flow's stage
databases stand in ``build/kufstein_gbx/orfs/results/asap7/kufstein_gbx/base/``,
and stages exchange the design as DEF.

.. list-table::
   :header-rows: 1

   * - Item
     - ``make`` target
     - Location
     - State
   * - gate-level netlist after synthesis
     - ``synth``
     - ``build/kufstein_gbx/synth/kufstein_gbx.v``
     - available
   * - floorplan
     - ``floorplan``
     - ``build/kufstein_gbx/floorplan.def``
     - available
   * - placed design and its timing
     - ``place``
     - ``build/kufstein_gbx/placed.def``,
       ``build/kufstein_gbx/place_timing.rpt``
     - available
   * - floorplan and scan check of the placed design
     - ``check``
     - printed
     - available
   * - early sign-off of the placed design
     - ``early``
     - ``build/signoff/kufstein_gbx/``
     - available
   * - layout picture
     - ``image``
     - ``doc/images/placed.png``
     - available
   * - constraints for both modes
     -
     - ``constraints/kufstein_gbx.sdc``
     - available
   * - clock tree with the skew schedule
     - ``cts``
     -
     - planned
   * - routed design, SPEF and the achieved clock arrivals
     - ``route``
     -
     - planned
   * - GDS
     - ``gds``
     -
     - planned
   * - LEF, Liberty for each corner, final netlist and SDC
     - ``views``
     -
     - planned
   * - full sign-off from a clean checkout
     - ``signoff``
     -
     - planned

The skew schedule (``flow/skew_schedule.tcl``, with the reason for each
offset) is in the repository. Its achieved arrivals and the hold-buffer area
will be delivered with the routed design.

Pins
----

North and south pins are on M5 and west pins on M4, on the die edge, spread
evenly between 2 um margins and snapped to the 0.048 um track grid. Lanes
stand in lane order from the west end, each lane's word bits from bit 0 up,
followed by its valid or request.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pin k from the west or south end
     - Pins
     - Spacing
   * - south
     - lane l = k div 68 and b = k mod 68, ``rx_word[67l+b]`` for b < 67
       and ``rx_valid[l]`` for b = 67
     - 816
     - 0.241 um
   * - north, k < 272
     - lane j = k div 68 and b = k mod 68, ``tx_word[67j+b]`` for b < 67
       and ``tx_req[j]`` for b = 67
     - 272
     - 0.361 um
   * - north, k = 272 and 273
     - ``core_clk``, then ``core_rst_n``
     - 2
     - 0.361 um
   * - north, k > 273
     - as above with k - 2, for lanes 4 to 7
     - 272
     - 0.361 um
   * - west
     - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_we``, ``reg_addr``,
       ``reg_wdata``, ``reg_ack``, ``reg_rdata``, ``scan_clk``,
       ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``, each bus
       from bit 0
     - 116
     - 1.048 um

A receive lane takes 16.4 um of the south edge and a transmit lane 24.5 um of
the north edge. The block's timing assumes that each input is driven like a
BUFx4_ASAP7_75t_R and that each output sees 10 fF.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Pin
   * - ``core_clk``
     - 931 ps (1074.2 MHz)
     - transmit PLL, 25.78125 Gb/s divided by 24
     - north edge, middle
   * - ``reg_clk``
     - 10 ns, asynchronous to ``core_clk``
     - management controller
     - west edge
   * - ``scan_clk``
     - 10 ns, shift mode only
     - chip test controller
     - west edge

Both PHY interfaces run on ``core_clk``. The block is timed with 28 ps of
setup and 8 ps of hold uncertainty on each clock.

PHY clock arrival
~~~~~~~~~~~~~~~~~

The PHY interface budgets are counted from the mean ``core_clk`` arrival at
the block's port registers, at each corner. The PHYs' registers must be
clocked in step with that arrival. The budgets split the cycle exactly
(420 + 511 and 605 + 326 both make 931 ps), so they leave no tolerance on the
block's side. Any difference Δ, the PHY register's clock arrival less the
block's mean arrival at the same corner, must fit inside the PHY's share.

.. list-table::
   :header-rows: 1

   * - Path
     - Delays
     - Condition on the PHY side
   * - ``rx_word``, ``rx_valid``, setup
     - longest
     - Δ + PHY clock-to-output + wire <= 420 ps
   * - ``rx_word``, ``rx_valid``, hold
     - shortest
     - -Δ <= PHY clock-to-output + wire
   * - ``tx_req``, setup
     - longest
     - Δ + PHY clock-to-output + wire <= 605 ps
   * - ``tx_req``, hold
     - shortest
     - -Δ <= PHY clock-to-output + wire
   * - ``tx_word``, setup
     - longest
     - wire + PHY setup - Δ <= 605 ps
   * - ``tx_word``, hold
     - shortest
     - Δ + PHY hold <= wire

In short, no PHY input of the block may change before the block's mean
arrival, and the transmit PHY must accept a change of ``tx_word`` from that
arrival on. The measured mean arrival at each corner comes with the routed
design. Until then the clock tree is planned with an insertion delay of at
most 350 ps.

Receive PHY
-----------

Each receive PHY delivers block-locked 67-bit words, retimed into
``core_clk``, with ``rx_valid`` high for one cycle with each word. The word
format is in :doc:`spec`.

* ``rx_valid`` of a lane is 1 in at most one of any two consecutive cycles.
* Words of a lane are evenly spaced, at the lane's word period rounded down
  or up to whole cycles, as a phase accumulator gives.
* All active lanes run at the receive lane rate of the link settings.
* The skew between lanes, including the far end's, stays within 48 words,
  and the far end's clock is within 200 ppm of nominal.

.. list-table::
   :header-rows: 1

   * - Lane rate
     - Word period
     - Word spacing
   * - 6.25 Gb/s
     - 11.52 cycles
     - 11 or 12 cycles
   * - 10.3125 Gb/s
     - 6.98 cycles
     - 6 or 7 cycles
   * - 12.5 Gb/s
     - 5.76 cycles
     - 5 or 6 cycles

Words of lanes at or above the active count N are ignored, as are all words
while the core is in reset or clearing after a restart.

Transmit PHY
------------

* ``tx_req`` of a lane is 1 in at most one of any two consecutive cycles.
* The requests of all active lanes come within one word period (three
  cycles) of one another, counted in words since the restart, as they do
  from serializers that share one PLL and word clock.
* The word requested in cycle t stands on ``tx_word`` from cycle t+2 until
  the next requested word replaces it.

With more request skew the data stays correct, but the row latency exceeds
its bound. Lanes at or above the active count M, and all lanes while the
core is in reset or clearing, drive zero and ignore requests. After a restart
each active lane starts with a sync word at its first request.

Resets
------

``core_rst_n`` and ``reg_rst_n`` are active low. Each is asserted
asynchronously and released through a two-flop synchronizer, so its clock
must run for the release to take effect, two edges after it. The two resets
may be asserted and released in any order, and each alone is safe.

.. list-table::
   :header-rows: 1

   * - Reset
     - While asserted
     - After release
   * - ``core_rst_n`` alone
     - the data path idles, ``tx_word`` is zero, receive words and
       ``tx_req`` are ignored, and the register port keeps working and
       answers core register reads with ``0x8000_0000``
     - the core takes the settings from the register port and restarts
   * - ``reg_rst_n`` alone
     - ``reg_ack`` and ``reg_rdata`` are 0, no request is taken, and the
       settings shadow returns to its defaults
     - the core keeps its applied settings and its traffic
   * - both
     - both of the above
     - the core restarts with the default settings

The register side sees a ``core_rst_n`` pulse of any length.

Supply
------

The block's supply pins are its M9 straps, nine of VDD and nine of VSS, each
1.6 um wide and running the full core height. The VSS straps are centred
7.56 um from the die's west edge and every 21.6 um after, and each VDD strap
3.6 um east of a VSS strap. The chip grid connects to them. Signals inside
the block use M1 to M7, and M8 and M9 carry only the supply.

The block's static IR drop is limited to 2.5% of the supply on each rail,
counted from its M9 pins, at the typical corner with 3 mW for each of its
eight SRAMs. The drop from the bumps to those pins is the chip's share, and
it must be budgeted by the chip in addition to the block's, because the drops
add. The block's IR drop has not been analysed yet.

Test
----

The block has full scan in sixteen chains (``scan_in[i]`` to ``scan_out[i]``)
of 869 or 870 flops each (run p07), for shift only. There is no capture
mode. The four flops of the two reset synchronizers are not scanned.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clock
   * - func
     - 0
     - 0
     - ``core_clk`` and ``reg_clk``
   * - shift
     - 1
     - 1
     - ``scan_clk`` on all flops

In shift mode all lane clock gates are open and both reset synchronizers are
held inactive. ``scan_out`` is 0 while ``scan_en`` is 0. The scan ports have 5
ns input and output budgets on ``scan_clk``.

``scan_mode`` must be static within a mode. Change it only while
``core_clk``, ``reg_clk`` and ``scan_clk`` are stopped low, because each
clock root is an AND-OR gate that can glitch while its select changes, and
assert both resets before functional operation resumes.
