VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN inserted_small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 30000 ) ;
COMPONENTS 29 ;
    - scan_enable_0 BUFx4_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - load_slew1 BUFx2_ASAP7_75t_R + PLACED ( 1620 1080 ) N ;
    - rebuffer2 BUFx2_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - input1 BUFx2_ASAP7_75t_R + PLACED ( 2700 1080 ) N ;
    - input3 BUFx2_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
    - _10_ SDFHx1_ASAP7_75t_L + PLACED ( 1080 1350 ) FS ;
    - u_core.flop_b SDFHx1_ASAP7_75t_L + PLACED ( 2700 1350 ) FS ;
    - u_core.flop_c SDFHx1_ASAP7_75t_L + PLACED ( 4320 1350 ) FS ;
    - _12_ ICGx1_ASAP7_75t_R + PLACED ( 5940 1350 ) FS ;
    - _13_ AND2x2_ASAP7_75t_R + PLACED ( 7020 1350 ) FS ;
    - _14_ TIEHIx1_ASAP7_75t_L + PLACED ( 7560 1350 ) FS ;
    - hold3 BUFx2_ASAP7_75t_R + PLACED ( 1080 1620 ) N ;
    - hold4 BUFx2_ASAP7_75t_R + PLACED ( 1620 1620 ) N ;
    - hold5 BUFx2_ASAP7_75t_R + PLACED ( 2160 1620 ) N ;
    - load_slew6 BUFx2_ASAP7_75t_R + PLACED ( 2700 1620 ) N ;
    - rebuffer7 INVx1_ASAP7_75t_R + PLACED ( 3240 1620 ) N ;
    - rebuffer8 BUFx2_ASAP7_75t_R + PLACED ( 3780 1620 ) N ;
    - clkbuf_0_core_clk BUFx4_ASAP7_75t_L + PLACED ( 4320 1620 ) N ;
    - macro_clock9 BUFx4_ASAP7_75t_L + PLACED ( 4860 1620 ) N ;
    - scan_lockup_1 DLLx1_ASAP7_75t_R + PLACED ( 5400 1620 ) N ;
    - output1 BUFx2_ASAP7_75t_R + PLACED ( 6480 1620 ) N ;
    - output2 BUFx2_ASAP7_75t_R + PLACED ( 7020 1620 ) N ;
    - remap11 INVx1_ASAP7_75t_R + PLACED ( 7560 1620 ) N ;
    - u_mem.u_macro fakeram_256x64 + FIXED ( 20000 5000 ) N ;
    - FILLER_0_1 FILLERxp5_ASAP7_75t_R + PLACED ( 8100 1080 ) N ;
    - FILLER_0_2 DECAPx2_ASAP7_75t_R + PLACED ( 8154 1080 ) N ;
    - TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_R + PLACED ( 972 1080 ) N ;
    - PHY_EDGE_ROW_0_Left_1 TAPCELL_ASAP7_75t_R + PLACED ( 864 1080 ) N ;
    - PHY_EDGE_ROW_1_Left_2 TAPCELL_ASAP7_75t_R + PLACED ( 864 1350 ) FS ;
END COMPONENTS
PINS 7 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - s_axis_tvalid + NET s_axis_tvalid + DIRECTION INPUT + USE SIGNAL ;
    - m_axis_tvalid + NET m_axis_tvalid + DIRECTION OUTPUT + USE SIGNAL ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER ;
END PINS
NETS 28 ;
    - scan_en ( PIN scan_en ) ( scan_enable_0 A ) ;
    - scan_en_tree ( scan_enable_0 Y ) ( load_slew1 A ) ( rebuffer2 A ) ( _10_ SE ) ;
    - scan_en_slew ( load_slew1 Y ) ( u_core.flop_b SE ) ( _12_ SE ) ;
    - scan_en_rebuffered ( rebuffer2 Y ) ( u_core.flop_c SE ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( input3 A ) ;
    - scan_in_buffered ( input3 Y ) ( _10_ SI ) ;
    - q_a ( _10_ QN ) ( hold4 A ) ( u_core.flop_b SI ) ;
    - d_b ( hold4 Y ) ( u_core.flop_b D ) ;
    - q_b ( u_core.flop_b QN ) ( hold3 A ) ( remap11 A ) ;
    - si_c ( hold3 Y ) ( u_core.flop_c SI ) ;
    - q_c ( u_core.flop_c QN ) ( hold5 A ) ;
    - q_c_held ( hold5 Y ) ( scan_lockup_1 D ) ( _13_ A ) ;
    - lockup_q ( scan_lockup_1 Q ) ( output1 A ) ;
    - scan_out[0] ( output1 Y ) ( PIN scan_out[0] ) ;
    - s_axis_tvalid ( PIN s_axis_tvalid ) ( input1 A ) ;
    - valid_in ( input1 Y ) ( rebuffer7 A ) ;
    - valid_n ( rebuffer7 Y ) ( _13_ B ) ;
    - and_y ( _13_ Y ) ( load_slew6 A ) ;
    - d_a ( load_slew6 Y ) ( _10_ D ) ;
    - remap_y ( remap11 Y ) ( output2 A ) ;
    - m_axis_tvalid ( output2 Y ) ( PIN m_axis_tvalid ) ;
    - mem_q ( u_mem.u_macro rd_out[0] ) ( rebuffer8 A ) ;
    - d_c ( rebuffer8 Y ) ( u_core.flop_c D ) ;
    - core_clk ( PIN core_clk ) ( clkbuf_0_core_clk A ) ;
    - clk_0 ( clkbuf_0_core_clk Y ) ( _10_ CLK ) ( u_core.flop_b CLK ) ( _12_ CLK ) ( macro_clock9 A ) ( scan_lockup_1 CLK ) ;
    - gclk ( _12_ GCLK ) ( u_core.flop_c CLK ) ;
    - enable ( _14_ H ) ( _12_ ENA ) ;
    - clk_mem ( macro_clock9 Y ) ( u_mem.u_macro clk ) ;
END NETS
END DESIGN
