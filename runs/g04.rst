Run g04: kufstein_gbx16 on release 1.4's sources, second layout and sign-off
===========================================================================

Run g04 lays out kufstein_gbx16 anew on release 1.4's sources, with twelve
credits a transmit lane and the outline of its second RTL freeze
(``runs/rtl_freeze_gbx16.rst``), and signs it off. The layout and the
sign-off ran in the working build, ``make layout-gbx16`` at commit
``b1ce727`` and ``make signoff-gbx16`` at ``cd8f3dc``, which changes the
bench README only.

Row latency at sixteen lanes
----------------------------

With ten credits, rows took 9 and 10 cycles at N = 16, 6.25 Gb/s, M = 4,
against the bound of eight. The bench run ``rate_6g25`` now has that
setting with lane 0 writing each row last, the far end 200 ppm fast and
transmit requests up to three cycles behind the word clock. ``make
mend-cases`` runs it on a copy of the RTL with ten credits and on the
design:

::

  == row latency at sixteen lanes: on kufstein_gbx16 with ten credits, which must fail
  BENCH FAIL at 38558.300 ns: ROW_LATENCY_MAX reads 0000000a, expected 8 to 8 cycles
  BENCH FAIL: 1 checks failed in rate_6g25
  == row latency at sixteen lanes: mended, which must pass
  BENCH PASS

First sign-off and its cause
----------------------------

The first layout on these sources repaired hold to 10 ps after routing, as
the first pass had. Its sign-off passed every check but ``goals``, whose
hold goal read 5.96 ps against 8, at shift SS from ``scan_in[4]`` to
``u_regs.u_core_level_sync.first_stage[1]/SI``. Hold by class failed too,
at shift FF on ports (+7.9 ps, ``rx_word[571]`` into
``g_rx[8].u_lane.port_word[35]``). The flow's timer had read both paths at
10 ps or more. Sign-off refers each input budget to a register of the clock
tree, here a ``core_clk`` register of receive lane 11, while the capturing
flop of the scan input sits on the register clock's tree, and the flow's
timer does not follow that reference. ``make hold-compare`` put the flow up
to 2.5 ps on the optimistic side at FF in shift mode, and at SS in shift
mode the flow had read 11.9 ps as its worst hold before its repair, where
sign-off read 5.96 ps on the scan input.

The post-route repair of ``flow/config_gbx16.mk`` now works to 15 ps
(``ECO_HOLD_MARGIN``) instead of 10. Repair before routing stays at 10 ps.
The layout was made again from an empty build folder.

Layout
------

Detailed routing ended with 0 violations, and so did the routing of each
repair session. The repair sessions read, before their repair:

.. list-table::
   :header-rows: 1

   * - Session
     - Setup
     - Hold
     - Cells new or resized
   * - func FF
     - +181.1 ps
     - +7.9 ps
     - 172
   * - func SS
     - +49.5 ps
     - +31.1 ps
     - 0
   * - shift FF
     - +4,625 ps
     - +5.2 ps
     - 518
   * - shift SS
     - +4,273 ps
     - +29.9 ps
     - 0

The final DEF's hash begins ``048bd58cdbb16102``. The post-route repair
added 683 hold buffers, and the block holds 2,449 (1.41% of the cell area).

Own checks
----------

The first own check of ``make signoff-gbx16`` failed, because
``doc/pin_order_gbx16.rst`` still gave the pins of the first outline. It
was written again from this layout's DEF (``make doc-tables RELEASE=2.0``),
and the check then passed. The other checks of the target passed in the
same run, and the remaining ones were run after it:

::

  FLOORPLAN CHECK PASSED
  PIN ORDER CHECK PASSED                       (after the table was written again)
  SCAN SHIFT PASSED                            16 chains of 1,117 or 1,118 flops, 5 lockup latches
  TARGETS CHECK PASSED
  VIEWS CHECK PASSED: every port of 8 readings within 5.0 ps
  XCHECK PASS                                  3007 core cycles and 280 register cycles
  SCAN HOLD ENDPOINTS PASS
  4 of 4 bad inputs failed the check
  Verdict: EQUIVALENT (exit 0)

Sign-off
--------

::

  PASS  slack        42 of 42 items passed, 251 s
  PASS  mutants      2 of 2 items passed, 832 s
  PASS  rtl          7 of 7 items passed, 1026 s
  PASS  goals        3 of 3 items passed, 0 s
  figures: ... synth_cells=74194 die_area_um2=27514 cell_area_um2=12689 power_mw=116.13 setup_slack_ns=0.049448 hold_slack_ns=0.012831
  SIGNOFF PASS kufstein_gbx16: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

  == hold-classes-gbx16
  hold_classes: every class at least 8 ps at FF in both modes

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass (run g03)
     - Run g04
   * - die
     - 205.362 x 128.520 um
     - 209.682 x 131.220 um
   * - cells synthesized
     - 70,973
     - 74,194
   * - setup, func SS
     - +48.7 ps
     - +49.4 ps
   * - hold at FF by class, func: port, inside, scan hop, SRAM pin
     - +14.6, +23.4, +26.6, +29.6 ps
     - +15.8, +22.7, +29.3, +43.2 ps
   * - hold at FF by class, shift
     - +10.4, +23.4, +10.1, +29.6 ps
     - +12.8, +16.0, +14.9, +43.2 ps
   * - standard-cell area
     - 12,064 um2
     - 12,689 um2
   * - hold buffers
     - 1.37% (2,102 cells)
     - 1.41% (2,449 cells)
   * - power, workload
     - 114.53 mW
     - 116.13 mW
   * - insertion delay at SS: core, reg, scan
     - 301.6, 142.1, 319.4 ps
     - 305.9, 148.3, 321.7 ps
   * - skew at SS: core, reg, scan
     - 24.6, 5.3, 24.6 ps
     - 16.8, 6.9, 30.6 ps
   * - SRAM clock offsets, SS and FF
     - -68.7 to -62.0, -38.1 to -34.0 ps
     - -65.8 to -63.5, -39.0 to -33.7 ps
   * - IR drop, worst rail
     - 1.09%
     - 1.01%
   * - coverage, lines and branches
     - 99.7%, 99.3%
     - 99.7%, 99.3%
   * - mutants, sign-off draw
     - 28 of 30, 19 of 20
     - 27 of 30, 17 of 20
   * - views against the block
     - within 1.5 ps
     - within 1.4 ps

The sign-off draw's survivors are 0 (transmit lane 4 takes a word without a
credit), 11, 15, 92, 96 and 97 (receive lane 14's ``diag_word`` stuck at 1).
Mutant 0 was caught on the first pass by a lane that ran out of its ten
credits, which twelve credits no longer do. The DRC deck ran on 59 of the
die's 294 windows, and no other window was drawn. This is not a release
run, and the layout is not released.
