package gbx_framing_pkg;

  // framing bits
  localparam logic [1:0] FRAMING_DATA = 2'b01;
  localparam logic [1:0] FRAMING_CONTROL = 2'b10;

  // framing word types, bits 63:58
  localparam logic [5:0] TYPE_STATE = 6'b001010;
  localparam logic [5:0] TYPE_SKIP = 6'b000111;
  localparam logic [5:0] TYPE_DIAG = 6'b011001;

  // framing word values
  localparam logic [63:0] SYNC_WORD = 64'h78F6_78F6_78F6_78F6;
  localparam logic [63:0] SKIP_WORD = 64'h1E1E_1E1E_1E1E_1E1E;

  // scrambler start state of transmit lane 0
  localparam logic [57:0] SCRAMBLER_SEED = 58'h3FF_FFFF_FFFF_FFF0;

  // crc32, castagnoli polynomial, not reflected
  localparam logic [31:0] CRC32C_POLY = 32'h1EDC_6F41;
  localparam logic [31:0] CRC32C_INIT = 32'hFFFF_FFFF;

  // key bits for payload bits 63 down to 0 of one word, whose low 58 bits
  // are also the state after the word
  function automatic logic [63:0] scrambler_key(input logic [57:0] state);
    logic [57:0] shift;
    logic [63:0] key;
    logic        feedback;
    shift = state;
    for (int bit_index = 63; bit_index >= 0; bit_index--) begin
      feedback = shift[57] ^ shift[38];
      key[bit_index] = feedback;
      shift = {shift[56:0], feedback};
    end
    return key;
  endfunction

  // row i lists the register bits whose XOR gives bit i after 32 shifts with
  // zero data, which keeps every output bit a single balanced XOR tree
  function automatic logic [31:0][31:0] crc32c_rows();
    logic [31:0][31:0] rows;
    logic [31:0]       column;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      column = 32'd1 << bit_index;
      for (int step = 0; step < 32; step++) begin
        column = column[31] ? ({column[30:0], 1'b0} ^ CRC32C_POLY) : {column[30:0], 1'b0};
      end
      for (int row = 0; row < 32; row++) begin
        rows[row][bit_index] = column[row];
      end
    end
    return rows;
  endfunction

  localparam logic [31:0][31:0] CRC32C_ROWS = crc32c_rows();

  // data bits 31 down to 0, most significant first, are folded into the
  // register before the 32 shifts, which equals feeding them in bit by bit
  function automatic logic [31:0] crc32c_step(input logic [31:0] crc, input logic [31:0] data);
    logic [31:0] remainder;
    logic [31:0] result;
    remainder = crc ^ data;
    for (int row = 0; row < 32; row++) begin
      result[row] = ^(remainder & CRC32C_ROWS[row]);
    end
    return result;
  endfunction

endpackage
