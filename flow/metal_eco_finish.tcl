source [file join [file dirname [info script]] settings.tcl]

# The patched layout with the edited nets' new wiring spliced in, read as a
# whole and checked by the router before it becomes the stage's database.
set_thread_count $thread_count
read_kit_views
read_def $::env(ECO_SPLICED_DEF)
set block [ord::get_db_block]

set expected [expr {int($::env(ECO_BASE_CELLS))}]
set cells [llength [$block getInsts]]
if {$cells != $expected} {
    error "the change holds $cells cells, the base $expected"
}

check_placement -verbose
set drc_report [stage_path 10_metal_eco drc.rpt]
detailed_route -check_only -output_drc $drc_report
set channel [open $drc_report]
set markers [regexp -all -line {^violation type:} [read $channel]]
close $channel
puts "router markers: $markers"
if {$markers} {
    error "the change leaves $markers router markers, see $drc_report"
}
set antenna_report [stage_path 10_metal_eco antenna.rpt]
if {[check_antennas -report_file $antenna_report]} {
    error "antenna violations after the change, see $antenna_report"
}

save_stage 10_metal_eco
