module byte_classifier (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire         in_valid,
  output wire         in_ready,
  input  wire [255:0] in_data,
  input  wire [5:0]   in_count,
  input  wire         in_last,

  input  wire [7:0]   delimiter,
  input  wire [7:0]   quote,

  output reg          cls_valid,
  input  wire         cls_ready,
  output reg  [255:0] cls_data,
  output reg  [5:0]   cls_count,
  output reg          cls_last,
  output reg  [31:0]  cls_end_mask,
  output reg  [8:0]   cls_column,
  output reg          cls_quote_open
);

  // byte marks inside the byte count
  wire [31:0] quote_bits;
  wire [31:0] delimiter_bits;
  wire [31:0] prefix_parity;

  genvar position;

  generate
    for (position = 0; position < 32; position = position + 1) begin : g_mark
      wire counted = (position < in_count);
      assign quote_bits[position] = counted & (in_data[8*position +: 8] == quote);
      assign delimiter_bits[position] = counted & (in_data[8*position +: 8] == delimiter);
    end
  endgenerate

  // quote parity of the bytes before each byte
  classifier_prefix_parity u_prefix_parity (
    .marks  (quote_bits),
    .parity (prefix_parity)
  );

  reg         mark_valid;
  reg [255:0] mark_data;
  reg [5:0]   mark_count;
  reg         mark_last;
  reg [31:0]  mark_delimiter;
  reg [31:0]  mark_parity;
  reg         mark_beat_parity;

  wire cls_free = ~cls_valid | cls_ready;
  wire mark_free = ~mark_valid | cls_free;
  wire mark_move = mark_valid & cls_free;

  assign in_ready = mark_free;

  always @(posedge clk) begin
    if (!rst_n) begin
      mark_valid <= 1'b0;
    end else if (mark_free) begin
      mark_valid <= in_valid;
    end
  end

  wire mark_clk;

  clock_gate u_gate_mark (
    .clk         (clk),
    .enable      (mark_free & in_valid),
    .test_enable (scan_en),
    .gated_clk   (mark_clk)
  );

  always @(posedge mark_clk) begin
    mark_data <= in_data;
    mark_count <= in_count;
    mark_last <= in_last;
    mark_delimiter <= delimiter_bits;
    mark_parity <= prefix_parity;
    mark_beat_parity <= prefix_parity[31] ^ quote_bits[31];
  end

  // field ends for both incoming quote states
  wire [31:0] ends_outside = mark_delimiter & ~mark_parity;
  wire [31:0] ends_inside = mark_delimiter & mark_parity;
  wire [5:0]  count_outside;
  wire [5:0]  count_inside;

  classifier_popcount u_count_outside (
    .bits  (ends_outside),
    .count (count_outside)
  );

  classifier_popcount u_count_inside (
    .bits  (ends_inside),
    .count (count_inside)
  );

  // quote and column state
  // The column is kept as a sum not yet formed. The end count of the beat that moved last
  // is added at the next move, so the count and the add fall in different cycles.
  reg        quote_state;
  reg [8:0]  column_state;
  reg [5:0]  column_step;

  wire [9:0] column_sum = {1'b0, column_state} + {4'b0000, column_step};
  wire [8:0] column_now = (column_sum > 10'd256) ? 9'd256 : column_sum[8:0];
  wire [5:0] beat_ends = quote_state ? count_inside : count_outside;
  wire       quote_next = quote_state ^ mark_beat_parity;

  always @(posedge clk) begin
    if (!rst_n) begin
      quote_state <= 1'b0;
      column_state <= 9'd0;
      column_step <= 6'd0;
    end else if (mark_move) begin
      quote_state <= mark_last ? 1'b0 : quote_next;
      column_state <= mark_last ? 9'd0 : column_now;
      column_step <= mark_last ? 6'd0 : beat_ends;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      cls_valid <= 1'b0;
    end else if (cls_free) begin
      cls_valid <= mark_valid;
    end
  end

  wire cls_clk;

  clock_gate u_gate_cls (
    .clk         (clk),
    .enable      (mark_move),
    .test_enable (scan_en),
    .gated_clk   (cls_clk)
  );

  always @(posedge cls_clk) begin
    cls_data <= mark_data;
    cls_count <= mark_count;
    cls_last <= mark_last;
    cls_end_mask <= quote_state ? ends_inside : ends_outside;
    cls_column <= column_now;
    // a record end inside quotes, or a tlast beat of no bytes, which ends a record that
    // ENABLE = 0 cut: either way the last field is unfinished
    cls_quote_open <= mark_last & (quote_next | (mark_count == 6'd0));
  end

endmodule
