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
  for (int k = 1; k <= SWEEP_ACK_WINDOW; k++)
    $display("  reg_ack high after edge %0d in %0d offsets, rising at that edge in %0d", k, sweep_ack_count[k],
             sweep_rise_count[k]);
  $display("  reg_ack high after edges %0d and later, until the reset ended: %0d times in all sweeps so far",
           SWEEP_ACK_WINDOW + 1, sweep_late_acks);
  sweep_total_offsets += sweep_offsets;
  sweep_total_acks += sweep_rise_count[1] + sweep_rise_count[2];
endtask
