source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] backend.tcl]

# Each timing view is written in a session that holds its corner alone, since
# with both loaded the fast view would take the slow clock-to-output. The
# session named final writes the layout views.
set view [expr {[info exists ::env(VIEW)] ? $::env(VIEW) : "final"}]
set view_dir [file join $::env(FLOW_BUILD) views]
set view_stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "9_eco"}]
file mkdir $view_dir
set_thread_count $thread_count

if {$view eq "final"} {
    read_kit_libraries
    read_db [stage_path $view_stage odb]
    set block [ord::get_db_block]

    write_db [file join $view_dir $design_top.odb]
    write_def [file join $view_dir $design_top.def]
    write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} [file join $view_dir $design_top.v]

    # abstract
    # Every layer is closed over the die, except the M7 bands that the chip
    # reserves for its buses between pipelines, which stay open.
    set abstract [file join $view_dir $design_top.abstract.lef]
    write_abstract_lef -bloat_occupied_layers $abstract
    set text [read [set channel [open $abstract]]]
    close $channel
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set bands {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq "M7"} {
            lappend bands [list [$box xMin] [$box xMax]]
        }
    }
    if {![llength $bands]} {
        error "no reserved M7 band in the database"
    }
    set rects {}
    set edge [$die xMin]
    foreach band [lsort -integer -index 0 $bands] {
        lassign $band x0 x1
        if {$x0 > $edge} {
            lappend rects [list $edge $x0]
        }
        set edge [expr {max($edge, $x1)}]
    }
    if {$edge < [$die xMax]} {
        lappend rects [list $edge [$die xMax]]
    }
    set obstruction "    LAYER M7 ;\n"
    foreach rect $rects {
        lassign $rect x0 x1
        append obstruction [format "     RECT  %.4f %.4f %.4f %.4f ;\n" [expr {double($x0) / $dbu}] \
            [expr {double([$die yMin]) / $dbu}] [expr {double($x1) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
    }
    set start [string first "\n  OBS\n" $text]
    if {$start < 0 || ![regexp -start $start -indices {    LAYER M7 ;\n(?:\s+RECT[^\n]*\n)+} $text range]} {
        error "the abstract has no M7 obstruction to open"
    }
    set text [string replace $text {*}$range $obstruction]
    set channel [open [file join $view_dir $design_top.lef] w]
    puts -nonewline $channel $text
    close $channel
    file delete $abstract
    puts "abstract: M7 closed in [llength $rects] strips, [llength $bands] reserved bands open"

    # pin order
    # One line a port, side by side and along each side from its lower or
    # left end: name, side, layer and place in um.
    set pins {}
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
            continue
        }
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set gaps [list [expr {$x - [$die xMin] / double($dbu)}] [expr {[$die xMax] / double($dbu) - $x}] \
            [expr {$y - [$die yMin] / double($dbu)}] [expr {[$die yMax] / double($dbu) - $y}]]
        set side [lsearch $gaps [tcl::mathfunc::min {*}$gaps]]
        lappend pins [list $side [expr {$side < 2 ? $y : $x}] [$bterm getName] [[$box getTechLayer] getName]]
    }
    set channel [open [file join $view_dir $design_top.pins] w]
    foreach pin [lsort -integer -index 0 [lsort -real -index 1 $pins]] {
        lassign $pin side along name layer
        puts $channel [format "%-24s %-5s %-3s %9.3f" $name [lindex {west east south north} $side] $layer $along]
    }
    close $channel
    exit
}

# timing view of one corner
set corner [dict get {slow SS fast FF} $view]
set ::env(SIGNOFF_ROLE) $view
foreach lib [expr {$view eq "slow" ? $slow_libs : $fast_libs}] {
    read_liberty $lib
}
read_db [stage_path $view_stage odb]
set_wire_values

# The kit ships one set of extraction rules, so both corners carry the same
# parasitics. They are read before the constraints, whose port budgets count
# from the registers' clock arrival. Views are written from the best routed
# database even while router markers remain, which the routing check reports
# on its own, so connection faults do not stop the extraction.
set spef [file join $view_dir ${design_top}_$corner.spef]
extract_parasitics -ext_model_file $extraction_rules -allow_connection_faults
write_spef $spef
read_spef $spef

# write_timing_model counts the driving cell of the clock port into every
# arc, which a top level adds again, so the constraints are read without it.
set sdc_text [read [set channel [open $::env(FLOW_SDC)]]]
close $channel
set model_sdc [file join $view_dir model_$view.sdc]
set channel [open $model_sdc w]
foreach line [split $sdc_text \n] {
    if {![string match "*set_driving_cell*" $line]} {
        puts $channel $line
    }
}
close $channel
set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]

report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name ${design_top}_$corner -cell_name $design_top \
    [file join $view_dir ${design_top}_$corner.lib]
