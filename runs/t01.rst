Run t01: first trial layouts of release 1.2
===========================================

Two layouts of the release 1.1 sources were taken to the post-route stage
with the flow of commit ``b7f8a96``: the scan-input hold exception, free
fractional-drive cells and hold buffers in synthesis and layout, a pre-route
hold margin of 5 ps, power recovery at global route, sign-off's extraction
after routing and a post-route margin of 3 ps. Layout t01b also gated
register enables with ``ICGx1`` in synthesis, and its flow tied the gates'
SE pins to ``scan_en``. Both were started before the census record was
written, alongside it.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - t01a, no clock gates
     - t01b, clock gates
   * - synthesized cells, area estimate
     - 64,881, 12,375.6 um2
     - 62,677, 11,067.2 um2
     - 54,763, 10,529.7 um2 (1,657 gates for 10,634 bits)
   * - core_clk insertion delay at SS, global route
     - 316.7 ps (routed)
     - 290.2 to 320.3 ps, skew 30.2 ps
     - 320.7 to 374.3 ps, skew 53.6 ps
   * - SRAM clock offsets at SS, global route (plan -60 +-20 ps)
     - -68.9 to -54.9 ps (routed)
     - -66.4 to -55.3 ps
     - -60.9 to -14.5 ps
   * - crossbar register offset at SS, global route (plan 0 +-20 ps)
     - -9.8 to +14.2 ps (routed)
     - +4.0 to +20.0 ps
     - -3.8 to +39.2 ps
   * - setup after routing, func SS
     - +22.3 ps
     - +41.4 ps
     - +8.6 ps
   * - standard-cell area after the post-route stage
     - 12,449.2 um2
     - 10,687.9 um2
     - 10,565.6 um2
   * - hold buffers
     - 6,543, 4.54%
     - 2,357, 1.57%
     - 4,634, 2.90%
   * - power at the workload
     - 112.96 mW
     - 109.17 mW
     - 99.81 mW
   * - router violations
     - 0
     - 0
     - 0

Power is sign-off's power check alone (``--only power``) on each trial's
DEF. By class, the registers took 21.14 mW in t01a and 11.49 mW in t01b,
where the gates added 1.21 mW, and the logic fell from 8.37 mW in release 1.1
to 5.15 mW and 4.40 mW.

Clock gates
-----------

The gated layout saves 9.4 mW more, but its tree misses the insertion-delay
target and the skew schedule. The late sinks are not the gated ones. The tree
builder balanced every register to the gated branches, which are one level
deeper, so the mean arrival at SS after the tree rose from 294.9 ps to
329.1 ps for ungated registers and to 327.0 ps for those behind a lane gate
and an inferred gate. The latest, ``u_unstripe.grp_macro`` and
``u_xbar.group_lane``, hung under nine buffers at 367.5 ps. Release 1.2 goes
without inferred gates, and gating with a tree built for it is left for a
later release.

Fractional-drive cells
----------------------

In t01a, 45,938 of the 71,193 logic cells have a fractional drive
(``OAI22xp33``, ``XNOR2xp5``, ``NOR2xp33``, ``HB1xp67`` and others), and the
router reached all of them with no violation. The hold buffers came out as
``HB1xp67`` to ``HB4xp67``. Release 1.2 keeps them free.

Not checked
-----------

Neither trial was signed off. The post-route stage of both timed both corners
in one session, which read a receive port's hold 6 ps better than a session
of FF alone (run m03).
