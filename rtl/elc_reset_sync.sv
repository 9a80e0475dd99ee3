// Reset synchronizer
module elc_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic scan_mode,
  input  logic scan_rst_n,
  output logic rst_n
);

  logic stage_rst_n;
  logic stage1_q;
  logic stage2_q;

  // Reset the stages from the tester's reset in scan, because the lane
  // enable that asserts a lane's reset is itself a scan flop and would clear
  // the stages while the chains shift
  sky130_fd_sc_hd__mux2_1 u_reset_mux (
    .A0 (async_rst_n),
    .A1 (scan_rst_n),
    .S  (scan_mode),
    .X  (stage_rst_n)
  );

  always_ff @(posedge clk or negedge stage_rst_n) begin
    if (!stage_rst_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // Bypass for scan so that the tester drives every reset directly. The mux
  // is a kit cell to keep synthesis from merging it into the flops.
  sky130_fd_sc_hd__mux2_1 u_scan_mux (
    .A0 (stage2_q),
    .A1 (scan_rst_n),
    .S  (scan_mode),
    .X  (rst_n)
  );

endmodule
