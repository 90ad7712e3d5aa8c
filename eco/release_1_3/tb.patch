--- a/tb/README.rst
+++ b/tb/README.rst
@@ -50,9 +50,12 @@
 a flipped bit in the scrambler-state field, a scrambler-state word of the
 wrong type, illegal framing bits on one control word or on a run of payload
 words (``11`` and ``00`` in turn), a skip word sent with data framing bits,
-corrupted sync words, and a lane that stops. A fault can be aimed at a chosen
-cycle, because the bench predicts from its phase accumulators when a receive
-lane sends a given word and which position each transmit lane shows then.
+corrupted sync words, and a lane that stops. Sync and scrambler-state faults
+can be set on a run of metaframes or on single ones. A fault can be aimed at a
+chosen cycle, because the bench predicts from its phase accumulators when a
+receive lane sends a given word and which position each transmit lane shows
+then. In ``limits`` the far end goes quiet for each restart and starts a new
+stream after it, so that every lane's first sync word is that of metaframe 1.
 
 Far-end receiver and scoreboard
 -------------------------------
@@ -66,7 +69,9 @@
 transmit lane 4, which holds back five requests. The specification keeps the
 data correct then, so the scoreboard runs as usual, while the read pointer
 waits for lane 4's credits and ``ROW_LATENCY_MAX`` is not held to its bound.
-Each word is sampled two cycles after its request.
+``limits`` breaks the rule in the same way with lanes six requests behind,
+so that their queues stay full behind full payload buffers. Each word is
+sampled two cycles after its request.
 
 A lane receiver undoes inversion, tracks the running disparity from the first
 word after a restart, and expects a sync word as that first word and every
@@ -89,7 +94,7 @@
 ----
 
 Every N from 4 to 12 and every M from 2 to 8 carries traffic in at least one
-run.
+run, and both metaframe lengths run from 128 to 8192 words.
 
 .. list-table::
    :header-rows: 1
@@ -167,6 +172,24 @@
        scrambler-state words, a register-port reset and a core reset with
        reads of ``0x114`` from the first cycle after each, and a lock loss
        on all twelve lanes
+   * - ``limits``
+     - 12, 12.5, 8, 128, 128; then 4 to 12, 12.5, each M from 2 to 8, 128,
+       128 (8192 and 8192 at M = 7); then 12, 12.5, 6, 128 (256 with lane 0
+       leading)
+     - the lock rules on every receive lane, with the lanes split at random
+       into two groups whose steps alternate, so that the aligner arms only
+       once both have locked again: lock at the fourth good sync word and
+       not at the third, also after a bad fourth one, the lock held over
+       three bad sync words just after it and lost at the fourth, and a new
+       lock after each loss; scrambler-state words with a wrong value or a
+       wrong type, two and a good one, then three, then two just after the
+       new lock; status reads chained directly after other requests; new
+       settings written without a restart; each M from 2 to 8 with the
+       highest active transmit lane deciding every slot alone; one receive
+       lane 63 words behind the others at M = 6; transmit lanes six requests
+       behind (lane 7 in the first part, lanes 0 to 6 at M = 8); the longest
+       metaframes at M = 7; and each receive lane in turn 64 rows ahead of
+       the read row
 
 Checks
 ------
@@ -191,6 +214,10 @@
        skip word at position 2, CRC32, status bits
      - all
      - specification, Metaframe, Scrambler and CRC32; interface, Transmit port
+   * - a transmit word seen at a falling edge of ``core_clk`` still stands
+       late in the low phase, since words change only at rising edges
+     - all
+     - interface, Ports and Transmit port
    * - running disparity between -65 and +64
      - all
      - specification, Disparity
@@ -272,6 +299,48 @@
      - lock_lost
      - interface, Core registers and Where requests meet; specification,
        Resets
+   * - lock at the fourth good sync word in a row and not at the third; a
+       bad sync word before the lock starts the count again
+     - limits
+     - specification, Lock
+   * - lock kept over three bad sync words just after the lock and lost at
+       the fourth; lock again at the fourth good sync word after a loss by
+       sync words or by scrambler states
+     - limits
+     - specification, Lock
+   * - lock and payload kept over two mismatched scrambler states and a good
+       one, with wrong values and wrong types mixed, lock kept over two just
+       after a new lock, and lock lost at the third mismatch in a row
+     - limits
+     - specification, Lock
+   * - new settings in the shadow leave the applied N, M, rate and lengths
+       and the running link unchanged until a restart
+     - limits
+     - specification, Link settings and restart; interface, Core registers
+   * - lock, payload and sync words with Lrx = Ltx = 8192
+     - limits
+     - specification, Metaframe and Lock
+   * - a status read chained directly after a register-domain access or
+       another core read returns its own register
+     - limits
+     - interface, Register port and Core registers
+   * - each M from 2 to 8 with the highest active lane alone deciding every
+       slot: same rows on every lane, no transmit skew error
+     - limits
+     - specification, Payload slots
+   * - payload unchanged while transmit queues stay full behind full payload
+       buffers
+     - limits
+     - specification, Unstripe and crossbar and Transmit lanes
+   * - link up and payload correct with a receive lane 63 words behind the
+       others, whose 63rd row ahead is written while the read pointer still
+       reads its row
+     - limits
+     - specification, Alignment
+   * - alignment error when a single lane writes a row 64 rows ahead of the
+       read row, for each lane
+     - limits
+     - specification, Alignment
    * - acknowledge 1 to 2 cycles for register-domain accesses, within 16 for
        core reads, within 2 while the core is in reset
      - all
@@ -348,10 +417,64 @@
 ``32'h3A5B_805A``.
 
 Each run has a watchdog, and a run stops early after 30 failed checks. The
-eleven runs take about 6 s together on one thread in Verilator. The bench does
+twelve runs simulate 544 us together and took 14 to 17 s in sign-off's simulator on a
+loaded machine, 8 to 11 s of them in ``limits``, most of that in its
+8192-word metaframes. The bench does
 not reach inside the design, use DPI or write files. The simulators used for
 it are listed in ``tools/README.rst``.
 
+Read pointer at 63 rows ahead
+-----------------------------
+
+At M = 6 ``limits`` lets one of receive lanes 0 to 5, chosen at random,
+trail the other eleven by 63 words, with each of its words 0.3 word periods
+ahead of theirs. The other lanes then write row r + 63 while the read
+pointer still waits in row r for their words. The specification (Alignment)
+raises the alignment error only for a write 64 rows ahead of the read row,
+and the pointer must read every word of row r that is written (Unstripe and
+crossbar), so the link must stay up.
+
+The RTL of releases 1.0, 1.1 and 1.2 fails this case. Their read pointer
+compared only the low six bits of a lane's 7-bit write count with the wanted
+row, so a lane that held 64 rows, r to r + 63, looked as if it had not
+written row r. The pointer stalled on a written word, and that lane's next
+write, to row r + 64, raised ``ALIGN_ERROR``. The run of the release 1.3
+bench on the release 1.1 RTL (run ``build/tb13/bench``, ``test=limits``)
+printed:
+
+.. code-block:: text
+
+   M = 6: receive lane 0 trails the others by 63 words
+   BENCH FAIL at 40188.261 ns: transmit lane 5: link status 0 in a metaframe that carried payload
+   BENCH FAIL at 40191.054 ns: transmit lane 0: link status 0 in a metaframe that carried payload
+   BENCH FAIL at 40778.300 ns: register 0x100 reads 00060c0c, expected 00060c09 under mask ffffffff
+   BENCH FAIL at 41518.300 ns: register 0x100 reads 00060c0c, expected 00060c09 under mask ffffffff
+   BENCH FAIL at 42478.300 ns: ROW_LATENCY_MAX reads 00000000, expected 3 to 8 cycles
+   BENCH FAIL: 9 checks failed in limits
+
+Transmit lanes 1 to 4 printed the same line as lane 0. ``LINK_STATUS`` shows
+``ALIGN_ERROR`` and ``ALIGNED`` where ``LINK_UP`` and ``ALIGNED`` are due.
+Release 1.2 has the RTL of release 1.1, and release 1.0 differs from it only
+in the register block, so all three carry the fault.
+
+That run drew the trailing lane from 0 to 10. With the lane forced in turn on
+the release 1.1 RTL, lanes 0 to 5 failed and lanes 6 to 10 passed, because
+the pointer then reads the rest of the row, at most two groups, before the
+other lanes write row r + 63. ``limits`` now draws the trailing lane from 0
+to 5, and each of those lanes passes on the release 1.3 RTL.
+
+Release 1.3 compares the whole 7-bit count in the pointer's written test. It
+also widens the row-completion counter behind ``ROW_LATENCY_MAX`` to seven
+bits, because it compared the same six bits. On that RTL all twelve runs
+pass, ``limits`` among them, both with the first release 1.3 bench (run
+``build/tb13/bench_fix``) and with the bench as it stands (run
+``build/tb13/bench_final``).
+
+The benches of the earlier releases stay as they were released. The sign-off
+configuration of release 1.0 runs the bench in ``tb/``, and those of releases
+1.1 and 1.2 run it with the release 1.1 patches, so ``limits`` belongs to the
+bench of release 1.3 alone.
+
 Mutants
 -------
 
@@ -455,7 +578,239 @@
        inverted
 
 Six of the ten lie in the receive lane's lock and scrambler-state logic
-(``sync_count``, ``locked_next``, ``lose_state``), which the runs reach only
-through clean locks and a few lost locks. That logic is thinly tested. The
-bench was locked for release 1.2, so a better test is left for a later
-release.
+(``sync_count``, ``locked_next``, ``lose_state``), which the runs of release
+1.1 reach only through clean locks and a few lost locks. The bench was locked
+for release 1.2. Release 1.3's ``limits`` run catches all of them but
+mutant 2, which is answered below.
+
+Release 1.3 draws
+~~~~~~~~~~~~~~~~~
+
+The four draws below ran on the release 1.3 sources with the bench as first
+written for release 1.3 (``signoff run signoff/kufstein_gbx_1_3.toml --only
+mutants``, with ``--seed`` where given). Each run is named by its output
+folder.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Draw
+     - Run
+     - Caught of 30
+     - Caught of 20 in control logic
+     - Survivors
+   * - sign-off
+     - ``build/tb13/mutants``
+     - 28 (2 set aside)
+     - 19
+     - 10, 15, 95
+   * - ``--seed 2``
+     - ``build/tb13/mutants_seed2``
+     - 29 (1 proved equivalent)
+     - 20
+     - 2
+   * - ``--seed 3``
+     - ``build/tb13/mutants_seed3``
+     - 28 (2 proved equivalent, 1 set aside)
+     - 16
+     - 13, 24, 97, 102, 105, 109
+   * - ``--seed 4``
+     - ``build/tb13/mutants_seed4``
+     - 25 (1 proved equivalent), under the bar of 26
+     - 17
+     - 1, 11, 13, 19, 26, 93, 96, 100
+
+Mutant numbers belong to their draw. The survivors and their answers:
+
+.. list-table::
+   :header-rows: 1
+
+   * - Draw, mutant
+     - Place and change
+     - Answer
+   * - sign-off, 10
+     - ``gbx_lane_map_pkg.sv:12``, ``lanes == 9`` read as ``lanes == 8``
+       in ``u_deskew.lane_where``
+     - argument, as for mutant 10 of release 1.0 above
+   * - sign-off, 15
+     - ``gbx_unstripe.sv:260``, ``candidate_wrapped[1]`` stuck at 0 in the
+       read address of macro 1
+     - argument, as for mutant 15 of release 1.0 above
+   * - sign-off, 95
+     - ``gbx_unstripe.sv:322``, the condition of ``wait_age[index] <=
+       8'd4`` inverted
+     - argument, as for mutant 95 of release 1.0 above
+   * - seed 2, 2
+     - ``gbx_tx_slots.sv:25``, lane 0's compare in ``u_tx_slots.active``
+       read as ``1 < cfg_tx_lanes``
+     - argument below
+   * - seed 3, 13
+     - ``gbx_clock_gate.sv:8``, the clock of transmit lane 6's gate
+       inverted, so that the lane runs on the falling edge
+     - new check in every run: a transmit word seen at a falling edge still
+       stands late in the low phase (caught by ``reg_reset``)
+   * - seed 3, 24
+     - ``gbx_unstripe.sv:305``, bit 0 of ``aged[1]`` stuck at 0
+     - argument below (second place of the wait list)
+   * - seed 3, 97
+     - ``gbx_regs.sv:335``, ``cfg_rx_rate`` loaded from the settings bus in
+       every cycle instead of at the capture
+     - ``limits``: new settings written without a restart, then
+       ``APPLIED_FRAME`` read (caught)
+   * - seed 3, 102
+     - ``gbx_unstripe.sv:321``, ``kept == 2'(1)`` inverted where a row
+       enters the wait list
+     - argument below (second place of the wait list)
+   * - seed 3, 105
+     - ``gbx_tx_lane.sv:146``, bit 11 of transmit lane 4's ``position``
+       stuck at 0
+     - ``limits``: Ltx = 8192 at M = 7 (caught)
+   * - seed 3, 109
+     - ``gbx_rx_lane.sv:202``, ``framed`` stuck at 1 in ``framed &
+       at_last`` of receive lane 7
+     - argument below
+   * - seed 4, 1
+     - ``gbx_regs.sv:304``, ``~settings_req_last`` inverted in
+       ``settings_take``
+     - argument below
+   * - seed 4, 11
+     - ``gbx_clock_mux.sv:16``, ``scan_clk`` stuck at 0 at the register
+       clock's mux
+     - argument below
+   * - seed 4, 13
+     - ``gbx_lane_map_pkg.sv:12``, bit 2 of N stuck at 0 in ``lanes == 9``
+       of ``u_deskew.lane_where``
+     - argument below
+   * - seed 4, 19
+     - ``gbx_rx_lane.sv:67``, bit 2 of ``cfg_lrx_log2`` stuck at 0 where
+       receive lane 11 sets bit 12 of its length mask, so that it takes
+       Lrx = 8192 as 4096
+     - ``limits``: Lrx = 8192 at M = 7 (caught)
+   * - seed 4, 26
+     - ``gbx_unstripe.sv:44``, bit 4 of N inverted in ``rx_last`` of lane 2
+     - argument below
+   * - seed 4, 93
+     - ``gbx_xbar.sv:63``, ``group_lane`` no longer cleared
+     - argument below
+   * - seed 4, 96
+     - ``gbx_unstripe.sv:324``, the second place of the wait list no longer
+       ages
+     - argument below (second place of the wait list)
+   * - seed 4, 100
+     - ``gbx_rx_lane.sv:124``, ``state_loaded && sync_word`` stuck at 0 in
+       ``state_loaded_next`` of receive lane 3, so that a lane reaches its
+       lock without a state
+     - ``limits``: two bad scrambler states just after a new lock (caught)
+
+The same four draws on the bench as it stands, with the checks and cases
+added for these survivors, catch:
+
+.. list-table::
+   :header-rows: 1
+
+   * - Draw
+     - Run
+     - Caught of 30
+     - Caught of 20 in control logic
+     - Survivors
+   * - sign-off
+     - ``build/tb13/mutants_final``
+     - 28 (2 set aside)
+     - 19
+     - 10, 15, 95
+   * - ``--seed 2``
+     - ``build/tb13/mutants_seed2_final``
+     - 29 (1 proved equivalent)
+     - 20
+     - 2
+   * - ``--seed 3``
+     - ``build/tb13/mutants_seed3_final``
+     - 29 (2 proved equivalent, 1 set aside)
+     - 18
+     - 24, 102, 109
+   * - ``--seed 4``
+     - ``build/tb13/mutants_seed4_final``
+     - 26 (1 proved equivalent)
+     - 18
+     - 1, 11, 13, 26, 93, 96
+
+The 8192-word metaframes run at M = 7 rather than at M = 8, because the
+lagging transmit lanes at M = 8 fill their queues behind full payload
+buffers only around framing runs, which such metaframes make rare.
+
+The arguments below are reasoning on the RTL, not proofs by a tool.
+
+Mutant 2 of seed 2 reads lane 0's compare as ``1 < cfg_tx_lanes``, which
+differs from ``0 < cfg_tx_lanes`` only at M = 1. Settings are valid only with
+2 <= M <= 8 (specification, Link settings and restart), and a core reset
+applies M = 8, so M = 1 is applied only with invalid settings. Their capture
+clears ``link_enable`` at its edge, and the clear follows at the next edge.
+After the clear every transmit lane stays gated with its slot count at 0 and
+a skip word next, so no lane asks for a slot and none is behind. In the one
+cycle between the capture and the clear ``link_up`` is 0, so the decision is
+skip in both designs, and the slot state that ``active[0]`` can change there
+(``next_slot``, an entry of ``decided``) is reset by the clear or written
+again before it is read. ``skew_error`` could differ only if lane 0 were
+eight slots behind, which the transmit port's request rule excludes.
+
+Mutants 24 and 102 of seed 3 and 96 of seed 4 change only the second place of
+the wait list behind ``ROW_LATENCY_MAX``: its aging, its entry age of 4, or
+the age it hands to the first place. That place holds a row only while two
+complete rows wait at once. A row enters the list one cycle after it
+completes, at age 4, and leaves at its latency. Rows complete at least four
+cycles apart (see mutant 95), so a second row finds the first still waiting
+only if the first leaves after age 8, beyond the bound of eight cycles that
+the specification gives for ports that keep their rules. The assertion
+``row_latency_bound`` stops every simulation in which that happens, so no
+passing run reaches these mutants.
+
+Mutant 109 of seed 3 lets ``r1_last`` of receive lane 7 rise while the lane
+is not framed. ``r1_last`` feeds the CRC32's zero field at position L-1 and
+the CRC32 check, and the check also needs the lock. An unframed lane sets its
+position to 1 at every word, so the term can only differ for the first word
+after a clear, which leaves the position as it was. The CRC32 of that word is
+discarded at the sync word that frames the lane, and if it is that sync word,
+its metaframe is never checked, because the lane locks three sync words
+later.
+
+Mutant 1 of seed 4 takes the settings on the level of the synchronized
+request rather than on its rising edge. The capture comes one cycle later and
+repeats in every cycle while the request is high, which stretches the clear
+of one restart by the handshake's round trip. The settings bus is frozen
+while the request is high, so every repeat loads the same settings, and the
+acknowledge rises once. The specification bounds neither the start nor the
+length of the clear, and received words are ignored during it. The mutant
+also drops the core's wait for a low request after a core reset, so a
+request still high when the core leaves reset is taken at once. A 3 ns core
+reset pulse placed 0.5, 1.5, 2.5 and 4 ns after the register edge that raised
+a restart's request left ``core_reset`` passing on a copy of the RTL with this
+change, so no case was found in which the early take shows at the ports.
+
+Mutant 11 of seed 4 grounds ``scan_clk`` at the register clock's mux, which
+selects it only while ``scan_mode`` is 1. Shift mode has no function at the
+register port, and in the RTL ``scan_out`` is tied low because the chains
+are stitched in the layout, so the bench holds ``scan_mode`` at 0 as
+functional mode requires. Shifting through the register clock's flops is
+checked on the netlist by ``make scan-sim``.
+
+Mutant 13 of seed 4 makes the deskew's ``lanes == 9`` test also hold at
+N = 13. N = 13 breaks 4 <= N <= ``RX_LANES``, so it is applied only with
+invalid settings, where every lane stays gated after the clear. As for
+mutant 10, a lane's place is used only while the lane asks for a write, which
+needs an alignment flag that the clear resets, so the change can reach only
+the cycle between the capture and the clear, with the link already down, and
+state that the clear resets or that is written again before it is read.
+
+Mutant 26 of seed 4 changes lane 2's ``lane + 1 == N`` test only at N = 3
+and N = 19, which break 4 <= N <= ``RX_LANES``. With those invalid settings
+``link_enable`` is 0, so ``go`` holds the read pointer, no word enters the
+crossbar, and only the macros' idle read addresses can differ until the
+clear of the next restart resets the pointer.
+
+Mutant 93 of seed 4 lets ``group_lane`` take the crossbar's lane selection
+during a clear instead of zero. ``grp_valid`` is cleared at the first clear
+edge, so the selection is zero from the second clear cycle and
+``group_lane`` is zero again at the second edge, before the clear ends. The
+one queue write it passes in the second cycle reaches transmit lanes that are
+in the clear, whose queue counts are reset, so the written place counts as
+empty and is written again before it is read.
--- a/tb/gbx_tb_pkg.sv
+++ b/tb/gbx_tb_pkg.sv
@@ -197,6 +197,9 @@
     longint header_fault_row;
     longint header_fault_first;
     longint header_fault_last;
+    bit sync_fault_frames[longint];
+    bit state_fault_frames[longint];
+    bit state_type_frames[longint];
 
     function new(int lane, int lanes, int length, logic [31:0] seed, logic [57:0] scrambler);
       this.lane = lane;
@@ -232,6 +235,18 @@
       extra_skip[position] = 1'b1;
     endfunction
 
+    function void add_sync_fault(longint frame);
+      sync_fault_frames[frame] = 1'b1;
+    endfunction
+
+    function void add_state_fault(longint frame);
+      state_fault_frames[frame] = 1'b1;
+    endfunction
+
+    function void add_state_type_fault(longint frame);
+      state_type_frames[frame] = 1'b1;
+    endfunction
+
     function bit skip_at(int position);
       return position == 2 || extra_skip[position];
     endfunction
@@ -289,11 +304,14 @@
       word_count++;
 
       // line faults
-      if (position == 0 && frame_number >= sync_fault_first && frame_number <= sync_fault_last)
+      if (position == 0 && ((frame_number >= sync_fault_first && frame_number <= sync_fault_last) ||
+                            sync_fault_frames.exists(frame_number)))
         bits[40] = ~bits[40];
-      if (position == 1 && frame_number >= state_fault_first && frame_number <= state_fault_last)
+      if (position == 1 && ((frame_number >= state_fault_first && frame_number <= state_fault_last) ||
+                            state_fault_frames.exists(frame_number)))
         bits[20] = ~bits[20];
-      if (position == 1 && frame_number >= state_type_first && frame_number <= state_type_last)
+      if (position == 1 && ((frame_number >= state_type_first && frame_number <= state_type_last) ||
+                            state_type_frames.exists(frame_number)))
         bits[59] = ~bits[59];
       if (position == 2 && frame_number == slip_frame) header = 2'b01;
       if (payload_row >= 0 && payload_row == header_fault_row) header = 2'b11;
--- a/tb/gbx_tb_transmitter.sv
+++ b/tb/gbx_tb_transmitter.sv
@@ -131,6 +131,19 @@
     lane_model[lane].state_type_last = last;
   endfunction
 
+  // single metaframes, on top of the runs above
+  function automatic void corrupt_sync_at(int lane, longint frame);
+    lane_model[lane].add_sync_fault(frame);
+  endfunction
+
+  function automatic void corrupt_state_at(int lane, longint frame);
+    lane_model[lane].add_state_fault(frame);
+  endfunction
+
+  function automatic void corrupt_state_type_at(int lane, longint frame);
+    lane_model[lane].add_state_type_fault(frame);
+  endfunction
+
   // returns the stream index of the damaged word
   function automatic int unsigned corrupt_header(int lane, int unsigned ahead);
     int unsigned row;
--- a/tb/kufstein_gbx_tb.sv
+++ b/tb/kufstein_gbx_tb.sv
@@ -129,6 +129,17 @@
     if (checks_on && scan_out !== 16'h0) fail($sformatf("scan_out is %h in functional mode", scan_out));
   end
 
+  // tx_word is registered on the rising edge, so a word seen at a falling
+  // edge must still stand late in the low phase
+  always @(negedge core_clk) begin
+    logic [TX_LANES*67-1:0] seen;
+    seen = tx_word;
+    #((core_period - $floor(core_period * 500.0) / 1000.0) * 0.8);
+    for (int lane = 0; lane < TX_LANES; lane++)
+      if (checks_on && tx_word[lane*67 +: 67] !== seen[lane*67 +: 67])
+        fail($sformatf("transmit lane %0d changes its word between a falling and a rising edge", lane));
+  end
+
   function automatic void finish_run();
     $display("FIGURE cycles %0d", u_far_rx.cycle);
     if (failures == 0) $display("BENCH PASS");
@@ -1164,6 +1175,219 @@
     expect_reg(REG_LANE_LOCK_LOST, 32'h0);
   endtask
 
+  // the far end goes quiet for the restart, so that no sync word of the old
+  // stream can frame a lane before the new stream starts at metaframe 0
+  task automatic restart_quiet(settings_t s);
+    u_far_tx.running = 1'b0;
+    restart_link(s, 1'b1);
+  endtask
+
+  task automatic expect_lock_after(settings_t s, longint frame, logic [31:0] locked, string what);
+    logic [31:0] value;
+    for (int lane = 0; lane < s.lanes; lane++) wait_words(lane, frame * (1 << s.lrx_log2) + 24);
+    reg_read(REG_LANE_LOCK, value);
+    if (value !== locked)
+      fail($sformatf("after sync word %0d (%s) LANE_LOCK reads %h, expected %h", frame, what, value, locked));
+  endtask
+
+  task automatic expect_chained(bit write, logic [11:0] address, logic [31:0] data, logic [31:0] expected,
+                                bit chained);
+    logic [31:0] value;
+    reg_access(write, address, data, value, write ? 2 : read_limit(address), chained);
+    if (!write && value !== expected)
+      fail($sformatf("read of 0x%03h in a chain of requests returns %h, expected %h", address, value, expected));
+  endtask
+
+  function automatic logic [31:0] random_lanes(int lanes);
+    logic [31:0] chosen;
+    chosen = $urandom() & lane_mask(lanes);
+    if (chosen == 0 || chosen == lane_mask(lanes)) chosen ^= 32'h1 << $urandom_range(0, lanes - 1);
+    return chosen;
+  endfunction
+
+  // lock, loss and relock of every receive lane at the counts of the
+  // specification, with the lanes split at random into two groups whose
+  // counts run in turn, so that the aligner never arms while a lane is
+  // between two of its steps
+  task automatic check_lock_counts();
+    settings_t s;
+    settings_t other;
+    logic [31:0] every;
+    logic [31:0] late;
+    logic [31:0] early;
+    logic [31:0] type_first;
+    longint frame;
+    s = make_settings(RX_LANES, 2, TX_LANES, 7, 7);
+    every = lane_mask(s.lanes);
+    for (int lane = 0; lane < RX_LANES; lane++) u_far_tx.set_lane(lane, $urandom_range(0, 8), $urandom_range(0, 99) / 100.0);
+    set_request_skew(0, 0, 0, 0, 0, 0, 0, 0);
+    starve_request_lane(TX_LANES - 1, 6);
+    power_on(s);
+    restart_quiet(s);
+
+    // sync words: the first good one of the new stream is that of metaframe 1
+    late = random_lanes(s.lanes);
+    early = every & ~late;
+    for (int lane = 0; lane < s.lanes; lane++) begin
+      if (late[lane]) begin
+        u_far_tx.corrupt_sync_at(lane, 4);
+        for (longint bad = 9; bad <= 12; bad++) u_far_tx.corrupt_sync_at(lane, bad);
+      end else begin
+        for (longint bad = 5; bad <= 8; bad++) u_far_tx.corrupt_sync_at(lane, bad);
+      end
+    end
+    expect_lock_after(s, 3, 32'h0, "three good sync words on every lane");
+    expect_lock_after(s, 4, early, "a bad fourth sync word on some lanes");
+    expect_lock_after(s, 7, early, "three bad sync words just after the lock");
+    expect_lock_after(s, 8, late, "a fourth bad sync word");
+    expect_reg(REG_LANE_LOCK_LOST, early);
+    expect_lock_after(s, 11, late, "three good sync words after the loss");
+    expect_lock_after(s, 12, early, "a fourth good sync word after the loss");
+    expect_reg(REG_LANE_LOCK_LOST, every);
+    expect_reg(REG_LINK_STATUS, 32'h0, 32'h7);
+    expect_lock_after(s, 15, early, "three good sync words after the second loss");
+    expect_lock_after(s, 16, every, "a fourth good sync word after the second loss");
+    expect_reg(REG_LINK_STATUS, 32'h0, 32'h7);
+    wait_payload(s);
+    wait_frames(s, 1.0);
+    expect_reg(REG_LINK_STATUS, link_up_status(s));
+
+    // status reads racing the status request of the access before them, with
+    // reg_req held high from each request to the next; a status read follows
+    // register-domain accesses that start with the status handshake idle
+    expect_chained(1'b0, REG_ID, 32'h0, ID_VALUE, 1'b0);
+    expect_chained(1'b0, REG_LANE_LOCK, 32'h0, every, 1'b1);
+    expect_chained(1'b0, REG_PORT_STATUS, 32'h0, 32'h1, 1'b1);
+    expect_chained(1'b1, REG_FRAME_CFG, frame_cfg_value(s), 32'h0, 1'b1);
+    expect_chained(1'b0, 12'h200, 32'h0, 32'h0, 1'b1);
+    expect_chained(1'b0, REG_ID, 32'h0, ID_VALUE, 1'b1);
+    expect_chained(1'b0, REG_APPLIED_FRAME, 32'h0, frame_cfg_value(s) | (32'(s.rate) << 16), 1'b1);
+    expect_chained(1'b0, REG_LANE_ALIGNED, 32'h0, every, 1'b1);
+    expect_chained(1'b0, REG_PORT_STATUS, 32'h0, 32'h1, 1'b1);
+    expect_chained(1'b0, REG_LINK_STATUS, 32'h0, link_up_status(s), 1'b1);
+    expect_chained(1'b0, 12'h1FC, 32'h0, 32'h0, 1'b1);
+    expect_chained(1'b0, REG_LANE_LOCK_LOST, 32'h0, every, 1'b1);
+
+    // new settings in the shadow change nothing until a restart
+    other = make_settings(RX_LANES - 1, 1, TX_LANES - 1, 8, 9);
+    write_settings(other);
+    wait_cycles(50);
+    expect_reg(REG_LINK_STATUS, link_up_status(s));
+    expect_reg(REG_APPLIED_FRAME, frame_cfg_value(s) | (32'(s.rate) << 16));
+    write_settings(s);
+
+    // scrambler states: a wrong value (V) or a wrong type (T), two in a row
+    // and a good one, which keeps the lock, then three in a row, which lose
+    // it, and two more just after the new lock, which keep it
+    frame = 0;
+    for (int lane = 0; lane < s.lanes; lane++)
+      if (u_far_tx.frame_of(lane) > frame) frame = u_far_tx.frame_of(lane);
+    frame += 2;
+    type_first = random_lanes(s.lanes);
+    for (int lane = 0; lane < s.lanes; lane++) begin
+      for (int step = 0; step < 12; step++) begin
+        if (step == 2 || (step > 5 && step < 10)) continue;
+        if ((step % 2 == 1) ^ type_first[lane]) u_far_tx.corrupt_state_type_at(lane, frame + step);
+        else u_far_tx.corrupt_state_at(lane, frame + step);
+      end
+    end
+    expect_lock_after(s, frame + 1, every, "two bad scrambler states");
+    expect_lock_after(s, frame + 2, every, "a good scrambler state after two bad ones");
+    expect_lock_after(s, frame + 4, every, "two bad scrambler states after a good one");
+    expect_reg(REG_LINK_STATUS, link_up_status(s));
+    u_far_rx.set_relaxed(1'b1);
+    expect_lock_after(s, frame + 5, 32'h0, "a third bad scrambler state");
+    expect_reg(REG_LINK_STATUS, 32'h4, 32'h7);
+    expect_lock_after(s, frame + 8, 32'h0, "three good sync words after the loss");
+    expect_lock_after(s, frame + 9, every, "a fourth good sync word after the loss");
+    expect_lock_after(s, frame + 12, every, "two bad scrambler states just after the lock");
+    u_far_rx.set_relaxed(1'b0);
+  endtask
+
+  // every transmit lane count, with the highest active lane a word ahead of
+  // the others so that it decides every slot alone; at M = 6 one receive lane
+  // trails the others by 63 words, and at M = 8 lanes 0 to 6 trail lane 7 by
+  // six requests, so that their queues stay full behind full payload buffers
+  task automatic check_slot_map();
+    settings_t s;
+    int trailing;
+    for (int tx_lanes = 2; tx_lanes <= TX_LANES; tx_lanes++) begin
+      s = make_settings(2 * tx_lanes < RX_LANES ? 2 * tx_lanes : RX_LANES, 2, tx_lanes, 7, 7);
+
+      // the longest metaframes at M = 7, where the link comes up only after
+      // several transmit metaframes, so the receiver checks their sync words
+      if (tx_lanes == TX_LANES - 1) begin
+        s.lrx_log2 = 13;
+        s.ltx_log2 = 13;
+      end
+      for (int lane = 0; lane < TX_LANES; lane++) u_far_rx.request_skew[lane] = lane == tx_lanes - 1 ? 0 : 1;
+      if (tx_lanes == TX_LANES) for (int lane = 0; lane < TX_LANES - 1; lane++) starve_request_lane(lane, 6);
+      for (int lane = 0; lane < RX_LANES; lane++) u_far_tx.set_lane(lane, $urandom_range(0, 12), $urandom_range(0, 99) / 100.0);
+
+      // a lane 63 words behind, whose words come 0.3 word periods before the
+      // others' words, so that no lane writes 64 rows ahead of the read row;
+      // it is one of lanes 0 to 5, so the pointer still has at least two
+      // groups of the row to read when the others write 63 rows ahead
+      trailing = $urandom_range(0, RX_LANES / 2 - 1);
+      if (tx_lanes == 6) begin
+        for (int lane = 0; lane < RX_LANES; lane++) u_far_tx.set_lane(lane, 0, 0.5);
+        u_far_tx.set_lane(trailing, 63, 0.8);
+        $display("M = 6: receive lane %0d trails the others by 63 words", trailing);
+      end
+
+      restart_quiet(s);
+      if (tx_lanes == TX_LANES - 1) expect_lock_after(s, 4, lane_mask(s.lanes), "8192-word metaframes");
+      wait_payload(s);
+      wait_frames(s, tx_lanes == TX_LANES - 1 ? 0.25 : 1.0);
+      expect_reg(REG_LINK_STATUS, link_up_status(s));
+      if (tx_lanes == 6) begin
+        wait_frames(s, 1.0);
+        check_link(s);
+      end
+    end
+  endtask
+
+  // each receive lane in turn writes a row 64 rows ahead of the read row: it
+  // leads a trailing lane by 64 words and the others by 32, and its words
+  // come 0.3 word periods before the trailing lane's
+  task automatic check_overflow();
+    settings_t s;
+    int order[$];
+    int leading;
+    int trailing;
+    logic [31:0] value;
+    for (int lane = 0; lane < RX_LANES; lane++) order.push_back(lane);
+    order.shuffle();
+    foreach (order[index]) begin
+      leading = order[index];
+      do trailing = $urandom_range(1, RX_LANES - 1); while (trailing == leading);
+      // lane 0 arms the aligner at half a metaframe, so a lead of 64 words
+      // over another lane needs Lrx = 256
+      s = make_settings(RX_LANES, 2, 6, leading == 0 ? 8 : 7, leading == 0 ? 8 : 7);
+      for (int lane = 0; lane < RX_LANES; lane++) u_far_tx.set_lane(lane, 32, 0.5);
+      u_far_tx.set_lane(leading, 0, 0.8);
+      u_far_tx.set_lane(trailing, 64, 0.5);
+      set_request_skew(0, 0, 0, 0, 0, 0, 0, 0);
+      u_far_rx.set_relaxed(1'b1);
+      restart_quiet(s);
+      value = 32'h0;
+      for (int poll = 0; poll < 100 && value[2] == 1'b0; poll++) begin
+        wait_cycles(100);
+        reg_read(REG_LINK_STATUS, value);
+      end
+      if ((value & 32'h7) !== 32'h4)
+        fail($sformatf("lane %0d at 64 rows ahead of lane %0d: LINK_STATUS reads %h", leading, trailing, value));
+      expect_reg(REG_LANE_LOCK, lane_mask(s.lanes));
+    end
+    u_far_rx.set_relaxed(1'b0);
+  endtask
+
+  task automatic run_limits();
+    check_lock_counts();
+    check_slot_map();
+    check_overflow();
+  endtask
+
   // main
   initial begin
     void'($value$plusargs("test=%s", test_name));
@@ -1182,6 +1406,7 @@
       "core_reset":   begin watchdog_ns = 60000.0; run_core_reset(); end
       "reg_reset":    begin watchdog_ns = 40000.0; run_reg_reset(); end
       "settings":     begin watchdog_ns = 60000.0; run_settings(); end
+      "limits":       begin watchdog_ns = 450000.0; run_limits(); end
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
