// Spare cells for metal-only changes
// Kit cells instantiated by name, as the clock gates are, so that synthesis,
// the equivalence checks and the layout see the same cells. Every gate input
// is tied through the group's own tie cells and every output is open. The
// flip-flops are clocked, and only their D is tied: the scan swap gives them
// their scan twin with SE on scan_en, and the chains take them like every
// other register, so that putting one into use changes only its D and Q.
module spare_group #(
    parameter REG_CLK_FLOPS = 0
) (
    input wire core_clk,
    input wire reg_clk
);

    wire tie_lo;
    wire tie_hi;

    // ties
    TIELOx1_ASAP7_75t_L u_tie_lo (.L(tie_lo));
    TIEHIx1_ASAP7_75t_L u_tie_hi (.H(tie_hi));

    // flip-flops
    DFFHQNx1_ASAP7_75t_L u_flop_0 (.CLK(core_clk), .D(tie_lo), .QN());
    DFFHQNx1_ASAP7_75t_L u_flop_1 (.CLK(core_clk), .D(tie_lo), .QN());

    generate
        if (REG_CLK_FLOPS > 0) begin : reg_domain
            DFFHQNx1_ASAP7_75t_L u_flop_reg_0 (.CLK(reg_clk), .D(tie_lo), .QN());
            DFFHQNx1_ASAP7_75t_L u_flop_reg_1 (.CLK(reg_clk), .D(tie_lo), .QN());
        end
    endgenerate

    // gates
    INVx1_ASAP7_75t_L   u_inv_1  (.A(tie_lo), .Y());
    INVx2_ASAP7_75t_L   u_inv_2  (.A(tie_lo), .Y());
    BUFx2_ASAP7_75t_L   u_buf_2  (.A(tie_lo), .Y());
    BUFx4_ASAP7_75t_L   u_buf_4  (.A(tie_lo), .Y());
    NAND2x1_ASAP7_75t_L u_nand2  (.A(tie_hi), .B(tie_hi), .Y());
    NOR2x1_ASAP7_75t_L  u_nor2   (.A(tie_lo), .B(tie_lo), .Y());
    AOI22x1_ASAP7_75t_L u_aoi22  (.A1(tie_hi), .A2(tie_hi), .B1(tie_hi), .B2(tie_hi), .Y());
    OAI22x1_ASAP7_75t_L u_oai22  (.A1(tie_lo), .A2(tie_lo), .B1(tie_lo), .B2(tie_lo), .Y());
    XOR2x1_ASAP7_75t_L  u_xor2   (.A(tie_lo), .B(tie_lo), .Y());

endmodule
