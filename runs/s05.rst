Run s05: make signoff of release 1.0 and the ECO
================================================

``make signoff`` ran in a fresh clone of commit ``e42fadc`` with an empty
build folder. It rebuilt release 1.0 from synthesis to GDS and its views,
patched and synthesized the sources of release 1.1, built the lane lock lost
ECO on the routed release database, and ran the whole sign-off with
``--record`` and the own checks on both, then the Murphi models. It took
99 minutes on 15 cores, with CI running beside it for the first 17.

Release 1.0
-----------

The rebuilt release DEF is the DEF of run s03, byte for byte
(``b732912c...``, checked by ``sha256sum --check`` in the target), so the
ECO started from the signed-off database. Its sign-off figures equal those of
s03 in ``runs/signoff.csv``. The mutant figure rose from 26 to 28 of 30,
because the testbench now kills mutants 0 and 28 (``tb/README.rst``).

.. code-block:: text

   == release DEF
   /var/cache/kufstein_gbx/ms5/build/kufstein_gbx/final.def: OK
   PASS  mutants      2 of 2 items passed, 1093 s
   PASS  clocks       13 of 13 items passed, 2487 s
   SIGNOFF PASS kufstein_gbx: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   FLOORPLAN CHECK PASSED
   PIN ORDER CHECK PASSED
   SCAN SHIFT PASSED
   TARGETS CHECK PASSED
   XCHECK PASS
   VIEWS CHECK PASSED: every port of 8 readings within 5.0 ps

Release 1.1 (ECO)
-----------------

The ECO's layout is the layout of run e02 (the same DEF checksum,
``ee845fcc...``, in the clone, in the main checkout and in the ECO's
working copy), and its sign-off passed with the frozen check included.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 481 s
           note: placement: frozen.except allows 61 changes
           note: clock_tree: frozen.except allows 24 changes
   PASS  equiv        6 of 6 items passed, 949 s
   PASS  drc          3 of 3 items passed, 1055 s
   PASS  ir           2 of 2 items passed, 1153 s
   PASS  rtl          7 of 7 items passed, 1444 s
   PASS  clocks       13 of 13 items passed, 2000 s
   SIGNOFF PASS kufstein_gbx_lane_lock_lost: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   FLOORPLAN CHECK PASSED
   PIN ORDER CHECK PASSED
   SCAN SHIFT PASSED
   TARGETS CHECK PASSED

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless named)
     - Release 1.0
     - Release 1.1
   * - cells added, removed, resized, moved
     - 
     - 240, 61, 0, 0
   * - nets routed again
     - 
     - 650
   * - placed cells, cell area
     - 77,307, 12,427.9 um2
     - 77,486, 12,449.2 um2
   * - registers in the synthesized netlist
     - 15,005
     - 15,029
   * - setup slack, worst (func SS)
     - +20.1 ps
     - +22.3 ps
   * - hold slack, worst (FF, both modes)
     - +17.5 ps
     - +17.5 ps
   * - hold buffers (``make targets``)
     - 6,443 cells, 558.0 um2, 4.49%
     - 6,543 cells, 565.4 um2, 4.54%
   * - power at the workload
     - 112.90 mW
     - 112.96 mW
   * - static IR drop, worst rail
     - 1.09% (7.66 mV)
     - 1.09% (7.66 mV)
   * - clock skew, port skew, clock slew
     - 46.7 ps, 19.7 ps, 33.0 ps
     - 46.7 ps, 19.9 ps, 38.7 ps
   * - wire length
     - 466,257 um
     - 471,633 um
   * - router violations, DRC beyond stock rules
     - 0, 0
     - 0, 0
   * - scan chains
     - 9 of 937 and 7 of 938 flops
     - 15 of 939 and 1 of 938 flops
   * - mutants, coverage
     - 28 of 30, 19 of 20; 99.7%, 99.3%
     - 28 of 30, 19 of 20; 99.7%, 99.3%

The static drop is unchanged to the tenth of a millivolt, since the ECO adds
0.06 mW. The worst setup path is still the release's ``tx_req[1]`` input;
the ECO's own paths have more slack.

Murphi models
-------------

``make model`` ran at the end of the target, with rumur 2025.02.02 on two
threads. Every model ended with no error found.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
   * - alignment
     - 8,569,556
     - 42,759,864
     - 79 s
   * - alignment without faults
     - 10,584
     - 34,340
     - 0 s
   * - unstripe
     - 1,381,122
     - 10,463,508
     - 108 s
   * - unstripe, three lanes
     - 1,087,564
     - 11,101,304
     - 159 s

Added after the run
-------------------

Two own checks of the ECO joined the target after ``e42fadc``: the
four-state simulation of the patched RTL and the ECO's routed netlist
(``make eco-xcheck``) and the read-back of the ECO's views (``make
eco-views-check``). They ran in the same clone, fast-forwarded to
``1b2b068``, on the layout of this run, which make found current:

.. code-block:: text

   xcheck: 2996 core cycles and 279 register cycles checked, 60 accesses, no unknown output
   XCHECK PASS
   xcheck: 2996 core cycles and 279 register cycles checked, 60 accesses, no unknown output
   XCHECK PASS
   VIEWS CHECK PASSED: every port of 8 readings within 5.0 ps

The ECO's models agree with its routed block within 0.8 ps in every mode
and corner, as release 1.0's do, and its abstract LEF equals release 1.0's.

Not run here: the testbench on the ECO's routed netlist beyond the sign-off
``gatesim`` check, and a DRC over more than the sign-off command's 55 of 273
windows.

Release run
-----------

The release commit ``7d36d74`` adds this record, ``runs/signoff.csv`` and the
README to ``1b2b068``. In the s05 clone, fast-forwarded to it and on the
layouts of s05, ``signoff run --release`` ran on both configurations, one
after the other:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS kufstein_gbx: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  frozen       7 of 7 items passed, 559 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS kufstein_gbx_lane_lock_lost: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

They took 42 and 42 minutes. Under the release bars nothing may be open,
and ``record`` compared each run's figures with the rows that s05 wrote to
``runs/signoff.csv``. Release 1.1 is the commit ``7d36d74``.
