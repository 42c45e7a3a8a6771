# corner
set corner_role slow
if {[info exists ::env(SIGNOFF_ROLE)]} {
    set corner_role $::env(SIGNOFF_ROLE)
}

# core_clk
# Its period is set once, in the design file (in ns), which every run reads.
# The constraints are read from the project's root.
set design_channel [open design.json]
set design_text [read $design_channel]
close $design_channel
if {![regexp {"port"\s*:\s*"core_clk"\s*,\s*"period_ns"\s*:\s*([0-9.]+)} $design_text -> core_period_ns]} {
    error "design.json gives no period for core_clk"
}
set core_period [expr {round(1000000.0 * $core_period_ns) / 1000.0}]
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 29 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# reg_clk
set reg_period 5000.0
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
set_clock_uncertainty -setup 150 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# functional mode holds the scan enable low, so shift paths are left to the shift mode
set_case_analysis 0 [get_ports scan_en]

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

# core_clk: input stream
set input_stream [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$core_edge -max 380 $input_stream
set_input_delay {*}$core_edge -min 0 $input_stream
set_output_delay {*}$core_edge -max 380 [get_ports s_axis_tready]
set_output_delay {*}$core_edge -min 0 [get_ports s_axis_tready]

# core_clk: output stream
set_output_delay {*}$core_edge -max 430 $output_stream
set_output_delay {*}$core_edge -min 0 $output_stream
set_input_delay {*}$core_edge -max 430 [get_ports m_axis_tready]
set_input_delay {*}$core_edge -min 0 [get_ports m_axis_tready]

# core_clk: scan
set scan_budget [expr {0.3 * $core_period}]
set_input_delay {*}$core_edge -max $scan_budget [get_ports {scan_en scan_in*}]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core_edge -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0 [get_ports scan_out*]

# reg_clk: register port
set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$reg_edge -max 2000 $register_inputs
set_input_delay {*}$reg_edge -min 0 $register_inputs
set_output_delay {*}$reg_edge -max 2000 $register_outputs
set_output_delay {*}$reg_edge -min 0 $register_outputs

# The raw resets are asynchronous and only reach the D pins of the reset synchronizers.
# Their delay is bounded to one core period so that the synchronized release lands within a known cycle.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]
# hold is left to the two-flop synchronizers, which resolve a release in any phase
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]

# The request and acknowledge levels cross through two-flop synchronizers, and the address, data and read
# data are held stable for the whole handshake. One core period bounds their skew against the synchronized level.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
# the clocks are asynchronous, so a hold check between them has no meaning
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
