`timescale 1ps/1ps

module back_output_merger_tb;

    localparam HALF = 476;

    reg          clk = 1'b0;
    reg          rst_n = 1'b0;

    reg          in_valid = 1'b0;
    reg          in_last = 1'b0;
    reg  [2:0]   in_slot_valid = 3'd0;
    reg  [319:0] in_value = 320'd0;
    reg  [11:0]  in_status = 12'd0;
    reg  [23:0]  in_column = 24'd0;
    reg  [2:0]   in_record = 3'd0;
    wire         in_ready;

    wire         m_axis_tvalid;
    reg          m_axis_tready = 1'b0;
    wire         m_axis_tlast;
    wire [2:0]   m_axis_slot_valid;
    wire [2:0]   m_axis_slot_record;
    wire [383:0] m_axis_value;
    wire [23:0]  m_axis_column;
    wire [11:0]  m_axis_status;
    wire         m_axis_restart;
    wire         idle;

    integer errors = 0;
    integer cycle = 0;
    integer sent = 0;
    integer received = 0;
    integer valid_rate = 50;
    integer ready_rate = 50;
    integer beats_since_reset = 0;
    integer sent_cycle [$];

    reg [427:0] expected [$];
    reg [427:0] beat;
    reg [427:0] want;
    reg [427:0] held_beat;
    reg         held = 1'b0;
    integer     latency;
    integer     max_latency = 0;
    integer     min_latency = 1000;

    always #HALF clk = ~clk;

    output_merger dut (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (1'b0),
        .in_valid           (in_valid),
        .in_last            (in_last),
        .in_slot_valid      (in_slot_valid),
        .in_value           (in_value),
        .in_status          (in_status),
        .in_column          (in_column),
        .in_record          (in_record),
        .in_ready           (in_ready),
        .m_axis_tvalid      (m_axis_tvalid),
        .m_axis_tready      (m_axis_tready),
        .m_axis_tlast       (m_axis_tlast),
        .m_axis_slot_valid  (m_axis_slot_valid),
        .m_axis_slot_record (m_axis_slot_record),
        .m_axis_value       (m_axis_value),
        .m_axis_column      (m_axis_column),
        .m_axis_status      (m_axis_status),
        .m_axis_restart     (m_axis_restart),
        .idle               (idle)
    );

    function automatic [319:0] random_value;
        integer word;
        begin
            for (word = 0; word < 10; word = word + 1) begin
                random_value[word * 32 +: 32] = $urandom;
            end
        end
    endfunction

    // expected beat: invalid slots zero, timestamp sign-extended
    function automatic [427:0] expected_beat(input last, input [2:0] slots, input [2:0] record, input [319:0] value, input [23:0] column, input [11:0] status);
        reg [383:0] full_value;
        reg [23:0]  column_out;
        reg [11:0]  status_out;
        integer slot;
        begin
            full_value = {{64{value[319]}}, value};
            column_out = column;
            status_out = status;
            for (slot = 0; slot < 3; slot = slot + 1) begin
                if (!slots[slot]) begin
                    full_value[slot * 128 +: 128] = 128'd0;
                    column_out[slot * 8 +: 8] = 8'd0;
                    status_out[slot * 4 +: 4] = 4'd0;
                end
            end
            expected_beat = {last, slots, record & slots, full_value, column_out, status_out};
        end
    endfunction

    // source holds its entry until in_ready takes it
    always @(negedge clk) begin
        cycle = cycle + 1;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
        end else begin
            if (in_valid && in_ready) begin
                expected.push_back(expected_beat(in_last, in_slot_valid, in_record, in_value, in_column, in_status));
                sent_cycle.push_back(cycle);
                sent = sent + 1;
            end
            if (!in_valid || in_ready) begin
                if ($urandom_range(0, 99) < valid_rate) begin
                    in_valid <= 1'b1;
                    in_last <= $urandom_range(0, 1);
                    in_slot_valid <= $urandom_range(0, 7);
                    in_value <= random_value();
                    in_status <= $urandom_range(0, 4095);
                    in_column <= $urandom_range(0, 24'hffffff);
                    in_record <= $urandom_range(0, 7);
                end else begin
                    in_valid <= 1'b0;
                end
            end
        end
        m_axis_tready <= ($urandom_range(0, 99) < ready_rate);
    end

    // sink checks order, contents, stability under back-pressure and restart
    // the synchronous reset clears the outputs at its first edge
    reg reset_seen = 1'b0;
    always @(posedge clk) begin
        reset_seen <= !rst_n;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            held = 1'b0;
            if (m_axis_tvalid && reset_seen) begin
                $display("FAIL m_axis_tvalid during reset");
                errors = errors + 1;
            end
        end else if (m_axis_tvalid) begin
            beat = {m_axis_tlast, m_axis_slot_valid, m_axis_slot_record, m_axis_value, m_axis_column, m_axis_status};
            if (held && beat !== held_beat) begin
                $display("FAIL beat changed while stalled at cycle %0d", cycle);
                errors = errors + 1;
            end
            if (m_axis_restart !== (beats_since_reset == 0)) begin
                $display("FAIL m_axis_restart %0d on beat %0d after reset", m_axis_restart, beats_since_reset);
                errors = errors + 1;
            end
            if (m_axis_tready) begin
                held = 1'b0;
                if (expected.size() == 0) begin
                    $display("FAIL beat without an entry at cycle %0d", cycle);
                    errors = errors + 1;
                end else begin
                    want = expected.pop_front();
                    latency = cycle - sent_cycle.pop_front();
                    if (latency > max_latency) begin
                        max_latency = latency;
                    end
                    if (latency < min_latency) begin
                        min_latency = latency;
                    end
                    if (beat !== want) begin
                        $display("FAIL beat %0d differs at cycle %0d", received, cycle);
                        errors = errors + 1;
                    end
                end
                received = received + 1;
                beats_since_reset = beats_since_reset + 1;
            end else begin
                held = 1'b1;
                held_beat = beat;
            end
        end else if (held) begin
            $display("FAIL m_axis_tvalid dropped before the beat was taken");
            errors = errors + 1;
            held = 1'b0;
        end
    end

    integer phase;
    integer start;

    initial begin
        repeat (10) @(posedge clk);
        #10;
        rst_n = 1'b1;

        // random valid and ready
        for (phase = 0; phase < 30; phase = phase + 1) begin
            valid_rate = $urandom_range(10, 100);
            ready_rate = (phase % 5 == 2) ? 0 : $urandom_range(10, 100);
            repeat ($urandom_range(50, 400)) @(posedge clk);
        end

        // full rate with the sink always ready
        valid_rate = 100;
        ready_rate = 100;
        repeat (20) @(posedge clk);
        start = received;
        repeat (1000) @(posedge clk);
        if (received - start != 1000) begin
            $display("FAIL %0d beats in 1000 cycles at full rate", received - start);
            errors = errors + 1;
        end
        if (min_latency != 2) begin
            $display("FAIL shortest latency %0d cycles, expected 2", min_latency);
            errors = errors + 1;
        end

        // reset in mid-traffic, then the next beat carries m_axis_restart
        for (phase = 0; phase < 6; phase = phase + 1) begin
            valid_rate = 70;
            ready_rate = 60;
            repeat ($urandom_range(20, 200)) @(posedge clk);
            #10;
            rst_n = 1'b0;
            repeat (4) @(posedge clk);
            expected.delete();
            sent_cycle.delete();
            beats_since_reset = 0;
            #10;
            rst_n = 1'b1;
        end

        valid_rate = 0;
        ready_rate = 100;
        repeat (50) @(posedge clk);
        if (expected.size() != 0 || !idle) begin
            $display("FAIL %0d beats left after drain", expected.size());
            errors = errors + 1;
        end
        $display("INFO beats %0d, latency %0d to %0d cycles", received, min_latency, max_latency);
        if (errors == 0) begin
            $display("PASS back_output_merger_tb");
        end else begin
            $display("FAIL back_output_merger_tb: %0d errors", errors);
        end
        $finish;
    end

endmodule
