Runs c01 to c03: the clock tree and the skew schedule
=====================================================

The tree was built on the p07 placement (12 receive lanes). Latencies are the
midpoint of the early and late arrival, as sign-off takes them, and offsets
are a group's arrival less the mean arrival at the unscheduled sinks of
``core_clk``, both at SS unless stated.

c01: an RVT tree
----------------

The tree builder's own choice of RVT buffers, with clock wires priced as M5,
gave 331 to 350 ps of insertion delay and 19 ps of skew in the core tree,
which leaves no margin for routing against the 350 ps limit. The latest sinks
sit behind the lane clock gates: port, root mux, three buffer levels, the
``ICGx1`` and two more levels. The tree builder also copied the register
clock's mux eleven times to spread its load, which the one-mux-per-root
structure does not allow.

Placing the root mux beside its port and each lane gate at the centre of its
registers moved no sink earlier, because the tree builder still gives every
gate a buffer of its own before it. Holding the core mux against copies
raised the insertion delay by 60 ps, so only the register mux is held, and
the step after the tree fails when a mux or gate was copied. That check was
seen to fail once, on a run before the register mux was held (``FLW-0961``:
28 muxes and gates after the tree, 22 before).

c02: LVT buffers and the early macro clock
------------------------------------------

The tree is built from LVT buffers (``BUFx4`` to ``BUFx24``), which take
about 50 ps off the mean insertion delay. The 16 macro clock pins are detached
before the tree and hung after it, one buffer for each pin channel, on the
tree node that the step picks by timing each candidate:

.. code-block:: text

   clock tree: macro clocks, 4 pins on clock_early_0 (BUFx24_ASAP7_75t_L) after clkbuf_leaf_7__015526_, arrival 232.8 ps against 233.2 planned (mean 293.2)
   clock tree: macro clocks, 4 pins on clock_early_1 (BUFx12_ASAP7_75t_L) after clkbuf_2_0__f__015526_, arrival 231.4 ps against 233.2 planned (mean 293.2)

Setup and hold were then repaired at both corners with a 10 ps hold margin.
Func mode met, but shift mode missed hold by 130 ps at SS. With ``scan_clk``
on both roots, the register tree (79 sinks, 212 ps) came out 225 ps before
the core tree, whose ``scan_clk`` crossed the die from the west edge through
one small port buffer. The failing paths were the ``reg_rdata`` outputs,
whose budget counts from the mean arrival of all ``scan_clk`` registers, the
settings and status crossings into the core, whose ``D`` hold arc the scan
flop's Liberty view keeps even with ``SE`` at 1, and nine ``scan_in`` inputs.

c03: matched trees in shift mode
--------------------------------

A buffer beside each root mux now drives its ``scan_clk`` input, and a step
in its own session, with the shift-mode constraints, delays the register
mux's ``scan_clk`` input until both trees agree at SS (five delay buffers,
335 against 348 ps), then repairs hold in shift mode. func mode keeps the
register tree at 163 ps. Shift mode then needed 125 hold buffers, mostly on
scan paths that met hold by less than the 10 ps margin.

.. list-table::
   :header-rows: 1

   * - Figure
     - c02
     - c03
   * - setup WNS, func SS (ps)
     - +30.1
     - +30.1
   * - hold WNS, func SS / FF (ps)
     - +31.8 / +10.0
     - +31.8 / +10.0
   * - hold WNS, shift SS / FF (ps)
     - -130.4 / -105.3
     - +31.8 / +10.0
   * - ``core_clk`` insertion delay, SS (ps)
     - 284.6 to 308.4
     - 284.6 to 308.4
   * - ``core_clk`` insertion delay, FF (ps)
     - 158.1 to 176.6
     - 158.1 to 176.6
   * - ``core_clk`` skew, SS / FF (ps)
     - 23.8 / 18.5
     - 23.8 / 18.5
   * - ``reg_clk`` insertion delay, SS (ps)
     - 161.2 to 163.6
     - 161.2 to 163.6
   * - ``scan_clk`` insertion delay, SS (ps)
     - 227.4 to 418.4
     - 335.0 to 359.8
   * - hold buffers, func + shift
     - 2,635 + 0
     - 2,635 + 125

The schedule as achieved by c03:

.. list-table::
   :header-rows: 1

   * - Group
     - Planned at SS (ps)
     - SS mean, range (ps)
     - FF mean, range (ps)
   * - macro clocks
     - -60
     - -63.1, -65.5 to -59.5
     - -34.1, -39.5 to -31.4
   * - crossbar register
     - 0
     - +3.0, -0.6 to +6.8
     - +2.5, -0.3 to +5.6
   * - transmit port registers
     - 0
     - +3.0, -6.6 to +9.5
     - +2.0, -4.5 to +5.8

An offset built from tree delay scales with the tree, so the macro offset at
FF is about the SS one times the ratio of the mean insertion delays
(166 / 296). The transmit port registers stay at 0: after the tree,
``tx_word`` meets setup by 49.5 ps at SS and output hold by 40.0 ps at FF, so
an early clock would buy setup that is not needed with hold margin that is.
No port register has an offset, so none is listed for sign-off. The other
paths that the schedule rests on, at SS: SRAM read into the crossbar register
+467.0 ps, macro inputs +34.9 ps (hold at FF +40.8 ps), ``tx_req`` +78.5 ps.

The 2,760 hold buffers take 234.6 um2, 1.9% of the 12,082 um2 of standard
cells after the tree. In shift mode the ``scan_clk`` insertion delay reaches
360 ps at SS, because the scan clock comes from the west edge. The 350 ps
limit is read here as one on the functional clocks.

Not checked at this stage: parasitics are placement estimates, and the
constraints the flow writes after the tree were not compared with the
project's own.
