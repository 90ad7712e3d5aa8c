Runs i01 and i02: static IR drop and the grid over the macro row
================================================================

i01 measured the drop on the routed layout of run d10 (commit ``bd3ee3d``,
the grid that s02 judged), before anything was changed. i02 is the layout
with the new grid of ``flow/pdn.tcl``, built with ``make gds`` from the same
netlist and measured with the sign-off command's ``power`` and ``ir``
checks, and its ``routing`` and ``drc`` checks, each in its own folder.
The specification's limit is 2.5% of the 0.7 V supply on each rail
(17.5 mV), from the block's M9 pins, at the typical corner.

i01: where the drop sat
-----------------------

.. code-block:: text

   PASS  power  4 of 4 items passed
   fail drop/VDD: 5.2713 % (at most 2.5), 36.9 mV at u_deskew.g_macro[6].u_sram.u_macro (132.836, 64.464)
   fail drop/VSS: 4.5707 % (at most 2.5), 32 mV at u_deskew.g_macro[4].u_sram.u_macro (107.636, 64.08)
   figures: power_mw=112.87

The SRAMs draw most of the current. The check adds the 3 mW of
``[power] macro_mw`` to each SRAM's own Liberty power at the workload
(5.9 mW), so each draws 8.9 mW, 12.8 mA, and the row 71.5 of the block's
112.9 mW. The worst points are SRAMs, and an SRAM's drop followed its
distance from the nearest M9 pin of its net: SRAMs 4, 6 and 7 lie 8 to 10 um
from a VDD pin and dropped 32 to 37 mV, SRAMs 0, 1 and 3 lie within 3 um of
one and dropped 12 to 22 mV; on VSS the far ones are 2, 4 and 5.

The grid over the row, read from the floorplan DEF:

* The macro grid drew its own M7 (5.4 um) and M8 (10.8 um) straps over each
  SRAM and its 1 um halo. The grid generator keeps the core's straps of
  those layers out of that area and trims each macro strap to its outermost
  vias, so an M8 piece over an SRAM stayed only where an M9 strap of its net
  crossed the SRAM's area: SRAMs 2, 3, 4, 6 and 7 had no VDD M8 at all, and
  the core's M8 over the row stopped at x 49 to 52 um and 156 to 157 um, but
  for one VDD piece 2.5 um long.
* The SRAMs' 44 M4 stripes a net met only the core's M5 straps (5.4 um
  pitch): one or two columns of vias an SRAM, 440 vias a net in the row, and
  seven of those straps (four VDD, three VSS) were cut over the row.
* The pin channels had one M5 pair at most, so their cells' rails ran up to
  5 um to a strap (``clock_early_3`` at 32.5 mV).

So each SRAM's 12.8 mA ran sideways on the 0.12 um M5 and the 0.288 um M6
straps until it found an M8 piece or left the row. Setting one layer's
resistance near zero in the same analysis (the sign-off command's script and
powers, fed at the M9 pins) shows where the 36.9 mV of VDD sat:

.. list-table::
   :header-rows: 1

   * - Resistance set near zero
     - VDD worst (mV)
     - VSS worst (mV)
   * - none (the check's figure)
     - 36.9
     - 32.0
   * - M5
     - 14.5
     - 13.3
   * - M6
     - 15.7
     - 14.0
   * - M7
     - 29.1
     - 26.1
   * - M8
     - 32.6
     - 29.0
   * - V4 (M4 to M5)
     - 34.1
     - 30.8
   * - V5 to V8
     - 33.7
     - 29.2
   * - rails, M1 to M3 and V1 to V3
     - 32.7
     - 27.7

The missing M4 to M5 vias cost about 3 mV; the path up from the M5 straps,
about 20 mV in M5 and as much in M6, was the cause.

The check could not run on d10 as built: 27 clock buffers that
``post_cts.tcl`` adds after the tree (``clock_early_*``) had their supply
pins on no net. ``macro_eco.tcl`` reads the routed design from DEF, which
keeps no global connection rules, so the final report's ``global_connect``
found none (``ODB-0378``, then ``PSM-9092`` for those 27). i01 ran on a copy
of d10's ``6_final.odb`` with the two rules added and ``global_connect`` run;
``macro_eco.tcl`` now adds them itself.

i02: the new grid
-----------------

``flow/pdn.tcl``:

* Each SRAM gets its own M5 straps at 1.08 um, seven or eight pairs, each
  through every M4 supply stripe (2,684 vias a net in the row, against 440).
  The straps keep 0.3 um clear of the signal pin column, which is the west
  edge of an R0 macro and the east edge of a mirrored one, so the macro grid
  is defined twice, by orientation (``-orient R0`` at offset 0.45 um and
  ``-orient MY`` at 0.2 um). In a trial, one offset for both put a
  strap on the mirrored macros' pin column (``PDN-0252``, a short to the M5
  obstruction) and left 176 M4 to M5 vias unmade (``PDN-0110``).
* Over each SRAM, M6 at 2.7 um and M7 at 5.4 um, connected down to the M5
  straps and up to the core's M8.
* The macro grid has no M8 of its own, so the core's M8 runs across the row
  to the M9 pins. Core M8 goes from 21.6 to 10.8 um, three pairs across an
  SRAM; M8 carries no signal wires.
* Core M5 goes from 5.4 to 2.7 um, so that a cell in a pin channel is at most
  1.35 um of rail from a strap.
* The via rules stay: ``-cut_pitch 0.078`` on M6 to M7 (in the macro grids
  too) and 0.114 on M8 to M9. M9, the pins, is unchanged.

Before routing, each step was judged by the same analysis as the check's
(its resistances, the powers of i01, fed at the M9 pins) on d10's routed
database with the grid rebuilt; on d10's own grid it gave 36.9 mV, as the
check did. Worst VDD drop, SRAMs and cells:

.. list-table::
   :header-rows: 1

   * - Grid
     - SRAMs (mV)
     - cells (mV)
   * - dense M5 over the SRAMs, core M6 to M8 run on over the row, M8 at 10.8 um
     - 12.8
     - 16.0 (pin channel)
   * - the same, core M7 at 5.4 um
     - 6.9
     - 12.7
   * - dense M5, M6 and M7 over the SRAMs, core M8 at 21.6 um
     - 10.6
     - 13.3
   * - the same, core M8 at 10.8 um
     - 7.3
     - 11.9
   * - the same, core M5 at 2.7 um (i02)
     - 7.3
     - 4.7

The worst cells in the first four sat in a pin channel (``clock_early_0``,
between SRAMs 0 and 1), at the end of 5 um of rail; with rails of no
resistance they fell to 2.9 mV. Core M7 at 5.4 um would take twice the M7
over the whole die, where M7 carries signals; M6 and M7 over the SRAMs take
only the row's.

.. code-block:: text

   PASS  power  4 of 4 items passed
   pass drop/VDD: 1.0424 % (at most 2.5), 7.3 mV at u_deskew.g_macro[6].u_sram.u_macro (132.836, 64.464)
   pass drop/VSS: 1.095 % (at most 2.5), 7.67 mV at u_deskew.g_macro[2].u_sram.u_macro (82.388, 64.08)
   figures: power_mw=112.68 ir_drop_pct=1.095 ir_drop_mv=7.665

   PASS  drc  3 of 3 items passed
         note: the deck ran on 55 of the die's 273 windows; --seed draws others
   FAIL  routing  5 of 6 items passed
         fail pending/rules/Metal_Spacing/M4: nothing fails under the pending row ...: remove the row

The sign-off drc check draws a fifth of the die's 10 um windows and favours
those with many signal wires, so only 2 of its 55 fell on the macro row,
where the macro grid's new vias are. The rest of the row was not covered by
DRC in this run.

Sign-off timing passed on i02 (``--only slack,electrical``, 42 and 13
items): setup +32.1 ps at SS on ``tx_req[7]`` into its port register, hold
+5.4 ps in shift mode at SS on ``reg_wdata[19]``. Runs d09 and d11 read +44.5
and +9.6 ps (d09) and +20.2 and +16.2 ps (d11) on the same two kinds of
path, whose hold buffers move from run to run.

Of the 7.3 mV left on VDD, M8 holds about 4 mV, on the way from the row to
the M9 pins: with one layer's resistance near zero the worst fell to 3.1 mV
(M8), 5.6 mV (M7 with V6 and V7), 6.2 mV (M6), 6.8 mV (V4 and V5) and 6.9 mV
(M5). Cells are at most 4.7 mV (VDD) and 4.0 mV (VSS).

.. image:: ../doc/images/ir_vdd.png

.. image:: ../doc/images/ir_vss.png

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - i01 (d10)
     - i02
   * - VDD drop, worst (mV, %)
     - 36.9, 5.27%, SRAM 6
     - 7.3, 1.04%, SRAM 6
   * - VSS drop, worst (mV, %)
     - 32.0, 4.57%, SRAM 4
     - 7.67, 1.10%, SRAM 2
   * - worst cell, VDD / VSS (mV)
     - 32.5 / 27.3
     - 4.7 / 4.0
   * - power (mW)
     - 112.9
     - 112.7
   * - global route, edges over the adjusted capacity
     - 5
     - 6
   * - router violations, flow / against the kit's abstract
     - 0 / 0
     - 0 / 0
   * - sign-off routing, drc
     - pass, but for the stale pending row (as in run d10)
     - pass, but for the stale pending row
   * - sign-off setup, hold (ps)
     - d09: +44.5, +9.6; d11: +20.2, +16.2
     - +32.1, +5.4
   * - setup WNS, func SS, routed (ps)
     - +42.2
     - +36.8
   * - hold WNS, func SS / FF (ps)
     - +37.7 / +11.2
     - +40.1 / +11.2
   * - hold WNS, shift SS / FF (ps)
     - +15.5 / +4.7
     - +7.4 / +10.3
   * - cells (taps aside), standard-cell area (um2)
     - 74,976, 12,264.7
     - 75,240, 12,295.4
   * - signal wire (um)
     - 461,872
     - 464,380

The timing figures are the flow's routed reports (``route_timing_*``). The
worst setup path of i02 is ``tx_req[7]`` into its port register, +36.8 ps,
where d10's was a transmit lane's logic at +42.2 ps; the ``tx_req`` paths
carry hold buffers whose count moves from run to run. The new grid changes
the floorplan database that placement starts from, so the two layouts differ
throughout, and a difference of a few ps between them says little about the
grid.

``make gds`` took 5.7 minutes to global route and 2 more to the GDS. The
sign-off checks took 19 minutes (power and ir), 17 (routing and drc) and
14 (slack and electrical).

Left out and open
-----------------

* Only power, ir, routing, drc, slack, electrical, grid, macros and lvs
  were run on i02, not the whole sign-off. grid, macros and lvs passed (7
  items each): every supply net passes the grid check, every SRAM supply pin
  reaches the grid, and the GDS's metal and vias trace to every pin. The netlist
  changed in placement and repair, so equivalence and the gate-level
  simulation were not run again on it.
* DRC is sign-off's sample of 55 windows, of which 2 lie on the macro row.
* The drop is from the M9 pins with each pin held at the supply along its
  length. The chip's share from its bumps comes on top, and is not known
  here. Current density is not judged; ASAP7's LEF gives no limit.
* The SRAM power is Liberty's and the limits' 3 mW, an estimate (the power
  check says so).
* The trial figures, and the table of layers set near zero, come from an
  analysis set up like the sign-off check's (the kit's resistances, the
  check's instance powers, fed at the M9 pins) on d10's database with the
  grid rebuilt. It served only to choose the grid and is not part of the
  project.
