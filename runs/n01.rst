Run n01: release 1.4, mends, new layout and sign-off
=====================================================

Run n01 brings three mends into the twelve-lane block as a new layout,
release 1.4, and signs it off. The layout was built in the working build at
commit ``ee88111`` (``make layout-1.4``, 07:00 to 07:13, beside a
sixteen-lane bench run), and ``make signoff-1.4`` then ran at commit
``ddec08b``, which changes documents only. That target found release 1.2's
DEF as released and release 1.4's layout current, ran release 1.4's own
checks and its whole sign-off with ``--record``, and read hold by class.

Faults and mends
----------------

Releases 1.0 to 1.3 carry all three faults.

* The receive lane decoded only the skip and diagnostic types from the
  descrambled word, so control words of the sync and scrambler-state types
  from position 2 on passed through as payload.
* The scrambler-state word that gives a locked lane its first state counted
  as a mismatch, so a lane that locked without a state lost lock at the
  second bad word after the good one.
* The logic behind each reset synchronizer took its asynchronously cleared
  output as data, so flops could split at the asserting edge of either
  reset.

The first two are mended in ``gbx_rx_lane.sv`` (all four framing types kept
out of the delivered stream, and the state compared only where the lane has
one). The third adds two plain flops after the cleared stages of every
synchronizer, clears the register port and its requests an edge before the
shadow, and holds the core in reset until the register side has seen the
reset end. The last came from kufstein_gbx16's ``core_reset`` sweep: with
the plain stages alone, a 3 ns core reset pulse during a restart request was
followed by two restarts at 6 of its 16 points, because the core left reset
before the register side saw it and took a request raised in that time.

``make mend-cases`` in the working build:

::

  == limits: on release 1.3, which must fail
  BENCH FAIL at 27522.937 ns: transmit lane 4: payload word 10192 should be 1cab3858567c727bb, received 01a8f5ae3944ca76b (word 10184)
  BENCH FAIL: 70 checks failed in limits
  == limits: mended, which must pass
  BENCH PASS
  == reset split: on release 1.3, which must fail
  FAIL waiting write 7 (edge 1, 38 ps) at 24313.100 ns: LINK_CFG reads 00060104 after its write of 00030005 was acknowledged
  FAIL register reset 7 (edge 2, 6 ps) at 25843.100 ns: the core applies N 12 rate 1 M 4 Lrx 0 Ltx 1 (valid 1), not N 8 rate 1 M 6 Lrx 8 Ltx 9 nor N 12 rate 2 M 8 Lrx 7 Ltx 7
  FAIL status read 9 (edge 3, 13 ps) at 29623.100 ns: reg_rdata is 80000000 outside a read acknowledge (reg_ack 0)
  RESET SPLIT FAIL: 25 checks failed in 12 trials of each case
  == reset split: mended, which must pass
  RESET SPLIT PASS: 12 trials of each case
  == reset reach: on release 1.3, which must fail
  RESET REACH FAIL
  == reset reach: mended, which must pass
  core_rst_n reaches 6 registers, 0 outside the reset synchronizers
  reg_rst_n reaches 3 registers, 0 outside the reset synchronizers
  RESET REACH PASS

On release 1.3's netlist the reset reach lists 134 registers outside the
synchronizers behind ``core_rst_n`` and 53 behind ``reg_rst_n``. The first
state cases of ``limits`` fail on release 1.3's RTL in a copy of the bench
that runs them alone (14 and 4 failed checks); the whole ``limits`` run
stops in its first new case, the framing words. Sign-off's crossing check
does not follow clear pins into the logic behind them, so it passes on
release 1.3's netlist under the narrowed entries too and cannot show the
third fault.

Layout
------

Release 1.2's methods with hold repaired to 10 ps before and after routing,
in the outline, pins and pin order of releases 1.0 to 1.3. The abstract LEF
is byte for byte release 1.2's, and the final DEF's hash begins
``6bb43ed35b46dfd8``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst setup, func SS (flow's timer)
   * - placement
     - +57.1 ps
   * - clock tree
     - +38.8 ps
   * - global route
     - -3.2 ps
   * - detailed route
     - +0.2 ps
   * - post-route repair
     - +5.1 ps

The worst setup path runs from ``tx_req[5]`` into its port register, 605 ps
of the port's budget, an input buffer, the lane's enable gate and five hold
buffers. The register's clock arrives 46 ps before the clock arrival that
the port budgets are counted from, so the input needs hold buffers at FF and
loses that time at SS.

Own checks
----------

::

  checks_1_4 == check-1.4              FLOORPLAN CHECK PASSED, PIN ORDER CHECK PASSED
  checks_1_4 == scan-sim-1.4           SCAN SHIFT PASSED (16 chains of 939 or 940 flops, 6 lockup latches)
  checks_1_4 == targets-1.4            TARGETS CHECK PASSED
  checks_1_4 == xcheck-1.4             XCHECK PASS (RTL and placed netlist)
  checks_1_4 == scan-enable-check-1.4  SCAN ENABLE CASE PASS, SCAN HOLD ENDPOINTS PASS
  checks_1_4 == scan-enable-check-bad-1.4  4 of 4 bad inputs failed the check
  checks_1_4 == equiv-1.4              Verdict: EQUIVALENT (exit 0)
  checks_1_4 == views-check-1.4        VIEWS CHECK PASSED: every port of 8 readings within 5.0 ps

Sign-off
--------

::

  PASS  lock         1 of 1 items passed, 0 s
  PASS  crossings    10 of 10 items passed, 165 s
  PASS  bench        17 of 17 items passed, 182 s
  PASS  slack        42 of 42 items passed, 260 s
  PASS  frozen       4 of 4 items passed, 270 s
  PASS  coverage     3 of 3 items passed, 287 s
  PASS  equiv        6 of 6 items passed, 612 s
  PASS  mutants      2 of 2 items passed, 790 s
  PASS  rtl          7 of 7 items passed, 915 s
          note: not a full proof: 96 of 46865 compare points rest on 20000 random cycles (g_tx[0].u_lane.ready_ones[0][0], ...)
  PASS  goals        5 of 5 items passed, 0 s
  figures: ... synth_cells=62970 cell_area_um2=10807 power_mw=109.38 setup_slack_ns=0.004697 hold_slack_ns=0.015648
  SIGNOFF PASS kufstein_gbx_1_4: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

  == hold-classes-1.4
  hold_classes: every class at least 8 ps at FF in both modes

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (run s08)
     - Release 1.4
   * - setup, func SS
     - +21.1 ps
     - +4.7 ps (``tx_req[5]``)
   * - hold at FF by class, func: port, inside, scan hop, SRAM pin
     - +14.9, +22.5, +25.8, +47.5 ps
     - +22.0, +19.7, +24.3, +38.8 ps
   * - hold at FF by class, shift
     - +12.4, +10.3, +10.1, +47.5 ps
     - +27.6, +19.7, +15.6, +38.8 ps
   * - standard-cell area
     - 10,647.3 um2
     - 10,807.5 um2
   * - power, workload
     - 109.23 mW
     - 109.38 mW
   * - hold buffers
     - 0.92% (1,152 cells)
     - 2.35% (3,821 cells, 254.5 um2)
   * - insertion delay at SS: core, reg, scan
     - 304.8, 157.7, 317.1 ps
     - 299.5, 149.7, 315.6 ps
   * - skew at SS: core, reg, scan
     - 21.8, 4.9, 21.8 ps
     - 20.9, 3.7, 23.3 ps
   * - SRAM clock offsets, SS and FF
     - -64.5 to -56.8, -38.3 to -30.8 ps
     - -64.4 to -60.4, -39.6 to -34.9 ps
   * - IR drop, worst rail
     - 1.10%
     - 1.09%
   * - coverage, lines and branches
     - 99.7%, 99.3%
     - 99.7%, 99.3%
   * - mutants, sign-off draw
     - 28 of 30, 19 of 20
     - 28 of 30, 18 of 20
   * - views against the block
     - within 1.1 ps
     - within 0.8 ps

Setup is met by 4.7 ps, against 21.1 ps in release 1.3. The hold buffers
take 2.35% of the cell area against a bound of 3%, since repair works to
10 ps at FF throughout. Of the sign-off draw's survivors, 11 (the lane map's
``lanes == 9``), 15 (``candidate_wrapped[1]``) and 96 (``wait_age``) are
mutants 10, 15 and 95 of earlier draws, with their written arguments in the
bench README. Survivor 92 is new: the reset value of ``status_req_last`` in
the core's hold stuck at 0. The core now leaves reset only after the
register side has seen the reset end, and the register side drops its
status request while it sees the core in reset, so the request is low when
the core leaves reset, and the register side can raise it again no sooner
than a ``reg_clk`` edge later, long after the core's three-cycle exit. The
reset value 1 then changes nothing at the ports, and the bench README gives
this argument. This run is not
a release run (``--release``), and no DRC draws beyond sign-off's own were
made on release 1.4.
