Run s09: releases 1.0 to 1.3 rebuilt beside kufstein_gbx16
==========================================================

The Makefile now also builds kufstein_gbx16 (``RELEASE=2.0``), and the
folder names of the twelve-lane releases come from a variable of their own,
the clock-sink script reads the schedule that ``SKEW_SCHEDULE`` names, and
the hold repair of ``RELEASE=2.0`` shares release 1.2's settings. To show
that none of this moves a released layout, ``make releases`` (the layouts of
releases 1.0 to 1.3 side by side, then their DEFs against the release runs'
and the abstracts against release 1.0's) ran twice, each time in a clean
clone beside the project's lock with an empty build folder and an empty
``HOME``.

.. list-table::
   :header-rows: 1

   * - Clone of
     - Began
     - Time
     - Beside it
   * - ``b94e4d1``
     - 18:23
     - 39 min
     - kufstein_gbx16's clock tree to GDS and a sign-off run
   * - ``df61d1f``
     - 20:03
     - 41 min
     - a rehearsal of CI and the bench's mutant draws

Both ended the same way:

::

  == abstracts and release DEFs
  release 1.2's abstract LEF equals release 1.0's
  release 1.3's abstract LEF equals release 1.0's
  /work/rel5/build/kufstein_gbx/final.def: OK
  /work/rel5/build/kufstein_gbx_lane_lock_lost/final.def: OK
  /work/rel5/build/kufstein_gbx_1_2/final.def: OK
  /work/rel5/build/kufstein_gbx_1_3/final.def: OK

The DEFs of releases 1.0, 1.1, 1.2 and 1.3 are byte for byte those of runs
s03, s05, s06 and s07 (``b732912c...``, ``ee845fcc...``, ``414a1984...``,
``4411a156...``). Release 1.3's hash is now checked by the target as well.
Commits after ``df61d1f`` change the bench runner, kufstein_gbx16's bench
and targets, records and documents, none of them an input of the four
layouts. No sign-off run was made on the rebuilt layouts.
