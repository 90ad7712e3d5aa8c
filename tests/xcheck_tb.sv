`timescale 1ns/1ps

module xcheck_tb;

  localparam int RX_LANES = 12;
  localparam int TX_LANES = 8;
  localparam real CORE_HALF_NS = 0.4655;
  localparam real REG_HALF_NS = 5.0;

  // clocks
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;

  always #(CORE_HALF_NS) core_clk = ~core_clk;
  always #(REG_HALF_NS) reg_clk = ~reg_clk;

  // design
  logic                   core_rst_n;
  logic [RX_LANES*67-1:0] rx_word;
  logic [RX_LANES-1:0]    rx_valid;
  logic [TX_LANES*67-1:0] tx_word;
  logic [TX_LANES-1:0]    tx_req;
  logic                   reg_rst_n;
  logic                   reg_req;
  logic                   reg_we;
  logic [11:0]            reg_addr;
  logic [31:0]            reg_wdata;
  logic                   reg_ack;
  logic [31:0]            reg_rdata;
  logic [15:0]            scan_out;

  kufstein_gbx dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .rx_word    (rx_word),
    .rx_valid   (rx_valid),
    .tx_word    (tx_word),
    .tx_req     (tx_req),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_clk   (1'b0),
    .scan_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (16'h0),
    .scan_out   (scan_out)
  );

  // checks
  int   errors = 0;
  int   core_checks = 0;
  int   reg_checks = 0;
  logic core_armed = 1'b0;
  logic reg_armed = 1'b0;
  int   core_reset_edges = 0;

  function automatic void report_unknown(string name);
    errors++;
    if (errors <= 20) begin
      $error("xcheck: %s is unknown at %t", name, $realtime);
    end
  endfunction

  always @(posedge reg_clk) begin
    if (!reg_rst_n) reg_armed <= 1'b1;
  end

  // tx_word comes from lane clocks behind clock gates whose enables start
  // unknown, so the core outputs are judged after eight edges of core reset
  always @(posedge core_clk) begin
    if (!core_rst_n) core_reset_edges <= core_reset_edges + 1;
    if (core_reset_edges >= 8) core_armed <= 1'b1;
  end

  always @(negedge core_clk) begin
    if (core_armed && reg_armed) begin
      core_checks++;
      if ($isunknown(tx_word)) report_unknown("tx_word");
      if ($isunknown(scan_out)) report_unknown("scan_out");
    end
  end

  always @(negedge reg_clk) begin
    if (core_armed && reg_armed) begin
      reg_checks++;
      if ($isunknown(reg_ack)) report_unknown("reg_ack");
      if ($isunknown(reg_rdata)) report_unknown("reg_rdata");
    end
  end

  // transmit requests, every third cycle on each lane
  int core_cycle = 0;

  always @(negedge core_clk) begin
    core_cycle++;
    tx_req <= (core_cycle % 3 == 0) ? '1 : '0;
  end

  // receive traffic, one word every five cycles on each lane
  always @(negedge core_clk) begin
    if (core_cycle % 5 == 0) begin
      for (int lane = 0; lane < RX_LANES; lane++) begin
        rx_word[lane*67 +: 67] <= {1'b0, 2'b01, $urandom(), $urandom()};
      end
      rx_valid <= '1;
    end else begin
      rx_valid <= '0;
    end
  end

  // register accesses
  int answered = 0;

  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] data);
    int wait_cycles;
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    wait_cycles = 0;
    do begin
      @(negedge reg_clk);
      wait_cycles++;
    end while (reg_ack !== 1'b1 && wait_cycles < 64);
    if (reg_ack !== 1'b1) begin
      errors++;
      $error("xcheck: no acknowledge for address %h", address);
    end else begin
      answered++;
    end
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
  endtask

  task automatic read_all();
    access(1'b0, 12'h000, 32'h0);
    access(1'b0, 12'h004, 32'h0);
    access(1'b0, 12'h008, 32'h0);
    access(1'b0, 12'h00C, 32'h0);
    access(1'b0, 12'h010, 32'h0);
    access(1'b0, 12'h100, 32'h0);
    access(1'b0, 12'h104, 32'h0);
    access(1'b0, 12'h108, 32'h0);
    access(1'b0, 12'h10C, 32'h0);
    access(1'b0, 12'h110, 32'h0);
    access(1'b0, 12'h140, 32'h0);
    access(1'b0, 12'h16C, 32'h0);
    access(1'b0, 12'h1F0, 32'h0);
    access(1'b0, 12'h800, 32'h0);
  endtask

  // sequence
  initial begin
    $timeformat(-9, 3, " ns", 0);
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    rx_word = '0;
    rx_valid = '0;
    tx_req = '0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;

    repeat (4) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (2) @(negedge reg_clk);
    core_rst_n = 1'b1;
    repeat (4) @(negedge reg_clk);

    // first reads, then a restart with four receive and two transmit lanes
    read_all();
    access(1'b1, 12'h008, 32'h0002_0204);
    access(1'b1, 12'h00C, 32'h0000_0707);
    access(1'b1, 12'h004, 32'h0000_0001);
    repeat (8) @(negedge reg_clk);
    read_all();

    // core reset alone, with a core register read across it
    fork
      access(1'b0, 12'h100, 32'h0);
      begin
        repeat (20) @(negedge core_clk);
        core_rst_n = 1'b0;
        repeat (40) @(negedge core_clk);
        core_rst_n = 1'b1;
      end
    join
    repeat (8) @(negedge reg_clk);
    read_all();

    // register-port reset alone
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    repeat (3) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (3) @(negedge reg_clk);
    read_all();

    if (errors == 0 && answered == 60 && core_checks > 0 && reg_checks > 0) begin
      $display("xcheck: %0d core cycles and %0d register cycles checked, %0d accesses, no unknown output",
               core_checks, reg_checks, answered);
      $display("XCHECK PASS");
    end else begin
      $error("xcheck: %0d unknown outputs or missing acknowledges, %0d of 60 accesses answered",
             errors, answered);
      $display("XCHECK FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #20us;
    $error("xcheck: watchdog expired");
    $finish;
  end

endmodule
