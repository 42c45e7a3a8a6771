module front_chain #(
  parameter LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [255:0] s_axis_tdata,
  input  logic [31:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         enable,
  input  logic         discard,
  input  logic [7:0]   delimiter,
  input  logic [7:0]   quote,
  input  logic         type_we,
  input  logic [7:0]   type_addr,
  input  logic [1:0]   type_data,
  input  logic         table_hold,
  input  logic         credit_return,
  output logic         group_valid,
  output logic         group_last,
  output logic [2:0]   lane_valid,
  output logic [2:0]   beyond_count,
  output logic [2:0]   field_valid,
  output logic [959:0] field_bytes,
  output logic [17:0]  field_length,
  output logic [2:0]   field_too_long,
  output logic [2:0]   field_quote_open,
  output logic [2:0]   field_record,
  output logic [23:0]  field_column,
  output logic         field_group_valid,
  output logic         field_group_last,
  output logic         field_timestamp_valid,
  output logic         idle,
  output logic         buffer_empty,
  output logic         discarding
);

  logic         beat_valid;
  logic         beat_ready;
  logic [255:0] beat_data;
  logic [5:0]   beat_count;
  logic         beat_last;

  logic         buffer_valid;
  logic         buffer_ready;
  logic [255:0] buffer_data;
  logic [5:0]   buffer_count;
  logic         buffer_last;

  logic         cls_valid;
  logic         cls_ready;
  logic [255:0] cls_data;
  logic [5:0]   cls_count;
  logic         cls_last;
  logic [31:0]  cls_end_mask;
  logic [8:0]   cls_column;
  logic         cls_quote_open;

  logic [511:0] view;
  logic [17:0]  lane_offset;
  logic [17:0]  lane_length;
  logic [2:0]   lane_too_long;
  logic [2:0]   lane_quote_open;
  logic [23:0]  lane_column;
  logic [2:0]   lane_record;

  stream_ingress u_ingress (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .enable        (enable),
    .discard       (discard),
    .beat_valid    (beat_valid),
    .beat_ready    (beat_ready),
    .beat_data     (beat_data),
    .beat_count    (beat_count),
    .beat_last     (beat_last),
    .discarding    (discarding)
  );

  beat_buffer u_beat_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .in_valid  (beat_valid),
    .in_ready  (beat_ready),
    .in_data   (beat_data),
    .in_count  (beat_count),
    .in_last   (beat_last),
    .out_valid (buffer_valid),
    .out_ready (buffer_ready),
    .out_data  (buffer_data),
    .out_count (buffer_count),
    .out_last  (buffer_last),
    .empty     (buffer_empty)
  );

  byte_classifier u_classifier (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .in_valid       (buffer_valid),
    .in_ready       (buffer_ready),
    .in_data        (buffer_data),
    .in_count       (buffer_count),
    .in_last        (buffer_last),
    .delimiter      (delimiter),
    .quote          (quote),
    .cls_valid      (cls_valid),
    .cls_ready      (cls_ready),
    .cls_data       (cls_data),
    .cls_count      (cls_count),
    .cls_last       (cls_last),
    .cls_end_mask   (cls_end_mask),
    .cls_column     (cls_column),
    .cls_quote_open (cls_quote_open)
  );

  field_scheduler #(.LANES(LANES)) u_scheduler (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .cls_valid       (cls_valid),
    .cls_ready       (cls_ready),
    .cls_data        (cls_data),
    .cls_count       (cls_count),
    .cls_last        (cls_last),
    .cls_end_mask    (cls_end_mask),
    .cls_column      (cls_column),
    .cls_quote_open  (cls_quote_open),
    .type_we         (type_we),
    .type_addr       (type_addr),
    .type_data       (type_data),
    .table_hold      (table_hold),
    .credit_return   (credit_return),
    .group_valid     (group_valid),
    .group_last      (group_last),
    .view            (view),
    .lane_valid      (lane_valid),
    .lane_offset     (lane_offset),
    .lane_length     (lane_length),
    .lane_too_long   (lane_too_long),
    .lane_quote_open (lane_quote_open),
    .lane_column     (lane_column),
    .lane_record     (lane_record),
    .beyond_count    (beyond_count),
    .idle            (idle)
  );

  for (genvar lane = 0; lane < 2; lane++) begin : g_decimal
    logic [10:0] sideband;
    field_aligner #(.SB(11)) u_aligner (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (1'b0),
      .in_valid     (lane_valid[lane]),
      .view         (view),
      .offset       (lane_offset[6*lane +: 6]),
      .length       (lane_length[6*lane +: 6]),
      .sideband_in  ({lane_too_long[lane], lane_quote_open[lane], lane_record[lane], lane_column[8*lane +: 8]}),
      .out_valid    (field_valid[lane]),
      .field        (field_bytes[320*lane +: 320]),
      .out_length   (field_length[6*lane +: 6]),
      .sideband_out (sideband)
    );
    assign field_too_long[lane] = sideband[10];
    assign field_quote_open[lane] = sideband[9];
    assign field_record[lane] = sideband[8];
    assign field_column[8*lane +: 8] = sideband[7:0];
  end

  // the timestamp aligner runs on every group and carries the group marks
  logic [13:0] timestamp_sideband;

  field_aligner #(.SB(14)) u_aligner_ts (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .in_valid     (group_valid),
    .view         (view),
    .offset       (lane_offset[17:12]),
    .length       (lane_length[17:12]),
    .sideband_in  ({lane_valid[2], group_valid, group_last, lane_too_long[2], lane_quote_open[2], lane_record[2], lane_column[23:16]}),
    .out_valid    (field_valid[2]),
    .field        (field_bytes[959:640]),
    .out_length   (field_length[17:12]),
    .sideband_out (timestamp_sideband)
  );

  assign field_timestamp_valid = field_valid[2] & timestamp_sideband[13];
  assign field_group_valid = field_valid[2] & timestamp_sideband[12];
  assign field_group_last = timestamp_sideband[11];
  assign field_too_long[2] = timestamp_sideband[10];
  assign field_quote_open[2] = timestamp_sideband[9];
  assign field_record[2] = timestamp_sideband[8];
  assign field_column[23:16] = timestamp_sideband[7:0];

endmodule
