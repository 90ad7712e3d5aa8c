Run n02: release run of release 1.4
===================================

Run n02 is one ``make signoff-1.4 SIGNOFF_FLAGS=--release`` in a clean
clone of commit ``adb64d7``, beside the project's lock, with an empty build
folder. The target checked the installed packages, built release 1.2's
layout and release 1.4's layout and views side by side, compared release
1.2's DEF with its release hash and the two abstracts, ran release 1.4's own
checks and then its sign-off under the release bars, and read hold by class
of end from that run. It began at 17:19 and ended at 17:50. During the
sign-off run only single bench simulations of four threads ran beside it.

Layouts
-------

::

  /work/rel14/build/kufstein_gbx_1_2/final.def: OK
  release 1.4's abstract LEF equals release 1.2's

Release 1.4's final DEF (``6bb43ed35b46dfd8...``) is byte for byte that of
run n01, so the layout figures of run n01 stand for this run.

Own checks
----------

::

  FLOORPLAN CHECK PASSED
  PIN ORDER CHECK PASSED
  SCAN SHIFT PASSED
  TARGETS CHECK PASSED
  XCHECK PASS
  SCAN ENABLE CASE PASS
  SCAN HOLD ENDPOINTS PASS
  4 of 4 bad inputs failed the check
  Verdict: EQUIVALENT (exit 0)
  VIEWS CHECK PASSED: every port of 8 readings within 5.0 ps

Sign-off
--------

::

  PASS  lock         1 of 1 items passed, 0 s
  PASS  frozen       4 of 4 items passed, 256 s
  PASS  mutants      2 of 2 items passed, 689 s
  PASS  rtl          7 of 7 items passed, 945 s
          note: not a full proof: 96 of 46865 compare points rest on 20000 random cycles (g_tx[0].u_lane.ready_ones[0][0], ...)
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  figures: ... synth_cells=62970 die_area_um2=26469 cell_area_um2=10807 power_mw=109.38 setup_slack_ns=0.004697 hold_slack_ns=0.015648
  SIGNOFF PASS kufstein_gbx_1_4: 30 passed; not applicable: antenna, rebuilt, levels, faults

  == hold-classes-1.4
  hold_classes: every class at least 8 ps at FF in both modes

Every figure equals run n01's, and ``record`` found each within its
tolerance of ``runs/signoff.csv``. The mutant draw caught 28 of 30 and 18 of
20 in control logic, with survivors 11, 15, 92 and 96, each answered in the
bench README. The DRC deck ran on 55 of the die's 273 windows, and no
further window was drawn on release 1.4.
