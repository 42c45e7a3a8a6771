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
read_sdc $::env(SCAN_ENABLE_SDC)
set_propagated_clock [all_clocks]

# scan enable pins, traced from the port through its tree
set block [ord::get_db_block]
set pending [list [[$block findBTerm scan_en] getNet]]
set enable_pins {}
while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            lappend pending [[$inst findITerm Y] getNet]
        } elseif {[[$iterm getMTerm] getName] eq "SE"} {
            lappend enable_pins [sta_pin $iterm]
        } else {
            error "scan enable timing: scan_en reaches [$inst getName]/[[$iterm getMTerm] getName], which is no SE pin"
        }
    }
}
if {![llength $enable_pins]} {
    error "scan enable timing: no SE pin on scan_en"
}

# one check at every pin
set paths [sta::find_timing_paths -path_delay $side -to $enable_pins -group_path_count [expr {[llength $enable_pins] + 1}] \
    -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
set worst ""
set timed [dict create]
foreach path $paths {
    dict set timed [get_full_name [$path endpoint]] 1
    if {$worst eq "" || [$path slack] < [$worst slack]} {
        set worst $path
    }
}
set untimed [expr {[llength $enable_pins] - [dict size $timed]}]

set check [expr {$side eq "max" ? "setup" : "hold"}]
set slack [sta::time_sta_ui [$worst slack]]
set out [open $::env(SCAN_ENABLE_REPORT) w]
puts $out "scan_en to the SE pins of flip-flops and clock gates, shift mode at $corner, $check"
puts $out [format "pins %d, timed %d, worst slack %.1f ps at %s (arrival %.1f ps, required %.1f ps)" \
    [llength $enable_pins] [dict size $timed] $slack [get_full_name [$worst endpoint]] \
    [sta::time_sta_ui [$worst arrival]] [sta::time_sta_ui [$worst required]]]
close $out
report_checks -path_delay $side -to [$worst endpoint] -format full_clock_expanded -digits 1
if {$untimed > 0 || $slack < 0} {
    puts "FAIL: scan_en $check at $corner, $untimed of [llength $enable_pins] SE pins untimed, worst slack [format %.1f $slack] ps"
    exit 1
}
puts "PASS: scan_en $check at $corner, [llength $enable_pins] SE pins timed, worst slack [format %.1f $slack] ps"
