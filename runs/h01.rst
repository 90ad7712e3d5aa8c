Run h01: hold ECO on release 1.2
================================

Release 1.2 mends hold after routing to 3 ps on the flow's timer, and its
release run read +4.5 ps at FF on the receive inputs in shift mode, +5.6 ps on
scan hops and +7.2 ps on the receive inputs in func mode. Flat chip timing
read hold inside a block 4 to 6 ps worse than the block alone, so release 1.3
must hold at least 8 ps at FF in both modes. This run tried the hold ECO
alone on a copy of the routed release 1.2 database (commit ``44028fc``,
``make layout-1.3`` as it stood then), before the read pointer fix joined
release 1.3.

Census
------

``scripts/hold_classes.py`` on release 1.2's release run counts the timed
ends under 8 ps at FF by class, and fails, as it must on that run, with four
classes under 8 ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - Class
     - Ends under 8 ps
     - Worst
   * - func
     - port
     - 1
     - +7.2 ps, ``rx_word[585]`` to ``g_rx[8].u_lane.port_word[49]``
   * - shift
     - port
     - 20
     - +4.5 ps, the same path
   * - shift
     - scan hop
     - 40
     - +5.6 ps, into ``g_tx[5].u_lane.buffer_word[0][6]/SI``
   * - shift
     - inside
     - 1
     - +6.6 ps, ``u_regs.shadow_valid`` to ``u_regs.cfg_valid``

No SRAM pin lies under 8 ps (the worst is +47.6 ps), and neither mode has an
end under 8 ps at TT or SS. The scan hops and every func-mode end are
captures. The shift-mode port and inside ends are D pins of scan flops, which
capture SI while SE is high, but the kit's view of the scan flop has a hold
check on D without a condition beside the two that need SE low, so shift mode
times them. The same receive inputs meet only 2.7 ps more in func mode, where
they are captures, and an exception would leave the D pins under ``scan_clk``
untimed. Mending them costs a few delay cells, so every class is mended and
no exception is added.

ECO
---

``flow/hold_eco.tcl`` reads the routed database, one mode and one corner a
session, on parasitics extracted as sign-off extracts them, and mends hold to
10 ps with new delay cells. Every cell of release 1.2 is held in size and
place, and the new cells take the prefix ``eco_``. The flow read release 1.2's
hold within 1 ps of sign-off at FF (run m03), which leaves 2 ps to spare.

.. code-block:: text

   shift mode, fast corner, before the ECO: setup 4629.9 ps, hold 1.9 ps
   Found 215 endpoints with hold violations.
   Inserted 226 hold buffers.
   func mode, fast corner, before the ECO: setup 186.1 ps, hold 13.1 ps
   func mode, fast corner: nothing to mend
   shift mode, slow corner, before the ECO: setup 4288.1 ps, hold 4.5 ps
   Inserted 5 hold buffers.

Sign-off's timing (``--only logic,timing,layout,decks,project``, output
``build/signoff/l13a``; stopped after the timing and layout checks, since
the layout was superseded) read at FF:

.. list-table::
   :header-rows: 1

   * - Mode and class
     - Release 1.2
     - After the hold ECO
   * - func, port
     - +7.2 ps
     - +14.8 ps
   * - func, inside
     - +22.5 ps
     - +22.5 ps
   * - shift, port
     - +4.5 ps
     - +12.4 ps
   * - shift, scan hop
     - +5.6 ps
     - +10.1 ps
   * - shift, inside
     - +6.6 ps
     - +10.1 ps
   * - setup, func SS
     - +50.6 ps
     - +50.6 ps

Every class reached 8 ps in the first attempt, and setup at SS did not move.
The ``frozen`` check failed once, because the configuration excepted the new
cells, and an exception that matches no change fails. Added buffers change
none of the kept items, so the exception was dropped.
