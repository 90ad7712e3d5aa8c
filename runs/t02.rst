Run t02: release 1.2 layout and its first sign-off
==================================================

Run t02 is the release 1.2 layout of the flow at commit ``79010cd``: layout
t01a of run t01 with two further fixes. Every hold repair mends only the ends
that miss their margin, and the post-route repair times each mode in a
session of one corner (FF, then SS), on sign-off's extraction. ``make gds``
took 15 minutes on 6 threads. ``signoff run signoff/kufstein_gbx_1_2.toml``
then ran on the final DEF (``--out build/signoff/t02``, 50 minutes).

Hold repair
-----------

.. list-table::
   :header-rows: 1

   * - Hold buffers inserted
     - t01b
     - t01a
     - t02
   * - clock tree, func mode
     - 1,361
     - 801
     - 777
   * - clock tree, shift mode
     - 626
     - 238
     - 64
   * - global route, func mode
     - 1,312
     - 385
     - 4
   * - global route, shift mode
     - 1,335
     - 933
     - 57
   * - after routing
     - 0
     - 0
     - 17
   * - in the final layout
     - 4,634
     - 2,357
     - 919

At global route of t01b the repair found no hold violation and still added
1,312 buffers. Mending only the missed ends took the global-route repairs to
61 buffers in t02. After routing, the FF session of shift mode found hold at
-18.5 ps on 15 ends, which the two-corner session of t01a had read as
positive (run m03), and mended it with 13 buffers. The SS session of shift
mode then mended two slew misses and added one more:

.. code-block:: text

   [INFO FLW-0991] func mode before the ECO: setup 188.8 ps, hold 0.4 ps, 0 slew and 0 capacitance misses
   [INFO RSZ-0032] Inserted 3 hold buffers.
   [INFO FLW-0991] func mode before the ECO: setup 50.6 ps, hold 12.8 ps, 0 slew and 0 capacitance misses
   [INFO FLW-0992] func mode: nothing to mend
   [INFO FLW-0991] shift mode before the ECO: setup 4629.9 ps, hold -18.5 ps, 0 slew and 0 capacitance misses
   [INFO RSZ-0032] Inserted 13 hold buffers.
   [INFO FLW-0991] shift mode before the ECO: setup 4288.1 ps, hold 4.5 ps, 2 slew and 0 capacitance misses
   [INFO RSZ-0032] Inserted 1 hold buffers.

Sign-off
--------

Every check passed but ``record``, which has no row of release 1.2 in
``runs/signoff.csv`` until a run with ``--record``:

.. code-block:: text

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for kufstein_gbx_1_2: run once with --record, and commit it
   SIGNOFF FAIL kufstein_gbx_1_2 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (s05)
     - Release 1.2 (t02)
   * - standard-cell area
     - 12,449.2 um2
     - 10,619.6 um2 (goal at most 12,070)
   * - power at the workload
     - 112.96 mW
     - 109.19 mW (goal at most 110.9)
   * - hold buffers
     - 6,543, 4.54%
     - 919, 0.79% (target under 3.0%)
   * - placed cells
     - 77,486
     - 69,844
   * - setup slack, func SS
     - +22.3 ps
     - +50.6 ps
   * - hold slack, worst
     - +17.5 ps, FF
     - +4.5 ps, shift FF (``rx_word[585]`` into ``g_rx[8].u_lane.port_word[49]``)
   * - hold slack, func FF
     - +17.5 ps
     - +7.2 ps
   * - static IR drop
     - 1.09%
     - 1.10%
   * - mutants caught, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - router violations, DRC markers
     - 0, 0
     - 0, 0

Power by class (sign-off's table at TT, mW): registers 21.17, clock tree
8.69, logic 5.17, repair and port buffers 2.62, hold buffers 0.04, SRAMs
47.48 and the limits' 24 mW for them. Release 1.1 had 21.26, 8.76, 8.37,
2.56 and 0.51 (run m01). The saving is in the logic, where fractional-drive
cells took 3.2 mW off, and in the hold buffers.

Not checked
-----------

The own checks were not run on this layout. The flow settings changed by a
comment afterwards, so ``make signoff`` (run s06) rebuilds the layout from
placement.
