localparam int OUTPUT_IDLE_LIMIT = 20000;
localparam int RESET_PHASE_SPACING = 120;

logic [31:0] control_value = 32'h1;

task automatic power_on();
  core_rst_n = 1'b0;
  reg_rst_n = 1'b0;
  fork
    repeat (RESET_CORE_CYCLES) @(posedge core_clk);
    repeat (RESET_REG_CYCLES) @(posedge reg_clk);
  join
  core_rst_n <= 1'b1;
  reg_rst_n <= 1'b1;
  board_restart_due = 1;
  board_armed = 1;
  expect_tready_low = 1;
  expect_tvalid_low = 1;
  repeat (8) @(posedge core_clk);
endtask

task automatic finish_run();
  repeat (64) @(posedge core_clk);
  $display("%0d beats in, held for %0d cycles by s_axis_tready, %0d beats out, %0d of them with tlast", input_accepted,
           input_held, board_beats, board_tlast_beats);
  if (error_count == 0) $display("BENCH PASS");
  else $display("BENCH FAIL %0d errors", error_count);
  $finish;
endtask

// tables first, then ENABLE, as software does after a reset
task automatic configure();
  run_operations(0, 1);
  for (int i = 0; i < setup_total; i++)
    if (setup_line[i][47:44] == OP_WRITE && setup_line[i][43:32] == ADDR_CONTROL) control_value = setup_line[i][31:0];
  control_value[0] = 1'b1;
  expect_tready_low = 0;
  expect_tvalid_low = 0;
  register_write(ADDR_CONTROL, control_value);
endtask

task automatic wait_outputs();
  longint last_cycle;
  int last_beats;
  last_cycle = cycle;
  last_beats = board_beats;
  while (!outputs_done()) begin
    @(posedge core_clk);
    if (board_beats != last_beats) begin
      last_beats = board_beats;
      last_cycle = cycle;
    end
    if (cycle - last_cycle > OUTPUT_IDLE_LIMIT)
      fatal($sformatf("no output beat for %0d cycles, record %0d of %0d still open (%0d slots seen)",
                      OUTPUT_IDLE_LIMIT, board_head, expect_length, board_taken));
  end
endtask

task automatic run_check();
  repeat (32) @(posedge core_clk);
  run_operations(1, 0);
endtask

task automatic stream_case();
  expect_all_records();
  start_input(0, beat_total);
  wait_outputs();
endtask

task automatic test_throughput(input string figure, input bit goal, input bit with_latency);
  real rate;
  configure();
  sink_mode = SINK_READY;
  input_gap_percent = 0;
  if (with_latency) latency_mode = LATENCY_FIRST_BEAT;
  stream_case();
  rate = output_rate(0, expect_length);
  $display("FIGURE %s %0.3f", figure, rate);
  if (goal && rate < RATE_GOAL) fail($sformatf("%s %0.3f is below %0.1f", figure, rate, RATE_GOAL));
  if (with_latency) begin
    $display("FIGURE latency_cycles %0d", latency_max);
    if (latency_samples == 0) fail("no latency sample on the first output beat");
    if (latency_max > LATENCY_LIMIT) fail($sformatf("latency %0d cycles is over %0d", latency_max, LATENCY_LIMIT));
  end
  run_check();
endtask

// ENABLE cleared and set again in mid-traffic must lose no beat
task automatic test_random();
  configure();
  sink_mode = SINK_RANDOM_STALLS;
  sink_ready_percent = 60;
  input_gap_percent = 30;
  expect_all_records();
  start_input(0, beat_total);
  while (input_index < beat_total / 3) @(posedge core_clk);
  register_write(ADDR_CONTROL, control_value & ~32'h1);
  repeat (16) @(posedge core_clk);
  expect_tready_low = 1;
  repeat (200) @(posedge core_clk);
  expect_tready_low = 0;
  register_write(ADDR_CONTROL, control_value);
  wait_outputs();
  run_check();
endtask

task automatic test_statuses();
  configure();
  sink_mode = SINK_RANDOM;
  sink_ready_percent = 80;
  input_gap_percent = 10;
  stream_case();
  run_check();
endtask

// one record into an idle pipeline, where the groups of a one-beat record leave on consecutive cycles
task automatic send_alone(input int record, input bit one_beat);
  int waited;
  int beats;
  append_records(record, record + 1);
  repeat (16) @(posedge core_clk);
  start_input(record_first_beat[record], record_last_beat[record] + 1);
  if (one_beat) begin
    waited = 0;
    do begin
      @(posedge core_clk);
      waited++;
      if (waited > 2000) fatal($sformatf("record %0d sent alone gives no output", record));
    end while (!(m_axis_tvalid && m_axis_tready));
    beats = 1;
    while (!m_axis_tlast) begin
      @(posedge core_clk);
      if (!(m_axis_tvalid && m_axis_tready)) begin
        fail($sformatf("record %0d: the groups of its one beat do not leave on consecutive cycles", record));
        break;
      end
      beats++;
    end
    if (beats != one_beat_groups(record))
      fail($sformatf("record %0d of one beat leaves in %0d groups, expected %0d", record, beats, one_beat_groups(record)));
  end
  wait_outputs();
endtask

task automatic test_manyfields();
  int replayed;
  int several;
  configure();
  sink_mode = SINK_BURSTS;
  sink_low_cycles = 300;
  sink_high_cycles = 40;
  input_gap_percent = 0;
  stream_case();
  run_check();

  sink_mode = SINK_READY;
  latency_mode = LATENCY_EACH_RECORD;
  replayed = 0;
  several = 0;
  for (int r = 0; r < record_total && replayed < 96; r++)
    if (record_first_beat[r] == record_last_beat[r]) begin
      send_alone(r, 1);
      replayed++;
      several += one_beat_groups(r) > 1;
    end
  $display("%0d one-beat records sent alone, %0d of several groups, largest latency %0d", replayed, several, latency_max);
  if (several == 0) fail("case has no one-beat record of several groups");
  if (latency_max > LATENCY_LIMIT) fail($sformatf("latency %0d cycles is over %0d", latency_max, LATENCY_LIMIT));
endtask

// the case holds a 40-byte field behind 24 field ends of one beat, which waits 5 extract cycles
localparam int DEEP_WAIT = 5;

task automatic test_latency();
  configure();
  sink_mode = SINK_READY;
  input_gap_percent = 0;
  latency_mode = LATENCY_EACH_RECORD;
  latency_account = 1;
  expect_length = 0;
  for (int r = 0; r < record_total; r++) send_alone(r, record_first_beat[r] == record_last_beat[r]);
  $display("FIGURE latency_cycles %0d", latency_max);
  $display("latency account: %0d fields, %0d under the latency condition, %0d of them at %0d cycles ending two beats after the first byte",
           account_samples, covered_samples, covered_two_beats, LATENCY_LIMIT - 1);
  $display("latency outside the condition: %0d fields (%0d with an extract wait, %0d longer than %0d bytes), largest %0d cycles (record %0d column %0d, %0d extract cycles of wait, %0d behind other groups)",
           outside_samples, outside_extract_wait, outside_long, VIEW_BYTES, outside_max, outside_record, outside_column,
           outside_wait, outside_group_wait);
  $display("latency outside the condition: %0d fields at %0d cycles ending two beats later behind one extract cycle",
           outside_worst, LATENCY_LIMIT);
  $display("latency outside the condition: %0d cycles for record %0d column %0d, ending two beats after its first byte behind %0d extract cycles",
           deep_latency, deep_record, deep_column, deep_wait);
  if (covered_samples == 0) fail("no field under the latency condition");
  if (latency_max > LATENCY_LIMIT) fail($sformatf("latency %0d cycles is over %0d", latency_max, LATENCY_LIMIT));
  if (covered_two_beats == 0)
    fail($sformatf("no field under the latency condition ends two beats after its first byte at %0d cycles", LATENCY_LIMIT - 1));
  if (outside_worst < 2)
    fail($sformatf("only %0d fields at %0d cycles ending two beats later behind one extract cycle, expected 2", outside_worst, LATENCY_LIMIT));
  if (deep_wait < DEEP_WAIT)
    fail($sformatf("no field ending two beats after its first byte waits %0d extract cycles", DEEP_WAIT));
  run_check();
endtask

task automatic test_registers();
  logic [31:0] low_word;
  logic [31:0] high_word;
  logic [31:0] mask_words [4];
  logic [11:0] unmapped [7];
  logic [11:0] descriptor_address;
  logic [11:0] mask_address;

  // values after reset
  register_expect(ADDR_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL after reset");
  register_expect(ADDR_STATUS, 32'h4, 32'hFFFF_FFFF, "STATUS after reset");
  register_expect(ADDR_CHARACTERS, CHARACTERS_RESET, 32'hFFFF_FFFF, "CHARACTERS after reset");
  register_expect(ADDR_VERSION, VERSION_VALUE, 32'hFFFF_FFFF, "VERSION");
  register_expect(ADDR_OVERFLOW_COUNT, 32'h0, 32'hFFFF_FFFF, "OVERFLOW_COUNT after reset");
  register_expect(ADDR_FORMAT_ERROR_COUNT, 32'h0, 32'hFFFF_FFFF, "FORMAT_ERROR_COUNT after reset");

  // unmapped and read-only words
  unmapped = '{12'h006, 12'h0FF, 12'h100, 12'h1FF, 12'h800, 12'hABC, 12'hFFF};
  foreach (unmapped[i]) begin
    register_write(unmapped[i], 32'hFFFF_FFFF);
    register_expect(unmapped[i], 32'h0, 32'hFFFF_FFFF, "unmapped address");
  end
  register_write(ADDR_VERSION, 32'h0);
  register_expect(ADDR_VERSION, VERSION_VALUE, 32'hFFFF_FFFF, "VERSION after a write");
  register_write(ADDR_STATUS, 32'hFFFF_FFFF);
  register_expect(ADDR_STATUS, 32'h4, 32'hFFFF_FFFF, "STATUS after a write");
  register_write(ADDR_CONTROL, 32'hFFFF_FFFE);
  register_expect(ADDR_CONTROL, 32'h2, 32'hFFFF_FFFF, "CONTROL with DISCARD alone");
  register_write(ADDR_CONTROL, 32'h0);
  register_write(ADDR_CHARACTERS, 32'hA5A5_273B);
  register_expect(ADDR_CHARACTERS, 32'h0000_273B, 32'hFFFF_FFFF, "CHARACTERS write");
  register_write(ADDR_CHARACTERS, CHARACTERS_RESET);

  // traffic and the case's own read-back
  configure();
  sink_mode = SINK_RANDOM;
  sink_ready_percent = 70;
  input_gap_percent = 20;
  stream_case();
  run_check();
  register_expect(ADDR_STATUS, 32'h5, 32'hFFFF_FFFF, "STATUS after traffic");

  // counters clear on any write
  register_write(ADDR_OVERFLOW_COUNT, 32'h1234_5678);
  register_expect(ADDR_OVERFLOW_COUNT, 32'h0, 32'hFFFF_FFFF, "OVERFLOW_COUNT after a write");
  register_write(ADDR_FORMAT_ERROR_COUNT, 32'hFFFF_FFFF);
  register_expect(ADDR_FORMAT_ERROR_COUNT, 32'h0, 32'hFFFF_FFFF, "FORMAT_ERROR_COUNT after a write");

  // descriptor commits on its upper word
  descriptor_address = ADDR_DESCRIPTOR + 12'd500;
  register_read(descriptor_address, low_word);
  register_read(descriptor_address + 12'd1, high_word);
  register_write(descriptor_address, 32'h3C5A_2A08);
  register_expect(descriptor_address, low_word, 32'hFFFF_FFFF, "descriptor low word before its commit");
  register_write(descriptor_address + 12'd1, 32'h0000_3132);
  register_expect(descriptor_address, 32'h3C5A_2A08, 32'hFFFF_FFFF, "descriptor low word after its commit");
  register_expect(descriptor_address + 12'd1, 32'h0000_3132, 32'hFFFF_FFFF, "descriptor high word");

  // format mask commits on its last word
  mask_address = ADDR_MASK + 12'd1000;
  for (int w = 0; w < 4; w++) register_read(mask_address + 12'(w), mask_words[w]);
  for (int w = 0; w < 3; w++) register_write(mask_address + 12'(w), 32'h1111_1111 * (w + 1));
  for (int w = 0; w < 3; w++)
    register_expect(mask_address + 12'(w), mask_words[w], 32'hFFFF_FFFF, "mask word before its commit");
  register_write(mask_address + 12'd3, 32'h0A00_0444);
  for (int w = 0; w < 3; w++)
    register_expect(mask_address + 12'(w), 32'h1111_1111 * (w + 1), 32'hFFFF_FFFF, "mask word after its commit");
  register_expect(mask_address + 12'd3, 32'h0A00_0444, 32'hFFFF_FFFF, "mask last word");

  test_counter_carry();
endtask

// OVERFLOW_COUNT carried past bit 17: 8,300 beats of 16 overflow fields give 132,800 events,
// two per cycle at most, which no case file holds
localparam int CARRY_RECORDS = 8300;

task automatic test_counter_carry();
  logic [31:0] count;
  int first;
  int expected;
  longint waited;

  first = beat_total + 1;
  if (first + CARRY_RECORDS > MAX_BEATS) fatal("no room for the carry run beats");
  for (int b = first; b < first + CARRY_RECORDS; b++) begin
    beat_line[b] = '0;
    beat_line[b][262] = 1'b1;
    beat_line[b][261:256] = 6'(2 * CARRY_FIELDS - 1);
    for (int f = 0; f < CARRY_FIELDS; f++) begin
      beat_line[b][16*f +: 8] = "1";
      if (f < CARRY_FIELDS - 1) beat_line[b][16*f + 8 +: 8] = characters_value[7:0];
    end
  end
  for (int c = 0; c < CARRY_FIELDS; c++) begin
    register_write(ADDR_DESCRIPTOR + 12'(2 * c), 32'h0000_0001);
    register_write(ADDR_DESCRIPTOR + 12'(2 * c + 1), 32'h0);
  end
  register_write(ADDR_OVERFLOW_COUNT, 32'h0);
  register_expect(ADDR_OVERFLOW_COUNT, 32'h0, 32'hFFFF_FFFF, "OVERFLOW_COUNT before the carry run");

  carry_phase = 1;
  sink_mode = SINK_READY;
  input_gap_percent = 0;
  start_input(first, first + CARRY_RECORDS);
  expected = CARRY_RECORDS * CARRY_FIELDS;
  waited = 0;
  while (carry_overflows < expected && waited < 4 * longint'(expected)) begin
    @(posedge core_clk);
    waited++;
  end
  repeat (32) @(posedge core_clk);
  carry_phase = 0;
  register_read(ADDR_OVERFLOW_COUNT, count);
  $display("carry run: %0d beats out, %0d overflow slots, OVERFLOW_COUNT reads %0d", carry_beats, carry_overflows, count);
  if (carry_overflows != expected) fail($sformatf("carry run gave %0d overflow slots, expected %0d", carry_overflows, expected));
  if (count != 32'(expected)) fail($sformatf("OVERFLOW_COUNT reads %h after %0d overflow slots, expected %h", count, expected, expected));
endtask

// core reset, or both resets, in mid-traffic, then reload, enable and resume
task automatic reset_in_traffic(input bit discard, input bit held_enable, input bit both, input int target);
  logic [31:0] data;
  int first_record;
  int beat;
  int waited;

  waited = 0;
  while ((input_index < target || beat_last(input_index - 1) || board_open_beats == 0) && waited < 4000) begin
    @(posedge core_clk);
    waited++;
  end
  $display("reset at cycle %0d: input at beat %0d, output in record %0d after %0d beats", cycle, input_index,
           expect_order[board_head], board_open_beats);
  if (!discard) input_withdraw = 1;

  fork
    begin
      if (both) repeat (3) @(posedge reg_clk);
      register_abort = both;
      fork
        pulse_resets(1, both);
        begin
          repeat (RESET_ACT_EDGES + 2) @(posedge core_clk);
          expect_tready_low = 1;
          expect_tvalid_low = 1;
        end
      join
      register_abort = 0;
    end
    begin
      if (both) begin
        register_read(ADDR_VERSION, data);
        if (!register_aborted) fail("register access was not in flight at the reset");
      end
    end
    begin
      if (held_enable) begin
        repeat (8) @(posedge core_clk);
        register_write(ADDR_CONTROL, 32'h3);
      end
    end
  join

  // first access after the reset, where a write held across it sets DISCARD but not ENABLE
  if (held_enable) register_expect(ADDR_CONTROL, 32'h2, 32'hFFFF_FFFF, "CONTROL after a write held across the core reset");
  else register_expect(ADDR_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL in the first cycle after the reset");
  if (held_enable) repeat (64) @(posedge core_clk);
  run_operations(0, 1);

  // where the upstream resumes and which records the output owes
  beat = input_index;
  if (beat >= beat_total) begin
    first_record = record_total;
  end else if (discard) begin
    while (beat < beat_total && !beat_last(beat)) beat++;
    first_record = beat_record[beat] + 1;
  end else begin
    first_record = (record_first_beat[beat_record[beat]] == beat) ? beat_record[beat] : beat_record[beat] + 1;
    input_index = (first_record < record_total) ? record_first_beat[first_record] : beat_total;
  end
  board_restart_head = expect_length;
  append_records(first_record, record_total);
  if (discard) $display("resume at beat %0d with DISCARD set, output from record %0d", input_index, first_record);
  else $display("resume at beat %0d, a record start, output from record %0d", input_index, first_record);

  expect_tready_low = 0;
  expect_tvalid_low = 0;
  input_withdraw = 0;
  register_write(ADDR_CONTROL, {30'b0, discard, 1'b1});
endtask

task automatic test_reset_core();
  configure();
  sink_mode = SINK_READY;
  input_gap_percent = 0;
  expect_all_records();
  start_input(0, beat_total);
  reset_in_traffic(1, 0, 0, beat_total / 4);
  reset_in_traffic(0, 1, 0, input_index + (beat_total - input_index) / 2);
  wait_outputs();
  if (board_restart_due) fail("no output beat after the last core reset");
endtask

task automatic test_reset_both();
  configure();
  sink_mode = SINK_READY;
  input_gap_percent = 0;
  expect_all_records();
  start_input(0, beat_total);
  reset_in_traffic(1, 0, 1, beat_total / 4);
  reset_in_traffic(0, 0, 1, input_index + (beat_total - input_index) / 2);
  wait_outputs();
  if (board_restart_due) fail("no output beat after the last core reset");
  // both resets over every cycle of a write and a read, and of a held CONTROL write
  reset_sweep(SWEEP_BOTH, 1, 1, ADDR_CHARACTERS);
  reset_sweep(SWEEP_BOTH, 1, 0, ADDR_CHARACTERS);
  reset_sweep(SWEEP_BOTH, 0, 1, ADDR_CHARACTERS);
  reset_sweep(SWEEP_BOTH, 0, 0, ADDR_CHARACTERS);
  reset_sweep(SWEEP_BOTH, 1, 0, ADDR_CONTROL);
  $display("reset sweeps: %0d offsets, %0d acknowledges rising at edge 1 or 2 after the fall", sweep_total_offsets, sweep_total_acks);
  // CONTROL writes raised around the rise
  enable_sweep(SWEEP_BOTH, 0);
  enable_sweep(SWEEP_BOTH, 1);
  enable_directed(SWEEP_BOTH);
endtask

task automatic test_reset_reg();
  logic [31:0] data;
  configure();
  sink_mode = SINK_RANDOM_STALLS;
  sink_ready_percent = 70;
  input_gap_percent = 20;
  expect_all_records();
  start_input(0, beat_total);
  for (int k = 0; k < 10; k++) begin
    repeat (RESET_PHASE_SPACING) @(posedge core_clk);
    if (outputs_done()) fail($sformatf("traffic ended before register-port reset %0d", k));
    fork
      begin
        if (k % 2 == 0) register_read(ADDR_VERSION, data);
        else register_write(ADDR_CHARACTERS, characters_value);
      end
      begin
        repeat (k + 1) @(posedge reg_clk);
        register_abort = 1;
        pulse_resets(0, 1);
        register_abort = 0;
      end
    join
    register_expect(ADDR_VERSION, VERSION_VALUE, 32'hFFFF_FFFF, "first access after a register-port reset");
    register_expect(ADDR_CHARACTERS, characters_value, 32'hFFFF_FFFF, "CHARACTERS after a register-port reset");
  end
  wait_outputs();
  run_check();
  // reg_rst_n over every cycle of a write and a read
  reset_sweep(SWEEP_REG, 1, 1, ADDR_CHARACTERS);
  reset_sweep(SWEEP_REG, 1, 0, ADDR_CHARACTERS);
  reset_sweep(SWEEP_REG, 0, 1, ADDR_CHARACTERS);
  reset_sweep(SWEEP_REG, 0, 0, ADDR_CHARACTERS);
  $display("reset sweeps: %0d offsets, %0d acknowledges rising at edge 1 or 2 after the fall", sweep_total_offsets, sweep_total_acks);
  // CONTROL writes raised around the rise
  enable_sweep(SWEEP_REG, 1);
  enable_sweep(SWEEP_REG, 0);
endtask

// core_rst_n over every cycle of a write and a read
task automatic test_reset_cross();
  reset_sweep(SWEEP_CORE, 1, 0, ADDR_CHARACTERS);
  reset_sweep(SWEEP_CORE, 1, 0, ADDR_CONTROL);
  reset_sweep(SWEEP_CORE, 0, 0, ADDR_CHARACTERS);
  $display("reset sweeps: %0d offsets, %0d acknowledges rising at edge 1 or 2 after the fall", sweep_total_offsets, sweep_total_acks);
  // CONTROL writes raised around the rise
  enable_sweep(SWEEP_CORE, 0);
  enable_directed(SWEEP_CORE);
endtask

// both resets with the host holding a CONTROL write across them, also the last
// sweep of reset_both; ENABLE stays clear after the resets
task automatic test_reset_held_enable();
  reset_sweep(SWEEP_BOTH, 1, 0, ADDR_CONTROL);
  $display("reset sweeps: %0d offsets, %0d acknowledges rising at edge 1 or 2 after the fall", sweep_total_offsets, sweep_total_acks);
endtask
