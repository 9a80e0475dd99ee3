// Register bank
module elc_register_bank #(
  parameter int LANES = 16
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 reg_req,
  input  logic                 reg_write,
  input  logic [7:0]           reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]          reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                 reg_ack,
  output logic [15:0]          reg_rdata,

  output logic [LANES-1:0]     lane_enable,
  output logic [4*LANES-1:0]   lane_offset,
  output logic [12*LANES-1:0]  lane_threshold,

  input  logic [LANES-1:0]     lane_aligned,
  input  logic [LANES-1:0]     lane_code_error,
  input  logic [LANES-1:0]     lane_disparity_error,
  input  logic [LANES-1:0]     lane_align_loss,
  input  logic [LANES-1:0]     lane_drop,
  input  logic [12*LANES-1:0]  lane_skew,
  input  logic [LANES-1:0]     lane_skew_valid,

  input  logic [11:0]          xing,
  output logic [11:0]          adjust_value,
  input  logic                 adjust_done,
  input  logic                 quiet
);

  localparam int ROW_BITS = (LANES > 16) ? 5 : 4;
  localparam int ROWS = 2 ** ROW_BITS;
  localparam logic [15:0] ELC_ID = 16'hEC00 + 16'(LANES);

  // Request synchronizer
  logic request;

  elc_sync #(
    .WIDTH(1)
  ) request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(reg_req),
    .q(request)
  );

  // Serve the request in the cycle before the acknowledge rises
  logic access;
  logic write;

  assign access = request && !reg_ack;
  assign write = access && reg_write;

  // Address decode
  logic [4:0] lane_index;
  logic [2:0] offset;
  logic       lane_address;
  logic       block_address;

  assign lane_index = reg_addr[7:3];
  assign offset = reg_addr[2:0];
  assign lane_address = lane_index < 5'(LANES);
  assign block_address = reg_addr[7:2] == 6'b111100;

  // Lane settings and counters
  // Align losses count only while the lane is enabled, because disabling a
  // lane resets its receiver and drops the aligned state.
  logic [ROWS-1:0][62:0] lane_row;
  logic [3:0]            offset_write;

  assign offset_write = (reg_wdata[7:4] > 4'd8) ? 4'd8 : reg_wdata[7:4];

  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    logic            selected;
    logic [3:0]      offset_setting;
    logic [11:0]     threshold_setting;
    logic [3:0]      counter_event;
    logic [3:0][7:0] counter;

    assign selected = write && lane_index == 5'(l);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_enable[l] <= 1'b0;
        offset_setting <= 4'd0;
        threshold_setting <= 12'd0;
      end else begin
        if (selected && offset == 3'd0) begin
          lane_enable[l] <= reg_wdata[0];
          offset_setting <= offset_write;
        end
        if (selected && offset == 3'd1) begin
          threshold_setting <= reg_wdata[11:0];
        end
      end
    end

    assign lane_offset[4*l +: 4] = offset_setting;
    assign lane_threshold[12*l +: 12] = threshold_setting;

    // Count code, disparity, align loss and drop events at offsets 3 to 6
    assign counter_event = {lane_drop[l], lane_align_loss[l] && lane_enable[l], lane_disparity_error[l], lane_code_error[l]};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        counter <= '0;
      end else begin
        for (int c = 0; c < 4; c++) begin
          if (selected && offset == 3'(c + 3)) begin
            counter[c] <= {7'd0, counter_event[c]};
          end else if (counter_event[c] && counter[c] != 8'hFF) begin
            counter[c] <= counter[c] + 8'd1;
          end
        end
      end
    end

    assign lane_row[l] = {lane_skew_valid[l], lane_skew[12*l +: 12], counter, lane_aligned[l] && lane_enable[l], threshold_setting, offset_setting, lane_enable[l]};
  end

  for (genvar l = LANES; l < ROWS; l++) begin : gen_unused_row
    assign lane_row[l] = 63'd0;
  end

  // Alignment correction
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      adjust_value <= 12'd0;
    end else if (write && block_address && offset == 3'd2) begin
      adjust_value <= reg_wdata[11:0];
    end else if (adjust_done) begin
      adjust_value <= 12'd0;
    end
  end

  // Pick the lane row first, then the register within it
  logic [62:0] row;
  logic [15:0] lane_value;
  logic [15:0] block_value;
  logic [15:0] read_value;

  assign row = lane_row[lane_index[ROW_BITS-1:0]];

  always_comb begin
    case (offset)
      3'd0: lane_value = {8'd0, row[4:1], 3'd0, row[0]};
      3'd1: lane_value = {4'd0, row[16:5]};
      3'd2: lane_value = {15'd0, row[17]};
      3'd3: lane_value = {8'd0, row[25:18]};
      3'd4: lane_value = {8'd0, row[33:26]};
      3'd5: lane_value = {8'd0, row[41:34]};
      3'd6: lane_value = {8'd0, row[49:42]};
      default: lane_value = {row[62], 3'd0, row[61:50]};
    endcase
  end

  always_comb begin
    case (offset[1:0])
      2'd0: block_value = ELC_ID;
      2'd1: block_value = {4'd0, xing};
      2'd2: block_value = {4'd0, adjust_value};
      default: block_value = {15'd0, quiet};
    endcase
  end

  always_comb begin
    if (lane_address) begin
      read_value = lane_value;
    end else if (block_address) begin
      read_value = block_value;
    end else begin
      read_value = 16'd0;
    end
  end

  // Acknowledge and read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= 16'd0;
    end else begin
      reg_ack <= request;
      if (access) begin
        reg_rdata <= reg_write ? 16'd0 : read_value;
      end
    end
  end

endmodule
