Kufstein-GBX integration notes
==============================

``kufstein_gbx`` is a flat ASAP7 block of 205.956 × 128.520 um that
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
     - ``build/kufstein_gbx/cts_timing_*.rpt``
     - available
   * - routed design, SPEF and the achieved clock arrivals
     - ``route``
     - ``build/kufstein_gbx/route_timing_*.rpt``
     - available
   * - GDS, final DEF, netlist and SDC
     - ``gds``
     - ``build/kufstein_gbx/final.*``
     - available
   * - hand-off views (see `Views`_)
     - ``views``
     - ``build/kufstein_gbx/views/``
     - available
   * - read-back of the views
     - ``views-check``
     - ``build/kufstein_gbx/views_check/port_timing.rst``
     - available
   * - skew schedule, hold-buffer and pin order tables
     - ``doc-tables``
     - :doc:`skew_schedule`, :doc:`hold_buffers`, :doc:`pin_order`
     - available
   * - ECO stage on the routed database
     - ``eco``
     - ``build/kufstein_gbx/eco_timing_*.rpt``
     - available
   * - final routed database and its parasitics
     - ``gds``
     - ``build/kufstein_gbx/orfs/results/asap7/kufstein_gbx/base/6_final.odb``
       and ``6_final.spef``
     - available
   * - full sign-off from a clean checkout
     - ``signoff``
     - ``build/signoff/full/``, figures in ``runs/signoff.csv``
     - available, SIGNOFF PASS in run s03

The skew schedule, with the reason for each offset, is in
``flow/skew_schedule.tcl``. Its planned and achieved arrivals, the hold
buffers and both PHY pin orders are tables generated from the final routed
database by ``make doc-tables``. Figures in these notes come from run s03,
the layout that ``make signoff`` rebuilt from a clean checkout, unless
another run is named.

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
     - Mean spacing
   * - south
     - lane l = k div 68 and b = k mod 68, ``rx_word[67l+b]`` for b < 67
       and ``rx_valid[l]`` for b = 67
     - 816
     - 0.247 um
   * - north, k < 272
     - lane j = k div 68 and b = k mod 68, ``tx_word[67j+b]`` for b < 67
       and ``tx_req[j]`` for b = 67
     - 272
     - 0.370 um
   * - north, k = 272 and 273
     - ``core_clk``, then ``core_rst_n``
     - 2
     - 0.370 um
   * - north, k > 273
     - as above with k - 2, for lanes 4 to 7
     - 272
     - 0.370 um
   * - west
     - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_we``, ``reg_addr``,
       ``reg_wdata``, ``reg_ack``, ``reg_rdata``, ``scan_clk``,
       ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``, each bus
       from bit 0
     - 116
     - 1.073 um

A receive lane takes 16.8 um of the south edge and a transmit lane 25.2 um of
the north edge. The layer and position of every PHY pin are listed in
:doc:`pin_order`, which is generated from the final DEF. ``make check``
fails when the placed or the final DEF differs from those tables. The block's timing assumes that each input is driven like a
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
arrival on. In the routed block the mean ``core_clk`` arrival at the
unscheduled registers is 286.3 ps at SS and 159.7 ps at FF, and the mean
``reg_clk`` arrival is 139.6 ps at SS and 74.1 ps at FF, each counted from
the clock pin (the flow's report on extracted parasitics). The PHY
registers' own clocks must match that arrival at each corner within the
PHY's share of the budgets above.

Skew schedule and hold buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three groups of sinks have a planned offset from the mean ``core_clk``
arrival. :doc:`skew_schedule` gives each group's reason and its planned and
achieved offsets at SS and FF. The SRAM clocks are scheduled 60 ps early at
SS and 34 ps early at FF (the SS plan scaled by the tree's delay ratio of
0.57), and arrive 54.9 to 68.9 ps early at SS and 31.8 to 39.2 ps early at
FF. The crossbar register and the transmit port registers are planned at 0
and stay within 14.2 ps of it at both corners.

The hold buffers of the routed block are counted in :doc:`hold_buffers`:
6,443 cells with 558.0 um2, 4.49% of the standard-cell area, against a limit
of 8%. 1,903 of them come from the ECO stage on the routed database, which
mends hold to 15 ps at FF in both modes.
A hold buffer is a cell that timing repair inserted for hold, which it names
``hold<N>``. The share is taken of the standard-cell area without the SRAMs,
taps, fillers and decaps, which is the same count as ``make targets`` makes.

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
* Each active lane's k-th request after a restart comes at the k-th tick of
  a word clock of 24 ticks in every 67 cycles or at most three cycles after
  it, as the serializers request.
* The word requested in cycle t stands on ``tx_word`` from cycle t+2 until
  the next requested word replaces it.

With more request skew the data stays correct, but the row latency exceeds
its bound. Lanes at or above the active count M, and all lanes while the
core is in reset or clearing, drive zero and ignore requests. After a restart
each active lane starts with a sync word at its first request.

Resets
------

``core_rst_n`` and ``reg_rst_n`` are active low and asynchronous. Each
passes a reset synchronizer on its own clock, and the logic behind it takes
the reset at the third edge of that clock after the fall, so the clock must
run for a reset to take effect. The interface gives the edges at which each
side enters and leaves reset (Register port, Core registers). The core leaves
reset only after the register side has seen its reset end, so ``reg_clk``
must run for the core to leave reset. The two resets may be asserted and
released in any order, and each alone is safe.

.. list-table::
   :header-rows: 1

   * - Reset
     - While asserted
     - After release
   * - ``core_rst_n`` alone
     - from the third ``core_clk`` edge after the fall, the data path idles,
       ``tx_word`` is zero, and receive words and ``tx_req`` are ignored;
       from the third ``reg_clk`` edge after the fall, the register port,
       which keeps working, answers core register reads with
       ``0x8000_0000``
     - the core takes the settings from the register port and restarts
   * - ``reg_rst_n`` alone
     - from the third ``reg_clk`` edge after the fall, ``reg_ack`` and
       ``reg_rdata`` are 0 and no request is taken, and from the fourth the
       settings shadow holds its defaults; a request taken at the first or
       second edge after the fall is served, and settings written then are
       lost at the fourth
     - the port takes requests again from the fifth ``reg_clk`` edge after
       the rise; the core keeps its applied settings and its traffic
   * - both
     - both of the above
     - the core restarts with the default settings

The register side sees a ``core_rst_n`` pulse of any length.

Supply
------

The block's supply pins are its M9 straps, nine of VDD and ten of VSS, each
1.6 um wide and running the full core height. The VSS straps are centred
7.56 um from the die's west edge and every 21.6 um after, and each VDD strap
3.6 um east of one of the first nine VSS straps. The chip grid connects to
them. Signals inside the block use M1 to M7, and M8 and M9 carry only the
supply.

The block's static IR drop is limited to 2.5% of the supply on each rail,
counted from its M9 pins, at the typical corner with 3 mW for each of its
eight SRAMs. With each M9 strap held at the supply along its length, the
block's own drop is 1.09% (7.7 mV) on the worst rail, at the SRAMs (run
s03), from 112.9 mW at the workload, of which the SRAM row draws 71.5 mW.
The drop from the bumps to those pins is the chip's share, and it must be
budgeted by the chip in addition to the block's, because the drops add.
Under the same 2.5%, about 10 mV (1.4%) is left to the chip. The chip grid
should feed every strap of each net along its full height, because the
SRAM row across the middle draws most of the current.

Test
----

The block has full scan in sixteen chains, from ``scan_in[i]`` to
``scan_out[i]`` on the west edge, for shift only. There is no capture mode.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - chains
     - 16
   * - scan flops
     - 14,999, in chains of 937 or 938
   * - lockup latches
     - 7, one each in chains 3 to 9 (``scan_lockup_<chain>_0``,
       DLLx1_ASAP7_75t_R)
   * - flops without scan
     - 6, the two stages of each of the three reset synchronizers
   * - shift clock
     - ``scan_clk``, 10 ns, on all flops through both root muxes

Within a chain the register tree's flops come first. Where a chain passes to
the core tree, a negative-level latch on the register tree's clock holds the
bit for half a cycle. In shift mode the register tree's ``scan_clk`` is
delayed by five buffers (``scan_clk_delay_<N>``), which brought the two trees
to within 3.4 ps of each other at SS when the tree was built. After routing,
``scan_clk`` reaches the flops outside the skew schedule 296.4 to 326.3 ps
after its pin at SS (mean 306.0 ps) and 161.0 to 190.9 ps at FF (mean
178.4 ps).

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

In shift mode all lane clock gates are open and the reset synchronizers are
held inactive. Each ``scan_out`` is its chain's last flop ANDed with
``scan_en``, so it is 0 while ``scan_en`` is 0. The scan ports have 5 ns input
and output budgets on ``scan_clk``.

``scan_mode`` must be static within a mode. Change it only while
``core_clk``, ``reg_clk`` and ``scan_clk`` are stopped low, because each
clock root is an AND-OR gate that can glitch while its select changes, and
assert both resets before functional operation resumes.

Views
-----

``make views`` writes the hand-off views of the final routed database to
``build/kufstein_gbx/views/``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Use at the chip
   * - ``kufstein_gbx.gds``
     - layout, with the SRAM cells left empty (the kit's SRAM view has no
       layout)
     - the chip's GDS merge
   * - ``kufstein_gbx.lef``
     - abstract, 205.956 × 128.520 um, with the 1,478 signal pins and the M9
       supply pins, and every layer that the block uses blocked over the die
     - placement and routing of the chip
   * - ``kufstein_gbx_func_SS.lib``, ``kufstein_gbx_func_FF.lib``
     - timing model of func mode on ``core_clk`` and ``reg_clk``, one for
       each corner
     - timing of the chip in func mode
   * - ``kufstein_gbx_shift_SS.lib``, ``kufstein_gbx_shift_FF.lib``
     - timing model of shift mode on ``scan_clk``, with ``scan_in`` and
       ``scan_out``, one for each corner
     - timing of the chip in shift mode
   * - ``kufstein_gbx.v``
     - routed netlist, without taps, fillers and decaps
     - flat timing, with the SPEF and the SDC of the mode
   * - ``kufstein_gbx.spef``
     - parasitics, for both corners
     - flat timing, with the netlist
   * - ``kufstein_gbx_func.sdc``, ``kufstein_gbx_shift.sdc``
     - the block's constraints in each mode, with the port budgets placed on
       the register whose clock arrival is nearest the mean at SS
     - flat timing, with the netlist

Each timing model is written in a session with one mode and one corner
loaded, from the constraints without their driving cells, because a driving
cell on the clock port would add its delay to every arc. The library inside
each model carries the file's name (``kufstein_gbx_shift_FF``, for example),
while the cell is ``kufstein_gbx`` in all four, so a top that reads several
models in one session can select them by library. The kit's extraction rules
hold one model, so one SPEF serves both corners.

Each model is valid only in its own mode, with ``scan_mode`` and ``scan_en``
both at 0 (func) or both at 1 (shift). Neither pin has an arc in any model,
so the mode is told by the library name alone. The func models have no arc
to ``scan_out`` and no clock on ``scan_clk``, and the shift models have no
clock on ``core_clk`` or ``reg_clk``.

The setup and hold arcs of the models include the block's 5% derates. Their
delay arcs (clock to output) do not, so the chip's own derate must be applied
to the model's cell, as it is to any other cell. No port path passes through
an SRAM.

Read-back
~~~~~~~~~

``make views-check`` reads the views back as chip integration does: the GDS
for its top cell and outline, the LEF and each model under a wrapper netlist
in the layout tool, and each model alone in a static timer. The routed block
is timed in the model's mode at the model's corner. Every budgeted port is
timed with a delay of 0 on its own clock and no uncertainty, in both readers
and in the routed block. The check fails on a difference over 5 ps, on a
port that is timed on one side only, on a reading that is missing or cannot
be read, and on two models that carry the same library name.

The figures below come from run v02, which ran ``make views`` and
``make views-check`` on a copy of the signed-off 1.0 build (the layout of run
s03), in a separate working tree at commit ``e7b02ba``. Both readers gave the
same figures.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Library
     - Ports compared
     - Largest difference (ps)
   * - func
     - SS
     - ``kufstein_gbx_func_SS``
     - 1,420
     - 0.7
   * - func
     - FF
     - ``kufstein_gbx_func_FF``
     - 1,420
     - 0.3
   * - shift
     - SS
     - ``kufstein_gbx_shift_SS``
     - 1,452
     - 0.8
   * - shift
     - FF
     - ``kufstein_gbx_shift_FF``
     - 1,452
     - 0.6

The port timing of the routed block is given below, as the worst over each
group of ports, with the block's 5% derates and a 10 fF load on each output.
In func mode the ports are timed on ``core_clk`` (PHY ports) and ``reg_clk``
(register port), and in shift mode all of them on ``scan_clk``. The func
figures are the same as in run s03.

.. list-table::
   :header-rows: 1

   * - Ports
     - Figure at the clock pin
     - func, SS (ps)
     - func, FF (ps)
     - shift, SS (ps)
     - shift, FF (ps)
   * - ``rx_word``, ``rx_valid``
     - setup, before the edge
     - 10.7
     - -25.2
     - -24.6
     - -48.2
   * - ``rx_word``, ``rx_valid``
     - hold, after the edge
     - 150.2
     - 99.2
     - 190.3
     - 125.2
   * - ``tx_req``
     - setup, before the edge
     - -11.9
     - -32.0
     - -47.2
     - -55.0
   * - ``tx_req``
     - hold, after the edge
     - 140.8
     - 97.5
     - 181.0
     - 123.5
   * - ``tx_word``
     - clock to output, latest and earliest
     - 474.1, 359.0
     - 254.9, 198.1
     - 514.2, 394.4
     - 280.9, 221.1
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - setup and hold
     - 372.3, 21.5
     - 171.9, 21.6
     - 197.5, 215.1
     - 82.5, 119.6
   * - ``reg_ack``, ``reg_rdata``
     - clock to output, latest and earliest
     - 372.0, 282.0
     - 183.7, 143.3
     - 565.7, 454.2
     - 281.7, 230.7
   * - ``scan_in``
     - setup and hold
     - not compared
     - not compared
     - -49.7, 226.9
     - -46.0, 134.6
   * - ``scan_out``
     - clock to output, latest and earliest
     - no arc
     - no arc
     - 627.3, 425.9
     - 338.8, 237.3

A negative setup figure allows the input to change after the clock edge at
the pin, because the insertion delay is longer than the input path. The
shift-mode hold figures are large for the same reason, since ``scan_clk``
reaches the flops about 306 ps after its pin at SS. An input that the chip
launches from ``scan_clk`` must therefore not change until 226.9 ps after the
edge at the block's pin at SS, and 134.6 ps at FF.

Nineteen bits of ``reg_wdata`` (5 to 7, 12 to 15 and 20 to 31) have no timed
path, in the block or in any model. For ``core_rst_n`` and ``reg_rst_n`` in
both modes, and for ``scan_in`` in func mode, the models give plain setup
arcs, where the block bounds these ports by ``set_max_delay`` without clock
latency and has no hold check on them. They were not compared, and the chip
must constrain them as asynchronous inputs.

Estimates
---------

The SRAM has a typical view only, which is used at SS and FF with a 10%
derate. These figures rest on it and are estimates: the setup and hold slack
of paths into and out of the SRAMs at either corner, and so the benefit of
the SRAM clock offset, the SRAM power of 3 mW each, and the static IR drop
that follows from it. The port timing, the views and the SPEF do not depend
on the SRAM view.

Release 1.1
-----------

Release 1.1 adds the core register ``LANE_LOCK_LOST`` at ``0x114`` (see
:doc:`interface`) by a functional ECO on the routed release 1.0. Ports, pins,
pin order, outline, power grid and the placement of every release cell are
unchanged, so the abstract LEF is identical to release 1.0's and a chip
floorplan needs no change. The software sees one more core register, which
release 1.0 reads as 0.

``make eco-lane-lock-lost`` writes the ECO's database, DEF, GDS, netlist and
SPEF to ``build/kufstein_gbx_lane_lock_lost/`` (``final.*``), and ``make
eco-views`` writes its views, named as those of release 1.0, to
``build/kufstein_gbx_lane_lock_lost/views/``. Use the views of one release
only. The release 1.0 database in ``build/kufstein_gbx/`` is left as built.

The ECO adds 24 registers on ``core_clk``, clocked from existing leaves of the
ungated core tree, and inserts them into the scan chains, which then hold 939
flops each, one chain aside with 938. A chip test program must use the ECO's
chain lengths and order (``build/kufstein_gbx_lane_lock_lost/scan_chains.rpt``).
The port timing of the ECO's models agrees with the routed ECO within 0.8 ps
(``make eco-views-check``). The figures of the ECO are recorded in
``runs/e02.rst``.

Release 1.2
-----------

Release 1.2 (commit ``5cb6282``) is a new layout of the release 1.1
function. Its ports, pins, pin order and outline are those of release 1.1,
and its abstract LEF is byte for byte that of release 1.0, so a chip
floorplan needs no change. The
register map is release 1.1's. Everything else that the chip reads from the
block is new and must be taken from release 1.2's own views, which
``make views`` writes to ``build/kufstein_gbx_1_2/views/`` under the names of
the Views section. Do not mix them with the views of an earlier release.

.. list-table::
   :header-rows: 1

   * - Figure
     - Releases 1.0 and 1.1
     - Release 1.2 (runs t02 and s06)
   * - mean ``core_clk`` arrival, SS and FF
     - 286.3 and 159.7 ps
     - 279.9 and 158.2 ps
   * - mean ``reg_clk`` arrival, SS and FF
     - 139.6 and 74.1 ps
     - 153.8 and 81.4 ps
   * - mean ``scan_clk`` arrival, SS and FF
     - 306.0 and 178.4 ps
     - 291.1 and 171.6 ps
   * - power at the workload
     - 112.90 and 112.96 mW
     - 109.19 mW, of which the SRAM row draws 71.5 mW
   * - static IR drop on the worst rail
     - 1.09%
     - 1.10% (7.7 mV)
   * - scan chains
     - 937 or 938 flops (1.0), 939 or 938 (1.1), 7 lockup latches
     - 16 of 938 or 939 flops, 5 lockup latches

The arrivals are the flow's report on the extracted final database, counted
from the clock pin, as in the sections above; the PHY registers' clocks must
follow them as those sections say. Hold at the block's inputs is now mended
to what sign-off needs and not padded: in shift mode at FF the worst receive
input meets hold by 4.5 ps, so a chip that drives ``rx_word`` in shift mode
must hold each bit at least as long after ``scan_clk`` as the shift-mode
timing model states. The release run of release 1.2 read these hold
slacks at FF, by where the path starts:

.. list-table::
   :header-rows: 1

   * - Mode
     - From a port
     - From a register inside the block
   * - func
     - +7.2 ps (``rx_word[585]``)
     - +22.5 ps (the core reset synchronizer's second stage)
   * - shift
     - +4.5 ps (``rx_word[585]``)
     - +5.6 ps (a scan hop into ``g_tx[5].u_lane.buffer_word[0][6]``)

These are the block's own timing, with its own parasitics and its clock
arriving at the port. No chip-level timing was run here; a chip that times
the block flat, with its own clock tree above the block's pins, reads the
block's inside anew, and the shift-mode margin on scan hops is small.

The scan chains are stitched anew, so a chip test program must take their
order and lengths from
``build/kufstein_gbx_1_2/orfs/reports/asap7/kufstein_gbx/base/scan_chains.rpt``.

Release 1.3
-----------

Release 1.3 corrects the read pointer's test of a written row, which in
releases 1.0, 1.1 and 1.2 raises ``ALIGN_ERROR`` one row early when a lane
is 63 rows ahead of the read row (see :doc:`interface`, Core registers, and
:doc:`spec`, Release 1.3). The state needs more than the 48 words of lane
skew that the receive PHY section allows, or transmit lanes that hold back
their requests for as long, so a chip that keeps to these notes does not
meet it in any release. The fix and a hold ECO are made on the routed release
1.2 database. Ports, pins, pin order, outline, power grid, clock tree and the
place of every release 1.2 cell that remains are unchanged, and the abstract
LEF is byte for byte release 1.2's, which is release 1.0's, so a chip
floorplan needs no change.

``make layout-1.3`` writes the database, DEF, GDS, netlist and SPEF to
``build/kufstein_gbx_1_3/`` (``final.*``), and ``make views-1.3`` writes its
views, named as those of the Views section, to ``build/kufstein_gbx_1_3/views/``.
The timing models, the netlist, the SPEF and the mode constraints are new and
must be taken from release 1.3. The ECO adds one register to scan chain 0, so
all sixteen chains hold 939 flops, and a chip test program must take their
order from ``build/kufstein_gbx_1_3/scan_chains.rpt``.

Release 1.3 keeps at least 8 ps of hold at FF on every timed end in both
modes, so that flat chip timing, which read hold inside a block 4 to 6 ps
worse than the block alone, still finds 2 ps. Its sign-off runs (runs f01
and s07, and the release run of run s08, on the same DEF) read these worst
hold slacks at FF:

.. list-table::
   :header-rows: 1

   * - Mode
     - From or to a port
     - Inside the block
     - Scan hop
     - SRAM pin
   * - func
     - +14.9 ps (``rx_word[439]``)
     - +22.5 ps
     - +25.8 ps (into a lockup latch)
     - +47.5 ps
   * - shift
     - +12.4 ps (``rx_word[439]``)
     - +10.3 ps
     - +10.1 ps
     - +47.5 ps

The receive inputs gained delay cells, and their worst setup slack at SS is
+210 ps. The worst setup path of the block is now in the read pointer's
logic, at +21.1 ps at SS.

Release 1.4
-----------

Release 1.4 mends three faults that releases 1.0 to 1.3 carry (see
:doc:`spec`, Release 1.4):

* control words of the sync and scrambler-state types from position 2 on
  leave the block as payload control words;
* a lane that locked without a scrambler state loses lock at the second
  damaged scrambler-state word after the one that gives it a state, and
  ``ALIGN_ERROR`` follows once the aligner has armed;
* the register side and the logic behind each reset synchronizer take an
  asynchronously cleared reset as data, so a reset edge close to a clock edge
  can split the acknowledge, the read data or the settings.

Releases 1.0 to 1.3 carry all three. kufstein_gbx16 is built on release
1.4's sources and carries none of them (see kufstein_gbx16 below). The reset
timing of the Resets section and of :doc:`interface` is that of release 1.4:
releases 1.0 to 1.3 act on a reset from its fall and leave it two edges of
the clock after the rise, and their core leaves reset without waiting for
``reg_clk``.

Release 1.4 is a new layout in the outline, pins and pin order of releases
1.0 to 1.3, and its abstract LEF is byte for byte release 1.2's, which is
release 1.0's, so a chip floorplan needs no change. Every other view is new
and must be taken from release 1.4: ``make layout-1.4`` writes the database,
DEF, GDS, netlist and SPEF to ``build/kufstein_gbx_1_4/`` (``final.*``) and
the views, named as those of the Views section, to
``build/kufstein_gbx_1_4/views/``. The scan chains are stitched anew, 16 of
939 or 940 flops with 6 lockup latches, so a chip test program must take
their order from
``build/kufstein_gbx_1_4/orfs/reports/asap7/kufstein_gbx/base/scan_chains.rpt``.
The register map is release 1.3's. The clock arrivals of its skew schedule
are in :doc:`skew_schedule_1_4` and its hold buffers in
:doc:`hold_buffers_1_4`; its pins stand as :doc:`pin_order` gives them.

Its sign-off run (run n01) read these worst hold slacks at FF:

.. list-table::
   :header-rows: 1

   * - Mode
     - From or to a port
     - Inside the block
     - Scan hop
     - SRAM pin
   * - func
     - +22.0 ps
     - +19.7 ps
     - +24.3 ps
     - +38.8 ps
   * - shift
     - +27.6 ps
     - +19.7 ps
     - +15.6 ps
     - +38.8 ps

The worst setup path of release 1.4 runs from ``tx_req[5]`` into its port
register, at +4.7 ps at SS: the port register's clock arrives 46 ps before
the arrival that the port budgets count from, so the input carries hold
buffers at FF and loses that time at SS. A chip that drives ``tx_req``
later than the budget of the PHY section allows misses setup there first.

kufstein_gbx16
--------------

``kufstein_gbx16`` is the sixteen-lane derivative of the block (see
:doc:`spec`, kufstein_gbx16). It is in work for release 2.0 and not released,
so nothing of it may yet be used in a chip beyond planning. It is a separate
cell, ``kufstein_gbx16``, with its own outline, layout and views, so a chip
library can hold it beside ``kufstein_gbx``. Each block must be used with its
own views only.

The chip sees the same clocks, PHY budgets and rules, resets, register port,
scan ports and supply as for ``kufstein_gbx``, with sixteen receive lanes.
The figures of these notes that come from a routed layout (clock arrivals,
hold slacks, port timing, IR drop, power and chain order) belong to
``kufstein_gbx`` and must be taken anew from the derivative's own layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``kufstein_gbx``
     - ``kufstein_gbx16``
   * - die
     - 205.956 × 128.520 um
     - 209.682 × 131.220 um, fixed at its second RTL freeze
   * - receive lanes
     - 12
     - 16
   * - south pins
     - 816, 0.247 um apart on average
     - 1,088, 0.189 um apart on average (three or four M5 tracks)
   * - south edge for each receive lane
     - 16.8 um
     - 12.9 um
   * - north and west pins
     - 546 and 116
     - the same, in the same order
   * - ``ID`` register
     - ``0x4B47_0C08``
     - ``0x4B47_1008``
   * - scan chains
     - 16 of 939 or 940 flops, 6 lockup latches (release 1.4)
     - 16 of 1,117 or 1,118 flops, 5 lockup latches
   * - hold at FF on every class of end, both modes
     - at least 15.6 ps (release 1.4, run n01)
     - at least 12.8 ps (run g04)

The south pins stand in lane order from the west end, pin k being
``rx_word[67l+b]`` for b < 67 and ``rx_valid[l]`` for b = 67, with
l = k div 68 and b = k mod 68. The receive PHYs must reach them at the
narrower pitch on M5. The supply pins are M9 straps at the same positions
from the west edge as in ``kufstein_gbx``. Software tells the two blocks
apart by ``ID`` bits 15:8, and the register map differs only where
:doc:`interface` says so.

The build writes the derivative below ``build/kufstein_gbx16/`` when
``RELEASE=2.0`` is given to the targets of the Deliverables section. Its
views will be named after the cell.

.. list-table::
   :header-rows: 1

   * - Item
     - Location
     - State
   * - netlist of the RTL freeze
     - ``build/kufstein_gbx16/synth/kufstein_gbx16.v``
     - built
   * - floorplan
     - ``build/kufstein_gbx16/floorplan.def``
     - built
   * - GDS, final DEF, netlist and SDC
     - ``build/kufstein_gbx16/final.*``
     - built, second layout (run g04)
   * - hand-off views
     - ``build/kufstein_gbx16/views/``: ``kufstein_gbx16.gds``,
       ``kufstein_gbx16.lef``, ``kufstein_gbx16.v``, ``kufstein_gbx16.spef``,
       ``kufstein_gbx16_func_SS.lib`` and the other three models,
       ``kufstein_gbx16_func.sdc`` and ``kufstein_gbx16_shift.sdc``
     - built and read back (``make views-check-gbx16``), second layout
   * - pin order tables
     - :doc:`pin_order_gbx16`
     - from the final DEF of the second layout
   * - sign-off
     - ``signoff/kufstein_gbx16.toml``
     - signed off on its second layout (run g04, ``make signoff-gbx16``);
       not released
