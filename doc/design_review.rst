Design review
=============

The plan was reviewed before design work by reviewers who had no part in
it and were given only the requirements and the plan. Each finding below
came with a failing case, and the plan was changed as stated. A second
reading of the plan and the requirements added findings 10 to 14. The last
column names the test or run that covers each row; the testbench runs are
listed in the testbench's own README.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Output payload falls below the input at legal settings, so the deskew
       buffers overflow. Sixteen lanes at 12.5 Gb/s into eight with Lrx 8192
       and Ltx 128 carry 2.7775 words a cycle in against 2.7761 out. Ten
       lanes at 10.3125 Gb/s into four have equal raw rates, so any far-end
       offset overflows.
     - high
     - The receive lane rate is a link setting. Settings are valid only with
       Ltx >= Lrx and M × 25.78125 >= N × rate × 1.0002; otherwise the link
       stays down with a settings error.
     - reference model occupancy test at the tightest legal settings;
       testbench run ``settings``
   * - 2
     - The three-word queues fill during every transmit framing run, so the
       pointer stalls and the eight-cycle bound fails once per transmit
       metaframe. At 6.25 Gb/s with N = 16 and M = 4, a lane takes four
       words of a row with three credits.
     - high
     - Each transmit lane has a payload buffer ahead of its framing mux,
       and credits cover the queue and the buffer. The plan's five words
       (eight credits) still gave 11 cycles at twelve lanes into three at
       6.25 Gb/s, because a framing run leaves about five words and a row
       adds four, so the buffer holds seven words (ten credits).
     - testbench runs ``workload`` and ``rate_6g25`` (twelve lanes at
       6.25 Gb/s into three, each transmit lane taking four words of every
       row); reference model latency test
   * - 3
     - Rows that complete less than six cycles apart miss the eight-cycle
       bound when a write port that two lanes share delays the leading lane
       of a row.
     - medium
     - Fixed write priority for the lower lane of each pair and evenly
       spaced receive words (see finding 12). The bound is checked on every
       row.
     - testbench run ``back_to_back``; ``ROW_LATENCY_MAX`` in every run
   * - 4
     - A register-port reset alone restarts the core with default settings,
       because a toggle crossing returns to 0 while the core's copy is 1.
     - high
     - Every crossing is a four-phase level handshake with an idle reset
       value, and the core acts only on a request that it has seen rise.
     - testbench run ``reg_reset``
   * - 5
     - A status read during a core reset hangs the register port or returns
       stale data.
     - high
     - The register side sees the core reset through its own synchronizer
       and answers core-register reads itself with ``0x8000_0000``.
     - testbench run ``core_reset``
   * - 6
     - The restart after a core reset captures the settings bus without a
       handshake, so a concurrent write can apply a mixed value of N.
     - medium
     - Every restart uses the settings handshake, and the core requests the
       settings itself after reset. Shadow writes wait while a capture is
       pending.
     - testbench run ``settings``
   * - 7
     - Static IR fed at point sources at assumed bumps exceeds 2.5%.
     - medium
     - IR is fed over the block's M9 supply pins, and the bump-to-grid drop
       is the chip's share. Every SRAM supply stripe is strapped on M5, with
       M6 and M7 over each macro and the core's M8 across the row.
     - sign-off ``ir`` check: 5.19% on VDD in run s02, then 1.09% on the
       worst rail with the new grid (runs i02 and s03)
   * - 8
     - The planned cell count forces RX_LANES to 12, where the sixteen-lane
       workload cannot be built.
     - medium
     - The CRC32 takes 32 bits a cycle on both sides. The workload and the
       throughput follow RX_LANES, which the first synthesis decides.
     - trial synthesis count in ``runs/``
   * - 9
     - Early clock offsets cannot be built with leaf buffers within the
       350 ps insertion limit.
     - medium
     - Macro clock pins, and any early port registers, hang on an upper tree
       node chosen for the planned offset. Leaf buffers serve only late
       offsets.
     - ``make targets``, run s03: SRAM clocks at -68.9 to -54.9 ps at SS
       (plan -60) and -39.2 to -31.8 ps at FF (plan -34), other sinks at
       most 337.5 ps of insertion delay at SS
   * - 10
     - Transmit lanes that choose skip or payload independently can put
       different rows between two sync words, so a far-end receiver that
       aligns by sync words joins words of different rows with every CRC32
       good.
     - high
     - The payload-or-skip choice is made once per slot number for all M
       lanes, and payload is chosen only when the whole next output row is
       in the lanes' storage.
     - the testbench receiver aligns by sync words in every run; run
       ``narrow`` (M = 2 with one lane a request behind)
   * - 11
     - One bit error that turns a skip word into payload shifts a receive
       lane by a row for good, with lock held and no alarm.
     - medium
     - At every sync word after alignment each lane's write count is
       compared with lane 0's; a difference raises the alignment error.
       Illegal framing bits damage one word only.
     - testbench run ``errors``
   * - 12
     - The eight-cycle bound is missed in ordinary full-rate traffic when
       lane 0 loses arbitration to lane 8, while the plan asserted it only
       on rows that complete with the pointer idle.
     - medium
     - Fixed write priority makes the delay of lanes 0 to 7 constant, the
       receive PHY must space words evenly, and the bound is checked on
       every row.
     - testbench runs ``workload`` and ``back_to_back``; reference model
       latency test
   * - 13
     - Port budgets that count from the clock pin leave nothing of the
       326 ps transmit budget once the tree's insertion delay is added, and
       a matching port latency in the SDC hides the problem from sign-off.
     - medium
     - Port delays count from the mean clock arrival at the port registers
       (the sign-off command's reference). The integration notes give that
       arrival to chip integration as a requirement on the PHY clocks.
     - sign-off ``clocks`` and ``slack`` checks, runs s02 and s03 (pass)
   * - 14
     - A core reset shorter than a ``reg_clk`` period can be missed by the
       register side while a status read is pending, and the port hangs.
     - medium
     - The register side's copy of the core reset is set asynchronously, so
       any pulse is seen; the core ignores each request after reset until
       it has seen it low.
     - testbench run ``core_reset``

kufstein_gbx16
--------------

The plan of the sixteen-lane derivative got the same review, against the
requirements and that plan alone. Its two findings are below, numbered
apart from those of the block.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The flow cannot close hold to 8 ps at FF with release 1.2's repair
       margins (5 ps before routing, 3 ps after). Release 1.2 signed off at
       +7.2 ps on func ports, and at +4.5, +6.6 and +5.6 ps on shift ports,
       inside ends and scan hops. Release 1.3 reached 10.1 ps only through a
       separate hold ECO. The derivative has 1,088 receive inputs, the class
       that missed by the most.
     - high
     - The post-route repair works to 10 ps on the flow's timer, as release
       1.3's hold ECO did, and the margin before routing is at least as
       large. The hold-by-class report fails when any class reads under
       8 ps at FF.
     - hold at FF by class and mode in the derivative's sign-off runs g02
       and g03 (every class at least +10.1 ps, from the flow alone); the
       hold-by-class report fails on release 1.2's sign-off timing (func
       port +7.2 ps, shift port +4.5 ps)
   * - D2
     - Release 1.3's testbench runs, taken over unchanged at sixteen lanes,
       either break the settings rule or never reach the new lanes. With
       N = 16 the slot map at M = 2 and 3 ends in a settings error, and the
       63-rows-ahead case at M = 6 is legal only at 6.25 Gb/s. With each run
       keeping its own N, no run but the workload uses lanes 12 to 15 or
       slot 1 of macros 4 to 7.
     - medium
     - The testbench takes a table of N, rate, M, Lrx and Ltx for each run,
       with N = 16 wherever the rule admits it and the largest legal N
       otherwise. The 63- and 64-rows-ahead cases run at N = 16, 6.25 Gb/s
       and M = 6, with the lagging lane swept over all sixteen lanes, and
       the lock-rule cases draw their lanes from all sixteen.
     - the testbench's run table at ``RX_LANES`` = 16; the 63-rows-ahead
       sweep; the lane numbers in the log of the lock-rule cases

The review also worked through these and found them to hold: the rate
balance at sixteen lanes at 12.5 Gb/s into eight (2.779 words a cycle in
against 2.866 out, 3.1% to spare, with no legal setting tighter), the
throughput goal (185.07 Gb/s offered against 184.0, with 190.86 Gb/s of
output payload), the row latency including rows that carry from lane 15 to
lane 0, the ten credits at 12.5 Gb/s into eight lanes, the lane map for every
N from 4 to 16 with the row-carry group of lanes 15, 0 and 1, the macro row
in a core of about 197 um (now 201 um), south pins three or four M5 tracks
apart, the write buses that cross the band below the macros, the IR drop
(about 1.3%, an estimate), the area, and the clock tree's margin to the
350 ps insertion limit. The plan's flop count and the read pointer's busy share were
corrected to the figures now in the specification.
