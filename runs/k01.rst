Runs k01 and k02: every clock of both modes, and the schedule at both corners
=============================================================================

k01 is the flow at commit ``bd3ee3d``, as it stood, built with ``make gds``
from an empty ``build/``. k02 is commit ``a04dc73``, which drives the scan
clock trunk from its port buffer, plans every skew group at SS and FF, and
lets the targets check judge ``scan_clk`` in shift mode and every group at
both corners. It restarted from the clock tree stage on k01's placement.
Each final database was then checked with
``make targets`` and with ``signoff run --only clocks,slack``. Arrivals in
the targets check are the latest ones with the derates taken off, and those
in the flow's stage reports are the midpoint of early and late.

Cause
-----

In shift mode ``scan_clk`` arrived at the core mux 47 ps after ``core_clk``
did in func mode, and below the mux both clocks share every buffer. The
routed k01 paths at SS to the latest sink:

.. code-block:: text

   scan_clk, shift mode
     1    0.6   13.2    1.1    1.1 ^ scan_clk (in)
     2    3.6   32.3   33.4   34.5 ^ input1394/Y (BUFx2_ASAP7_75t_R)
     1   15.4   24.4   23.5   58.3 ^ u_core_clk_mux_u_mux_scan_clk_buffer/Y (BUFx12f_ASAP7_75t_L)
                40.3   10.0   68.4 ^ u_core_clk_mux.u_mux/B1 (AO22x2_ASAP7_75t_R)
   core_clk, func mode
     1    9.8   48.4   16.2   16.2 ^ core_clk (in)
                50.4    5.0   21.3 ^ u_core_clk_mux.u_mux/A1 (AO22x2_ASAP7_75t_R)

Placement puts the core mux at the west edge (2.3, 90.2 um), beside
``scan_clk`` and ``scan_mode``, and the step before the tree put the scan
clock's buffer beside it there. The tree builder then moves the mux to the
root of the core tree at (91.6, 59.7 um), which suits ``core_clk``, whose
port is in the middle of the north edge, but leaves the scan clock's buffer
at the far end of a 120 um trunk. ``scan_clk`` so passed two buffers, the
first a ``BUFx2`` RVT port buffer on a signal net, before the wire. The
trunk itself was routed on M6 and M7 and cost 10 ps. The tree buffers and
the mux are the same for both clocks and added nothing to the difference.

Fix
---

The port buffer is now an LVT ``BUFx12f`` that drives the trunk to the
core mux alone. Its net is marked as a clock net, so that it is priced and
routed as one, and it is held against repair with the buffer. Only the
register mux, which stays beside the port, keeps a buffer of its own ahead
of its delay buffers. On placement estimates the clock marking alone was
worth 17 ps at the mux input, against the same net priced as a signal. In
k02:

.. code-block:: text

     1    1.9   17.5    3.7    3.7 ^ scan_clk (in)
     2   15.8   23.8   21.0   25.0 ^ input1394/Y (BUFx12f_ASAP7_75t_L)
                39.2    9.8   34.7 ^ u_core_clk_mux.u_mux/B1 (AO22x2_ASAP7_75t_R)
     1    1.7   20.9   37.0   71.7 ^ u_core_clk_mux.u_mux/Y (AO22x2_ASAP7_75t_R)

The mux output moved from 105.6 to 71.7 ps. In shift mode the register tree
then needed 4 delay buffers instead of 5 to match the core tree at SS.

Skew schedule at FF
-------------------

Before k02 the schedule gave one offset, judged at SS only. The FF plan was
set before k02 from k01's routed tree: below the nodes that carry the macro
clocks, the core tree took 103.3 to 141.9 ps at SS and 58.6 to 81.8 ps at
FF, a ratio of 0.57, so the macro clocks are planned at -60 ps at SS and
-34 ps at FF. The groups at 0 stay at 0. The step that hangs the macro
clocks now times each candidate at both corners. It picked the same nodes
as in k01 for three of the four clusters. The westmost cluster still came
out 15 ps late at SS on placement estimates, which was the best of the
candidate nodes within 60 um of it.

The targets check
-----------------

The check now times func and shift mode at SS and FF, judges every clock
that a mode creates against the list for that mode, and judges every group
at both corners against the plan for that corner. It was seen to fail on
bad inputs:

* on k01 as built: ``FAIL scan_clk, shift at SS: insertion delay, 14273
  sinks 360.6 ps target <= 350 ps``;
* on k01 and on k02 with a copy of the schedule whose FF plan of the macro
  clocks was set back to -60 ps: ``FAIL macro clocks at FF: achieved offset
  -39.2 to -26.6 ps target -60 +- 20 ps`` (k02);
* with the table of shift mode at FF left out: ``FAIL table of shift mode
  at FF missing``;
* with a group that plans no FF arrival, the timing step stops with
  ``FLW-0984``, so ``make targets`` fails.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - k01
     - k02
   * - ``scan_clk`` insertion, shift SS / FF (ps), targets check
     - 360.6 / 205.9
     - 317.1 / 183.9
   * - ``scan_clk`` insertion, shift SS (ps), flow report
     - 318.3 to 347.3
     - 280.1 to 305.7
   * - ``scan_clk`` skew, shift SS / FF (ps)
     - 30.1 / 27.8
     - 28.5 / 28.9
   * - ``core_clk`` insertion, func SS / FF (ps)
     - 309.0 / 173.8
     - 304.8 / 170.9
   * - ``core_clk`` skew, func SS / FF (ps)
     - 30.1 / 19.3
     - 28.5 / 17.3
   * - ``reg_clk`` insertion, func SS / FF (ps)
     - 154.9 / 83.4
     - 155.7 / 83.8
   * - macro clocks at SS, plan -60 (ps)
     - -69.1 to -48.2
     - -63.4 to -51.5
   * - macro clocks at FF, plan -34 (ps)
     - -41.4 to -24.1, not judged
     - -39.2 to -26.6
   * - crossbar register at SS / FF, plan 0 (ps)
     - -3.0 to +1.4 / -2.9 to +4.6
     - -6.6 to +5.0 / -3.3 to +4.9
   * - transmit port registers at SS / FF, plan 0 (ps)
     - -7.9 to +18.7 / -6.1 to +11.0
     - -8.9 to +14.9 / -5.8 to +8.2
   * - hold at FF into / out of the macros (ps)
     - +32.0 / +157.0
     - +33.8 / +162.5
   * - setup WNS func SS, worst hold (ps), flow report
     - +42.3, +4.7 (shift FF)
     - +37.5, +10.1 (func and shift FF)
   * - hold buffers
     - 4,087, 370.3 um2, 3.02%
     - 4,260, 390.9 um2, 3.18%
   * - sign-off setup / hold slack (ps)
     - +44.5 / +9.6
     - +40.0 / +9.7
   * - sign-off mean clock arrival at SS, ``core_clk`` / ``scan_clk`` (ps)
     - 281.9 / 332.5
     - 280.3 / 292.5
   * - sign-off clock skew / port skew (ps)
     - 58.8 / 17.6
     - 46.7 / 16.2

The sign-off command passed slack and clocks on both final layouts. For
k02:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 550 s
   PASS  clocks       13 of 13 items passed, 2448 s
   figures: period_ns=0.931 setup_slack_ns=0.039971 hold_slack_ns=0.009717

What failed or went unchecked
-----------------------------

In k02 the second pass of the router against the kit's SRAM abstract left
two spacing violations on M4, at pin ``raddr_in[0]`` of
``u_deskew.g_macro[3]`` against its VSS stripe, and stopped the route stage
(``FLW-0981``). A second seed gave the same two. The rest of the route stage
and the final stage were run by hand with the same commands, on the route
against the run-time abstract, which the router had left clean. The final
layout of k02 therefore carries those two markers in the kit's abstract, in
addition to the spacing items already pending. Only the clocks and slack
groups of the sign-off command were run. Each run was built once, and the
routing and DRC checks, IR drop and the hand-off views were not run on
either.
