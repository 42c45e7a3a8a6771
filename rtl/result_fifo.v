module result_fifo #(
    parameter LANES = 2
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         in_group_valid,
    input  wire         in_group_last,
    input  wire [2:0]   in_slot_valid,
    input  wire [383:0] in_value,
    input  wire [11:0]  in_status,
    input  wire [23:0]  in_column,
    input  wire [2:0]   in_record,

    output reg          out_valid,
    output reg          out_last,
    output reg  [2:0]   out_slot_valid,
    output reg  [319:0] out_value,
    output reg  [11:0]  out_status,
    output reg  [23:0]  out_column,
    output reg  [2:0]   out_record,
    input  wire         out_ready,

    output reg          credit_return,
    output wire         empty
);

    reg  [7:0]   write_pointer;
    reg  [7:0]   read_pointer;
    reg          read_valid;

    wire         ram_empty;
    wire         pop;
    wire         head_free;
    wire         read_take;
    wire         bypass;
    wire         ram_write;
    wire         ram_read;

    wire [191:0] write_word_0;
    wire [191:0] write_word_1;
    wire [127:0] write_word_ts;
    wire [191:0] read_word_0;
    wire [191:0] read_word_1;
    wire [127:0] read_word_ts;

    // entry layout per decimal lane: value, then slot bits in the third word
    assign write_word_0 = {50'd0, in_slot_valid[0], in_record[0], in_status[3:0], in_column[7:0], in_value[127:0]};
    assign write_word_1 = {50'd0, in_slot_valid[1], in_record[1], in_status[7:4], in_column[15:8], in_value[255:128]};
    assign write_word_ts = {49'd0, in_group_last, in_slot_valid[2], in_record[2], in_status[11:8], in_column[23:16], in_value[319:256]};

    // pointers
    // the scheduler never has more than 128 groups outstanding, so a write
    // never meets a full macro
    assign ram_empty = (write_pointer == read_pointer);
    assign pop = out_valid & out_ready;
    assign head_free = ~out_valid | pop;
    assign read_take = read_valid & head_free;
    assign bypass = in_group_valid & ram_empty & ~read_valid & head_free;
    assign ram_write = in_group_valid & ~bypass;
    assign ram_read = ~ram_empty & (~read_valid | read_take);

    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 8'd0;
            read_pointer <= 8'd0;
            read_valid <= 1'b0;
            out_valid <= 1'b0;
            credit_return <= 1'b0;
        end else begin
            if (ram_write) begin
                write_pointer <= write_pointer + 8'd1;
            end
            if (ram_read) begin
                read_pointer <= read_pointer + 8'd1;
            end
            if (ram_read) begin
                read_valid <= 1'b1;
            end else if (read_take) begin
                read_valid <= 1'b0;
            end
            if (head_free) begin
                out_valid <= read_valid | bypass;
            end
            credit_return <= pop;
        end
    end

    // head register, loaded from the macro outputs or straight from the lanes
    wire head_clk;

    clock_gate u_gate_head (
        .clk         (clk),
        .enable      (read_take | bypass),
        .test_enable (scan_en),
        .gated_clk   (head_clk)
    );

    always @(posedge head_clk) begin
        if (read_take) begin
            out_last <= read_word_ts[78];
            out_slot_valid <= {read_word_ts[77], read_word_1[141], read_word_0[141]};
            out_record <= {read_word_ts[76], read_word_1[140], read_word_0[140]};
            out_status <= {read_word_ts[75:72], read_word_1[139:136], read_word_0[139:136]};
            out_column <= {read_word_ts[71:64], read_word_1[135:128], read_word_0[135:128]};
            out_value <= {read_word_ts[63:0], read_word_1[127:0], read_word_0[127:0]};
        end else begin
            out_last <= in_group_last;
            out_slot_valid <= {in_slot_valid[2], LANES > 1 ? in_slot_valid[1] : 1'b0, in_slot_valid[0]};
            out_record <= in_record;
            out_status <= in_status;
            out_column <= in_column;
            out_value <= in_value[319:0];
        end
    end

    assign empty = ~out_valid & ~read_valid & ram_empty;

    // macros
    fifo_ram_128x64 u_ram_d0_0 (
        .clk   (clk),
        .wen   (ram_write),
        .waddr (write_pointer[6:0]),
        .wdata (write_word_0[63:0]),
        .ren   (ram_read),
        .raddr (read_pointer[6:0]),
        .rdata (read_word_0[63:0])
    );

    fifo_ram_128x64 u_ram_d0_1 (
        .clk   (clk),
        .wen   (ram_write),
        .waddr (write_pointer[6:0]),
        .wdata (write_word_0[127:64]),
        .ren   (ram_read),
        .raddr (read_pointer[6:0]),
        .rdata (read_word_0[127:64])
    );

    fifo_ram_128x64 u_ram_d0_2 (
        .clk   (clk),
        .wen   (ram_write),
        .waddr (write_pointer[6:0]),
        .wdata (write_word_0[191:128]),
        .ren   (ram_read),
        .raddr (read_pointer[6:0]),
        .rdata (read_word_0[191:128])
    );

    generate
        if (LANES > 1) begin : lane_1
            fifo_ram_128x64 u_ram_d1_0 (
                .clk   (clk),
                .wen   (ram_write),
                .waddr (write_pointer[6:0]),
                .wdata (write_word_1[63:0]),
                .ren   (ram_read),
                .raddr (read_pointer[6:0]),
                .rdata (read_word_1[63:0])
            );

            fifo_ram_128x64 u_ram_d1_1 (
                .clk   (clk),
                .wen   (ram_write),
                .waddr (write_pointer[6:0]),
                .wdata (write_word_1[127:64]),
                .ren   (ram_read),
                .raddr (read_pointer[6:0]),
                .rdata (read_word_1[127:64])
            );

            fifo_ram_128x64 u_ram_d1_2 (
                .clk   (clk),
                .wen   (ram_write),
                .waddr (write_pointer[6:0]),
                .wdata (write_word_1[191:128]),
                .ren   (ram_read),
                .raddr (read_pointer[6:0]),
                .rdata (read_word_1[191:128])
            );
        end else begin : no_lane_1
            assign read_word_1 = 192'd0;
        end
    endgenerate

    fifo_ram_128x64 u_ram_ts_0 (
        .clk   (clk),
        .wen   (ram_write),
        .waddr (write_pointer[6:0]),
        .wdata (write_word_ts[63:0]),
        .ren   (ram_read),
        .raddr (read_pointer[6:0]),
        .rdata (read_word_ts[63:0])
    );

    fifo_ram_128x64 u_ram_ts_1 (
        .clk   (clk),
        .wen   (ram_write),
        .waddr (write_pointer[6:0]),
        .wdata (write_word_ts[127:64]),
        .ren   (ram_read),
        .raddr (read_pointer[6:0]),
        .rdata (read_word_ts[127:64])
    );

endmodule
