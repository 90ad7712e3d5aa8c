Run v01: hand-off views of layout run d10 and their read-back
=============================================================

The views were written by ``make views`` from the final database of layout
run d10 (flow at commit ``bd3ee3d``), copied unchanged into the build
folder. ``make views-check`` then read them back, and ``make doc-tables``
wrote the skew schedule, hold-buffer and pin order tables from the same
database. Each step takes under half a minute.

Views
-----

Both timing models, the abstract LEF and the SDC of each mode were written
in sessions of their own, with one corner loaded. Each model session warned
that path exceptions with ``-through`` or ``-to`` are left out of the model.
In func mode this touches ``scan_in``, ``core_rst_n`` and ``reg_rst_n``,
which the block bounds by ``set_max_delay`` and for which the models give
plain setup arcs. The read-back does not compare these ports.

Read-back
---------

The first comparison failed on every output, with the inputs within 0.2 ps:

.. code-block:: text

   model  SS     transmit (536)           clock to output, latest         483.7    460.7     23.0
   model  SS     transmit (536)           clock to output, earliest       362.9    382.0     20.7
   FAIL model at SS: transmit, clock to output, latest: differs by 23.0 ps

The model's latest clock-to-output was the block's divided by 1.05 and its
earliest the block's divided by 0.95. The model's delay arcs carry no derate,
while its setup and hold arcs include the block's. The wrapper's constraints
had no derate, so the outputs came out as if timed without OCV. The wrapper
now takes the block's derates with its clocks, case analysis and loads, as
the chip's own constraints will apply them to the model's cell.

.. list-table::
   :header-rows: 1

   * - Largest difference on one port (ps)
     - Before, SS
     - Before, FF
     - After, SS
     - After, FF
   * - inputs, setup and hold
     - 0.2
     - 0.1
     - 0.2
     - 0.1
   * - ``tx_word``, clock to output
     - 23.0
     - 12.2
     - 0.6
     - 0.4
   * - ``reg_ack``, ``reg_rdata``, clock to output
     - 18.9
     - 9.2
     - 0.4
     - 0.3

The layout tool, reading LEF and Liberty, and the static timer, reading the
Liberty alone, gave the same figures. The abstract is 205.956 × 128.520 um
with 1,478 signal pins, as the routed die. The GDS has one top cell,
``kufstein_gbx``, with the same outline, and its only empty cell is the
SRAM's. Read without that allowance, the same GDS fails the check on the
empty SRAM cell.

To see the check fail on a bad view, the SS read-back was run once more
with the FF model in place of the SS one. It failed on all ten figures, by
14.1 to 257.9 ps:

.. code-block:: text

   FAIL model at SS: register inputs, setup before the clock pin: differs by 257.9 ps
   VIEWS CHECK FAILED: 10 misses, tolerance 5.0 ps

Tables
------

The skew table agrees with the flow's own final timing report of run d10 to
the last digit (SRAM clocks -63.9 to -44.1 ps at SS and -39.0 to -22.3 ps at
FF). A copy of the skew schedule with an ``offset_ff`` of -35 ps on the SRAM
clocks gave that figure in the FF plan column. The hold-buffer count, 4,087,
equals the sum of the four hold repairs' own counts in the stage logs (2,755,
235, 853 and 244).

The pin order check passed on the placed and the final DEF. On a copy of the
placed DEF with ``rx_word[5]`` and ``rx_word[6]`` swapped, ``make check``
failed both the floorplan check and the pin order check:

.. code-block:: text

   FAIL south edge pins out of order                    2   target 0, lane order from the west end
   FAIL placed.def south edge: 816 pins, 2 differ from the table
          table 5 rx_word[5] 0 5 M5 3.372
          DEF   5 rx_word[6] 0 6 M5 3.372
   PIN ORDER CHECK FAILED: 1 edges differ from doc/pin_order.rst

Not checked
-----------

* The models cover func mode only. No shift-mode model was written, and the
  shift-mode SDC was not read back.
* The SDC of each mode places the port budgets on the register nearest the
  mean arrival at SS, where sign-off picks it over both corners.
* The GDS was read back for its top cell, outline and empty cells only, and
  the LEF was read and linked but not placed or routed against.
* One SPEF serves both corners, because the kit's extraction rules hold one
  model.
