source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow backend.tcl]

# The constraints of one mode as the layout was timed at one corner: port
# budgets resolved against the routed tree, so that the file needs neither
# the sign-off command's budget script nor the tree flag. The driving cells are left out, as
# in the timing models, because the chip's own cells drive the ports.
set corner $::env(HANDOFF_CORNER)
set_thread_count [expr {[info exists ::env(HANDOFF_THREADS)] ? $::env(HANDOFF_THREADS) : 2}]

foreach lib [expr {$corner eq "SS" ? $slow_libs : $fast_libs}] {
    read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)
set_wire_values

rename set_driving_cell ::real_set_driving_cell
proc set_driving_cell {args} {}
set ::env(SIGNOFF_ROLE) [dict get {SS slow FF fast} $corner]
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
rename set_driving_cell {}
rename ::real_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

write_sdc -no_timestamp -digits 4 $::env(HANDOFF_OUT)

# the written file must stand alone and keep the clocks and budgets
set text [read [set channel [open $::env(HANDOFF_OUT)]]]
close $channel
foreach clock [all_clocks] {
    if {![regexp "create_clock -name [get_name $clock] " $text]} {
        error "[get_name $clock] is missing from $::env(HANDOFF_OUT)"
    }
}
if {![regexp {set_input_delay} $text] || ![regexp {set_output_delay} $text]} {
    error "no port budget in $::env(HANDOFF_OUT)"
}
if {[regexp {source |at_mean_arrival|clock_tree_built|set_driving_cell} $text]} {
    error "$::env(HANDOFF_OUT) still sources the budget script or names a driving cell"
}
puts "handoff_sdc: $::env(HANDOFF_SDC) at $corner written to $::env(HANDOFF_OUT)"
