# spare cell groups
# Sourced before global placement, once the macros, the grid and the taps
# stand. Each group is found by name, packed into a block of two or three
# abutting rows, and fixed at the free place nearest its point. The gates and
# ties, and the nets from the ties, are held dont_touch so that no repair
# resizes, buffers or removes them; the flip-flops stay free for the clock
# tree builder, which refuses dont_touch registers.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# groups by name
set spare_groups [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(u_spare_[0-9]+)[./]} [$inst getName] -> group]} {
        dict lappend spare_groups $group $inst
    }
}

# points: the grid, then the extra groups
set spare_points [dict create]
set pitch_x [expr {double([$core dx]) / $spare_columns}]
set pitch_y [expr {double([$core dy]) / $spare_rows}]
for {set index 0} {$index < $spare_columns * $spare_rows} {incr index} {
    set column [expr {$index % $spare_columns}]
    set row [expr {$index / $spare_columns}]
    dict set spare_points u_spare_[expr {$spare_grid_first + $index}] [list \
        [expr {round([$core xMin] + ($column + 0.5) * $pitch_x)}] \
        [expr {round([$core yMin] + ($row + 0.5) * $pitch_y)}] grid]
}
foreach entry $spare_extra {
    lassign $entry name x y region
    dict set spare_points $name [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] $region]
}
set missing {}
dict for {name point} $spare_points {
    if {![dict exists $spare_groups $name]} {
        lappend missing $name
    }
}
dict for {name insts} $spare_groups {
    if {![dict exists $spare_points $name]} {
        lappend missing $name
    }
}
if {[llength $missing]} {
    error "spare placement: groups and points differ: [lsort -dictionary $missing]"
}

# rows and the places already taken in them
set row_segments [dict create]
set row_orient [dict create]
set site_width 0
set row_step 0
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_segments [$box yMin] [list [$box xMin] [$box xMax]]
    dict set row_orient [$box yMin] [$row getOrient]
    set site_width [[$row getSite] getWidth]
    set row_step [$box dy]
}
set row_ys [lsort -integer [dict keys $row_segments]]
set taken [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        continue
    }
    set box [$inst getBBox]
    foreach y $row_ys {
        if {$y >= [$box yMin] && $y < [$box yMax]} {
            dict lappend taken $y [list [$box xMin] [$box xMax]]
        }
    }
}

# free spans of a row: its segments less the places taken
proc free_spans {y} {
    global row_segments taken
    set spans {}
    foreach segment [lsort -integer -index 0 [dict get $row_segments $y]] {
        set pieces [list $segment]
        if {[dict exists $taken $y]} {
            foreach used [dict get $taken $y] {
                lassign $used u0 u1
                set next {}
                foreach piece $pieces {
                    lassign $piece p0 p1
                    if {$u1 <= $p0 || $u0 >= $p1} {
                        lappend next $piece
                        continue
                    }
                    if {$u0 > $p0} {
                        lappend next [list $p0 $u0]
                    }
                    if {$u1 < $p1} {
                        lappend next [list $u1 $p1]
                    }
                }
                set pieces $next
            }
        }
        lappend spans {*}$pieces
    }
    return $spans
}

proc intersect_spans {a b} {
    set result {}
    foreach first $a {
        lassign $first a0 a1
        foreach second $b {
            lassign $second b0 b1
            set low [expr {max($a0, $b0)}]
            set high [expr {min($a1, $b1)}]
            if {$high > $low} {
                lappend result [list $low $high]
            }
        }
    }
    return $result
}

# block of a group: cells by width, each into the narrowest row
proc group_block {insts} {
    global spare_row_width dbu
    set total 0
    foreach inst $insts {
        incr total [[$inst getMaster] getWidth]
    }
    set count [expr {int(ceil(double($total) / ($spare_row_width * $dbu)))}]
    set rows [lrepeat $count {}]
    set widths [lrepeat $count 0]
    set sorted [lsort -integer -decreasing -index 1 [lmap inst $insts {list $inst [[$inst getMaster] getWidth]}]]
    foreach entry $sorted {
        lassign $entry inst width
        set narrowest 0
        for {set index 1} {$index < $count} {incr index} {
            if {[lindex $widths $index] < [lindex $widths $narrowest]} {
                set narrowest $index
            }
        }
        lset rows $narrowest [concat [lindex $rows $narrowest] [list $inst]]
        lset widths $narrowest [expr {[lindex $widths $narrowest] + $width}]
    }
    return [list [tcl::mathfunc::max {*}$widths] $rows]
}

# nearest free place of a block to a point, rows first by row, then along them
proc nearest_place {x y width height_rows radius} {
    global row_ys row_step site_width
    set best {}
    set best_distance inf
    set count [llength $row_ys]
    for {set first 0} {$first + $height_rows <= $count} {incr first} {
        set y0 [lindex $row_ys $first]
        set centre_y [expr {$y0 + $height_rows * $row_step / 2.0}]
        if {abs($centre_y - $y) > $radius} {
            continue
        }
        if {[lindex $row_ys [expr {$first + $height_rows - 1}]] != $y0 + ($height_rows - 1) * $row_step} {
            continue
        }
        set spans [free_spans $y0]
        for {set offset 1} {$offset < $height_rows} {incr offset} {
            set spans [intersect_spans $spans [free_spans [lindex $row_ys [expr {$first + $offset}]]]]
        }
        foreach span $spans {
            lassign $span low high
            if {$high - $low < $width} {
                continue
            }
            set want [expr {$x - $width / 2.0}]
            set place [expr {$low + int(ceil(max(0.0, $want - $low) / $site_width)) * $site_width}]
            if {$place + $width > $high} {
                set place [expr {$low + (($high - $width - $low) / $site_width) * $site_width}]
            }
            set distance [expr {hypot($place + $width / 2.0 - $x, $centre_y - $y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best [list $place $first]
            }
        }
    }
    return [list $best $best_distance]
}

# placement
set report [open [stage_path spare_groups txt] w]
puts $report "# group region point_x point_y placed_x placed_y moved_um cells"
set spare_cells 0
foreach name [lsort -dictionary [dict keys $spare_groups]] {
    set insts [dict get $spare_groups $name]
    lassign [dict get $spare_points $name] x y region
    lassign [group_block $insts] width rows
    set best {}
    foreach radius {20 40 80} {
        lassign [nearest_place $x $y $width [llength $rows] [expr {$radius * $dbu}]] best distance
        if {[llength $best]} {
            break
        }
    }
    if {![llength $best]} {
        error "spare placement: no free place for $name near ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}])"
    }
    lassign $best x0 first
    for {set index 0} {$index < [llength $rows]} {incr index} {
        set row_y [lindex $row_ys [expr {$first + $index}]]
        set cursor $x0
        foreach inst [lindex $rows $index] {
            $inst setOrient [dict get $row_orient $row_y]
            $inst setLocation $cursor $row_y
            $inst setPlacementStatus FIRM
            incr cursor [[$inst getMaster] getWidth]
            incr spare_cells
        }
        dict lappend taken $row_y [list $x0 [expr {$x0 + $width}]]
    }
    set centre_x [expr {($x0 + $width / 2.0) / $dbu}]
    set centre_y [expr {([lindex $row_ys $first] + [llength $rows] * $row_step / 2.0) / $dbu}]
    puts $report [format "%s %s %.2f %.2f %.2f %.2f %.2f %d" $name [string map {" " _} $region] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $centre_x $centre_y [expr {$distance / $dbu}] [llength $insts]]
}
close $report

# held cells and tie nets
set held 0
dict for {name insts} $spare_groups {
    foreach inst $insts {
        if {[[$inst getMaster] isSequential]} {
            continue
        }
        $inst setDoNotTouch 1
        incr held
        if {[string match TIE* [[$inst getMaster] getName]]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    [$iterm getNet] setDoNotTouch 1
                }
            }
        }
    }
}
puts "spare placement: [dict size $spare_groups] groups, $spare_cells cells fixed, $held held dont_touch"
