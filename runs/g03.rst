Run g03: make signoff-gbx16 from a clean clone
==============================================

Run g03 is one ``make signoff-gbx16`` in a clean clone of commit
``ed98787``, beside the project's lock, with an empty build folder and an
empty ``HOME``. The target checked the installed packages, built
kufstein_gbx16 from its patched sources to GDS and views, ran its own checks
and then its whole sign-off with ``--record`` in both modes, and read hold
by class of end from that run. It began at 20:29 and took 95 minutes, the
layout beside a CI rehearsal and ``make releases`` for its first 40 minutes
and the sign-off run with the machine to itself but for the start of a
second CI rehearsal.

Layout
------

The final DEF (``c91fb6f2...``) and the synthesized netlist are byte for
byte those of run g02's layout in the working build, so the layout figures
of run g02 stand for this run.

Own checks
----------

::

  checks_gbx16 == check-gbx16
  checks_gbx16 == scan-sim-gbx16
  checks_gbx16 == targets-gbx16
  checks_gbx16 == views-gbx16
  checks_gbx16 == views-check-gbx16

  FLOORPLAN CHECK PASSED
  PIN ORDER CHECK PASSED
  SCAN SHIFT PASSED
  TARGETS CHECK PASSED
  VIEWS CHECK PASSED: every port of 8 readings within 5.0 ps

The views read back within 1.5 ps of the routed block at SS and 0.8 ps at
FF in both modes.

Sign-off
--------

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  bench        17 of 17 items passed, 400 s
  PASS  coverage     3 of 3 items passed, 486 s
  PASS  slack        42 of 42 items passed, 630 s
  PASS  lvs          7 of 7 items passed, 852 s
  PASS  power        4 of 4 items passed, 1167 s
  PASS  routing      5 of 5 items passed, 1758 s
  PASS  ir           2 of 2 items passed, 1774 s
  PASS  drc          3 of 3 items passed, 1874 s
  PASS  equiv        6 of 6 items passed, 1905 s
  PASS  gatesim      24 of 24 items passed, 1930 s
  PASS  mutants      2 of 2 items passed, 1962 s
  PASS  rtl          7 of 7 items passed, 2596 s
          note: not a full proof: 96 of 52124 compare points rest on 20000 random cycles (g_tx[0].u_lane.ready_ones[0][0], ...)
  PASS  exceptions   3 of 3 items passed, 3843 s
  PASS  clocks       13 of 13 items passed, 3846 s
  PASS  sdc          22 of 22 items passed, 3849 s
  PASS  goals        3 of 3 items passed, 0 s
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  figures: bench_throughput_gbps=185.06 bench_row_latency_max=5 ... cell_area_um2=12064 power_mw=114.53 period_ns=0.931 setup_slack_ns=0.04868 hold_slack_ns=0.010065
  SIGNOFF PASS kufstein_gbx16: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

  == hold-classes-gbx16
  hold_classes: every class at least 8 ps at FF in both modes

The verdict is SIGNOFF PASS with no failing class, and ``lock`` passed, so
the limits in the checkout are the specification's. The goals were the
throughput (185.06 against 184.0 Gb/s), hold at FF (10.07 ps against 8) and
the die area of the RTL freeze (26,393 against 26,394 um2). Hold at FF by
class equals run g02's: func port +14.6, inside +23.4, scan hop +26.6, SRAM
pin +29.6 ps; shift +10.4, +23.4, +10.1 and +29.6 ps. The figures went to
``runs/signoff.csv``.

This is not a release: kufstein_gbx16 is in work, the specification's
limits do not yet hold its outline, and no release run (``--release``) was
made. The DRC deck ran on 55 of the die's 273 windows, and no other window
was drawn.
