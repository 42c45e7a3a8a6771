module galeforce_pce #(
    parameter LANES = 2
) (
    input  wire           core_clk,
    input  wire           reg_clk,
    input  wire           core_rst_n,
    input  wire           reg_rst_n,

    input  wire [255:0]   s_axis_tdata,
    input  wire [31:0]    s_axis_tkeep,
    input  wire           s_axis_tlast,
    input  wire           s_axis_tvalid,
    output wire           s_axis_tready,

    output wire           m_axis_tvalid,
    input  wire           m_axis_tready,
    output wire           m_axis_tlast,
    output wire [2:0]     m_axis_slot_valid,
    output wire [2:0]     m_axis_slot_record,
    output wire [383:0]   m_axis_value,
    output wire [23:0]    m_axis_column,
    output wire [11:0]    m_axis_status,
    output wire           m_axis_restart,

    input  wire           reg_req,
    input  wire           reg_we,
    input  wire [11:0]    reg_addr,
    input  wire [31:0]    reg_wdata,
    output wire           reg_ack,
    output wire [31:0]    reg_rdata,

    input  wire           scan_en,
    input  wire [15:0]    scan_in,
    output wire [15:0]    scan_out
);

    wire         core_reset_n;
    wire         reg_reset_n;

    wire         enable;
    wire         discard;
    wire         discarding;
    wire [7:0]   delimiter;
    wire [7:0]   quote;

    wire         ingress_valid;
    wire [255:0] ingress_data;
    wire [5:0]   ingress_count;
    wire         ingress_last;
    wire         ingress_ready;

    wire         buffer_valid;
    wire [255:0] buffer_data;
    wire [5:0]   buffer_count;
    wire         buffer_last;
    wire         buffer_ready;
    wire         buffer_empty;

    wire         cls_valid;
    wire [255:0] cls_data;
    wire [5:0]   cls_count;
    wire         cls_last;
    wire [31:0]  cls_end_mask;
    wire [8:0]   cls_column;
    wire         cls_quote_open;
    wire         cls_ready;

    wire         type_we;
    wire [7:0]   type_addr;
    wire [1:0]   type_data;
    wire         table_hold;
    wire         credit_return;

    wire         dispatch_valid;
    wire         dispatch_last;
    wire [511:0] dispatch_view;
    wire [2:0]   lane_valid;
    wire [17:0]  lane_offset;
    wire [17:0]  lane_length;
    wire [2:0]   lane_too_long;
    wire [2:0]   lane_quote_open;
    wire [23:0]  lane_column;
    wire [2:0]   lane_record;
    wire [2:0]   beyond_count;
    wire         scheduler_idle;

    wire [2:0]   desc_ce;
    wire         desc_we;
    wire [23:0]  desc_addr;
    wire [63:0]  desc_wdata;
    wire [63:0]  descriptor_0;
    wire [63:0]  descriptor_1;
    wire [63:0]  descriptor_ts;
    wire         mask_ce;
    wire         mask_we;
    wire [7:0]   mask_addr;
    wire [127:0] mask_wdata;
    wire [127:0] format_mask;

    wire         aligned_valid_0;
    wire [319:0] aligned_field_0;
    wire [5:0]   aligned_length_0;
    wire [10:0]  aligned_sideband_0;
    wire         aligned_valid_ts;
    wire [319:0] aligned_field_ts;
    wire [5:0]   aligned_length_ts;
    wire [12:0]  aligned_sideband_ts;
    wire         timestamp_valid;

    wire [2:0]   result_valid;
    wire [383:0] result_value;
    wire [11:0]  result_status;
    wire [23:0]  result_column;
    wire [2:0]   result_record;
    wire         result_group_valid;
    wire         result_group_last;

    wire         fifo_valid;
    wire         fifo_last;
    wire [2:0]   fifo_slot_valid;
    wire [319:0] fifo_value;
    wire [11:0]  fifo_status;
    wire [23:0]  fifo_column;
    wire [2:0]   fifo_record;
    wire         fifo_ready;
    wire         fifo_empty;
    wire         merger_idle;

    wire         request_level;
    wire         request_dropped;
    wire         request_we;
    wire [11:0]  request_addr;
    wire [31:0]  request_wdata;
    wire         ack_level;
    wire [31:0]  read_data;

    wire         access_valid;
    wire         access_we;
    wire [11:0]  access_addr;
    wire [31:0]  access_wdata;
    wire         access_done;
    wire [31:0]  access_rdata;

    // resets
    reset_synchronizer u_core_reset_sync (
        .clk       (core_clk),
        .raw_rst_n (core_rst_n),
        .rst_n     (core_reset_n)
    );

    reset_synchronizer u_reg_reset_sync (
        .clk       (reg_clk),
        .raw_rst_n (reg_rst_n),
        .rst_n     (reg_reset_n)
    );

    // input stream
    stream_ingress u_ingress (
        .clk           (core_clk),
        .rst_n         (core_reset_n),
        .scan_en       (scan_en),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tkeep  (s_axis_tkeep),
        .s_axis_tlast  (s_axis_tlast),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tready (s_axis_tready),
        .enable        (enable),
        .discard       (discard),
        .beat_valid    (ingress_valid),
        .beat_data     (ingress_data),
        .beat_count    (ingress_count),
        .beat_last     (ingress_last),
        .beat_ready    (ingress_ready),
        .discarding    (discarding)
    );

    beat_buffer u_beat_buffer (
        .clk       (core_clk),
        .rst_n     (core_reset_n),
        .scan_en   (scan_en),
        .in_valid  (ingress_valid),
        .in_data   (ingress_data),
        .in_count  (ingress_count),
        .in_last   (ingress_last),
        .in_ready  (ingress_ready),
        .out_valid (buffer_valid),
        .out_data  (buffer_data),
        .out_count (buffer_count),
        .out_last  (buffer_last),
        .out_ready (buffer_ready),
        .empty     (buffer_empty)
    );

    byte_classifier u_classifier (
        .clk            (core_clk),
        .rst_n          (core_reset_n),
        .scan_en        (scan_en),
        .in_valid       (buffer_valid),
        .in_data        (buffer_data),
        .in_count       (buffer_count),
        .in_last        (buffer_last),
        .in_ready       (buffer_ready),
        .delimiter      (delimiter),
        .quote          (quote),
        .cls_valid      (cls_valid),
        .cls_data       (cls_data),
        .cls_count      (cls_count),
        .cls_last       (cls_last),
        .cls_end_mask   (cls_end_mask),
        .cls_column     (cls_column),
        .cls_quote_open (cls_quote_open),
        .cls_ready      (cls_ready)
    );

    // group dispatch
    field_scheduler #(
        .LANES (LANES)
    ) u_scheduler (
        .clk             (core_clk),
        .rst_n           (core_reset_n),
        .scan_en         (scan_en),
        .cls_valid       (cls_valid),
        .cls_data        (cls_data),
        .cls_count       (cls_count),
        .cls_last        (cls_last),
        .cls_end_mask    (cls_end_mask),
        .cls_column      (cls_column),
        .cls_quote_open  (cls_quote_open),
        .cls_ready       (cls_ready),
        .type_we         (type_we),
        .type_addr       (type_addr),
        .type_data       (type_data),
        .table_hold      (table_hold),
        .credit_return   (credit_return),
        .group_valid     (dispatch_valid),
        .group_last      (dispatch_last),
        .view            (dispatch_view),
        .lane_valid      (lane_valid),
        .lane_offset     (lane_offset),
        .lane_length     (lane_length),
        .lane_too_long   (lane_too_long),
        .lane_quote_open (lane_quote_open),
        .lane_column     (lane_column),
        .lane_record     (lane_record),
        .beyond_count    (beyond_count),
        .idle            (scheduler_idle)
    );

    // column tables
    sram_256x64 u_desc_ram_0 (
        .clk   (core_clk),
        .ce    (desc_ce[0]),
        .we    (desc_we),
        .addr  (desc_addr[7:0]),
        .wdata (desc_wdata),
        .rdata (descriptor_0)
    );

    sram_256x64 u_desc_ram_ts (
        .clk   (core_clk),
        .ce    (desc_ce[2]),
        .we    (desc_we),
        .addr  (desc_addr[23:16]),
        .wdata (desc_wdata),
        .rdata (descriptor_ts)
    );

    sram_256x128 u_mask_ram (
        .clk   (core_clk),
        .ce    (mask_ce),
        .we    (mask_we),
        .addr  (mask_addr),
        .wdata (mask_wdata),
        .rdata (format_mask)
    );

    // decimal lane 0
    field_aligner #(
        .SB (11)
    ) u_aligner_0 (
        .clk          (core_clk),
        .rst_n        (core_reset_n),
        .scan_en      (scan_en),
        .in_valid     (lane_valid[0]),
        .view         (dispatch_view),
        .offset       (lane_offset[5:0]),
        .length       (lane_length[5:0]),
        .sideband_in  ({lane_too_long[0], lane_quote_open[0], lane_record[0], lane_column[7:0]}),
        .out_valid    (aligned_valid_0),
        .field        (aligned_field_0),
        .out_length   (aligned_length_0),
        .sideband_out (aligned_sideband_0)
    );

    decimal_converter u_decimal_0 (
        .clk        (core_clk),
        .rst_n      (core_reset_n),
        .scan_en    (scan_en),
        .in_valid   (aligned_valid_0),
        .field      (aligned_field_0),
        .length     (aligned_length_0),
        .too_long   (aligned_sideband_0[10]),
        .quote_open (aligned_sideband_0[9]),
        .record     (aligned_sideband_0[8]),
        .column     (aligned_sideband_0[7:0]),
        .descriptor (descriptor_0),
        .quote      (quote),
        .out_valid  (result_valid[0]),
        .out_value  (result_value[127:0]),
        .out_status (result_status[3:0]),
        .out_column (result_column[7:0]),
        .out_record (result_record[0])
    );

    // decimal lane 1
    generate
        if (LANES > 1) begin : lane_1
            wire         aligned_valid_1;
            wire [319:0] aligned_field_1;
            wire [5:0]   aligned_length_1;
            wire [10:0]  aligned_sideband_1;

            sram_256x64 u_desc_ram_1 (
                .clk   (core_clk),
                .ce    (desc_ce[1]),
                .we    (desc_we),
                .addr  (desc_addr[15:8]),
                .wdata (desc_wdata),
                .rdata (descriptor_1)
            );

            field_aligner #(
                .SB (11)
            ) u_aligner_1 (
                .clk          (core_clk),
                .rst_n        (core_reset_n),
                .scan_en      (scan_en),
                .in_valid     (lane_valid[1]),
                .view         (dispatch_view),
                .offset       (lane_offset[11:6]),
                .length       (lane_length[11:6]),
                .sideband_in  ({lane_too_long[1], lane_quote_open[1], lane_record[1], lane_column[15:8]}),
                .out_valid    (aligned_valid_1),
                .field        (aligned_field_1),
                .out_length   (aligned_length_1),
                .sideband_out (aligned_sideband_1)
            );

            decimal_converter u_decimal_1 (
                .clk        (core_clk),
                .rst_n      (core_reset_n),
                .scan_en    (scan_en),
                .in_valid   (aligned_valid_1),
                .field      (aligned_field_1),
                .length     (aligned_length_1),
                .too_long   (aligned_sideband_1[10]),
                .quote_open (aligned_sideband_1[9]),
                .record     (aligned_sideband_1[8]),
                .column     (aligned_sideband_1[7:0]),
                .descriptor (descriptor_1),
                .quote      (quote),
                .out_valid  (result_valid[1]),
                .out_value  (result_value[255:128]),
                .out_status (result_status[7:4]),
                .out_column (result_column[15:8]),
                .out_record (result_record[1])
            );
        end else begin : no_lane_1
            assign descriptor_1 = 64'd0;
            assign result_valid[1] = 1'b0;
            assign result_value[255:128] = 128'd0;
            assign result_status[7:4] = 4'd0;
            assign result_column[15:8] = 8'd0;
            assign result_record[1] = 1'b0;
        end
    endgenerate

    // timestamp lane, which also carries every group to the result fifo
    field_aligner #(
        .SB (13)
    ) u_aligner_ts (
        .clk          (core_clk),
        .rst_n        (core_reset_n),
        .scan_en      (scan_en),
        .in_valid     (dispatch_valid),
        .view         (dispatch_view),
        .offset       (lane_offset[17:12]),
        .length       (lane_length[17:12]),
        .sideband_in  ({dispatch_last, lane_valid[2], lane_too_long[2], lane_quote_open[2], lane_record[2], lane_column[23:16]}),
        .out_valid    (aligned_valid_ts),
        .field        (aligned_field_ts),
        .out_length   (aligned_length_ts),
        .sideband_out (aligned_sideband_ts)
    );

    assign timestamp_valid = aligned_valid_ts & aligned_sideband_ts[11];

    timestamp_parser u_timestamp (
        .clk             (core_clk),
        .rst_n           (core_reset_n),
        .scan_en         (scan_en),
        .in_valid        (timestamp_valid),
        .field           (aligned_field_ts),
        .length          (aligned_length_ts),
        .too_long        (aligned_sideband_ts[10]),
        .quote_open      (aligned_sideband_ts[9]),
        .record          (aligned_sideband_ts[8]),
        .column          (aligned_sideband_ts[7:0]),
        .descriptor      (descriptor_ts),
        .format_mask     (format_mask),
        .quote           (quote),
        .group_valid     (aligned_valid_ts),
        .group_last      (aligned_sideband_ts[12]),
        .out_valid       (result_valid[2]),
        .out_value       (result_value[383:256]),
        .out_status      (result_status[11:8]),
        .out_column      (result_column[23:16]),
        .out_record      (result_record[2]),
        .out_group_valid (result_group_valid),
        .out_group_last  (result_group_last)
    );

    // output stream
    result_fifo #(
        .LANES (LANES)
    ) u_result_fifo (
        .clk             (core_clk),
        .rst_n           (core_reset_n),
        .scan_en         (scan_en),
        .in_group_valid  (result_group_valid),
        .in_group_last   (result_group_last),
        .in_slot_valid   (result_valid),
        .in_value        (result_value),
        .in_status       (result_status),
        .in_column       (result_column),
        .in_record       (result_record),
        .out_valid       (fifo_valid),
        .out_last        (fifo_last),
        .out_slot_valid  (fifo_slot_valid),
        .out_value       (fifo_value),
        .out_status      (fifo_status),
        .out_column      (fifo_column),
        .out_record      (fifo_record),
        .out_ready       (fifo_ready),
        .credit_return   (credit_return),
        .empty           (fifo_empty)
    );

    output_merger u_merger (
        .clk                (core_clk),
        .rst_n              (core_reset_n),
        .scan_en            (scan_en),
        .in_valid           (fifo_valid),
        .in_last            (fifo_last),
        .in_slot_valid      (fifo_slot_valid),
        .in_value           (fifo_value),
        .in_status          (fifo_status),
        .in_column          (fifo_column),
        .in_record          (fifo_record),
        .in_ready           (fifo_ready),
        .m_axis_tvalid      (m_axis_tvalid),
        .m_axis_tready      (m_axis_tready),
        .m_axis_tlast       (m_axis_tlast),
        .m_axis_slot_valid  (m_axis_slot_valid),
        .m_axis_slot_record (m_axis_slot_record),
        .m_axis_value       (m_axis_value),
        .m_axis_column      (m_axis_column),
        .m_axis_status      (m_axis_status),
        .m_axis_restart     (m_axis_restart),
        .idle               (merger_idle)
    );

    // register port and control
    register_port u_register_port (
        .clk            (reg_clk),
        .rst_n          (reg_reset_n),
        .core_raw_rst_n (core_rst_n),
        .reg_req        (reg_req),
        .reg_we         (reg_we),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .reg_ack        (reg_ack),
        .reg_rdata      (reg_rdata),
        .request_level  (request_level),
        .request_dropped (request_dropped),
        .request_we     (request_we),
        .request_addr   (request_addr),
        .request_wdata  (request_wdata),
        .ack_level      (ack_level),
        .read_data      (read_data)
    );

    control_registers #(
        .LANES (LANES)
    ) u_control (
        .clk              (core_clk),
        .rst_n            (core_reset_n),
        .request_level    (request_level),
        .request_dropped  (request_dropped),
        .request_we       (request_we),
        .request_addr     (request_addr),
        .request_wdata    (request_wdata),
        .ack_level        (ack_level),
        .read_data        (read_data),
        .access_valid     (access_valid),
        .access_we        (access_we),
        .access_addr      (access_addr),
        .access_wdata     (access_wdata),
        .access_done      (access_done),
        .access_rdata     (access_rdata),
        .enable           (enable),
        .discard          (discard),
        .delimiter        (delimiter),
        .quote            (quote),
        .discarding       (discarding),
        .beat_valid       (ingress_valid),
        .beat_ready       (ingress_ready),
        .cls_valid        (cls_valid),
        .cls_ready        (cls_ready),
        .scheduler_idle   (scheduler_idle),
        .group_dispatched (dispatch_valid),
        .group_popped     (credit_return),
        .merger_idle      (merger_idle),
        .buffer_empty     (buffer_empty),
        .fifo_empty       (fifo_empty),
        .result_valid     (result_group_valid),
        .result_slot      (result_valid),
        .result_overflow  ({result_status[9], result_status[5], result_status[1]}),
        .result_error     ({result_status[11], result_status[7], result_status[3]}),
        .beyond_count     (beyond_count)
    );

    table_loader #(
        .LANES (LANES)
    ) u_table_loader (
        .clk          (core_clk),
        .rst_n        (core_reset_n),
        .scan_en      (scan_en),
        .access_valid (access_valid),
        .access_we    (access_we),
        .access_addr  (access_addr),
        .access_wdata (access_wdata),
        .access_done  (access_done),
        .access_rdata (access_rdata),
        .lane_valid   (lane_valid),
        .lane_column  (lane_column),
        .table_hold   (table_hold),
        .type_we      (type_we),
        .type_addr    (type_addr),
        .type_data    (type_data),
        .desc_ce      (desc_ce),
        .desc_we      (desc_we),
        .desc_addr    (desc_addr),
        .desc_wdata   (desc_wdata),
        .desc_rdata   (descriptor_0),
        .mask_ce      (mask_ce),
        .mask_we      (mask_we),
        .mask_addr    (mask_addr),
        .mask_wdata   (mask_wdata),
        .mask_rdata   (format_mask)
    );

    // spare cell groups for metal-only changes
    // The floorplan places the first ten in the south band and beside the
    // scheduler and the output merger, the two beside the register port with
    // reg_clk flip-flops too, and the rest on a grid over the core.
    spare_group #(.REG_CLK_FLOPS(2)) u_spare_0 (.core_clk(core_clk), .reg_clk(reg_clk));
    spare_group #(.REG_CLK_FLOPS(2)) u_spare_1 (.core_clk(core_clk), .reg_clk(reg_clk));
    spare_group u_spare_2 (.core_clk(core_clk), .reg_clk(1'b0));
    spare_group u_spare_3 (.core_clk(core_clk), .reg_clk(1'b0));
    spare_group u_spare_4 (.core_clk(core_clk), .reg_clk(1'b0));
    spare_group u_spare_5 (.core_clk(core_clk), .reg_clk(1'b0));
    spare_group u_spare_6 (.core_clk(core_clk), .reg_clk(1'b0));
    spare_group u_spare_7 (.core_clk(core_clk), .reg_clk(1'b0));
    spare_group u_spare_8 (.core_clk(core_clk), .reg_clk(1'b0));
    spare_group u_spare_9 (.core_clk(core_clk), .reg_clk(1'b0));
    spare_group u_spare_10 (.core_clk(core_clk), .reg_clk(1'b0));
    spare_group u_spare_11 (.core_clk(core_clk), .reg_clk(1'b0));
    spare_group u_spare_12 (.core_clk(core_clk), .reg_clk(1'b0));
    spare_group u_spare_13 (.core_clk(core_clk), .reg_clk(1'b0));
    spare_group u_spare_14 (.core_clk(core_clk), .reg_clk(1'b0));
    spare_group u_spare_15 (.core_clk(core_clk), .reg_clk(1'b0));
    spare_group u_spare_16 (.core_clk(core_clk), .reg_clk(1'b0));
    spare_group u_spare_17 (.core_clk(core_clk), .reg_clk(1'b0));
    spare_group u_spare_18 (.core_clk(core_clk), .reg_clk(1'b0));
    spare_group u_spare_19 (.core_clk(core_clk), .reg_clk(1'b0));
    spare_group u_spare_20 (.core_clk(core_clk), .reg_clk(1'b0));
    spare_group u_spare_21 (.core_clk(core_clk), .reg_clk(1'b0));
    spare_group u_spare_22 (.core_clk(core_clk), .reg_clk(1'b0));
    spare_group u_spare_23 (.core_clk(core_clk), .reg_clk(1'b0));
    spare_group u_spare_24 (.core_clk(core_clk), .reg_clk(1'b0));
    spare_group u_spare_25 (.core_clk(core_clk), .reg_clk(1'b0));
    spare_group u_spare_26 (.core_clk(core_clk), .reg_clk(1'b0));
    spare_group u_spare_27 (.core_clk(core_clk), .reg_clk(1'b0));
    spare_group u_spare_28 (.core_clk(core_clk), .reg_clk(1'b0));
    spare_group u_spare_29 (.core_clk(core_clk), .reg_clk(1'b0));
    spare_group u_spare_30 (.core_clk(core_clk), .reg_clk(1'b0));
    spare_group u_spare_31 (.core_clk(core_clk), .reg_clk(1'b0));
    spare_group u_spare_32 (.core_clk(core_clk), .reg_clk(1'b0));
    spare_group u_spare_33 (.core_clk(core_clk), .reg_clk(1'b0));
    spare_group u_spare_34 (.core_clk(core_clk), .reg_clk(1'b0));
    spare_group u_spare_35 (.core_clk(core_clk), .reg_clk(1'b0));
    spare_group u_spare_36 (.core_clk(core_clk), .reg_clk(1'b0));
    spare_group u_spare_37 (.core_clk(core_clk), .reg_clk(1'b0));
    spare_group u_spare_38 (.core_clk(core_clk), .reg_clk(1'b0));
    spare_group u_spare_39 (.core_clk(core_clk), .reg_clk(1'b0));
    spare_group u_spare_40 (.core_clk(core_clk), .reg_clk(1'b0));
    spare_group u_spare_41 (.core_clk(core_clk), .reg_clk(1'b0));
    spare_group u_spare_42 (.core_clk(core_clk), .reg_clk(1'b0));
    spare_group u_spare_43 (.core_clk(core_clk), .reg_clk(1'b0));
    spare_group u_spare_44 (.core_clk(core_clk), .reg_clk(1'b0));
    spare_group u_spare_45 (.core_clk(core_clk), .reg_clk(1'b0));
    spare_group u_spare_46 (.core_clk(core_clk), .reg_clk(1'b0));
    spare_group u_spare_47 (.core_clk(core_clk), .reg_clk(1'b0));
    spare_group u_spare_48 (.core_clk(core_clk), .reg_clk(1'b0));
    spare_group u_spare_49 (.core_clk(core_clk), .reg_clk(1'b0));
    spare_group u_spare_50 (.core_clk(core_clk), .reg_clk(1'b0));
    spare_group u_spare_51 (.core_clk(core_clk), .reg_clk(1'b0));
    spare_group u_spare_52 (.core_clk(core_clk), .reg_clk(1'b0));
    spare_group u_spare_53 (.core_clk(core_clk), .reg_clk(1'b0));
    spare_group u_spare_54 (.core_clk(core_clk), .reg_clk(1'b0));
    spare_group u_spare_55 (.core_clk(core_clk), .reg_clk(1'b0));
    spare_group u_spare_56 (.core_clk(core_clk), .reg_clk(1'b0));
    spare_group u_spare_57 (.core_clk(core_clk), .reg_clk(1'b0));
    spare_group u_spare_58 (.core_clk(core_clk), .reg_clk(1'b0));
    spare_group u_spare_59 (.core_clk(core_clk), .reg_clk(1'b0));
    spare_group u_spare_60 (.core_clk(core_clk), .reg_clk(1'b0));
    spare_group u_spare_61 (.core_clk(core_clk), .reg_clk(1'b0));
    spare_group u_spare_62 (.core_clk(core_clk), .reg_clk(1'b0));
    spare_group u_spare_63 (.core_clk(core_clk), .reg_clk(1'b0));

    // scan chains are stitched after placement
    assign scan_out = 16'd0;

endmodule
