Run p02 and p03: crossing exceptions lost at the scan swap
==========================================================

The first placements of the real RTL (sixteen receive lanes) timed the
crossing between ``reg_clk`` and ``core_clk`` as if both clocks were related.
The worst path of p03 ran from the settings shadow into the applied settings:

.. code-block:: text

   Startpoint: u_regs.shadow_tx_lanes[0]$_DFFE_PP_
   Endpoint: u_regs.cfg_valid$_DFFE_PP_
   ...
   -210.4   (setup repair, worst end u_regs.cfg_tx_lanes[3]$_DFFE_PP_/D)

The constraints bound that path by ``set_max_delay -ignore_clock_latency``,
but the floorplan step replaces every flop by a new scan flop instance, and
the timer deletes each exception whose ``-from`` or ``-to`` names a deleted
object. The SDC that the flow writes after the floorplan had kept 6 of its
exceptions. Repair then spent its effort on a path that sign-off does not
time, and left the real paths as they were.

The floorplan hook now reads the constraints again right after the swap, so
that every exception names the new flops. p03 also added a setup repair after
detailed placement, on the real placed wires; hold is left to the clock tree
stage.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Worst setup slack (ps)
     - TNS (ps)
   * - p02
     - first placement
     - -109.0
     - -4120.2
   * - p03
     - setup repair after detailed placement
     - -83.8
     - -3269.6
   * - p04
     - constraints read again after the swap
     - +76.2
     - 0

Figures are from the project's own timing of the placed database at SS, in
func mode, with ideal clocks, the 5% derates and 28 ps of setup uncertainty.
The RTL was being written during these runs, so part of the change between
them is the RTL's.
