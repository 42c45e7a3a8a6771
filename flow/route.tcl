source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] backend.tcl]

load_corners 7_cts
read_tree_constraints
set block [ord::get_db_block]
lassign [split $signal_layers -] bottom_layer top_layer

# congestion hot spots, by layer and in tiles of 20 um
proc report_hot_spots {file} {
    if {![file readable $file]} {
        puts "no congestion report at $file"
        return
    }
    set text [read [set channel [open $file]]]
    close $channel
    set by_layer [dict create]
    set by_tile [dict create]
    set tile 20.0
    foreach {match x0 y0 x1 y1 layer} [regexp -all -inline \
            {bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\) on Layer (\S+)} $text] {
        dict incr by_layer $layer
        set key [format "%4.0f %4.0f" [expr {$tile * floor(($x0 + $x1) / 2 / $tile)}] [expr {$tile * floor(($y0 + $y1) / 2 / $tile)}]]
        dict incr by_tile $key
    }
    if {![dict size $by_layer]} {
        puts [join [lrange [split $text \n] 0 40] \n]
        return
    }
    puts "overflowing gcells by layer:"
    dict for {layer count} $by_layer {
        puts [format "  %-4s %6d" $layer $count]
    }
    puts "hot spots (tile origin x y in um, gcells):"
    foreach {key count} [lrange [lsort -integer -decreasing -stride 2 -index 1 $by_tile] 0 19] {
        puts [format "  %s  %5d" $key $count]
    }
}

# trunk layers
hold_trunks

# track reserve
# Global routing keeps a share of each layer's tracks for the detailed
# router. The lower layers carry the pin access and keep more, and M7 loses a
# third of its tracks to the reserved bands already. A reserve of 15% on M2 to
# M5 left one gcell edge at the mask memory's pin edge one track short with
# the 1.3 netlist, where the layers are filled to 12 to 23%, so 10% is kept.
set_global_routing_layer_adjustment M2-M5 0.10
set_global_routing_layer_adjustment M6-M7 0.05

# global route
# The route stops here while any gcell overflows, since detailed routing of
# an overflowing route leaves shorts and takes hours.
set congestion_report [stage_path 8_route congestion.rpt]
file delete $congestion_report
if {[catch {global_route -congestion_report_file $congestion_report -congestion_iterations 100 -verbose} message]} {
    puts "global route failed: $message"
    report_hot_spots $congestion_report
    exit 1
}
if {[file exists $congestion_report] && [file size $congestion_report] > 0} {
    puts "global route left overflow"
    report_hot_spots $congestion_report
    exit 1
}

estimate_parasitics -global_routing
report_clock_tree
report_corner_timing

# repair on the global routes
set hold_margin 10
global_route -start_incremental
size_clock_drivers
if {[info commands balance_clock_tree] ne ""} {
    balance_clock_tree
    size_clock_drivers
}
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
# no new buffers for setup here either, as after the tree
repair_timing -setup -skip_buffering
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_delay_cells
remove_dead_cells
# cells that the repairs grew or added go onto track crossings before the
# band check, which would otherwise meet a fixed cell grown into a band
source [file join [file dirname [info script]] trunk_access.tcl]
move_trunk_cells
check_placement -verbose
global_route -end_incremental -congestion_report_file $congestion_report

# trunk rule after the repairs
dict for {name kind} [clock_tree_nets] {
    set net [$block findNet $name]
    if {$kind eq "trunk" && [llength [trunk_sinks $net]]} {
        error "trunk net $name reaches a register after repair"
    }
    if {$kind eq "trunk" && [$net getNonDefaultRule] eq "NULL"} {
        assign_ndr -ndr clock_trunk -net $name
    }
}

estimate_parasitics -global_routing
report_clock_tree
report_corner_timing

# Detailed routing starts only within 5% of the period of setup closure at
# the slow corner, unless the make variable sets another floor.
set period [get_property [get_clocks core_clk] period]
set slack_floor [expr {-0.05 * $period}]
if {[info exists ::env(ROUTE_SLACK_FLOOR)] && $::env(ROUTE_SLACK_FLOOR) ne ""} {
    set slack_floor $::env(ROUTE_SLACK_FLOOR)
}
set setup_slack [worst_slack -max -corner slow]
if {$setup_slack < $slack_floor} {
    puts [format "setup slack %.1f ps is below the floor of %.1f ps, so detailed routing is not started" $setup_slack $slack_floor]
    exit 1
}

# antennas
# The kit's technology LEF has no antenna rules and no diode cell, so the
# check below can only confirm that nothing is flagged.
set antenna_report [stage_path 8_route antenna.rpt]

# detailed route
detailed_route -output_drc [stage_path 8_route drc.rpt] \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_end_iter 64 -verbose 1 {*}[trunk_route_args]
if {[check_antennas -report_file $antenna_report]} {
    error "antenna violations after routing, see $antenna_report"
}

# fill
filler_placement $fill_cells
connect_supplies
check_placement -verbose
detailed_route -check_only -output_drc [stage_path 8_route drc.rpt]
puts "router markers after fill: [regexp -all -line {^violation type:} [read [set channel [open [stage_path 8_route drc.rpt]]]]]"
close $channel

save_stage 8_route

# Extraction drops the router's patches, so it comes after the database is
# written.
extract_parasitics -for_timing -ext_model_file $extraction_rules
report_clock_tree
report_corner_timing
report_design_area
