// CRC-16 step over one uplink word
module elc_crc16 (
  input  logic [15:0] crc,
  input  logic [63:0] data,
  output logic [15:0] crc_next
);

  // Find which state and data bits reach each CRC bit, polynomial 0x1021,
  // word shifted in from bit 63. The serial loop is run once at elaboration
  // on one-hot inputs, so that each CRC bit becomes one balanced XOR tree
  // instead of a 64-step chain.
  function automatic logic [79:0] taps(input int bit_index);
    logic [79:0] state [16];
    logic [79:0] feedback;
    for (int b = 0; b < 16; b++) begin
      state[b] = 80'd1 << (64 + b);
    end
    for (int i = 63; i >= 0; i--) begin
      feedback = state[15] ^ (80'd1 << i);
      for (int b = 15; b > 0; b--) begin
        state[b] = state[b - 1] ^ ((16'h1021 >> b) & 1 ? feedback : 80'd0);
      end
      state[0] = feedback;
    end
    return state[bit_index];
  endfunction

  // Combine the taps of each bit
  for (genvar b = 0; b < 16; b++) begin : g_bit
    localparam logic [79:0] Taps = taps(b);
    assign crc_next[b] = ^({crc, data} & Taps);
  end

endmodule
