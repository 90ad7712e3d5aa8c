Run s08: make signoff of all four releases, with the release runs
==================================================================

Run s08 is one ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of
commit ``977adac``, beside the project's lock, with an empty build folder.
The flag makes the target's four sign-off runs the release runs
(``signoff run --release``), so the one build and the release runs of
releases 1.0, 1.1, 1.2 and 1.3 are the same run. The target began at 13:52
and ended at 16:57 on 15 cores, with nothing else on the machine. Later
commits change documents and records only.

Order of the target
-------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Ended
   * - layouts of releases 1.0 and 1.1, beside those of releases 1.2 and 1.3
     - 14:18
   * - own checks of releases 1.0 and 1.2, then of releases 1.1 and 1.3, and the Murphi models
     - 14:28
   * - sign-off of release 1.0, alone
     - 15:06
   * - sign-off of release 1.1, alone
     - 15:45
   * - sign-off of release 1.2, alone
     - 16:21
   * - sign-off of release 1.3, alone
     - 16:55
   * - ``hold-compare`` of release 1.2, ``hold-classes-1.3``, ``hold-compare-1.3``
     - 16:57

Layouts
-------

.. code-block:: text

   == abstracts and release DEFs
   release 1.2's abstract LEF equals release 1.0's
   release 1.3's abstract LEF equals release 1.0's
   /work/rel3/build/kufstein_gbx/final.def: OK
   /work/rel3/build/kufstein_gbx_lane_lock_lost/final.def: OK
   /work/rel3/build/kufstein_gbx_1_2/final.def: OK

Releases 1.0, 1.1 and 1.2 came out byte for byte as released
(``b732912c...``, ``ee845fcc...``, ``414a1984...``), and release 1.3's DEF
(``4411a156...``) is that of runs f01 and s07.

Release runs
------------

.. code-block:: text

   SIGNOFF PASS kufstein_gbx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS kufstein_gbx_lane_lock_lost: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS kufstein_gbx_1_2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS kufstein_gbx_1_3: 30 passed; not applicable: antenna, rebuilt, levels, faults
   figures (1.3): cell_area_um2=10647 power_mw=109.23 period_ns=0.931 setup_slack_ns=0.021115 hold_slack_ns=0.010104

``lock`` passed in all four runs, ``frozen`` in those of releases 1.1 to 1.3,
and ``record`` in all four: each run's figures lie within 2% of its rows in
``runs/signoff.csv``, which the run did not write. Release 1.3's goals
(area, power and ``hold_slack_ns`` of at least 0.008) passed, 5 of 5.

Each ``rtl`` check ran with the machine to itself and left 96 compare points
to random cycles, the transmit lanes' ``ready_ones`` registers:

.. list-table::
   :header-rows: 1

   * - Release
     - Compare points
     - Left to random cycles, before (run s06 or s07, with other work beside)
     - Left to random cycles, run s08
   * - 1.0
     - 46,757
     - 704 to 717 (s06)
     - 96
   * - 1.1
     - 46,829
     - 704 to 717 (s06)
     - 96
   * - 1.2
     - 46,828
     - 704 to 717 (s06)
     - 96
   * - 1.3
     - 46,831
     - 686 (s07)
     - 96

``ready_ones`` holds the count of ones in a 64-bit transmit word, a
population count whose adder tree synthesis builds in its own way. That such
an arithmetic cone is what the proof step leaves is read from the RTL
(``rtl/gbx_tx_lane.sv``, two-word ready buffer), not from the step's log.

Own checks and models
---------------------

Every own check passed:

.. list-table::
   :header-rows: 1

   * - Release
     - Checks
   * - 1.0
     - ``check``, ``scan-sim``, ``targets``, ``xcheck``, ``views-check``
   * - 1.1
     - ``eco-check``, ``eco-scan-sim``, ``eco-targets``, ``eco-xcheck``,
       ``eco-views-check``
   * - 1.2
     - ``check``, ``scan-sim``, ``targets``, ``xcheck``, ``views-check``,
       ``scan-enable-check``, ``equiv``, then ``hold-compare``
   * - 1.3
     - ``check-1.3``, ``scan-sim-1.3`` (sixteen chains of 939 flops, 1,894
       shift cycles), ``targets-1.3``, ``xcheck-1.3``, ``views-check-1.3``
       (every port of 8 readings within 5 ps), ``scan-enable-check-1.3``,
       then ``hold-classes-1.3`` and ``hold-compare-1.3``

.. code-block:: text

   hold_classes: every class at least 8 ps at FF in both modes
   == func FF
   worst end at sign-off: g_rx[6].u_lane.port_word[37]$_DFF_P_/D 14.89 ps, flow 13.92 ps
   == shift FF
   worst end at sign-off: g_rx[1].u_lane.header_errors[2]$_DFFE_PP_/SI 10.10 ps, flow 10.19 ps

Release 1.3's hold by class at FF is that of runs f01 and s07: func +14.9
(port), +22.5 (inside), +25.8 (scan hop), +47.5 ps (SRAM pin); shift +12.4,
+10.3, +10.1 and +47.5 ps.

The Murphi models failed in the target: the clone's machine had been
replaced and lacked the Debian package ``rumur``, so ``make model`` stopped
at its first step, and the target ended with exit 2 for that alone. With
the package installed, ``make model`` in the same clone passed all four
models after the target (6 min 14 s, 17:04).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Before this run
     - Run s08
   * - ``make signoff`` of all four releases in one piece
     - not run since release 1.3 joined it
     - layouts, own checks and four SIGNOFF PASS in 3 h 05 min
   * - release runs
     - releases 1.0 to 1.2 (run s06); none for 1.3
     - all four configurations, ``lock`` passing
   * - ``rtl`` points left to random cycles
     - 686 to 717 under load
     - 96 in every release
