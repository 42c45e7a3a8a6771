source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] backend.tcl]

# Worst path through each net of a metal-only edit, at one corner a session,
# on the views of the base or of the change. A net that the layout lacks is
# written as absent.
set view $::env(VIEW)
set corner [dict get {slow SS fast FF} $view]
set side [dict get {slow max fast min} $view]
set view_dir $::env(PATHS_VIEWS)
set_thread_count $thread_count
foreach lib [expr {$view eq "slow" ? $slow_libs : $fast_libs}] {
    read_liberty $lib
}
read_db [file join $view_dir $design_top.odb]
read_spef [file join $view_dir ${design_top}_$corner.spef]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]

set names {}
set channel [open $::env(PATHS_NETS)]
while {[gets $channel line] >= 0} {
    if {[string trim $line] ne ""} {
        lappend names [string trim $line]
    }
}
close $channel

set out [open $::env(PATHS_OUT) w]
puts $out "func mode at $corner, worst [expr {$side eq "max" ? "setup" : "hold"}] path through each edited net"
puts $out [format "%-24s %-10s %-56s %s" net slack_ps startpoint endpoint]
foreach name $names {
    set nets [get_nets -quiet $name]
    if {![llength $nets]} {
        puts $out [format "%-24s %-10s" $name absent]
        continue
    }
    set paths [sta::find_timing_paths -through $nets -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        puts $out [format "%-24s %-10s" $name untimed]
        continue
    }
    set path [lindex $paths 0]
    puts $out [format "%-24s %-10.1f %-56s %s" $name [sta::time_sta_ui [$path slack]] \
        [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
}
close $out
puts "edited paths at $corner written to $::env(PATHS_OUT)"
