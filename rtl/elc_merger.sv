// Merger
module elc_merger #(
  parameter int LANES = 16
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic [11:0]             xing,
  input  logic                    close_valid,
  input  logic [LANES-1:0]        close_packet,
  input  logic [LANES-1:0]        close_flag,
  input  logic [5*LANES-1:0]      close_count,

  output logic [LANES/2-1:0]      read_enable,
  output logic [9*(LANES/2)-1:0]  read_address,
  input  logic [32*(LANES/2)-1:0] read_data,

  output logic [63:0]             up_data,
  output logic                    up_valid,
  output logic                    up_sof
);

  localparam int QUADS = LANES / 4;

  // Event slots
  logic                  event_load;
  logic [LANES-1:0]      slot_packet;
  logic [LANES-1:0]      slot_flag;
  logic [LANES-1:0][6:0] slot_start;
  logic [LANES-1:0][4:0] slot_count;
  logic [LANES-1:0][6:0] start_next;
  logic [11:0]           slot_crossing;

  assign event_load = close_valid && (|close_packet || |close_flag);

  // Move each lane past the packet of the previous event. Start pointers
  // count word pairs, since every packet takes an even number of ring words.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      start_next[l] = slot_start[l] + (slot_packet[l] ? 7'(slot_count[l] >> 1) + 7'd1 : 7'd0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_packet <= '0;
      slot_flag <= '0;
      slot_start <= '0;
      slot_count <= '0;
      slot_crossing <= 12'd0;
    end else if (event_load) begin
      slot_packet <= close_packet;
      slot_flag <= close_flag;
      slot_start <= start_next;
      slot_count <= close_count;
      slot_crossing <= xing - 12'd64;
    end
  end

  // Event steps after the load
  logic event_wait;
  logic event_switch;
  logic event_header;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_wait <= 1'b0;
      event_switch <= 1'b0;
      event_header <= 1'b0;
    end else begin
      event_wait <= event_load;
      event_switch <= event_wait;
      event_header <= event_switch;
    end
  end

  // Lowest lane still to be read. At a load the choice is made on the close
  // information itself, so the first read comes one cycle after the load.
  logic [LANES-1:0] pending;
  logic [LANES-1:0] choice;
  logic [LANES-1:0] next_onehot;
  logic             lower_pending;
  logic [4:0]       next_lane;
  logic [6:0]       next_start;
  logic [4:0]       next_count;

  assign choice = event_load ? close_packet : pending;

  always_comb begin
    lower_pending = 1'b0;
    next_lane = 5'd0;
    next_start = 7'd0;
    next_count = 5'd0;
    for (int l = 0; l < LANES; l++) begin
      next_onehot[l] = choice[l] && !lower_pending;
      lower_pending = lower_pending || choice[l];
      next_lane = next_lane | (next_onehot[l] ? 5'(l) : 5'd0);
      next_start = next_start | (next_onehot[l] ? (event_load ? start_next[l] : slot_start[l]) : 7'd0);
      next_count = next_count | (next_onehot[l] ? (event_load ? close_count[5*l +: 5] : slot_count[l]) : 5'd0);
    end
  end

  // Read sequence
  // read_left counts the words of the packet that follow the first word of
  // the current read, so it starts at the hit count. The next lane and its
  // start pointer are loaded at the edge that ends the last read of a lane,
  // which makes pending, read_left and the start mux a one-cycle loop.
  logic       read_active;
  logic [4:0] read_lane;
  logic [6:0] read_pointer;
  logic [4:0] read_left;
  logic       packet_ends;
  logic       lane_step;

  assign packet_ends = read_left <= 5'd1;
  assign lane_step = event_load || (read_active && packet_ends);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
      read_active <= 1'b0;
      read_lane <= 5'd0;
      read_pointer <= 7'd0;
      read_left <= 5'd0;
    end else if (lane_step) begin
      pending <= choice & ~next_onehot;
      read_active <= |choice;
      read_lane <= next_lane;
      read_pointer <= next_start;
      read_left <= next_count;
    end else if (read_active) begin
      read_pointer <= read_pointer + 7'd1;
      read_left <= read_left - 5'd2;
    end
  end

  for (genvar q = 0; q < QUADS; q++) begin : gen_read_port
    assign read_enable[2*q] = read_active && (read_lane[4:2] == 3'(q));
    assign read_enable[2*q+1] = read_active && (read_lane[4:2] == 3'(q));
    assign read_address[9*(2*q) +: 9] = {read_lane[1:0], read_pointer};
    assign read_address[9*(2*q+1) +: 9] = {read_lane[1:0], read_pointer};
  end

  // Fetch stage, while the SRAM reads
  logic             fetch_valid;
  logic [QUADS-1:0] fetch_quad;
  logic [4:0]       fetch_lane;
  logic             fetch_two;
  logic             fetch_packet_end;
  logic             fetch_event_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_quad <= '0;
      fetch_lane <= 5'd0;
      fetch_two <= 1'b0;
      fetch_packet_end <= 1'b0;
      fetch_event_end <= 1'b0;
    end else begin
      // The previous event's read in the load cycle would reach the framer in
      // the header cycle, so it is dropped here.
      fetch_valid <= read_active && !event_load;
      for (int q = 0; q < QUADS; q++) begin
        fetch_quad[q] <= read_enable[2*q];
      end
      fetch_lane <= read_lane;
      fetch_two <= read_left != 5'd0;
      fetch_packet_end <= packet_ends;
      fetch_event_end <= packet_ends && !(|pending);
    end
  end

  // Wait stage, while the SRAM-side registers take the read data
  logic             wait_valid;
  logic [QUADS-1:0] wait_quad;
  logic [4:0]       wait_lane;
  logic             wait_two;
  logic             wait_packet_end;
  logic             wait_event_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_valid <= 1'b0;
      wait_quad <= '0;
      wait_lane <= 5'd0;
      wait_two <= 1'b0;
      wait_packet_end <= 1'b0;
      wait_event_end <= 1'b0;
    end else begin
      wait_valid <= fetch_valid;
      wait_quad <= fetch_quad;
      wait_lane <= fetch_lane;
      wait_two <= fetch_two;
      wait_packet_end <= fetch_packet_end;
      // End the event at the last read that the next event leaves it, so
      // that the framer pads an odd last word instead of holding it.
      wait_event_end <= fetch_event_end || event_load;
    end
  end

  // Select the read quad
  logic [31:0] even_word;
  logic [31:0] odd_word;

  always_comb begin
    even_word = 32'd0;
    odd_word = 32'd0;
    for (int q = 0; q < QUADS; q++) begin
      even_word = even_word | (wait_quad[q] ? read_data[32*(2*q) +: 32] : 32'd0);
      odd_word = odd_word | (wait_quad[q] ? read_data[32*(2*q+1) +: 32] : 32'd0);
    end
  end

  // Read data register
  logic        data_valid;
  logic [31:0] data_first;
  logic [31:0] data_second;
  logic        data_two;
  logic [4:0]  data_lane;
  logic        data_packet_end;
  logic        data_event_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
      data_first <= 32'd0;
      data_second <= 32'd0;
      data_two <= 1'b0;
      data_lane <= 5'd0;
      data_packet_end <= 1'b0;
      data_event_end <= 1'b0;
    end else begin
      data_valid <= wait_valid;
      data_first <= even_word;
      data_second <= odd_word;
      data_two <= wait_two;
      data_lane <= wait_lane;
      data_packet_end <= wait_packet_end;
      data_event_end <= wait_event_end;
    end
  end

  elc_framer #(
    .LANES(LANES)
  ) framer (
    .clk(clk),
    .rst_n(rst_n),
    .data_valid(data_valid),
    .data_first(data_first),
    .data_second(data_second),
    .data_two(data_two),
    .data_lane(data_lane),
    .data_packet_end(data_packet_end),
    .data_event_end(data_event_end),
    .event_switch(event_switch),
    .event_header(event_header),
    .event_crossing(slot_crossing),
    .event_packet(slot_packet),
    .event_flag(slot_flag),
    .up_data(up_data),
    .up_valid(up_valid),
    .up_sof(up_sof)
  );

endmodule
