// Framer
module elc_framer #(
  parameter int LANES = 16
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             data_valid,
  input  logic [31:0]      data_first,
  input  logic [31:0]      data_second,
  input  logic             data_two,
  input  logic [4:0]       data_lane,
  input  logic             data_packet_end,
  input  logic             data_event_end,

  input  logic             event_switch,
  input  logic             event_header,
  input  logic [11:0]      event_crossing,
  input  logic [LANES-1:0] event_packet,
  input  logic [LANES-1:0] event_flag,

  output logic [63:0]      up_data,
  output logic             up_valid,
  output logic             up_sof
);

  // Held word
  logic        hold_valid;
  logic [31:0] hold_word;
  logic [4:0]  hold_lane;
  logic        hold_packet_end;
  logic        hold_event_end;

  // Pair the held word with the new words
  logic        send;
  logic [63:0] send_word;
  logic        keep_first;
  logic        keep_second;

  always_comb begin
    send = 1'b0;
    send_word = 64'd0;
    keep_first = 1'b0;
    keep_second = 1'b0;
    if (hold_valid && data_valid) begin
      send = 1'b1;
      send_word = {hold_word, data_first};
      keep_second = data_two;
    end else if (hold_valid) begin
      send = hold_event_end;
      send_word = {hold_word, 32'd0};
    end else if (data_valid && data_two) begin
      send = 1'b1;
      send_word = {data_first, data_second};
    end else if (data_valid) begin
      send = data_event_end;
      send_word = {data_first, 32'd0};
      keep_first = !data_event_end;
    end
  end

  // Drop the held word in the header cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      hold_word <= 32'd0;
      hold_lane <= 5'd0;
      hold_packet_end <= 1'b0;
      hold_event_end <= 1'b0;
    end else if (event_header) begin
      hold_valid <= 1'b0;
    end else if (keep_first || keep_second) begin
      hold_valid <= 1'b1;
      hold_word <= keep_first ? data_first : data_second;
      hold_lane <= data_lane;
      hold_packet_end <= data_packet_end;
      hold_event_end <= data_event_end;
    end else if (send) begin
      hold_valid <= 1'b0;
    end
  end

  // Lanes whose last packet word went out
  logic [LANES-1:0] complete;
  logic [LANES-1:0] complete_now;
  logic             hold_end_sent;
  logic             data_end_sent;

  assign hold_end_sent = hold_valid && send && hold_packet_end;
  assign data_end_sent = data_valid && send && data_packet_end && !keep_second;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      complete_now[l] = complete[l] || (hold_end_sent && hold_lane == 5'(l)) || (data_end_sent && data_lane == 5'(l));
    end
  end

  // Event on the uplink and the header fields of its successor
  // The switch comes one cycle before the header, at the last edge that can
  // load a word of the previous event, so head_flags includes that word.
  logic [LANES-1:0] out_packet;
  logic [LANES-1:0] out_flag;
  logic [11:0]      out_crossing;
  logic [11:0]      head_previous;
  logic [LANES-1:0] head_flags;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      complete <= '0;
      out_packet <= '0;
      out_flag <= '0;
      out_crossing <= 12'd0;
      head_previous <= 12'd0;
      head_flags <= '0;
    end else if (event_switch) begin
      complete <= '0;
      out_packet <= event_packet;
      out_flag <= event_flag;
      out_crossing <= event_crossing;
      head_previous <= out_crossing;
      head_flags <= out_flag | (out_packet & ~complete_now);
    end else if (!event_header) begin
      complete <= complete_now;
    end
  end

  // CRC over the data words on the uplink
  // The register lags the uplink by one word, so the header adds the word
  // that is on up_data in its own cycle.
  logic [15:0] crc;
  logic [15:0] crc_next;
  logic        data_out;
  logic [15:0] header_crc;

  assign data_out = up_valid && !up_sof;

  elc_crc16 crc16 (
    .crc(crc),
    .data(up_data),
    .crc_next(crc_next)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc <= 16'hFFFF;
    end else if (event_header) begin
      crc <= 16'hFFFF;
    end else if (data_out) begin
      crc <= crc_next;
    end
  end

  assign header_crc = data_out ? crc_next : crc;

  // Output register
  logic [19:0] header_flags;

  always_comb begin
    header_flags = 20'd0;
    header_flags[LANES-1:0] = head_flags;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      up_data <= 64'd0;
      up_valid <= 1'b0;
      up_sof <= 1'b0;
    end else if (event_header) begin
      up_data <= {out_crossing, head_previous, header_flags, 4'd0, header_crc};
      up_valid <= 1'b1;
      up_sof <= 1'b1;
    end else begin
      up_data <= send ? send_word : 64'd0;
      up_valid <= send;
      up_sof <= 1'b0;
    end
  end

endmodule
