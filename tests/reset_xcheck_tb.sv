`timescale 1ns/1ps

module reset_xcheck_tb;

  // the core_clk period comes from the design file, by +period_ns; a run without it stops
  real core_half_ns;
  localparam real REG_HALF_NS = 2.5;
  localparam int CORE_RESET_CYCLES = 32;
  localparam int REG_RESET_CYCLES = 6;
  localparam int WATCH_CORE_CYCLES = 400;
  localparam int READ_AFTER_CYCLES = 100;
  localparam int REPORT_LIMIT = 10;
  localparam logic [11:0] ADDR_VERSION = 12'h003;

  // clocks, with reg_clk started off the core edges
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;

  initial begin
    real period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      $display("RESET-X FAIL: no +period_ns given");
      $fatal(1, "no +period_ns");
    end
    core_half_ns = period_ns / 2.0;
    $display("core_clk %0.3f ns", period_ns);
    forever #(core_half_ns) core_clk = ~core_clk;
  end

  initial begin
    #0.3;
    forever #(REG_HALF_NS) reg_clk = ~reg_clk;
  end

  // inputs: handshakes idle, data unknown
  logic core_rst_n;
  logic reg_rst_n;
  logic [255:0] s_axis_tdata = 'x;
  logic [31:0] s_axis_tkeep = 'x;
  logic s_axis_tlast = 1'bx;
  logic s_axis_tvalid = 1'b0;
  logic m_axis_tready = 1'b1;
  logic reg_req = 1'b0;
  logic reg_we = 1'bx;
  logic [11:0] reg_addr = 'x;
  logic [31:0] reg_wdata = 'x;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;

  wire s_axis_tready;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  wire [2:0] m_axis_slot_valid;
  wire [2:0] m_axis_slot_record;
  wire [383:0] m_axis_value;
  wire [23:0] m_axis_column;
  wire [11:0] m_axis_status;
  wire m_axis_restart;
  wire reg_ack;
  wire [31:0] reg_rdata;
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
    .m_axis_slot_valid(m_axis_slot_valid),
    .m_axis_slot_record(m_axis_slot_record),
    .m_axis_value(m_axis_value),
    .m_axis_column(m_axis_column),
    .m_axis_status(m_axis_status),
    .m_axis_restart(m_axis_restart),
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

  // checks, armed once both resets have lasted their minimum length
  bit armed = 1'b0;
  int checks = 0;
  int failures = 0;

  task automatic report(input string name, input string value);
    failures++;
    if (failures <= REPORT_LIMIT) $display("%0t ps: %s is %s", $time, name, value);
  endtask

  always @(negedge core_clk) begin
    if (armed) begin
      checks++;
      if ($isunknown(s_axis_tready)) report("s_axis_tready", $sformatf("%b", s_axis_tready));
      if ($isunknown(m_axis_tvalid)) report("m_axis_tvalid", $sformatf("%b", m_axis_tvalid));
      if ($isunknown(m_axis_tlast)) report("m_axis_tlast", $sformatf("%b", m_axis_tlast));
      if ($isunknown(m_axis_restart)) report("m_axis_restart", $sformatf("%b", m_axis_restart));
      if ($isunknown(m_axis_slot_valid)) report("m_axis_slot_valid", $sformatf("%b", m_axis_slot_valid));
      for (int slot = 0; slot < 3; slot++) begin
        if (m_axis_tvalid === 1'b1 && m_axis_slot_valid[slot] === 1'b1) begin
          if ($isunknown(m_axis_value[128*slot +: 128])) report($sformatf("m_axis_value slot %0d", slot), "unknown");
          if ($isunknown(m_axis_column[8*slot +: 8])) report($sformatf("m_axis_column slot %0d", slot), "unknown");
          if ($isunknown(m_axis_status[4*slot +: 4])) report($sformatf("m_axis_status slot %0d", slot), "unknown");
          if ($isunknown(m_axis_slot_record[slot])) report($sformatf("m_axis_slot_record slot %0d", slot), "unknown");
        end
      end
    end
  end

  always @(negedge reg_clk) begin
    if (armed) begin
      checks++;
      if ($isunknown(reg_ack)) report("reg_ack", $sformatf("%b", reg_ack));
      if (reg_ack === 1'b1 && $isunknown(reg_rdata)) report("reg_rdata", $sformatf("%h", reg_rdata));
    end
  end

  // both resets together, for exactly their minimum length
  int core_edges = 0;
  int reg_edges = 0;
  always @(posedge core_clk) if (core_rst_n === 1'b0) core_edges++;
  always @(posedge reg_clk) if (reg_rst_n === 1'b0) reg_edges++;

  initial begin
`ifdef SKIP_RESET
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
`else
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    wait (core_edges >= CORE_RESET_CYCLES && reg_edges >= REG_RESET_CYCLES);
`endif
    @(negedge core_clk);
    armed = 1'b1;
    $display("%0t ps: resets released after %0d core_clk and %0d reg_clk edges", $time, core_edges, reg_edges);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;

    // one register read once the block is idle
    repeat (READ_AFTER_CYCLES) @(posedge core_clk);
    @(posedge reg_clk);
    reg_addr <= ADDR_VERSION;
    reg_we <= 1'b0;
    reg_req <= 1'b1;
    fork
      begin
        wait (reg_ack === 1'b1);
        @(posedge reg_clk);
        $display("%0t ps: VERSION read %h", $time, reg_rdata);
        reg_req <= 1'b0;
        reg_addr <= 'x;
        reg_we <= 1'bx;
        wait (reg_ack === 1'b0);
      end
      begin
        repeat (WATCH_CORE_CYCLES) @(posedge core_clk);
        report("reg_ack", "not raised for the read");
      end
    join_any
    disable fork;

    repeat (WATCH_CORE_CYCLES - READ_AFTER_CYCLES) @(posedge core_clk);
    if (checks == 0) report("bench", "made no check");
    if (failures != 0) begin
      $error("RESET-X FAIL: %0d unknown values in %0d checks", failures, checks);
    end else begin
      $display("RESET-X PASS: %0d checks after the minimum reset", checks);
    end
    $finish;
  end

endmodule
