localparam int MAX_BEATS = 65536;
localparam int MAX_RECORDS = 65536;
localparam int MAX_SLOT_LINES = 262144;
localparam int MAX_FIELDS = 524288;
localparam int MAX_OPS = 16384;

localparam logic [3:0] OP_WRITE = 4'h1;
localparam logic [3:0] OP_READ = 4'h2;
localparam logic [3:0] OP_END = 4'hF;
localparam logic [3:0] KIND_SLOT = 4'h1;
localparam logic [3:0] KIND_RECORD_END = 4'h2;
localparam logic [3:0] KIND_END = 4'hF;

logic [263:0] beat_line [MAX_BEATS];
logic [175:0] slot_line [MAX_SLOT_LINES];
logic [47:0] setup_line [MAX_OPS];
logic [47:0] check_line [MAX_OPS];

string case_name = "";
int beat_total = 0;
int record_total = 0;
int slot_total = 0;
int setup_total = 0;
int check_total = 0;
logic [31:0] characters_value = 32'h0000_222C;

int beat_record [MAX_BEATS];
int record_first_beat [MAX_RECORDS];
int record_last_beat [MAX_RECORDS];
int record_bytes [MAX_RECORDS];
int record_fields [MAX_RECORDS];
int record_field_base [MAX_RECORDS];
int record_slot_base [MAX_RECORDS];
int record_slot_count [MAX_RECORDS];
int field_first_beat [MAX_FIELDS];
int field_end_beat [MAX_FIELDS];
int field_end_rank [MAX_FIELDS];
int field_bytes [MAX_FIELDS];
int beat_ends [MAX_BEATS];
logic [1:0] column_type [256];

function automatic logic [3:0] slot_kind(int line);
  return slot_line[line][175:172];
endfunction

function automatic int slot_record_index(int line);
  return int'(slot_line[line][171:140]);
endfunction

function automatic logic [7:0] slot_column(int line);
  return slot_line[line][139:132];
endfunction

function automatic logic [3:0] slot_status(int line);
  return slot_line[line][131:128];
endfunction

function automatic logic [127:0] slot_value(int line);
  return slot_line[line][127:0];
endfunction

function automatic int beat_count(int beat);
  return int'(beat_line[beat][261:256]);
endfunction

function automatic bit beat_last(int beat);
  return beat_line[beat][262];
endfunction

// the tables are cleared first, so a missing or cut file shows as a missing end line
task automatic load_case();
  logic [1:0] staged_type;
  staged_type = 2'd0;
  for (int i = 0; i < MAX_BEATS; i++) beat_line[i] = '0;
  for (int i = 0; i < MAX_SLOT_LINES; i++) slot_line[i] = '0;
  for (int i = 0; i < MAX_OPS; i++) begin
    setup_line[i] = '0;
    check_line[i] = '0;
  end
  $readmemh({"tests/cases/", case_name, "/setup.hex"}, setup_line);
  $readmemh({"tests/cases/", case_name, "/beats.hex"}, beat_line);
  $readmemh({"tests/cases/", case_name, "/slots.hex"}, slot_line);
  $readmemh({"tests/cases/", case_name, "/check.hex"}, check_line);

  for (int c = 0; c < 256; c++) column_type[c] = 2'd0;
  setup_total = 0;
  while (setup_total < MAX_OPS && setup_line[setup_total][47:44] != OP_END) begin
    if (setup_line[setup_total][47:44] != OP_WRITE && setup_line[setup_total][47:44] != OP_READ)
      fatal($sformatf("setup.hex line %0d has operation %h", setup_total, setup_line[setup_total][47:44]));
    if (setup_line[setup_total][47:44] == OP_WRITE && setup_line[setup_total][43:32] == ADDR_CHARACTERS)
      characters_value = setup_line[setup_total][31:0];
    if (setup_line[setup_total][47:44] == OP_WRITE && setup_line[setup_total][43:41] == 3'b001) begin
      if (!setup_line[setup_total][32]) staged_type = setup_line[setup_total][1:0];
      else column_type[setup_line[setup_total][40:33]] = staged_type;
    end
    setup_total++;
  end
  check_total = 0;
  while (check_total < MAX_OPS && check_line[check_total][47:44] != OP_END) begin
    if (check_line[check_total][47:44] != OP_WRITE && check_line[check_total][47:44] != OP_READ)
      fatal($sformatf("check.hex line %0d has operation %h", check_total, check_line[check_total][47:44]));
    check_total++;
  end
  if (setup_total == MAX_OPS || check_total == MAX_OPS) fatal("setup.hex or check.hex has no end line");

  derive_records();
  derive_slots();
  $display("case %s: %0d beats, %0d records, %0d slots, %0d setup and %0d check operations",
           case_name, beat_total, record_total, slot_total, setup_total, check_total);
endtask

// fields and their first beats, as the classifier sees them
task automatic derive_records();
  int record;
  int column;
  int bytes;
  int field_start;
  int field_fill;
  bit in_quote;
  bit field_open;
  logic [7:0] delimiter;
  logic [7:0] quote;
  logic [7:0] data_byte;

  delimiter = characters_value[7:0];
  quote = characters_value[15:8];
  beat_total = 0;
  while (beat_total < MAX_BEATS && beat_count(beat_total) != 0) beat_total++;
  if (beat_total == 0) fatal("beats.hex holds no beat");
  if (beat_total == MAX_BEATS) fatal("beats.hex has no end line");

  record = 0;
  field_fill = 0;
  column = 0;
  bytes = 0;
  in_quote = 0;
  field_open = 1;
  record_first_beat[0] = 0;
  record_field_base[0] = 0;
  for (int beat = 0; beat < beat_total; beat++) begin
    if (beat_count(beat) > 32) fatal($sformatf("beat %0d has a byte count of %0d", beat, beat_count(beat)));
    if (!beat_last(beat) && beat_count(beat) != 32) fatal($sformatf("beat %0d is partial without tlast", beat));
    beat_record[beat] = record;
    beat_ends[beat] = 0;
    for (int i = 0; i < beat_count(beat); i++) begin
      data_byte = beat_line[beat][8*i +: 8];
      if (field_open) begin
        if (column < 256) field_first_beat[field_fill + column] = beat;
        field_start = bytes + i;
        field_open = 0;
      end
      if (data_byte == quote) begin
        in_quote = !in_quote;
      end else if (data_byte == delimiter && !in_quote) begin
        if (column < 256) begin
          field_end_beat[field_fill + column] = beat;
          field_end_rank[field_fill + column] = beat_ends[beat];
          field_bytes[field_fill + column] = bytes + i - field_start;
        end
        beat_ends[beat]++;
        column++;
        field_open = 1;
      end
    end
    bytes += beat_count(beat);
    if (beat_last(beat)) begin
      if (field_open && column < 256) field_first_beat[field_fill + column] = beat;
      if (column < 256) begin
        field_end_beat[field_fill + column] = beat;
        field_end_rank[field_fill + column] = beat_ends[beat];
        field_bytes[field_fill + column] = field_open ? 0 : bytes - field_start;
      end
      beat_ends[beat]++;
      record_last_beat[record] = beat;
      record_bytes[record] = bytes;
      record_fields[record] = column + 1;
      field_fill += (column < 256) ? column + 1 : 256;
      if (field_fill + 256 > MAX_FIELDS || record + 1 >= MAX_RECORDS) fatal("case too large for the bench tables");
      record++;
      record_first_beat[record] = beat + 1;
      record_field_base[record] = field_fill;
      column = 0;
      bytes = 0;
      in_quote = 0;
      field_open = 1;
    end
  end
  if (!beat_last(beat_total - 1)) fatal("beats.hex ends inside a record");
  record_total = record;
endtask

task automatic derive_slots();
  int record;
  int count;
  int line;
  record = 0;
  count = 0;
  line = 0;
  slot_total = 0;
  record_slot_base[0] = 0;
  while (line < MAX_SLOT_LINES && slot_kind(line) != KIND_END) begin
    if (record >= record_total) fatal("slots.hex holds more records than beats.hex");
    if (slot_record_index(line) != record)
      fatal($sformatf("slots.hex line %0d names record %0d, expected %0d", line, slot_record_index(line), record));
    if (slot_kind(line) == KIND_SLOT) begin
      if (count > 0 && slot_column(line) <= slot_column(line - 1))
        fatal($sformatf("slots.hex line %0d is not in column order", line));
      count++;
      slot_total++;
    end else if (slot_kind(line) == KIND_RECORD_END) begin
      record_slot_count[record] = count;
      record++;
      record_slot_base[record] = line + 1;
      count = 0;
    end else begin
      fatal($sformatf("slots.hex line %0d has kind %0h", line, slot_kind(line)));
    end
    line++;
  end
  if (line == MAX_SLOT_LINES) fatal("slots.hex has no end line");
  if (count != 0 || record != record_total)
    fatal($sformatf("slots.hex holds %0d records, beats.hex %0d", record, record_total));
endtask

// groups of a one-beat record that meets an idle pipeline, each taking as many fields in order as its lanes allow
function automatic int one_beat_groups(int record);
  int groups;
  int taken;
  int decimals;
  int timestamps;
  int column;
  logic [1:0] kind;
  groups = 0;
  column = 0;
  while (column < record_fields[record]) begin
    groups++;
    taken = 0;
    decimals = 0;
    timestamps = 0;
    while (column < record_fields[record] && taken < 4) begin
      kind = column_type[column];
      if (kind == 2'd1 && decimals == LANES) break;
      if (kind == 2'd2 && timestamps == 1) break;
      decimals += (kind == 2'd1);
      timestamps += (kind == 2'd2);
      taken++;
      column++;
    end
  end
  return groups;
endfunction
