// Reset sweeps over one register handshake
//
// Each offset raises one access, lets one raw reset (or both) fall at a chosen
// time in it, holds the reset for the minimum length and then checks what the
// interface states for that reset: the reg_clk edges after the fall at which
// reg_ack may still be high, what such an acknowledge reports, what becomes of
// the access, and the register's value afterwards. Edges are numbered from the
// first reg_clk rising edge after the raw fall (edge 1).

localparam int SWEEP_CORE = 0;
localparam int SWEEP_REG = 1;
localparam int SWEEP_BOTH = 2;
localparam int SWEEP_EDGES = 24;
// the edges after the fall at which reg_ack may still be high
localparam int SWEEP_ACK_WINDOW = 2;

// outcomes
localparam int OUT_DONE = 0;      // acknowledged to the host before the fall
localparam int OUT_WINDOW = 1;    // acknowledged at edge 1 or 2 after the fall
localparam int OUT_SERVED = 2;    // held across the reset and served after it
localparam int OUT_TWICE = 3;     // as OUT_SERVED, after the core had performed it once before
localparam int OUT_ABANDONED = 4; // dropped by a host in reset
localparam int OUTCOMES = 5;

real reg_first_edge = -1.0;
bit sweep_fallen = 0;
bit sweep_following = 0;
longint sweep_fall_edge = 0;
logic [SWEEP_EDGES:1] sweep_ack_after;
logic sweep_ack_at_fall;

longint host_raise_edge;
longint host_ack_edge;
bit host_acked;
bit host_abandoned;
logic [31:0] host_rdata;

int sweep_offsets;
int sweep_outcome_count [OUTCOMES];
int sweep_ack_count [SWEEP_EDGES + 1];
int sweep_rise_count [SWEEP_EDGES + 1];
int sweep_total_offsets = 0;
int sweep_total_acks = 0;
int sweep_late_acks = 0;
int sweep_served_writes;
int sweep_enable_clear;

initial begin
  @(posedge reg_clk);
  reg_first_edge = $realtime;
end

// index of the latest reg_clk rising edge at or before now, from 1
function automatic longint reg_edge_now();
  if (reg_first_edge < 0.0) return 0;
  return longint'($floor(($realtime - reg_first_edge + 0.001) / REG_PERIOD_NS)) + 1;
endfunction

// reg_ack after each edge since the fall, read once the edge's updates have settled
always @(negedge reg_clk) begin : sweep_ack_watch
  longint k;
  if (sweep_following) begin
    k = reg_edge_now() - sweep_fall_edge + 1;
    if (k >= 1 && k <= SWEEP_EDGES) sweep_ack_after[k] = reg_ack;
  end
end

function automatic string reset_name(int kind);
  case (kind)
    SWEEP_CORE: return "core_rst_n";
    SWEEP_REG: return "reg_rst_n";
    default: return "both resets";
  endcase
endfunction

function automatic string operation_label(bit write);
  if (write) return "write";
  return "read";
endfunction

function automatic string register_label(logic [11:0] address);
  if (address == ADDR_CONTROL) return "CONTROL";
  return "CHARACTERS";
endfunction

function automatic string outcome_name(int outcome);
  case (outcome)
    OUT_DONE: return "acknowledged before the fall";
    OUT_WINDOW: return "acknowledged in the window";
    OUT_SERVED: return "served once after the reset";
    OUT_TWICE: return "applied twice";
    default: return "abandoned";
  endcase
endfunction

// host side of one access; a host that the register-port reset also resets
// drops its request at the first reg_clk edge after the raw fall
task automatic sweep_host(input bit write, input logic [11:0] address, input logic [31:0] data,
                          input bit abandons);
  int waited;
  host_acked = 0;
  host_abandoned = 0;
  host_ack_edge = 0;
  host_rdata = '0;
  @(posedge reg_clk);
  host_raise_edge = reg_edge_now();
  reg_addr <= address;
  reg_we <= write;
  reg_wdata <= data;
  reg_req <= 1'b1;
  waited = 0;
  forever begin
    @(posedge reg_clk);
    if (abandons && sweep_fallen && !host_acked) begin
      reg_req <= 1'b0;
      host_abandoned = 1;
      return;
    end
    if (reg_ack) begin
      host_acked = 1;
      host_ack_edge = reg_edge_now() - 1;
      host_rdata = reg_rdata;
      reg_req <= 1'b0;
      break;
    end
    if (++waited > REGISTER_TIMEOUT) fatal($sformatf("sweep: no reg_ack for address %h", address));
  end
  waited = 0;
  do begin
    @(posedge reg_clk);
    if (++waited > REGISTER_TIMEOUT) fatal($sformatf("sweep: reg_ack stays high after address %h", address));
  end while (reg_ack);
endtask

// raw fall at the given delay, then the minimum length in both clocks
task automatic sweep_reset(input int kind, input real delay_ns, output longint fall_edge,
                           output longint rise_edge);
  real length_ns;
  real fall_time;
  real to_edge;
  length_ns = 32.0 * core_period_ns;
  if (6.0 * REG_PERIOD_NS > length_ns) length_ns = 6.0 * REG_PERIOD_NS;
  #(delay_ns);
  // never in the time step of a reg_clk edge, where the order is undefined
  to_edge = REG_PERIOD_NS - ($realtime - reg_first_edge - REG_PERIOD_NS * real'(reg_edge_now() - 1));
  if (to_edge < 0.05 || to_edge > REG_PERIOD_NS - 0.05) #0.1;
  fall_time = $realtime;
  sweep_ack_after = '0;
  sweep_ack_at_fall = reg_ack;
  fall_edge = reg_edge_now() + 1;
  sweep_fall_edge = fall_edge;
  sweep_following = 1;
  sweep_fallen = 1;
  if (kind != SWEEP_REG) core_rst_n = 1'b0;
  if (kind != SWEEP_CORE) reg_rst_n = 1'b0;
  #(length_ns);
  if (kind != SWEEP_REG) core_rst_n = 1'b1;
  if (kind != SWEEP_CORE) reg_rst_n = 1'b1;
  rise_edge = reg_edge_now() + 1;
  sweep_fallen = 0;
endtask

// one offset of a sweep
task automatic sweep_offset(input int kind, input bit write, input bit abandons, input logic [11:0] address,
                            input logic [31:0] prior, input logic [31:0] value, input real delay_ns,
                            input string where);
  longint fall_edge;
  longint rise_edge;
  logic [31:0] reset_value;
  logic [31:0] expected;
  logic [31:0] after;
  int outcome;
  int window_edge;
  string acks;

  reset_value = (address == ADDR_CONTROL) ? 32'h0 : CHARACTERS_RESET;
  register_write(address, prior);
  expect_tready_low = 0;
  fork
    sweep_host(write, address, write ? value : 32'h0, abandons);
    begin
      @(posedge reg_clk);
      sweep_reset(kind, delay_ns, fall_edge, rise_edge);
    end
  join
  // settle, then stop following the edges
  repeat (RESET_ACT_EDGES + 3) @(posedge reg_clk);
  @(negedge reg_clk);
  sweep_following = 0;
  if (kind != SWEEP_REG) expect_tready_low = 1;

  // reg_ack after the window, until the reset has ended on reg_clk
  for (longint k = SWEEP_ACK_WINDOW + 1; k <= rise_edge + 1 - fall_edge + 1 && k <= SWEEP_EDGES; k++)
    if (sweep_ack_after[k]) begin
      sweep_late_acks++;
      fail($sformatf("%s, %s: reg_ack high at edge %0d after %s fell", where, operation_label(write), k,
                     reset_name(kind)));
    end
  for (int k = 1; k <= SWEEP_ACK_WINDOW; k++) begin
    sweep_ack_count[k] += sweep_ack_after[k];
    sweep_rise_count[k] += sweep_ack_after[k] && !((k == 1) ? sweep_ack_at_fall : sweep_ack_after[k - 1]);
  end

  // outcome from the host's view
  window_edge = 0;
  if (host_abandoned) begin
    outcome = OUT_ABANDONED;
  end else if (host_ack_edge < fall_edge) begin
    outcome = OUT_DONE;
  end else if (host_ack_edge < fall_edge + SWEEP_ACK_WINDOW) begin
    outcome = OUT_WINDOW;
    window_edge = int'(host_ack_edge - fall_edge) + 1;
  end else if (host_ack_edge > rise_edge + 1) begin
    // the request was sampled at edge host_raise_edge + 1 and reached the core
    // unless the register-port reset acted first, at edge 3 after the fall
    outcome = (kind == SWEEP_REG && host_raise_edge + 2 <= fall_edge + SWEEP_ACK_WINDOW - 1) ? OUT_TWICE : OUT_SERVED;
  end else begin
    outcome = OUT_SERVED;
    fail($sformatf("%s: acknowledged at edge %0d after %s fell, while the reset held the port", where,
                   host_ack_edge - fall_edge + 1, reset_name(kind)));
  end
  sweep_outcome_count[outcome]++;
  sweep_offsets++;

  // the value that the interface gives for the outcome
  if (write) begin
    case (kind)
      SWEEP_REG: expected = value;
      SWEEP_CORE:
        if (outcome == OUT_DONE || outcome == OUT_WINDOW) expected = reset_value;
        else if (address == ADDR_CONTROL) expected = {30'b0, value[1], 1'b0};
        else expected = value;
      default:
        if (outcome == OUT_SERVED) expected = (address == ADDR_CONTROL) ? {30'b0, value[1], 1'b0} : value;
        else expected = reset_value;
    endcase
    if (address == ADDR_CHARACTERS) expected = {16'b0, expected[15:0]};
  end else begin
    if (host_acked) begin
      expected = (kind != SWEEP_REG && (outcome == OUT_SERVED || outcome == OUT_TWICE)) ? reset_value : prior;
      if (host_rdata != expected)
        fail($sformatf("%s: read returned %h, expected %h (%s)", where, host_rdata, expected, outcome_name(outcome)));
    end
    expected = (kind == SWEEP_REG) ? prior : reset_value;
  end
  register_read(address, after);
  if (after != expected)
    fail($sformatf("%s, %s of %s: reads %h afterwards, expected %h (%s)", where, operation_label(write),
                   register_label(address), after, expected, outcome_name(outcome)));
  if (write && address == ADDR_CONTROL && kind != SWEEP_REG && outcome == OUT_SERVED) begin
    sweep_served_writes++;
    if (!after[0]) sweep_enable_clear++;
  end

  acks = "";
  for (int k = 1; k <= 4; k++) acks = {acks, sweep_ack_after[k] ? "1" : "0"};
  $display("  %-34s fall at reg edge %0d (request raised at %0d): reg_ack after edges 1-4 %s, %s%s",
           where, fall_edge, host_raise_edge, acks, outcome_name(outcome),
           window_edge > 0 ? $sformatf(" at edge %0d", window_edge) : "");
  repeat (2) @(posedge reg_clk);
endtask

// every core_clk cycle and every reg_clk cycle of one access, from the request rising to its end
task automatic reset_sweep(input int kind, input bit write, input bit abandons, input logic [11:0] address);
  longint start;
  int core_cycles;
  int reg_cycles;
  logic [31:0] prior;
  logic [31:0] value;
  logic [31:0] ignored;
  string title;
  string operation;
  string register_name;
  string host;

  // handshake length without a reset
  fork
    register_access(write, address, write ? 32'h0000_222C : 32'h0, ignored);
    begin
      @(posedge reg_clk);
      start = cycle;
    end
  join
  core_cycles = int'(cycle - start);
  reg_cycles = int'($ceil(real'(core_cycles) * core_period_ns / REG_PERIOD_NS));

  sweep_offsets = 0;
  sweep_outcome_count = '{default: 0};
  sweep_ack_count = '{default: 0};
  sweep_rise_count = '{default: 0};
  sweep_served_writes = 0;
  sweep_enable_clear = 0;
  operation = operation_label(write);
  register_name = register_label(address);
  host = "holding the request";
  if (abandons) host = "in reset (drops the request at edge 1)";
  title = $sformatf("%s over a %s of %s, host %s", reset_name(kind), operation, register_name, host);
  $display("sweep: %s; handshake %0d core cycles, %0d reg_clk cycles", title, core_cycles, reg_cycles);

  for (int k = 0; k <= core_cycles + 2; k++) begin
    value = (address == ADDR_CONTROL) ? 32'h3 : (32'h0000_2700 | (32'h41 + 32'(k % 26)));
    prior = write ? ((address == ADDR_CONTROL) ? 32'h0 : CHARACTERS_RESET) : (32'h0000_2900 | (32'h61 + 32'(k % 26)));
    sweep_offset(kind, write, abandons, address, prior, value,
                 real'(k) * core_period_ns + 0.1, $sformatf("core cycle %0d", k));
  end
  for (int n = 1; n <= reg_cycles + 1; n++) begin
    value = (address == ADDR_CONTROL) ? 32'h3 : (32'h0000_2700 | (32'h5A - 32'(n % 26)));
    prior = write ? ((address == ADDR_CONTROL) ? 32'h0 : CHARACTERS_RESET) : (32'h0000_2900 | (32'h7A - 32'(n % 26)));
    sweep_offset(kind, write, abandons, address, prior, value,
                 real'(n) * REG_PERIOD_NS - 0.1, $sformatf("0.1 ns before reg edge %0d", n));
  end

  $display("sweep result: %s: %0d offsets", title, sweep_offsets);
  for (int o = 0; o < OUTCOMES; o++)
    if (sweep_outcome_count[o] > 0) $display("  %0d %s", sweep_outcome_count[o], outcome_name(o));
  if (sweep_served_writes > 0) begin
    $display("  ENABLE clear after %0d of the %0d writes served after the reset", sweep_enable_clear,
             sweep_served_writes);
    if (sweep_enable_clear != sweep_served_writes)
      fail($sformatf("%s: ENABLE set after %0d writes held across the reset", title,
                     sweep_served_writes - sweep_enable_clear));
  end
  for (int k = 1; k <= SWEEP_ACK_WINDOW; k++)
    $display("  reg_ack high after edge %0d in %0d offsets, rising at that edge in %0d", k, sweep_ack_count[k],
             sweep_rise_count[k]);
  $display("  reg_ack high after edges %0d and later, until the reset ended: %0d times in all sweeps so far",
           SWEEP_ACK_WINDOW + 1, sweep_late_acks);
  sweep_total_offsets += sweep_offsets;
  sweep_total_acks += sweep_rise_count[1] + sweep_rise_count[2];
endtask

// CONTROL writes of ENABLE raised around the rise of a reset
// edges are counted here from the raw rise: edge 0 is the last reg_clk rising
// edge at or before it, edge 1 the first after it; a host that raises at edge j
// drives reg_req 0.1 ns after that edge, so edge j + 1 samples it first

localparam int ENABLE_CLEAR = 0;
localparam int ENABLE_EITHER = 1;
localparam int ENABLE_SET = 2;
localparam int RAISE_LAST = 4;
localparam int RAISE_BIAS = 16;
localparam real CLOCK_TO_OUTPUT_NS = 0.1;

int enable_offsets;
int enable_count [3][2];
bit [31:0] enable_edges [3][2];

function automatic real reset_length_ns();
  real length_ns;
  length_ns = 32.0 * core_period_ns;
  if (6.0 * REG_PERIOD_NS > length_ns) length_ns = 6.0 * REG_PERIOD_NS;
  return length_ns;
endfunction

function automatic longint reg_edge_at(real at);
  return longint'($floor((at - reg_first_edge + 0.001) / REG_PERIOD_NS)) + 1;
endfunction

function automatic real reg_edge_time(longint number);
  return reg_first_edge + REG_PERIOD_NS * real'(number - 1);
endfunction

function automatic string enable_label(int outcome);
  case (outcome)
    ENABLE_CLEAR: return "clear";
    ENABLE_SET: return "set";
    default: return "either";
  endcase
endfunction

// the outcome that the interface gives for a raise at the given edge
function automatic int enable_expected(int kind, int raise_edge);
  int last_clear;
  if (kind == SWEEP_REG) return ENABLE_SET;
  last_clear = (kind == SWEEP_CORE) ? -2 : -1;
  if (raise_edge <= last_clear) return ENABLE_CLEAR;
  if (raise_edge == last_clear + 1) return ENABLE_EITHER;
  return ENABLE_SET;
endfunction

function automatic string edge_list(bit [31:0] edges);
  string text;
  text = "";
  for (int n = 0; n < 32; n++)
    if (edges[n]) text = {text, (text == "") ? "" : " ", $sformatf("%0d", n - RAISE_BIAS)};
  return text;
endfunction

function automatic void enable_start();
  enable_offsets = 0;
  for (int outcome = 0; outcome < 3; outcome++)
    for (int seen = 0; seen < 2; seen++) begin
      enable_count[outcome][seen] = 0;
      enable_edges[outcome][seen] = '0;
    end
endfunction

function automatic void enable_result(string title);
  $display("sweep result: %s: %0d offsets", title, enable_offsets);
  for (int outcome = 0; outcome < 3; outcome++)
    for (int seen = 0; seen < 2; seen++)
      if (enable_count[outcome][seen] > 0)
        $display("  %0d ENABLE %s where the table gives %s, raised at edges %s", enable_count[outcome][seen],
                 enable_label(seen ? ENABLE_SET : ENABLE_CLEAR), enable_label(outcome),
                 edge_list(enable_edges[outcome][seen]));
endfunction

// host that raises a write of ENABLE and DISCARD and holds it until reg_ack
task automatic enable_host();
  int waited;
  reg_addr <= ADDR_CONTROL;
  reg_we <= 1'b1;
  reg_wdata <= 32'h3;
  reg_req <= 1'b1;
  waited = 0;
  do begin
    @(posedge reg_clk);
    if (++waited > REGISTER_TIMEOUT) fatal("enable sweep: no reg_ack for the write of CONTROL");
  end while (!reg_ack);
  if (reg_rdata != 0) fail($sformatf("reg_rdata is %h on the acknowledge of a write", reg_rdata));
  reg_req <= 1'b0;
  waited = 0;
  do begin
    @(posedge reg_clk);
    if (++waited > REGISTER_TIMEOUT) fatal("enable sweep: reg_ack stays high after the write of CONTROL");
  end while (reg_ack);
endtask

// one write against one reset pulse, raised at an edge counted from the rise, or
// some core cycles after the fall when core_cycles is not 0; a held host raising
// at edge 0 drives reg_req 0.1 ns after the rise
task automatic enable_case(input int kind, input bit held, input real fall_delay, input int raise_edge,
                           input int core_cycles, input int expected, input string where);
  real fall_time;
  real rise_time;
  real raise_time;
  real phase;
  longint start_edge;
  longint rise_last_edge;
  int raised_at;
  logic [31:0] after;
  bit seen;

  expect_tready_low = 0;
  register_write(ADDR_CONTROL, 32'h0);
  repeat (2) @(posedge reg_clk);
  start_edge = reg_edge_now();
  fall_time = $realtime + fall_delay;
  rise_time = fall_time + reset_length_ns();
  rise_last_edge = reg_edge_at(rise_time);
  raised_at = raise_edge;
  raise_time = reg_edge_time(rise_last_edge + raise_edge) + CLOCK_TO_OUTPUT_NS;
  if (held && raise_edge == 0) raise_time = rise_time + CLOCK_TO_OUTPUT_NS;
  if (core_cycles == 0 && raise_time < $realtime) fatal($sformatf("enable sweep: edge %0d is before the fall", raise_edge));
  fork
    begin
      #(fall_time - $realtime);
      if (kind != SWEEP_REG) core_rst_n = 1'b0;
      if (kind != SWEEP_CORE) reg_rst_n = 1'b0;
      #(rise_time - $realtime);
      if (kind != SWEEP_REG) core_rst_n = 1'b1;
      if (kind != SWEEP_CORE) reg_rst_n = 1'b1;
    end
    begin
      if (core_cycles > 0) begin
        #(fall_time - $realtime + 0.01);
        repeat (core_cycles) @(posedge core_clk);
        #(CLOCK_TO_OUTPUT_NS);
        // never in the time step of a reg_clk edge, where the order is undefined
        phase = $realtime - reg_edge_time(reg_edge_now());
        if (phase < 0.05 || phase > REG_PERIOD_NS - 0.05) #0.1;
        raised_at = int'(reg_edge_now() - rise_last_edge);
      end else begin
        #(raise_time - $realtime);
      end
      enable_host();
    end
  join
  repeat (RESET_ACT_EDGES + 3) @(posedge reg_clk);

  register_read(ADDR_CONTROL, after);
  expect_tready_low = !after[0];
  seen = after[0];
  if (after[31:1] != 31'h1)
    fail($sformatf("%s, %s: CONTROL reads %h after a write of 00000003", where, reset_name(kind), after));
  else if (expected != ENABLE_EITHER && seen != (expected == ENABLE_SET))
    fail($sformatf("%s, %s: CONTROL reads %h afterwards, ENABLE expected %s (raised at edge %0d from the rise)",
                   where, reset_name(kind), after, enable_label(expected), raised_at));
  enable_offsets++;
  enable_count[expected][seen]++;
  enable_edges[expected][seen][raised_at + RAISE_BIAS] = 1'b1;
  // the value is formatted on its own, because the simulator carries the left
  // alignment of the first field over to a hex field
  $display("  %-38s fall %0.1f ns after reg edge %0d, raised at edge %0d from the rise: reads %s, table %s",
           where, fall_delay, start_edge, raised_at, $sformatf("%h", after), enable_label(expected));
  repeat (2) @(posedge reg_clk);
endtask

// every edge from the first after the fall to the fourth after the rise, at two
// phases of the fall; a host that reg_rst_n holds raises from edge 0 on
task automatic enable_sweep(input int kind, input bit held);
  real fall_delay [2] = '{0.6, 3.1};
  int first;
  string title;
  title = $sformatf("%s over a write of 00000003 to CONTROL, host %s", reset_name(kind),
                    held ? "held by reg_rst_n" : "outside the reset");
  $display("sweep: %s, raised at each reg_clk edge up to %0d after the rise", title, RAISE_LAST);
  enable_start();
  foreach (fall_delay[p]) begin
    first = held ? 0 : 1 - int'($floor((fall_delay[p] + reset_length_ns()) / REG_PERIOD_NS));
    for (int raise_edge = first; raise_edge <= RAISE_LAST; raise_edge++)
      enable_case(kind, held, fall_delay[p], raise_edge, 0, enable_expected(kind, raise_edge),
                  $sformatf("raise at edge %0d", raise_edge));
  end
  enable_result(title);
endtask

// a new write with no reset between, once the host has dropped the request
// that the reset met
task automatic enable_follow_up(input int kind, input string where);
  logic [31:0] after;
  expect_tready_low = 0;
  register_write(ADDR_CONTROL, 32'h3);
  register_read(ADDR_CONTROL, after);
  expect_tready_low = !after[0];
  if (after != 32'h3)
    fail($sformatf("%s, %s: a later write of 00000003 reads %h, ENABLE expected set", where, reset_name(kind), after));
  $display("  %-38s then a later write of 00000003 with no reset between: reads %s", where, $sformatf("%h", after));
  repeat (2) @(posedge reg_clk);
endtask

// a host idle until core cycle 4 after the fall, then a later write, and one
// raising at edge 1 after the rise
task automatic enable_directed(input int kind);
  string title;
  title = $sformatf("%s over a write of 00000003 to CONTROL, directed", reset_name(kind));
  $display("sweep: %s", title);
  enable_start();
  enable_case(kind, 0, 1.8, 0, 4, ENABLE_CLEAR, "raise at core cycle 4 after the fall");
  enable_follow_up(kind, "raise at core cycle 4 after the fall");
  enable_case(kind, 0, 1.8, 1, 0, ENABLE_SET, "raise at edge 1 after the rise");
  enable_result(title);
endtask
