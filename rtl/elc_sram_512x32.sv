// SRAM wrapper
module elc_sram_512x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data
);

  logic        write_select_n;
  logic        read_select_n;
  logic        write_selected_q;
  logic        read_selected_q;
  logic        write_clock_enable;
  logic        read_clock_enable;
  logic        write_clk;
  logic        read_clk;
  logic [31:0] unused_write_port_data;
  logic [31:0] macro_read_data;

  // Deselect both ports in scan
  assign write_select_n = ~(write_enable & ~scan_mode);
  assign read_select_n = ~(read_enable & ~scan_mode);

  // Remember which ports were selected at the last edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_selected_q <= 1'b0;
      read_selected_q <= 1'b0;
    end else begin
      // Check that the edge after an access reaches the macro
      assert (!write_selected_q || write_clock_enable);
      assert (!read_selected_q || read_clock_enable);

      write_selected_q <= ~write_select_n;
      read_selected_q <= ~read_select_n;
    end
  end

  // Gate each port's clock on its select of this cycle or the one before
  // The macro drives its word line from the select registered at the last
  // edge, so each access is followed by one deselecting edge before the
  // clock stops. The gates also open while the core reset is asserted, as
  // the lane gates do, so a four-state start can't leave a gate's latch
  // unknown in reset.
  assign write_clock_enable = ~write_select_n | write_selected_q | ~rst_n;
  assign read_clock_enable = ~read_select_n | read_selected_q | ~rst_n;

  elc_clock_gate u_write_clock_gate (
    .clk       (clk),
    .enable    (write_clock_enable),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  elc_clock_gate u_read_clock_gate (
    .clk       (clk),
    .enable    (read_clock_enable),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  // Port 0 only writes and port 1 only reads
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (write_clk),
    .csb0   (write_select_n),
    .web0   (1'b0),
    .wmask0 (4'hF),
    .addr0  (write_address),
    .din0   (write_data),
    .dout0  (unused_write_port_data),
    .clk1   (read_clk),
    .csb1   (read_select_n),
    .addr1  (read_address),
    .dout1  (macro_read_data)
  );

  // Register the read data beside the macro, because dout1 comes only after
  // the falling edge and the merger lies across the macro field
  always_ff @(posedge clk) begin
    read_data <= macro_read_data;
  end

endmodule
