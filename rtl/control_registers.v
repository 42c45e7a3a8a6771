module control_registers #(
    parameter LANES = 2
) (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        request_level,
    input  wire        request_dropped,
    input  wire        request_we,
    input  wire [11:0] request_addr,
    input  wire [31:0] request_wdata,
    output reg         ack_level,
    output reg  [31:0] read_data,

    output reg         access_valid,
    output reg         access_we,
    output reg  [11:0] access_addr,
    output reg  [31:0] access_wdata,
    input  wire        access_done,
    input  wire [31:0] access_rdata,

    output reg         enable,
    output reg         discard,
    output reg  [7:0]  delimiter,
    output reg  [7:0]  quote,

    input  wire        discarding,
    input  wire        beat_valid,
    input  wire        beat_ready,
    input  wire        cls_valid,
    input  wire        cls_ready,
    input  wire        scheduler_idle,
    input  wire        group_dispatched,
    input  wire        group_popped,
    input  wire        merger_idle,
    input  wire        buffer_empty,
    input  wire        fifo_empty,

    input  wire        result_valid,
    input  wire [2:0]  result_slot,
    input  wire [2:0]  result_overflow,
    input  wire [2:0]  result_error,
    input  wire [2:0]  beyond_count
);

    localparam STATE_IDLE = 2'd0;
    localparam STATE_DECODE = 2'd1;
    localparam STATE_TABLE = 2'd2;

    localparam ADDR_CONTROL = 9'h000;
    localparam ADDR_STATUS = 9'h001;
    localparam ADDR_CHARACTERS = 9'h002;
    localparam ADDR_VERSION = 9'h003;
    localparam ADDR_OVERFLOW_COUNT = 9'h004;
    localparam ADDR_FORMAT_ERROR_COUNT = 9'h005;

    wire        request_seen;
    reg  [1:0]  request_settle;
    reg         request_fresh;
    reg         access_stale;
    reg  [1:0]  state;

    wire        local_access;
    wire        table_access;
    wire        control_write;
    wire        overflow_write;
    wire        format_error_write;
    reg  [31:0] local_rdata;

    reg  [7:0]  beats_in_flight;
    reg  [7:0]  groups_in_flight;
    reg         idle;

    reg  [1:0]  overflow_increment;
    reg  [3:0]  format_error_increment;
    reg  [31:0] overflow_count;
    reg  [31:0] format_error_count;
    wire [31:0] overflow_base;
    wire [31:0] format_error_base;
    wire [32:0] overflow_sum;
    wire [32:0] format_error_sum;
    wire [2:0]  slot_overflow;
    wire [2:0]  slot_format_error;

    synchronizer #(
        .WIDTH (1)
    ) u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (request_level),
        .q     (request_seen)
    );

    // stale request detection
    // the synchronizer output is valid two cycles after reset, and a request
    // that is still high then was raised before the reset ended
    always @(posedge clk) begin
        if (!rst_n) begin
            request_settle <= 2'b00;
            request_fresh <= 1'b0;
        end else begin
            request_settle <= {request_settle[0], 1'b1};
            if (request_settle[1] && !request_seen) begin
                request_fresh <= 1'b1;
            end
        end
    end

    // request sequencing
    always @(posedge clk) begin
        if (!rst_n) begin
            state <= STATE_IDLE;
            ack_level <= 1'b0;
            access_valid <= 1'b0;
        end else begin
            access_valid <= 1'b0;
            if (ack_level && !request_seen) begin
                ack_level <= 1'b0;
            end
            case (state)
                STATE_IDLE: begin
                    if (request_seen && !ack_level) begin
                        state <= STATE_DECODE;
                    end
                end
                STATE_DECODE: begin
                    if (table_access) begin
                        access_valid <= 1'b1;
                        state <= STATE_TABLE;
                    end else begin
                        ack_level <= 1'b1;
                        state <= STATE_IDLE;
                    end
                end
                STATE_TABLE: begin
                    if (access_done) begin
                        ack_level <= 1'b1;
                        state <= STATE_IDLE;
                    end
                end
                default: begin
                    state <= STATE_IDLE;
                end
            endcase
        end
    end

    // request capture from the held register-port fields
    // The register port's mark that the host dropped its request since the
    // core reset changes only while reg_req is low or the core reset is seen
    // on reg_clk, so it is taken here with the held fields. A request is new
    // only if this core's own test and the mark both find it new.
    always @(posedge clk) begin
        if (state == STATE_IDLE && request_seen && !ack_level) begin
            access_we <= request_we;
            access_addr <= request_addr;
            access_wdata <= request_wdata;
            access_stale <= ~(request_fresh & request_dropped);
        end
    end

    assign local_access = (access_addr[11:9] == 3'b000);
    assign table_access = (access_addr[11] == 1'b0) && (access_addr[10:9] != 2'b00);
    assign control_write = (state == STATE_DECODE) && access_we && local_access && (access_addr[8:0] == ADDR_CONTROL);
    assign overflow_write = (state == STATE_DECODE) && access_we && local_access && (access_addr[8:0] == ADDR_OVERFLOW_COUNT);
    assign format_error_write = (state == STATE_DECODE) && access_we && local_access && (access_addr[8:0] == ADDR_FORMAT_ERROR_COUNT);

    always @(*) begin
        local_rdata = 32'd0;
        if (local_access) begin
            case (access_addr[8:0])
                ADDR_CONTROL: local_rdata = {30'd0, discard, enable};
                ADDR_STATUS: local_rdata = {29'd0, idle, discarding, enable};
                ADDR_CHARACTERS: local_rdata = {16'd0, quote, delimiter};
                ADDR_VERSION: local_rdata = 32'h00010000 | LANES;
                ADDR_OVERFLOW_COUNT: local_rdata = overflow_count;
                ADDR_FORMAT_ERROR_COUNT: local_rdata = format_error_count;
                default: local_rdata = 32'd0;
            endcase
        end
    end

    // read data, held for the register port
    always @(posedge clk) begin
        if (state == STATE_DECODE && !table_access) begin
            read_data <= access_we ? 32'd0 : local_rdata;
        end else if (state == STATE_TABLE && access_done) begin
            read_data <= access_rdata;
        end
    end

    // control and characters
    // a request that was pending when the reset ended cannot set enable
    always @(posedge clk) begin
        if (!rst_n) begin
            enable <= 1'b0;
            discard <= 1'b0;
            delimiter <= 8'h2c;
            quote <= 8'h22;
        end else if (state == STATE_DECODE && access_we && local_access) begin
            if (control_write) begin
                if (!access_stale) begin
                    enable <= access_wdata[0];
                end
                discard <= access_wdata[1];
            end
            if (access_addr[8:0] == ADDR_CHARACTERS) begin
                delimiter <= access_wdata[7:0];
                quote <= access_wdata[15:8];
            end
        end
    end

    // idle tracking
    always @(posedge clk) begin
        if (!rst_n) begin
            beats_in_flight <= 8'd0;
            groups_in_flight <= 8'd0;
            idle <= 1'b0;
        end else begin
            beats_in_flight <= beats_in_flight + {7'd0, beat_valid & beat_ready} - {7'd0, cls_valid & cls_ready};
            groups_in_flight <= groups_in_flight + {7'd0, group_dispatched} - {7'd0, group_popped};
            idle <= (beats_in_flight == 8'd0) && !beat_valid && buffer_empty && scheduler_idle && (groups_in_flight == 8'd0) && fifo_empty && merger_idle;
        end
    end

    // error counters
    assign slot_overflow = result_slot & result_overflow;
    assign slot_format_error = result_slot & result_error;

    always @(posedge clk) begin
        if (!rst_n) begin
            overflow_increment <= 2'd0;
            format_error_increment <= 4'd0;
        end else begin
            overflow_increment <= 2'd0;
            format_error_increment <= {1'b0, beyond_count};
            if (result_valid) begin
                overflow_increment <= {1'b0, slot_overflow[0]} + {1'b0, slot_overflow[1]} + {1'b0, slot_overflow[2]};
                format_error_increment <= {1'b0, beyond_count} + {3'd0, slot_format_error[0]} + {3'd0, slot_format_error[1]} + {3'd0, slot_format_error[2]};
            end
        end
    end

    // a write clears first, then the increment of the same cycle is added
    assign overflow_base = overflow_write ? 32'd0 : overflow_count;
    assign format_error_base = format_error_write ? 32'd0 : format_error_count;
    assign overflow_sum = {1'b0, overflow_base} + {31'd0, overflow_increment};
    assign format_error_sum = {1'b0, format_error_base} + {29'd0, format_error_increment};

    always @(posedge clk) begin
        if (!rst_n) begin
            overflow_count <= 32'd0;
            format_error_count <= 32'd0;
        end else begin
            overflow_count <= overflow_sum[32] ? 32'hffffffff : overflow_sum[31:0];
            format_error_count <= format_error_sum[32] ? 32'hffffffff : format_error_sum[31:0];
        end
    end

endmodule
