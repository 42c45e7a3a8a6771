module decimal_converter (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         in_valid,
  input  wire [319:0] field,
  input  wire [5:0]   length,
  input  wire         too_long,
  input  wire         quote_open,
  input  wire [7:0]   column,
  input  wire         record,
  input  wire [63:0]  descriptor,
  input  wire [7:0]   quote,
  output wire         out_valid,
  output reg  [127:0] out_value,
  output reg  [3:0]   out_status,
  output reg  [7:0]   out_column,
  output reg          out_record
);

  localparam [1:0] CLASS_SPACE = 2'd0;
  localparam [1:0] CLASS_DIGIT = 2'd1;
  localparam [1:0] CLASS_POINT = 2'd2;
  localparam [1:0] CLASS_SIGN = 2'd3;

  localparam [127:0] TEN_16 = 128'd10000000000000000;
  localparam [127:0] TEN_32 = 128'd100000000000000000000000000000000;

  integer index;

  // valid pipeline
  reg [9:1] valid;

  always @(posedge clk) begin
    if (!rst_n)
      valid <= 9'd0;
    else
      valid <= {valid[8:1], in_valid};
  end

  assign out_valid = valid[9];

  // stage clocks
  wire [9:1] stage_clk;

  clock_gate u_gate_1 (.clk(clk), .enable(in_valid), .test_enable(scan_en), .gated_clk(stage_clk[1]));
  clock_gate u_gate_2 (.clk(clk), .enable(valid[1]), .test_enable(scan_en), .gated_clk(stage_clk[2]));
  clock_gate u_gate_3 (.clk(clk), .enable(valid[2]), .test_enable(scan_en), .gated_clk(stage_clk[3]));
  clock_gate u_gate_4 (.clk(clk), .enable(valid[3]), .test_enable(scan_en), .gated_clk(stage_clk[4]));
  clock_gate u_gate_5 (.clk(clk), .enable(valid[4]), .test_enable(scan_en), .gated_clk(stage_clk[5]));
  clock_gate u_gate_6 (.clk(clk), .enable(valid[5]), .test_enable(scan_en), .gated_clk(stage_clk[6]));
  clock_gate u_gate_7 (.clk(clk), .enable(valid[6]), .test_enable(scan_en), .gated_clk(stage_clk[7]));
  clock_gate u_gate_8 (.clk(clk), .enable(valid[7]), .test_enable(scan_en), .gated_clk(stage_clk[8]));
  clock_gate u_gate_9 (.clk(clk), .enable(valid[8]), .test_enable(scan_en), .gated_clk(stage_clk[9]));

  // descriptor capture, one cycle ahead of the field
  reg [5:0]  desc_precision;
  reg [5:0]  desc_scale;
  reg [47:0] desc_token;

  always @(posedge clk) begin
    desc_precision <= descriptor[7:2];
    desc_scale <= descriptor[13:8];
    desc_token <= descriptor[63:16];
  end

  // stage 1: enclosing quotes, null token, byte classes
  reg        closing_quote;
  reg        quoted;
  reg [5:0]  content_length;
  reg [2:0]  token_length;
  reg        token_match;
  reg [7:0]  content_byte;
  reg [7:0]  field_byte;
  reg        in_content;
  reg        is_digit;
  reg        is_point;
  reg        is_sign;
  reg        is_space;
  reg        is_quote;
  reg [79:0] class_next;
  reg [159:0] digit_next;
  reg        other_next;
  reg        minus_next;

  always @* begin
    closing_quote = 1'b0;
    for (index = 0; index < 40; index = index + 1)
      if (length == index[5:0] + 6'd1 && field[8*index +: 8] == quote)
        closing_quote = 1'b1;
    quoted = field[7:0] == quote && length >= 6'd2 && closing_quote;
    content_length = quoted ? length - 6'd2 : length;

    token_length = 3'd6;
    for (index = 5; index >= 0; index = index - 1)
      if (desc_token[8*index +: 8] == 8'd0)
        token_length = index[2:0];
    token_match = content_length == {3'd0, token_length};
    for (index = 0; index < 6; index = index + 1) begin
      content_byte = quoted ? field[8*index+8 +: 8] : field[8*index +: 8];
      if (index[2:0] < token_length && content_byte != desc_token[8*index +: 8])
        token_match = 1'b0;
    end

    other_next = 1'b0;
    minus_next = 1'b0;
    for (index = 0; index < 40; index = index + 1) begin
      field_byte = field[8*index +: 8];
      in_content = index[5:0] < length && !(quoted && (index == 0 || length == index[5:0] + 6'd1));
      is_quote = field_byte == quote;
      is_digit = field_byte >= "0" && field_byte <= "9" && !is_quote;
      is_point = field_byte == "." && !is_quote;
      is_sign = (field_byte == "+" || field_byte == "-") && !is_quote;
      is_space = field_byte == " " && !is_quote;
      if (!in_content || is_space)
        class_next[2*index +: 2] = CLASS_SPACE;
      else if (is_digit)
        class_next[2*index +: 2] = CLASS_DIGIT;
      else if (is_point)
        class_next[2*index +: 2] = CLASS_POINT;
      else
        class_next[2*index +: 2] = CLASS_SIGN;
      digit_next[4*index +: 4] = (in_content && is_digit) ? field_byte[3:0] : 4'd0;
      if (in_content && !is_space && !is_digit && !is_point && !is_sign)
        other_next = 1'b1;
      if (in_content && is_sign && field_byte == "-")
        minus_next = 1'b1;
    end
  end

  reg [79:0]  s1_class;
  reg [159:0] s1_digit;
  reg         s1_other;
  reg         s1_minus;
  reg         s1_null;
  reg         s1_reject;
  reg [5:0]   s1_scale;
  reg [5:0]   s1_precision;
  reg [7:0]   s1_column;
  reg         s1_record;

  always @(posedge stage_clk[1]) begin
    s1_class <= class_next;
    s1_digit <= digit_next;
    s1_other <= other_next;
    s1_minus <= minus_next;
    s1_null <= token_match && !too_long && !quote_open;
    s1_reject <= too_long || quote_open;
    s1_scale <= (desc_scale > 6'd38) ? 6'd38 : desc_scale;
    s1_precision <= (desc_precision > 6'd38) ? 6'd38 : desc_precision;
    s1_column <= column;
    s1_record <= record;
  end

  // stage 2: syntax check, point removal, units position
  reg  [39:0] text_mask;
  reg  [39:0] digit_mask;
  reg  [39:0] point_mask;
  reg  [39:0] sign_mask;

  always @* begin
    for (index = 0; index < 40; index = index + 1) begin
      text_mask[index] = s1_class[2*index +: 2] != CLASS_SPACE;
      digit_mask[index] = s1_class[2*index +: 2] == CLASS_DIGIT;
      point_mask[index] = s1_class[2*index +: 2] == CLASS_POINT;
      sign_mask[index] = s1_class[2*index +: 2] == CLASS_SIGN;
    end
  end

  wire [39:0] text_up_to;
  wire [39:0] text_from;
  wire [39:0] point_up_to;
  wire [39:0] digit_from;

  decimal_prefix_or u_text_up_to (.bits(text_mask), .prefix(text_up_to));
  decimal_prefix_or #(.FROM_TOP(1)) u_text_from (.bits(text_mask), .prefix(text_from));
  decimal_prefix_or u_point_up_to (.bits(point_mask), .prefix(point_up_to));
  decimal_prefix_or #(.FROM_TOP(1)) u_digit_from (.bits(digit_mask), .prefix(digit_from));

  reg         syntax_error;
  reg [5:0]   point_position;
  reg [5:0]   digit_end;
  reg [5:0]   units_end;
  reg [159:0] packed_next;
  reg [39:0]  text_before;
  reg [39:0]  text_after;
  reg [39:0]  point_before;
  reg [39:0]  digit_after;

  always @* begin
    text_before = {text_up_to[38:0], 1'b0};
    text_after = {1'b0, text_from[39:1]};
    point_before = {point_up_to[38:0], 1'b0};
    digit_after = {1'b0, digit_from[39:1]};

    // a space between text, a sign after text, a second point, no digit
    syntax_error = s1_other || !digit_from[0];
    for (index = 0; index < 40; index = index + 1) begin
      if (!text_mask[index] && text_before[index] && text_after[index])
        syntax_error = 1'b1;
      if (sign_mask[index] && text_before[index])
        syntax_error = 1'b1;
      if (point_mask[index] && point_before[index])
        syntax_error = 1'b1;
    end

    point_position = 6'd0;
    digit_end = 6'd0;
    for (index = 0; index < 40; index = index + 1) begin
      if (point_mask[index])
        point_position = point_position | index[5:0];
      if (digit_mask[index] && !digit_after[index])
        digit_end = digit_end | (index[5:0] + 6'd1);
    end
    units_end = point_up_to[39] ? point_position : digit_end;

    // digits after the point move up one place
    for (index = 0; index < 39; index = index + 1)
      packed_next[4*index +: 4] = point_up_to[index] ? s1_digit[4*index+4 +: 4] : s1_digit[4*index +: 4];
    packed_next[159:156] = point_up_to[39] ? 4'd0 : s1_digit[159:156];
  end

  reg [159:0] s2_digit;
  reg [6:0]   s2_shift;
  reg         s2_minus;
  reg         s2_null;
  reg         s2_error;
  reg [5:0]   s2_precision;
  reg [7:0]   s2_column;
  reg         s2_record;

  always @(posedge stage_clk[2]) begin
    s2_digit <= packed_next;
    s2_shift <= {1'b0, units_end} + {1'b0, s1_scale};
    s2_minus <= s1_minus;
    s2_null <= s1_null;
    s2_error <= s1_reject || (!s1_null && syntax_error);
    s2_precision <= s1_precision;
    s2_column <= s1_column;
    s2_record <= s1_record;
  end

  // stage 3: align to the scale, first dropped digit, sticky, lost digits
  // window digit k holds packed digit k + shift - 38, so k = 37 is the units column
  reg [311:0] window;
  reg [39:0]  nonzero;
  reg         sticky;
  reg         lost;

  always @* begin
    window = {s2_digit, 152'd0};
    if (s2_shift[6])
      window = window >> 256;
    if (s2_shift[5])
      window = window >> 128;
    if (s2_shift[4])
      window = window >> 64;
    if (s2_shift[3])
      window = window >> 32;
    if (s2_shift[2])
      window = window >> 16;
    if (s2_shift[1])
      window = window >> 8;
    if (s2_shift[0])
      window = window >> 4;

    sticky = 1'b0;
    lost = 1'b0;
    for (index = 0; index < 40; index = index + 1) begin
      nonzero[index] = s2_digit[4*index +: 4] != 4'd0;
      if (nonzero[index] && {1'b0, index[5:0]} > s2_shift)
        sticky = 1'b1;
      if (nonzero[index] && {1'b0, index[5:0]} + 7'd38 < s2_shift)
        lost = 1'b1;
    end
  end

  reg [151:0] coefficient_next;

  always @* begin
    for (index = 0; index < 38; index = index + 1)
      coefficient_next[4*index +: 4] = window[4*(37-index) +: 4];
  end

  reg [151:0] s3_coefficient;
  reg         s3_round_up;
  reg         s3_rounded;
  reg         s3_lost;
  reg         s3_minus;
  reg         s3_null;
  reg         s3_error;
  reg [5:0]   s3_precision;
  reg [7:0]   s3_column;
  reg         s3_record;

  always @(posedge stage_clk[3]) begin
    s3_coefficient <= coefficient_next;
    s3_round_up <= window[155:152] >= 4'd5;
    s3_rounded <= window[155:152] != 4'd0 || sticky;
    s3_lost <= lost;
    s3_minus <= s2_minus;
    s3_null <= s2_null;
    s3_error <= s2_error;
    s3_precision <= s2_precision;
    s3_column <= s2_column;
    s3_record <= s2_record;
  end

  // stage 4: precision check in decimal, groups of four digits
  // C >= 10^p when a digit at or above p is set, or when rounding
  // turns p nines into 10^p
  reg         digit_high;
  reg         nines_low;
  reg         overflow;
  reg         zero_value;
  reg [3:0]   status_next;
  reg [139:0] group4_next;
  reg [3:0]   digit;
  wire [159:0] coefficient_padded = {8'd0, s3_coefficient};

  always @* begin
    digit_high = s3_lost;
    nines_low = 1'b1;
    for (index = 0; index < 38; index = index + 1) begin
      digit = s3_coefficient[4*index +: 4];
      if (index[5:0] >= s3_precision && digit != 4'd0)
        digit_high = 1'b1;
      if (index[5:0] < s3_precision && digit != 4'd9)
        nines_low = 1'b0;
    end
    overflow = digit_high || (s3_round_up && nines_low);
    zero_value = s3_null || s3_error || overflow;

    if (s3_error)
      status_next = 4'b1000;
    else if (s3_null)
      status_next = 4'b0001;
    else
      status_next = {1'b0, s3_rounded, overflow, 1'b0};

    for (index = 0; index < 10; index = index + 1)
      group4_next[14*index +: 14] = zero_value ? 14'd0 :
        {10'd0, coefficient_padded[16*index+12 +: 4]} * 14'd1000 +
        {10'd0, coefficient_padded[16*index+8 +: 4]} * 14'd100 +
        {10'd0, coefficient_padded[16*index+4 +: 4]} * 14'd10 +
        {10'd0, coefficient_padded[16*index +: 4]};
  end

  reg [139:0] s4_group;
  reg         s4_round_up;
  reg         s4_minus;
  reg [3:0]   s4_status;
  reg [7:0]   s4_column;
  reg         s4_record;

  always @(posedge stage_clk[4]) begin
    s4_group <= group4_next;
    s4_round_up <= s3_round_up && !zero_value;
    s4_minus <= s3_minus && !zero_value;
    s4_status <= status_next;
    s4_column <= s3_column;
    s4_record <= s3_record;
  end

  // stage 5: groups of eight digits
  reg [107:0] s5_group;
  reg [19:0]  s5_top;
  reg         s5_round_up;
  reg         s5_minus;
  reg [3:0]   s5_status;
  reg [7:0]   s5_column;
  reg         s5_record;

  always @(posedge stage_clk[5]) begin
    for (index = 0; index < 4; index = index + 1)
      s5_group[27*index +: 27] <= {13'd0, s4_group[28*index+14 +: 14]} * 27'd10000 + {13'd0, s4_group[28*index +: 14]};
    s5_top <= {6'd0, s4_group[139:126]} * 20'd10000 + {6'd0, s4_group[125:112]};
    s5_round_up <= s4_round_up;
    s5_minus <= s4_minus;
    s5_status <= s4_status;
    s5_column <= s4_column;
    s5_record <= s4_record;
  end

  // stage 6: groups of sixteen digits
  reg [107:0] s6_group;
  reg [19:0]  s6_top;
  reg         s6_round_up;
  reg         s6_minus;
  reg [3:0]   s6_status;
  reg [7:0]   s6_column;
  reg         s6_record;

  always @(posedge stage_clk[6]) begin
    for (index = 0; index < 2; index = index + 1)
      s6_group[54*index +: 54] <= {27'd0, s5_group[54*index+27 +: 27]} * 54'd100000000 + {27'd0, s5_group[54*index +: 27]};
    s6_top <= s5_top;
    s6_round_up <= s5_round_up;
    s6_minus <= s5_minus;
    s6_status <= s5_status;
    s6_column <= s5_column;
    s6_record <= s5_record;
  end

  // stage 7: low 32 digits, kept in carry-save form
  // The high group is added once for each signed digit of 10^16, as the
  // inverted group for a negative digit. Every row stays positive, so the
  // sum fits 107 bits, and LOW_OFFSET, the excess of the inverted rows, is
  // taken off with the constant row of stage 8.
  localparam [127:0] TEN_16_PLUS = signed_digits(TEN_16, 0);
  localparam [127:0] TEN_16_MINUS = signed_digits(TEN_16, 1);
  localparam [127:0] LOW_OFFSET = (TEN_16_MINUS << 54) - TEN_16_MINUS;
  localparam LOW_ROWS = 1 + ones_in(TEN_16_PLUS | TEN_16_MINUS);

  wire [LOW_ROWS*107-1:0] low_rows;
  wire [106:0]            low_sum;
  wire [106:0]            low_carry;

  assign low_rows[106:0] = {53'd0, s6_group[53:0]};

  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 54; bit_index = bit_index + 1) begin : low_row
      localparam [127:0] BELOW = (TEN_16_PLUS | TEN_16_MINUS) & ((128'd1 << bit_index) - 128'd1);
      localparam ROW = 1 + ones_in(BELOW);
      if (TEN_16_PLUS[bit_index]) begin : plus
        assign low_rows[107*ROW +: 107] = {53'd0, s6_group[107:54]} << bit_index;
      end else if (TEN_16_MINUS[bit_index]) begin : minus
        assign low_rows[107*ROW +: 107] = {53'd0, ~s6_group[107:54]} << bit_index;
      end
    end
  endgenerate

  decimal_csa_tree #(.ROWS(LOW_ROWS), .WIDTH(107), .MASK(low_mask(0))) u_low_tree (
    .rows  (low_rows),
    .sum   (low_sum),
    .carry (low_carry)
  );

  reg [106:0] s7_sum;
  reg [106:0] s7_carry;
  reg [19:0]  s7_top;
  reg         s7_round_up;
  reg         s7_minus;
  reg [3:0]   s7_status;
  reg [7:0]   s7_column;
  reg         s7_record;

  always @(posedge stage_clk[7]) begin
    s7_sum <= low_sum;
    s7_carry <= low_carry;
    s7_top <= s6_top;
    s7_round_up <= s6_round_up;
    s7_minus <= s6_minus;
    s7_status <= s6_status;
    s7_column <= s6_column;
    s7_record <= s6_record;
  end

  // stage 8: top six digits times 10^32, still carry-save
  // signed digits of 10^32 as in stage 7, the inverted rows and LOW_OFFSET
  // corrected by one constant row modulo 2^128
  localparam [127:0] TEN_32_PLUS = signed_digits(TEN_32, 0);
  localparam [127:0] TEN_32_MINUS = signed_digits(TEN_32, 1);
  localparam [127:0] FULL_CONSTANT = TEN_32_MINUS - (TEN_32_MINUS << 20) - LOW_OFFSET;
  localparam FULL_ROWS = 3 + ones_in(TEN_32_PLUS | TEN_32_MINUS);

  wire [FULL_ROWS*128-1:0] full_rows;
  wire [127:0]             full_sum;
  wire [127:0]             full_carry;

  assign full_rows[127:0] = {21'd0, s7_sum};
  assign full_rows[255:128] = {21'd0, s7_carry};
  assign full_rows[FULL_ROWS*128-1 -: 128] = FULL_CONSTANT;

  generate
    for (bit_index = 0; bit_index < 108; bit_index = bit_index + 1) begin : top_row
      localparam [127:0] BELOW = (TEN_32_PLUS | TEN_32_MINUS) & ((128'd1 << bit_index) - 128'd1);
      localparam ROW = 2 + ones_in(BELOW);
      if (TEN_32_PLUS[bit_index]) begin : plus
        assign full_rows[128*ROW +: 128] = {108'd0, s7_top} << bit_index;
      end else if (TEN_32_MINUS[bit_index]) begin : minus
        assign full_rows[128*ROW +: 128] = {108'd0, ~s7_top} << bit_index;
      end
    end
  endgenerate

  decimal_csa_tree #(.ROWS(FULL_ROWS), .WIDTH(128), .MASK(full_mask(0))) u_full_tree (
    .rows  (full_rows),
    .sum   (full_sum),
    .carry (full_carry)
  );

  reg [127:0] s8_sum;
  reg [127:0] s8_carry;
  reg         s8_round_up;
  reg         s8_minus;
  reg [3:0]   s8_status;
  reg [7:0]   s8_column;
  reg         s8_record;

  always @(posedge stage_clk[8]) begin
    s8_sum <= full_sum;
    s8_carry <= full_carry;
    s8_round_up <= s7_round_up;
    s8_minus <= s7_minus;
    s8_status <= s7_status;
    s8_column <= s7_column;
    s8_record <= s7_record;
  end

  // stage 9: rounding increment and sign in one carry-propagate add
  // -(sum + carry + r) is ~sum + ~carry + 2 - r
  wire [127:0] sum_signed = s8_sum ^ {128{s8_minus}};
  wire [127:0] carry_signed = s8_carry ^ {128{s8_minus}};
  wire [127:0] increment = {126'd0, s8_minus && !s8_round_up, s8_round_up};

  always @(posedge stage_clk[9]) begin
    out_value <= sum_signed + carry_signed + increment;
    out_status <= s8_status;
    out_column <= s8_column;
    out_record <= s8_record;
  end

  // nonadjacent signed digits of a constant, the positive (MINUS = 0) or the negative ones
  function [127:0] signed_digits;
    input [127:0] value;
    input         minus;
    reg   [128:0] rest;
    integer position;
    begin
      signed_digits = 128'd0;
      rest = {1'b0, value};
      for (position = 0; position < 128; position = position + 1) begin
        if (rest[0] && rest[1]) begin
          signed_digits[position] = minus;
          rest = rest + 129'd1;
        end else if (rest[0]) begin
          signed_digits[position] = !minus;
          rest = rest - 129'd1;
        end
        rest = rest >> 1;
      end
    end
  endfunction

  // bits of the stage 7 rows that can be set
  function [LOW_ROWS*107-1:0] low_mask;
    input unused;
    integer position;
    integer row;
    begin
      low_mask = {{(LOW_ROWS-1)*107{1'b0}}, 53'd0, {54{1'b1}}};
      row = 1;
      for (position = 0; position < 54; position = position + 1)
        if (TEN_16_PLUS[position] || TEN_16_MINUS[position]) begin
          low_mask[107*row +: 107] = {53'd0, {54{1'b1}}} << position;
          row = row + 1;
        end
    end
  endfunction

  // bits of the stage 8 rows that can be set
  function [FULL_ROWS*128-1:0] full_mask;
    input unused;
    integer position;
    integer row;
    begin
      full_mask = {FULL_CONSTANT, {(FULL_ROWS-3)*128{1'b0}}, {2{21'd0, {107{1'b1}}}}};
      row = 2;
      for (position = 0; position < 108; position = position + 1)
        if (TEN_32_PLUS[position] || TEN_32_MINUS[position]) begin
          full_mask[128*row +: 128] = {108'd0, {20{1'b1}}} << position;
          row = row + 1;
        end
    end
  endfunction

  function integer ones_in;
    input [127:0] value;
    integer position;
    begin
      ones_in = 0;
      for (position = 0; position < 128; position = position + 1)
        ones_in = ones_in + value[position];
    end
  endfunction

endmodule
