# corner
set corner_role slow
if {[info exists ::env(SIGNOFF_ROLE)]} {
    set corner_role $::env(SIGNOFF_ROLE)
}

# The tester drives both clocks in phase during shift, so they are timed together and the
# chains' passages from reg_clk to core_clk flip-flops are checked through their lockup latches.
set shift_period 10000.0

# core_clk
create_clock -name core_clk -period $shift_period [get_ports core_clk]
set_clock_uncertainty -setup 29 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# reg_clk
create_clock -name reg_clk -period $shift_period [get_ports reg_clk]
set_clock_uncertainty -setup 150 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# scan_en is left free, so that its change from shift to capture is timed at
# the shift clock: from its input budget it must reach every SE pin of the
# flip-flops and clock gates within the shift period. The functional paths
# that this opens are timed at the shift period too.
# the tester keeps both resets released while it shifts
set_case_analysis 1 [get_ports {core_rst_n reg_rst_n}]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
if {$corner_role eq "slow"} {
    # 5% variation compounded with 4% for end-of-life aging
    set_timing_derate -late -cell_delay 1.092
} else {
    set_timing_derate -late -cell_delay 1.05
}

# The memory macros have typical views only, so they take 10% each way. A derate on a library
# cell replaces the design-wide one, so the aging share is compounded into theirs at the slow corner.
foreach macro {fakeram7_64x256 fakeram_256x64 fakeram_256x128 fakeregfile_128x64} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    if {$corner_role eq "slow"} {
        set_timing_derate -late -cell_delay 1.144 [get_lib_cells */$macro]
    } else {
        set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
    }
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set output_stream [get_ports {m_axis_tvalid m_axis_tlast m_axis_restart m_axis_slot_valid* m_axis_slot_record* m_axis_value* m_axis_column* m_axis_status*}]
set_load 10 $output_stream

# transition limits
set_max_transition 120 [current_design]
set_max_transition -clock_path 60 [all_clocks]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set reg_edge [at_mean_arrival reg_clk]
set port_budget [expr {0.3 * $shift_period}]

# core_clk: input stream
set input_stream [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$core_edge -max $port_budget $input_stream
set_input_delay {*}$core_edge -min 0 $input_stream
set_output_delay {*}$core_edge -max $port_budget [get_ports s_axis_tready]
set_output_delay {*}$core_edge -min 0 [get_ports s_axis_tready]

# core_clk: output stream
set_output_delay {*}$core_edge -max $port_budget $output_stream
set_output_delay {*}$core_edge -min 0 $output_stream
set_input_delay {*}$core_edge -max $port_budget [get_ports m_axis_tready]
set_input_delay {*}$core_edge -min 0 [get_ports m_axis_tready]

# core_clk: scan
set_input_delay {*}$core_edge -max $port_budget [get_ports {scan_en scan_in*}]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core_edge -max $port_budget [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0 [get_ports scan_out*]

# reg_clk: register port
set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$reg_edge -max $port_budget $register_inputs
set_input_delay {*}$reg_edge -min 0 $register_inputs
set_output_delay {*}$reg_edge -max $port_budget $register_outputs
set_output_delay {*}$reg_edge -min 0 $register_outputs

# The held request registers reach the core's access registers and the first
# stage of the request synchronizer only through the request handshake, which
# is asynchronous in the functional mode. A scan flip-flop ignores D while
# scan_en is high, and each clock takes its capture pulse alone, so a hold
# check across the clocks into these pins has no meaning here. The chains
# cross between the clocks at the lockup latches, which keep theirs.
set_false_path -hold -from [get_clocks reg_clk] \
    -to [get_pins {u_control.access_*/D u_control.u_request_sync.stage1_reg*/D}]
