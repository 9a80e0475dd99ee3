// Lane
module elc_lane #(
  parameter int LANE = 0
) (
  input  logic        rxclk,
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [9:0]  rxdata,

  input  logic        enable,
  input  logic [3:0]  offset,
  input  logic [11:0] threshold,

  input  logic [11:0] xing,
  input  logic        xing_first,
  input  logic        slot,

  output logic        even_request,
  output logic [6:0]  even_address,
  output logic [31:0] even_data,
  output logic        odd_request,
  output logic [6:0]  odd_address,
  output logic [31:0] odd_data,

  output logic        close_valid,
  output logic        close_packet,
  output logic        close_flag,
  output logic [4:0]  close_count,

  output logic        aligned,
  output logic        code_error,
  output logic        disparity_error,
  output logic        align_loss,
  output logic        drop,
  output logic [11:0] skew,
  output logic        skew_valid,
  output logic        idle
);

  logic        lane_rst_n;
  logic        rx_block_rst_n;
  logic        rx_rst_n;
  logic        rx_clock_enable;
  logic        rx_clk;
  logic        receive_rst_n;
  logic        receive_clock_enable;
  logic        receive_clk;

  logic        rx_write_request;
  logic        rx_write_start;
  logic [9:0]  rx_write_data;
  logic        rx_aligned;

  logic        buffer_valid;
  logic [10:0] buffer_data;

  logic [7:0]  decoded_byte;
  logic        decoded_k;
  logic        character_error;

  logic        hit_valid;
  logic [31:0] hit;

  logic        aligned_synced;
  logic        aligned_previous_q;
  logic        align_loss_q;

  // Hold the receive path in reset while the lane is disabled
  assign lane_rst_n = rst_n & enable;

  // Release the receive path reset in each domain on the free-running clock
  elc_reset_sync u_rx_reset_sync (
    .clk         (rxclk),
    .async_rst_n (lane_rst_n),
    .scan_mode   (scan_mode),
    .scan_rst_n  (rst_n),
    .rst_n       (rx_rst_n)
  );

  elc_reset_sync u_core_reset_sync (
    .clk         (clk_core),
    .async_rst_n (lane_rst_n),
    .scan_mode   (scan_mode),
    .scan_rst_n  (rst_n),
    .rst_n       (receive_rst_n)
  );

  // Bring the block reset into the lane clock domain
  elc_reset_sync u_rx_block_reset_sync (
    .clk         (rxclk),
    .async_rst_n (rst_n),
    .scan_mode   (scan_mode),
    .scan_rst_n  (rst_n),
    .rst_n       (rx_block_rst_n)
  );

  // Gate both receive clocks with the synchronized lane reset. The gate opens
  // one edge after the release, so no gated flop sees a clock edge at the
  // release. The gates also stay open while the block reset is asserted,
  // because a reset net that starts low in simulation has no falling edge,
  // and only a clock edge then clears the gated flops.
  assign rx_clock_enable = rx_rst_n | ~rx_block_rst_n;
  assign receive_clock_enable = receive_rst_n | ~rst_n;

  elc_clock_gate u_rx_clock_gate (
    .clk       (rxclk),
    .enable    (rx_clock_enable),
    .scan_en   (scan_en),
    .gated_clk (rx_clk)
  );

  elc_clock_gate u_core_clock_gate (
    .clk       (clk_core),
    .enable    (receive_clock_enable),
    .scan_en   (scan_en),
    .gated_clk (receive_clk)
  );

  // Receiver
  elc_lane_rx u_rx (
    .clk           (rx_clk),
    .rst_n         (rx_rst_n),
    .rxdata        (rxdata),
    .write_request (rx_write_request),
    .write_start   (rx_write_start),
    .write_data    (rx_write_data),
    .aligned       (rx_aligned)
  );

  // Elastic buffer
  elc_elastic_buffer u_buffer (
    .write_clk     (rx_clk),
    .write_rst_n   (rx_rst_n),
    .write_request (rx_write_request),
    .write_data    ({rx_write_start, rx_write_data}),
    .read_clk      (receive_clk),
    .read_rst_n    (receive_rst_n),
    .read_valid    (buffer_valid),
    .read_data     (buffer_data)
  );

  // Decoder and hit assembly
  elc_decoder_8b10b u_decoder (
    .clk             (receive_clk),
    .rst_n           (receive_rst_n),
    .valid           (buffer_valid),
    .start           (buffer_data[10]),
    .data            (buffer_data[9:0]),
    .decoded_byte    (decoded_byte),
    .decoded_k       (decoded_k),
    .character_error (character_error),
    .code_error      (code_error),
    .disparity_error (disparity_error)
  );

  elc_hit_assembly u_hit_assembly (
    .clk             (receive_clk),
    .rst_n           (receive_rst_n),
    .valid           (buffer_valid),
    .decoded_byte    (decoded_byte),
    .decoded_k       (decoded_k),
    .character_error (character_error),
    .hit_valid       (hit_valid),
    .hit             (hit)
  );

  // Synchronize the aligned state and count its falls
  elc_sync #(
    .WIDTH (1)
  ) u_aligned_sync (
    .clk   (receive_clk),
    .rst_n (receive_rst_n),
    .d     (rx_aligned),
    .q     (aligned_synced)
  );

  always_ff @(posedge receive_clk or negedge receive_rst_n) begin
    if (!receive_rst_n) begin
      aligned_previous_q <= 1'b0;
      align_loss_q <= 1'b0;
    end else begin
      aligned_previous_q <= aligned_synced;
      align_loss_q <= aligned_previous_q && !aligned_synced;
    end
  end

  assign aligned = aligned_synced;
  assign align_loss = align_loss_q;

  // Packet writer
  elc_packet_writer #(
    .LANE (LANE)
  ) u_writer (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .enable       (enable),
    .offset       (offset),
    .threshold    (threshold),
    .hit_valid    (hit_valid),
    .hit          (hit),
    .xing         (xing),
    .xing_first   (xing_first),
    .slot         (slot),
    .even_request (even_request),
    .even_address (even_address),
    .even_data    (even_data),
    .odd_request  (odd_request),
    .odd_address  (odd_address),
    .odd_data     (odd_data),
    .close_valid  (close_valid),
    .close_packet (close_packet),
    .close_flag   (close_flag),
    .close_count  (close_count),
    .drop         (drop),
    .skew         (skew),
    .skew_valid   (skew_valid),
    .idle         (idle)
  );

endmodule
