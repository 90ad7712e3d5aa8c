`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 8192;
  localparam int MARKER = 16;

  logic scan_clk = 1'b0;
  logic scan_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  kufstein_gbx dut (
    .core_clk   (1'b0),
    .core_rst_n (1'b1),
    .reg_clk    (1'b0),
    .reg_rst_n  (1'b1),
    .reg_req    (1'b0),
    .reg_we     (1'b0),
    .reg_addr   ('0),
    .reg_wdata  ('0),
    .reg_ack    (),
    .reg_rdata  (),
    .rx_word    ('0),
    .rx_valid   ('0),
    .tx_req     ('0),
    .tx_word    (),
    .scan_clk   (scan_clk),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  logic [CHAINS-1:0] stimulus [MAX_CYCLES];
  logic [15:0] lengths [CHAINS];
  logic parities [CHAINS];
  int cycles;
  string folder;

  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int failures;

  // inputs written by the chain trace
  initial begin
    if (!$value$plusargs("scan_dir=%s", folder)) begin
      $fatal(1, "no +scan_dir given");
    end
    if (!$value$plusargs("cycles=%d", cycles) || cycles < 1 || cycles > MAX_CYCLES) begin
      $fatal(1, "no valid +cycles given");
    end
    $sdf_annotate({folder, "/registers.sdf"}, dut);
    $readmemh({folder, "/stimulus.mem"}, stimulus, 0, cycles - 1);
    $readmemh({folder, "/lengths.mem"}, lengths);
    $readmemh({folder, "/parities.mem"}, parities);
  end

  initial begin
    #0.1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(lengths[chain]) || lengths[chain] == 0 || $isunknown(parities[chain])
          || 2 * lengths[chain] + MARKER > cycles) begin
        $fatal(1, "chain %0d has no valid length or parity", chain);
      end
      first_mismatch[chain] = -1;
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if ($isunknown(stimulus[cycle])) begin
        $fatal(1, "stimulus word %0d is missing", cycle);
      end
    end

    // shift: sample one nanosecond before each rising edge, then apply the next bit
    scan_in = stimulus[0];
    for (int edges = 1; edges <= cycles; edges++) begin
      #0.9 scan_clk = 1'b1;
      #5 scan_clk = 1'b0;
      #4.1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int position;
        logic expected;
        position = edges - int'(lengths[chain]);
        if (position >= 0 && position < int'(lengths[chain]) + MARKER) begin
          expected = stimulus[position][chain] ^ parities[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0) begin
              first_mismatch[chain] = edges;
            end
          end
        end
      end
      if (edges < cycles) begin
        scan_in = stimulus[edges];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0 && compared[chain] == int'(lengths[chain]) + MARKER) begin
        $display("chain %2d  %4d flops  %4d bits compared  ok", chain, lengths[chain], compared[chain]);
      end else begin
        failures++;
        $display("chain %2d  %4d flops  %4d bits compared  FAIL %0d mismatches, first after edge %0d",
                 chain, lengths[chain], compared[chain], mismatches[chain], first_mismatch[chain]);
      end
    end

    // scan_out must fall with scan_en
    scan_en = 1'b0;
    #1;
    if (scan_out !== '0) begin
      failures++;
      $display("scan_out is %b with scan_en low, expected 0", scan_out);
    end else begin
      $display("scan_out is 0 with scan_en low");
    end

    if (failures != 0) begin
      $error("scan shift failed on %0d checks", failures);
    end else begin
      $display("scan shift passed: %0d chains, %0d cycles", CHAINS, cycles);
    end
    $finish;
  end

endmodule
