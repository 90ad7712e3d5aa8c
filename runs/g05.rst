Run g05: make signoff-gbx16 with kufstein_gbx16's whole list of own checks
==========================================================================

Run g05 is one ``make signoff-gbx16`` (with its default ``--record``) in a
clean clone of commit ``5dd500d``, beside the project's lock, with an empty
build folder and ``HOME`` set to a new empty folder, on 15 cores.

Why it was run
--------------

Until ``5dd500d``, ``GBX16_OWN_CHECKS`` held ``check-gbx16``,
``scan-sim-gbx16``, ``targets-gbx16``, ``views-gbx16`` and
``views-check-gbx16`` only. So ``make signoff-gbx16`` (runs g03 and g04) and
``make signoff`` (run s10) signed off kufstein_gbx16 without its four-state
simulation, which the requirements count among the scripts of sign-off,
and without three checks that the README gives it: the proof that
``scan_en`` holds every SE pin low in func mode, on which the scan-input
hold exception rests, that proof on its four bad inputs, and the
equivalence of its placed netlist with the RTL. In run g04 these four were
run by hand after the target, and passed. Every other configuration's list
held its four-state simulation. Commit ``5dd500d`` adds ``xcheck-gbx16``,
``scan-enable-check-gbx16``, ``scan-enable-check-bad-gbx16`` and
``equiv-gbx16`` to the list, which ``make signoff`` and ``make
signoff-gbx16`` both run. No layout script changed.

Course of the run
-----------------

The first start, at 07:33:09, stopped after 4 s at ``make packages`` with
exit 2 and before any layout: the CI rehearsal below had started two
seconds later in another clone, and its own ``make packages`` held the
package manager's lock, so this run's ``apt-get install rumur`` failed:

.. code-block:: text

   E: Could not get lock /var/lib/dpkg/lock-frontend. It is held by process 6923 (apt-get)
   packages: apt-get install rumur failed
   missing command rumur (Debian package rumur)
   make: *** [Makefile:480: packages] Error 1

The rehearsal's ``apt-get`` then installed rumur. The target was started
again at 07:34:35 in the same clone, whose build folder the first start had
left empty, and ended at 08:18:54 (44 min) with exit 0.

.. list-table::
   :header-rows: 1

   * - Step
     - Ended
   * - ``make packages``: everything present
     - 07:34
   * - layout, GDS and views (``make layout-gbx16``)
     - 07:43:57
   * - own checks, nine in a row, log ``checks_gbx16``
     - 07:46:53
   * - sign-off run
     - 08:18:39
   * - hold by class of end (``make hold-classes-gbx16``)
     - 08:18:54

The CI rehearsal ran beside the layout, the own checks and the first 12
minutes of the sign-off run (until 07:59:09), so the sign-off run did not
have the machine to itself for that time.

The final DEF is byte for byte that of runs g04 and s10:

.. code-block:: text

   048bd58cdbb16102ac40bd6f9e8055e49c133b74742525797243fc1548fc2bad  build/kufstein_gbx16/final.def

Own checks
----------

All nine passed. Excerpts of ``build/signoff/logs_gbx16/checks_gbx16.log``:

.. code-block:: text

   == check-gbx16
   FLOORPLAN CHECK PASSED
   PIN ORDER CHECK PASSED
   == scan-sim-gbx16
   scan shift passed: 16 chains, 2252 cycles
   SCAN SHIFT PASSED
   == targets-gbx16
   TARGETS CHECK PASSED
   == xcheck-gbx16
   xcheck: 3007 core cycles and 280 register cycles checked, 60 accesses, no unknown output
   XCHECK PASS                                  (RTL)
   xcheck: 3007 core cycles and 280 register cycles checked, 60 accesses, no unknown output
   XCHECK PASS                                  (placed netlist)
   == scan-enable-check-gbx16
   scan flops: 17879
   SE pins from scan_en through buffers, proved 0: 17879
   SI pins under the hold exception: 17879, on cells not proved: 0
   clock gates: 24, SE at 0: 24
   SCAN ENABLE CASE PASS
   setup-checked endpoints: 37148 without the exception, 37148 with it, difference 0
   SCAN HOLD ENDPOINTS PASS
   == scan-enable-check-bad-gbx16
   == without_case: exit 1
   == tie: exit 1
   == functional: exit 1
   == empty: exit 1
   4 of 4 bad inputs failed the check
   == equiv-gbx16
   equivalence: exit 0 after 18 s               (equivalent, with scan_en = 0 and scan_mode = 0)
   == views-gbx16
   == views-check-gbx16
   VIEWS CHECK PASSED: every port of 8 readings within 5.0 ps

Sign-off
--------

Excerpt of the run's output (``build/signoff/kufstein_gbx16``):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 832 s
   PASS  mutants      2 of 2 items passed, 1013 s
   PASS  rtl          7 of 7 items passed, 1124 s
           note: not a full proof: 96 of 55396 compare points rest on 20000 random cycles (g_tx[0].u_lane.ready_ones[0][0], ...)
   PASS  gatesim      24 of 24 items passed, 1149 s
   PASS  exceptions   3 of 3 items passed, 1904 s
           note: not proved here, and so in need of the project's proof or assertion: the multicycle paths, or false paths inside one clock, at constraints/kufstein_gbx_scan.sdc:22
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=74194 die_area_um2=27514 cell_area_um2=12689 power_mw=116.13 setup_slack_ns=0.049448 hold_slack_ns=0.012831
   SIGNOFF PASS kufstein_gbx16: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   hold_classes: every class at least 8 ps at FF in both modes

The 17 figures written to ``runs/signoff.csv`` equal its kufstein_gbx16 row
(the clone's tree was unchanged afterwards). The exception that sign-off
leaves to the project, ``constraints/kufstein_gbx_scan.sdc`` line 22, is the
one that ``scan-enable-check-gbx16`` proves above. Hold at FF by class of
end is that of run g04: func +15.8 (port), +22.7 (inside), +29.3 (scan hop),
+43.2 ps (SRAM pin); shift +12.8, +16.0, +14.9, +43.2 ps.

CI rehearsal
------------

``.ci/run`` in a clean clone of commit ``5dd500d``, with ``HOME`` empty,
from 07:33:13 to 07:59:09: 21 passed, 0 failed, in 26 min, beside this run.
Its ``packages`` step installed rumur.
