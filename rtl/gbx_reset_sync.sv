module gbx_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic [1:0] stages;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stages <= '0;
    end else begin
      stages <= {stages[0], 1'b1};
    end
  end

  // held inactive in shift mode so that every scan flop shifts
  assign rst_n_out = stages[1] | scan_mode;

endmodule
