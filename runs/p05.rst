Runs p04 to p06: the scan chain crossing between the clock trees
================================================================

Chains lead with the 68 flops of the register tree and pass to the core tree
through a lockup latch. In func mode the timer still checks every scan input,
because the scan flop's Liberty view has an unconditional setup and hold arc
on ``SI``. The latch output into a core flop's ``SI`` was therefore timed as a
``reg_clk`` to ``core_clk`` path. The SDC that the flow wrote at the floorplan
had no exception for it, since the latches are made after global placement,
and repair chased it:

.. code-block:: text

   Startpoint: scan_lockup_8_0 (negative level-sensitive latch clocked by reg_clk)
   Endpoint: g_tx[1].u_lane.buffer_word[3][11]$_DFFE_PP_
   ...
   -112.9   slack (VIOLATED)

p05 cut the crossing with a false path through the scan inputs. The early
sign-off check refused it twice: a false path removes the bound that every
crossing must keep, and the ``-through`` form matched no path in its own
analysis. It also found the ``scan_in`` ports without an input delay in func
mode.

p06 bounds the crossing instead, with ``set_max_delay -ignore_clock_latency``
of one ``core_clk`` period from ``reg_clk`` to the scan inputs of the core
tree and ``set_false_path -hold``. The scan inputs exist from the floorplan
on, so the exception is in the flow's SDC at every later step. The chains
never cross the other way, and the constraint for that direction was dropped
because it matched no path. ``scan_in`` was first given an input delay of 0
in func mode, which the ``sdc`` check refused because the specification
gives the scan ports a budget in shift mode only. In p07 it is bounded like
an asynchronous input instead, which the check accepts.

.. list-table::
   :header-rows: 1

   * - Run
     - Crossing into ``SI`` in func mode
     - ``scan_in`` in func mode
     - Early check
   * - p04
     - unconstrained in the flow
     - no delay
     - not run
   * - p05
     - false path through ``SI``
     - no delay
     - constrained and exceptions fail
   * - p06
     - bounded by ``set_max_delay``
     - input delay 0
     - sdc fails
   * - p07
     - bounded by ``set_max_delay``
     - bounded by ``set_max_delay``
     - passes in func and shift

Not checked here: the crossings check of sign-off, which needs the final
netlist, and shift-mode hold on the scan inputs, which the flow repairs only
in func mode.
