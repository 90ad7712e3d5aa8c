Run q01: compare points left to random cycles by the rtl check
===============================================================

Sign-off's ``rtl`` check proves the final netlist against the RTL register by
register and leaves what it cannot prove to 64 random runs of 20,000 cycles.
The release runs of run s05 left 96 of 46,757 compare points to those runs on
release 1.0 and 1.1. Run s05's own ``make signoff`` left 683 on release 1.0,
and every run of run s06 left 704 to 717 on releases 1.0 to 1.2, its release
runs among them.

Cause
-----

The check writes the points that its first pass leaves into ``abc.aig`` in its
folder and hands them to a second proof step, whose command line stands in
``abc.log.cmd``. In each run that left about 700 points, ``abc.log`` is empty
and no rest file was written, so the step was stopped before it ended. In
the runs that left 96, the step wrote its log and rest file about two minutes
after it started.

.. list-table::
   :header-rows: 1

   * - Run, release 1.0 unless named
     - Load beside it
     - Proof step
     - Points left to random cycles
   * - s05 release run
     - none
     - ended after about 2 min
     - 96
   * - s05 ``make signoff``, release 1.1
     - own checks
     - ended
     - 96
   * - s05 ``make signoff``
     - own checks and models
     - cut off
     - 683
   * - s06 ``make signoff`` and release runs, releases 1.0 to 1.2
     - own checks, DRC draws, CI
     - cut off
     - 704 to 717
   * - q01, ``--only rtl`` alone
     - light (load about 2 to 4 on 15 cores)
     - cut off
     - 683
   * - q01, ``--only rtl`` with ``patience = 2``
     - heavy (load about 17)
     - ended after 2 min
     - 96

The same step, run by hand from its command line on a copy of ``abc.aig``
from the light-load run, ended after 124 s with exit 0. The step's time-out
therefore lies close to its run time on this block, and small differences in
machine speed decide whether it ends. Load alone is not the cause, since
the light-load run was cut off as well.

Fix
---

Every sign-off configuration sets ``patience = 2``, which doubles the
command's time-outs (``signoff help``: for a large design). Under a load of
about 17, the check then left 96 points, as in run s05's release runs. The
bars do not change.

Later runs on release 1.3 show that twice the time-outs are not always
enough under load:

.. list-table::
   :header-rows: 1

   * - Run
     - Beside it
     - Points left to random cycles
   * - f01, working build
     - mutant draws, bench runs and own checks
     - 96
   * - s07, ``make signoff-1.3`` in a clean clone
     - its own checks and three DRC draws
     - 686

So load does decide, once the time-out is doubled, and a release run's
``rtl`` check must have the machine to itself, with no DRC draw, CI or other
sign-off beside it.

Run s08 then ran ``make signoff`` with its own checks first and its four
sign-off runs one at a time, nothing beside them: every ``rtl`` check left 96
points, on releases 1.0 to 1.3 (``runs/s08.rst``).

Not checked
-----------

The time-out itself was not read from the command, whose scripts are not the
project's. The 96 points that remain are the transmit lanes' ready flags and
the like that the proof leaves in every run; their cause was not looked into.
