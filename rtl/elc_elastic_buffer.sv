// Elastic buffer
module elc_elastic_buffer (
  input  logic        write_clk,
  input  logic        write_rst_n,
  input  logic        write_request,
  input  logic [10:0] write_data,

  input  logic        read_clk,
  input  logic        read_rst_n,
  output logic        read_valid,
  output logic [10:0] read_data
);

  logic [10:0] entry_q [8];
  logic [3:0] write_binary_q;
  logic [3:0] write_gray_q;
  logic [3:0] write_binary_next;
  logic [3:0] read_gray_synced;
  logic       full;
  logic       write_accept;

  logic [3:0] read_binary_q;
  logic [3:0] read_gray_q;
  logic [3:0] read_binary_next;
  logic [3:0] write_gray_synced;
  logic       not_empty;
  logic       read_valid_q;
  logic [10:0] read_data_q;

  // Bring the read pointer into the write domain
  elc_sync #(
    .WIDTH (4)
  ) u_read_gray_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_gray_q),
    .q     (read_gray_synced)
  );

  // Full when the write pointer is eight ahead of the read pointer
  assign full = (write_gray_q == {~read_gray_synced[3:2], read_gray_synced[1:0]});
  assign write_accept = write_request && !full;
  assign write_binary_next = write_binary_q + 4'd1;

  // Write entry and pointers at one edge
  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_binary_q <= '0;
      write_gray_q <= '0;
    end else if (write_accept) begin
      write_binary_q <= write_binary_next;
      write_gray_q <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_accept) begin
      entry_q[write_binary_q[2:0]] <= write_data;
    end
  end

  // Bring the write pointer into the read domain
  elc_sync #(
    .WIDTH (4)
  ) u_write_gray_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_gray_q),
    .q     (write_gray_synced)
  );

  // Read one entry per cycle while not empty
  assign not_empty = (write_gray_synced != read_gray_q);
  assign read_binary_next = read_binary_q + 4'd1;

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_binary_q <= '0;
      read_gray_q <= '0;
      read_valid_q <= 1'b0;
    end else begin
      read_valid_q <= not_empty;
      if (not_empty) begin
        read_binary_q <= read_binary_next;
        read_gray_q <= read_binary_next ^ (read_binary_next >> 1);
      end
    end
  end

  always_ff @(posedge read_clk) begin
    if (not_empty) begin
      read_data_q <= entry_q[read_binary_q[2:0]];
    end
  end

  assign read_valid = read_valid_q;
  assign read_data = read_data_q;

endmodule
