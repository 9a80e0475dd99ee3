// 8b/10b decoder
module elc_decoder_8b10b (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       valid,
  input  logic       start,
  input  logic [9:0] data,

  output logic [7:0] decoded_byte,
  output logic       decoded_k,
  output logic       character_error,
  output logic       code_error,
  output logic       disparity_error
);

  logic [5:0] block6;
  logic [3:0] block4;
  logic [3:0] block4_used;
  logic [4:0] value5;
  logic       known6;
  logic       k28;
  logic [2:0] ones6;
  logic [2:0] ones4;
  logic [2:0] ones4_used;
  logic       column6_minus;
  logic       column6_plus;
  logic       after6_from_minus;
  logic       after6_from_plus;
  logic [2:0] value3;
  logic       known4;
  logic       column4_minus;
  logic       column4_plus;
  logic       primary7;
  logic       alternate7;
  logic       alternate_minus;
  logic       alternate_plus;
  logic       k_x7;
  logic       fits_minus;
  logic       fits_plus;
  logic       data_fits_minus;
  logic       data_fits_plus;
  logic       k28_fits;
  logic       disparity_q;
  logic       disparity_after6;
  logic       disparity_next;
  logic       not_in_code;
  logic       wrong_disparity;
  logic       code_error_q;
  logic       disparity_error_q;

  assign block6 = data[9:4];
  assign block4 = data[3:0];

  // Decode the 6-bit block
  always_comb begin
    known6 = 1'b1;
    k28 = 1'b0;
    case (block6)
      6'b100111, 6'b011000: value5 = 5'd0;
      6'b011101, 6'b100010: value5 = 5'd1;
      6'b101101, 6'b010010: value5 = 5'd2;
      6'b110001:            value5 = 5'd3;
      6'b110101, 6'b001010: value5 = 5'd4;
      6'b101001:            value5 = 5'd5;
      6'b011001:            value5 = 5'd6;
      6'b111000, 6'b000111: value5 = 5'd7;
      6'b111001, 6'b000110: value5 = 5'd8;
      6'b100101:            value5 = 5'd9;
      6'b010101:            value5 = 5'd10;
      6'b110100:            value5 = 5'd11;
      6'b001101:            value5 = 5'd12;
      6'b101100:            value5 = 5'd13;
      6'b011100:            value5 = 5'd14;
      6'b010111, 6'b101000: value5 = 5'd15;
      6'b011011, 6'b100100: value5 = 5'd16;
      6'b100011:            value5 = 5'd17;
      6'b010011:            value5 = 5'd18;
      6'b110010:            value5 = 5'd19;
      6'b001011:            value5 = 5'd20;
      6'b101010:            value5 = 5'd21;
      6'b011010:            value5 = 5'd22;
      6'b111010, 6'b000101: value5 = 5'd23;
      6'b110011, 6'b001100: value5 = 5'd24;
      6'b100110:            value5 = 5'd25;
      6'b010110:            value5 = 5'd26;
      6'b110110, 6'b001001: value5 = 5'd27;
      6'b001110:            value5 = 5'd28;
      6'b101110, 6'b010001: value5 = 5'd29;
      6'b011110, 6'b100001: value5 = 5'd30;
      6'b101011, 6'b010100: value5 = 5'd31;
      6'b001111, 6'b110000: begin
        value5 = 5'd28;
        k28 = 1'b1;
      end
      default: begin
        value5 = 5'd0;
        known6 = 1'b0;
      end
    endcase
  end

  assign ones6 = 3'(block6[0]) + 3'(block6[1]) + 3'(block6[2]) + 3'(block6[3]) + 3'(block6[4]) + 3'(block6[5]);
  assign ones4 = 3'(block4[0]) + 3'(block4[1]) + 3'(block4[2]) + 3'(block4[3]);

  // Find the running disparities at which the 6-bit block is allowed
  assign column6_minus = known6 && ((ones6 == 3'd4) || ((ones6 == 3'd3) && (block6 != 6'b000111)));
  assign column6_plus = known6 && ((ones6 == 3'd2) || ((ones6 == 3'd3) && (block6 != 6'b111000)));
  assign after6_from_minus = (ones6 == 3'd4);
  assign after6_from_plus = (ones6 != 3'd2);

  // Undo the complement that K28 sends after 110000
  assign block4_used = (block6 == 6'b110000) ? ~block4 : block4;
  assign ones4_used = 3'(block4_used[0]) + 3'(block4_used[1]) + 3'(block4_used[2]) + 3'(block4_used[3]);

  // Decode the 4-bit block
  always_comb begin
    known4 = 1'b1;
    primary7 = 1'b0;
    alternate7 = 1'b0;
    case (block4_used)
      4'b1011, 4'b0100: value3 = 3'd0;
      4'b1001:          value3 = 3'd1;
      4'b0101:          value3 = 3'd2;
      4'b1100, 4'b0011: value3 = 3'd3;
      4'b1101, 4'b0010: value3 = 3'd4;
      4'b1010:          value3 = 3'd5;
      4'b0110:          value3 = 3'd6;
      4'b1110, 4'b0001: begin
        value3 = 3'd7;
        primary7 = 1'b1;
      end
      4'b0111, 4'b1000: begin
        value3 = 3'd7;
        alternate7 = 1'b1;
      end
      default: begin
        value3 = 3'd0;
        known4 = 1'b0;
      end
    endcase
  end

  // Find the running disparities at which the 4-bit block is allowed
  assign column4_minus = known4 && ((ones4_used == 3'd3) || ((ones4_used == 3'd2) && (block4_used != 4'b0011)));
  assign column4_plus = known4 && ((ones4_used == 3'd1) || ((ones4_used == 3'd2) && (block4_used != 4'b1100)));

  // Select the alternate D.x.7 only where the primary one would make a run of five
  assign alternate_minus = (value5 == 5'd17) || (value5 == 5'd18) || (value5 == 5'd20);
  assign alternate_plus = (value5 == 5'd11) || (value5 == 5'd13) || (value5 == 5'd14);
  assign k_x7 = (value5 == 5'd23) || (value5 == 5'd27) || (value5 == 5'd29) || (value5 == 5'd30);

  // Check a data character or K.x.7 at each starting disparity
  assign data_fits_minus = column6_minus && !k28
                        && (after6_from_minus ? column4_plus : column4_minus)
                        && !(primary7 && !after6_from_minus && alternate_minus)
                        && !(primary7 && after6_from_minus && alternate_plus)
                        && !(alternate7 && !k_x7 && !(after6_from_minus ? alternate_plus : alternate_minus));
  assign data_fits_plus = column6_plus && !k28
                       && (after6_from_plus ? column4_plus : column4_minus)
                       && !(primary7 && !after6_from_plus && alternate_minus)
                       && !(primary7 && after6_from_plus && alternate_plus)
                       && !(alternate7 && !k_x7 && !(after6_from_plus ? alternate_plus : alternate_minus));

  // Check K28, which always ends on the positive column and never uses the primary 7
  assign k28_fits = k28 && column4_plus && !primary7;

  assign fits_minus = data_fits_minus || (k28_fits && (block6 == 6'b001111));
  assign fits_plus = data_fits_plus || (k28_fits && (block6 == 6'b110000));

  // Judge the locking comma at either running disparity
  assign not_in_code = !fits_minus && !fits_plus;
  assign wrong_disparity = !not_in_code && !start && !(disparity_q ? fits_plus : fits_minus);

  // Follow the running disparity of each block
  always_comb begin
    if (ones6 > 3'd3 || block6 == 6'b000111) begin
      disparity_after6 = 1'b1;
    end else if (ones6 < 3'd3 || block6 == 6'b111000) begin
      disparity_after6 = 1'b0;
    end else begin
      disparity_after6 = disparity_q;
    end
    if (ones4 > 3'd2 || block4 == 4'b0011) begin
      disparity_next = 1'b1;
    end else if (ones4 < 3'd2 || block4 == 4'b1100) begin
      disparity_next = 1'b0;
    end else begin
      disparity_next = disparity_after6;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      disparity_q <= 1'b0;
      code_error_q <= 1'b0;
      disparity_error_q <= 1'b0;
    end else begin
      code_error_q <= valid && not_in_code;
      disparity_error_q <= valid && wrong_disparity;
      if (valid) begin
        disparity_q <= disparity_next;
      end
    end
  end

  assign decoded_byte = {value3, value5};
  assign decoded_k = k28 || (alternate7 && k_x7);
  assign character_error = not_in_code || wrong_disparity;
  assign code_error = code_error_q;
  assign disparity_error = disparity_error_q;

endmodule
