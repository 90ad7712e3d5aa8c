Run g02: kufstein_gbx16 first full pass
=======================================

kufstein_gbx16's frozen RTL (run g01) was laid out from placement to GDS with
the settings of commit ``8145ad1``: clock tree on its own skew schedule
(``flow/skew_schedule_gbx16.tcl``), global route with release 1.2's repair
and sizing for power, detailed route, the post-route repair one mode and one
corner a session with a 10 ps hold margin, GDS and views
(``make gds views RELEASE=2.0``, 6 threads, about 12 minutes beside other
work). One whole ``signoff run signoff/kufstein_gbx16.toml`` then ran in
both modes on that layout, in a work tree of commit ``be16233`` outside the
checkout's folder, with the bench then in progress (``tb.patch`` before its
last mutant tests and README, the twelve runs of release 1.3's list).

Layout
------

Global route left 11 gcell edges one track over, all in the macro row
(y = 46.7 to 58 um) near x = 94 and x = 111 um, in the pin channels of the
second and third SRAM pairs; release 1.2 left 27 at the same stage. No edge
of the south band, where the 1,088 receive pins and their port registers
stand, was over capacity, and the band was settled as the floorplan left it.

::

  [INFO GRT-9011] Tightest area (94.6, 44.5) (96.9, 46.7) um: 99% of what detailed routing can fill; 0.0% of the die is above 100%.
  [INFO GRT-0018] Total wirelength: 656169 um

Detailed route reached 0 violations at its sixth iteration (6,374, 1,115,
232, 64, 35, 0). Worst slacks of the flow's timer by stage, in ps:

.. list-table::
   :header-rows: 1

   * - Stage
     - func SS setup
     - func FF hold
     - shift SS hold
     - shift FF hold
   * - placement (ideal clocks)
     - +59.0
     -
     -
     -
   * - clock tree
     - +44.9
     - +11.2
     - +7.7
     - +10.1
   * - global route
     - +30.0
     - +7.9
     - +10.1
     - +10.0
   * - detailed route
     - +48.5
     - +10.4
     - -5.6
     - -7.9
   * - after the post-route repair
     - +48.6
     - +12.6
     - +11.2
     - +10.1

The post-route repair found nothing to mend in func mode and put 47 and 8
hold buffers on shift-mode ends (43 ends at FF, 8 at SS). The 7.9 ps at
global route is a receive input that the repair there, which times both
corners in one session, left under its 10 ps margin. After routing the
flow read func-mode hold at 10.4 ps, and sign-off reads the receive inputs
at +14.6 ps.

Sign-off
--------

::

  PASS  slack        42 of 42 items passed, 641 s
  PASS  lvs          7 of 7 items passed, 824 s
  PASS  power        4 of 4 items passed, 1642 s
  PASS  equiv        6 of 6 items passed, 1901 s
  PASS  drc          3 of 3 items passed, 1935 s
          note: the deck ran on 55 of the die's 273 windows; --seed draws others
  PASS  ir           2 of 2 items passed, 1953 s
  PASS  routing      5 of 5 items passed, 2049 s
  PASS  mutants      2 of 2 items passed, 2227 s
  PASS  rtl          7 of 7 items passed, 2664 s
          note: not a full proof: 96 of 52124 compare points rest on 20000 random cycles (g_tx[0].u_lane.ready_ones[0][0], ...)
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for kufstein_gbx16: run once with --record, and commit it
  figures: bench_throughput_gbps=185.06 bench_row_latency_max=5 ... power_mw=114.53 period_ns=0.931 setup_slack_ns=0.04868 hold_slack_ns=0.010065
  SIGNOFF FAIL kufstein_gbx16 (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The verdict is FAIL on one class, ``record``: the run was made without
``--record``, so the figures file had no row for kufstein_gbx16. ``lock``
was not applicable because the work tree did not stand beside the project's
lock, so the limits were not compared with it in this run. Every other
check passed, among them the bench, coverage, mutants, gate-level
simulation, equivalence, setup and hold in both modes at SS, TT and FF,
DRC on 55 windows, LVS and IR drop. The run took 65 minutes beside the
bench's mutant draws.

Hold at FF by class of end (``scripts/hold_classes.py`` on the run's timing
folder, as ``make hold-classes-gbx16`` runs it), in ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - Port
     - Inside
     - Scan hop
     - SRAM pin
   * - func
     - +14.6 (1,150 ends)
     - +23.4 (15,657)
     - +26.6 (5)
     - +29.6 (640)
   * - shift
     - +10.4 (1,144)
     - +23.4 (15,683)
     - +10.1 (16,777)
     - +29.6 (640)

Every class reads at least 8 ps at FF in both modes, from the flow alone.
The same report on release 1.2's sign-off timing fails, as it must
(``hold_classes: under 8 ps at FF: func port +7.2 ps, shift inside +6.6 ps,
shift port +4.5 ps, shift scan hop +5.6 ps``).

Other figures of the layout (``make targets-gbx16`` on the final database):
insertion delay of the unscheduled sinks 301.6 ps (core_clk), 142.1 ps
(reg_clk) and 319.4 ps (scan_clk) at SS, skew 24.6, 5.3 and 24.6 ps; SRAM
clocks -68.7 to -62.0 ps at SS against -60 planned and -38.1 to -34.0 ps at
FF against -34; the other groups within 10.4 ps of 0; 2,102 hold buffers,
164.8 um2, 1.37% of the standard-cell area; no SLVT cell; IR drop 1.03%
(VDD) and 1.09% (VSS) with 3 mW in each SRAM, an estimate. Every own check
(``check``, ``scan-sim``, ``targets``, ``xcheck``, ``scan-enable-check`` and
its bad inputs, ``equiv``, ``views-check``) passed on this layout.

Not run here: DRC on the other 218 windows, and a run beside the lock with
``--record`` (run g03 is that run, from a clean clone).
