Runs d13 to d13d: SRAM pin access against the kit's abstract
============================================================

The route step routes on a run-time copy of the SRAM abstract and then runs
the router once more against the kit's own abstract, which sign-off reads.
That second pass had left no marker in d08 to d12. With the clock tree
changes of run k02 merged, it left two markers at macro 3 in k02 and three
at macro 5 in d13, and stopped the flow:

.. code-block:: text

   violation type: Lef58EolKeepOut
           srcs: net:VDD net:_016757_
           bbox = (119.4240, 68.7360) - (119.4490, 68.7360) on Layer M4
   violation type: Metal Spacing
           srcs: net:_016757_ inst:u_deskew.g_macro\[5\].u_sram.u_macro
   violation type: Short
           srcs: net:VDD net:_016757_

The net ends on ``waddr_in[5]``, whose M4 pin (0.024 um square at the
macro's west edge) touches the bottom edge of a VDD stripe that starts
24 nm further in. In both failing runs the first pass reached the pin from
an M3 via 27 nm (d13) and 63 nm (k02) west of it, so that a short M4 stub
ended on the pin. In d12 the same net reached the pin along 2.1 um of M4
and closed. The second pass could not move the stub's end out of the
stripe's end-of-line keep-out, and the router named the cause:

.. code-block:: text

   [WARNING DRT-9910] 2 violations are left after 6 rounds; this layout does not close.
   [INFO DRT-9984] Why: new starts and the exact solver did not open the last knots.

Three fixes were tried:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Markers against the kit's abstract
   * - d13
     - none (flow as merged)
     - 3, flow stopped
   * - d13 (k02's layout, by hand)
     - the marked net's wire destroyed and the router run again, three times
     - 2 after each round
   * - d13c
     - the ECO stage reroutes each marked net from a new incremental global
       route
     - 3, and the short stops extraction (RCX-0577)
   * - d13d
     - an M3 obstruction 0.5 um wide along each pin column
       (``flow/macros.tcl``), so that the last 0.5 um into every pin runs
       on M4
     - 0

The keep-out removes the cause, so it stays. The route step no longer stops
on a marker. The ECO stage first reroutes any net that the second pass left
with a marker (``flow/eco_markers.tcl``), and sign-off's routing check
judges what remains. In d13d that stage found nothing to do.

d13d timing, from the flow's reports after the ECO stage (extracted
parasitics): setup +11.3 ps at SS on ``tx_req[1]`` into its port register,
hold +17.6 ps at FF in both modes. The ``tx_req`` inputs carry hold buffers
from the repairs before routing (six levels, 237 ps of cells), because the
input's hold counts from the mean clock arrival at FF and the register's own
clock arrives up to 8 ps later there. Setup there fell from +33.1 ps in d12
to +11.3 ps in d13d with the clock tree changes, and no fix was tried in
this session.
