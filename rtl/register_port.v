module register_port (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        core_raw_rst_n,

    input  wire        reg_req,
    input  wire        reg_we,
    input  wire [11:0] reg_addr,
    input  wire [31:0] reg_wdata,
    output reg         reg_ack,
    output reg  [31:0] reg_rdata,

    output reg         request_level,
    output reg         request_dropped,
    output reg         request_we,
    output reg  [11:0] request_addr,
    output reg  [31:0] request_wdata,
    input  wire        ack_level,
    input  wire [31:0] read_data
);

    wire core_reset_n;
    wire ack_sync_rst_n;
    wire ack_seen;
    wire ack_rise;
    wire fields_load;
    reg  request_q;
    reg  [1:0] request_history;

    // core reset as seen on this clock
    reset_synchronizer u_core_reset_seen (
        .clk       (clk),
        .raw_rst_n (core_raw_rst_n),
        .rst_n     (core_reset_n)
    );

    // the acknowledge synchronizer is held clear during a core reset, so an
    // acknowledge raised just before the reset cannot reach reg_ack
    assign ack_sync_rst_n = rst_n & core_reset_n;

    synchronizer #(
        .WIDTH (1)
    ) u_ack_sync (
        .clk   (clk),
        .rst_n (ack_sync_rst_n),
        .d     (ack_level),
        .q     (ack_seen)
    );

    // request input
    always @(posedge clk) begin
        if (!rst_n) begin
            request_q <= 1'b0;
        end else begin
            request_q <= reg_req;
        end
    end

    // request samples under no reset
    // They run through a register-port reset, so that they record what the
    // host drove while this port was held.
    always @(posedge clk) begin
        request_history <= {request_history[0], reg_req};
    end

    // request dropped since the core reset
    // While the core reset is seen on this clock, the mark follows the last
    // three samples of reg_req and is set if any of them was low; after the
    // end of the reset is seen, any low sample sets it until the next core
    // reset. A request held from well inside a core reset, or across it,
    // therefore leaves the mark clear, whatever the register-port reset does.
    always @(posedge clk) begin
        if (!core_reset_n) begin
            request_dropped <= ~(reg_req & request_history[0] & request_history[1]);
        end else if (!reg_req) begin
            request_dropped <= 1'b1;
        end
    end

    // held request fields, frozen while the request level is high
    // They are taken only at an edge that samples reg_req high, or while no
    // request is seen: the level rises one edge after the request is sampled,
    // and a host that a reset holds may have dropped reg_req and changed the
    // fields by then.
    assign fields_load = ~request_level & (~request_q | reg_req);

    always @(posedge clk) begin
        if (fields_load) begin
            request_we <= reg_we;
            request_addr <= reg_addr;
            request_wdata <= reg_wdata;
        end
    end

    // a new request waits until the core has dropped its previous acknowledge
    always @(posedge clk) begin
        if (!rst_n) begin
            request_level <= 1'b0;
        end else begin
            request_level <= request_q & (request_level | ~ack_seen);
        end
    end

    assign ack_rise = request_level & ack_seen & ~reg_ack;

    always @(posedge clk) begin
        if (!rst_n || !core_reset_n) begin
            reg_ack <= 1'b0;
        end else begin
            reg_ack <= request_level & ack_seen;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            reg_rdata <= 32'd0;
        end else if (ack_rise && core_reset_n) begin
            reg_rdata <= read_data;
        end
    end

endmodule
