Run s10: make signoff of all six configurations from a clean clone
==================================================================

Run s10 is one ``make signoff`` (with its default ``--record``) in a clean
clone of commit ``a862662``, beside the project's lock, with an empty build
folder and ``HOME`` set to a new empty folder, on 15 cores with no other
sign-off run on the machine. The machine had just been replaced: before the
run, ``make signoff`` on commit ``46bbdc2`` in another clean clone had
stopped at ``make packages`` with exit 2, before any layout:

.. code-block:: text

   missing command rumur (Debian package rumur)
   missing Python module pytest (Debian package python3-pytest)
   make: *** [Makefile:441: packages] Error 1

Commit ``a862662`` makes ``make packages`` install what a package serves
and makes ``make signoff`` build and sign off all six configurations whose
figures ``runs/signoff.csv`` holds. To start from the same state, rumur and
pytest were removed again before the run. The target began at 03:42:54 and
ended at 06:17:43 (2 h 35 min) with exit 0 and ``== make signoff passed``.
The CI rehearsal of commit ``cc39021`` (below) ran beside the layouts and
the own checks, and ended before the first sign-off run started.

Order of the target
-------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Ended
   * - ``make packages``: pip installed pytest, apt-get installed rumur, and
       the second check found everything present
     - 03:43
   * - layouts and views in two lanes: release 1.0, the release 1.1 ECO and
       release 1.4 in one, release 1.2, release 1.3 and kufstein_gbx16 in the
       other
     - 04:08
   * - DEFs and abstracts against the recorded runs'
     - 04:08
   * - own checks of releases 1.0 and 1.2, then 1.1 and 1.3, then 1.4 and
       kufstein_gbx16, and the Murphi models beside them
     - 04:15
   * - sign-off of release 1.0, alone
     - 04:35
   * - sign-off of release 1.1, alone
     - 04:54
   * - sign-off of release 1.2, alone
     - 05:12
   * - sign-off of release 1.3, alone
     - 05:29
   * - sign-off of release 1.4, alone
     - 05:48
   * - sign-off of kufstein_gbx16, alone
     - 06:17
   * - ``hold-compare`` of release 1.2, ``hold-classes-1.3``,
       ``hold-compare-1.3``, ``hold-classes-1.4``, ``hold-classes-gbx16``
     - 06:17

Packages
--------

.. code-block:: text

   missing command rumur (Debian package rumur)
   missing Python module pytest (Debian package python3-pytest)
   packages: python3 -m pip install pytest
   packages: apt-get install rumur
   packages: every command and module that make signoff needs is present

``make packages`` was also seen to fail: with a made-up command and a
made-up Debian package (apt-get found no such package, and the check after
it still lacked the command), and with a made-up command that names no
package. ``make packages-bad``, in CI, runs the second case.

Layouts
-------

.. code-block:: text

   release 1.2's abstract LEF equals release 1.0's
   release 1.3's abstract LEF equals release 1.0's
   release 1.4's abstract LEF equals release 1.0's
   /work/rel15/build/kufstein_gbx/final.def: OK
   /work/rel15/build/kufstein_gbx_lane_lock_lost/final.def: OK
   /work/rel15/build/kufstein_gbx_1_2/final.def: OK
   /work/rel15/build/kufstein_gbx_1_3/final.def: OK
   /work/rel15/build/kufstein_gbx_1_4/final.def: 6bb43ed35b46dfd8... as recorded
   /work/rel15/build/kufstein_gbx16/final.def: 048bd58cdbb16102... as recorded

Every DEF came out byte for byte as in its recorded run: releases 1.0 to 1.3
as released (runs s03, s05, s06 and s07, full hashes in the Makefile),
release 1.4 as in runs n01 and n02 (``6bb43ed35b46dfd8e14eb3ec...``) and
kufstein_gbx16 as in run g04 (``048bd58cdbb16102ac40bd6f...``). Runs n02
and g04 recorded only the first 16 hexadecimal digits, and the target
compares those.

Sign-off runs
-------------

.. code-block:: text

   SIGNOFF PASS kufstein_gbx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kufstein_gbx_lane_lock_lost: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kufstein_gbx_1_2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kufstein_gbx_1_3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kufstein_gbx_1_4: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kufstein_gbx16: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures (1.4): cell_area_um2=10807 power_mw=109.38 period_ns=0.931 setup_slack_ns=0.004697 hold_slack_ns=0.015648
   figures (gbx16): cell_area_um2=12689 power_mw=116.13 period_ns=0.931 setup_slack_ns=0.049448 hold_slack_ns=0.012831

``lock`` passed in all six runs, ``frozen`` in those of releases 1.1 to
1.4, and the goals in each run that has them. With ``--record`` the runs
wrote their figures to ``runs/signoff.csv``: the clone's working tree was
unchanged after the run, and each of the 97 figures printed by the six runs
lies within 0.005% of its row (rounding in the printed figures). Every
``rtl`` check left 96 compare points to random cycles, the transmit lanes'
``ready_ones`` registers (46,757, 46,829, 46,828, 46,831 and 46,865 compare
points in releases 1.0 to 1.4, 55,396 in kufstein_gbx16).

Own checks, models and hold
---------------------------

Every own check passed (logs ``checks_1_0`` to ``checks_gbx16``), and the
Murphi models passed. kufstein_gbx16's list in this commit held five checks
(floorplan and pin order, scan shift, targets, views, views read back) and
lacked its four-state simulation, scan-enable proof with bad inputs and
equivalence check; run g05 runs all nine. ``hold-classes-1.3``, ``hold-classes-1.4`` and
``hold-classes-gbx16`` printed ``every class at least 8 ps at FF in both
modes``. Hold at FF by class of end:

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.4, func
     - Release 1.4, shift
     - kufstein_gbx16, func
     - kufstein_gbx16, shift
   * - port
     - +22.0
     - +27.6
     - +15.8
     - +12.8
   * - inside
     - +19.7
     - +19.7
     - +22.7
     - +16.0
   * - scan hop
     - +24.3
     - +15.6
     - +29.3
     - +14.9
   * - SRAM pin
     - +38.8
     - +38.8
     - +43.2
     - +43.2

These are the figures of runs n02 and g04.

CI rehearsal
------------

``.ci/run`` in a clean clone of commit ``cc39021``, with ``HOME`` empty,
beside this run's layouts and own checks: 21 passed, 0 failed, in 24 min
28 s. Its new first steps, ``packages`` and ``packages-bad``, passed. The
machine already had rumur and pytest from this run's ``make packages``, so
that rehearsal installed nothing.
