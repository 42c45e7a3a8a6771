module decimal_converter_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic [319:0] field = '0;
  logic [5:0]   length = '0;
  logic         too_long = 1'b0;
  logic         quote_open = 1'b0;
  logic [7:0]   column = '0;
  logic         record = 1'b0;
  logic [63:0]  descriptor = '0;
  logic [7:0]   quote = 8'h22;
  wire          out_valid;
  wire  [127:0] out_value;
  wire  [3:0]   out_status;
  wire  [7:0]   out_column;
  wire          out_record;

  decimal_converter u_dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .in_valid   (in_valid),
    .field      (field),
    .length     (length),
    .too_long   (too_long),
    .quote_open (quote_open),
    .column     (column),
    .record     (record),
    .descriptor (descriptor),
    .quote      (quote),
    .out_valid  (out_valid),
    .out_value  (out_value),
    .out_status (out_status),
    .out_column (out_column),
    .out_record (out_record)
  );

  always #5 clk = ~clk;

  typedef struct {
    string       text;
    int          precision;
    int          scale;
    string       token;
    bit          too_long;
    bit          quote_open;
    logic [127:0] value;
    logic [3:0]   status;
  } case_t;

  case_t cases[$];
  case_t expected[$];
  int    errors = 0;
  int    checked = 0;

  // reference model, written from the behaviour rules
  function automatic void model(ref case_t item);
    string body;
    int    first;
    int    last;
    int    position;
    bit    negative;
    int    points;
    int    digits;
    bit    bad;
    string integer_part;
    string fraction_part;
    logic [511:0] magnitude;
    logic [511:0] limit;
    int    dropped;
    bit    rounded;
    int    scale;
    int    precision;

    item.value = '0;
    if (item.too_long || item.quote_open) begin
      item.status = 4'b1000;
      return;
    end
    body = item.text;
    if (body.len() >= 2 && body[0] == "\"" && body[body.len()-1] == "\"")
      body = body.substr(1, body.len() - 2);
    if (body == item.token) begin
      item.status = 4'b0001;
      return;
    end

    first = 0;
    last = body.len() - 1;
    while (first <= last && body[first] == " ")
      first++;
    while (last >= first && body[last] == " ")
      last--;
    negative = 1'b0;
    position = first;
    if (position <= last && (body[position] == "+" || body[position] == "-")) begin
      negative = body[position] == "-";
      position++;
    end
    points = 0;
    digits = 0;
    bad = 1'b0;
    integer_part = "";
    fraction_part = "";
    for (int index = position; index <= last; index++) begin
      if (body[index] == ".")
        points++;
      else if (body[index] >= "0" && body[index] <= "9") begin
        digits++;
        if (points == 0)
          integer_part = {integer_part, body[index]};
        else
          fraction_part = {fraction_part, body[index]};
      end else
        bad = 1'b1;
    end
    if (bad || points > 1 || digits == 0) begin
      item.status = 4'b1000;
      return;
    end

    scale = item.scale > 38 ? 38 : item.scale;
    precision = item.precision > 38 ? 38 : item.precision;
    magnitude = '0;
    for (int index = 0; index < integer_part.len(); index++)
      magnitude = magnitude * 10 + 512'(integer_part[index]) - 512'd48;
    for (int index = 0; index < scale; index++)
      magnitude = magnitude * 10 + (index < fraction_part.len() ? 512'(fraction_part[index]) - 512'd48 : 512'd0);
    dropped = scale < fraction_part.len() ? int'(fraction_part[scale]) - 48 : 0;
    rounded = 1'b0;
    for (int index = scale; index < fraction_part.len(); index++)
      if (fraction_part[index] != "0")
        rounded = 1'b1;
    if (dropped >= 5)
      magnitude = magnitude + 1;
    limit = 512'd1;
    for (int index = 0; index < precision; index++)
      limit = limit * 10;
    item.status = {1'b0, rounded, 1'b0, 1'b0};
    if (magnitude >= limit) begin
      item.status[1] = 1'b1;
      return;
    end
    item.value = negative ? -magnitude[127:0] : magnitude[127:0];
  endfunction

  function automatic case_t make(string text, int precision, int scale, string token = "",
                                 bit long_field = 1'b0, bit open_quote = 1'b0);
    case_t item;
    item.text = text;
    item.precision = precision;
    item.scale = scale;
    item.token = token;
    item.too_long = long_field;
    item.quote_open = open_quote;
    model(item);
    return item;
  endfunction

  function automatic string repeat_text(string piece, int count);
    string result = "";
    for (int index = 0; index < count; index++)
      result = {result, piece};
    return result;
  endfunction

  function automatic case_t random_case();
    string alphabet = "0123456789000999.+- ";
    string text = "";
    int    size = $urandom_range(0, 12) == 0 ? $urandom_range(30, 40) : $urandom_range(0, 12);
    int    scale = $urandom_range(0, 3) == 0 ? $urandom_range(0, 40) : $urandom_range(0, 8);
    int    precision = $urandom_range(0, 3) == 0 ? $urandom_range(0, 40) : scale + $urandom_range(1, 30);
    for (int index = 0; index < size; index++) begin
      if ($urandom_range(0, 3) != 0)
        text = {text, 8'("0" + $urandom_range(0, 9))};
      else
        text = {text, alphabet[$urandom_range(0, alphabet.len() - 1)]};
    end
    if ($urandom_range(0, 19) == 0)
      text = "NULL";
    return make(text, precision > 40 ? 40 : precision, scale, $urandom_range(0, 3) == 0 ? "NULL" : "");
  endfunction

  // 33 to 38 digits with a chosen bit of the top six digits set, the group
  // that is added times 10^32; LOWEST keeps that bit the highest one set
  function automatic case_t wide_case(int bit_index, bit negative, bit lowest);
    int    top;
    int    limit;
    int    places;
    int    scale;
    string digits;
    string text;
    limit = (2 << bit_index) - 1 > 999999 ? 999999 : (2 << bit_index) - 1;
    if (lowest)
      top = $urandom_range(limit, 1 << bit_index);
    else begin
      top = $urandom_range(999999, 0);
      while (top[bit_index] == 1'b0)
        top = $urandom_range(999999, 0);
    end
    digits = $sformatf("%0d", top);
    places = $urandom_range(6, digits.len());
    while (digits.len() < places)
      digits = {"0", digits};
    for (int index = 0; index < 32; index++)
      digits = {digits, 8'("0" + $urandom_range(9, 0))};
    scale = $urandom_range(2, 0);
    text = negative ? "-" : ($urandom_range(1, 0) != 0 ? "+" : "");
    text = {text, digits.substr(0, digits.len() - scale - 1)};
    if (scale != 0)
      text = {text, ".", digits.substr(digits.len() - scale, digits.len() - 1)};
    return make(text, 38, scale);
  endfunction

  // directed cases
  initial begin
    cases.push_back(make("12345", 10, 0));
    cases.push_back(make("-12345", 10, 0));
    cases.push_back(make("+7", 1, 0));
    cases.push_back(make("1.5", 10, 3));
    cases.push_back(make("-0.25", 10, 4));
    cases.push_back(make("123.456", 10, 1));
    cases.push_back(make("123.449", 10, 2));
    cases.push_back(make("2.5", 10, 0));
    cases.push_back(make("-2.5", 10, 0));
    cases.push_back(make("9.95", 10, 1));
    cases.push_back(make("99.5", 3, 0));
    cases.push_back(make("99.5", 2, 0));
    cases.push_back(make("0.0001", 10, 2));
    cases.push_back(make("1.2340", 10, 3));
    cases.push_back(make("9", 1, 0));
    cases.push_back(make("10", 1, 0));
    cases.push_back(make("9.4", 1, 0));
    cases.push_back(make("9.5", 1, 0));
    cases.push_back(make("0", 0, 0));
    cases.push_back(make("1", 0, 0));
    cases.push_back(make("0.4", 0, 0));
    cases.push_back(make(repeat_text("9", 38), 38, 0));
    cases.push_back(make({repeat_text("9", 38), ".5"}, 38, 0));
    cases.push_back(make({repeat_text("9", 38), ".4"}, 38, 0));
    cases.push_back(make({"-", repeat_text("9", 38)}, 38, 0));
    cases.push_back(make({"1", repeat_text("0", 38)}, 38, 0));
    cases.push_back(make({"0.", repeat_text("1", 38)}, 38, 38));
    cases.push_back(make({"0.", repeat_text("9", 38)}, 38, 37));
    cases.push_back(make(repeat_text("0", 40), 38, 0));
    cases.push_back(make({repeat_text("0", 39), "7"}, 38, 0));
    cases.push_back(make({repeat_text("1", 39), "7"}, 38, 0));
    cases.push_back(make({repeat_text("0", 2), repeat_text("3", 38)}, 38, 0));
    cases.push_back(make({"1", repeat_text("0", 36), ".5"}, 38, 1));
    cases.push_back(make("12", 38, 38));
    cases.push_back(make("12", 38, 37));
    cases.push_back(make("12", 38, 63));
    cases.push_back(make("5", 63, 0));
    cases.push_back(make("-", 10, 0));
    cases.push_back(make("+", 10, 0));
    cases.push_back(make(".", 10, 0));
    cases.push_back(make("-.", 10, 0));
    cases.push_back(make("-0", 10, 0));
    cases.push_back(make("-0.00", 10, 2));
    cases.push_back(make("-0.004", 10, 2));
    cases.push_back(make(".5", 10, 0));
    cases.push_back(make("5.", 10, 0));
    cases.push_back(make("\"12\"", 10, 0));
    cases.push_back(make("\"-1.5\"", 10, 1));
    cases.push_back(make("\"\"", 10, 0));
    cases.push_back(make("\"\"", 10, 0, "NULL"));
    cases.push_back(make("\"1\"2\"", 10, 0));
    cases.push_back(make("\"12", 10, 0));
    cases.push_back(make("\"", 10, 0));
    cases.push_back(make("  42  ", 10, 0));
    cases.push_back(make(" -4.2 ", 10, 1));
    cases.push_back(make("4 2", 10, 0));
    cases.push_back(make("- 42", 10, 0));
    cases.push_back(make("4-2", 10, 0));
    cases.push_back(make("1.2.3", 10, 0));
    cases.push_back(make("1e5", 10, 0));
    cases.push_back(make("--1", 10, 0));
    cases.push_back(make("", 10, 0));
    cases.push_back(make("", 10, 0, "NULL"));
    cases.push_back(make("NULL", 10, 0, "NULL"));
    cases.push_back(make("\"NULL\"", 10, 0, "NULL"));
    cases.push_back(make("NUL", 10, 0, "NULL"));
    cases.push_back(make("NULLX", 10, 0, "NULL"));
    cases.push_back(make("12", 10, 0, "12"));
    cases.push_back(make("\\N", 10, 0, "\\N"));
    cases.push_back(make("ABCDEF", 10, 0, "ABCDEF"));
    cases.push_back(make("12", 10, 0, "", 1'b1, 1'b0));
    cases.push_back(make("\"12", 10, 0, "", 1'b0, 1'b1));
    cases.push_back(make("", 10, 0, "", 1'b0, 1'b1));
    for (int bit_index = 0; bit_index < 20; bit_index++)
      for (int round = 0; round < 4; round++)
        cases.push_back(wide_case(bit_index, round[0], round[1]));
    for (int index = 0; index < 3000; index++)
      cases.push_back(random_case());
  end

  function automatic logic [63:0] descriptor_of(case_t item);
    logic [63:0] word = '0;
    word[1:0] = 2'd1;
    word[7:2] = 6'(item.precision);
    word[13:8] = 6'(item.scale);
    for (int index = 0; index < item.token.len() && index < 6; index++)
      word[16+8*index +: 8] = item.token[index];
    return word;
  endfunction

  // stimulus on the falling edge: descriptor one cycle ahead of the field, random gaps
  initial begin
    case_t current;
    case_t upcoming;
    bit    have_current;
    bit    have_upcoming;
    have_current = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    while (cases.size() > 0 || have_current) begin
      if (have_current) begin
        field = '0;
        for (int index = 0; index < current.text.len(); index++)
          field[8*index +: 8] = current.text[index];
        length = 6'(current.text.len());
        too_long = current.too_long;
        quote_open = current.quote_open;
        column = 8'(expected.size());
        record = expected.size() % 2 == 1;
        in_valid = 1'b1;
        expected.push_back(current);
      end else begin
        field = {320{1'b1}};
        length = 6'h3f;
        in_valid = 1'b0;
      end
      have_upcoming = cases.size() > 0 && $urandom_range(0, 3) != 0;
      if (have_upcoming) begin
        upcoming = cases.pop_front();
        descriptor = descriptor_of(upcoming);
      end else
        descriptor = {64{1'b1}};
      current = upcoming;
      have_current = have_upcoming;
      @(negedge clk);
    end
    in_valid = 1'b0;
    repeat (20) @(negedge clk);
    if (checked != expected.size()) begin
      $display("ERROR %0d results for %0d fields", checked, expected.size());
      errors++;
    end
    if (top_seen != '1) begin
      $display("ERROR top group bits never set: %b", ~top_seen);
      errors++;
    end
    $display("decimal_converter_tb: %0d checked, %0d errors", checked, errors);
    for (int status = 0; status < 16; status++)
      if (tally[status] != 0)
        $display("  status %b: %0d", 4'(status), tally[status]);
    if (errors != 0 || checked == 0)
      $fatal(1, "decimal_converter_tb FAILED");
    $display("decimal_converter_tb PASSED");
    $finish;
  end

  // every bit of the top group reaches stage 8 set at least once
  bit [19:0] top_seen = '0;

  always @(posedge clk)
    if (u_dut.valid[7])
      top_seen <= top_seen | u_dut.s7_top;

  // checker, out_valid must follow in_valid by exactly nine cycles
  int       next_result = 0;
  int       tally[16];
  bit [9:1] launched = '0;

  always @(posedge clk) begin
    launched <= {launched[8:1], rst_n && in_valid};
    if (rst_n && out_valid !== launched[9]) begin
      $display("ERROR out_valid %b, expected %b", out_valid, launched[9]);
      errors++;
    end
    if (rst_n && out_valid) begin
      if (next_result >= expected.size()) begin
        $display("ERROR unexpected result");
        errors++;
      end else begin
        if (out_value !== expected[next_result].value || out_status !== expected[next_result].status ||
            out_column !== 8'(next_result) || out_record !== (next_result % 2 == 1)) begin
          $display("ERROR #%0d column %0d record %b %s p=%0d s=%0d token=%s: got %0d status %b, expected %0d status %b", next_result, out_column, out_record,
                   expected[next_result].text, expected[next_result].precision, expected[next_result].scale,
                   expected[next_result].token, $signed(out_value), out_status,
                   $signed(expected[next_result].value), expected[next_result].status);
          errors++;
        end
        tally[out_status]++;
        checked++;
        next_result++;
      end
    end
  end

endmodule
