source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow backend.tcl]

# One corner a session, as the timing views were written. The constraints of
# the mode are read with their port budgets, driving cells and loads held
# back: the budgets only name each port's clock, and the loads are applied
# again by hand, so that every port is timed from its own pin with ideal
# edges, as the timing model sees it.
set corner $::env(LIBERTY_CORNER)
set role [dict get {SS slow FF fast} $corner]
set output [open $::env(LIBERTY_OUT) w]
set_thread_count [expr {[info exists ::env(LIBERTY_THREADS)] ? $::env(LIBERTY_THREADS) : 2}]

foreach lib [expr {$corner eq "SS" ? $slow_libs : $fast_libs}] {
    read_liberty $lib
}
read_db $::env(LIBERTY_ODB)
read_spef $::env(LIBERTY_SPEF)
set_wire_values

namespace eval budget {
    variable clock_of [dict create]
    variable load_of [dict create]
}

proc budget::ports {objects} {
    set names {}
    foreach object $objects {
        lappend names [get_full_name $object]
    }
    return $names
}

proc budget::record_delay {args} {
    variable clock_of
    set at [lsearch -exact $args -clock]
    if {$at < 0} {
        error "port delay without -clock: $args"
    }
    set clock [get_name [lindex [get_clocks [lindex $args $at+1]] 0]]
    foreach name [budget::ports [lindex $args end]] {
        if {[dict exists $clock_of $name] && [dict get $clock_of $name] ne $clock} {
            error "port $name has budgets on two clocks"
        }
        dict set clock_of $name $clock
    }
}

proc budget::record_load {args} {
    variable load_of
    set values [lsearch -all -inline -not -glob [lrange $args 0 end-1] -*]
    if {[llength $values] != 1 || ![string is double -strict [lindex $values 0]]} {
        error "unparsed set_load $args"
    }
    foreach name [budget::ports [lindex $args end]] {
        dict set load_of $name [lindex $values 0]
    }
}

foreach command {set_input_delay set_output_delay set_load set_driving_cell} {
    rename $command ::budget::real_$command
}
proc set_input_delay {args} { budget::record_delay {*}$args }
proc set_output_delay {args} { budget::record_delay {*}$args }
proc set_load {args} { budget::record_load {*}$args }
proc set_driving_cell {args} {}

set ::env(SIGNOFF_ROLE) $role
set ::clock_tree_built 1
read_sdc $::env(LIBERTY_SDC)

foreach command {set_input_delay set_output_delay set_load set_driving_cell} {
    rename $command {}
    rename ::budget::real_$command $command
}
set_propagated_clock [all_clocks]

# The model holds no clock uncertainty, which the chip adds at its own checks.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

# Every port gets a zero budget on each clock, so that the paths to each
# clock's registers are timed like the model's arcs on that clock, clear of
# the exceptions between the clocks.
set clocks {}
foreach clock [all_clocks] {
    lappend clocks [get_name $clock]
}
set inputs {}
set outputs {}
dict for {name clock} $budget::clock_of {
    set port [get_ports [string map {[ \\[ ] \\]} $name]]
    foreach clock $clocks {
        if {[get_property $port direction] eq "input"} {
            set_input_delay 0 -clock $clock -add_delay $port
        } else {
            set_output_delay 0 -clock $clock -add_delay $port
        }
    }
    set direction [get_property $port direction]
    if {$direction eq "input"} {
        lappend inputs $name
    } else {
        lappend outputs $name
    }
    puts $output [join [list port $name $direction] \t]
}
dict for {name load} $budget::load_of {
    set_load $load [get_ports [string map {[ \\[ ] \\]} $name]]
}
puts "liberty_compare: $corner, [llength $inputs] inputs and [llength $outputs] outputs with budgets"

# one path: times of launch, arrival, capture and requirement, or nothing
proc path_times {options} {
    with_output_to_variable text {report_checks {*}$options -format full -digits 3}
    if {[regexp {No paths found} $text]} {
        return {}
    }
    set edge {\s+clock (\S+) \((rise|fall) edge\)}
    if {![regexp "(?n)^\\s*\[-0-9.\]+\\s+(\[-0-9.\]+)$edge" $text -> launch clock launch_edge]
        || ![regexp -indices {(?n)([-0-9.]+)\s+data arrival time} $text arrival_range]
        || ![regexp {(?n)([-0-9.]+)\s+data arrival time} $text -> arrival]
        || ![regexp -start [lindex $arrival_range 1] "(?n)^\\s*\[-0-9.\]+\\s+(\[-0-9.\]+)$edge" $text \
                 -> capture capture_clock capture_edge]
        || ![regexp {(?n)([-0-9.]+)\s+data required time} $text -> required]} {
        error "unparsed report of report_checks $options:\n$text"
    }
    return [list $launch $launch_edge $arrival $capture $capture_clock $capture_edge $required]
}

proc emit {kind name edge times value {load ""}} {
    global output
    lassign $times launch launch_edge arrival capture clock capture_edge required
    set clock_edge [expr {$kind in {setup hold} ? $capture_edge : $launch_edge}]
    puts $output [join [list $kind $name $edge $clock $clock_edge [format %.3f $value] $load] \t]
}

proc port_object {name} {
    return [get_ports [string map {[ \\[ ] \\]} $name]]
}

# setup and hold at each input, with the mode's derates, as the model's checks carry them
set count 0
foreach name $inputs {
    foreach clock $clocks {
        set ends [list -from [get_clocks $clock] -to [get_clocks $clock]]
        foreach edge {rise fall} {
            set times [path_times [concat $ends -${edge}_through [port_object $name] -path_delay max]]
            if {[llength $times]} {
                lassign $times launch - arrival capture - - required
                emit setup $name $edge $times [expr {($arrival - $launch) - ($required - $capture)}]
                incr count
            }
            set times [path_times [concat $ends -${edge}_through [port_object $name] -path_delay min]]
            if {[llength $times]} {
                lassign $times launch - arrival capture - - required
                emit hold $name $edge $times [expr {($required - $capture) - ($arrival - $launch)}]
                incr count
            }
        }
    }
}

# clock to output without derates, which the chip puts on the model's delay arcs as on any cell's
unset_timing_derate
foreach name $outputs {
    set load [expr {[dict exists $budget::load_of $name] ? [dict get $budget::load_of $name] : 0.0}]
    foreach clock $clocks {
        set ends [list -from [get_clocks $clock] -to [get_clocks $clock]]
        foreach edge {rise fall} {
            foreach {kind side} {late max early min} {
                set times [path_times [concat $ends -${edge}_through [port_object $name] -path_delay $side]]
                if {[llength $times]} {
                    lassign $times launch - arrival
                    emit $kind $name $edge $times [expr {$arrival - $launch}] $load
                    incr count
                }
            }
        }
    }
}
close $output
puts "liberty_compare: $count arcs of the layout written to $::env(LIBERTY_OUT)"
