# surroundings of the spare groups on the placed design
# For each group: the cell density of the rows in a square window around it
# against that of the whole core, and the worst setup slack of the registers
# and macros within the window, from a trial global route. Judges whether the
# fixed groups crowd the placement or sit on its critical paths.
source [file join [file dirname [info script]] .. flow settings.tcl]

set stage [expr {[info exists ::env(SURROUNDINGS_STAGE)] ? $::env(SURROUNDINGS_STAGE) : "6_detail_place"}]
set window_um [expr {[info exists ::env(SURROUNDINGS_WINDOW_UM)] ? $::env(SURROUNDINGS_WINDOW_UM) : 20.0}]
load_stage $stage
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -allow_congestion
estimate_parasitics -global_routing

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set half [expr {round($window_um * $dbu / 2.0)}]
set time_scale [expr {[sta::unit_scale time] / 1e-12}]
proc sta_pin_of {iterm} {
    get_pins [string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# group centres
set boxes [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(u_spare_[0-9]+)[./]} [$inst getName] -> group]} {
        set box [$inst getBBox]
        if {[dict exists $boxes $group]} {
            lassign [dict get $boxes $group] x0 y0 x1 y1
            dict set boxes $group [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
        } else {
            dict set boxes $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
if {[dict size $boxes] == 0} {
    error "spare surroundings: no spare group in $stage"
}

# row area in a window, and the area of cells in it
proc overlap {a0 a1 b0 b1} {
    return [expr {max(0, min($a1, $b1) - max($a0, $b0))}]
}
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set cells {}
set total_cells 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] in {NONE UNPLACED}} {
        continue
    }
    set box [$inst getBBox]
    lappend cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $inst]
    set total_cells [expr {$total_cells + double([$box dx]) * [$box dy]}]
}
set total_rows 0.0
foreach row $rows {
    lassign $row x0 y0 x1 y1
    set total_rows [expr {$total_rows + double($x1 - $x0) * ($y1 - $y0)}]
}
set core_density [expr {100.0 * $total_cells / $total_rows}]

puts [format "%-11s %8s %8s %8s %10s %s" group x_um y_um density worst_ps "endpoint"]
set densities {}
set worst_all inf
foreach group [lsort -dictionary [dict keys $boxes]] {
    lassign [dict get $boxes $group] bx0 by0 bx1 by1
    set cx [expr {($bx0 + $bx1) / 2}]
    set cy [expr {($by0 + $by1) / 2}]
    set wx0 [expr {$cx - $half}]
    set wx1 [expr {$cx + $half}]
    set wy0 [expr {$cy - $half}]
    set wy1 [expr {$cy + $half}]
    set row_area 0.0
    foreach row $rows {
        lassign $row x0 y0 x1 y1
        set row_area [expr {$row_area + double([overlap $x0 $x1 $wx0 $wx1]) * [overlap $y0 $y1 $wy0 $wy1]}]
    }
    set cell_area 0.0
    set worst inf
    set worst_pin "-"
    foreach cell $cells {
        lassign $cell x0 y0 x1 y1 inst
        set area [expr {double([overlap $x0 $x1 $wx0 $wx1]) * [overlap $y0 $y1 $wy0 $wy1]}]
        if {$area <= 0} {
            continue
        }
        set cell_area [expr {$cell_area + $area}]
        if {[[$inst getMaster] isSequential] && ![regexp $spare_pattern [$inst getName]]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {D}} {
                    set pin [sta_pin_of $iterm]
                    set slack [get_property $pin slack_max]
                    if {[string is double -strict $slack] && $slack * $time_scale < $worst} {
                        set worst [expr {$slack * $time_scale}]
                        set worst_pin [get_full_name $pin]
                    }
                }
            }
        }
    }
    set density [expr {$row_area > 0 ? 100.0 * $cell_area / $row_area : 0.0}]
    lappend densities $density
    set worst_all [expr {min($worst_all, $worst)}]
    puts [format "%-11s %8.1f %8.1f %7.1f%% %10s %s" $group [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}] \
        $density [expr {$worst == inf ? "-" : [format %.1f $worst]}] $worst_pin]
}
set densities [lsort -real $densities]
puts [format "core rows: cell density %.1f%%; windows of %.0f um around the groups: %.1f%% to %.1f%%, median %.1f%%" \
    $core_density $window_um [lindex $densities 0] [lindex $densities end] [lindex $densities [expr {[llength $densities] / 2}]]]
puts [format "worst setup slack at a register within a window: %.1f ps; whole design: %.1f ps" \
    $worst_all [expr {[worst_slack -max] * $time_scale}]]
