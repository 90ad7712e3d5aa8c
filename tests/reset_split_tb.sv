`timescale 1ns/1ps

module reset_split_tb;

  localparam real CORE_PERIOD = 0.931;
  localparam real REG_PERIOD = 10.0;

  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_LINK_CFG = 12'h008;
  localparam logic [11:0] REG_FRAME_CFG = 12'h00C;
  localparam logic [11:0] REG_PORT_STATUS = 12'h010;
  localparam logic [11:0] REG_LINK_STATUS = 12'h100;
  localparam logic [11:0] REG_APPLIED_FRAME = 12'h104;
  localparam logic [31:0] CORE_IN_RESET_VALUE = 32'h8000_0000;

  typedef struct packed {
    logic [4:0] lanes;
    logic [1:0] rate;
    logic [3:0] tx_lanes;
    logic [3:0] lrx_log2;
    logic [3:0] ltx_log2;
  } settings_t;

  localparam settings_t DEFAULTS = '{lanes: 12, rate: 2, tx_lanes: 8, lrx_log2: 7, ltx_log2: 7};
  localparam settings_t OLD = '{lanes: 8, rate: 1, tx_lanes: 6, lrx_log2: 8, ltx_log2: 9};
  localparam settings_t NEW = '{lanes: 5, rate: 0, tx_lanes: 3, lrx_log2: 8, ltx_log2: 9};

  // design
  logic        core_clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  wire  [535:0] tx_word;
  wire  [15:0] scan_out;

  kufstein_gbx u_dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .rx_word    ('0),
    .rx_valid   ('0),
    .tx_word    (tx_word),
    .tx_req     ('0),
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
    .scan_in    ('0),
    .scan_out   (scan_out)
  );

  // the two clocks drift against each other, so the reset edge meets the
  // core clock at a different phase in every trial
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #3.1;
    forever #(REG_PERIOD / 2) reg_clk = ~reg_clk;
  end

  // failures
  int failures = 0;
  string situation = "power-on";

  function automatic void fail(string message);
    failures++;
    $display("FAIL %s at %0.3f ns: %s", situation, $realtime, message);
  endfunction

  // register port rules, checked at the falling edge
  bit checking = 1'b0;

  always @(negedge reg_clk) begin
    if (checking) begin
      if ($isunknown(reg_ack) || $isunknown(reg_rdata)) begin
        fail("reg_ack or reg_rdata is unknown");
      end else begin
        if (reg_ack && !reg_req) fail("reg_ack without a request");
        if (reg_rdata != 0 && !(reg_ack && reg_req && !reg_we))
          fail($sformatf("reg_rdata is %h outside a read acknowledge (reg_ack %b)", reg_rdata, reg_ack));
      end
    end
  end

  // register master: inputs change at the falling edge, where reg_ack is
  // sampled; reg_req falls one cycle after the acknowledge cycle
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] result, output int latency);
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = write ? data : 32'h0;
    latency = 0;
    do begin
      @(negedge reg_clk);
      latency++;
    end while (reg_ack !== 1'b1 && latency < 200);
    if (reg_ack !== 1'b1) fail($sformatf("no acknowledge for address %h", address));
    result = reg_rdata;
    @(negedge reg_clk);
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    int latency;
    access(1'b1, address, data, unused, latency);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    int latency;
    access(1'b0, address, 32'h0, data, latency);
  endtask

  function automatic logic [31:0] link_cfg(settings_t s);
    return 32'(s.lanes) | (32'(s.rate) << 8) | (32'(s.tx_lanes) << 16);
  endfunction

  function automatic logic [31:0] frame_cfg(settings_t s);
    return 32'(s.lrx_log2) | (32'(s.ltx_log2) << 8);
  endfunction

  function automatic string show(settings_t s);
    return $sformatf("N %0d rate %0d M %0d Lrx %0d Ltx %0d", s.lanes, s.rate, s.tx_lanes, s.lrx_log2, s.ltx_log2);
  endfunction

  // the settings that the core applies, read through the core registers
  task automatic read_applied(output settings_t applied, output bit valid);
    logic [31:0] status;
    logic [31:0] frame;
    reg_read(REG_LINK_STATUS, status);
    reg_read(REG_APPLIED_FRAME, frame);
    if (status[31] || frame[31]) fail("a core register reads 0x8000_0000 after the core left reset");
    applied.lanes = status[12:8];
    applied.tx_lanes = status[19:16];
    applied.rate = frame[17:16];
    applied.lrx_log2 = frame[3:0];
    applied.ltx_log2 = frame[11:8];
    valid = ~status[1];
  endtask

  task automatic expect_applied(settings_t first, settings_t second);
    settings_t applied;
    bit valid;
    read_applied(applied, valid);
    if (!valid || (applied !== first && applied !== second))
      fail($sformatf("the core applies %s (valid %b), not %s nor %s", show(applied), valid, show(first), show(second)));
  endtask

  task automatic wait_capture();
    logic [31:0] status;
    logic [31:0] control;
    repeat (12) @(negedge reg_clk);
    for (int poll = 0; poll < 50; poll++) begin
      reg_read(REG_PORT_STATUS, status);
      reg_read(REG_CONTROL, control);
      if (status[2:1] == 2'b00 && control[0] == 1'b0) return;
    end
    fail("the settings capture did not complete");
  endtask

  // both resets, then the old settings applied by the capture after the core reset
  task automatic power_on();
    logic [31:0] value;
    checking = 1'b0;
    reg_req = 1'b0;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (6) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (8) @(negedge reg_clk);
    checking = 1'b1;
    reg_write(REG_LINK_CFG, link_cfg(OLD));
    reg_write(REG_FRAME_CFG, frame_cfg(OLD));
    core_rst_n = 1'b1;
    wait_capture();
    expect_applied(OLD, OLD);
  endtask

  // a reset port falls the given time before the rising reg_clk edge that
  // follows the next falling edge and the given number of further cycles
  task automatic fall_before_edge(input bit core, input int cycles, input int offset_ps);
    @(negedge reg_clk);
    repeat (cycles) @(negedge reg_clk);
    #(REG_PERIOD / 2 - offset_ps / 1000.0);
    if (core) core_rst_n = 1'b0;
    else reg_rst_n = 1'b0;
  endtask

  int window_ps = 50;

  function automatic int random_offset();
    return 1 + $urandom_range(window_ps - 2);
  endfunction

  // (a) a LINK_STATUS read waits for the core's answer when the core reset falls
  task automatic trial_status_read(int trial);
    logic [31:0] value;
    int latency;
    int cycles;
    int offset;
    cycles = $urandom_range(2);
    offset = random_offset();
    situation = $sformatf("status read %0d (edge %0d, %0d ps)", trial, cycles + 1, offset);
    power_on();
    fork
      access(1'b0, REG_LINK_STATUS, 32'h0, value, latency);
      begin
        wait (reg_req === 1'b1);
        if (cycles > 0) repeat (cycles) @(negedge reg_clk);
        #(REG_PERIOD / 2 - offset / 1000.0);
        core_rst_n = 1'b0;
      end
    join
    if (value !== CORE_IN_RESET_VALUE &&
        !(value[31] == 1'b0 && value[12:8] == OLD.lanes && value[19:16] == OLD.tx_lanes && value[1] == 1'b0))
      fail($sformatf("LINK_STATUS read across the core reset returns %h", value));
    repeat (20) @(negedge reg_clk);
    core_rst_n = 1'b1;
    wait_capture();
    expect_applied(OLD, OLD);
    reg_read(REG_LINK_CFG, value);
    if (value !== link_cfg(OLD)) fail($sformatf("LINK_CFG reads %h", value));
  endtask

  // (b) RESTART, then a LINK_CFG write that waits behind the pending capture
  // while the core reset falls
  task automatic trial_waiting_write(int trial);
    logic [31:0] value;
    int latency;
    int cycles;
    int offset;
    cycles = $urandom_range(3);
    offset = random_offset();
    situation = $sformatf("waiting write %0d (edge %0d, %0d ps)", trial, cycles + 1, offset);
    power_on();
    reg_write(REG_CONTROL, 32'h1);
    fork
      begin
        // presented in the cycle after the restart write's acknowledge cycle
        reg_req = 1'b1;
        reg_we = 1'b1;
        reg_addr = REG_LINK_CFG;
        reg_wdata = link_cfg(NEW);
        latency = 0;
        do begin
          @(negedge reg_clk);
          latency++;
        end while (reg_ack !== 1'b1 && latency < 200);
        if (reg_ack !== 1'b1) fail("no acknowledge for the LINK_CFG write");
        @(negedge reg_clk);
        reg_req = 1'b0;
        reg_we = 1'b0;
        reg_addr = '0;
        reg_wdata = '0;
      end
      begin
        if (cycles > 0) repeat (cycles) @(negedge reg_clk);
        #(REG_PERIOD / 2 - offset / 1000.0);
        core_rst_n = 1'b0;
      end
    join
    reg_read(REG_LINK_CFG, value);
    if (value !== link_cfg(NEW)) fail($sformatf("LINK_CFG reads %h after its write of %h was acknowledged", value, link_cfg(NEW)));
    repeat (20) @(negedge reg_clk);
    core_rst_n = 1'b1;
    wait_capture();
    expect_applied(OLD, NEW);
  endtask

  // (c) the register reset falls at the edge at which the settings request
  // of a restart may rise
  task automatic trial_register_reset(int trial);
    logic [31:0] value;
    int cycles;
    int offset;
    cycles = $urandom_range(3) == 0 ? 1 : 0;
    offset = random_offset();
    situation = $sformatf("register reset %0d (edge %0d, %0d ps)", trial, cycles + 2, offset);
    power_on();
    reg_write(REG_CONTROL, 32'h1);
    if (cycles > 0) repeat (cycles) @(negedge reg_clk);
    #(REG_PERIOD / 2 - offset / 1000.0);
    reg_rst_n = 1'b0;
    repeat (8) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (30) @(negedge reg_clk);
    expect_applied(OLD, DEFAULTS);
    reg_read(REG_LINK_CFG, value);
    if (value !== link_cfg(DEFAULTS)) fail($sformatf("LINK_CFG reads %h after the register reset", value));
  endtask

  int trials = 6;

  initial begin
    int captures;
    void'($value$plusargs("trials=%d", trials));
    if ($value$plusargs("window_ps=%d", window_ps)) meta_pkg::window = window_ps / 1000.0;
    for (int trial = 0; trial < trials; trial++) begin
      captures = meta_pkg::random_captures;
      trial_status_read(trial);
      trial_waiting_write(trial);
      trial_register_reset(trial);
      $display("trial %0d done at %0.1f ns, %0d random captures, %0d failures so far",
               trial, $realtime, meta_pkg::random_captures - captures, failures);
    end
    if (failures == 0) $display("RESET SPLIT PASS: %0d trials of each case", trials);
    else $display("RESET SPLIT FAIL: %0d checks failed in %0d trials of each case", failures, trials);
    $finish;
  end

endmodule
