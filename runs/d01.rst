Runs g01 and d01 to d07: routing and the final layout
====================================================

These runs take the c03 tree through global and detailed routing, fill, the
final report and the GDS merge, and time every stage at SS and FF in both
modes. Routed timing uses the flow's extraction. The sign-off command was run
with ``--only slack,electrical`` on the final DEF after each change that
mattered.

g01: global route
-----------------

Global routing ended with 4 gcell edges on M6 one track over the adjusted
capacity, all with free tracks, in the pin channel of the third macro pair.
The tightest area was 100% of what detailed routing can fill and no part of
the die was above it, so detailed routing went ahead. Setup was +27.5 ps at
SS and hold +3.6 ps in shift mode at FF.

d01: router violations at the macro pins
----------------------------------------

Detailed routing left 2,607 violations, all on M4 and M5 at the eight macro
pin columns (metal spacing, end-of-line, corner spacing and shorts):

.. code-block:: text

   violation type: Corner Spacing
           srcs: net:_015456_ net:VDD
           bbox = (61.3200, 47.8800) - (61.3330, 47.9040) on Layer M4

The SRAM abstract draws its M4 supply stripes from 48 nm inside its edge,
24 nm from the 24 nm signal pins, so every wire that ends on a pin has a
stripe end inside its end-of-line keep-out. The flow now reads a run-time
copy of the abstract whose supply stripes start 0.12 um in, which is still
inside the abstract's M4 obstruction (from 0.1 um), with the same size and
signal pins. Fill also stopped, because no LVT filler was listed for the gaps
beside the LVT clock buffers.

d02: a clean route and the first sign-off timing
------------------------------------------------

With the trimmed abstract, detailed routing ended with no violation, in
15 s. The sign-off command failed three items:

.. code-block:: text

   fail hold/shift/SS: -0.007931 ns (at least 0), scan_in[3] to u_regs.status_addr[5]$_DFFE_PP_/SI; 4 of 30656 endpoints miss
   fail slew/func/SS: 16 pins over; worst load_slew10208/A 0.3497 ns (at most 0.32), u_regs.link_enable$_DFFE_PP_/SE 0.3409 ns
   fail port_buffers: 16 ports meet logic with no buffer or pad between: scan_out[0], scan_out[10], ...

The hold misses came from the flow's own names. Cells and nets that the
clock steps added had one name in common (``scan_clk_delay_0`` for both), and
``u_core_clk_mux.u_mux_scan_clk_buffer`` carried a dot. The sign-off timer
could not place their parasitics and timed those clock nets without wire,
which put the core tree about 35 ps early in shift mode against the register
tree.
The scan clock buffer of the core mux had also been moved to the port by
repair, since func mode does not time that net. The slew misses were on the
scan enable tree, and the scan outputs were driven straight from the gates
that the chain stitching adds.

d03 to d07
----------

* d03: plain names, the clock steps' own buffers held in place
  (``FIRM``, ``dont_touch``), a buffer at each ``scan_out`` port, and
  shift-mode hold repaired again after global route, on its parasitics.
  Sign-off still found 16 slew misses and one shift-mode hold miss of
  3.5 ps.
* d04: nets named apart from cells (``_net``) and repair with a 20% slew
  margin. Sign-off timing passed, and 7 slew misses were left, on the test
  enables of the lane clock gates.
* d05: repair cut every wire over 80 um before timing repair. Setup fell to
  -2.8 ps at global route, on ``tx_req``, and the run was dropped.
* d06: slews held to half the limit before timing repair. 5 slew misses were
  left, on the core mux's select inverter, which stood at the west edge, and
  on the clock gates' test enables.
* d07: the select inverters stand beside their muxes, and only the test-mode
  nets (``scan_mode``, ``scan_en`` and the buffers behind them) are cut at
  60 um, with every other net held. 6 nets took 15 buffers.

On these long nets the router's timer puts the far-end slew at about half of
what the sign-off timer finds (174 against 351 ps on a gate's test enable,
from the same parasitics), so repair by slew alone cannot see them.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - d02
     - d04
     - d07
   * - setup WNS, func SS (ps)
     - +33.2
     - +32.3
     - +13.0
   * - hold WNS, func SS / FF (ps)
     - +33.8 / +10.1
     - +35.4 / +10.6
     - +34.7 / +10.3
   * - hold WNS, shift SS / FF (ps)
     - +13.5 / +3.5
     - +8.2 / +4.9
     - +1.5 / +2.6
   * - router violations
     - 0
     - 0
     - 0
   * - global route overflow (edges over adjusted capacity)
     - 4
     - 3
     - 3, then 1 after the shift-mode repair
   * - cells, standard-cell area (um2)
     - 73,930, 12,169.2
     - 75,196, 12,255.4
     - 75,543, 12,257.2
   * - hold buffers, area (um2)
     - 3,429, 312.5
     - 4,231, 382.2
     - 4,566, 408.9
   * - sign-off setup / hold slack (ps)
     - +42.8 / -7.9
     - +34.0 / +9.0
     - +11.3 / +3.6
   * - sign-off slew misses
     - 16
     - 7
     - 0

In d07, sign-off passed slack (42 items), electrical (13 items) and clocks
(13 items). Its clock figures are a mean arrival of 286.8 ps for
``core_clk`` at SS and 342.6 ps for ``scan_clk`` in shift mode, 60.9 ps of
clock skew, 16.1 ps of port skew and a clock slew of 34.1 ps. Its
worst setup path is ``tx_req[0]`` into its port register: four hold buffers
(152 ps at SS) sit on it, because the input's hold counts from the mean
clock arrival and the register's clock is timed late at FF. The worst hold
path is ``scan_in[3]`` into the first flop of its chain in shift mode.

``make gds`` takes about five minutes from the floorplan, with the timing
reports, and two builds from the floorplan gave the same DEF. Detailed
routing itself takes 11 s.

The hold buffers take 3.3% of the standard-cell area: 2,727 from the func
repair after the tree, 411 from the shift repair, and 1,428 from the repairs
at global route, most of them on scan inputs in both modes. 1,283 instances
are LVT (the clock tree and some repair buffers), none is SLVT. Wire length
is 463,522 um with 733,189 vias.

Clock tree and schedule after routing (d07):

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - ``core_clk`` insertion delay, unscheduled sinks (ps)
     - 275.0 to 293.6
     - 150.1 to 165.5
   * - ``core_clk`` skew (ps)
     - 18.6
     - 15.5
   * - ``reg_clk`` insertion delay (ps)
     - 139.0 to 141.9
     - 72.7 to 76.3
   * - ``scan_clk`` insertion delay, shift mode (ps)
     - 327.9 to 353.4
     - 182.6 to 200.6
   * - macro clocks, mean and range (planned -60 at SS)
     - -59.9, -64.0 to -56.2
     - -36.1, -40.9 to -31.2
   * - crossbar register (planned 0)
     - -1.4, -4.7 to +1.9
     - +0.1, -2.8 to +4.2
   * - transmit port registers (planned 0)
     - +0.9, -6.0 to +7.6
     - +0.8, -6.5 to +6.1

Not checked: the sign-off command's layout and deck items, DRC and LVS of
the GDS, and IR drop. Shift mode puts ``scan_clk`` 353 ps into the
tree at SS, over 350 ps, because it crosses the die from the west edge; the
insertion limit is read as one on the functional clocks. The margins left
at sign-off are thin: 11.3 ps of setup on ``tx_req`` and 3.6 ps of hold on
``scan_in`` in shift mode.
