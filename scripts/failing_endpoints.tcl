# Every setup endpoint of the functional mode whose slack at SS is below a
# bound (default 0), one line each, for the endpoint table of a run:
# slack, startpoint, endpoint, clocks, the number of cells on the path, the
# full adders among them, and the cell masters in order.
# Inputs (environment): FLOW_BUILD or ENDPOINT_VIEWS (folder with the
# database and parasitics), ENDPOINT_OUT, optional ENDPOINT_SLACK_PS.
source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow backend.tcl]

set view_dir [expr {[info exists ::env(ENDPOINT_VIEWS)] ? $::env(ENDPOINT_VIEWS) : [file join $::env(FLOW_BUILD) views]}]
set bound [expr {[info exists ::env(ENDPOINT_SLACK_PS)] ? $::env(ENDPOINT_SLACK_PS) : 0.0}]
set_thread_count $thread_count
set ::env(SIGNOFF_ROLE) slow
foreach lib $slow_libs {
    read_liberty $lib
}
read_db [file join $view_dir $design_top.odb]
read_spef [file join $view_dir ${design_top}_SS.spef]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]

set paths [sta::find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $bound -sort_by_slack]
set out [open $::env(ENDPOINT_OUT) w]
puts $out "# setup endpoints of the functional mode at SS with slack below $bound ps, from $view_dir"
puts $out [join {slack_ps startpoint endpoint launch_clock capture_clock cells full_adders data_ps masters} \t]
set count 0
foreach path $paths {
    set masters {}
    set adders 0
    set first_arrival {}
    foreach ref [$path points] {
        set pin [$ref pin]
        if {[$pin is_top_level_port]} {
            continue
        }
        if {![$pin is_driver]} {
            continue
        }
        set inst [$pin instance]
        set master [get_property $inst ref_name]
        if {$first_arrival eq {}} {
            set first_arrival [$ref arrival]
        }
        lappend masters $master
        if {[string match FA* $master]} {
            incr adders
        }
    }
    set data [expr {$first_arrival eq {} ? 0.0 : [sta::time_sta_ui [expr {[$path arrival] - $first_arrival}]]}]
    set launch [$path startpoint_clock]
    puts $out [join [list [format %.1f [sta::time_sta_ui [$path slack]]] [get_full_name [$path startpoint]] \
        [get_full_name [$path endpoint]] [expr {$launch eq "NULL" || $launch eq {} ? "-" : [get_name $launch]}] \
        [get_name [$path endpoint_clock]] [llength $masters] $adders [format %.1f $data] [join $masters ,]] \t]
    incr count
}
close $out
puts "failing_endpoints: $count endpoints below $bound ps written to $::env(ENDPOINT_OUT)"
