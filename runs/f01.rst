Run f01: the read pointer fix as a functional ECO on release 1.2
================================================================

The bench's new ``limits`` run showed that releases 1.0 to 1.2 raise
``ALIGN_ERROR`` when a lane is 63 rows ahead of the read row (see the
specification, Release 1.3). The RTL fix (``eco/release_1_3/rtl.patch``)
compares all seven bits of a lane's write count in the read pointer's
written test and in the row-completion count. This run brings it into a copy
of the routed release 1.2 database and then mends hold as run h01 did.
``make layout-1.3`` runs every step below.

Finding the patch
-----------------

The fix changes a register input only when a lane's count lies exactly 64
rows past the wanted row. ``scripts/eco_patch.py``, as release 1.1 used it
(4,096 patterns, a second draw to confirm each difference), found differences
in one or two patterns per input and could not confirm them. Three further
problems showed one after the other:

* A difference that a draw does not show is missed. With four draws of
  32,768 patterns, 100 register inputs differ, but the check of the patched
  netlist against the change still found ``row_plus[6]`` and four more
  inputs different, which no draw had shown changed.
* A net behind the change can match a release net by chance in a draw and
  was taken as a cut point. With the changed instance named
  (``--scope u_unstripe``), no net that has a new function in its fan-in is
  a cut point, and every register input of ``u_unstripe`` with such a net in
  its fan-in is patched (48 more inputs). The instance's outputs are its
  registers or logic of unchanged registers, so nothing outside it changes.
* Five release nets of the synthesized netlist have no net of the same
  function in the routed netlist. Their cones are copied instead of cut.

.. code-block:: text

   changed endpoints in 4 draws: 100, of which 1 differ in one draw only
   register inputs behind the change that no draw showed changed: 48
   cells copied: 901
   registers added: 1, register inputs reconnected: 148
   cut points: 566 (514 by name, 52 by signature)
   patched layout against the change in 4 draws: 15030 register inputs, 0 differ

With the defaults, the release 1.1 patch comes out byte for byte as before,
and ``make eco-lane-lock-lost`` rebuilt release 1.1's DEF with its checksum
(``ee845fcc``).

Layout
------

The patch step places the 902 new cells, adds ``u_unstripe.complete_row[6]``
to scan chain 0 (all sixteen chains now hold 939 flops) and removes 863 gates
of the old pointer logic that drive nothing afterwards.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
     - Cause and next step
   * - patch, route, hold ECO with every start cell held
     - 32 router violations on M4 at the SRAM pin columns; setup at SS
       -923 ps
     - New cells legalized into the SRAM pin channels, whose soft blockages
       the legalizer ignores. The copied logic keeps the synthesized sizes and
       sits at the mean of its pins.
   * - channels closed to new cells while they are legalized
     - 27 violations at the pin columns, none on nets that the patch touched
     - The router moves neighbouring SRAM nets and cannot mend them against
       the kit's SRAM abstract, which the release's own route avoids.
   * - routed again on the run-time SRAM abstract, then on the kit's
     - 0 violations; setup at SS -490 ps after sizing the patch's cells in
       the first hold session
     - Sizing alone cannot close the loop through the pointer and credit
       registers with cells at the mean of their pins.
   * - patch's cells placed again and sized before the route
       (``flow/eco_place.tcl``)
     - setup at SS -885 ps as patched, -282 ps after placement, +38 ps after
       repair on estimated wires; +8.7 ps on the routed and extracted layout,
       +20.9 ps after the hold ECO's last setup session
     - kept

``flow/eco_place.tcl`` locks every release cell and runs an incremental
global placement, in which only the new cells move, then ``repair_design``
and ``repair_timing`` on wires estimated from placement, at SS in func mode.
The route follows (4 violations), the layout is routed again on the run-time
SRAM abstract (24 violations to 0) and checked on the kit's (0), and the hold
ECO sizes the patch's cells once more for setup at SS, then mends hold at FF
with the release cells held:

.. code-block:: text

   func mode, slow corner, before the ECO: setup 8.7 ps, hold 15.3 ps
   shift mode, fast corner, before the ECO: setup 4630.0 ps, hold 2.0 ps
   228 cells added
   func mode, fast corner: nothing to mend (setup 186.3 ps, hold 13.1 ps)
   shift mode, slow corner: 5 cells added
   func mode, slow corner, before the ECO: setup 20.9 ps, hold 32.4 ps

Sign-off
--------

The whole sign-off of the layout (``signoff run
signoff/kufstein_gbx_1_3.toml --out build/signoff/f01``, commit ``f4a7cec``)
passed 29 checks and failed ``record`` only, because the run had no
``--record`` and ``runs/signoff.csv`` had no release 1.3 figures yet. The
bench sources were rebuilt three times during the run, so its function
checks may have read a mix of bench versions; run s07 repeats everything on
one commit.

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
         note: not a full proof: 96 of 46831 compare points rest on 20000 random cycles
   PASS  goals        5 of 5 items passed
   figures: cell_area_um2=10647 power_mw=109.23 setup_slack_ns=0.021115 hold_slack_ns=0.010104

``frozen`` counts 1,265 cells added, 863 removed, and none of release 1.2's
cells resized or moved. ``equiv`` proves the final netlist equal to the
synthesis of the fixed RTL. ``make hold-classes-1.3`` on this run:

.. list-table::
   :header-rows: 1

   * - Mode
     - Port
     - Inside
     - Scan hop
     - SRAM pin
   * - func, FF
     - +14.9 ps
     - +22.5 ps
     - +25.8 ps
     - +47.5 ps
   * - shift, FF
     - +12.4 ps
     - +10.3 ps
     - +10.1 ps
     - +47.5 ps

The worst setup paths at SS now run from the deskew write counts into the
read pointer's credit and pointer registers, at +21.1 ps, against +50.6 ps
in release 1.2. The receive inputs, where the hold ECO put most of its delay
cells, keep +210 ps of setup at SS.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (s06)
     - Release 1.3 (f01)
   * - setup, func SS
     - +50.6 ps
     - +21.1 ps
   * - hold at FF, func and shift
     - +7.2 ps, +4.5 ps
     - +14.9 ps, +10.1 ps
   * - standard-cell area
     - 10,619.6 um2
     - 10,647.3 um2
   * - power at the workload
     - 109.19 mW
     - 109.23 mW
   * - hold buffers
     - 919 cells, 0.79%
     - 1,152 cells, 0.92%
   * - cells after layout
     - 69,844
     - 70,246

The own checks of release 1.3 passed on this layout: floorplan and pin
order, scan shift through all sixteen chains of 939 flops, targets, the
four-state simulation of the RTL and the netlist, the scan enable proof and
the views' read-back (every port within 1.1 ps; abstract LEF equal to
release 1.2's). ``make scan-sim-1.3`` failed first, because it read release
1.2's stitching report, which lacks the new flop in chain 0; it reads the
patch's report now.
