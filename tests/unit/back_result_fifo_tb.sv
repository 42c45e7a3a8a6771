`timescale 1ps/1ps

module back_result_fifo_tb;

    localparam HALF = 476;
    localparam CREDITS = 128;

    reg          clk = 1'b0;
    reg          rst_n = 1'b0;

    reg          in_group_valid = 1'b0;
    reg          in_group_last = 1'b0;
    reg  [2:0]   in_slot_valid = 3'd0;
    reg  [383:0] in_value = 384'd0;
    reg  [11:0]  in_status = 12'd0;
    reg  [23:0]  in_column = 24'd0;
    reg  [2:0]   in_record = 3'd0;

    wire         out_valid;
    wire         out_last;
    wire [2:0]   out_slot_valid;
    wire [319:0] out_value;
    wire [11:0]  out_status;
    wire [23:0]  out_column;
    wire [2:0]   out_record;
    reg          out_ready = 1'b0;
    wire         credit_return;
    wire         empty;

    integer errors = 0;
    integer credits = CREDITS;
    integer occupancy = 0;
    integer max_occupancy = 0;
    integer writes = 0;
    integer pops = 0;
    integer credit_pulses = 0;
    integer cycle = 0;
    integer write_rate = 50;
    integer ready_rate = 50;
    reg     pop_last_cycle = 1'b0;

    reg [362:0] expected [$];
    reg [362:0] entry;
    reg [362:0] popped;

    always #HALF clk = ~clk;

    result_fifo #(
        .LANES (2)
    ) dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (1'b0),
        .in_group_valid (in_group_valid),
        .in_group_last  (in_group_last),
        .in_slot_valid  (in_slot_valid),
        .in_value       (in_value),
        .in_status      (in_status),
        .in_column      (in_column),
        .in_record      (in_record),
        .out_valid      (out_valid),
        .out_last       (out_last),
        .out_slot_valid (out_slot_valid),
        .out_value      (out_value),
        .out_status     (out_status),
        .out_column     (out_column),
        .out_record     (out_record),
        .out_ready      (out_ready),
        .credit_return  (credit_return),
        .empty          (empty)
    );

    function automatic [383:0] random_value;
        integer word;
        begin
            for (word = 0; word < 12; word = word + 1) begin
                random_value[word * 32 +: 32] = $urandom;
            end
        end
    endfunction

    // producer and consumer, both sampled at the rising edge
    always @(negedge clk) begin
        cycle = cycle + 1;
    end

    always @(posedge clk) begin
        if (rst_n) begin
            if (empty !== (occupancy == 0)) begin
                $display("FAIL empty flag %0d with %0d entries at cycle %0d", empty, occupancy, cycle);
                errors = errors + 1;
            end
            if (out_valid && out_ready) begin
                popped = {out_last, out_slot_valid, out_record, out_status, out_column, out_value};
                if (expected.size() == 0) begin
                    $display("FAIL pop from an empty fifo at cycle %0d", cycle);
                    errors = errors + 1;
                end else begin
                    entry = expected.pop_front();
                    if (popped !== entry) begin
                        $display("FAIL entry %0d differs at cycle %0d", pops, cycle);
                        errors = errors + 1;
                    end
                end
                pops = pops + 1;
                occupancy = occupancy - 1;
            end
            if (pop_last_cycle != credit_return) begin
                $display("FAIL credit_return does not follow the pop at cycle %0d", cycle);
                errors = errors + 1;
            end
            if (credit_return) begin
                credit_pulses = credit_pulses + 1;
                credits = credits + 1;
            end
            if (in_group_valid) begin
                entry = {in_group_last, in_slot_valid, in_record, in_status, in_column, in_value[319:0]};
                expected.push_back(entry);
                writes = writes + 1;
                occupancy = occupancy + 1;
                if (occupancy > max_occupancy) begin
                    max_occupancy = occupancy;
                end
            end
            pop_last_cycle <= out_valid && out_ready;
        end
    end

    always @(posedge clk) begin
        if (rst_n && credits > 0 && $urandom_range(0, 99) < write_rate) begin
            credits = credits - 1;
            in_group_valid <= 1'b1;
            in_group_last <= $urandom_range(0, 1);
            in_slot_valid <= $urandom_range(0, 7);
            in_value <= random_value();
            in_status <= $urandom_range(0, 4095);
            in_column <= $urandom_range(0, 24'hffffff);
            in_record <= $urandom_range(0, 7);
        end else begin
            in_group_valid <= 1'b0;
        end
        out_ready <= ($urandom_range(0, 99) < ready_rate);
    end

    // single entry through an empty fifo takes one cycle
    task automatic latency_check;
        integer wait_cycles;
        begin
            write_rate = 0;
            ready_rate = 100;
            repeat (300) @(posedge clk);
            #1;
            write_rate = 100;
            @(posedge clk);
            #1;
            write_rate = 0;
            if (!in_group_valid || out_valid) begin
                $display("FAIL latency check did not start from an empty fifo");
                errors = errors + 1;
            end
            @(posedge clk);
            #1;
            if (!out_valid) begin
                $display("FAIL entry did not bypass an empty fifo in one cycle");
                errors = errors + 1;
            end
            repeat (20) @(posedge clk);
        end
    endtask

    integer phase;

    initial begin
        repeat (10) @(posedge clk);
        #10;
        rst_n = 1'b1;

        latency_check();

        // random traffic, with phases of long stalls that fill the fifo
        for (phase = 0; phase < 40; phase = phase + 1) begin
            write_rate = $urandom_range(20, 100);
            ready_rate = (phase % 4 == 1) ? 0 : $urandom_range(10, 100);
            repeat ($urandom_range(100, 600)) @(posedge clk);
        end

        // full: 128 entries held, then drained in order at full rate
        write_rate = 100;
        ready_rate = 0;
        repeat (400) @(posedge clk);
        if (occupancy != CREDITS) begin
            $display("FAIL fifo holds %0d entries when stalled, expected %0d", occupancy, CREDITS);
            errors = errors + 1;
        end
        write_rate = 0;
        ready_rate = 100;
        repeat (140) @(posedge clk);
        if (pops != writes) begin
            $display("FAIL %0d pops for %0d writes after drain", pops, writes);
            errors = errors + 1;
        end

        // sustained rate with the consumer always ready
        write_rate = 100;
        ready_rate = 100;
        phase = pops;
        repeat (1000) @(posedge clk);
        if (pops - phase < 990) begin
            $display("FAIL only %0d pops in 1000 cycles", pops - phase);
            errors = errors + 1;
        end

        write_rate = 0;
        repeat (200) @(posedge clk);
        if (expected.size() != 0 || credits != CREDITS || !empty) begin
            $display("FAIL %0d entries left, %0d credits", expected.size(), credits);
            errors = errors + 1;
        end
        $display("INFO writes %0d, largest occupancy %0d", writes, max_occupancy);
        if (errors == 0) begin
            $display("PASS back_result_fifo_tb");
        end else begin
            $display("FAIL back_result_fifo_tb: %0d errors", errors);
        end
        $finish;
    end

endmodule
