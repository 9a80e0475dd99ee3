// Crossing counter
module elc_crossing_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [11:0] adjust_value,
  input  logic        quiet,
  output logic        adjust_done,
  output logic [11:0] xing,
  output logic        xing_first,
  output logic [1:0]  phase
);

  logic [11:0] xing_step;

  assign xing_first = !phase[0];

  // Apply the correction in the step cycle itself. adjust_done is
  // combinational, so the register bank clears XING_ADJ at the same edge at
  // which the counter takes it.
  assign adjust_done = phase[0] && quiet && (adjust_value != 12'd0);
  assign xing_step = adjust_done ? adjust_value : 12'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 2'd0;
      xing <= 12'd0;
    end else begin
      phase <= phase + 2'd1;
      if (phase[0]) begin
        xing <= xing + 12'd1 + xing_step;
      end
    end
  end

endmodule
