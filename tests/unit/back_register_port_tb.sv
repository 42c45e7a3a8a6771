`timescale 1ps/1ps

module back_register_port_tb;

    // the core_clk period is the design file's, given by +period_ns
    integer    core_half;
    real       core_period_ns;
    localparam REG_HALF = 2500;
    localparam CORE_RESET_CYCLES = 32;
    localparam REG_RESET_CYCLES = 7;

    reg          core_clk = 1'b0;
    reg          reg_clk = 1'b0;
    reg          core_rst_n = 1'b0;
    reg          reg_rst_n = 1'b0;

    reg          reg_req = 1'b0;
    reg          reg_we = 1'b0;
    reg  [11:0]  reg_addr = 12'd0;
    reg  [31:0]  reg_wdata = 32'd0;
    wire         reg_ack;
    wire [31:0]  reg_rdata;

    reg          result_valid = 1'b0;
    reg  [2:0]   result_slot = 3'd0;
    reg  [2:0]   result_overflow = 3'd0;
    reg  [2:0]   result_error = 3'd0;
    reg  [2:0]   beyond_count = 3'd0;

    wire         core_reset_n;
    wire         reg_reset_n;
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
    wire         enable;
    wire         discard;
    wire [7:0]   delimiter;
    wire [7:0]   quote;
    wire         table_hold;
    wire         type_we;
    wire [7:0]   type_addr;
    wire [1:0]   type_data;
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

    integer errors = 0;
    integer serves = 0;
    time    last_ack_time = 0;
    time    release_time = 0;
    integer reg_phase;

    initial begin
        if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
            $display("FAIL back_register_port_tb: no +period_ns given");
            $finish;
        end
        core_half = $rtoi(core_period_ns * 500.0 + 0.5);
        forever #(core_half) core_clk = ~core_clk;
    end

    initial begin
        reg_phase = $urandom_range(0, 2 * REG_HALF - 1);
        #(reg_phase);
        forever #REG_HALF reg_clk = ~reg_clk;
    end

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

    register_port u_register_port (
        .clk             (reg_clk),
        .rst_n           (reg_reset_n),
        .core_raw_rst_n  (core_rst_n),
        .reg_req         (reg_req),
        .reg_we          (reg_we),
        .reg_addr        (reg_addr),
        .reg_wdata       (reg_wdata),
        .reg_ack         (reg_ack),
        .reg_rdata       (reg_rdata),
        .request_level   (request_level),
        .request_dropped (request_dropped),
        .request_we      (request_we),
        .request_addr    (request_addr),
        .request_wdata   (request_wdata),
        .ack_level       (ack_level),
        .read_data       (read_data)
    );

    control_registers #(
        .LANES (2)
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
        .discarding       (1'b0),
        .beat_valid       (1'b0),
        .beat_ready       (1'b1),
        .cls_valid        (1'b0),
        .cls_ready        (1'b1),
        .scheduler_idle   (1'b1),
        .group_dispatched (1'b0),
        .group_popped     (1'b0),
        .merger_idle      (1'b1),
        .buffer_empty     (1'b1),
        .fifo_empty       (1'b1),
        .result_valid     (result_valid),
        .result_slot      (result_slot),
        .result_overflow  (result_overflow),
        .result_error     (result_error),
        .beyond_count     (beyond_count)
    );

    table_loader #(
        .LANES (2)
    ) u_table_loader (
        .clk          (core_clk),
        .rst_n        (core_reset_n),
        .scan_en      (1'b0),
        .access_valid (access_valid),
        .access_we    (access_we),
        .access_addr  (access_addr),
        .access_wdata (access_wdata),
        .access_done  (access_done),
        .access_rdata (access_rdata),
        .lane_valid   (3'd0),
        .lane_column  (24'd0),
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

    sram_256x64 u_desc_ram_0 (
        .clk   (core_clk),
        .ce    (desc_ce[0]),
        .we    (desc_we),
        .addr  (desc_addr[7:0]),
        .wdata (desc_wdata),
        .rdata (descriptor_0)
    );

    sram_256x64 u_desc_ram_1 (
        .clk   (core_clk),
        .ce    (desc_ce[1]),
        .we    (desc_we),
        .addr  (desc_addr[15:8]),
        .wdata (desc_wdata),
        .rdata (descriptor_1)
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

    // acknowledge rule: reg_ack is low at every reg_clk edge whose third
    // previous edge saw either reset low
    reg [3:0] core_reset_seen_history = 4'b1111;
    reg [3:0] reg_reset_seen_history = 4'b1111;

    always @(posedge reg_clk) begin
        core_reset_seen_history <= {core_reset_seen_history[2:0], core_rst_n};
        reg_reset_seen_history <= {reg_reset_seen_history[2:0], reg_rst_n};
        if (reg_ack && (!core_reset_seen_history[2] || !reg_reset_seen_history[2])) begin
            $display("FAIL reg_ack high at %0t within a reset", $time);
            errors = errors + 1;
        end
    end

    // core-side serve count
    always @(posedge core_clk) begin
        if (core_reset_n && u_control.state == 2'd0 && u_control.request_seen && !ack_level) begin
            serves = serves + 1;
        end
    end

    // every descriptor commit reaches the type table port, and no macro
    // write happens in a hold cycle; power-on state is not checked
    integer type_writes = 0;
    reg started = 1'b0;
    always @(posedge core_clk) begin
        if (started && type_we) begin
            type_writes = type_writes + 1;
        end
        if (started && table_hold && (desc_we || mask_we)) begin
            $display("FAIL macro write in a hold cycle");
            errors = errors + 1;
        end
    end

    task automatic check(input [31:0] got, input [31:0] expected, input [8*40-1:0] what);
        if (got !== expected) begin
            $display("FAIL %0s: got %08x expected %08x at %0t", what, got, expected, $time);
            errors = errors + 1;
        end
    endtask

    // host side of the four-phase handshake, abandoned on a register-port reset
    task automatic reg_access(input we, input [11:0] addr, input [31:0] wdata, output [31:0] rdata, output reg acked);
        integer wait_cycles;
        begin
            acked = 1'b0;
            rdata = 32'd0;
            @(posedge reg_clk);
            #100;
            reg_req = 1'b1;
            reg_we = we;
            reg_addr = addr;
            reg_wdata = wdata;
            wait_cycles = 0;
            while (!acked && reg_rst_n && wait_cycles < 2000) begin
                @(posedge reg_clk);
                if (reg_ack) begin
                    acked = 1'b1;
                    rdata = reg_rdata;
                    last_ack_time = $time;
                end
                wait_cycles = wait_cycles + 1;
            end
            if (!acked && reg_rst_n) begin
                $display("FAIL no acknowledge for address %03x", addr);
                errors = errors + 1;
            end
            #100;
            reg_req = 1'b0;
            reg_we = $urandom_range(0, 1);
            reg_addr = $urandom_range(0, 4095);
            reg_wdata = $urandom;
            wait_cycles = 0;
            while (reg_ack && wait_cycles < 2000) begin
                @(posedge reg_clk);
                wait_cycles = wait_cycles + 1;
            end
        end
    endtask

    task automatic reg_write(input [11:0] addr, input [31:0] wdata);
        reg [31:0] unused;
        reg acked;
        reg_access(1'b1, addr, wdata, unused, acked);
    endtask

    task automatic reg_read(input [11:0] addr, output [31:0] rdata);
        reg acked;
        reg_access(1'b0, addr, 32'd0, rdata, acked);
    endtask

    task automatic core_reset_pulse;
        begin
            @(posedge core_clk);
            #10;
            core_rst_n = 1'b0;
            repeat (CORE_RESET_CYCLES) @(posedge core_clk);
            #10;
            core_rst_n = 1'b1;
        end
    endtask

    task automatic settle;
        begin
            repeat (8) @(posedge reg_clk);
        end
    endtask

    // shadow of the registers
    reg [31:0] shadow_lo [0:255];
    reg [31:0] shadow_hi [0:255];
    reg [31:0] shadow_mask [0:1023];
    reg [31:0] shadow_characters;

    task automatic random_access;
        reg [31:0] data;
        reg [31:0] got;
        reg [7:0] column;
        reg [1:0] word;
        integer choice;
        begin
            choice = $urandom_range(0, 7);
            column = $urandom_range(0, 255);
            word = $urandom_range(0, 3);
            data = $urandom;
            case (choice)
                0: begin
                    reg_write(12'h002, data);
                    shadow_characters = {16'd0, data[15:0]};
                end
                1: begin
                    reg_read(12'h002, got);
                    check(got, shadow_characters, "characters");
                end
                2: begin
                    reg_write(12'h200 + {3'd0, column, 1'b0}, data);
                    reg_write(12'h201 + {3'd0, column, 1'b0}, ~data);
                    shadow_lo[column] = data;
                    shadow_hi[column] = ~data;
                end
                3: begin
                    reg_read(12'h200 + {3'd0, column, 1'b0} + {11'd0, word[0]}, got);
                    check(got, word[0] ? shadow_hi[column] : shadow_lo[column], "descriptor");
                end
                4: begin
                    reg_write(12'h400 + {2'd0, column, 2'd0}, data);
                    reg_write(12'h401 + {2'd0, column, 2'd0}, data + 1);
                    reg_write(12'h402 + {2'd0, column, 2'd0}, data + 2);
                    reg_write(12'h403 + {2'd0, column, 2'd0}, data + 3);
                    shadow_mask[{column, 2'd0}] = data;
                    shadow_mask[{column, 2'd1}] = data + 1;
                    shadow_mask[{column, 2'd2}] = data + 2;
                    shadow_mask[{column, 2'd3}] = data + 3;
                end
                5: begin
                    reg_read(12'h400 + {2'd0, column, word}, got);
                    check(got, shadow_mask[{column, word}], "mask");
                end
                6: begin
                    reg_read(12'h003, got);
                    check(got, 32'h00010002, "version");
                end
                default: begin
                    reg_write(12'h800 + {4'd0, column}, data);
                    reg_read(12'h800 + {4'd0, column}, got);
                    check(got, 32'd0, "unmapped");
                end
            endcase
        end
    endtask

    integer step;
    integer offset;
    integer serves_before;
    integer wait_cycles;
    integer overflow_events;
    integer error_events;
    integer events_after_clear;
    reg [31:0] value;
    reg [31:0] got;
    reg        acked;
    reg        counting;
    reg        count_from_clear;
    reg [7:0]  column;

    // counter event source
    always @(posedge core_clk) begin
        if (counting) begin
            result_valid <= $urandom_range(0, 1);
            result_slot <= $urandom_range(0, 7);
            result_overflow <= $urandom_range(0, 7);
            result_error <= $urandom_range(0, 7);
            beyond_count <= $urandom_range(0, 4);
        end else begin
            result_valid <= 1'b0;
            result_slot <= 3'd0;
            result_overflow <= 3'd0;
            result_error <= 3'd0;
            beyond_count <= 3'd0;
        end
    end

    // counted events land one cycle after they are presented
    reg [3:0] overflow_pending = 4'd0;
    reg [3:0] error_pending = 4'd0;
    always @(posedge core_clk) begin
        overflow_pending <= result_valid ? ($countones(result_slot & result_overflow)) : 4'd0;
        error_pending <= beyond_count + (result_valid ? $countones(result_slot & result_error) : 4'd0);
        if (count_from_clear && u_control.format_error_write) begin
            events_after_clear = error_pending;
        end else if (count_from_clear) begin
            events_after_clear = events_after_clear + error_pending;
        end
        overflow_events = overflow_events + overflow_pending;
        error_events = error_events + error_pending;
    end

    initial begin
        counting = 1'b0;
        count_from_clear = 1'b0;
        overflow_events = 0;
        error_events = 0;
        events_after_clear = 0;
        shadow_characters = 32'h0000222c;
        for (step = 0; step < 256; step = step + 1) begin
            shadow_lo[step] = 32'd0;
            shadow_hi[step] = 32'd0;
        end
        for (step = 0; step < 1024; step = step + 1) begin
            shadow_mask[step] = 32'd0;
        end

        // resets, both clocks running
        #20000;
        core_rst_n = 1'b1;
        reg_rst_n = 1'b1;
        started = 1'b1;
        settle();

        // reset values
        reg_read(12'h000, got);
        check(got, 32'd0, "control after reset");
        reg_read(12'h001, got);
        check(got, 32'd4, "status idle");
        reg_read(12'h002, got);
        check(got, 32'h0000222c, "characters after reset");
        reg_read(12'h004, got);
        check(got, 32'd0, "overflow count after reset");
        reg_read(12'h005, got);
        check(got, 32'd0, "format error count after reset");

        // clear the tables used below
        for (step = 0; step < 256; step = step + 1) begin
            reg_write(12'h200 + {3'd0, step[7:0], 1'b0}, 32'd0);
            reg_write(12'h201 + {3'd0, step[7:0], 1'b0}, 32'd0);
        end
        for (step = 0; step < 256; step = step + 1) begin
            reg_write(12'h400 + {2'd0, step[7:0], 2'd0}, 32'd0);
            reg_write(12'h401 + {2'd0, step[7:0], 2'd0}, 32'd0);
            reg_write(12'h402 + {2'd0, step[7:0], 2'd0}, 32'd0);
            reg_write(12'h403 + {2'd0, step[7:0], 2'd0}, 32'd0);
        end
        if (type_writes != 256) begin
            $display("FAIL type table writes %0d", type_writes);
            errors = errors + 1;
        end

        // random accesses across the drifting clock phases
        for (step = 0; step < 400; step = step + 1) begin
            random_access();
        end

        // core reset at every core cycle of a descriptor commit
        for (offset = 0; offset < 64; offset = offset + 1) begin
            column = offset[7:0];
            value = $urandom;
            reg_write(12'h200 + {3'd0, column, 1'b0}, value);
            fork
                reg_access(1'b1, 12'h201 + {3'd0, column, 1'b0}, ~value, got, acked);
                begin
                    @(posedge reg_req);
                    repeat (offset) @(posedge core_clk);
                    #10;
                    core_rst_n = 1'b0;
                    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
                    #10;
                    core_rst_n = 1'b1;
                    @(posedge core_reset_n);
                    serves_before = serves;
                    release_time = $time;
                end
            join
            settle();
            // served once after the reset exactly when the host saw its
            // acknowledge only after the reset
            if (serves - serves_before != ((last_ack_time > release_time) ? 1 : 0)) begin
                $display("FAIL commit served %0d times after a reset at offset %0d", serves - serves_before, offset);
                errors = errors + 1;
            end
            reg_read(12'h200 + {3'd0, column, 1'b0}, got);
            check(got, value, "descriptor low after core reset");
            reg_read(12'h201 + {3'd0, column, 1'b0}, got);
            check(got, ~value, "descriptor high after core reset");
            shadow_lo[column] = value;
            shadow_hi[column] = ~value;
        end

        // a control write pending across a core reset cannot set enable
        for (offset = 0; offset < 48; offset = offset + 2) begin
            fork
                reg_access(1'b1, 12'h000, 32'd3, got, acked);
                begin
                    @(posedge reg_req);
                    repeat (offset) @(posedge core_clk);
                    core_reset_pulse();
                end
            join
            settle();
            reg_read(12'h000, got);
            check(got & 32'd1, 32'd0, "enable after stale request");
        end

        // a request held through the whole reset
        core_rst_n = 1'b0;
        fork
            reg_access(1'b1, 12'h000, 32'd3, got, acked);
            begin
                repeat (CORE_RESET_CYCLES) @(posedge core_clk);
                #10;
                core_rst_n = 1'b1;
            end
        join
        settle();
        reg_read(12'h000, got);
        check(got, 32'd2, "control after pending request");
        reg_write(12'h000, 32'd1);
        reg_read(12'h000, got);
        check(got, 32'd1, "control after fresh request");

        // an access raised in the first reg_clk cycle after each core reset
        for (offset = 0; offset < 24; offset = offset + 1) begin
            #(offset * 37);
            core_reset_pulse();
            reg_write(12'h000, 32'd1);
            reg_read(12'h000, got);
            check(got, 32'd1, "enable written right after reset");
        end

        // register-port reset at every reg_clk cycle of a write
        for (offset = 0; offset < 14; offset = offset + 1) begin
            reg_write(12'h002, 32'h00001111);
            serves_before = serves;
            fork
                reg_access(1'b1, 12'h002, 32'h00002222, got, acked);
                begin
                    @(posedge reg_req);
                    repeat (offset) @(posedge reg_clk);
                    #10;
                    reg_rst_n = 1'b0;
                    repeat (REG_RESET_CYCLES) @(posedge reg_clk);
                    #10;
                    reg_rst_n = 1'b1;
                end
            join
            // first cycle after the reset
            reg_read(12'h002, got);
            if (got !== 32'h00001111 && got !== 32'h00002222) begin
                $display("FAIL characters after register-port reset: %08x", got);
                errors = errors + 1;
            end
            if (serves - serves_before > 2) begin
                $display("FAIL abandoned write served more than once");
                errors = errors + 1;
            end
            reg_write(12'h002, 32'h0000222c);
            shadow_characters = 32'h0000222c;
        end

        // both resets together from a random point
        for (offset = 0; offset < 8; offset = offset + 1) begin
            fork
                reg_access(1'b1, 12'h002, 32'h00003333, got, acked);
                begin
                    repeat ($urandom_range(0, 20)) @(posedge core_clk);
                    core_rst_n = 1'b0;
                    reg_rst_n = 1'b0;
                    repeat (CORE_RESET_CYCLES + 4) @(posedge core_clk);
                    core_rst_n = 1'b1;
                    reg_rst_n = 1'b1;
                end
            join
            settle();
            reg_read(12'h002, got);
            if (got !== 32'h0000222c && got !== 32'h00003333) begin
                $display("FAIL characters after both resets: %08x", got);
                errors = errors + 1;
            end
            reg_read(12'h003, got);
            check(got, 32'h00010002, "version after both resets");
        end

        // counters count exactly the events
        reg_write(12'h004, 32'd0);
        reg_write(12'h005, 32'd0);
        overflow_events = 0;
        error_events = 0;
        counting = 1'b1;
        repeat (500) @(posedge core_clk);
        counting = 1'b0;
        repeat (4) @(posedge core_clk);
        reg_read(12'h004, got);
        check(got, overflow_events, "overflow count");
        reg_read(12'h005, got);
        check(got, error_events, "format error count");

        // a clear in a cycle that also counts keeps that cycle's events
        for (offset = 0; offset < 6; offset = offset + 1) begin
            counting = 1'b1;
            count_from_clear = 1'b1;
            events_after_clear = -100000;
            repeat ($urandom_range(1, 30)) @(posedge core_clk);
            reg_write(12'h005, 32'hffffffff);
            @(posedge core_clk);
            counting = 1'b0;
            repeat (4) @(posedge core_clk);
            count_from_clear = 1'b0;
            reg_read(12'h005, got);
            check(got, events_after_clear, "format error count after clear");
        end

        // saturation
        @(negedge core_clk);
        u_control.overflow_count = 32'hfffffffe;
        u_control.format_error_count = 32'hfffffff0;
        counting = 1'b1;
        repeat (200) @(posedge core_clk);
        counting = 1'b0;
        repeat (4) @(posedge core_clk);
        reg_read(12'h004, got);
        check(got, 32'hffffffff, "overflow count saturated");
        reg_read(12'h005, got);
        check(got, 32'hffffffff, "format error count saturated");
        reg_write(12'h004, 32'd5);
        reg_read(12'h004, got);
        check(got, 32'd0, "overflow count cleared");

        // a core reset clears the counters
        counting = 1'b1;
        repeat (50) @(posedge core_clk);
        counting = 1'b0;
        core_reset_pulse();
        settle();
        reg_read(12'h005, got);
        check(got, 32'd0, "format error count after core reset");

        if (errors == 0) begin
            $display("PASS back_register_port_tb");
        end else begin
            $display("FAIL back_register_port_tb: %0d errors", errors);
        end
        $finish;
    end

endmodule
