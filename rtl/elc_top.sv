// Bhiwandi-ELC top
module elc_top #(
  parameter int LANES = 12
) (
  input  logic                rst_n,
  input  logic                clk_core,
  input  logic [LANES-1:0]    rxclk,
  input  logic [10*LANES-1:0] rxdata,

  output logic [63:0]         up_data,
  output logic                up_valid,
  output logic                up_sof,

  input  logic                reg_req,
  output logic                reg_ack,
  input  logic                reg_write,
  input  logic [7:0]          reg_addr,
  input  logic [15:0]         reg_wdata,
  output logic [15:0]         reg_rdata,

  input  logic                scan_clk,
  input  logic                scan_mode,
  input  logic                scan_en,
  input  logic [7:0]          scan_in,
  output logic [7:0]          scan_out
);

  localparam int Quads = LANES / 4;
  localparam int Srams = LANES / 2;

  logic                 core_clk;
  logic                 core_rst_n;

  logic [11:0]          xing;
  logic                 xing_first;
  logic [1:0]           phase;
  logic [11:0]          adjust_value;
  logic                 adjust_done;
  logic                 quiet;

  logic [LANES-1:0]     lane_enable;
  logic [4*LANES-1:0]   lane_offset;
  logic [12*LANES-1:0]  lane_threshold;
  logic [LANES-1:0]     lane_aligned;
  logic [LANES-1:0]     lane_code_error;
  logic [LANES-1:0]     lane_disparity_error;
  logic [LANES-1:0]     lane_align_loss;
  logic [LANES-1:0]     lane_drop;
  logic [12*LANES-1:0]  lane_skew;
  logic [LANES-1:0]     lane_skew_valid;
  logic [LANES-1:0]     lane_idle;

  logic [LANES-1:0]     even_request;
  logic [7*LANES-1:0]   even_address;
  logic [32*LANES-1:0]  even_data;
  logic [LANES-1:0]     odd_request;
  logic [7*LANES-1:0]   odd_address;
  logic [32*LANES-1:0]  odd_data;

  logic [LANES-1:0]     close_valid;
  logic [LANES-1:0]     close_packet;
  logic [LANES-1:0]     close_flag;
  logic [5*LANES-1:0]   close_count;
  logic [LANES-2:0]     unused_close_valid;
  logic [7:0]           unused_scan_in;

  logic [Srams-1:0]     write_enable;
  logic [9*Srams-1:0]   write_address;
  logic [32*Srams-1:0]  write_data;
  logic [Srams-1:0]     read_enable;
  logic [9*Srams-1:0]   read_address;
  logic [32*Srams-1:0]  read_data;

  // Core clock and reset
  elc_clock_mux u_core_clock_mux (
    .functional_clk (clk_core),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .clk            (core_clk)
  );

  elc_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .async_rst_n (rst_n),
    .scan_mode   (scan_mode),
    .scan_rst_n  (rst_n),
    .rst_n       (core_rst_n)
  );

  // Crossing counter
  elc_crossing_counter u_crossing_counter (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .adjust_value (adjust_value),
    .quiet        (quiet),
    .adjust_done  (adjust_done),
    .xing         (xing),
    .xing_first   (xing_first),
    .phase        (phase)
  );

  // Register bank
  elc_register_bank #(
    .LANES (LANES)
  ) u_register_bank (
    .clk                  (core_clk),
    .rst_n                (core_rst_n),
    .reg_req              (reg_req),
    .reg_write            (reg_write),
    .reg_addr             (reg_addr),
    .reg_wdata            (reg_wdata),
    .reg_ack              (reg_ack),
    .reg_rdata            (reg_rdata),
    .lane_enable          (lane_enable),
    .lane_offset          (lane_offset),
    .lane_threshold       (lane_threshold),
    .lane_aligned         (lane_aligned),
    .lane_code_error      (lane_code_error),
    .lane_disparity_error (lane_disparity_error),
    .lane_align_loss      (lane_align_loss),
    .lane_drop            (lane_drop),
    .lane_skew            (lane_skew),
    .lane_skew_valid      (lane_skew_valid),
    .xing                 (xing),
    .adjust_value         (adjust_value),
    .adjust_done          (adjust_done),
    .quiet                (quiet)
  );

  // Register the quiet state, which gathers every lane's idle flags across
  // the lane band before it reaches the counter and the register bank
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      quiet <= 1'b0;
    end else begin
      quiet <= !(|lane_enable) && (&lane_idle);
    end
  end

  // Lanes
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic lane_clk;

    elc_clock_mux u_rx_clock_mux (
      .functional_clk (rxclk[l]),
      .scan_clk       (scan_clk),
      .scan_mode      (scan_mode),
      .clk            (lane_clk)
    );

    elc_lane #(
      .LANE (l)
    ) u_lane (
      .rxclk           (lane_clk),
      .clk_core        (core_clk),
      .rst_n           (core_rst_n),
      .scan_mode       (scan_mode),
      .scan_en         (scan_en),
      .rxdata          (rxdata[10*l +: 10]),
      .enable          (lane_enable[l]),
      .offset          (lane_offset[4*l +: 4]),
      .threshold       (lane_threshold[12*l +: 12]),
      .xing            (xing),
      .xing_first      (xing_first),
      .slot            (phase == 2'(l % 4)),
      .even_request    (even_request[l]),
      .even_address    (even_address[7*l +: 7]),
      .even_data       (even_data[32*l +: 32]),
      .odd_request     (odd_request[l]),
      .odd_address     (odd_address[7*l +: 7]),
      .odd_data        (odd_data[32*l +: 32]),
      .close_valid     (close_valid[l]),
      .close_packet    (close_packet[l]),
      .close_flag      (close_flag[l]),
      .close_count     (close_count[5*l +: 5]),
      .aligned         (lane_aligned[l]),
      .code_error      (lane_code_error[l]),
      .disparity_error (lane_disparity_error[l]),
      .align_loss      (lane_align_loss[l]),
      .drop            (lane_drop[l]),
      .skew            (lane_skew[12*l +: 12]),
      .skew_valid      (lane_skew_valid[l]),
      .idle            (lane_idle[l])
    );
  end

  // Quad write arbiters
  for (genvar q = 0; q < Quads; q++) begin : g_quad
    elc_quad_arbiter u_arbiter (
      .phase             (phase),
      .even_request      (even_request[4*q +: 4]),
      .even_address      (even_address[28*q +: 28]),
      .even_data         (even_data[128*q +: 128]),
      .odd_request       (odd_request[4*q +: 4]),
      .odd_address       (odd_address[28*q +: 28]),
      .odd_data          (odd_data[128*q +: 128]),
      .even_write        (write_enable[2*q]),
      .even_sram_address (write_address[9*(2*q) +: 9]),
      .even_sram_data    (write_data[32*(2*q) +: 32]),
      .odd_write         (write_enable[2*q+1]),
      .odd_sram_address  (write_address[9*(2*q+1) +: 9]),
      .odd_sram_data     (write_data[32*(2*q+1) +: 32])
    );
  end

  // Ring memories
  for (genvar i = 0; i < Srams; i++) begin : g_sram
    elc_sram_512x32 u_sram (
      .clk           (core_clk),
      .rst_n         (core_rst_n),
      .scan_mode     (scan_mode),
      .scan_en       (scan_en),
      .write_enable  (write_enable[i]),
      .write_address (write_address[9*i +: 9]),
      .write_data    (write_data[32*i +: 32]),
      .read_enable   (read_enable[i]),
      .read_address  (read_address[9*i +: 9]),
      .read_data     (read_data[32*i +: 32])
    );
  end

  // Merger and framer
  elc_merger #(
    .LANES (LANES)
  ) u_merger (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .xing         (xing),
    .close_valid  (close_valid[0]),
    .close_packet (close_packet),
    .close_flag   (close_flag),
    .close_count  (close_count),
    .read_enable  (read_enable),
    .read_address (read_address),
    .read_data    (read_data),
    .up_data      (up_data),
    .up_valid     (up_valid),
    .up_sof       (up_sof)
  );

  // Every lane gives the same close strobe, so only lane 0's is used
  assign unused_close_valid = close_valid[LANES-1:1];

  // Scan chains are stitched after synthesis
  assign unused_scan_in = scan_in;
  assign scan_out = '0;

endmodule
