source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] backend.tcl]

load_corners 8_route
read_tree_constraints
set block [ord::get_db_block]
lassign [split $signal_layers -] bottom_layer top_layer

proc router_markers {file} {
    if {![file readable $file]} {
        return 0
    }
    set text [read [set channel [open $file]]]
    close $channel
    return [regexp -all -line {^violation type:} $text]
}

# what is left
extract_parasitics -for_timing -ext_model_file $extraction_rules
report_corner_timing
set setup_slack [worst_slack -max -corner slow]
set hold_slack [expr {min([worst_slack -min -corner slow], [worst_slack -min -corner fast])}]
set limit_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
set markers [router_markers [stage_path 8_route drc.rpt]]
puts [format "before the ECO: setup %.1f ps, hold %.1f ps, %d slew or load misses, %d router markers" \
    $setup_slack $hold_slack $limit_misses $markers]
report_scan_enable

# Markers on their own do not start a round, since a second detailed route
# over the same fixed shapes clears none of them.
if {$setup_slack >= 0 && $hold_slack >= 0 && $limit_misses == 0} {
    puts "nothing to mend, the routed database is kept"
    save_stage 9_eco
    exit
}

# repairs
# Each repair runs only where its check fails, and hold is mended to zero
# margin, so that the patch stays small.
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
hold_trunks
global_route -start_incremental
if {$limit_misses} {
    size_clock_drivers
    repair_design
}
if {$setup_slack < 0} {
    repair_timing -setup
}
if {$hold_slack < 0} {
    repair_timing -hold -hold_margin 0
}

# trunk cells that the repairs grew go back onto free track crossings
source [file join [file dirname [info script]] trunk_access.tcl]

# Cells that the repairs left as they were are locked for the legalizer, so
# only new and resized cells move and the rest of the routing stands.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
            && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental

dict for {name kind} [clock_tree_nets] {
    if {$kind eq "trunk" && [llength [trunk_sinks [$block findNet $name]]]} {
        error "trunk net $name reaches a register after the ECO"
    }
}

# routing of the edits
detailed_route -output_drc [stage_path 9_eco drc.rpt] \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_end_iter 64 -verbose 1 {*}[trunk_route_args]
filler_placement $fill_cells
connect_supplies
check_placement -verbose
detailed_route -check_only -output_drc [stage_path 9_eco drc.rpt]
puts "router markers after the ECO: [router_markers [stage_path 9_eco drc.rpt]]"

save_stage 9_eco

extract_parasitics -for_timing -ext_model_file $extraction_rules
report_clock_tree
report_corner_timing
report_design_area
