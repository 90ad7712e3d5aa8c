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

Not run
-------

The release runs (``signoff run --release`` on the three configurations)
were not made in this session.
