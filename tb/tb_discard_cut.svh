localparam int CUT_COLUMNS = 16;
localparam logic [31:0] CUT_DECIMAL = 32'h0000_0099;
localparam logic [31:0] CUT_TIMESTAMP = 32'h0000_009A;
localparam logic [31:0] CUT_STAMP_MASK [4] = '{32'h1B09_0249, 32'hF1B0_B448, 32'h0000_3FFF, 32'h1A00_0000};
localparam string CUT_STAMP_TEXT = "2024-02-29 12:34:56.000001";
localparam logic [127:0] CUT_STAMP_VALUE = 128'd1709210096000001;
localparam int CUT_IDLE_LIMIT = 4000;
localparam int CUT_TAIL_WAIT = 48;
// a mode that the sink does not know holds m_axis_tready low
localparam int SINK_HELD = 7;

int cut_beat_fill = 0;
int cut_record_fill = 0;
int cut_line_fill = 0;
int cut_errors_expected = 0;
int cut_cases = 0;
int cut_failed_cases = 0;

// one column's descriptor, with the mask of a timestamp column
task automatic cut_column(input int column, input logic [1:0] kind);
  logic [31:0] low_word;
  low_word = (kind == 2'd1) ? CUT_DECIMAL : (kind == 2'd2) ? CUT_TIMESTAMP : 32'h0;
  if (kind == 2'd2)
    for (int w = 0; w < 4; w++) register_write(ADDR_MASK + 12'(4 * column + w), CUT_STAMP_MASK[w]);
  register_write(ADDR_DESCRIPTOR + 12'(2 * column), low_word);
  register_write(ADDR_DESCRIPTOR + 12'(2 * column + 1), 32'h0);
  column_type[column] = kind;
endtask

task automatic cut_tables();
  for (int c = 0; c < 256; c++) column_type[c] = 2'd0;
  for (int c = 0; c < CUT_COLUMNS; c++) cut_column(c, 2'd1);
endtask

function automatic void cut_beat(input string text, input int first, input int count, input bit last);
  if (cut_beat_fill >= MAX_BEATS) fatal("no room for the cut beats");
  beat_line[cut_beat_fill] = '0;
  for (int i = 0; i < count; i++) beat_line[cut_beat_fill][8*i +: 8] = text[first + i];
  beat_line[cut_beat_fill][261:256] = 6'(count);
  beat_line[cut_beat_fill][262] = last;
  cut_beat_fill++;
endfunction

function automatic void cut_slot(input int column, input logic [3:0] status, input logic [127:0] value);
  slot_line[cut_line_fill] = {KIND_SLOT, 32'(cut_record_fill), 8'(column), status, value};
  cut_line_fill++;
  record_slot_count[cut_record_fill]++;
  if (status == 4'h8) cut_errors_expected++;
endfunction

// the slot of one field; the bench's vectors hold plain digits, quoted or not, and one known timestamp
function automatic void cut_field(input int column, input string text, input bit unfinished);
  string inner;
  logic [127:0] value;
  if (column > 255) begin
    cut_errors_expected++;
    return;
  end
  if (column_type[column] != 2'd1 && column_type[column] != 2'd2) return;
  if (unfinished) begin
    cut_slot(column, 4'h8, '0);
    return;
  end
  if (column_type[column] == 2'd2) begin
    if (text != CUT_STAMP_TEXT) fatal($sformatf("bench vector: timestamp field '%s' has no known value", text));
    cut_slot(column, 4'h0, CUT_STAMP_VALUE);
    return;
  end
  inner = text;
  if (text.len() >= 2 && text[0] == "\"" && text[text.len() - 1] == "\"") inner = text.substr(1, text.len() - 2);
  if (inner.len() == 0) begin
    cut_slot(column, 4'h1, '0);
    return;
  end
  value = '0;
  for (int i = 0; i < inner.len(); i++) begin
    if (inner[i] < "0" || inner[i] > "9") fatal($sformatf("bench vector: field '%s' is not plain digits", text));
    value = value * 10 + 128'(inner[i] - "0");
  end
  cut_slot(column, 4'h0, value);
endfunction

// expected slots of a record, or of the bytes that the block took of a cut record
function automatic void cut_expect(input string text, input bit cut);
  int column;
  int start;
  bit in_quote;
  if (cut_record_fill + 1 >= MAX_RECORDS || cut_line_fill + 300 >= MAX_SLOT_LINES) fatal("no room for the cut slots");
  record_slot_base[cut_record_fill] = cut_line_fill;
  record_slot_count[cut_record_fill] = 0;
  column = 0;
  start = 0;
  in_quote = 0;
  for (int i = 0; i < text.len(); i++) begin
    if (text[i] == "\"") begin
      in_quote = !in_quote;
    end else if (text[i] == "," && !in_quote) begin
      cut_field(column, text.substr(start, i - 1), 0);
      column++;
      start = i + 1;
    end
  end
  cut_field(column, text.substr(start, text.len() - 1), cut);
  record_fields[cut_record_fill] = column + 1;
  slot_line[cut_line_fill] = {KIND_RECORD_END, 32'(cut_record_fill), 140'b0};
  cut_line_fill++;
  cut_record_fill++;
endfunction

// core reset, then the tables
task automatic cut_restart();
  input_withdraw = 1;
  sink_mode = SINK_READY;
  board_restart_head = expect_length;
  pulse_resets(1, 0);
  expect_tready_low = 1;
  expect_tvalid_low = 1;
  repeat (RESET_ACT_EDGES + 4) @(posedge reg_clk);
  cut_tables();
endtask

// The upstream's records are split at '|' into 32-byte beats. The block takes the first cut_beats of
// them with ENABLE set, CONTROL = 0 is raised delay cycles after the last is taken, and the upstream
// then offers the rest, each beat held until taken, before CONTROL = 3 is written. With held set the
// output is stalled from the first beat until 64 cycles after that write, so the cut record is still
// in the block when the discard starts.
task automatic cut_case(input string title, input string stream, input int cut_beats, input int delay,
                        input bit held = 0);
  string records [$];
  int start;
  int first_beat;
  int first_record;
  int beat;
  int taken;
  int cut_record;
  int dropped_record;
  int errors_before;
  int idle;
  int last_beats;
  longint accepted_cycle;
  longint acknowledged;
  int sink_before;
  string verdict;

  // records and their beats
  start = 0;
  for (int i = 0; i <= stream.len(); i++)
    if (i == stream.len() || stream[i] == "|") begin
      records.push_back(stream.substr(start, i - 1));
      start = i + 1;
    end
  first_beat = cut_beat_fill;
  cut_record = -1;
  dropped_record = -1;
  taken = 0;
  for (int r = 0; r < records.size(); r++)
    for (int offset = 0; offset < records[r].len(); offset += 32) begin
      beat = cut_beat_fill - first_beat;
      if (beat < cut_beats) taken = offset + 32;
      if (beat == cut_beats - 1 && offset + 32 < records[r].len()) cut_record = r;
      if (beat == cut_beats && offset == 0) dropped_record = r;
      cut_beat(records[r], offset, (records[r].len() - offset > 32) ? 32 : records[r].len() - offset,
               offset + 32 >= records[r].len());
    end
  if (cut_record >= 0) dropped_record = cut_record;
  if (dropped_record < 0) fatal($sformatf("cut case %s: no beat after the cut", title));

  // slots that the output owes
  first_record = cut_record_fill;
  cut_errors_expected = 0;
  for (int r = 0; r < records.size(); r++)
    if (r == cut_record) cut_expect(records[r].substr(0, taken - 1), 1);
    else if (r != dropped_record) cut_expect(records[r], 0);
  board_restart_head = expect_length;
  append_records(first_record, cut_record_fill);
  errors_before = error_count;
  cut_cases++;

  register_write(ADDR_FORMAT_ERROR_COUNT, 32'h0);
  expect_tready_low = 0;
  expect_tvalid_low = 0;
  register_write(ADDR_CONTROL, 32'h1);
  sink_before = sink_mode;
  if (held) sink_mode = SINK_HELD;
  start_input(first_beat, first_beat + cut_beats);
  idle = 0;
  while (input_index < first_beat + cut_beats && idle < CUT_IDLE_LIMIT) begin
    @(posedge core_clk);
    idle++;
  end
  if (input_index < first_beat + cut_beats) fatal($sformatf("cut case %s: the beats before the cut were not taken", title));

  // ENABLE = 0, then the rest of the upstream's records
  accepted_cycle = cycle;
  repeat (delay) @(posedge core_clk);
  register_write(ADDR_CONTROL, 32'h0);
  acknowledged = cycle - accepted_cycle;
  repeat (4) @(posedge core_clk);
  if (s_axis_tready) fail($sformatf("cut case %s: s_axis_tready high after CONTROL = 0 was acknowledged", title));
  expect_tready_low = 1;
  start_input(first_beat + cut_beats, cut_beat_fill);
  repeat (CUT_TAIL_WAIT) @(posedge core_clk);
  if (input_index != first_beat + cut_beats)
    fail($sformatf("cut case %s: %0d beats taken while ENABLE = 0", title, input_index - first_beat - cut_beats));

  // ENABLE with DISCARD
  expect_tready_low = 0;
  register_write(ADDR_CONTROL, 32'h3);
  if (held) begin
    repeat (64) @(posedge core_clk);
    sink_mode = sink_before;
  end
  idle = 0;
  last_beats = board_beats;
  while ((!outputs_done() || input_index < cut_beat_fill) && idle < CUT_IDLE_LIMIT) begin
    @(posedge core_clk);
    idle++;
    if (board_beats != last_beats) begin
      last_beats = board_beats;
      idle = 0;
    end
  end
  if (input_index < cut_beat_fill)
    fail($sformatf("cut case %s: %0d beats of the upstream not taken", title, cut_beat_fill - input_index));
  if (!outputs_done())
    fail($sformatf("cut case %s: %0d of %0d records still owed after %0d cycles without an output beat (%0d slots of the open one seen)",
                   title, expect_length - board_head, cut_record_fill - first_record, CUT_IDLE_LIMIT, board_taken));
  repeat (32) @(posedge core_clk);

  // counters and status
  register_expect(ADDR_FORMAT_ERROR_COUNT, 32'(cut_errors_expected), 32'hFFFF_FFFF,
                  $sformatf("cut case %s: FORMAT_ERROR_COUNT", title));
  register_expect(ADDR_OVERFLOW_COUNT, 32'h0, 32'hFFFF_FFFF, $sformatf("cut case %s: OVERFLOW_COUNT", title));
  register_expect(ADDR_STATUS, 32'h5, 32'hFFFF_FFFF, $sformatf("cut case %s: STATUS", title));
  register_expect(ADDR_CONTROL, 32'h3, 32'hFFFF_FFFF, $sformatf("cut case %s: CONTROL", title));
  verdict = (error_count == errors_before) ? "" : ", FAILED";
  $display("cut case %s: %0d of %0d beats taken before the cut, CONTROL = 0 acknowledged %0d cycles after the last, %0d records and %0d format errors expected%s",
           title, cut_beats, cut_beat_fill - first_beat, acknowledged, cut_record_fill - first_record,
           cut_errors_expected, verdict);
  if (error_count != errors_before) begin
    // a core reset clears the block, so that the next case is judged on its own
    cut_failed_cases++;
    cut_restart();
  end
endtask

task automatic test_discard_cut();
  string tail;
  string wide;
  int delays [4] = '{1, 12, 30, 60};
  input_gap_percent = 0;
  cut_restart();
  register_expect(ADDR_VERSION, VERSION_VALUE, 32'hFFFF_FFFF, $sformatf("VERSION of the block, bench at LANES = %0d", LANES));
  tail = "21,22,23,24,25,26,27,28,29,20,2,31,32|41,42,43|51,52";

  // inside a field, at several delays of CONTROL = 0
  foreach (delays[i])
    cut_case($sformatf("inside a field, delay %0d", delays[i]), {"11,12,13,14,15,16,00000000001999", tail}, 1, delays[i]);

  // right after a delimiter, inside quotes, at a record end
  cut_case("after a delimiter", {"11,12,13,14,15,16,17,18,19,2000,", tail}, 1, 7);
  cut_case("inside quotes", {"11,12,13,14,15,16,\"1999,2999,399", "9\",22,23,24,25,26,27,28,29,20,31,32|41,42,43|51,52"}, 1, 20);
  cut_case("at a record end", {"11,12,13|", tail}, 1, 5);

  // two beats taken, a field across them and quotes open at the cut
  cut_case("inside quotes after two beats", {"101,102,103,104,105,106,107,1080", "9,\"12\",\"13\",14,15,\"16,17,18,1999",
           "1\",21,22|41,42,43|51,52"}, 2, 45);

  // the output held until after the discard, then stalling at random
  cut_case("inside a field, output held", {"11,12,13,14,15,16,00000000001999", tail}, 1, 3, 1);
  cut_case("at a record end, output held", {"11,12,13|", tail}, 1, 3, 1);
  sink_mode = SINK_RANDOM;
  sink_ready_percent = 40;
  cut_case("inside quotes, output stalling", {"11,12,13,14,15,16,\"1999,2999,399", "9\",22,23|41,42,43|51,52"}, 1, 3);
  sink_mode = SINK_READY;

  // timestamp and skip columns at the cut
  cut_column(6, 2'd2);
  cut_case("inside a timestamp field", {"11,12,13,14,15,16,2024-02-29 12:", "34:56.000001,17|41,42,43|",
           "1,2,3,4,5,6,", CUT_STAMP_TEXT, ",8|51,52"}, 1, 9);
  cut_column(6, 2'd0);
  cut_case("inside a skip field", {"11,12,13,14,15,16,00000000001999", tail}, 1, 9);
  cut_column(6, 2'd1);

  // beyond column 255, right after a delimiter
  wide = "";
  for (int f = 0; f < 272; f++) wide = {wide, "1,"};
  cut_case("beyond column 255", {wide, "2,3|41,42,43|51,52"}, 17, 9);

  $display("cut cases at LANES = %0d: %0d run, %0d failed", LANES, cut_cases, cut_failed_cases);
endtask
