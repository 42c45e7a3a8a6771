module table_loader #(
    parameter LANES = 2
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         access_valid,
    input  wire         access_we,
    input  wire [11:0]  access_addr,
    input  wire [31:0]  access_wdata,
    output reg          access_done,
    output reg  [31:0]  access_rdata,

    input  wire [2:0]   lane_valid,
    input  wire [23:0]  lane_column,

    output reg          table_hold,
    output wire         type_we,
    output wire [7:0]   type_addr,
    output wire [1:0]   type_data,

    output wire [2:0]   desc_ce,
    output wire         desc_we,
    output wire [23:0]  desc_addr,
    output wire [63:0]  desc_wdata,
    input  wire [63:0]  desc_rdata,

    output wire         mask_ce,
    output wire         mask_we,
    output wire [7:0]   mask_addr,
    output wire [127:0] mask_wdata,
    input  wire [127:0] mask_rdata
);

    localparam STATE_IDLE = 2'd0;
    localparam STATE_HOLD = 2'd1;
    localparam STATE_PORT = 2'd2;
    localparam STATE_READ = 2'd3;

    reg  [1:0]  state;
    reg         port_owned;
    reg         port_desc;
    reg         port_write;
    reg  [31:0] desc_stage;
    reg  [31:0] mask_stage_0;
    reg  [31:0] mask_stage_1;
    reg  [31:0] mask_stage_2;
    reg  [31:0] read_word;

    wire        desc_access;
    wire        mask_access;
    wire        staging_write;
    wire [7:0]  column;
    wire        owned_desc;
    wire        owned_mask;

    assign desc_access = (access_addr[11:9] == 3'b001);
    assign mask_access = (access_addr[11:10] == 2'b01);
    assign staging_write = access_we && ((desc_access && !access_addr[0]) || (mask_access && (access_addr[1:0] != 2'b11)));
    assign column = desc_access ? access_addr[8:1] : access_addr[9:2];

    // access sequencing
    // table_hold stops dispatch for one cycle, so the macro ports are free
    // in the cycle that follows it
    always @(posedge clk) begin
        if (!rst_n) begin
            state <= STATE_IDLE;
            table_hold <= 1'b0;
            port_owned <= 1'b0;
            access_done <= 1'b0;
        end else begin
            access_done <= 1'b0;
            table_hold <= 1'b0;
            port_owned <= 1'b0;
            case (state)
                STATE_IDLE: begin
                    if (access_valid) begin
                        if (staging_write) begin
                            access_done <= 1'b1;
                        end else begin
                            table_hold <= 1'b1;
                            state <= STATE_HOLD;
                        end
                    end
                end
                STATE_HOLD: begin
                    port_owned <= 1'b1;
                    state <= STATE_PORT;
                end
                STATE_PORT: begin
                    if (port_write) begin
                        access_done <= 1'b1;
                        state <= STATE_IDLE;
                    end else begin
                        state <= STATE_READ;
                    end
                end
                default: begin
                    access_done <= 1'b1;
                    state <= STATE_IDLE;
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (state == STATE_IDLE && access_valid) begin
            port_desc <= desc_access;
            port_write <= access_we;
        end
    end

    // staging registers, one clock gate per word
    wire       staging_load = (state == STATE_IDLE) && access_valid && staging_write;
    wire [3:0] stage_load;
    wire [3:0] stage_clk;

    assign stage_load[0] = staging_load && desc_access;
    assign stage_load[1] = staging_load && mask_access && (access_addr[1:0] == 2'd0);
    assign stage_load[2] = staging_load && mask_access && (access_addr[1:0] == 2'd1);
    assign stage_load[3] = staging_load && mask_access && (access_addr[1:0] == 2'd2);

    clock_gate u_gate_desc (.clk(clk), .enable(stage_load[0]), .test_enable(scan_en), .gated_clk(stage_clk[0]));
    clock_gate u_gate_mask_0 (.clk(clk), .enable(stage_load[1]), .test_enable(scan_en), .gated_clk(stage_clk[1]));
    clock_gate u_gate_mask_1 (.clk(clk), .enable(stage_load[2]), .test_enable(scan_en), .gated_clk(stage_clk[2]));
    clock_gate u_gate_mask_2 (.clk(clk), .enable(stage_load[3]), .test_enable(scan_en), .gated_clk(stage_clk[3]));

    always @(posedge stage_clk[0]) begin
        desc_stage <= access_wdata;
    end

    always @(posedge stage_clk[1]) begin
        mask_stage_0 <= access_wdata;
    end

    always @(posedge stage_clk[2]) begin
        mask_stage_1 <= access_wdata;
    end

    always @(posedge stage_clk[3]) begin
        mask_stage_2 <= access_wdata;
    end

    // read data
    always @(*) begin
        if (port_desc) begin
            read_word = access_addr[0] ? desc_rdata[63:32] : desc_rdata[31:0];
        end else begin
            case (access_addr[1:0])
                2'd0: read_word = mask_rdata[31:0];
                2'd1: read_word = mask_rdata[63:32];
                2'd2: read_word = mask_rdata[95:64];
                default: read_word = mask_rdata[127:96];
            endcase
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            access_rdata <= 32'd0;
        end else if (state == STATE_READ) begin
            access_rdata <= read_word;
        end else if (access_done) begin
            access_rdata <= 32'd0;
        end
    end

    // macro port selection
    // a descriptor read needs only lane 0's copy, a commit writes every copy
    assign owned_desc = port_owned & port_desc;
    assign owned_mask = port_owned & ~port_desc;

    assign desc_ce[0] = owned_desc | lane_valid[0];
    assign desc_ce[1] = (LANES > 1) & ((owned_desc & port_write) | lane_valid[1]);
    assign desc_ce[2] = (owned_desc & port_write) | lane_valid[2];
    assign desc_we = owned_desc & port_write;
    assign desc_addr[7:0] = owned_desc ? column : lane_column[7:0];
    assign desc_addr[15:8] = owned_desc ? column : lane_column[15:8];
    assign desc_addr[23:16] = owned_desc ? column : lane_column[23:16];
    assign desc_wdata = {access_wdata, desc_stage};

    assign mask_ce = owned_mask | lane_valid[2];
    assign mask_we = owned_mask & port_write;
    assign mask_addr = owned_mask ? column : lane_column[23:16];
    assign mask_wdata = {access_wdata, mask_stage_2, mask_stage_1, mask_stage_0};

    // type table follows the descriptor commit
    assign type_we = owned_desc & port_write;
    assign type_addr = column;
    assign type_data = desc_stage[1:0];

endmodule
