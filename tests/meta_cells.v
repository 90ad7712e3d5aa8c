`timescale 1ns/1ps

package meta_pkg;
  real window = 0.050;
  real clock_to_q = 0.005;
  int random_captures = 0;
endpackage

// The kit's flop behaviour, except that a flop whose D or asynchronous
// clear changed within the window before the active clock edge takes a
// random value. A change that returns to the old value within the window
// counts as no change.
module meta_flop (
  input  CLK,
  input  D,
  input  RESETN,
  input  SETN,
  output QN
);

  reg q;
  reg d_last;
  reg d_settled;
  realtime d_changed_at = -1.0e6;
  realtime reset_released_at = -1.0e6;

  always @(D) begin
    if ($realtime - d_changed_at >= meta_pkg::window) d_settled = d_last;
    d_changed_at = $realtime;
    d_last = D;
  end

  always @(posedge RESETN) reset_released_at = $realtime;

  always @(RESETN or SETN) begin
    if (RESETN === 1'b0) q = 1'b0;
    else if (SETN === 1'b0) q = 1'b1;
  end

  always @(posedge CLK) begin
    if (RESETN === 1'b0) begin
      q = 1'b0;
    end else if (SETN === 1'b0) begin
      q = 1'b1;
    end else begin
      if (($realtime - d_changed_at < meta_pkg::window && D !== d_settled) ||
          $realtime - reset_released_at < meta_pkg::window) begin
        meta_pkg::random_captures++;
        q <= #(meta_pkg::clock_to_q) 1'($urandom);
      end else begin
        q <= #(meta_pkg::clock_to_q) D;
      end
    end
  end

  assign QN = ~q;

endmodule

module DFFHQNx1_ASAP7_75t_R (QN, D, CLK);
  output QN;
  input D, CLK;
  meta_flop u_flop (.CLK(CLK), .D(D), .RESETN(1'b1), .SETN(1'b1), .QN(QN));
endmodule

module DFFHQNx2_ASAP7_75t_R (QN, D, CLK);
  output QN;
  input D, CLK;
  meta_flop u_flop (.CLK(CLK), .D(D), .RESETN(1'b1), .SETN(1'b1), .QN(QN));
endmodule

module DFFHQNx3_ASAP7_75t_R (QN, D, CLK);
  output QN;
  input D, CLK;
  meta_flop u_flop (.CLK(CLK), .D(D), .RESETN(1'b1), .SETN(1'b1), .QN(QN));
endmodule

module DFFASRHQNx1_ASAP7_75t_R (QN, D, RESETN, SETN, CLK);
  output QN;
  input D, RESETN, SETN, CLK;
  meta_flop u_flop (.CLK(CLK), .D(D), .RESETN(RESETN), .SETN(SETN), .QN(QN));
endmodule

// clock gate: the enable is latched while CLK is low
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;
  always @(*) if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
