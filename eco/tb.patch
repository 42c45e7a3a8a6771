diff -ru a/tb/tb_reset_sweep.svh b/tb/tb_reset_sweep.svh
--- a/tb/tb_reset_sweep.svh
+++ b/tb/tb_reset_sweep.svh
@@ -42,6 +42,8 @@
 int sweep_total_offsets = 0;
 int sweep_total_acks = 0;
 int sweep_late_acks = 0;
+int sweep_served_writes;
+int sweep_enable_clear;
 
 initial begin
   @(posedge reg_clk);
@@ -245,6 +247,10 @@
   if (after != expected)
     fail($sformatf("%s, %s of %s: reads %h afterwards, expected %h (%s)", where, operation_label(write),
                    register_label(address), after, expected, outcome_name(outcome)));
+  if (write && address == ADDR_CONTROL && kind != SWEEP_REG && outcome == OUT_SERVED) begin
+    sweep_served_writes++;
+    if (!after[0]) sweep_enable_clear++;
+  end
 
   acks = "";
   for (int k = 1; k <= 4; k++) acks = {acks, sweep_ack_after[k] ? "1" : "0"};
@@ -282,6 +288,8 @@
   sweep_outcome_count = '{default: 0};
   sweep_ack_count = '{default: 0};
   sweep_rise_count = '{default: 0};
+  sweep_served_writes = 0;
+  sweep_enable_clear = 0;
   operation = operation_label(write);
   register_name = register_label(address);
   host = "holding the request";
@@ -305,6 +313,13 @@
   $display("sweep result: %s: %0d offsets", title, sweep_offsets);
   for (int o = 0; o < OUTCOMES; o++)
     if (sweep_outcome_count[o] > 0) $display("  %0d %s", sweep_outcome_count[o], outcome_name(o));
+  if (sweep_served_writes > 0) begin
+    $display("  ENABLE clear after %0d of the %0d writes served after the reset", sweep_enable_clear,
+             sweep_served_writes);
+    if (sweep_enable_clear != sweep_served_writes)
+      fail($sformatf("%s: ENABLE set after %0d writes held across the reset", title,
+                     sweep_served_writes - sweep_enable_clear));
+  end
   for (int k = 1; k <= SWEEP_ACK_WINDOW; k++)
     $display("  reg_ack high after edge %0d in %0d offsets, rising at that edge in %0d", k, sweep_ack_count[k],
              sweep_rise_count[k]);
@@ -313,3 +328,216 @@
   sweep_total_offsets += sweep_offsets;
   sweep_total_acks += sweep_rise_count[1] + sweep_rise_count[2];
 endtask
+
+// CONTROL writes of ENABLE raised around the rise of a reset
+// edges are counted here from the raw rise: edge 0 is the last reg_clk rising
+// edge at or before it, edge 1 the first after it; a host that raises at edge j
+// drives reg_req 0.1 ns after that edge, so edge j + 1 samples it first
+
+localparam int ENABLE_CLEAR = 0;
+localparam int ENABLE_EITHER = 1;
+localparam int ENABLE_SET = 2;
+localparam int RAISE_LAST = 4;
+localparam int RAISE_BIAS = 16;
+localparam real CLOCK_TO_OUTPUT_NS = 0.1;
+
+int enable_offsets;
+int enable_count [3][2];
+bit [31:0] enable_edges [3][2];
+
+function automatic real reset_length_ns();
+  real length_ns;
+  length_ns = 32.0 * core_period_ns;
+  if (6.0 * REG_PERIOD_NS > length_ns) length_ns = 6.0 * REG_PERIOD_NS;
+  return length_ns;
+endfunction
+
+function automatic longint reg_edge_at(real at);
+  return longint'($floor((at - reg_first_edge + 0.001) / REG_PERIOD_NS)) + 1;
+endfunction
+
+function automatic real reg_edge_time(longint number);
+  return reg_first_edge + REG_PERIOD_NS * real'(number - 1);
+endfunction
+
+function automatic string enable_label(int outcome);
+  case (outcome)
+    ENABLE_CLEAR: return "clear";
+    ENABLE_SET: return "set";
+    default: return "either";
+  endcase
+endfunction
+
+// the outcome that the interface gives for a raise at the given edge
+function automatic int enable_expected(int kind, int raise_edge);
+  int last_clear;
+  if (kind == SWEEP_REG) return ENABLE_SET;
+  last_clear = (kind == SWEEP_CORE) ? -2 : -1;
+  if (raise_edge <= last_clear) return ENABLE_CLEAR;
+  if (raise_edge == last_clear + 1) return ENABLE_EITHER;
+  return ENABLE_SET;
+endfunction
+
+function automatic string edge_list(bit [31:0] edges);
+  string text;
+  text = "";
+  for (int n = 0; n < 32; n++)
+    if (edges[n]) text = {text, (text == "") ? "" : " ", $sformatf("%0d", n - RAISE_BIAS)};
+  return text;
+endfunction
+
+function automatic void enable_start();
+  enable_offsets = 0;
+  for (int outcome = 0; outcome < 3; outcome++)
+    for (int seen = 0; seen < 2; seen++) begin
+      enable_count[outcome][seen] = 0;
+      enable_edges[outcome][seen] = '0;
+    end
+endfunction
+
+function automatic void enable_result(string title);
+  $display("sweep result: %s: %0d offsets", title, enable_offsets);
+  for (int outcome = 0; outcome < 3; outcome++)
+    for (int seen = 0; seen < 2; seen++)
+      if (enable_count[outcome][seen] > 0)
+        $display("  %0d ENABLE %s where the table gives %s, raised at edges %s", enable_count[outcome][seen],
+                 enable_label(seen ? ENABLE_SET : ENABLE_CLEAR), enable_label(outcome),
+                 edge_list(enable_edges[outcome][seen]));
+endfunction
+
+// host that raises a write of ENABLE and DISCARD and holds it until reg_ack
+task automatic enable_host();
+  int waited;
+  reg_addr <= ADDR_CONTROL;
+  reg_we <= 1'b1;
+  reg_wdata <= 32'h3;
+  reg_req <= 1'b1;
+  waited = 0;
+  do begin
+    @(posedge reg_clk);
+    if (++waited > REGISTER_TIMEOUT) fatal("enable sweep: no reg_ack for the write of CONTROL");
+  end while (!reg_ack);
+  if (reg_rdata != 0) fail($sformatf("reg_rdata is %h on the acknowledge of a write", reg_rdata));
+  reg_req <= 1'b0;
+  waited = 0;
+  do begin
+    @(posedge reg_clk);
+    if (++waited > REGISTER_TIMEOUT) fatal("enable sweep: reg_ack stays high after the write of CONTROL");
+  end while (reg_ack);
+endtask
+
+// one write against one reset pulse, raised at an edge counted from the rise, or
+// some core cycles after the fall when core_cycles is not 0; a held host raising
+// at edge 0 drives reg_req 0.1 ns after the rise
+task automatic enable_case(input int kind, input bit held, input real fall_delay, input int raise_edge,
+                           input int core_cycles, input int expected, input string where);
+  real fall_time;
+  real rise_time;
+  real raise_time;
+  real phase;
+  longint start_edge;
+  longint rise_last_edge;
+  int raised_at;
+  logic [31:0] after;
+  bit seen;
+
+  expect_tready_low = 0;
+  register_write(ADDR_CONTROL, 32'h0);
+  repeat (2) @(posedge reg_clk);
+  start_edge = reg_edge_now();
+  fall_time = $realtime + fall_delay;
+  rise_time = fall_time + reset_length_ns();
+  rise_last_edge = reg_edge_at(rise_time);
+  raised_at = raise_edge;
+  raise_time = reg_edge_time(rise_last_edge + raise_edge) + CLOCK_TO_OUTPUT_NS;
+  if (held && raise_edge == 0) raise_time = rise_time + CLOCK_TO_OUTPUT_NS;
+  if (core_cycles == 0 && raise_time < $realtime) fatal($sformatf("enable sweep: edge %0d is before the fall", raise_edge));
+  fork
+    begin
+      #(fall_time - $realtime);
+      if (kind != SWEEP_REG) core_rst_n = 1'b0;
+      if (kind != SWEEP_CORE) reg_rst_n = 1'b0;
+      #(rise_time - $realtime);
+      if (kind != SWEEP_REG) core_rst_n = 1'b1;
+      if (kind != SWEEP_CORE) reg_rst_n = 1'b1;
+    end
+    begin
+      if (core_cycles > 0) begin
+        #(fall_time - $realtime + 0.01);
+        repeat (core_cycles) @(posedge core_clk);
+        #(CLOCK_TO_OUTPUT_NS);
+        // never in the time step of a reg_clk edge, where the order is undefined
+        phase = $realtime - reg_edge_time(reg_edge_now());
+        if (phase < 0.05 || phase > REG_PERIOD_NS - 0.05) #0.1;
+        raised_at = int'(reg_edge_now() - rise_last_edge);
+      end else begin
+        #(raise_time - $realtime);
+      end
+      enable_host();
+    end
+  join
+  repeat (RESET_ACT_EDGES + 3) @(posedge reg_clk);
+
+  register_read(ADDR_CONTROL, after);
+  expect_tready_low = !after[0];
+  seen = after[0];
+  if (after[31:1] != 31'h1)
+    fail($sformatf("%s, %s: CONTROL reads %h after a write of 00000003", where, reset_name(kind), after));
+  else if (expected != ENABLE_EITHER && seen != (expected == ENABLE_SET))
+    fail($sformatf("%s, %s: CONTROL reads %h afterwards, ENABLE expected %s (raised at edge %0d from the rise)",
+                   where, reset_name(kind), after, enable_label(expected), raised_at));
+  enable_offsets++;
+  enable_count[expected][seen]++;
+  enable_edges[expected][seen][raised_at + RAISE_BIAS] = 1'b1;
+  // the value is formatted on its own, because the simulator carries the left
+  // alignment of the first field over to a hex field
+  $display("  %-38s fall %0.1f ns after reg edge %0d, raised at edge %0d from the rise: reads %s, table %s",
+           where, fall_delay, start_edge, raised_at, $sformatf("%h", after), enable_label(expected));
+  repeat (2) @(posedge reg_clk);
+endtask
+
+// every edge from the first after the fall to the fourth after the rise, at two
+// phases of the fall; a host that reg_rst_n holds raises from edge 0 on
+task automatic enable_sweep(input int kind, input bit held);
+  real fall_delay [2] = '{0.6, 3.1};
+  int first;
+  string title;
+  title = $sformatf("%s over a write of 00000003 to CONTROL, host %s", reset_name(kind),
+                    held ? "held by reg_rst_n" : "outside the reset");
+  $display("sweep: %s, raised at each reg_clk edge up to %0d after the rise", title, RAISE_LAST);
+  enable_start();
+  foreach (fall_delay[p]) begin
+    first = held ? 0 : 1 - int'($floor((fall_delay[p] + reset_length_ns()) / REG_PERIOD_NS));
+    for (int raise_edge = first; raise_edge <= RAISE_LAST; raise_edge++)
+      enable_case(kind, held, fall_delay[p], raise_edge, 0, enable_expected(kind, raise_edge),
+                  $sformatf("raise at edge %0d", raise_edge));
+  end
+  enable_result(title);
+endtask
+
+// a new write with no reset between, once the host has dropped the request
+// that the reset met
+task automatic enable_follow_up(input int kind, input string where);
+  logic [31:0] after;
+  expect_tready_low = 0;
+  register_write(ADDR_CONTROL, 32'h3);
+  register_read(ADDR_CONTROL, after);
+  expect_tready_low = !after[0];
+  if (after != 32'h3)
+    fail($sformatf("%s, %s: a later write of 00000003 reads %h, ENABLE expected set", where, reset_name(kind), after));
+  $display("  %-38s then a later write of 00000003 with no reset between: reads %s", where, $sformatf("%h", after));
+  repeat (2) @(posedge reg_clk);
+endtask
+
+// a host idle until core cycle 4 after the fall, then a later write, and one
+// raising at edge 1 after the rise
+task automatic enable_directed(input int kind);
+  string title;
+  title = $sformatf("%s over a write of 00000003 to CONTROL, directed", reset_name(kind));
+  $display("sweep: %s", title);
+  enable_start();
+  enable_case(kind, 0, 1.8, 0, 4, ENABLE_CLEAR, "raise at core cycle 4 after the fall");
+  enable_follow_up(kind, "raise at core cycle 4 after the fall");
+  enable_case(kind, 0, 1.8, 1, 0, ENABLE_SET, "raise at edge 1 after the rise");
+  enable_result(title);
+endtask
diff -ru a/tb/tb_tests.svh b/tb/tb_tests.svh
--- a/tb/tb_tests.svh
+++ b/tb/tb_tests.svh
@@ -412,12 +412,17 @@
   reset_in_traffic(0, 0, 1, input_index + (beat_total - input_index) / 2);
   wait_outputs();
   if (board_restart_due) fail("no output beat after the last core reset");
-  // both resets over every cycle of a write and a read
+  // both resets over every cycle of a write and a read, and of a held CONTROL write
   reset_sweep(SWEEP_BOTH, 1, 1, ADDR_CHARACTERS);
   reset_sweep(SWEEP_BOTH, 1, 0, ADDR_CHARACTERS);
   reset_sweep(SWEEP_BOTH, 0, 1, ADDR_CHARACTERS);
   reset_sweep(SWEEP_BOTH, 0, 0, ADDR_CHARACTERS);
+  reset_sweep(SWEEP_BOTH, 1, 0, ADDR_CONTROL);
   $display("reset sweeps: %0d offsets, %0d acknowledges rising at edge 1 or 2 after the fall", sweep_total_offsets, sweep_total_acks);
+  // CONTROL writes raised around the rise
+  enable_sweep(SWEEP_BOTH, 0);
+  enable_sweep(SWEEP_BOTH, 1);
+  enable_directed(SWEEP_BOTH);
 endtask
 
 task automatic test_reset_reg();
@@ -454,6 +459,9 @@
   reset_sweep(SWEEP_REG, 0, 1, ADDR_CHARACTERS);
   reset_sweep(SWEEP_REG, 0, 0, ADDR_CHARACTERS);
   $display("reset sweeps: %0d offsets, %0d acknowledges rising at edge 1 or 2 after the fall", sweep_total_offsets, sweep_total_acks);
+  // CONTROL writes raised around the rise
+  enable_sweep(SWEEP_REG, 1);
+  enable_sweep(SWEEP_REG, 0);
 endtask
 
 // core_rst_n over every cycle of a write and a read
@@ -462,11 +470,13 @@
   reset_sweep(SWEEP_CORE, 1, 0, ADDR_CONTROL);
   reset_sweep(SWEEP_CORE, 0, 0, ADDR_CHARACTERS);
   $display("reset sweeps: %0d offsets, %0d acknowledges rising at edge 1 or 2 after the fall", sweep_total_offsets, sweep_total_acks);
+  // CONTROL writes raised around the rise
+  enable_sweep(SWEEP_CORE, 0);
+  enable_directed(SWEEP_CORE);
 endtask
 
-// both resets with the host holding a CONTROL write across them: a listed miss
-// of release 1.0, run outside the sign-off runs, where the interface asks that
-// ENABLE stay clear and the register port serves the held write as a new one
+// both resets with the host holding a CONTROL write across them, also the last
+// sweep of reset_both; ENABLE stays clear after the resets
 task automatic test_reset_held_enable();
   reset_sweep(SWEEP_BOTH, 1, 0, ADDR_CONTROL);
   $display("reset sweeps: %0d offsets, %0d acknowledges rising at edge 1 or 2 after the fall", sweep_total_offsets, sweep_total_acks);
