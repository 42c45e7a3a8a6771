source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] backend.tcl]

# one corner a session, as the timing views are written
set view $::env(VIEW)
set corner [dict get {slow SS fast FF} $view]
set side [dict get {slow max fast min} $view]
set view_dir [file join $::env(FLOW_BUILD) views]
set_thread_count $thread_count
set ::env(SIGNOFF_ROLE) $view
foreach lib [expr {$view eq "slow" ? $slow_libs : $fast_libs}] {
    read_liberty $lib
}
read_db [file join $view_dir $design_top.odb]
read_spef [file join $view_dir ${design_top}_$corner.spef]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# the functional mode holds scan_en low, as sign-off does, which the flow's
# constraints leave free so that shift paths get hold repair too
set mode [expr {[info exists ::env(WORST_MODE)] ? $::env(WORST_MODE) : "func"}]
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}

# unit of a pin or port: the first level of its hierarchical name, with the lane
proc unit_of {name} {
    set parts [split [string map {\\ {}} $name] ./]
    if {[llength $parts] < 2} {
        return "(port)"
    }
    if {[string match lane_* [lindex $parts 0]] && [llength $parts] > 2} {
        return "[lindex $parts 0].[lindex $parts 1]"
    }
    return [lindex $parts 0]
}

set paths [sta::find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
set paths [lrange [lsort -command {apply {{a b} {expr {[$a slack] < [$b slack] ? -1 : [$a slack] > [$b slack]}}}} $paths] 0 9]
if {[llength $paths] < 10} {
    error "only [llength $paths] paths found"
}
set out [open $::env(WORST_PATHS) w]
puts $out "$mode mode at $corner, worst [expr {$side eq "max" ? "setup" : "hold"}] endpoints"
puts $out [format "%-4s %-10s %-60s %-60s %-26s %s" rank slack_ps startpoint endpoint unit clock]
set rank 0
foreach path $paths {
    set start [get_full_name [$path startpoint]]
    set end [get_full_name [$path endpoint]]
    set clock [get_name [$path endpoint_clock]]
    puts $out [format "%-4d %-10.1f %-60s %-60s %-26s %s" [incr rank] [sta::time_sta_ui [$path slack]] \
        $start $end [unit_of $end] $clock]
}
close $out
puts "worst $side paths at $corner written to $::env(WORST_PATHS)"
