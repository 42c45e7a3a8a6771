localparam logic [31:0] EDGE_CHARACTERS_VALUE = 32'h0000_384D;
localparam logic [11:0] EDGE_UNMAPPED = 12'hE4B;
localparam int EDGE_MASK_COLUMN = 37;
localparam int EDGE_DESCRIPTOR_COLUMN = 200;
localparam logic [11:0] EDGE_MASK_WORD = ADDR_MASK + 12'(4 * EDGE_MASK_COLUMN + 3);
localparam logic [11:0] EDGE_DESCRIPTOR_WORD = ADDR_DESCRIPTOR + 12'(2 * EDGE_DESCRIPTOR_COLUMN + 1);
localparam logic [31:0] EDGE_MASK_VALUE [4] = '{32'h0C30_C30C, 32'h3030_0303, 32'h0000_0FFF, 32'h0F00_0000};
// type bits 1:0 clear, so a stray commit leaves the column skipped
localparam logic [31:0] EDGE_DESCRIPTOR_LOW = 32'h2E00_0A00;
localparam logic [31:0] EDGE_DESCRIPTOR_HIGH = 32'h0000_4E55;
localparam logic [31:0] EDGE_STRAY_CHARACTERS = 32'h0000_273B;
localparam logic [31:0] EDGE_STRAY_MASK = 32'h1357_9BDF;
localparam logic [31:0] EDGE_STRAY_DESCRIPTOR = 32'h2468_ACE0;

// what the host drives once it has dropped reg_req
localparam int HOST_RESET_VALUES = 0;
localparam int HOST_UNMAPPED_READ = 1;
localparam int HOST_FIRST_STRAY = 2;
localparam int HOST_SECOND_STRAY = 3;
localparam int HOST_VARIANTS = 4;

int edge_cases = 0;
int edge_failed_cases = 0;

task automatic edge_tables();
  for (int w = 0; w < 4; w++) register_write(ADDR_MASK + 12'(4 * EDGE_MASK_COLUMN + w), EDGE_MASK_VALUE[w]);
  register_write(ADDR_DESCRIPTOR + 12'(2 * EDGE_DESCRIPTOR_COLUMN), EDGE_DESCRIPTOR_LOW);
  register_write(EDGE_DESCRIPTOR_WORD, EDGE_DESCRIPTOR_HIGH);
  register_expect(EDGE_MASK_WORD, EDGE_MASK_VALUE[3], 32'hFFFF_FFFF, "mask word 3 of the edge tables");
  register_expect(EDGE_DESCRIPTOR_WORD, EDGE_DESCRIPTOR_HIGH, 32'hFFFF_FFFF, "descriptor high word of the edge tables");
endtask

function automatic string edge_location(input logic [11:0] address);
  if (address == ADDR_CONTROL) return "CONTROL";
  if (address == ADDR_CHARACTERS) return "CHARACTERS";
  if (address == EDGE_MASK_WORD) return $sformatf("MASK[%0d][3]", EDGE_MASK_COLUMN);
  if (address == EDGE_DESCRIPTOR_WORD) return $sformatf("DESC_HI[%0d]", EDGE_DESCRIPTOR_COLUMN);
  return $sformatf("address %h", address);
endfunction

// the other location that a stray write of the host reaches, with the value it holds
function automatic void edge_stray(input logic [11:0] address, input int host, output logic [11:0] stray_address,
                                   output logic [31:0] stray_data, output logic [31:0] held);
  bit first;
  first = (host == HOST_FIRST_STRAY);
  if (address == ADDR_CHARACTERS) stray_address = first ? EDGE_MASK_WORD : EDGE_DESCRIPTOR_WORD;
  else stray_address = first ? ADDR_CHARACTERS : EDGE_MASK_WORD;
  case (stray_address)
    ADDR_CHARACTERS: begin
      stray_data = EDGE_STRAY_CHARACTERS;
      held = CHARACTERS_RESET;
    end
    EDGE_MASK_WORD: begin
      stray_data = EDGE_STRAY_MASK;
      held = EDGE_MASK_VALUE[3];
    end
    default: begin
      stray_data = EDGE_STRAY_DESCRIPTOR;
      held = EDGE_DESCRIPTOR_HIGH;
    end
  endcase
endfunction

function automatic string edge_host_text(input int host, input logic [11:0] stray_address,
                                         input logic [31:0] stray_data);
  case (host)
    HOST_RESET_VALUES: return "reset values";
    HOST_UNMAPPED_READ: return $sformatf("reg_we = 0, reg_addr = %h", EDGE_UNMAPPED);
    default: return $sformatf("write of %h to %s", stray_data, edge_location(stray_address));
  endcase
endfunction

// host in reset just after edge 1
task automatic edge_host_in_reset(input int host, input logic [11:0] stray_address, input logic [31:0] stray_data);
  reg_req <= 1'b0;
  case (host)
    HOST_RESET_VALUES: begin
      reg_we <= 1'b0;
      reg_addr <= '0;
      reg_wdata <= '0;
    end
    HOST_UNMAPPED_READ: begin
      reg_we <= 1'b0;
      reg_addr <= EDGE_UNMAPPED;
    end
    default: begin
      reg_we <= 1'b1;
      reg_addr <= stray_address;
      reg_wdata <= stray_data;
    end
  endcase
endtask

// A write is raised just after edge 0, and reg_rst_n falls offset_ns later in the same reg_clk
// cycle and resets the host too. Edge 1 samples the request, and just after it the host drops
// reg_req and drives other outputs as its variant gives. The reset is released low_cycles reg_clk
// periods after the fall, and the host then reads the register: the write must have taken effect.
task automatic edge_case(input logic [11:0] address, input logic [31:0] value, input int host,
                         input real offset_ns, input int low_cycles);
  logic [31:0] prior;
  logic [31:0] expected;
  logic [31:0] after;
  logic [11:0] stray_address;
  logic [31:0] stray_data;
  logic [31:0] stray_held;
  logic [31:0] stray_after;
  longint raise_edge;
  real fall_time;
  int errors_before;
  string title;
  string host_text;
  string stray_text;
  string verdict;

  edge_stray(address, host, stray_address, stray_data, stray_held);
  host_text = edge_host_text(host, stray_address, stray_data);
  title = $sformatf("%s = %h, fall %0.1f ns after the raise, reg_rst_n low %0d cycles, host then %s",
                    edge_location(address), value, offset_ns, low_cycles, host_text);
  errors_before = error_count;
  edge_cases++;

  // register and ENABLE before the write
  register_write(ADDR_CHARACTERS, CHARACTERS_RESET);
  prior = CHARACTERS_RESET;
  if (address == ADDR_CONTROL) begin
    expect_tready_low = 0;
    register_write(ADDR_CONTROL, 32'h1);
    prior = 32'h1;
  end
  register_expect(address, prior, 32'hFFFF_FFFF, $sformatf("edge case %s: before the write", title));
  if (address == ADDR_CONTROL && !s_axis_tready) fail($sformatf("edge case %s: s_axis_tready low with ENABLE = 1", title));

  // raise, then the fall inside the same cycle
  @(posedge reg_clk);
  raise_edge = reg_edge_now();
  #(CLOCK_TO_OUTPUT_NS);
  reg_addr <= address;
  reg_we <= 1'b1;
  reg_wdata <= value;
  reg_req <= 1'b1;
  #(offset_ns);
  if (reg_edge_now() != raise_edge) fatal($sformatf("edge case %s: the fall is past edge 1", title));
  reg_rst_n = 1'b0;
  fall_time = $realtime;

  // host in reset after edge 1
  @(posedge reg_clk);
  #(CLOCK_TO_OUTPUT_NS);
  edge_host_in_reset(host, stray_address, stray_data);
  #(fall_time + real'(low_cycles) * REG_PERIOD_NS - $realtime);
  reg_rst_n = 1'b1;

  // read back
  expected = value;
  if (address == ADDR_CHARACTERS) expected = {16'b0, value[15:0]};
  if (address == ADDR_CONTROL) expected = {30'b0, value[1:0]};
  register_read(address, after);
  if (after != expected)
    fail($sformatf("edge case %s: %s reads %h after the reset, expected %h", title, edge_location(address), after, expected));
  if (address == ADDR_CONTROL) begin
    repeat (4) @(posedge core_clk);
    if (!after[0] && s_axis_tready) fail($sformatf("edge case %s: s_axis_tready high after ENABLE = 0", title));
    expect_tready_low = !after[0];
  end
  stray_text = "";
  if (host == HOST_FIRST_STRAY || host == HOST_SECOND_STRAY) begin
    register_read(stray_address, stray_after);
    if (stray_after != stray_held)
      fail($sformatf("edge case %s: %s reads %h after the reset, expected %h", title, edge_location(stray_address),
                     stray_after, stray_held));
    stray_text = $sformatf(", %s reads %h", edge_location(stray_address), stray_after);
  end

  verdict = (error_count == errors_before) ? "" : ", FAILED";
  $display("edge case %s: %s reads %h%s%s", title, edge_location(address), after, stray_text, verdict);
  if (error_count != errors_before) begin
    edge_failed_cases++;
    edge_tables();
  end
endtask

localparam logic [31:0] WAIT_CHARACTERS_HELD = 32'h0000_2709;
localparam logic [31:0] WAIT_CHARACTERS_VALUE = 32'h0000_7C3B;
localparam logic [31:0] WAIT_CONTROL_VALUE = 32'h2;
localparam logic [31:0] WAIT_MASK_VALUE = 32'h0A50_05A0;
localparam logic [31:0] WAIT_DESCRIPTOR_HIGH = 32'h0000_5A4B;

// location of the access that completes before the waiting request
localparam int FIRST_MASK = 0;
localparam int FIRST_CONTROL = 1;
localparam int FIRST_DESCRIPTOR = 2;

function automatic logic [11:0] wait_first_address(input int first);
  case (first)
    FIRST_MASK: return EDGE_MASK_WORD;
    FIRST_CONTROL: return ADDR_CONTROL;
    default: return EDGE_DESCRIPTOR_WORD;
  endcase
endfunction

function automatic logic [31:0] wait_first_value(input int first);
  case (first)
    FIRST_MASK: return WAIT_MASK_VALUE;
    FIRST_CONTROL: return WAIT_CONTROL_VALUE;
    default: return WAIT_DESCRIPTOR_HIGH;
  endcase
endfunction

function automatic string wait_gap_text(input int gap);
  if (gap == 1) return "1 cycle";
  return $sformatf("%0d cycles", gap);
endfunction

// reg_ack at the given level just after an edge, false on a time-out
task automatic wait_ack_level(input logic level, output bit seen);
  int waited;
  seen = 0;
  for (waited = 0; waited <= REGISTER_TIMEOUT; waited++) begin
    if (reg_ack === level) begin
      seen = 1;
      return;
    end
    @(posedge reg_clk);
    #(CLOCK_TO_OUTPUT_NS);
  end
endtask

// one location read back for a case line
task automatic wait_read_back(input string title, input logic [11:0] address, input logic [31:0] expected,
                              inout string text);
  logic [31:0] data;
  register_read(address, data);
  if (data != expected)
    fail($sformatf("edge case %s: %s reads %h, expected %h", title, edge_location(address), data, expected));
  text = {text, $sformatf(", %s reads %h", edge_location(address), data)};
endtask

// A write completes, and the host drops reg_req just after the edge that sets reg_ack and raises
// the next request just after the edge gap cycles later. reg_ack stays high up to the third edge
// after the drop, so gaps of 1 and 2 raise it while reg_ack is still high.
task automatic wait_raise(input logic [11:0] first_address, input logic [31:0] first_value, input bit write,
                          input logic [11:0] address, input logic [31:0] value, input int gap, input string title);
  bit seen;
  @(posedge reg_clk);
  #(CLOCK_TO_OUTPUT_NS);
  reg_addr <= first_address;
  reg_we <= 1'b1;
  reg_wdata <= first_value;
  reg_req <= 1'b1;
  wait_ack_level(1'b1, seen);
  if (!seen) fatal($sformatf("edge case %s: no reg_ack for the write of %s", title, edge_location(first_address)));
  if (reg_rdata != 0) fail($sformatf("edge case %s: reg_rdata is %h on the acknowledge of a write", title, reg_rdata));
  reg_req <= 1'b0;

  repeat (gap) @(posedge reg_clk);
  #(CLOCK_TO_OUTPUT_NS);
  if (!reg_ack) fail($sformatf("edge case %s: reg_ack low at the raise", title));
  reg_addr <= address;
  reg_we <= write;
  reg_wdata <= value;
  reg_req <= 1'b1;
endtask

// A CHARACTERS access raised while reg_ack is still high, held as a normal host holds it: it must
// be acknowledged after reg_ack has fallen, and act as its own fields give.
task automatic wait_case(input int first, input bit write, input int gap);
  logic [11:0] first_address;
  logic [31:0] first_value;
  logic [31:0] data;
  logic [31:0] expected;
  bit armed;
  bit seen;
  int errors_before;
  string title;
  string text;
  string verdict;

  first_address = wait_first_address(first);
  first_value = wait_first_value(first);
  title = $sformatf("waiting %s raised %s after the drop of a write of %h to %s",
                    write ? $sformatf("CHARACTERS = %h", WAIT_CHARACTERS_VALUE) : "read of CHARACTERS",
                    wait_gap_text(gap), first_value, edge_location(first_address));
  errors_before = error_count;
  edge_cases++;

  // known state
  register_write(ADDR_CONTROL, 32'h0);
  register_write(ADDR_CHARACTERS, WAIT_CHARACTERS_HELD);

  wait_raise(first_address, first_value, write, ADDR_CHARACTERS, write ? WAIT_CHARACTERS_VALUE : 32'h0, gap, title);

  // The bench's four-phase check takes any request that is high when reg_ack falls for the one
  // acknowledged, so it is held off until the edge after the fall.
  armed = board_armed;
  board_armed = 0;
  wait_ack_level(1'b0, seen);
  if (seen) begin
    @(posedge reg_clk);
    #(CLOCK_TO_OUTPUT_NS);
  end
  board_armed = armed;
  if (!seen) fail($sformatf("edge case %s: reg_ack stays high under the waiting request", title));

  // its own acknowledge
  if (seen) wait_ack_level(1'b1, seen);
  if (!seen) fail($sformatf("edge case %s: no reg_ack for the waiting request", title));
  data = reg_rdata;
  reg_req <= 1'b0;
  expected = write ? 32'h0 : WAIT_CHARACTERS_HELD;
  if (seen && data != expected)
    fail($sformatf("edge case %s: reg_rdata is %h on its acknowledge, expected %h", title, data, expected));
  wait_ack_level(1'b0, seen);
  if (!seen) fatal($sformatf("edge case %s: reg_ack stays high after the waiting request", title));

  // every location that either access could reach
  text = $sformatf(", reg_rdata %h", data);
  wait_read_back(title, ADDR_CHARACTERS, write ? WAIT_CHARACTERS_VALUE : WAIT_CHARACTERS_HELD, text);
  wait_read_back(title, ADDR_CONTROL, first == FIRST_CONTROL ? WAIT_CONTROL_VALUE : 32'h0, text);
  wait_read_back(title, EDGE_MASK_WORD, first == FIRST_MASK ? WAIT_MASK_VALUE : EDGE_MASK_VALUE[3], text);
  wait_read_back(title, EDGE_DESCRIPTOR_WORD, first == FIRST_DESCRIPTOR ? WAIT_DESCRIPTOR_HIGH : EDGE_DESCRIPTOR_HIGH,
                 text);

  verdict = (error_count == errors_before) ? "" : ", FAILED";
  $display("edge case %s: %s%s", title, text.substr(2, text.len() - 1), verdict);
  if (error_count != errors_before) edge_failed_cases++;
  register_write(ADDR_CONTROL, 32'h0);
  edge_tables();
endtask

// As wait_case with a CONTROL write first, but reg_rst_n falls offset_ns after the raise of the
// CHARACTERS write, in the same reg_clk cycle, so edge 1 samples reg_req high. The host, in reset,
// then acts as in edge_case. The write must be lost and CHARACTERS keep its value.
task automatic wait_reset_case(input int host, input real offset_ns, input int low_cycles, input int gap);
  logic [11:0] stray_address;
  logic [31:0] stray_data;
  logic [31:0] stray_held;
  longint raise_edge;
  real fall_time;
  int errors_before;
  string title;
  string text;
  string verdict;

  edge_stray(ADDR_CHARACTERS, host, stray_address, stray_data, stray_held);
  title = {$sformatf("waiting CHARACTERS = %h raised %s after the drop of a write of %h to CONTROL",
                     EDGE_CHARACTERS_VALUE, wait_gap_text(gap), WAIT_CONTROL_VALUE),
           $sformatf(", fall %0.1f ns after the raise, reg_rst_n low %0d cycles, host then %s", offset_ns, low_cycles,
                     edge_host_text(host, stray_address, stray_data))};
  errors_before = error_count;
  edge_cases++;

  // known state
  register_write(ADDR_CONTROL, 32'h0);
  register_write(ADDR_CHARACTERS, CHARACTERS_RESET);

  // raise, then the fall inside the same cycle
  wait_raise(ADDR_CONTROL, WAIT_CONTROL_VALUE, 1'b1, ADDR_CHARACTERS, EDGE_CHARACTERS_VALUE, gap, title);
  raise_edge = reg_edge_now();
  #(offset_ns);
  if (reg_edge_now() != raise_edge) fatal($sformatf("edge case %s: the fall is past edge 1", title));
  reg_rst_n = 1'b0;
  fall_time = $realtime;

  @(posedge reg_clk);
  #(CLOCK_TO_OUTPUT_NS);
  edge_host_in_reset(host, stray_address, stray_data);
  #(fall_time + real'(low_cycles) * REG_PERIOD_NS - $realtime);
  reg_rst_n = 1'b1;

  // read back
  text = "";
  wait_read_back(title, ADDR_CHARACTERS, CHARACTERS_RESET, text);
  wait_read_back(title, ADDR_CONTROL, WAIT_CONTROL_VALUE, text);
  if (host == HOST_FIRST_STRAY || host == HOST_SECOND_STRAY) wait_read_back(title, stray_address, stray_held, text);

  verdict = (error_count == errors_before) ? "" : ", FAILED";
  $display("edge case %s: %s%s", title, text.substr(2, text.len() - 1), verdict);
  register_write(ADDR_CONTROL, 32'h0);
  if (error_count != errors_before) begin
    edge_failed_cases++;
    edge_tables();
  end
endtask

task automatic test_reset_edge_write();
  real offsets [5] = '{0.1, 0.9, 2.5, 4.0, 4.6};
  real wait_offsets [3] = '{0.1, 2.5, 4.6};
  int count;
  register_expect(ADDR_VERSION, VERSION_VALUE, 32'hFFFF_FFFF, $sformatf("VERSION of the block, bench at LANES = %0d", LANES));
  register_expect(ADDR_CHARACTERS, CHARACTERS_RESET, 32'hFFFF_FFFF, "CHARACTERS after both resets");
  edge_tables();

  // reset lengths of 6 to 10 reg_clk cycles, in turn over the cases
  count = 0;
  foreach (offsets[i])
    for (int host = 0; host < HOST_VARIANTS; host++) begin
      edge_case(ADDR_CHARACTERS, EDGE_CHARACTERS_VALUE, host, offsets[i], RESET_REG_CYCLES + count % 5);
      count++;
    end

  // ENABLE = 0 with ENABLE set
  foreach (offsets[i])
    for (int host = 0; host < HOST_VARIANTS; host++) begin
      edge_case(ADDR_CONTROL, 32'h0, host, offsets[i], RESET_REG_CYCLES + count % 5);
      count++;
    end

  // a request raised while reg_ack is still high, each previous access and gap
  for (int gap = 1; gap <= 2; gap++) begin
    wait_case(FIRST_MASK, 1, gap);
    wait_case(FIRST_CONTROL, 1, gap);
    wait_case(FIRST_DESCRIPTOR, 0, gap);
    wait_case(FIRST_CONTROL, 0, gap);
  end

  // the same CHARACTERS write met by reg_rst_n
  foreach (wait_offsets[i])
    for (int host = 0; host < HOST_VARIANTS; host++) begin
      wait_reset_case(host, wait_offsets[i], RESET_REG_CYCLES + count % 5, 1);
      count++;
    end
  foreach (wait_offsets[i]) begin
    wait_reset_case(HOST_RESET_VALUES, wait_offsets[i], RESET_REG_CYCLES + count % 5, 2);
    count++;
    wait_reset_case(HOST_FIRST_STRAY, wait_offsets[i], RESET_REG_CYCLES + count % 5, 2);
    count++;
  end

  $display("edge cases at LANES = %0d: %0d run, %0d failed", LANES, edge_cases, edge_failed_cases);
endtask
