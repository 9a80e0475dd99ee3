// CRC-16 step over one uplink word
module elc_crc16 (
  input  logic [15:0] crc,
  input  logic [63:0] data,
  output logic [15:0] crc_next
);

  logic feedback;

  // Shift the word in from bit 63, polynomial 0x1021
  always_comb begin
    crc_next = crc;
    for (int i = 63; i >= 0; i--) begin
      feedback = crc_next[15] ^ data[i];
      crc_next = {crc_next[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
    end
  end

endmodule
