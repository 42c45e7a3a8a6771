# trunk cells on track crossings
# Every cell on a trunk net moves to the nearby free site where its trunk
# pins reach M6 with the least jog on M2 to M5, and is then fixed. The kit's
# grids never line up exactly (M3 and M5 x, M2 and M4 y and M4 and M6 y stay
# 3, 3 and 4 nm apart at best), so some jog is left at every pin.

proc track_list {name axis} {
    set layer [[[ord::get_db] getTech] findLayer $name]
    set grid [[ord::get_db_block] findTrackGrid $layer]
    if {$axis eq "x"} {
        return [lsort -integer -unique [$grid getGridX]]
    }
    return [lsort -integer -unique [$grid getGridY]]
}

# tracks clear of the supply wires and obstructions of a layer, at the
# given spacing
proc free_tracks {name axis spacing} {
    set block [ord::get_db_block]
    set layer [[[ord::get_db] getTech] findLayer $name]
    set margin [expr {[$layer getWidth] / 2 + $spacing}]
    set boxes {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [$box getTechLayer] eq $layer} {
                    lappend boxes $box
                }
            }
        }
    }
    foreach obstruction [$block getObstructions] {
        if {[[$obstruction getBBox] getTechLayer] eq $layer} {
            lappend boxes [$obstruction getBBox]
        }
    }
    set blocked {}
    foreach box $boxes {
        if {$axis eq "x"} {
            lappend blocked [list [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}]]
        } else {
            lappend blocked [list [expr {[$box yMin] - $margin}] [expr {[$box yMax] + $margin}]]
        }
    }
    set blocked [lsort -integer -index 0 $blocked]
    set free {}
    set index 0
    foreach track [track_list $name $axis] {
        while {$index < [llength $blocked] && [lindex $blocked $index 1] <= $track} {
            incr index
        }
        set inside 0
        for {set next $index} {$next < [llength $blocked] && [lindex $blocked $next 0] < $track} {incr next} {
            if {[lindex $blocked $next 1] > $track} {
                set inside 1
                break
            }
        }
        if {!$inside} {
            lappend free $track
        }
    }
    return $free
}

proc tracks_near {tracks value} {
    set index [lsearch -sorted -integer -bisect $tracks $value]
    return [lrange $tracks [expr {max(0, $index)}] [expr {$index + 1}]]
}

proc tracks_within {tracks low high} {
    set first [lsearch -sorted -integer -bisect $tracks [expr {$low - 1}]]
    set within {}
    foreach track [lrange $tracks [expr {$first + 1}] end] {
        if {$track > $high} {
            break
        }
        lappend within $track
    }
    return $within
}

# jog from a via at x on M2 up to an M5 track: M2, then M4
proc access_x_cost {x} {
    global access_x_cost access_tracks
    if {![info exists access_x_cost($x)]} {
        set best 1e9
        foreach x3 [tracks_near $access_tracks(M3) $x] {
            foreach x5 [tracks_near $access_tracks(M5) $x3] {
                set best [expr {min($best, abs($x - $x3) + abs($x3 - $x5))}]
            }
        }
        set access_x_cost($x) $best
    }
    return $access_x_cost($x)
}

# jog from a via at y on M2 up to an M6 track: M3, then M5
proc access_y_cost {y} {
    global access_y_cost access_tracks
    if {![info exists access_y_cost($y)]} {
        set best 1e9
        foreach y4 [tracks_near $access_tracks(M4) $y] {
            foreach y6 [tracks_near $access_tracks(M6) $y4] {
                set best [expr {min($best, abs($y - $y4) + abs($y4 - $y6))}]
            }
        }
        set access_y_cost($y) $best
    }
    return $access_y_cost($y)
}

# The router enters an M1 pin at an upright bar, on an M2 track at the bar's
# centre, and an M2 pin anywhere on an M3 track. In every tree buffer the A
# and Y bars stand an odd number of sites apart, so one of the two is 18 nm
# off the M3 grid wherever the cell stands, flipped or not.
proc pin_access_cost {mterm x y orient width height} {
    global access_tracks access_half_cut
    set best 1e9
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [[$box getTechLayer] getName]
            if {$layer ni {M1 M2}} {
                continue
            }
            set x0 [$box xMin]
            set x1 [$box xMax]
            set y0 [$box yMin]
            set y1 [$box yMax]
            if {$orient in {MY R180}} {
                lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
            }
            if {$orient in {MX R180}} {
                lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
            }
            set x0 [expr {$x + $x0 + $access_half_cut}]
            set x1 [expr {$x + $x1 - $access_half_cut}]
            set y0 [expr {$y + $y0 + $access_half_cut}]
            set y1 [expr {$y + $y1 - $access_half_cut}]
            if {$layer eq "M1" && $y1 - $y0 > $x1 - $x0} {
                set cost [access_x_cost [expr {($x0 + $x1) / 2}]]
                set low 1e9
                foreach y2 [tracks_within $access_tracks(M2) $y0 $y1] {
                    set low [expr {min($low, [access_y_cost $y2])}]
                }
                set best [expr {min($best, $cost + $low)}]
            } elseif {$layer eq "M2"} {
                set cost [access_y_cost [expr {($y0 + $y1) / 2}]]
                foreach x3 [tracks_within $access_tracks(M3) $x0 $x1] {
                    set best [expr {min($best, $cost + [access_x_cost $x3])}]
                }
            }
        }
    }
    return $best
}

proc cell_access_cost {inst pins x y orient} {
    set master [$inst getMaster]
    set cost 0
    foreach mterm $pins {
        set cost [expr {$cost + [pin_access_cost $mterm $x $y $orient [$master getWidth] [$master getHeight]]}]
    }
    return $cost
}

# sites hold a count of the cells on them, since a cell grown by sizing can
# overlap its neighbours
proc mark_sites {inst step} {
    global access_sites access_origin access_site_width access_row_height
    set box [$inst getBBox]
    lassign $access_origin x0 y0
    set first_row [expr {([$box yMin] - $y0) / $access_row_height}]
    set last_row [expr {([$box yMax] - $y0 + $access_row_height - 1) / $access_row_height - 1}]
    set first_site [expr {([$box xMin] - $x0) / $access_site_width}]
    set last_site [expr {([$box xMax] - $x0 + $access_site_width - 1) / $access_site_width - 1}]
    for {set row $first_row} {$row <= $last_row} {incr row} {
        for {set site $first_site} {$site <= $last_site} {incr site} {
            if {[incr access_sites($row,$site) $step] == 0} {
                unset access_sites($row,$site)
            }
        }
    }
}

proc site_free {row first count} {
    global access_sites access_rows
    if {![info exists access_rows($row)]} {
        return ""
    }
    set last [expr {$first + $count - 1}]
    foreach span $access_rows($row) {
        lassign $span low high orient
        if {$first >= $low && $last <= $high} {
            for {set site $first} {$site <= $last} {incr site} {
                if {[info exists access_sites($row,$site)]} {
                    return ""
                }
            }
            return $orient
        }
    }
    return ""
}

# trunk cells near a place, counted in bins of a micron and three rows,
# so that a cluster of clock gates and their first buffers spreads out
proc crowd_bin {inst step} {
    global access_crowd access_origin access_row_height access_bin
    set box [$inst getBBox]
    set row [expr {([$box yMin] - [lindex $access_origin 1]) / $access_row_height}]
    set bin [expr {(([$box xMin] + [$box xMax]) / 2) / $access_bin}]
    incr access_crowd($row,$bin) $step
}

proc crowd_near {row x} {
    global access_crowd access_bin
    set bin [expr {$x / $access_bin}]
    set count 0
    foreach near_row [list [expr {$row - 1}] $row [expr {$row + 1}]] {
        foreach near_bin [list [expr {$bin - 1}] $bin [expr {$bin + 1}]] {
            if {[info exists access_crowd($near_row,$near_bin)]} {
                incr count $access_crowd($near_row,$near_bin)
            }
        }
    }
    return $count
}

# row orientation of a free site for the cell at x y, clear of the M7 bands,
# or nothing
proc site_clear {inst x y bands} {
    global access_origin access_site_width access_row_height
    set width [[$inst getMaster] getWidth]
    foreach band $bands {
        if {$x + $width > [lindex $band 0] && $x < [lindex $band 1]} {
            return ""
        }
    }
    lassign $access_origin core_x core_y
    return [site_free [expr {($y - $core_y) / $access_row_height}] [expr {($x - $core_x) / $access_site_width}] \
        [expr {($width + $access_site_width - 1) / $access_site_width}]]
}

# nearest free site of least cost
proc best_site {inst mterms row_reach site_reach bands crowd_weight} {
    global access_origin access_site_width access_row_height
    lassign $access_origin core_x core_y
    set width [[$inst getMaster] getWidth]
    lassign [$inst getLocation] x y
    set row0 [expr {($y - $core_y) / $access_row_height}]
    set site0 [expr {($x - $core_x) / $access_site_width}]
    set best {}
    for {set row [expr {$row0 - $row_reach}]} {$row <= $row0 + $row_reach} {incr row} {
        for {set site [expr {$site0 - $site_reach}]} {$site <= $site0 + $site_reach} {incr site} {
            set new_x [expr {$core_x + $site * $access_site_width}]
            set new_y [expr {$core_y + $row * $access_row_height}]
            set orient [site_clear $inst $new_x $new_y $bands]
            if {$orient eq ""} {
                continue
            }
            set cost [cell_access_cost $inst $mterms $new_x $new_y $orient]
            set score [expr {$cost + $crowd_weight * [crowd_near $row [expr {$new_x + $width / 2}]]}]
            set distance [expr {abs($new_x - $x) + abs($new_y - $y)}]
            if {$best eq "" || $score < [lindex $best 0] || ($score == [lindex $best 0] && $distance < [lindex $best 2])} {
                set best [list $score $cost $distance $new_x $new_y $orient]
            }
        }
    }
    return $best
}

proc place_trunk_access {{row_reach 10} {site_reach 48} {crowd_weight 40}} {
    global access_tracks access_sites access_rows access_origin access_site_width access_row_height
    global access_half_cut access_x_cost access_y_cost access_crowd access_bin
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    foreach table {access_x_cost access_y_cost access_sites access_rows access_crowd} {
        array unset $table
    }

    # track grids, with the supply straps' tracks taken out on M5 and M6
    # (twice the spacing on M6, as the trunk rule asks)
    set access_tracks(M2) [track_list M2 y]
    set access_tracks(M3) [track_list M3 x]
    set access_tracks(M4) [track_list M4 y]
    set access_tracks(M5) [free_tracks M5 x [[$tech findLayer M5] getSpacing]]
    set access_tracks(M6) [free_tracks M6 y [expr {2 * [[$tech findLayer M6] getSpacing]}]]
    set access_half_cut [expr {[[$tech findLayer M1] getWidth] / 2}]
    set access_bin [$block getDbUnitsPerMicron]

    # rows and free sites
    set core [$block getCoreArea]
    set access_origin [list [$core xMin] [$core yMin]]
    set first_row [lindex [$block getRows] 0]
    set access_site_width [[$first_row getSite] getWidth]
    set access_row_height [[$first_row getSite] getHeight]
    foreach row [$block getRows] {
        lassign [$row getOrigin] x y
        set index [expr {($y - [$core yMin]) / $access_row_height}]
        set low [expr {($x - [$core xMin]) / $access_site_width}]
        lappend access_rows($index) [list $low [expr {$low + [$row getSiteCount] - 1}] [$row getOrient]]
    }
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
            mark_sites $inst 1
        }
    }
    set bands {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq "M7"} {
            lappend bands [list [$box xMin] [$box xMax]]
        }
    }

    # trunk cells and their pins on trunk nets
    set pins [dict create]
    dict for {name kind} [clock_tree_nets] {
        if {$kind ne "trunk"} {
            continue
        }
        foreach iterm [[$block findNet $name] getITerms] {
            set inst [$iterm getInst]
            if {![[$inst getMaster] isBlock]} {
                dict lappend pins [$inst getName] [$iterm getMTerm]
            }
        }
    }
    foreach name [dict keys $pins] {
        crowd_bin [$block findInst $name] 1
    }

    # each cell in turn, widening the search where no free site is clear of
    # the bands
    set moved 0
    set before 0
    set after 0
    set travel 0
    set far 0
    set stuck 0
    foreach name [lsort [dict keys $pins]] {
        set inst [$block findInst $name]
        set mterms [lsort -unique [dict get $pins $name]]
        lassign [$inst getLocation] x y
        set cost [cell_access_cost $inst $mterms $x $y [$inst getOrient]]
        set before [expr {$before + $cost}]
        mark_sites $inst -1
        crowd_bin $inst -1
        # a cell fixed by an earlier call stays where it is still legal, so
        # that a later stage moves only new, grown or displaced cells
        set best {}
        if {[$inst getPlacementStatus] eq "FIRM" && [site_clear $inst $x $y $bands] eq [$inst getOrient]} {
            set best [list 0 $cost 0 $x $y [$inst getOrient]]
        }
        for {set reach $site_reach} {$best eq "" && $reach <= 8 * $site_reach} {set reach [expr {2 * $reach}]} {
            set best [best_site $inst $mterms $row_reach $reach $bands $crowd_weight]
        }
        if {$best eq ""} {
            incr stuck
        } else {
            lassign $best score cost distance new_x new_y orient
            if {$distance > 0} {
                $inst setPlacementStatus PLACED
                $inst setOrient $orient
                $inst setLocation $new_x $new_y
                incr moved
                set travel [expr {$travel + $distance}]
                set far [expr {max($far, $distance)}]
            }
        }
        mark_sites $inst 1
        crowd_bin $inst 1
        $inst setPlacementStatus FIRM
        set after [expr {$after + $cost}]
    }

    set dbu [$block getDbUnitsPerMicron]
    puts [format "trunk cells fixed on track crossings: %d, moved %d (mean %.2f um, most %.2f um)" \
        [dict size $pins] $moved [expr {$moved ? double($travel) / $moved / $dbu : 0.0}] [expr {double($far) / $dbu}]]
    if {$stuck} {
        puts "trunk cells left in place without a free site clear of the M7 bands: $stuck"
    }
    puts [format "least via-stack jog of the trunk pins below M6: %.3f um before, %.3f um after" \
        [expr {double($before) / $dbu}] [expr {double($after) / $dbu}]]
}

place_trunk_access
