Run m03: the flow's hold timing against sign-off's
==================================================

Release 1.0's flow mends hold to 15 ps after routing, because its timing was
taken to differ from sign-off's by up to about 5 ps. This run finds where the
difference comes from. ``make hold-compare`` times every hold endpoint of a
routed database at FF in both modes in the layout tool, one corner a session,
and compares it with the sign-off run's ``sta.tsv`` of that mode and corner,
over the endpoints that sign-off puts under 25 ps.

Extraction
----------

On release 1.1's routed database, against the sign-off timing of the census
run (``build/signoff/census_1_1``), 4,136 endpoints lie under 25 ps:

.. list-table::
   :header-rows: 1

   * - Parasitics read by the flow's timer
     - Flow minus sign-off, mean
     - Least
     - Most
   * - the flow's own extraction (``6_final.spef``)
     - +0.45 ps
     - -0.29 ps
     - +2.88 ps
   * - sign-off's extraction (``parasitics/FF.spef``)
     - +0.00 ps
     - -0.08 ps
     - +0.06 ps

Both modes give the same figures, because the worst ends are the same scan
hops. With sign-off's parasitics the timers agree, so the difference is the
extraction. The layout tool's extractor wrote the same SPEF with and without
the cut resistances set on the technology layers, and with the platform's
via values given to it (``set_layer_rc -via``) it came no closer to sign-off
on release 1.0 (mean +0.70 ps, most +3.70 ps in shift mode). OpenROAD's extractor, with the cut resistances set on the technology
layers (``flow/extract_rcx.tcl``), wrote from release 1.0's final DEF a SPEF
that equals sign-off's ``parasitics/FF.spef`` in every line below the header.

Corners in one session
----------------------

The flow's post-route stage loads both corners in one session. On the first
trial layout of release 1.2 (run t01, the layout without clock gates), that
session read the worst shift-mode hold at FF as 10.8 ps, and a session of
the FF corner alone, as sign-off times it, as 4.6 ps. Both name the same
path, from ``rx_word[569]`` through two hold buffers into
``g_rx[8].u_lane.port_word[33]``. The port's budget counts from the mean
clock arrival, which the two-corner session took from another register, 161.2
ps against 155.0 ps:

.. code-block:: text

   two corners          0.0    0.0   clock scan_clk (rise edge)
                      161.2  161.2 ^ g_tx[7].u_lane.disparity[0]$_DFFE_PP_/CLK
                                     10.8   slack (MET)
   FF alone           155.0  155.0   clock network delay (propagated)
                                      4.6   slack (MET)

Fix
---

Release 1.2 extracts every routed database with ``flow/extract_rcx.tcl`` on
its DEF, and its post-route stage mends each mode in a session of one corner,
FF and then SS. Its hold margin after routing is 3 ps, which covers the
endpoints that the router moves when it wires the repair. Release 1.0 keeps
its flow, so that its layout does not move.

Not checked
-----------

The comparison covers FF only, where hold binds, and ends under 25 ps. The
5 ps noted in release 1.0's settings was not reproduced on the final
databases, and its source was not found.
