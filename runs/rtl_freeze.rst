RTL freeze
==========

The RTL was frozen at commit ``61ea112``, the last commit that changes
``rtl/``. Later work changes the testbench, the flow and the documents only.
An RTL change after this point needs a reason from a report, a review row or
a failing test.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Source
   * - ``RX_LANES``
     - 12
     - ``r01_trial_synthesis.rst``
   * - synthesized cells
     - 65,142 (15,005 registers, 12,384 um2)
     - synthesis of run d07
   * - die
     - 205.956 x 128.520 um (1.60:1)
     - ``flow/outline.py`` on that netlist, run d07
   * - core
     - 201.636 x 124.200 um
     - as above
   * - starting utilization
     - 54.09%
     - ``make targets`` on run d07

The outline is still derived from the netlist by ``flow/outline.py`` at every
floorplan. Synthesis repeats exactly from the frozen RTL, so the outline
above is reproduced, but it is not yet typed into ``flow/config.mk``.

Coverage and mutants at the freeze, from the bench at commit ``6faf081``:
99.7% of lines and 99.3% of branches, 26 of 30 mutants over all modules and
19 of 20 in control logic. The uncovered branch is the row-latency monitor's
overflow arm, which needs four complete rows waiting at once; no run reached
it, and no exclusion was written for it.
