Run m02: proof of the scan-input hold exception
===============================================

``constraints/kufstein_gbx_scan.sdc`` drops, in func mode only, the hold
check at the SI pin of every scan flop. The exception rests on the func-mode
``set_case_analysis 0 [get_ports scan_en]`` in ``constraints/kufstein_gbx.sdc``
holding every SE pin at 0, so that SI is never captured. ``make
scan-enable-check`` proves this on a layout database. It traces the net of
every SE pin back to the port scan_en through buffers and inverters only,
with an even number of inverters, and reads the timer's constant value of the
pin, which must be 0. Every SI pin that the exception selects must belong to
a cell proved in both ways. The SE pins of the clock gates (scan_mode) are
reported and fail only on a value other than 0. A second script then counts
the endpoints with a hold check and with a setup check, with and without the
exception.

Both releases were checked at FF in func mode, with the routed parasitics,
on the final database of release 1.0
(``build/kufstein_gbx/orfs/results/asap7/kufstein_gbx/base/6_final.odb``) and
of release 1.1 (``build/kufstein_gbx_lane_lock_lost/...``), passed as
``CHECK_ODB``.

Proof
-----

========================================  ====================  ====================
Figure                                    1.0                   1.1
========================================  ====================  ====================
scan flops (SDFH)                         14,999                15,023
SE pins at case value 0                   14,999                15,023
SE pins traced to scan_en, even parity    14,999                15,023
SE pins behind 0, 2 and 4 inverters       1,019, 13,374, 606    1,020, 13,397, 606
SI pins under the exception               14,999                15,023
SI pins on cells not proved               0                     0
clock gates with SE at 0 (scan_mode)      20 of 20              20 of 20
result                                    PASS                  PASS
========================================  ====================  ====================

The 24 flops that 1.1 adds are the ECO's ``u_regs.lane_locked_last*`` and
``u_regs.lane_lock_lost*`` registers. The repair left 17 inverters in the
scan_en tree, always in pairs on a path.

Endpoints
---------

========================================  ==========  ==========  ==========  ==========
Endpoints with a finite slack             1.0 before  1.0 after   1.1 before  1.1 after
========================================  ==========  ==========  ==========  ==========
hold                                      31,702      16,726      31,750      16,750
setup                                     31,736      31,736      31,784      31,784
SI pins, hold                             14,976      0           15,000      0
SI pins, setup                            14,999      14,999      15,023      15,023
========================================  ==========  ==========  ==========  ==========

The endpoints that lose their hold check are exactly the SI pins that had
one (14,976 and 15,000), none gains a check, and every SI pin keeps its
setup check (worst 712.8 ps in both releases). Note that 23 SI pins had no
hold check before the exception either: 16 chain heads fed from scan_in,
whose hold is dropped by ``set_false_path -hold -from $scan_inputs``, and 7
flops behind the lockup latches of the reg_clk to core_clk crossings. The
worst SI hold slack before the exception was 17.6 ps at FF.

.. code-block:: text

   hold-checked endpoints: 31750 without the exception, 16750 with it, difference 15000
     SI pins hold-checked: 15000 of 15023 without, 0 with, worst slack 17.6 ps without, none ps with
     lost: 15000, of them not SI: 0, gained: 0
   setup-checked endpoints: 31784 without the exception, 31784 with it, difference 0
     SI pins setup-checked: 15023 of 15023 without, 15023 with, worst slack 712.8 ps without, 712.8 ps with
   SCAN HOLD ENDPOINTS PASS

Bad inputs
----------

``make scan-enable-check-bad`` runs the same check on four bad inputs and
passes only if all four fail. Each failed on both releases, with exit 1 and
``SCAN ENABLE CASE FAIL``.

=============  ==============================================================  ===================================
Input          Change                                                          Failures (1.1)
=============  ==============================================================  ===================================
without_case   SDC copy without the func-mode case analysis on scan_en         15,023 SE pins at X, 15,023 SI pins
tie            database copy, first scan flop's SE on a new TIELO cell         1 flop traced to the tie, 1 SI pin
functional     database copy, first scan flop's SE on its own D net            1 flop traced to a flop, SE at X
empty          empty database file                                             no layout database
=============  ==============================================================  ===================================

.. code-block:: text

   == tie: exit 1
   SE pins at 0: 15023
   SI pins under the hold exception: 15023, on cells not proved: 1
     g_rx[0].u_lane.check_loaded$_DFF_P_: SE is driven from cell scan_enable_test_tie (TIELOx1_ASAP7_75t_R), not from port scan_en
   SCAN ENABLE CASE FAIL
   == functional: exit 1
     g_rx[0].u_lane.check_loaded$_DFF_P_: SE is driven from cell g_rx\[0\].u_lane.r1_loaded$_DFF_P_ (SDFHx1_ASAP7_75t_R), not from port scan_en
     g_rx[0].u_lane.check_loaded$_DFF_P_: SE case value is X
   SCAN ENABLE CASE FAIL
   4 of 4 bad inputs failed the check

The tie case keeps the SE pin at 0 in the timer, so only the trace back to
scan_en catches it.

Picture
-------

``doc/images/eco_lane_lock_lost.png`` shows the 1.1 layout with a 4 um square
on each of the 240 cells that 1.1 adds to 1.0 (24 flops, 111 ECO gates,
100 hold buffers, 5 buffers). 61 gates of 1.0 were removed. The added logic
sits mostly in the register block at the south-west, below the macros.

.. image:: ../doc/images/eco_lane_lock_lost.png

With 240 obstructions added, the picture tool no longer draws the standard
cells, so the core shows as black behind the markers and macros. The
highlight commands (``gui::highlight_inst``, ``select -highlight``) are not
honoured by ``save_image`` outside the interactive window, and ``save_image``
failed in that window under the offscreen platform. ``placed.png`` and
``routed.png`` were not redrawn, but their options are unchanged when
IMAGE_HIGHLIGHT is unset.

Redrawn with the cells
~~~~~~~~~~~~~~~~~~~~~~

The cells went missing for another reason than the count. Drawing subsets
of the 240 squares, one at a time for the 15 names where the cells first
vanished, found a single square that does it: the one on ``hold2010``, a
hold buffer 3 um from the die's right edge. In the picture tool's default
framing that square alone made it leave out every standard cell, in
repeated runs. Framed on the die (``save_image -area``), the cells are
drawn with all 240 squares. ``flow/image.tcl`` now draws the cells alone,
then the squares, both framed on the die, and ``scripts/png_palette.py
--marks`` paints the squares of the second picture over the first in one
bright colour (29,245 pixels); given a picture without squares as its
markers it stops with an error. ``make doc/images/eco_lane_lock_lost.png``
redrew the picture from the DEFs of releases 1.0 and 1.1, which it rebuilt
on the way byte for byte (sha256 ``b732912c...`` and ``ee845fcc...``); the
rule now takes release 1.0's DEF by its own path rather than that of the
release that make builds by default.
