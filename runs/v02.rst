Run v02: timing models of shift mode and their read-back
========================================================

The chip times scan shift at its top as well as func mode, and the views of
run v01 held func-mode models only. ``make views`` now writes a model for
each mode and corner, and ``make views-check`` reads all four back against
the routed block in the same mode and corner. Run v02 ran both targets on a
copy of the signed-off 1.0 build (the layout of run s03), in a separate
working tree at commit ``e7b02ba``. The layout stages were current and were
not run again.

Views
-----

Each model was written in a session of its own with one mode and one corner
loaded, and the abstract LEF once, in the func SS session. The func models
are now named ``kufstein_gbx_func_SS.lib`` and ``kufstein_gbx_func_FF.lib``
(``kufstein_gbx_SS.lib`` and ``kufstein_gbx_FF.lib`` before). The shift
models are ``kufstein_gbx_shift_SS.lib`` and ``kufstein_gbx_shift_FF.lib``.
Each library is named after its file, and the cell keeps the block's name.
The shift models time every budgeted port on ``scan_clk``, with setup and
hold arcs on the 16 ``scan_in`` ports and clock-to-output arcs on the 16
``scan_out`` ports, which the func models leave without an arc. As in v01,
the func sessions warned that path exceptions with ``-through`` or ``-to``
are left out of the model (LPN-0006). The shift sessions gave no warning.

The views stage now has a content stamp, ``build/kufstein_gbx/views.inputs``,
like the layout stages. With the stamp unchanged, and after a ``touch`` of
``flow/write_views.tcl`` and the SDC, ``make views`` did nothing. A blank
line added to ``flow/write_views.tcl`` wrote the views again.

Read-back
---------

Every reading passed. The layout tool (LEF and Liberty) and the static timer
(Liberty alone) gave the same figures.

.. code-block:: text

   reader mode  corner library                  compared  untimed  largest
   model  func  SS     kufstein_gbx_func_SS         1420       19      0.7
   model  func  FF     kufstein_gbx_func_FF         1420       19      0.3
   model  shift SS     kufstein_gbx_shift_SS        1452       19      0.8
   model  shift FF     kufstein_gbx_shift_FF        1452       19      0.6
   VIEWS CHECK PASSED: every port of 8 readings within 5.0 ps

.. list-table::
   :header-rows: 1

   * - Largest difference on one port (ps)
     - v01, SS
     - v01, FF
     - v02, SS
     - v02, FF
   * - func, every compared port
     - 0.6
     - 0.4
     - 0.7
     - 0.3
   * - shift, every compared port
     - not written
     - not written
     - 0.8
     - 0.6

The v01 figures are those of its layout, run d10. The block's func-mode port
figures in v02 equal those of run s03 to the last digit. At SS the largest
difference is on a clock-to-output arc in both modes (``tx_word`` in func
mode, ``scan_out`` in shift mode). The 19 untimed ports are bits of
``reg_wdata`` that have no timed path in the block or in any model.

Bad inputs
----------

Each bad input was made by replacing one model in the views folder, running
``make views-check``, and copying the model back. All three failed the
target.

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - the SS shift model read as the FF one
     - 30 misses, up to 289.3 ps (``scan_out``, latest clock to output), and
       the library ``kufstein_gbx_shift_SS`` read for two views
   * - the func SS model read as the shift SS one
     - 30 misses, every port timed in the block untimed in the model, and the
       library ``kufstein_gbx_func_SS`` read for two views
   * - the FF shift model cut short at 2 MB
     - the layout tool stopped on the model and the target failed

.. code-block:: text

   FAIL model: library kufstein_gbx_shift_SS is read for 2 views, [('shift', 'SS'), ('shift', 'FF')]
   FAIL model shift at FF: scan outputs, clock to output, latest: differs by 289.3 ps
   VIEWS CHECK FAILED: 30 misses, tolerance 5.0 ps

   FAIL model shift at SS: scan inputs, setup before the clock pin: 16 of 16 ports timed in the block are untimed in the model
   VIEWS CHECK FAILED: 30 misses, tolerance 5.0 ps

   [ERROR STA-0164] .../kufstein_gbx_shift_FF.lib line 47308, syntax error: a string has no end

Time
----

With the layout tool at six threads, ``make views`` took 46 s (55 and 61 s
in two earlier runs of the same day), and ``make views-check`` took 47 s
(46 to 58 s). A last ``make views views-check``, with the views current,
took 55 s.

Not checked
-----------

* ``core_rst_n`` and ``reg_rst_n`` in both modes, and ``scan_in`` in func
  mode, were not compared, because the block bounds them by
  ``set_max_delay`` and the models give plain setup arcs.
* No top read two models in one session, so the distinct library names were
  checked by name only.
* The SDC of each mode, the netlist and the SPEF were not read back, and the
  LEF was read and linked but not placed or routed against.
* One SPEF serves both corners, because the kit's extraction rules hold one
  model.
