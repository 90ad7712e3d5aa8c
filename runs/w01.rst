Run w01: further DRC draws on the release 1.2 layout
====================================================

The sign-off command runs the kit's DRC deck on 55 of the die's 273 windows
of 10 um, drawn by its seed. To see more of the release 1.2 layout, six more
draws ran with ``signoff run signoff/kufstein_gbx_1_2.toml --only drc --seed N``
(N = 2 to 7), each with its own ``--out``, on the DEF and GDS that run s06
built. That DEF is the one of run t02 (sha256 ``414a1984...``), whose sign-off
had run the command's own draw. ``make drc-windows`` finds each window's place
from the part of its GDS that the deck cuts to the window, and counts the
windows that no earlier draw had.

.. list-table::
   :header-rows: 1

   * - Draw
     - Result
     - New windows
     - Judged markers
     - Markers of rules that stock blocks break too
   * - sign-off's own (run t02)
     - pass
     - 55
     - 0
     - 53,999
   * - seed 2
     - pass
     - 37
     - 0
     - 53,304
   * - seed 3
     - pass
     - 30
     - 0
     - 54,478
   * - seed 4
     - pass
     - 22
     - 0
     - 55,425
   * - seed 5
     - pass
     - 14
     - 0
     - 53,443
   * - seed 6
     - pass
     - 12
     - 0
     - 54,023
   * - seed 7
     - pass
     - 8
     - 0
     - 54,778

The seven draws covered 178 distinct windows of the 273, and the five draws
of seeds 2 to 6 alone covered 161. No draw found a judged marker, so there was
nothing to fix. The gds/wires and gds/cells items passed in every draw. Each
draw took 25 to 39 minutes on 3 cores beside the other runs.

Not checked
-----------

95 windows of the die were in no draw. The markers of the rules that stock
blocks break too are counted by the command and were not read one by one.
