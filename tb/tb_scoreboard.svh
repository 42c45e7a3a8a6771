localparam int MAX_ORDER = 2 * MAX_RECORDS;

// records in the order the output must carry them, by case record number
int expect_order [MAX_ORDER];
int expect_length = 0;

int board_head = 0;
int board_taken = 0;
int board_record_number = 0;
int board_open_beats = 0;
int board_beats = 0;
int board_tlast_beats = 0;
bit board_restart_due = 0;
int board_restart_head = 0;
longint board_record_beat_cycle = 0;
longint record_end_cycle [MAX_RECORDS];

localparam int LATENCY_OFF = 0;
localparam int LATENCY_FIRST_BEAT = 1;
localparam int LATENCY_EACH_RECORD = 2;
int latency_mode = LATENCY_OFF;
int latency_max = -1;
int latency_samples = 0;

bit output_stalled = 0;
logic [427:0] output_payload = '0;

function automatic logic [427:0] payload_now();
  return {m_axis_tlast, m_axis_restart, m_axis_slot_valid, m_axis_slot_record,
          m_axis_value, m_axis_column, m_axis_status};
endfunction

function automatic void expect_all_records();
  for (int r = 0; r < record_total; r++) expect_order[r] = r;
  expect_length = record_total;
endfunction

function automatic void append_records(int first, int stop);
  for (int r = first; r < stop; r++) begin
    if (expect_length >= MAX_ORDER) fatal("expected record list overflow");
    expect_order[expect_length] = r;
    expect_length++;
  end
endfunction

function automatic bit outputs_done();
  return board_head >= expect_length;
endfunction

function automatic string slot_text(int k);
  return $sformatf("column %0d status %h value %h", m_axis_column[8*k +: 8], m_axis_status[4*k +: 4],
                   m_axis_value[128*k +: 128]);
endfunction

function automatic void take_slot(int record, int k);
  int line;
  if (board_taken >= record_slot_count[record]) begin
    fail($sformatf("record %0d: unexpected slot %0d (%s), all %0d slots already seen",
                   record, k, slot_text(k), record_slot_count[record]));
    return;
  end
  line = record_slot_base[record] + board_taken;
  if (m_axis_column[8*k +: 8] != slot_column(line) || m_axis_status[4*k +: 4] != slot_status(line)
      || m_axis_value[128*k +: 128] != slot_value(line))
    fail($sformatf("record %0d slot %0d: got %s, expected column %0d status %h value %h",
                   record, k, slot_text(k), slot_column(line), slot_status(line), slot_value(line)));
  board_taken++;
endfunction

function automatic void sort_by_column(inout int list [3], input int count);
  int swap;
  for (int i = 0; i < count; i++)
    for (int j = i + 1; j < count; j++)
      if (m_axis_column[8*list[j] +: 8] < m_axis_column[8*list[i] +: 8]) begin
        swap = list[i];
        list[i] = list[j];
        list[j] = swap;
      end
endfunction

// latency of a field sent alone, as the specification's account gives it: beat j of a record is extracted
// max(accepted + 4, previous extract + its cycles), a beat of n field ends takes max(1, ceil(n / 4)) extract
// cycles, the record of the r-th end of a beat is formed r / 4 cycles after the beat's first extract cycle,
// and a group leaves 16 cycles after its records are formed, or one cycle after the group ahead of it
bit latency_account = 0;
int account_samples = 0;
int covered_samples = 0;
int covered_two_beats = 0;
int outside_samples = 0;
int outside_extract_wait = 0;
int outside_long = 0;
int outside_max = -1;
int outside_record = 0;
int outside_column = 0;
int outside_wait = 0;
int outside_group_wait = 0;
int outside_worst = 0;
int deep_latency = -1;
int deep_record = 0;
int deep_column = 0;
int deep_wait = 0;

function automatic longint formed_cycle(int record, int field);
  longint extract;
  int cycles;
  extract = input_cycle[record_first_beat[record]] + 4;
  for (int b = record_first_beat[record]; b < field_end_beat[field]; b++) begin
    cycles = (beat_ends[b] > 4) ? (beat_ends[b] + 3) / 4 : 1;
    extract = extract + cycles;
    if (input_cycle[b + 1] + 4 > extract) extract = input_cycle[b + 1] + 4;
  end
  return extract + field_end_rank[field] / 4;
endfunction

// a field counts in the figure only when it fits the view, its end is extracted as soon as its beat arrives
// and its group waits for no other group, so every other field is checked here and reported apart
localparam int VIEW_BYTES = 40;

function automatic void check_account(int record, int column, int latency, longint previous);
  int field;
  int spread;
  int wait_cycles;
  int group_wait;
  int expected;
  longint formed;
  field = record_field_base[record] + column;
  formed = formed_cycle(record, field);
  spread = int'(input_cycle[field_end_beat[field]] - input_cycle[field_first_beat[field]]);
  wait_cycles = int'(formed - input_cycle[field_end_beat[field]] - 4);
  group_wait = (previous + 1 > formed + 16) ? int'(previous + 1 - formed - 16) : 0;
  expected = int'(formed + 16 + group_wait - input_cycle[field_first_beat[field]]);
  account_samples++;
  if (latency != expected)
    fail($sformatf("record %0d column %0d: latency %0d cycles, the account gives %0d (ends %0d beats after its first byte, %0d extract cycles of wait, %0d behind other groups)",
                   record, column, latency, expected, spread, wait_cycles, group_wait));

  if (wait_cycles == 0 && group_wait == 0 && field_bytes[field] <= VIEW_BYTES) begin
    covered_samples++;
    if (latency > latency_max) latency_max = latency;
    if (spread == 2 && latency == LATENCY_LIMIT - 1) covered_two_beats++;
    return;
  end

  outside_samples++;
  if (wait_cycles > 0) outside_extract_wait++;
  if (field_bytes[field] > VIEW_BYTES) outside_long++;
  if (latency > outside_max) begin
    outside_max = latency;
    outside_record = record;
    outside_column = column;
    outside_wait = wait_cycles;
    outside_group_wait = group_wait;
  end
  if (spread == 2 && wait_cycles == 1 && group_wait == 0 && latency == LATENCY_LIMIT) outside_worst++;
  if (spread == 2 && wait_cycles > deep_wait) begin
    deep_latency = latency;
    deep_record = record;
    deep_column = column;
    deep_wait = wait_cycles;
  end
endfunction

function automatic void sample_latency(int record, int k, longint previous);
  int beat;
  int latency;
  beat = field_first_beat[record_field_base[record] + int'(m_axis_column[8*k +: 8])];
  latency = int'(cycle - input_cycle[beat]);
  latency_samples++;
  if (latency_account) check_account(record, int'(m_axis_column[8*k +: 8]), latency, previous);
  else if (latency > latency_max) latency_max = latency;
endfunction

function automatic void judge_beat();
  int current;
  int current_list [3];
  int next_list [3];
  int current_count;
  int next_count;
  bit parity;
  bit group_alone;
  longint previous;
  int last_line;

  board_beats++;
  if (board_restart_due) begin
    if (!m_axis_restart) fail("first output beat after a core reset has m_axis_restart low");
    board_restart_due = 0;
    board_head = board_restart_head;
    board_taken = 0;
    board_record_number = 0;
    board_open_beats = 0;
  end else if (m_axis_restart) begin
    fail("m_axis_restart high on a later beat");
  end

  for (int k = 0; k < 3; k++)
    if (!m_axis_slot_valid[k] && (m_axis_slot_record[k] || m_axis_column[8*k +: 8] != 0
                                  || m_axis_status[4*k +: 4] != 0 || m_axis_value[128*k +: 128] != 0))
      fail($sformatf("invalid slot %0d is not zero (%s record %b)", k, slot_text(k), m_axis_slot_record[k]));
  if (m_axis_slot_valid[1] && !m_axis_slot_valid[0]) fail("slot 1 valid while slot 0 is not");

  if (board_head >= expect_length) begin
    fail("output beat after the last expected record");
    return;
  end
  current = expect_order[board_head];
  parity = board_record_number[0];

  current_count = 0;
  next_count = 0;
  for (int k = 0; k < 3; k++)
    if (m_axis_slot_valid[k]) begin
      if (m_axis_slot_record[k] == parity) begin
        current_list[current_count] = k;
        current_count++;
      end else begin
        next_list[next_count] = k;
        next_count++;
      end
    end
  if (next_count > 0 && !m_axis_tlast)
    fail($sformatf("record %0d: slot of the next record on a beat without tlast", current));
  if (m_axis_slot_valid[0] && m_axis_slot_valid[1]) begin
    if (m_axis_slot_record[0] != m_axis_slot_record[1]) begin
      if (m_axis_slot_record[0] != parity) fail("slot 0 holds a later record than slot 1");
    end else if (m_axis_column[7:0] >= m_axis_column[15:8]) begin
      fail($sformatf("decimal slots out of field order (columns %0d, %0d)", m_axis_column[7:0], m_axis_column[15:8]));
    end
  end

  // only a beat that did not follow the record's previous beat at once holds groups that waited for no other group,
  // and the latency run takes every beat because it checks each one against the account
  sort_by_column(current_list, current_count);
  group_alone = board_open_beats == 0 || cycle - board_record_beat_cycle > 1;
  previous = (board_open_beats == 0) ? -1 : board_record_beat_cycle;
  for (int i = 0; i < current_count; i++) begin
    if ((latency_mode == LATENCY_EACH_RECORD && (group_alone || latency_account))
        || (latency_mode == LATENCY_FIRST_BEAT && board_beats == 1))
      sample_latency(current, current_list[i], previous);
    take_slot(current, current_list[i]);
  end
  board_record_beat_cycle = cycle;

  if (!m_axis_tlast) begin
    board_open_beats++;
    return;
  end

  if (board_taken != record_slot_count[current])
    fail($sformatf("record %0d ended with %0d of its %0d slots", current, board_taken, record_slot_count[current]));
  record_end_cycle[current] = cycle;
  board_tlast_beats++;
  board_head++;
  board_record_number++;
  board_taken = 0;
  board_open_beats = 0;
  if (next_count == 0) return;

  if (board_head >= expect_length) begin
    fail("slot of a record after the last expected record");
    return;
  end
  current = expect_order[board_head];
  sort_by_column(next_list, next_count);
  for (int i = 0; i < next_count; i++) take_slot(current, next_list[i]);
  board_open_beats = 1;
  last_line = record_slot_base[current] + record_slot_count[current] - 1;
  if (board_taken == record_slot_count[current] && record_slot_count[current] > 0
      && int'(slot_column(last_line)) == record_fields[current] - 1)
    fail($sformatf("one output beat holds the ends of records %0d and %0d", expect_order[board_head - 1], current));
endfunction

// counter carry run: one-beat records of 16 one-digit fields at precision 0, which leave as 8 beats of two overflow slots
localparam int CARRY_FIELDS = 16;
bit carry_phase = 0;
int carry_beats = 0;
int carry_overflows = 0;

function automatic void carry_beat();
  int column;
  column = 2 * (carry_beats % (CARRY_FIELDS / 2));
  if (m_axis_slot_valid != 3'b011 || m_axis_status != 12'h022 || m_axis_value != '0
      || m_axis_column != {8'd0, 8'(column + 1), 8'(column)} || m_axis_tlast != (column == CARRY_FIELDS - 2))
    fail($sformatf("carry run beat %0d: slots %b, columns %h, statuses %h, tlast %b, expected overflow at columns %0d and %0d",
                   carry_beats, m_axis_slot_valid, m_axis_column, m_axis_status, m_axis_tlast, column, column + 1));
  carry_overflows += (m_axis_status[1] & m_axis_slot_valid[0]) + (m_axis_status[5] & m_axis_slot_valid[1]);
  carry_beats++;
endfunction

always @(posedge core_clk) begin : output_monitor
  if (board_armed && core_settled) begin
    if (output_stalled && (!m_axis_tvalid || payload_now() != output_payload))
      fail("output beat changed or withdrawn while m_axis_tready was low");
  end
  output_stalled = m_axis_tvalid && !m_axis_tready;
  output_payload = payload_now();
  if (board_armed && m_axis_tvalid && m_axis_tready) begin
    if (carry_phase) carry_beat();
    else judge_beat();
  end
end

// output rate over the records after the first quarter, timed by their tlast beats
function automatic real output_rate(int first_position, int stop_position);
  int start;
  longint bytes;
  longint cycles;
  start = first_position + (stop_position - first_position) / 4 - 1;
  if (stop_position - first_position < 8) begin
    fail("too few records to measure a rate");
    return 0.0;
  end
  bytes = 0;
  for (int p = start + 1; p < stop_position; p++) bytes += record_bytes[expect_order[p]];
  cycles = record_end_cycle[expect_order[stop_position - 1]] - record_end_cycle[expect_order[start]];
  $display("rate window: records %0d to %0d, %0d bytes in %0d cycles", start + 1, stop_position - 1, bytes, cycles);
  if (cycles <= 0) begin
    fail("rate window has no cycles");
    return 0.0;
  end
  return real'(bytes) / real'(cycles);
endfunction
