// proof model of the clock gate: its output is the open condition, and the
// stage registers are rewritten to load on clk while it is set
module clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_enable,
    output wire gated_clk
);

    assign gated_clk = enable | test_enable;

endmodule
