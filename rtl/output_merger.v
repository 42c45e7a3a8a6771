module output_merger (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         in_valid,
    input  wire         in_last,
    input  wire [2:0]   in_slot_valid,
    input  wire [319:0] in_value,
    input  wire [11:0]  in_status,
    input  wire [23:0]  in_column,
    input  wire [2:0]   in_record,
    output reg          in_ready,

    output reg          m_axis_tvalid,
    input  wire         m_axis_tready,
    output reg          m_axis_tlast,
    output reg  [2:0]   m_axis_slot_valid,
    output reg  [2:0]   m_axis_slot_record,
    output reg  [383:0] m_axis_value,
    output reg  [23:0]  m_axis_column,
    output reg  [11:0]  m_axis_status,
    output reg          m_axis_restart,

    output wire         idle
);

    localparam ENTRY_BITS = 1 + 3 + 3 + 320 + 24 + 12;

    wire [2*ENTRY_BITS-1:0] skid_entry;
    reg  [1:0]            skid_valid;
    reg                   skid_head;
    reg                   skid_tail;
    reg                   restart_pending;

    wire [ENTRY_BITS-1:0] in_entry;
    wire [ENTRY_BITS-1:0] head_entry;
    wire [319:0]          head_value;
    wire                  push;
    wire                  output_free;
    wire                  advance;
    wire [1:0]            occupancy;
    wire [1:0]            occupancy_next;

    // invalid slots leave as zeros
    assign in_entry = {
        in_last,
        in_slot_valid,
        in_record & in_slot_valid,
        {64{in_slot_valid[2]}} & in_value[319:256],
        {128{in_slot_valid[1]}} & in_value[255:128],
        {128{in_slot_valid[0]}} & in_value[127:0],
        {{8{in_slot_valid[2]}} & in_column[23:16], {8{in_slot_valid[1]}} & in_column[15:8], {8{in_slot_valid[0]}} & in_column[7:0]},
        {{4{in_slot_valid[2]}} & in_status[11:8], {4{in_slot_valid[1]}} & in_status[7:4], {4{in_slot_valid[0]}} & in_status[3:0]}
    };

    // two-entry skid in front of the output register
    // m_axis_tready holds the output register directly, because a sender
    // that saw tready a cycle late could not keep tdata stable at full rate
    assign push = in_valid & in_ready;
    assign output_free = ~m_axis_tvalid | m_axis_tready;
    assign advance = skid_valid[skid_head] & output_free;
    assign head_entry = skid_entry[ENTRY_BITS*skid_head +: ENTRY_BITS];
    assign head_value = head_entry[355:36];

    // skid entries, each behind its own clock gate
    genvar slot;

    generate
        for (slot = 0; slot < 2; slot = slot + 1) begin : g_skid
            wire                  skid_clk;
            reg  [ENTRY_BITS-1:0] entry;

            clock_gate u_gate_entry (
                .clk         (clk),
                .enable      (push & (skid_tail == slot)),
                .test_enable (scan_en),
                .gated_clk   (skid_clk)
            );

            always @(posedge skid_clk) begin
                entry <= in_entry;
            end

            assign skid_entry[ENTRY_BITS*slot +: ENTRY_BITS] = entry;
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            skid_valid <= 2'b00;
            skid_head <= 1'b0;
            skid_tail <= 1'b0;
        end else begin
            if (push) begin
                skid_tail <= ~skid_tail;
            end
            if (advance) begin
                skid_head <= ~skid_head;
            end
            if (push && skid_tail) begin
                skid_valid[1] <= 1'b1;
            end else if (advance && skid_head) begin
                skid_valid[1] <= 1'b0;
            end
            if (push && !skid_tail) begin
                skid_valid[0] <= 1'b1;
            end else if (advance && !skid_head) begin
                skid_valid[0] <= 1'b0;
            end
        end
    end

    // in_ready is registered, so it leaves room for the entry that may
    // arrive in the cycle after it falls
    assign occupancy = {1'b0, skid_valid[0]} + {1'b0, skid_valid[1]};
    assign occupancy_next = occupancy + {1'b0, push} - {1'b0, advance};

    always @(posedge clk) begin
        if (!rst_n) begin
            in_ready <= 1'b0;
        end else begin
            in_ready <= (occupancy_next != 2'd2);
        end
    end

    // output register
    always @(posedge clk) begin
        if (!rst_n) begin
            m_axis_tvalid <= 1'b0;
            m_axis_tlast <= 1'b0;
            m_axis_slot_valid <= 3'd0;
            m_axis_restart <= 1'b0;
            restart_pending <= 1'b1;
        end else if (output_free) begin
            m_axis_tvalid <= advance;
            m_axis_tlast <= advance & head_entry[ENTRY_BITS-1];
            m_axis_slot_valid <= {3{advance}} & head_entry[ENTRY_BITS-2:ENTRY_BITS-4];
            m_axis_restart <= advance & restart_pending;
            if (advance) begin
                restart_pending <= 1'b0;
            end
        end
    end

    wire output_clk;

    clock_gate u_gate_output (
        .clk         (clk),
        .enable      (advance),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    always @(posedge output_clk) begin
        m_axis_slot_record <= head_entry[ENTRY_BITS-5:ENTRY_BITS-7];
        m_axis_value <= {{64{head_value[319]}}, head_value};
        m_axis_column <= head_entry[35:12];
        m_axis_status <= head_entry[11:0];
    end

    assign idle = ~m_axis_tvalid & ~skid_valid[0] & ~skid_valid[1];

endmodule
