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

d08 and d09
-----------

The whole sign-off run on d07 found 12 spacing markers at the SRAM pin
columns, because it reads the kit's abstract, whose stripes the router's
copy had hidden:

.. code-block:: text

   Metal Spacing/M4: VDD and _016948_ at 94.197 67.932 um
   Metal Spacing/M4: VSS and net6618 at 61.350 79.764 um

In most of them a wire or via ends within the 72 nm that a wide stripe asks
of its neighbours, and in some the router reached a pin with a via from M5
whose M4 enclosure stands 13 nm from a stripe. Drawing the real stripes back
into the copy as obstructions gave 3,009 router violations. An M5
obstruction over the pin column, which makes the router reach every pin
along M4, left one marker against the kit's abstract.

* d08: the route is made on the copy with that M5 obstruction, and then
  checked and mended by a second pass of the router on the kit's own
  abstract (``flow/macro_eco.tcl``), which took 6 s and left no violation.
  The sign-off routing check then found nothing. Setup at sign-off fell to
  +6.7 ps on ``tx_req[2]``, whose path carried four hold buffers (163 ps at
  SS) and still met hold by 46 ps at FF.
* d09: repair keeps 20 ps of setup in hand (``SETUP_SLACK_MARGIN``), so that
  hold repair stops short of the ``tx_req`` budget.
* d10: d09 rebuilt from the committed flow (commit ``bd3ee3d``, outline
  typed into the settings). Its timing reports equal d09's, and sign-off
  passed routing (0 markers against the kit's abstract), DRC and LVS on it
  (``signoff run --only drc,lvs,routing``, 17 minutes):

  .. code-block:: text

     PASS  lvs          7 of 7 items passed, 236 s
     PASS  drc          3 of 3 items passed, 770 s
     FAIL  routing      5 of 6 items passed, 1019 s
             fail pending/rules/Metal_Spacing/M4: nothing fails under the pending row

  The one failure is the pending row itself, which was then removed.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - d02
     - d07
     - d09
   * - setup WNS, func SS (ps)
     - +33.2
     - +13.0
     - +42.2
   * - hold WNS, func SS / FF (ps)
     - +33.8 / +10.1
     - +34.7 / +10.3
     - +37.7 / +11.2
   * - hold WNS, shift SS / FF (ps)
     - +13.5 / +3.5
     - +1.5 / +2.6
     - +15.5 / +4.7
   * - router violations, against the kit's abstract
     - 0, 12
     - 0, 12
     - 0, 0
   * - global route, edges over the adjusted capacity
     - 4
     - 3
     - 5
   * - cells, standard-cell area (um2)
     - 73,930, 12,169.2
     - 75,543, 12,257.2
     - 74,976, 12,264.7
   * - hold buffers, area (um2)
     - 3,429, 312.5
     - 4,566, 408.9
     - 4,087, 370.3
   * - sign-off setup / hold slack (ps)
     - +42.8 / -7.9
     - +11.3 / +3.6
     - +44.5 / +9.6
   * - sign-off slew misses
     - 16
     - 0
     - 0

Every global route ended with its extra edges one track over the adjusted
capacity and free tracks left, which detailed routing absorbed.

In d09, sign-off passed slack (42 items), electrical (13), clocks (13),
macros (7) and routing, whose only failure is the pending row for the
markers that d08 removed. Its worst setup paths are still the ``tx_req``
inputs into their port registers (+44.5 ps at SS). Its worst hold paths are 10.3 ps in func mode at
FF and 9.6 ps in shift mode at FF, where the scan inputs' hold counts from
the mean clock arrival of both trees. Its clock figures are a mean arrival
of 281.9 ps for ``core_clk`` at SS and 332.5 ps for ``scan_clk`` in shift
mode, 58.8 ps of clock skew, 17.6 ps of port skew and a clock slew of
27.5 ps.

``make gds`` takes about six minutes from the floorplan, with the timing
reports, and two builds from the floorplan gave the same DEF. Detailed
routing itself takes about 15 s and the second pass 6 s.

The hold buffers take 3.0% of the standard-cell area: 2,755 (237.3 um2)
from the func repair after the tree, 235 (34.8 um2) from the shift repair,
and 1,097 (98.2 um2) from the repairs at global route, most of them on scan
inputs in both modes. 1,381 instances are LVT (the clock tree and some
repair buffers), none is SLVT. Wire length is 461,872 um with 730,919 vias,
M2 to M7 only.

Clock tree and schedule after routing (d09, the flow's timer):

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - ``core_clk`` insertion delay, unscheduled sinks (ps)
     - 269.6 to 298.6
     - 150.3 to 168.8
   * - ``core_clk`` skew (ps)
     - 29.0
     - 18.4
   * - ``reg_clk`` insertion delay (ps)
     - 145.6 to 151.5
     - 77.0 to 81.6
   * - ``scan_clk`` insertion delay, shift mode (ps)
     - 318.3 to 347.3
     - 175.1 to 199.7
   * - macro clocks, mean and range (planned -60 at SS)
     - -56.9, -63.9 to -44.1
     - -33.7, -39.0 to -22.3
   * - crossbar register (planned 0)
     - +1.3, -0.6 to +3.3
     - +1.6, -1.8 to +5.2
   * - transmit port registers (planned 0)
     - -0.0, -6.9 to +17.7
     - +0.2, -5.6 to +10.4

One of the four macro clock buffers lands 16 ps late of its plan after
routing (-44.1 ps), inside the 20 ps that the schedule allows. An offset
built from tree delay scales with the tree, so the macro offset at FF is
about the SS one times the ratio of the mean insertion delays (158 / 280).

Not checked: the sign-off command's deck items, DRC and LVS of this GDS,
and IR drop, which the whole run on d07 failed at the SRAMs. Shift mode
puts ``scan_clk`` up to 347 ps into the tree at SS, 3 ps under the 350 ps
limit, because it crosses the die from the west edge.
