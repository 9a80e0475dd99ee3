// Hit assembly
module elc_hit_assembly (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        valid,
  input  logic [7:0]  decoded_byte,
  input  logic        decoded_k,
  input  logic        character_error,

  output logic        hit_valid,
  output logic [31:0] hit
);

  logic [1:0]  count_q;
  logic        framed_q;
  logic [31:0] hit_q;
  logic        hit_valid_q;
  logic        data_taken;
  logic        comma;
  logic        link_error;

  // Only K28.5 frames hits. Any other K is a link error, as a bad character
  // is: data is dropped from either until the next K28.5.
  assign comma = decoded_k && (decoded_byte == 8'hBC);
  assign link_error = character_error || (decoded_k && !comma);
  assign data_taken = valid && framed_q && !decoded_k && !character_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= '0;
      framed_q <= 1'b0;
      hit_valid_q <= 1'b0;
    end else begin
      hit_valid_q <= 1'b0;
      if (valid && link_error) begin
        count_q <= '0;
        framed_q <= 1'b0;
      end else if (valid && comma) begin
        count_q <= '0;
        framed_q <= 1'b1;
      end else if (data_taken) begin
        count_q <= count_q + 2'd1;
        hit_valid_q <= (count_q == 2'd3);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (data_taken) begin
      hit_q <= {hit_q[23:0], decoded_byte};
    end
  end

  assign hit_valid = hit_valid_q;
  assign hit = hit_q;

endmodule
