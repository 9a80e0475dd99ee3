// Lane receiver
module elc_lane_rx (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [9:0] rxdata,

  output logic       write_request,
  output logic       write_start,
  output logic [9:0] write_data,
  output logic       aligned
);

  localparam logic [9:0] CommaMinus = 10'b0011111010;
  localparam logic [9:0] CommaPlus  = 10'b1100000101;

  typedef enum logic [1:0] {
    Search = 2'd0,
    Check  = 2'd1,
    Locked = 2'd2
  } align_state_t;

  logic [9:0]   current_q;
  logic [9:0]   previous_q;
  logic [19:0]  window;
  logic [9:0]   comma_at;
  logic         comma_found;
  logic [3:0]   comma_offset;
  logic         comma_at_offset;
  logic         locking;
  align_state_t state_q;
  logic [3:0]   offset_q;

  // Register input and previous word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_q <= '0;
      previous_q <= '0;
    end else begin
      current_q <= rxdata;
      previous_q <= current_q;
    end
  end

  assign window = {previous_q, current_q};

  // Search for commas at ten offsets
  always_comb begin
    for (int k = 0; k < 10; k++) begin
      comma_at[k] = (window[k +: 10] == CommaMinus) || (window[k +: 10] == CommaPlus);
    end
  end

  // Pick the lowest offset with a comma
  always_comb begin
    comma_offset = 4'd0;
    for (int k = 9; k >= 0; k--) begin
      if (comma_at[k]) begin
        comma_offset = 4'(k);
      end
    end
  end

  assign comma_found = |comma_at;
  assign comma_at_offset = comma_found && (comma_offset == offset_q);

  // Track alignment
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= Search;
      offset_q <= '0;
    end else if (comma_found) begin
      case (state_q)
        Search: begin
          state_q <= Check;
          offset_q <= comma_offset;
        end
        Check: begin
          if (comma_at_offset) begin
            state_q <= Locked;
          end else begin
            offset_q <= comma_offset;
          end
        end
        default: begin
          if (!comma_at_offset) begin
            state_q <= Check;
            offset_q <= comma_offset;
          end
        end
      endcase
    end
  end

  assign aligned = (state_q == Locked);

  // Shift the character at the locked offset into the buffer
  // The locking comma is written too, marked, so the decoder takes the
  // link's running disparity and the assembly its framing from it.
  assign locking = (state_q == Check) && comma_at_offset;
  assign write_request = aligned || locking;
  assign write_start = locking;
  assign write_data = 10'(window >> offset_q);

endmodule
