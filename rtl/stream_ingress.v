module stream_ingress (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire [255:0] s_axis_tdata,
  input  wire [31:0]  s_axis_tkeep,
  input  wire         s_axis_tlast,
  input  wire         s_axis_tvalid,
  output reg          s_axis_tready,

  input  wire         enable,
  input  wire         discard,

  output wire         beat_valid,
  input  wire         beat_ready,
  output wire [255:0] beat_data,
  output wire [5:0]   beat_count,
  output wire         beat_last,

  output reg          discarding
);

  // port registers, no logic in front of them
  // They load only in cycles that offer ready, so a beat can wait in them and the skid
  // behind needs a single entry.
  reg [255:0] port_data;
  reg [31:0]  port_keep;
  reg         port_last;
  reg         port_valid;
  reg         port_loaded;
  reg         port_used;

  wire port_clk;

  clock_gate u_gate_port (
    .clk         (clk),
    .enable      (s_axis_tready),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always @(posedge port_clk) begin
    port_data <= s_axis_tdata;
    port_keep <= s_axis_tkeep;
    port_last <= s_axis_tlast;
  end

  always @(posedge clk) begin
    if (s_axis_tready) begin
      port_valid <= s_axis_tvalid;
    end
  end

  // byte count from the contiguous keep
  wire [31:0] keep_top;
  wire [5:0]  port_count;

  genvar position;
  genvar code_bit;

  generate
    for (position = 0; position < 32; position = position + 1) begin : g_top
      if (position == 31) begin : g_last
        assign keep_top[position] = port_keep[position];
      end else begin : g_inner
        assign keep_top[position] = port_keep[position] & ~port_keep[position + 1];
      end
    end

    for (code_bit = 0; code_bit < 6; code_bit = code_bit + 1) begin : g_code
      wire [31:0] members;
      for (position = 0; position < 32; position = position + 1) begin : g_member
        assign members[position] = keep_top[position] & (((position + 1) >> code_bit) % 2 == 1);
      end
      assign port_count[code_bit] = |members;
    end
  endgenerate

  // enable edge and discard window
  // A record is open while the last beat that entered the block had no tlast. A discard
  // that starts in an open record, which ENABLE = 0 cut, does not drop the tlast beat that
  // ends it: that beat enters with no bytes, and ends the cut record in the block.
  reg enable_seen;
  reg record_open;
  reg port_cut_held;

  wire port_fresh = port_loaded & port_valid;
  wire port_cut = port_fresh ? (discarding & port_last & record_open) : port_cut_held;
  wire port_drop = port_fresh & discarding & ~port_cut;
  wire port_held = port_valid & ~port_used & ~port_drop;
  wire [5:0] port_bytes = port_cut ? 6'd0 : port_count;

  always @(posedge clk) begin
    if (!rst_n) begin
      enable_seen <= 1'b0;
      discarding <= 1'b0;
    end else begin
      enable_seen <= enable;
      if (enable & ~enable_seen & discard) begin
        discarding <= 1'b1;
      end else if (port_fresh & port_last) begin
        discarding <= 1'b0;
      end
    end
  end

  // one-entry skid behind the port registers
  reg [255:0] skid_data;
  reg [5:0]   skid_count;
  reg         skid_last;
  reg         skid_valid;

  assign beat_valid = skid_valid | port_held;
  assign beat_data = skid_valid ? skid_data : port_data;
  assign beat_count = skid_valid ? skid_count : port_bytes;
  assign beat_last = skid_valid ? skid_last : port_last;

  wire port_out = ~skid_valid & port_held & beat_ready;
  wire port_skid = port_held & (skid_valid ? beat_ready : ~beat_ready);
  wire port_leaves = port_drop | port_out | port_skid;
  wire skid_next = (skid_valid & ~beat_ready) | port_skid;
  wire port_next = s_axis_tready | (port_held & ~port_out & ~port_skid);

  wire skid_clk;

  clock_gate u_gate_skid (
    .clk         (clk),
    .enable      (port_skid),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always @(posedge skid_clk) begin
    skid_data <= port_data;
    skid_count <= port_bytes;
    skid_last <= port_last;
  end

  // ready assumes a beat arrives in every cycle it is offered
  always @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      port_loaded <= 1'b0;
      port_used <= 1'b1;
      s_axis_tready <= 1'b0;
      record_open <= 1'b0;
      port_cut_held <= 1'b0;
    end else begin
      skid_valid <= skid_next;
      if (port_out | port_skid) begin
        record_open <= ~port_last;
      end
      port_cut_held <= port_cut;
      port_loaded <= s_axis_tready;
      port_used <= ~s_axis_tready & (port_used | port_leaves);
      s_axis_tready <= enable & ~(skid_next & port_next);
    end
  end

endmodule
