ECO lane lock lost on the routed release (run e02)
==================================================

The ECO adds the lock-lost flags of release 1.1 (``LANE_LOCK_LOST``) to the
routed and signed-off release 1.0. ``make eco-lane-lock-lost`` works on a
copy of the release's ``6_final.odb`` in ``build/kufstein_gbx_lane_lock_lost``
and leaves the release's own build as it was (its ``final.def`` keeps the
signed-off checksum, and ``make gds`` still finds everything current).

Finding the patch
-----------------

``scripts/eco_patch.py`` simulates the release's synthesized netlist, the
ECO's synthesized netlist and the netlist of the routed release with the
cells' Liberty functions, 4,096 random patterns at a time. Ports, register
outputs and SRAM outputs take values drawn from their names, so equal names
get equal values in all three, and ``scan_en`` and ``scan_mode`` are held at
0. Every register, clock gate, SRAM input and output port of the release is
compared with its namesake in the ECO's netlist, and each difference is
confirmed under a second draw.

.. code-block:: text

   registers: 15005 in the release, 15029 in the change
   endpoints compared: 16774 (15017 register inputs)
   new registers: 24
   changed endpoints: 12, of which 0 not confirmed by a second draw
   cells copied: 111 (AND2x2 2, AND3x1 2, AND4x1 15, AND5x1 12, AO221x1 15, AO32x1 12, INVx1 27, ...)
   cut points: 153 (150 by name, 3 by signature)
   patched layout against the change: 15029 register inputs, 0 differ

The 12 changed inputs are ``u_regs.status_data[11:0]``, and the 24 new
registers are ``u_regs.lane_locked_last`` and ``u_regs.lane_lock_lost``. The
fan-in of each is copied from the ECO's netlist and cut at every net whose
signature the release's netlist already has (signatures with fewer than 16
ones or zeros are never cut, because rare functions can share one). A cut net
is found in the routed database under the release's net name when that name
survives there with the same signature (150 nets), and otherwise as a routed
net of the same signature that a logic cell drives (3 nets, renamed by the
release's repair, such as ``_031238_`` to ``net5480``). The layout script
stops if a net is missing. The script then applies the patch to the routed
netlist and compares every register input with the ECO's netlist under a
third draw.

Layout
------

The patch step removes the fillers, creates the 111 gates and 24 registers
(``SDFHx1``, the scan twin of the ECO's ``DFFHQNx1``, whose QN keeps the
polarity), moves the 12 ``status_data`` inputs and places each new cell at
the mean of the pins that it connects to. Every release cell is LOCKED while
``detailed_placement`` legalizes the new ones (largest move 2.4 um), and
gets its state back afterwards. Gates that drive nothing once the old inputs
are moved are removed back through their inputs: 61 cells of the old status
read mux, among them one repair buffer. The 371 nets whose pins changed (236
of them routed) lose their wires inside an incremental global route, and the
router closed them in four iterations with no violation.

Each new register hangs on the leaf net of the nearest release flop of the
ungated core tree, that is below ``u_core_clk_mux.u_mux`` with no lane clock
gate on the way and outside the skew schedule (1,270 flops), with at most
three new loads a leaf. The registers sit in ``u_regs`` on ``core_clk``
without a lane gate, so a gated lane leaf would change their function, and a
leaf that already clocks a nearby cluster adds the least wire. They went on
11 leaves, ``clknet_leaf_14__015526_`` to ``clknet_leaf_31__015526_``, each
register within 22 um of a flop of its leaf.

The scan flops go into the chains in front of a flop of the core tree whose
predecessor is also on the core tree and neither is a synchronizer's first
stage, so no chain gains a lockup latch, a change of tree or a new end. The
chains that were shortest take them first, nearest slot first.

.. list-table::
   :header-rows: 1

   * - Chains
     - Release
     - ECO
   * - flops per chain
     - 9 of 937, 7 of 938 (14,999)
     - 15 of 939, 1 of 938 (15,023)
   * - lockup latches
     - 7
     - 7
   * - farthest new flop from its place in a chain
     - -
     - 78.6 um (chain 14)

Repair
------

``flow/eco_repair.tcl`` follows the release's ECO step (one mode a session,
on parasitics extracted after the last change, setup margin 20 ps and hold
margin 15 ps), but holds every release cell in size and place, so that only
the new cells are sized and the rest is mended with buffers. Before the
repair, in func mode, the release inverter ``_082313_`` on the inverted
``g_rx[6].u_lane.locked`` carried the new loads and a 432 ps slew, which
cost the path into ``u_deskew.align_error`` 50 ps of setup.

.. code-block:: text

   [INFO FLW-0991] func mode before the repair: setup -50.2 ps, hold -4.5 ps, 54 slew and 0 capacitance misses
   [INFO RSZ-0038] Inserted 5 buffers in 4 nets.
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0032] Inserted 100 hold buffers.
   [INFO FLW-0991] shift mode before the repair: setup 4448.2 ps, hold 17.6 ps, 0 slew and 0 capacitance misses

The hold buffers sit on the scan hops into and out of the new registers.
The constraints hold ``scan_en`` at 0 in func mode, which turns off the two
SI checks of the scan flop's view that need SE high, but the view also has an
SI hold check without a condition, and that check stays in force. The flow
and sign-off both time it against ``core_clk``, so func mode asks hold of
every scan hop (run m01 shows one such path). This paragraph first gave a
free ``scan_en`` as the cause, which was wrong. Hold-buffer area rose from 558.0 um2 (4.49%) to 565.4 um2 (4.54%)
against the 8% target.

Slack, flow timer (ps)
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Release
     - After the patch's route
     - After the repair
   * - setup, func SS
     - +23.6
     - -50.2
     - +23.6
   * - setup, func FF
     - +162.5
     - +165.8
     - +165.8
   * - setup, shift SS / FF
     - +4447 / +4702
     - +4448 / +4699
     - +4448 / +4699
   * - hold, func SS
     - +50.9
     - +24.0
     - +50.9
   * - hold, func FF
     - +17.6
     - -4.5
     - +17.6
   * - hold, shift SS
     - +46.4
     - +24.0
     - +46.9
   * - hold, shift FF
     - +17.6
     - -4.5
     - +17.6
   * - slew misses, func
     - 0
     - 54 pins
     - 0

Sign-off
--------

``signoff run signoff/kufstein_gbx_lane_lock_lost.toml --only
slack,clocks,electrical,frozen,equiv`` on the final layout (``eco_2``)
passed all five checks in 38 minutes.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 248 s
           note: placement: frozen.except allows 61 changes
           note: clock_tree: frozen.except allows 24 changes
   PASS  equiv        6 of 6 items passed, 318 s
   PASS  electrical   13 of 13 items passed, 550 s
   PASS  slack        42 of 42 items passed, 552 s
   PASS  clocks       13 of 13 items passed, 2256 s
   figures: period_ns=0.931 setup_slack_ns=0.022293 hold_slack_ns=0.017526

Equivalence proved 15,034 registers' next states, 569 outputs and 1,168
SRAM inputs equal to the ECO's synthesized netlist, with ``scan_en`` and
``scan_mode`` at 0. The frozen figures are 240 cells added, 61 removed, 0
resized, 0 moved and 650 nets routed again.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release (s03)
     - ECO, first layout (eco_1)
     - ECO (eco_2)
   * - setup, func SS / FF (ps)
     - +20.1 / -
     - +20.1 / +164.8
     - +22.3 / +164.8
   * - setup, shift SS / FF (ps)
     - -
     - +4448 / +4699
     - +4449 / +4699
   * - hold, func SS / FF (ps)
     - - / +17.5
     - +50.6 / +17.5
     - +50.6 / +17.5
   * - hold, shift SS / FF (ps)
     - - / +17.5
     - +45.1 / +17.5
     - +45.4 / +17.5
   * - clock skew, port skew (ps)
     - 46.7, 19.7
     - 46.6, 19.7
     - 46.7, 19.9
   * - clock slew (ps)
     - 33.0
     - 45.7
     - 38.7
   * - worst data slew, func SS (ps)
     - -
     - 298.9 (``eco_cell_16/B1``)
     - 295.8 (``eco_cell_16/B1``)

The worst setup and hold paths are the release's own (``tx_req[1]`` into
its port register, and the scan hop into ``g_tx[2].u_lane.s3_word[61]``).
The worst clock slew is still at ``u_regs.lane_locked_last[7]``, 38.7 ps
against the 60 ps limit.

The frozen comparison keeps ports, pins, pin order, outline, placement and
the clock tree. Its ``except`` list holds the 24 new registers (clock tree)
and the 61 removed gates (placement), with one reason.

First attempts
--------------

The first layout ran the release's ``flow/eco.tcl`` unchanged for the
repair. ``repair_design`` resized the release gate ``_082944_``, and the
legalization after it moved that gate by one row, so frozen placement
failed:

.. code-block:: text

   fail placement: 62 changes: _082944_ (was 13.824 27.0 MY, is 13.824 26.73 R180), _082950_ (removed), ...

``flow/eco_repair.tcl`` now holds the release cells. The next layout (run
``eco_1``) passed all five checks, but ``u_regs.lane_locked_last[7]`` had
been placed beside its lane, 45 um from the nearest flop of its leaf, and
became the design's latest core sink and its worst clock slew (45.7 ps at
TT, against 33.0 ps in the release). Each new register is now pulled two
thirds of the way from its pins to that flop before legalization, which
took core_clk skew at FF from 23.8 to 21.0 ps (19.9 ps in the release) in
``make eco-targets``.

Own checks and time
-------------------

``make eco-scan-sim`` shifted 1,894 cycles through all 16 chains of the
ECO's routed netlist and passed, ``make eco-targets`` passed (core_clk
insertion 317.0 ps and skew 32.6 ps at SS, scan_clk 337.9 ps at SS), and
``make eco-check`` passed the floorplan, scan and pin-order checks on the
ECO's DEF.

``make eco-lane-lock-lost`` took about 3 minutes on 6 threads: the patch
script 51 s, the patch in the layout and the route about 10 s each, the
repair about 1 minute and the final report, GDS merge, DEF and timing about
1 minute. The sign-off run took 38 minutes, most of it in the clocks check.

Not checked here: DRC, LVS, antennas, routing, IR drop, crossings,
structure, the testbench on the ECO's netlists and ``rtl``. The ECO's bench
test ``lock_lost`` runs on the patched RTL only through the sign-off
``bench`` check, which this run left out.
