set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# sinks
# every SE pin of a register or clock gate on the port's net, or behind the
# port's buffer where there is one
set enable_net [[$block findBTerm scan_en] getNet]
set pending [list $enable_net]
set sinks {}
while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[regexp {^BUF} [$master getName]]} {
            set enable_net [[$inst findITerm Y] getNet]
            lappend pending $enable_net
        } elseif {[$master isSequential] && [[$iterm getMTerm] getName] eq "SE"} {
            lassign [$iterm getAvgXY] found x y
            lappend sinks [list $x $y $iterm]
        }
    }
}

# grouping
# points are split across the wider side of their box, each side taking its
# share of the groups
proc split_points {points count} {
    if {$count <= 1} {
        return [list $points]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
    set first [expr {$count / 2}]
    set cut [expr {[llength $sorted] * $first / $count}]
    return [concat [split_points [lrange $sorted 0 [expr {$cut - 1}]] $first] \
        [split_points [lrange $sorted $cut end] [expr {$count - $first}]]]
}

proc centre {points} {
    set x 0
    set y 0
    foreach point $points {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc distance {x y point} {
    expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}
}

# groups of at most size points, halved again while a point lies beyond
# reach of the group's centre
proc compact_groups {points size reach} {
    set groups {}
    foreach group [split_points $points [expr {([llength $points] + $size - 1) / $size}]] {
        lassign [centre $group] x y
        set farthest [tcl::mathfunc::max {*}[lmap point $group {distance $x $y $point}]]
        if {$farthest > $reach && [llength $group] > 1} {
            lappend groups {*}[compact_groups $group [expr {([llength $group] + 1) / 2}] $reach]
        } else {
            lappend groups $group
        }
    }
    return $groups
}

# buffer and net of one name, driving the loads; returns the buffer's input
# as a point
proc tree_buffer {name master x y loads} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block $name]
    [$inst findITerm Y] connect $net
    foreach load $loads {
        set iterm [lindex $load 2]
        $iterm disconnect
        $iterm connect $net
    }
    return [list $x $y [$inst findITerm A]]
}

proc buffer_groups {groups master prefix} {
    set inputs {}
    foreach group $groups {
        lassign [centre $group] x y
        lappend inputs [tree_buffer ${prefix}_[llength $inputs] $master $x $y $group]
    }
    return $inputs
}

# leaves
set leaf_sinks 41
set leaf_reach [expr {25 * $dbu}]
set leaves [buffer_groups [compact_groups $sinks $leaf_sinks $leaf_reach] BUFx12_ASAP7_75t_L scan_enable_leaf]

# branches
set branch_leaves 20
set branch_reach [expr {45 * $dbu}]
set branches [buffer_groups [compact_groups $leaves $branch_leaves $branch_reach] BUFx12_ASAP7_75t_L scan_enable_branch]

# trunk
# Past about 70 um of wire the slew aim is missed whatever drives it, so the
# root reaches the branches through trunk buffers. Each half of a trunk's
# branches gets the next one, at the half's centre or one reach towards it.
set trunk_reach [expr {70 * $dbu}]
set trunk_fanout 4
set trunk_count 0

proc trunk_loads {x y points} {
    global trunk_reach trunk_fanout trunk_count
    set farthest [tcl::mathfunc::max {*}[lmap point $points {distance $x $y $point}]]
    if {[llength $points] <= $trunk_fanout && $farthest <= $trunk_reach} {
        return $points
    }
    set loads {}
    foreach half [split_points $points 2] {
        if {[llength $half] == 1 && [distance $x $y [lindex $half 0]] <= $trunk_reach} {
            lappend loads [lindex $half 0]
            continue
        }
        lassign [centre $half] half_x half_y
        set span [distance $x $y [list $half_x $half_y]]
        set step [expr {$span > $trunk_reach ? double($trunk_reach) / $span : 1.0}]
        set next_x [expr {int($x + $step * ($half_x - $x))}]
        set next_y [expr {int($y + $step * ($half_y - $y))}]
        set below [trunk_loads $next_x $next_y $half]
        lappend loads [tree_buffer scan_enable_trunk_$trunk_count BUFx8_ASAP7_75t_L $next_x $next_y $below]
        incr trunk_count
    }
    return $loads
}

# root, on the core edge in front of the port
set port_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
set root_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set root_y [expr {[[$block getCoreArea] yMin] + $dbu}]
set root [tree_buffer scan_enable_root BUFx12_ASAP7_75t_L $root_x $root_y [trunk_loads $root_x $root_y $branches]]
[lindex $root 2] connect $enable_net

# sizes
# A buffer whose net is slower than the aim takes the next size up. Each size
# loads its own driver more, so this goes in rounds. BUFx6f, BUFx10 and
# BUFx12f are left out, since each has a larger input than the next size up.
# A leaf or branch that misses the aim at the largest size is split in two,
# the new half hanging on the same driver.
set tree_cells [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] scan_enable_*]
set tree_nets [concat [list [$enable_net getName]] $tree_cells]
set buffer_ladder {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

# The aim keeps 45 ps of the 120 ps limit for legalization, moved clock gates
# and routing, which added up to 20 ps.
set slew_aim 75.0

proc net_slew {name} {
    set worst 0.0
    foreach pin [get_pins -of_objects [get_nets $name]] {
        set slew [get_property $pin slew_max]
        if {[string is double -strict $slew]} {
            set worst [expr {max($worst, $slew * [sta::unit_scale time] / 1e-12)}]
        }
    }
    return $worst
}

proc split_tree_buffer {name level} {
    global tree_cells tree_nets
    set block [ord::get_db_block]
    set loads {}
    foreach iterm [[$block findNet $name] getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend loads [list $x $y $iterm]
        }
    }
    set moved [lindex [split_points $loads 2] 1]
    set twin scan_enable_${level}_[llength [lsearch -all $tree_cells scan_enable_${level}_*]]
    lassign [centre $moved] x y
    set input [lindex [tree_buffer $twin BUFx12_ASAP7_75t_L $x $y $moved] 2]
    $input connect [[[$block findInst $name] findITerm A] getNet]
    [$block findInst $name] swapMaster [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
    lappend tree_cells $twin
    lappend tree_nets $twin
}

proc size_scan_enable_tree {} {
    global tree_cells tree_nets buffer_ladder slew_aim
    set block [ord::get_db_block]
    unset_dont_touch [get_cells $tree_cells]
    unset_dont_touch [get_nets $tree_nets]
    for {set round 0} {$round < 8} {incr round} {
        estimate_parasitics -placement
        set changed 0
        foreach name $tree_cells {
            if {[net_slew $name] <= $slew_aim} {
                continue
            }
            set inst [$block findInst $name]
            set step [lsearch $buffer_ladder [[$inst getMaster] getName]]
            if {$step < [llength $buffer_ladder] - 1} {
                $inst swapMaster [[ord::get_db] findMaster [lindex $buffer_ladder [expr {$step + 1}]]]
                incr changed
            } elseif {[regexp {^scan_enable_(leaf|branch)_} $name -> level]} {
                split_tree_buffer $name $level
                incr changed
            }
        }
        if {!$changed} {
            break
        }
    }

    # The repairs would buffer the tree again wherever a later estimate comes
    # out a little slower, so its cells and nets are kept as they are.
    set_dont_touch [get_cells $tree_cells]
    set_dont_touch [get_nets $tree_nets]
}

size_scan_enable_tree

proc report_scan_enable_tree {} {
    global tree_cells tree_nets
    set scale [expr {[sta::unit_scale time] / 1e-12}]
    set cells [dict create leaf 0 branch 0 trunk 0 root 0]
    set leaf_sinks {}
    set worst_sink 0.0
    set worst_pin ""
    foreach name $tree_cells {
        regexp {^scan_enable_([a-z]+)} $name -> level
        dict incr cells $level
        if {$level ne "leaf"} {
            continue
        }
        set pins [get_pins -of_objects [get_nets $name] -filter "direction == input"]
        lappend leaf_sinks [llength $pins]
        foreach pin $pins {
            set slew [expr {[get_property $pin slew_max] * $scale}]
            if {$slew > $worst_sink} {
                set worst_sink $slew
                set worst_pin [get_full_name $pin]
            }
        }
    }
    set worst_net 0.0
    foreach name $tree_nets {
        set worst_net [expr {max($worst_net, [net_slew $name])}]
    }
    puts [format "scan enable tree: %d cells, %d leaves, %d branches, %d trunk buffers and a root" \
        [llength $tree_cells] [dict get $cells leaf] [dict get $cells branch] [dict get $cells trunk]]
    puts [format "scan enable tree: %d to %d sinks a leaf, worst SE slew %.1f ps at %s, worst tree slew %.1f ps" \
        [tcl::mathfunc::min {*}$leaf_sinks] [tcl::mathfunc::max {*}$leaf_sinks] $worst_sink $worst_pin $worst_net]
}

report_scan_enable_tree
