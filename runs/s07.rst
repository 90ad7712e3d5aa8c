Run s07: make signoff-1.3 from a clean clone
=============================================

Run s07 is one ``make signoff-1.3`` in a clean clone of commit ``76042e3``,
beside the project's lock, so that ``signoff run`` compares the limits with
it. Its build folder began empty at commit ``35ae14a``, where ``make
layouts-1.3`` built the release 1.1 sources and the release 1.2 layout; the
release 1.2 inputs of the two commits are the same, so at ``76042e3`` make
found that layout current and built release 1.3 anew, from its sources on.
The target began at 12:14 and ended at 13:38, 1 h 24 min on 15 cores, with
CI and three DRC draws of run w02 beside it for part of the time. Later
commits change records, documents and the tools' README.

Layouts
-------

.. code-block:: text

   == abstract and release 1.2 DEF
   release 1.3's abstract LEF equals release 1.2's
   /work/rel2/build/kufstein_gbx_1_2/final.def: OK

The release 1.2 DEF is the released one (``414a1984...``). Release 1.3's DEF
(``4411a156...``) is byte for byte that of run f01 in the working build, so
the layout figures of run f01 and its own checks hold for this run.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS kufstein_gbx_1_3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  lock         1 of 1 items passed
   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  goals        5 of 5 items passed
   figures: cell_area_um2=10647 power_mw=109.23 setup_slack_ns=0.021115 hold_slack_ns=0.010104

``record`` wrote the run's 16 figures to ``runs/signoff.csv``. The ``rtl``
check left 686 of 46,831 compare points to random cycles, where run f01 left
96: its proof step was cut off again, with three DRC draws beside it (run
q01).

Own checks
----------

Every own check of release 1.3 passed: ``check-1.3``, ``scan-sim-1.3``
(sixteen chains of 939 flops), ``targets-1.3``, ``xcheck-1.3``,
``views-check-1.3`` and ``scan-enable-check-1.3``, then
``hold-classes-1.3`` and ``hold-compare-1.3``:

.. code-block:: text

   hold_classes: every class at least 8 ps at FF in both modes
   == func FF
   flow minus sign-off: mean -0.91 ps, least -1.00 ps, most +0.08 ps
   worst end at sign-off: g_rx[6].u_lane.port_word[37]$_DFF_P_/D 14.89 ps, flow 13.92 ps
   == shift FF
   flow minus sign-off: mean -0.20 ps, least -2.42 ps, most +0.24 ps
   worst end at sign-off: g_rx[1].u_lane.header_errors[2]$_DFFE_PP_/SI 10.10 ps, flow 10.19 ps

The flow read hold at most 0.24 ps better than sign-off, so its 10 ps margin
left sign-off at least 10.1 ps.

Not run
-------

``make signoff`` of all four releases and the release runs
(``signoff run --release``) on the configurations of releases 1.0, 1.1 and
1.2 were not run at this commit.
