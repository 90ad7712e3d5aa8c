Run w02: DRC draws on release 1.3
=================================

Sign-off's ``drc`` check runs the kit's deck on 55 windows of the die, drawn
at random. Beside the draw of run f01, five more draws ran on release 1.3's
layout of run f01 (``signoff run signoff/kufstein_gbx_1_3.toml --only drc
--seed N`` for N from 2 to 6, commit ``76042e3``; the layout is byte for byte
that of run s07). ``make drc-windows`` counts the windows on the die's even
grid of 21 x 13, as in run w01.

.. code-block:: text

   f01: pass, 55 windows, 55 not seen before, 0 judged markers, 55649 stock markers
   drc13_s2: pass, 55 windows, 37 not seen before, 0 judged markers, 53367 stock markers
   drc13_s3: pass, 55 windows, 34 not seen before, 0 judged markers, 54932 stock markers
   drc13_s4: pass, 55 windows, 21 not seen before, 0 judged markers, 56152 stock markers
   drc13_s5: pass, 55 windows, 14 not seen before, 0 judged markers, 54418 stock markers
   drc13_s6: pass, 55 windows, 12 not seen before, 0 judged markers, 54449 stock markers
   173 distinct windows of 273 in 6 draws

Every draw passed with no judged marker. The 100 windows in no draw lie
mostly over the SRAM row in the middle of the die. Most of the functional
ECO's cells lie south-west of the SRAM row, where most windows were drawn. Release 1.3 was not
drawn in every window, and the command cannot be told which window to draw.
