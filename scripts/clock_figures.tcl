source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow backend.tcl]

# One corner a session. The clock ports are driven with ideal edges, as the
# chip's own tree arrives at them, so every figure counts from the port.
set corner $::env(CLOCK_CORNER)
set role [dict get {SS slow FF fast} $corner]
set_thread_count [expr {[info exists ::env(CLOCK_THREADS)] ? $::env(CLOCK_THREADS) : 2}]

foreach lib [expr {$corner eq "SS" ? $slow_libs : $fast_libs}] {
    read_liberty $lib
}
read_db $::env(CLOCK_ODB)
read_spef $::env(CLOCK_SPEF)
set_wire_values

rename set_driving_cell ::real_set_driving_cell
proc set_driving_cell {args} {}
set ::env(SIGNOFF_ROLE) $role
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
rename set_driving_cell {}
rename ::real_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

set scale [expr {[sta::unit_scale time] / 1e-12}]
set block [ord::get_db_block]

proc number {value what} {
    if {![string is double -strict $value]} {
        error "no arrival at $what: '$value'"
    }
    return $value
}

# Rising-edge latency at each sink of the clock, early and late: registers
# from the timer, macro pins from the tree's nets in the database, and clock
# gates left out as tree cells.
proc sink_latencies {clock} {
    global block scale tree_cell_pattern
    set found [dict create registers {} macros {}]
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        set name [get_full_name $pin]
        set instance [$block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
        if {$instance eq "NULL"} {
            error "no instance in the database for the clock pin $name"
        }
        set master [$instance getMaster]
        if {[$master isBlock] || [regexp $tree_cell_pattern [$master getName]]} {
            continue
        }
        dict lappend found registers [latency $pin $name]
    }
    foreach net [dict keys [clock_tree_nets $clock]] {
        foreach iterm [[$block findNet $net] getITerms] {
            if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
                set pin [sta_pin $iterm]
                dict lappend found macros [latency $pin [get_full_name $pin]]
            }
        }
    }
    return $found
}

proc latency {pin name} {
    global scale
    return [list $name [expr {[number [get_property $pin arrival_min_rise] $name] * $scale}] \
        [expr {[number [get_property $pin arrival_max_rise] $name] * $scale}]]
}

proc summary {entries} {
    set early [lmap entry $entries {lindex $entry 1}]
    set late [lmap entry $entries {lindex $entry 2}]
    set low [tcl::mathfunc::min {*}$early]
    set high [tcl::mathfunc::max {*}$late]
    set first [lindex [lsort -real -index 1 $entries] 0 0]
    set last [lindex [lsort -real -index 2 $entries] end 0]
    return [list [llength $entries] $low $high [expr {$high - $low}] $first $last]
}

set output [open $::env(CLOCK_OUT) w]
set clocks {core_clk reg_clk}
set macro_pins 0
foreach derates {with without} {
    if {$derates eq "without"} {
        unset_timing_derate
    }
    foreach clock $clocks {
        set found [sink_latencies $clock]
        set all {}
        foreach kind {registers macros} {
            set entries [dict get $found $kind]
            lappend all {*}$entries
            if {$derates eq "with" && $kind eq "macros"} {
                incr macro_pins [llength $entries]
            }
            if {![llength $entries]} {
                puts $output [format "%-6s %-8s %-9s %-8s %6d %9s %9s %7s" $corner $clock $kind $derates 0 - - -]
                continue
            }
            lassign [summary $entries] count low high skew first last
            puts $output [format "%-6s %-8s %-9s %-8s %6d %9.1f %9.1f %7.1f  %s .. %s" \
                $corner $clock $kind $derates $count $low $high $skew $first $last]
        }
        if {![llength $all]} {
            error "$clock reaches no register and no macro"
        }
        dict set range $derates $clock [lrange [summary $all] 1 2]
    }
}

# The macros' clock pins are found, and the timer's own latency report
# agrees with the range over all sinks taken above.
set macros 0
foreach instance [$block getInsts] {
    if {[[$instance getMaster] isBlock]} {
        incr macros
    }
}
if {$macros && !$macro_pins} {
    error "no clock pin found at the $macros macros"
}
foreach clock $clocks {
    with_output_to_variable text {report_clock_latency -clock [get_clocks $clock] -digits 3}
    if {![regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+) latency} $text -> low high]} {
        error "unparsed report_clock_latency of $clock:\n$text"
    }
    lassign [dict get $range without $clock] own_low own_high
    if {abs($low - $own_low) > 0.5 || abs($high - $own_high) > 0.5} {
        error [format "report_clock_latency gives %s %.1f to %.1f ps, the sinks %.1f to %.1f ps" \
            $clock $low $high $own_low $own_high]
    }
    puts [format "clock_figures: %s %s latency %.1f to %.1f ps, as report_clock_latency gives" \
        $corner $clock $low $high]
}
close $output
puts "clock_figures: $corner, $macro_pins macro clock pins of $macros macros"
