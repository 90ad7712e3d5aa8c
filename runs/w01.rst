Run w01: further DRC draws on the release 1.2 layout
====================================================

The sign-off command runs the kit's DRC deck on 55 of the die's 273 windows
(about 10 um square), drawn by its seed. To see more of the release 1.2 layout, six more
draws ran with ``signoff run signoff/kufstein_gbx_1_2.toml --only drc --seed N``
(N = 2 to 7), each with its own ``--out``, on the DEF and GDS that run s06
built. That DEF is the one of run t02 (sha256 ``414a1984...``), whose sign-off
had run the command's own draw. ``make drc-windows`` finds each window's place
from the part of its GDS that the deck cuts to the window, and counts the
windows that no earlier draw had.

Seeds 8 to 13 followed during the release runs, three at a time on 3 cores
each, on the same DEF and GDS.

.. list-table::
   :header-rows: 1

   * - Draw
     - Result
     - New windows
     - Judged markers
     - Markers of rules that stock blocks break too
   * - sign-off's own (runs t02 and the release run)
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
     - 33
     - 0
     - 54,478
   * - seed 4
     - pass
     - 22
     - 0
     - 55,425
   * - seed 5
     - pass
     - 15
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
   * - seed 8
     - pass
     - 8
     - 0
     - 53,655
   * - seed 9
     - pass
     - 8
     - 0
     - 56,128
   * - seed 10
     - pass
     - 9
     - 0
     - 55,319
   * - seed 11
     - pass
     - 5
     - 0
     - 54,050
   * - seed 12
     - pass
     - 4
     - 0
     - 53,504
   * - seed 13
     - pass
     - 3
     - 0
     - 54,198

The thirteen draws covered 219 distinct windows of the 273; the seven of the
first part (the sign-off's own and seeds 2 to 7) covered 182, and the five of
seeds 2 to 6 alone 164. No draw found a judged marker, so there was nothing
to fix. The gds/wires and gds/cells items passed in every draw. Each draw
took 25 to 40 minutes on 3 cores beside the other runs.

Counting corrected
~~~~~~~~~~~~~~~~~~

The first count (178 windows for the first seven draws, 161 for seeds 2 to
6) placed each window on a grid of 10 um from the die's corner. The windows
are not on that grid: the sign-off's 273 windows are the die's size in 10 um
steps rounded up (21 x 13), and their cuts show the die split evenly into
them, 9.807 by 9.886 um, each with about 0.5 um of halo. Near the east edge,
where the core ends 2.2 um inside the die, the centres of two columns' cuts
fell into one 10 um cell, so two windows counted as one. ``scripts/drc_windows.py``
now places each window on the even grid, takes the window count from the
drc check's own note and stops if they disagree, or if a draw's windows fall
on fewer places than it has windows. Each draw's 55 windows now fall on 55
places.

``make drc-windows`` on the thirteen output folders maps which windows no
draw reached (north at the top, ``#`` drawn, ``.`` in no draw):

.. code-block:: text

   ############.########
   #####.###############
   .###########.##.#####
   .######.####.########
   .####################
   ######.....#..#.#####
   .#####...#..#..######
   ...###...#.#..#.###..
   ..##############.##..
   #.################...
   ##################...
   ###################..
   .###########.#######.

Most of the 54 windows in no draw lie in the SRAM row (the middle rows of
columns 5 to 15), where the SRAMs are black boxes taken as their LEF pins,
and in the south-east corner; the rest are scattered, many on the west edge.
New draws found three to nine new windows each from seed 7 on, so more
random draws were not run.

Not checked
-----------

54 windows of the die were in no draw (the map above). The markers of the
rules that stock blocks break too are counted by the command and were not
read one by one.
