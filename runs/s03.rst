Run s03: make signoff from a clean checkout
===========================================

``make signoff`` ran in a fresh clone of commit ``7d40029`` with an empty
build folder. It built every stage from synthesis to GDS, the ECO stage and
the hand-off views, ran the whole sign-off with ``--record``, and then the
project's own checks. It took 64 minutes on 15 cores, 45 of them in the
sign-off run, whose clocks check alone took about 37 minutes. An earlier run
of the same target at ``d0b5cc9`` (before the new power grid) was stopped
after it had shown the lost supply connections below.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 640 s
   PASS  lvs          7 of 7 items passed, 724 s
   PASS  ir           2 of 2 items passed, 1504 s
   PASS  routing      5 of 5 items passed, 1320 s
   PASS  drc          3 of 3 items passed, 1372 s
   PASS  clocks       13 of 13 items passed, 2880 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS kufstein_gbx: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   FLOORPLAN CHECK PASSED
   PIN ORDER CHECK PASSED
   SCAN SHIFT PASSED
   TARGETS CHECK PASSED
   XCHECK PASS
   VIEWS CHECK PASSED: every port within 5.0 ps

``lock`` is not applicable in a clone outside the project's workspace, and
``record`` wrote its figures to ``runs/signoff.csv`` rather than compare
them. The earlier run at ``d0b5cc9`` failed the ``grid`` check on 177,712
supply pins of fillers and ECO buffers that were on no net: the second pass
of the router read the design from DEF, which drops the supply connection
rules, so the cells placed after it were never connected. The route step
has added the rules again since the new power grid was merged.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, worst of every mode and corner
     - +20.1 ps (func, SS)
   * - hold slack, worst of every mode and corner
     - +17.5 ps (func and shift, FF)
   * - static IR drop, worst rail
     - 1.09% (7.7 mV)
   * - power at the workload
     - 112.9 mW, of which 71.5 mW in the SRAMs (an estimate)
   * - router violations, DRC beyond stock rules
     - 0, 0
   * - mean clock arrival, core_clk at SS and FF
     - 286.0 ps, 159.7 ps
   * - mean clock arrival, scan_clk at SS
     - 308.4 ps
   * - clock skew, port skew, clock slew
     - 46.7 ps, 19.7 ps, 33.0 ps
   * - cells after layout, standard-cell area
     - 77,307, 12,427.9 um2
   * - hold buffers
     - 6,443 cells, 558.0 um2, 4.49% of standard-cell area
   * - insertion delay at SS, core_clk, reg_clk, scan_clk
     - 316.7 ps, 144.9 ps, 337.5 ps
   * - skew at SS, core_clk, reg_clk, scan_clk
     - 32.4 ps, 3.3 ps, 32.4 ps
   * - SRAM clocks against plan (-60 ps at SS, -34 ps at FF)
     - -68.9 to -54.9 ps at SS, -39.2 to -31.8 ps at FF
   * - throughput, row latency
     - 138.79 Gb/s, 3 cycles
   * - coverage, mutants
     - 99.7% lines, 99.3% branches; 26 of 30, 19 of 20 in control

The own figures come from ``make targets`` (insertion delay is the latest
arrival without derates, skew among sinks without a scheduled offset). The
flow's last timing, after the ECO stage, read setup +23.6 ps at SS and hold
+17.6 ps at FF; sign-off read +20.1 ps and +17.5 ps. Every other figure
agrees with the flow's within 1 ps.

Worst paths
-----------

Setup, func mode at SS (+20.1 ps): ``tx_req[1]`` into
``g_tx[1].u_lane.tx_req_reg``, the path whose hold buffers the ECO stage
sized down.

Hold at FF (+17.5 ps in both modes): ``g_tx[2].u_lane.s3_word[41]`` into
``g_tx[2].u_lane.s3_word[61]``, 2.5 ps above the ECO stage's 15 ps
margin.

Not run
-------

``make model`` (the Murphi models) is not part of ``make signoff`` and was
not run in this session. DRC ran on sign-off's sample of 55 of the die's 273
windows.

Release run
-----------

The release commit ``8598517`` differs from ``7d40029`` in documents, run
records and the tool notes only. ``signoff run signoff/kufstein_gbx.toml
--release`` ran on it, in the same clone and on the layout that s03 built,
in 48 minutes:

.. code-block:: text

   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS kufstein_gbx: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Under the release bars nothing may be open, and ``record`` compared the run's
figures with those that s03 wrote to ``runs/signoff.csv``. ``lock`` is not
applicable in a clone outside the project's workspace. Release 1.0 is the
commit ``8598517``, named by its commit and carrying no tag.

Run s04: make signoff on the release commit
-------------------------------------------

``make signoff`` ran once more in a fresh clone of the release commit
``8598517``, in 62 minutes. It ended with SIGNOFF PASS (27 checks passed),
and every own check passed. Its final DEF is byte-for-byte the DEF of s03,
and the figures that it wrote to ``runs/signoff.csv`` equal s03's. The
DEF's SHA-256 is ``b732912cab94ae4647b0d3bf0167cd74e076a187cfdcfa8f4ed1bea2b0c1d7ce``.
