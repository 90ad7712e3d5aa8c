Run p06: barred cells from the setup repair
===========================================

The floorplan check traced only 20 flops into four of the chains, because
repair had put inverter pairs on the nets between flops. Tracing through
them, the chains were whole, and the check now follows buffers and inverter
pairs. Counting the cells showed the larger fault: 27,000 instances of the
``xp`` sizes that the platform bars for pin access, such as ``XOR2xp5`` and
``INVxp33``.

The hook that repairs setup after detailed placement runs in a new session,
and the flow sets its list of barred cells only in the steps that it repairs
in. The hook now sets it before repair.

.. list-table::
   :header-rows: 1

   * - Run
     - Barred cells placed
     - Area change by repair
     - Worst setup slack (ps)
   * - p06
     - 27,300
     - -4.2%
     - +62.5
   * - p07
     - 0
     - +0.4%
     - +49.8

p07 also has twelve receive lanes in place of sixteen, so its slack is not
only the repair's.
