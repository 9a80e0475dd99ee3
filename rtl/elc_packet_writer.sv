// Packet writer
module elc_packet_writer #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        enable,
  input  logic [3:0]  offset,
  input  logic [11:0] threshold,
  input  logic        hit_valid,
  input  logic [31:0] hit,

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

  output logic        drop,
  output logic [11:0] skew,
  output logic        skew_valid,
  output logic        idle
);

  localparam int MapBits = 73;
  localparam int QueueDepth = 32;

  logic        stage_valid_q;
  logic [31:0] stage_hit_q;
  logic [11:0] stage_ahead_q;
  logic [11:0] corrected;
  logic [11:0] xing_next;
  logic [7:0]  open_ahead_q;
  logic [11:0] hit_crossing;

  logic        open_q;
  logic [11:0] open_crossing_q;
  logic [4:0]  open_count_q;
  logic [7:0]  open_header_q;
  logic [7:0]  write_pointer_q;
  logic [7:0]  release_q;
  logic [7:0]  newest_closed_q;

  logic        pending_valid_q;
  logic [7:0]  pending_address_q;
  logic [31:0] pending_data_q;

  logic [1:0]  header_valid_q;
  logic [7:0]  header_address_q [2];
  logic [11:0] header_crossing_q [2];
  logic [4:0]  header_count_q [2];

  logic [4:0]  queue_entry_q [QueueDepth];
  logic [5:0]  queue_head_q;
  logic [5:0]  queue_tail_q;
  logic [5:0]  queue_tail_next;
  logic [5:0]  queue_head_wrapped;
  logic [4:0]  queue_head_count;

  logic [MapBits-1:0] packet_map_q;
  logic [MapBits-1:0] flag_map_q;
  logic [MapBits-1:0] packet_map_next;
  logic [MapBits-1:0] flag_map_next;
  logic [MapBits-1:0] packet_map_moved;
  logic [MapBits-1:0] flag_map_moved;
  logic               step;
  logic               packet_map_busy;
  logic               pop;

  logic        close_valid_q;
  logic        close_packet_q;
  logic        close_flag_q;
  logic [4:0]  close_count_q;
  logic        drop_q;
  logic [11:0] skew_q;
  logic        skew_valid_q;

  logic [11:0] ahead_hit;
  logic [7:0]  ahead_open;
  logic [7:0]  behind_open;
  logic [7:0]  behind_closed;
  logic        timeout;
  logic        still_open;
  logic        hit_in;
  logic        early;
  logic        late;
  logic        older;
  logic        same;
  logic        stale;
  logic        queue_full;
  logic        append;
  logic        start;
  logic        drop_now;
  logic        flag_now;
  logic        close_now;
  logic [6:0]  packet_position;
  logic [6:0]  flag_position;
  logic [6:0]  packet_target;
  logic [6:0]  flag_target;

  logic        hit_even;
  logic        hit_odd;
  logic        header_goes;
  logic [7:0]  header_slot;
  logic [31:0] header_word;
  logic        header_shift;
  logic        header_load_first;
  logic        header_load_second;

  // Apply offset and threshold
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid_q <= 1'b0;
    end else begin
      stage_valid_q <= hit_valid && (hit[11:0] >= threshold);
    end
  end

  // Place the hit against the counter of the next cycle, so that the writer
  // stage needs no subtraction. A correction of the counter happens only
  // while every lane is idle, with this stage empty.
  assign corrected = hit[31:20] + 12'(offset);
  assign xing_next = xing + 12'(!xing_first);

  always_ff @(posedge clk) begin
    stage_hit_q <= {corrected, hit[19:0]};
    stage_ahead_q <= corrected - xing_next;
  end

  assign hit_crossing = stage_hit_q[31:20];

  // Place the hit and the open packet against the counter. An open packet
  // lies from 57 behind to 8 ahead of the counter, and a hit that passes the
  // window check also does, so eight bits are enough for their distances.
  assign ahead_hit = stage_ahead_q;
  assign ahead_open = open_ahead_q;
  assign behind_open = hit_crossing[7:0] - open_crossing_q[7:0];
  assign behind_closed = hit_crossing[7:0] - newest_closed_q;

  assign timeout = open_q && ($signed(ahead_open) <= -8'sd58);
  assign still_open = open_q && !timeout && enable;
  assign hit_in = stage_valid_q && enable;
  assign early = $signed(ahead_hit) > 12'sd8;
  assign late = $signed(ahead_hit) < -12'sd57;
  assign older = still_open && ($signed(behind_open) < 8'sd0);
  assign same = still_open && (behind_open == 8'd0);

  // Refuse a packet for a crossing that a packet closed early by a disable
  // already holds, because the queue and the packet map must stay in
  // crossing order.
  assign stale = !still_open && packet_map_busy && ($signed(behind_closed) <= 8'sd0);

  // Find a full queue by comparing the pointers
  // The queue holds 32 packets when the pointers differ only in the wrap
  // bit, and 31 when the tail is one short of that. The compare is
  // shallower than the count's subtract and add, which lay on the critical
  // path from the tail pointer into the queue entry loads. It rests on the
  // queue never holding more than 32, which is asserted.
  assign queue_tail_next = queue_tail_q + 6'd1;
  assign queue_head_wrapped = {~queue_head_q[5], queue_head_q[4:0]};
  assign queue_full = (queue_tail_q == queue_head_wrapped) || (open_q && (queue_tail_next == queue_head_wrapped));

  // Apply the packet rules
  assign append = hit_in && !early && !late && same && (open_count_q != 5'd31);
  assign start = hit_in && !early && !late && !older && !same && !stale && !queue_full;
  assign drop_now = hit_in && !append && !start;
  assign flag_now = drop_now && !early && ($signed(ahead_hit) >= -12'sd63);
  assign close_now = open_q && (timeout || !enable || start);

  assign packet_position = ahead_open[6:0] + 7'd64;
  assign flag_position = ahead_hit[6:0] + 7'd64;

  // Start each packet at an even ring word, skipping the word after a
  // packet with an even hit count
  assign header_slot = {write_pointer_q[7:1] + 7'(write_pointer_q[0]), 1'b0};

  // Track the open packet and the ring write pointer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_q <= 1'b0;
      open_count_q <= '0;
      write_pointer_q <= '0;
    end else begin
      if (close_now) begin
        open_q <= 1'b0;
      end
      if (start) begin
        open_q <= 1'b1;
        open_count_q <= 5'd1;
        write_pointer_q <= header_slot + 8'd2;
      end else if (append) begin
        open_count_q <= open_count_q + 5'd1;
        write_pointer_q <= write_pointer_q + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (close_now) begin
      newest_closed_q <= open_crossing_q[7:0];
    end
    if (start) begin
      open_crossing_q <= hit_crossing;
      open_header_q <= header_slot;
    end
  end

  // Keep the open packet's distance from the counter
  always_ff @(posedge clk) begin
    if (start) begin
      open_ahead_q <= ahead_hit[7:0] - 8'(step);
    end else begin
      open_ahead_q <= open_ahead_q - 8'(step);
    end
  end

  // Hold the pending hit word until its slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid_q <= 1'b0;
    end else if (start || append) begin
      pending_valid_q <= 1'b1;
    end else if (slot) begin
      pending_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start || append) begin
      pending_address_q <= start ? header_slot + 8'd1 : write_pointer_q;
      pending_data_q <= stage_hit_q;
    end
  end

  // Queue the header of a closed packet
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_valid_q <= '0;
    end else if (slot && header_goes) begin
      header_valid_q <= {close_now && header_valid_q[1], close_now || header_valid_q[1]};
    end else if (close_now) begin
      header_valid_q <= {header_valid_q[0], 1'b1};
    end
  end

  assign header_shift = slot && header_goes;
  assign header_load_first = close_now && (header_shift ? !header_valid_q[1] : !header_valid_q[0]);
  assign header_load_second = close_now && (header_shift ? header_valid_q[1] : header_valid_q[0]);

  always_ff @(posedge clk) begin
    if (header_load_first) begin
      header_address_q[0] <= open_header_q;
      header_crossing_q[0] <= open_crossing_q;
      header_count_q[0] <= open_count_q;
    end else if (header_shift) begin
      header_address_q[0] <= header_address_q[1];
      header_crossing_q[0] <= header_crossing_q[1];
      header_count_q[0] <= header_count_q[1];
    end
    if (header_load_second) begin
      header_address_q[1] <= open_header_q;
      header_crossing_q[1] <= open_crossing_q;
      header_count_q[1] <= open_count_q;
    end
  end

  // Write the pending hit first and the oldest header into the even SRAM
  // beside it. Headers are always even, and an even hit is never followed
  // by another, so a header waits behind at most one hit.
  assign hit_even = pending_valid_q && !pending_address_q[0];
  assign hit_odd = pending_valid_q && pending_address_q[0];
  assign header_goes = header_valid_q[0] && !hit_even;
  assign header_word = {5'(LANE), 3'b000, header_crossing_q[0], 7'b0000000, header_count_q[0]};

  assign even_request = slot && (hit_even || header_goes);
  assign even_address = hit_even ? pending_address_q[7:1] : header_address_q[0][7:1];
  assign even_data = hit_even ? pending_data_q : header_word;
  assign odd_request = slot && hit_odd;
  assign odd_address = pending_address_q[7:1];
  assign odd_data = pending_data_q;

  // Keep one hit count for each closed packet
  always_ff @(posedge clk) begin
    if (close_now) begin
      queue_entry_q[queue_tail_q[4:0]] <= open_count_q;
    end
  end

  assign pop = xing_first && packet_map_q[0];
  assign queue_head_count = queue_entry_q[queue_head_q[4:0]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head_q <= '0;
      queue_tail_q <= '0;
      release_q <= '0;
    end else begin
      if (close_now) begin
        queue_tail_q <= queue_tail_next;
      end
      if (pop) begin
        queue_head_q <= queue_head_q + 6'd1;
        release_q <= release_q + 8'(queue_head_count | 5'd1) + 8'd1;
      end

      // Check the ring, header queue and descriptor queue bounds
      assert (!start || ((header_slot - release_q) < 8'd254));
      assert (!close_now || !header_valid_q[1] || (slot && header_goes));
      assert (!close_now || ((packet_position >= 7'd6) && (packet_position <= 7'd72)));
      assert (6'(queue_tail_q - queue_head_q) <= 6'(QueueDepth));
    end
  end

  // Mark closed packets and drops in the maps, moving them with the counter.
  // The marks are placed for the counter of the next cycle, and bit 0 is
  // cleared after its close has been read.
  assign step = !xing_first;
  assign packet_target = packet_position - 7'(step);
  assign flag_target = flag_position - 7'(step);

  assign packet_map_moved = step ? {1'b0, packet_map_q[MapBits-1:1]} : {packet_map_q[MapBits-1:1], 1'b0};
  assign flag_map_moved = step ? {1'b0, flag_map_q[MapBits-1:1]} : {flag_map_q[MapBits-1:1], 1'b0};

  always_comb begin
    for (int j = 0; j < MapBits; j++) begin
      packet_map_next[j] = packet_map_moved[j] || (close_now && (packet_target == 7'(j)));
      flag_map_next[j] = flag_map_moved[j] || (flag_now && (flag_target == 7'(j)));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_map_q <= '0;
      flag_map_q <= '0;
    end else begin
      packet_map_q <= packet_map_next;
      flag_map_q <= flag_map_next;
    end
  end

  assign packet_map_busy = |packet_map_q;

  // Register close information in cycle 0 of each counter value
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_valid_q <= 1'b0;
      close_packet_q <= 1'b0;
      close_flag_q <= 1'b0;
      close_count_q <= '0;
    end else begin
      close_valid_q <= xing_first;
      close_packet_q <= pop;
      close_flag_q <= xing_first && flag_map_q[0];
      close_count_q <= pop ? queue_head_count : 5'd0;
    end
  end

  // Report drops and skew
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_q <= 1'b0;
      skew_q <= '0;
      skew_valid_q <= 1'b0;
    end else begin
      drop_q <= drop_now;
      if (stage_valid_q) begin
        skew_q <= ahead_hit;
        skew_valid_q <= 1'b1;
      end
    end
  end

  assign close_valid = close_valid_q;
  assign close_packet = close_packet_q;
  assign close_flag = close_flag_q;
  assign close_count = close_count_q;
  assign drop = drop_q;
  assign skew = skew_q;
  assign skew_valid = skew_valid_q;
  assign idle = !stage_valid_q && !open_q && !pending_valid_q && !header_valid_q[0] && (queue_tail_q == queue_head_q)
             && !packet_map_busy && !(|flag_map_q);

endmodule
