`timescale 1ns/1ps

module galeforce_pce_tb;

  localparam int LANES = 2;
  localparam int LATENCY_LIMIT = 23;
  localparam real RATE_GOAL = 32.0;
  localparam real REG_PERIOD_NS = 5.0;

  localparam logic [11:0] ADDR_CONTROL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h001;
  localparam logic [11:0] ADDR_CHARACTERS = 12'h002;
  localparam logic [11:0] ADDR_VERSION = 12'h003;
  localparam logic [11:0] ADDR_OVERFLOW_COUNT = 12'h004;
  localparam logic [11:0] ADDR_FORMAT_ERROR_COUNT = 12'h005;
  localparam logic [11:0] ADDR_DESCRIPTOR = 12'h200;
  localparam logic [11:0] ADDR_MASK = 12'h400;
  localparam logic [31:0] VERSION_VALUE = 32'h0001_0000 | LANES;
  localparam logic [31:0] CHARACTERS_RESET = 32'h0000_222C;
  localparam int REGISTER_TIMEOUT = 400;

  // clocks and resets
  real core_period_ns = 0.952;
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 0.952;
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  // started off the core edges so that the two clocks drift against each other
  initial begin
    #0.3;
    forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
  end

  // ports
  logic [255:0] s_axis_tdata = '0;
  logic [31:0] s_axis_tkeep = '0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tvalid = 1'b0;
  wire s_axis_tready;
  wire m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  wire m_axis_tlast;
  wire m_axis_restart;
  wire [2:0] m_axis_slot_valid;
  wire [2:0] m_axis_slot_record;
  wire [383:0] m_axis_value;
  wire [23:0] m_axis_column;
  wire [11:0] m_axis_status;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  galeforce_pce dut (
    .core_clk(core_clk),
    .reg_clk(reg_clk),
    .core_rst_n(core_rst_n),
    .reg_rst_n(reg_rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_restart(m_axis_restart),
    .m_axis_slot_valid(m_axis_slot_valid),
    .m_axis_slot_record(m_axis_slot_record),
    .m_axis_value(m_axis_value),
    .m_axis_column(m_axis_column),
    .m_axis_status(m_axis_status),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // verdict
  longint cycle = 0;
  int error_count = 0;
  bit board_armed = 0;
  bit core_settled = 0;
  bit reg_settled = 0;
  longint watchdog_cycles = 200000;

  always @(posedge core_clk) cycle <= cycle + 1;

  int error_limit = 10;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= error_limit) $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (error_count == error_limit) begin
      $display("BENCH FAIL stopped after %0d errors", error_count);
      $finish;
    end
  endfunction

  function automatic void fatal(string message);
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    $finish;
  endfunction

  always @(posedge core_clk)
    if (cycle == watchdog_cycles) fatal($sformatf("watchdog expired after %0d cycles", cycle));

  `include "tb_vectors.svh"
  `include "tb_stream.svh"
  `include "tb_resets.svh"
  `include "tb_registers.svh"
  `include "tb_reset_sweep.svh"
  `include "tb_scoreboard.svh"
  `include "tb_tests.svh"

  initial begin : main
    string test_name;
    int seed;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("max_errors=%d", error_limit));
    if ($value$plusargs("seed=%d", seed)) begin
      input_random_state = input_random_state ^ seed;
      sink_random_state = sink_random_state ^ (seed * 7919);
    end
    if ($value$plusargs("case=%s", case_name)) load_case();
    else if (test_name != "reset_cross" && test_name != "reset_held_enable") fatal($sformatf("test %s needs +case=NAME", test_name));
    watchdog_cycles = 200000 + 80 * longint'(beat_total);
    $display("test %s, core_clk %0.3f ns, reg_clk %0.3f ns", test_name, core_period_ns, REG_PERIOD_NS);

    power_on();
    case (test_name)
      "workload": test_throughput("bytes_per_cycle", 1, 1);
      "clustered": test_throughput("bytes_per_cycle_clustered", 0, 0);
      "catchup": test_throughput("bytes_per_cycle_catchup", 1, 0);
      "random": test_random();
      "statuses": test_statuses();
      "manyfields": test_manyfields();
      "registers": test_registers();
      "latency": test_latency();
      "reset_core": test_reset_core();
      "reset_reg": test_reset_reg();
      "reset_both": test_reset_both();
      "reset_cross": test_reset_cross();
      "reset_held_enable": test_reset_held_enable();
      default: fatal($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
