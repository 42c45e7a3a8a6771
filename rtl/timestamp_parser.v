module timestamp_parser (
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
  input  wire [127:0] format_mask,
  input  wire [7:0]   quote,
  input  wire         group_valid,
  input  wire         group_last,
  output wire         out_valid,
  output wire [127:0] out_value,
  output reg  [3:0]   out_status,
  output reg  [7:0]   out_column,
  output reg          out_record,
  output wire         out_group_valid,
  output wire         out_group_last
);

  // mask codes
  localparam [2:0] CODE_SEPARATOR = 3'd0;
  localparam [2:0] CODE_YEAR = 3'd1;
  localparam [2:0] CODE_MONTH = 3'd2;
  localparam [2:0] CODE_DAY = 3'd3;
  localparam [2:0] CODE_HOUR = 3'd4;
  localparam [2:0] CODE_MINUTE = 3'd5;
  localparam [2:0] CODE_SECOND = 3'd6;
  localparam [2:0] CODE_FRACTION = 3'd7;

  // position tags: 0..3 year digit weight, 4..13 ones and tens of month, day,
  // hour, minute, second, 16..21 fraction digits, 22..23 dropped fraction
  localparam [4:0] TAG_FRACTION = 5'd16;
  localparam [4:0] TAG_SEPARATOR = 5'd24;
  localparam [4:0] TAG_UNUSED = 5'd31;

  // 719468 days from 0000-03-01 to 1970-01-01, in microseconds
  localparam [63:0] EPOCH_OFFSET = 64'd62162035200000000;

  // valid pipeline and group flags
  reg [9:1] valid;
  reg [9:1] group_valid_pipe;
  reg [9:1] group_last_pipe;

  always @(posedge clk) begin
    if (!rst_n) begin
      valid <= 9'd0;
      group_valid_pipe <= 9'd0;
      group_last_pipe <= 9'd0;
    end else begin
      valid <= {valid[8:1], in_valid};
      group_valid_pipe <= {group_valid_pipe[8:1], group_valid};
      group_last_pipe <= {group_last_pipe[8:1], group_last};
    end
  end

  assign out_valid = valid[9];
  assign out_group_valid = group_valid_pipe[9];
  assign out_group_last = group_last_pipe[9];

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

  // table capture, one cycle ahead of the field
  reg [47:0]  desc_token;
  reg [119:0] mask_code;
  reg [5:0]   mask_length;

  always @(posedge clk) begin
    desc_token <= descriptor[63:16];
    mask_code <= format_mask[119:0];
    mask_length <= format_mask[125:120];
  end

  // stage 1, field side: enclosing quotes, null token, position checks
  // the token and position checks run on both readings of the field, as written
  // and inside its quotes (one byte on, two bytes shorter), and quoted picks one
  // last, which keeps the quote compare off the long paths
  integer field_index;
  integer shift;
  reg        closing_quote;
  reg        quoted;
  reg [5:0]  content_length;
  reg [2:0]  token_length;
  reg [1:0]  shifted_match;
  reg        token_match;
  reg [7:0]  content_byte;
  reg        in_content;
  reg        is_quote;
  reg        is_digit;
  reg        is_separator;
  reg [2:0]  code;
  reg [1:0]  shifted_error;
  reg        field_error;
  reg [319:0] shifted_digit;
  reg [159:0] digit_next;

  always @* begin
    closing_quote = 1'b0;
    for (field_index = 0; field_index < 40; field_index = field_index + 1)
      if (length == field_index[5:0] + 6'd1 && field[8*field_index +: 8] == quote)
        closing_quote = 1'b1;
    quoted = field[7:0] == quote && length >= 6'd2 && closing_quote;

    token_length = 3'd6;
    for (field_index = 5; field_index >= 0; field_index = field_index - 1)
      if (desc_token[8*field_index +: 8] == 8'd0)
        token_length = field_index[2:0];

    for (shift = 0; shift < 2; shift = shift + 1) begin
      content_length = shift == 1 ? length - 6'd2 : length;

      shifted_match[shift] = content_length == {3'd0, token_length};
      for (field_index = 0; field_index < 6; field_index = field_index + 1) begin
        content_byte = field[8*(field_index+shift) +: 8];
        if (field_index[2:0] < token_length && content_byte != desc_token[8*field_index +: 8])
          shifted_match[shift] = 1'b0;
      end

      // every position below the length matches its code, and no
      // date or time position lies beyond it
      shifted_error[shift] = content_length > mask_length;
      for (field_index = 0; field_index < 40; field_index = field_index + 1) begin
        if (field_index + shift == 40)
          content_byte = 8'd0;
        else
          content_byte = field[8*(field_index+shift) +: 8];
        in_content = field_index[5:0] < content_length;
        is_quote = content_byte == quote;
        is_digit = content_byte >= "0" && content_byte <= "9" && !is_quote;
        is_separator = (content_byte == "-" || content_byte == "/" || content_byte == ":" || content_byte == "T" ||
                        content_byte == " " || content_byte == ".") && !is_quote;
        code = mask_code[3*field_index +: 3];
        if (in_content && code == CODE_SEPARATOR && !is_separator)
          shifted_error[shift] = 1'b1;
        if (in_content && code != CODE_SEPARATOR && !is_digit)
          shifted_error[shift] = 1'b1;
        if (!in_content && field_index[5:0] < mask_length && code != CODE_SEPARATOR && code != CODE_FRACTION)
          shifted_error[shift] = 1'b1;
        shifted_digit[160*shift+4*field_index +: 4] = (in_content && is_digit) ? content_byte[3:0] : 4'd0;
      end
    end

    token_match = quoted ? shifted_match[1] : shifted_match[0];
    field_error = quoted ? shifted_error[1] : shifted_error[0];
    digit_next = quoted ? shifted_digit[319:160] : shifted_digit[159:0];
  end

  // stage 1, mask side: code positions, counts, digit weights
  integer mask_index;
  reg [39:0] year_position;
  reg [39:0] month_position;
  reg [39:0] day_position;
  reg [39:0] hour_position;
  reg [39:0] minute_position;
  reg [39:0] second_position;
  reg [39:0] fraction_position;
  reg [39:0] separator_position;

  always @* begin
    for (mask_index = 0; mask_index < 40; mask_index = mask_index + 1) begin
      year_position[mask_index] = mask_index[5:0] < mask_length && mask_code[3*mask_index +: 3] == CODE_YEAR;
      month_position[mask_index] = mask_index[5:0] < mask_length && mask_code[3*mask_index +: 3] == CODE_MONTH;
      day_position[mask_index] = mask_index[5:0] < mask_length && mask_code[3*mask_index +: 3] == CODE_DAY;
      hour_position[mask_index] = mask_index[5:0] < mask_length && mask_code[3*mask_index +: 3] == CODE_HOUR;
      minute_position[mask_index] = mask_index[5:0] < mask_length && mask_code[3*mask_index +: 3] == CODE_MINUTE;
      second_position[mask_index] = mask_index[5:0] < mask_length && mask_code[3*mask_index +: 3] == CODE_SECOND;
      fraction_position[mask_index] = mask_index[5:0] < mask_length && mask_code[3*mask_index +: 3] == CODE_FRACTION;
      separator_position[mask_index] = mask_index[5:0] < mask_length && mask_code[3*mask_index +: 3] == CODE_SEPARATOR;
    end
  end

  reg  [79:0] year_from;
  wire [39:0] month_from;
  wire [39:0] day_from;
  wire [39:0] hour_from;
  wire [39:0] minute_from;
  wire [39:0] second_from;

  // year positions from each one up, counted to three as flags of at least one,
  // two and three, because flags combine in fewer gate levels than a saturating sum
  integer step;
  reg [39:0] year_one;
  reg [39:0] year_two;
  reg [39:0] year_three;
  reg [39:0] next_one;
  reg [39:0] next_two;
  reg [39:0] next_three;

  always @* begin
    year_one = year_position;
    year_two = 40'd0;
    year_three = 40'd0;
    for (step = 1; step < 40; step = step * 2) begin
      for (mask_index = 0; mask_index < 40; mask_index = mask_index + 1)
        if (mask_index + step < 40) begin
          next_one[mask_index] = year_one[mask_index] || year_one[mask_index+step];
          next_two[mask_index] = year_two[mask_index] || year_two[mask_index+step] ||
                                 (year_one[mask_index] && year_one[mask_index+step]);
          next_three[mask_index] = year_three[mask_index] || year_three[mask_index+step] ||
                                   (year_two[mask_index] && year_one[mask_index+step]) ||
                                   (year_one[mask_index] && year_two[mask_index+step]);
        end else begin
          next_one[mask_index] = year_one[mask_index];
          next_two[mask_index] = year_two[mask_index];
          next_three[mask_index] = year_three[mask_index];
        end
      year_one = next_one;
      year_two = next_two;
      year_three = next_three;
    end
    for (mask_index = 0; mask_index < 40; mask_index = mask_index + 1)
      year_from[2*mask_index +: 2] = {year_two[mask_index], year_three[mask_index] || (year_one[mask_index] && !year_two[mask_index])};
  end

  timestamp_count_scan #(.WIDTH(1), .FROM_TOP(1)) u_month_from (.bits(month_position), .counts(month_from));
  timestamp_count_scan #(.WIDTH(1), .FROM_TOP(1)) u_day_from (.bits(day_position), .counts(day_from));
  timestamp_count_scan #(.WIDTH(1), .FROM_TOP(1)) u_hour_from (.bits(hour_position), .counts(hour_from));
  timestamp_count_scan #(.WIDTH(1), .FROM_TOP(1)) u_minute_from (.bits(minute_position), .counts(minute_from));
  timestamp_count_scan #(.WIDTH(1), .FROM_TOP(1)) u_second_from (.bits(second_position), .counts(second_from));

  reg [5:0]   year_count;
  reg [5:0]   month_count;
  reg [5:0]   day_count;
  reg [5:0]   hour_count;
  reg [5:0]   minute_count;
  reg [5:0]   second_count;
  reg         mask_valid;
  reg [199:0] tag_next;
  reg [81:0]  year_after;
  reg [40:0]  month_after;
  reg [40:0]  day_after;
  reg [40:0]  hour_after;
  reg [40:0]  minute_after;
  reg [40:0]  second_after;

  always @* begin
    year_count = 6'd0;
    month_count = 6'd0;
    day_count = 6'd0;
    hour_count = 6'd0;
    minute_count = 6'd0;
    second_count = 6'd0;
    for (mask_index = 0; mask_index < 40; mask_index = mask_index + 1) begin
      year_count = year_count + {5'd0, year_position[mask_index]};
      month_count = month_count + {5'd0, month_position[mask_index]};
      day_count = day_count + {5'd0, day_position[mask_index]};
      hour_count = hour_count + {5'd0, hour_position[mask_index]};
      minute_count = minute_count + {5'd0, minute_position[mask_index]};
      second_count = second_count + {5'd0, second_position[mask_index]};
    end
    mask_valid = year_count >= 6'd1 && year_count <= 6'd4 &&
                 month_count >= 6'd1 && month_count <= 6'd2 &&
                 day_count >= 6'd1 && day_count <= 6'd2 &&
                 hour_count <= 6'd2 && minute_count <= 6'd2 && second_count <= 6'd2;

    // counts of later positions of the same code
    year_after = {2'd0, year_from};
    month_after = {1'b0, month_from};
    day_after = {1'b0, day_from};
    hour_after = {1'b0, hour_from};
    minute_after = {1'b0, minute_from};
    second_after = {1'b0, second_from};

    for (mask_index = 0; mask_index < 40; mask_index = mask_index + 1) begin
      if (year_position[mask_index])
        tag_next[5*mask_index +: 5] = {3'd0, year_after[2*mask_index+2 +: 2]};
      else if (month_position[mask_index])
        tag_next[5*mask_index +: 5] = {4'd2, month_after[mask_index+1]};
      else if (day_position[mask_index])
        tag_next[5*mask_index +: 5] = {4'd3, day_after[mask_index+1]};
      else if (hour_position[mask_index])
        tag_next[5*mask_index +: 5] = {4'd4, hour_after[mask_index+1]};
      else if (minute_position[mask_index])
        tag_next[5*mask_index +: 5] = {4'd5, minute_after[mask_index+1]};
      else if (second_position[mask_index])
        tag_next[5*mask_index +: 5] = {4'd6, second_after[mask_index+1]};
      else if (fraction_position[mask_index])
        tag_next[5*mask_index +: 5] = TAG_FRACTION;
      else if (separator_position[mask_index])
        tag_next[5*mask_index +: 5] = TAG_SEPARATOR;
      else
        tag_next[5*mask_index +: 5] = TAG_UNUSED;
    end
  end

  reg [199:0] s1_tag;
  reg [159:0] s1_digit;
  reg         s1_null;
  reg         s1_error;
  reg [7:0]   s1_column;
  reg         s1_record;

  always @(posedge stage_clk[1]) begin
    s1_tag <= tag_next;
    s1_digit <= digit_next;
    s1_null <= token_match && !too_long && !quote_open;
    s1_error <= too_long || quote_open || (!token_match && (field_error || !mask_valid));
    s1_column <= column;
    s1_record <= record;
  end

  // stage 2: order of the fraction digits
  integer rank_index;
  reg [39:0] fraction_mask;

  always @* begin
    for (rank_index = 0; rank_index < 40; rank_index = rank_index + 1)
      fraction_mask[rank_index] = s1_tag[5*rank_index +: 5] == TAG_FRACTION;
  end

  wire [119:0] fraction_up_to;

  timestamp_count_scan #(.WIDTH(3)) u_fraction_rank (.bits(fraction_mask), .counts(fraction_up_to));

  reg [199:0] rank_tag_next;
  reg [122:0] fraction_before;

  always @* begin
    fraction_before = {fraction_up_to, 3'd0};
    for (rank_index = 0; rank_index < 40; rank_index = rank_index + 1)
      if (fraction_mask[rank_index])
        rank_tag_next[5*rank_index +: 5] = {2'b10, fraction_before[3*rank_index +: 3]};
      else
        rank_tag_next[5*rank_index +: 5] = s1_tag[5*rank_index +: 5];
  end

  reg [199:0] s2_tag;
  reg [159:0] s2_digit;
  reg         s2_null;
  reg         s2_error;
  reg [7:0]   s2_column;
  reg         s2_record;

  always @(posedge stage_clk[2]) begin
    s2_tag <= rank_tag_next;
    s2_digit <= s1_digit;
    s2_null <= s1_null;
    s2_error <= s1_error;
    s2_column <= s1_column;
    s2_record <= s1_record;
  end

  // stage 3: gather the digits of every field
  integer gather_index;
  integer target;
  reg [79:0] gathered;
  reg        dropped;
  reg [4:0]  tag;

  always @* begin
    gathered = 80'd0;
    dropped = 1'b0;
    for (gather_index = 0; gather_index < 40; gather_index = gather_index + 1) begin
      tag = s2_tag[5*gather_index +: 5];
      for (target = 0; target < 20; target = target + 1)
        if (tag == (target < 14 ? target[4:0] : target[4:0] + 5'd2))
          gathered[4*target +: 4] = gathered[4*target +: 4] | s2_digit[4*gather_index +: 4];
      if (tag[4:1] == 4'd11 && s2_digit[4*gather_index +: 4] != 4'd0)
        dropped = 1'b1;
    end
  end

  reg [79:0] s3_digit;
  reg        s3_rounded;
  reg        s3_null;
  reg        s3_error;
  reg [7:0]  s3_column;
  reg        s3_record;

  always @(posedge stage_clk[3]) begin
    s3_digit <= gathered;
    s3_rounded <= dropped;
    s3_null <= s2_null;
    s3_error <= s2_error;
    s3_column <= s2_column;
    s3_record <= s2_record;
  end

  // stage 4: binary fields, range checks, leap year from the year digits
  wire [3:0] year_thousands = s3_digit[15:12];
  wire [3:0] year_hundreds = s3_digit[11:8];
  wire [3:0] year_tens = s3_digit[7:4];
  wire [3:0] year_ones = s3_digit[3:0];
  wire [6:0] century = {3'd0, year_thousands} * 7'd10 + {3'd0, year_hundreds};
  wire [6:0] year_in_century = {3'd0, year_tens} * 7'd10 + {3'd0, year_ones};
  wire [6:0] month = {3'd0, s3_digit[23:20]} * 7'd10 + {3'd0, s3_digit[19:16]};
  wire [6:0] day = {3'd0, s3_digit[31:28]} * 7'd10 + {3'd0, s3_digit[27:24]};
  wire [6:0] hour = {3'd0, s3_digit[39:36]} * 7'd10 + {3'd0, s3_digit[35:32]};
  wire [6:0] minute = {3'd0, s3_digit[47:44]} * 7'd10 + {3'd0, s3_digit[43:40]};
  wire [6:0] second = {3'd0, s3_digit[55:52]} * 7'd10 + {3'd0, s3_digit[51:48]};
  wire [19:0] microsecond = {16'd0, s3_digit[59:56]} * 20'd100000 + {16'd0, s3_digit[63:60]} * 20'd10000 +
                            {16'd0, s3_digit[67:64]} * 20'd1000 + {16'd0, s3_digit[71:68]} * 20'd100 +
                            {16'd0, s3_digit[75:72]} * 20'd10 + {16'd0, s3_digit[79:76]};

  wire year_zero = s3_digit[15:0] == 16'd0;
  wire low_zero = year_tens == 4'd0 && year_ones == 4'd0;
  wire low_by_four = !year_ones[0] && (year_ones[1] == year_tens[0]);
  wire high_by_four = !year_hundreds[0] && (year_hundreds[1] == year_thousands[0]);
  wire leap = low_zero ? high_by_four : low_by_four;

  reg [4:0] month_days;

  always @* begin
    case (month[3:0])
      4'd2: month_days = leap ? 5'd29 : 5'd28;
      4'd4, 4'd6, 4'd9, 4'd11: month_days = 5'd30;
      default: month_days = 5'd31;
    endcase
  end

  wire range_error = year_zero || month == 7'd0 || month > 7'd12 || day == 7'd0 || day > {2'd0, month_days} ||
                     hour > 7'd23 || minute > 7'd59 || second > 7'd59;

  reg [6:0]  s4_century;
  reg [6:0]  s4_year;
  reg [3:0]  s4_month;
  reg [4:0]  s4_day;
  reg [4:0]  s4_hour;
  reg [5:0]  s4_minute;
  reg [5:0]  s4_second;
  reg [19:0] s4_microsecond;
  reg [3:0]  s4_status;
  reg        s4_zero;
  reg [7:0]  s4_column;
  reg        s4_record;

  always @(posedge stage_clk[4]) begin
    s4_century <= century;
    s4_year <= year_in_century;
    s4_month <= month[3:0];
    s4_day <= day[4:0];
    s4_hour <= hour[4:0];
    s4_minute <= minute[5:0];
    s4_second <= second[5:0];
    s4_microsecond <= microsecond;
    if (s3_error || (!s3_null && range_error))
      s4_status <= 4'b1000;
    else if (s3_null)
      s4_status <= 4'b0001;
    else
      s4_status <= {1'b0, s3_rounded, 2'b00};
    s4_zero <= s3_error || s3_null || range_error;
    s4_column <= s3_column;
    s4_record <= s3_record;
  end

  // stage 5: years counted from March, day of that year, time of day
  wire       early_month = s4_month <= 4'd2;
  wire       year_borrow = early_month && s4_year == 7'd0;
  wire [6:0] march_century = year_borrow ? s4_century - 7'd1 : s4_century;
  wire [6:0] march_year = !early_month ? s4_year : (year_borrow ? 7'd99 : s4_year - 7'd1);

  reg [8:0] month_start;

  always @* begin
    case (s4_month)
      4'd1: month_start = 9'd306;
      4'd2: month_start = 9'd337;
      4'd4: month_start = 9'd31;
      4'd5: month_start = 9'd61;
      4'd6: month_start = 9'd92;
      4'd7: month_start = 9'd122;
      4'd8: month_start = 9'd153;
      4'd9: month_start = 9'd184;
      4'd10: month_start = 9'd214;
      4'd11: month_start = 9'd245;
      4'd12: month_start = 9'd275;
      default: month_start = 9'd0;
    endcase
  end

  reg [6:0]  s5_century;
  reg [6:0]  s5_year;
  reg [8:0]  s5_day_of_year;
  reg [16:0] s5_time_of_day;
  reg [19:0] s5_microsecond;
  reg [3:0]  s5_status;
  reg        s5_zero;
  reg [7:0]  s5_column;
  reg        s5_record;

  always @(posedge stage_clk[5]) begin
    s5_century <= march_century;
    s5_year <= march_year;
    s5_day_of_year <= month_start + {4'd0, s4_day} - 9'd1;
    s5_time_of_day <= {12'd0, s4_hour} * 17'd3600 + {11'd0, s4_minute} * 17'd60 + {11'd0, s4_second};
    s5_microsecond <= s4_microsecond;
    s5_status <= s4_status;
    s5_zero <= s4_zero;
    s5_column <= s4_column;
    s5_record <= s4_record;
  end

  // stage 6: days since 0000-03-01
  reg [21:0] s6_days;
  reg [16:0] s6_time_of_day;
  reg [19:0] s6_microsecond;
  reg [3:0]  s6_status;
  reg        s6_zero;
  reg [7:0]  s6_column;
  reg        s6_record;

  always @(posedge stage_clk[6]) begin
    s6_days <= {15'd0, s5_century} * 22'd36524 + {17'd0, s5_century[6:2]} +
               {15'd0, s5_year} * 22'd365 + {17'd0, s5_year[6:2]} + {13'd0, s5_day_of_year};
    s6_time_of_day <= s5_time_of_day;
    s6_microsecond <= s5_microsecond;
    s6_status <= s5_status;
    s6_zero <= s5_zero;
    s6_column <= s5_column;
    s6_record <= s5_record;
  end

  // stage 7: seconds
  reg [38:0] s7_seconds;
  reg [19:0] s7_microsecond;
  reg [3:0]  s7_status;
  reg        s7_zero;
  reg [7:0]  s7_column;
  reg        s7_record;

  always @(posedge stage_clk[7]) begin
    s7_seconds <= {17'd0, s6_days} * 39'd86400 + {22'd0, s6_time_of_day};
    s7_microsecond <= s6_microsecond;
    s7_status <= s6_status;
    s7_zero <= s6_zero;
    s7_column <= s6_column;
    s7_record <= s6_record;
  end

  // stage 8: microseconds
  reg [63:0] s8_microseconds;
  reg [3:0]  s8_status;
  reg        s8_zero;
  reg [7:0]  s8_column;
  reg        s8_record;

  always @(posedge stage_clk[8]) begin
    s8_microseconds <= {25'd0, s7_seconds} * 64'd1000000 + {44'd0, s7_microsecond};
    s8_status <= s7_status;
    s8_zero <= s7_zero;
    s8_column <= s7_column;
    s8_record <= s7_record;
  end

  // stage 9: move the origin to 1970-01-01
  wire [63:0] epoch_value = s8_microseconds - EPOCH_OFFSET;

  reg [63:0] value_low;

  always @(posedge stage_clk[9]) begin
    value_low <= s8_zero ? 64'd0 : epoch_value;
    out_status <= s8_status;
    out_column <= s8_column;
    out_record <= s8_record;
  end

  assign out_value = {{64{value_low[63]}}, value_low};

endmodule
