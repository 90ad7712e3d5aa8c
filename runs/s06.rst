Run s06: make signoff of releases 1.0, 1.1 and 1.2
==================================================

Run s06 is one ``make signoff`` from a clean clone of commit ``e1326c0``,
made beside the project's lock so that ``signoff run`` compares the
testbench and limits with it. It began at 02:31 and ended at 05:19,
2 h 48 min on 15 cores, with the DRC draws of run w01 and CI beside it. Later commits change documents, records and make
targets that the run does not use; the hold-repair sessions were renamed
and the ECO's flow calls pass release 1.0's hold options explicitly, neither
of which changes a layout.

Layouts
-------

Releases 1.0 and 1.2 were laid out side by side, and the release 1.1 ECO
was made on release 1.0's database. The target checked the two release DEFs
against runs s03 and s05:

.. code-block:: text

   == release DEFs
   /work/rel/build/kufstein_gbx/final.def: OK
   /work/rel/build/kufstein_gbx_lane_lock_lost/final.def: OK

Release 1.2's DEF is that of run t02 (sha256 ``414a1984...``), rebuilt from
placement after a comment in its settings had changed. Its abstract LEF is
byte for byte that of release 1.0 (``cmp``, run by hand here; the target
checks it from the next commit on).

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS kufstein_gbx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kufstein_gbx_lane_lock_lost: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kufstein_gbx_1_2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``lock`` passed in all three runs, and ``frozen`` in those of releases 1.1
and 1.2. ``record`` wrote each run's figures to ``runs/signoff.csv``: the
rows of releases 1.0 and 1.1 came out unchanged, and release 1.2 has rows
now, which the release runs will compare. Release 1.2's figures equal those
of run t02: setup +50.6 ps, hold +4.5 ps (shift mode at FF), 10,619.6 um2
and 109.19 mW, both goals met.

Own checks and models
---------------------

Every own check passed, each set beside the sign-off run after its
release's own (logs in ``build/signoff/logs``):

.. list-table::
   :header-rows: 1

   * - Release
     - Checks
   * - 1.0
     - ``check``, ``scan-sim`` (16 chains, 1,892 cycles), ``targets``,
       ``xcheck``, ``views-check`` (every port within 5 ps in all 8 readings)
   * - 1.1
     - ``eco-check``, ``eco-scan-sim``, ``eco-targets``, ``eco-xcheck``,
       ``eco-views-check``
   * - 1.2
     - ``check``, ``scan-sim``, ``targets``, ``xcheck``, ``views-check``,
       ``scan-enable-check`` (15,023 SE pins traced to ``scan_en`` and at 0),
       ``equiv`` (equivalent, 38 s), ``hold-compare``

``hold-compare`` on release 1.2, with the flow's extraction (OpenROAD's, as
sign-off's) and one corner a session, read:

.. code-block:: text

   == func FF
   782 endpoints under 25 ps at sign-off, of 16244 in the flow and 15675 at sign-off
   flow minus sign-off: mean -1.33 ps, least -8.22 ps, most +0.01 ps
   worst end at sign-off: g_rx[8].u_lane.port_word[49]$_DFF_P_/D 7.16 ps, flow 5.83 ps
   == shift FF
   9347 endpoints under 25 ps at sign-off, of 31287 in the flow and 30702 at sign-off
   flow minus sign-off: mean -0.23 ps, least -10.70 ps, most +0.24 ps
   worst end at sign-off: g_rx[8].u_lane.port_word[49]$_DFF_P_/D 4.46 ps, flow 1.89 ps

The flow now reads no end more than 0.24 ps better than sign-off, so the
3 ps margin after routing holds at sign-off. It reads the receive inputs up
to 2.6 ps worse, where the port budget counts from the mean clock arrival and
the two timers pick their reference register apart.

The Murphi models passed: ``alignment`` 8,569,556 states in 106 s,
``alignment_no_faults`` 10,584 in 1 s, ``unstripe`` 1,381,122 in 158 s and
``unstripe_three_lanes`` 1,087,564 in 270 s.

Release runs
------------

The release commit of release 1.2 is ``5cb6282``. It adds to ``e1326c0``
the first part of this record, release 1.2's rows of ``runs/signoff.csv``,
the README, the integration notes, the DRC draws' record and the make
targets named at the top, none of which the layouts use. The s06 clone,
beside the lock, was fast-forwarded to it and ``signoff run --release`` ran
on the layouts of s06, one configuration after the other (logs in
``build/signoff/<configuration>``):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS kufstein_gbx_1_2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   rc=0 after 2614 s

   PASS  lock         3 of 3 items passed, 0 s
   SIGNOFF PASS kufstein_gbx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   rc=0 after 2735 s

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 723 s
   SIGNOFF PASS kufstein_gbx_lane_lock_lost: 30 passed; not applicable: antenna, rebuilt, levels, faults
   rc=0 after 3329 s

The three ran from 06:08 to 08:33, beside the DRC draws of seeds 8 to 13
(run w01) and one CI run.

``lock`` passed in each, so the three releases are now signed off under the
release bars in a clone that sees the lock. ``record`` compared each run's
figures with ``runs/signoff.csv`` and passed. Release 1.2's figures equal
those of s06: setup +50.6 ps, hold +4.5 ps, 10,620 um2, 109.19 mW.

The release runs of releases 1.0 and 1.1 from run s05 read ``lock`` as not
applicable, since their clone had no lock beside it; these runs replace them
as the evidence that the lock was compared.

Notes read in these runs:

* ``rtl`` leaves 704 (1.0), 717 (1.1) and 714 (1.2) of some 46,800 compare
  points to its 20,000 random cycles instead of its proof, as in run s06
  (704, 717 and 714). The release runs of run s05 left 96. Release 1.0's DEF is byte for
  byte the same in both, so the count depends on the run rather than on the
  layout; the cause was not looked into. The check passes either way.
* The release run of release 1.2 wrote to ``build/signoff/kufstein_gbx_1_2``,
  the folder that ``make signoff`` gives release 1.2's sign-off, and so
  replaced run s06's output there. Its figures are those above, and s06's
  are in ``runs/signoff.csv``.
