// records of empty fields, each sent alone into an idle block with m_axis_tready high
localparam int WORST_RECORDS_MAX = 5;
localparam int WORST_COLUMNS = 256;

int worst_beat_fields = 32;
int worst_record_total = 0;
int worst_record_beats [WORST_RECORDS_MAX];
bit worst_record_mixed [WORST_RECORDS_MAX];
int worst_record_column [WORST_RECORDS_MAX];

bit worst_watch = 0;
int worst_record = 0;
int worst_slots = 0;
longint worst_first_cycle = 0;
longint worst_last_cycle = 0;
int worst_first_latency = 0;
int worst_latency = 0;
int worst_column = 0;

// every slot of the record under test, timed from the beat that holds its field's first byte
always @(posedge core_clk) begin : worst_monitor
  int field;
  int latency;
  if (worst_watch && m_axis_tvalid && m_axis_tready) begin
    if (worst_slots == 0) worst_first_cycle = cycle;
    worst_last_cycle = cycle;
    for (int k = 0; k < 3; k++)
      if (m_axis_slot_valid[k]) begin
        field = record_field_base[worst_record] + int'(m_axis_column[8*k +: 8]);
        latency = int'(cycle - input_cycle[field_first_beat[field]]);
        if (worst_slots == 0) worst_first_latency = latency;
        if (latency > worst_latency) begin
          worst_latency = latency;
          worst_column = int'(m_axis_column[8*k +: 8]);
        end
        worst_slots++;
      end
  end
end

function automatic logic [127:0] date_mask();
  string pattern;
  logic [127:0] mask;
  pattern = "YYYY-MM-DD";
  mask = '0;
  for (int i = 0; i < pattern.len(); i++)
    case (pattern[i])
      "Y": mask[3*i +: 3] = 3'd1;
      "M": mask[3*i +: 3] = 3'd2;
      "D": mask[3*i +: 3] = 3'd3;
      default: mask[3*i +: 3] = 3'd0;
    endcase
  mask[125:120] = 6'(pattern.len());
  return mask;
endfunction

function automatic void worst_setup_write(logic [11:0] address, logic [31:0] data);
  setup_line[setup_total] = {OP_WRITE, address, data};
  setup_total++;
endfunction

function automatic void worst_add_record(int beats, bit mixed);
  worst_record_beats[worst_record_total] = beats;
  worst_record_mixed[worst_record_total] = mixed;
  worst_record_total++;
endfunction

// beats of commas, full except the tlast beat, and one null slot for every field
task automatic worst_tables();
  int beat;
  int line;
  int fields;
  int count;
  logic [255:0] data;
  logic [127:0] mask;

  beat = 0;
  line = 0;
  for (int r = 0; r < worst_record_total; r++) begin
    fields = 0;
    for (int b = 0; b < worst_record_beats[r]; b++) begin
      count = (b == worst_record_beats[r] - 1) ? worst_beat_fields - 1 : 32;
      data = '0;
      for (int i = 0; i < count; i++) data[8*i +: 8] = characters_value[7:0];
      beat_line[beat] = {1'b0, b == worst_record_beats[r] - 1, 6'(count), data};
      beat++;
      fields += count;
    end
    fields++;
    for (int c = 0; c < fields; c++) begin
      slot_line[line] = {KIND_SLOT, 32'(r), 8'(c), 4'h1, 128'h0};
      line++;
    end
    slot_line[line] = {KIND_RECORD_END, 32'(r), 140'h0};
    line++;
  end
  beat_line[beat] = '0;
  slot_line[line] = {KIND_END, 172'h0};

  // every column a date column with an empty null token, then ENABLE
  mask = date_mask();
  setup_total = 0;
  for (int c = 0; c < WORST_COLUMNS; c++) begin
    worst_setup_write(ADDR_DESCRIPTOR + 12'(2 * c), 32'h0000_0002);
    worst_setup_write(ADDR_DESCRIPTOR + 12'(2 * c + 1), 32'h0);
    for (int w = 0; w < 4; w++) worst_setup_write(ADDR_MASK + 12'(4 * c + w), mask[32*w +: 32]);
    column_type[c] = 2'd2;
  end
  worst_setup_write(ADDR_CONTROL, 32'h1);
  setup_line[setup_total] = {OP_END, 44'h0};
  check_line[0] = {OP_END, 44'h0};
  check_total = 0;

  derive_records();
  derive_slots();
  if (record_total != worst_record_total) fatal($sformatf("%0d records built, expected %0d", record_total, worst_record_total));
endtask

// even columns below 32 decimal, odd ones timestamp
task automatic worst_mixed_columns();
  for (int c = 0; c < 32; c += 2) begin
    register_write(ADDR_DESCRIPTOR + 12'(2 * c), 32'h0000_0001 | (32'd38 << 2));
    register_write(ADDR_DESCRIPTOR + 12'(2 * c + 1), 32'h0);
    column_type[c] = 2'd1;
  end
endtask

task automatic worst_send(int record, output int latency);
  logic [31:0] status;
  string name;
  string kind;
  string plural;

  register_read(ADDR_STATUS, status);
  if (!status[2]) fail($sformatf("record %0d: STATUS reads %h before it, the block is not idle", record, status));

  worst_record = record;
  worst_slots = 0;
  worst_latency = -1;
  worst_watch = 1;
  send_alone(record, record_first_beat[record] == record_last_beat[record]);
  repeat (4) @(posedge core_clk);
  worst_watch = 0;
  if (worst_slots != record_fields[record])
    fail($sformatf("record %0d: %0d slots timed, expected %0d", record, worst_slots, record_fields[record]));

  plural = (worst_record_beats[record] == 1) ? "" : "s";
  if (worst_record_mixed[record]) begin
    name = "mixed";
    kind = "decimal and timestamp";
  end else begin
    name = $sformatf("%0d_beat%s", worst_record_beats[record], plural);
    kind = "timestamp";
  end
  $display("record %0d: %0d beat%s, %0d %s fields, first slot at %0d cycles, last slot %0d cycles after the first beat, largest latency %0d cycles (column %0d)",
           record, worst_record_beats[record], plural, record_fields[record], kind,
           worst_first_latency, int'(worst_last_cycle - input_cycle[record_first_beat[record]]), worst_latency, worst_column);
  if (record == 0) $display("FIGURE latency_empty_fifos_first_slot %0d", worst_first_latency);
  $display("FIGURE latency_empty_fifos_%s %0d", name, worst_latency);
  worst_record_column[record] = worst_column;
  latency = worst_latency;
endtask

// unlike the latency run, this times fields outside the latency condition too,
// and +beat_fields=N (2 to 32) sends only the one-beat records with N fields
// each, because a beat without tlast is always full
task automatic test_latency_worst();
  int latency;
  int worst;
  int worst_at;

  void'($value$plusargs("beat_fields=%d", worst_beat_fields));
  if (worst_beat_fields < 2 || worst_beat_fields > 32) fatal($sformatf("beat_fields %0d is not 2 to 32", worst_beat_fields));
  worst_add_record(1, 0);
  if (worst_beat_fields == 32) begin
    worst_add_record(2, 0);
    worst_add_record(4, 0);
    worst_add_record(8, 0);
  end
  worst_add_record(1, 1);
  worst_tables();
  watchdog_cycles = 400000;

  configure();
  sink_mode = SINK_READY;
  input_gap_percent = 0;
  latency_mode = LATENCY_EACH_RECORD;
  latency_account = 1;
  expect_length = 0;

  worst = -1;
  worst_at = 0;
  for (int r = 0; r < record_total; r++) begin
    if (worst_record_mixed[r]) worst_mixed_columns();
    worst_send(r, latency);
    if (latency > worst) begin
      worst = latency;
      worst_at = r;
    end
  end
  $display("latency account: %0d slots checked against the specification's account", account_samples);
  $display("FIGURE latency_empty_fifos_cycles %0d", worst);
  if (worst > LATENCY_LIMIT)
    fail($sformatf("latency %0d cycles with the FIFOs empty is over %0d (record %0d, column %0d)",
                   worst, LATENCY_LIMIT, worst_at, worst_record_column[worst_at]));
endtask
