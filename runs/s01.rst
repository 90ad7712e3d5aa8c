Runs s01 and s02: the whole sign-off
====================================

s01 ran every check but the function group on the first routed layout (run
d02's files, before the clock-step names were made unique). s02 ran every
check on the layout of run d07.

s01
---

.. code-block:: text

   ERROR rtl   yosys exited with 1: final.v:285735: ERROR: Cannot add cell `\clock_early_0' because
               a signal with the same name was already created
   FAIL  parasitics  11 of 75853 loaded nets have no or partial parasitics: clock_early_0, ...
   FAIL  slack  hold/shift/SS: -0.007931 ns, scan_in[3] to u_regs.status_addr[5]$_DFFE_PP_/SI
   FAIL  electrical  slew/func/SS: 16 pins over; port_buffers: 16 ports meet logic with no buffer
   FAIL  routing  rules/Metal_Spacing/M4: 10 ...

The clock steps gave a buffer and its net one name, so the netlist could not
be read and those clock nets had no parasitics. The scan enable tree missed
slew and the scan outputs had no port buffer. Runs d03 to d07 fixed these
(see ``d01.rst``).

s02
---

.. code-block:: text

   SIGNOFF FAIL kufstein_gbx (not signed off): 25 passed; failed: routing, ir; open: goals
   figures: setup_slack_ns=0.011348 hold_slack_ns=0.003553 power_mw=112.52 synth_cells=65134
   PASS  slack        42 of 42 items passed
   PASS  electrical   13 of 13 items passed
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  ir           drop/VDD: 5.1883 % (at most 2.5), 36.3 mV at u_deskew.g_macro[6].u_sram.u_macro
                      drop/VSS: 4.5626 % (at most 2.5), 31.9 mV at u_deskew.g_macro[4].u_sram.u_macro
   FAIL  routing      rules/Metal_Spacing/M4: 12, VDD and _016948_ at 94.197 67.932 um, ...

.. list-table::
   :header-rows: 1

   * - Check
     - s01
     - s02
   * - rtl, equiv, structure, crossings, power
     - error (netlist not readable)
     - pass
   * - parasitics
     - 11 nets missing
     - pass
   * - slack
     - hold -7.9 ps in shift mode
     - pass
   * - electrical
     - 16 slews, 16 port buffers
     - pass
   * - routing
     - 13 markers
     - 12 markers
   * - ir
     - not run (netlist)
     - VDD 5.19%, VSS 4.56%

Both open items sit at the SRAMs. The drop peaks on the macros, whose 3 mW
each enter the grid through their M4 supply stripes, where some M5 vias were
not placed and the denser M7 and M8 straps cover only the macro and 1 um.
The spacing markers come from the run-time copy of the SRAM abstract that
the router used: its supply stripes start 0.12 um inside the edge, while the
kit's, which the sign-off command checks, start at 48 nm. Neither was fixed
in this session; both stand in ``signoff/pending``.
