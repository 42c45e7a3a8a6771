# scan chains in clock tree order
# A shift hop is credited only the clock path that its two flip-flops share,
# so the chains are stitched again once the tree stands: the flip-flops of one
# final buffer stay together, the groups follow the tree depth-first so that
# neighbours are siblings, and every hop between groups runs from the group
# whose clock arrives later to the one whose clock arrives earlier.

set block [ord::get_db_block]
set db [ord::get_db]
estimate_parasitics -placement

proc clock_arrival {inst} {
    set arrival [get_property [sta_pin [$inst findITerm CLK]] arrival_max_rise]
    if {![string is double -strict $arrival]} {
        error "scan order: no clock arrival at [$inst getName]"
    }
    return $arrival
}

# tree below a clock net
# Each node is a net: its own scan flip-flops form one group, and every tree
# cell that it drives opens a child node.
proc tree_node {net depth} {
    global tree_cell_pattern scan_masters flop_depth
    set members {}
    set children {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[regexp $scan_masters $master] && $pin eq "CLK"} {
            lappend members [list $inst [clock_arrival $inst]]
            dict set flop_depth [$inst getName] [$net getName]
        } elseif {[regexp $tree_cell_pattern $master] && $pin in {A CLK}} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    dict set ::tree_parent [[$output getNet] getName] [$net getName]
                    lappend children [tree_node [$output getNet] [expr {$depth + 1}]]
                }
            }
        }
    }
    if {[llength $members]} {
        set arrivals [lmap member $members {lindex $member 1}]
        lappend children [list group [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
            [llength $members] $members]
    }
    set children [lsearch -all -inline -not -index 2 $children 0]
    set count 0
    set total 0.0
    foreach child $children {
        lassign $child kind arrival size
        incr count $size
        set total [expr {$total + $arrival * $size}]
    }
    if {$count == 0} {
        return [list node 0.0 0 {}]
    }
    return [list node [expr {$total / $count}] $count [lsort -real -decreasing -index 1 $children]]
}

# flip-flops of one group, from the earliest clock to the latest, the rest in
# a short walk between them
proc group_order {members} {
    set members [lsort -real -index 1 $members]
    if {[llength $members] <= 2} {
        return [lmap member $members {lindex $member 0}]
    }
    set first [lindex $members 0 0]
    set last [lindex $members end 0]
    set rest [lmap member [lrange $members 1 end-1] {lindex $member 0}]
    set order [list $first]
    lassign [$first getLocation] x y
    while {[llength $rest]} {
        set best 0
        set best_distance inf
        set index 0
        foreach inst $rest {
            lassign [$inst getLocation] other_x other_y
            set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set inst [lindex $rest $best]
        set rest [lreplace $rest $best $best]
        lappend order $inst
        lassign [$inst getLocation] x y
    }
    lappend order $last
    return $order
}

proc walk {node} {
    lassign $node kind arrival size content
    if {$kind eq "group"} {
        return [list [group_order $content]]
    }
    set groups {}
    foreach child $content {
        lappend groups {*}[walk $child]
    }
    return $groups
}

set flop_depth [dict create]
set tree_parent [dict create]
set sequence {}
foreach port [lsort -decreasing $scan_clock_ports] {
    set tree [tree_node [[$block findBTerm $port] getNet] 0]
    foreach group [walk $tree] {
        foreach inst $group {
            lappend sequence [list $inst $port]
        }
    }
}

set flop_count 0
foreach inst [$block getInsts] {
    if {[regexp $scan_masters [[$inst getMaster] getName]]} {
        incr flop_count
    }
}
if {[llength $sequence] != $flop_count} {
    error "scan order: the clock trees reach [llength $sequence] of $flop_count scan flip-flops"
}

# units
# A synchronizer's first stage shifts straight into its second stage, so the
# second stage leaves its own group and follows the first.
set position_of [dict create]
foreach entry $sequence {
    dict set position_of [[lindex $entry 0] getName] 1
}
set seconds [dict create]
foreach entry $sequence {
    set name [[lindex $entry 0] getName]
    if {[regexp $first_stage_pattern $name]} {
        set partner [string map {stage1_reg stage2_reg} $name]
        if {![dict exists $position_of $partner]} {
            error "scan order: no second stage for $name"
        }
        dict set seconds $partner $name
    }
}
set units {}
foreach entry $sequence {
    lassign $entry inst clock
    set name [$inst getName]
    if {[dict exists $seconds $name]} {
        continue
    }
    set members [list $inst]
    if {[regexp $first_stage_pattern $name]} {
        lappend members [$block findInst [string map {stage1_reg stage2_reg} $name]]
    }
    lappend units [list $clock $members]
}

# slices of equal length along the sequence
set base [expr {$flop_count / $scan_chain_count}]
set extra [expr {$flop_count % $scan_chain_count}]
set slices {}
for {set slice 0} {$slice < $scan_chain_count} {incr slice} {
    set target [expr {$base + ($slice < $extra ? 1 : 0)}]
    set taken {}
    set size 0
    while {$size < $target} {
        if {![llength $units]} {
            error "scan order: ran out of flip-flops in slice $slice"
        }
        set position 0
        if {$size + [llength [lindex $units 0 1]] > $target} {
            set position [lsearch -exact -index 1 [lmap unit $units {list [lindex $unit 0] [llength [lindex $unit 1]]}] 1]
            if {$position < 0} {
                error "scan order: slice $slice cannot be filled to $target"
            }
        }
        set unit [lindex $units $position]
        set units [lreplace $units $position $position]
        lassign $unit clock members
        foreach inst $members {
            lappend taken [list $inst $clock]
        }
        incr size [llength $members]
    }
    lappend slices $taken
}

# chain ends
# Each scan port keeps the buffer that the port buffering gave it. The head
# is the net that reaches the first scan input, the tail the pin that the
# last flip-flop drives.
proc single_buffer_load {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]
            && [llength [$net getBTerms]] <= 1} {
        return [lindex $loads 0]
    }
    return ""
}

proc chain_head {port} {
    set net [$port getNet]
    while {[set load [single_buffer_load $net]] ne ""} {
        set net [[[$load getInst] findITerm Y] getNet]
    }
    return $net
}

proc is_buffer {iterm} {
    return [expr {$iterm ne "NULL" && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]}]
}

proc chain_tail {port} {
    set tail $port
    set net [$port getNet]
    while {[is_buffer [set driver [$net getFirstOutput]]]} {
        set tail [[$driver getInst] findITerm A]
        set net [$tail getNet]
        set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {$iterm isInputSignal}] 0]
        if {![is_buffer [$net getFirstOutput]] || [llength $loads] > 1} {
            break
        }
    }
    return $tail
}

set ports {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    lappend ports [list [chain_head $scan_in] [chain_tail $scan_out] [$scan_in getBBox] [$scan_out getBBox]]
}

# slices onto ports
# Slices go to the scan ports by the shortest head and tail wires, improved by
# swapping pairs until no swap helps.
proc box_center {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_cost {slice port} {
    lassign [box_center [[lindex $slice 0 0] getBBox]] first_x first_y
    lassign [box_center [[lindex $slice end 0] getBBox]] last_x last_y
    lassign [box_center [lindex $port 2]] in_x in_y
    lassign [box_center [lindex $port 3]] out_x out_y
    return [expr {abs($first_x - $in_x) + abs($first_y - $in_y) + abs($last_x - $out_x) + abs($last_y - $out_y)}]
}

set assignment {}
for {set slice 0} {$slice < $scan_chain_count} {incr slice} {
    lappend assignment $slice
}
set improved 1
while {$improved} {
    set improved 0
    for {set a 0} {$a < $scan_chain_count} {incr a} {
        for {set b [expr {$a + 1}]} {$b < $scan_chain_count} {incr b} {
            set slice_a [lindex $slices [lindex $assignment $a]]
            set slice_b [lindex $slices [lindex $assignment $b]]
            set now [expr {[port_cost $slice_a [lindex $ports $a]] + [port_cost $slice_b [lindex $ports $b]]}]
            set swapped [expr {[port_cost $slice_b [lindex $ports $a]] + [port_cost $slice_a [lindex $ports $b]]}]
            if {$swapped < $now} {
                set held [lindex $assignment $a]
                lset assignment $a [lindex $assignment $b]
                lset assignment $b $held
                set improved 1
            }
        }
    }
}

# old stitch off
set loosened {}
foreach inst [$block getInsts] {
    if {[string match scan_lockup_* [$inst getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                lappend loosened [[$iterm getNet] getName]
            }
        }
        odb::dbInst_destroy $inst
    }
}
foreach entry $sequence {
    set iterm [[lindex $entry 0] findITerm SI]
    if {[$iterm getNet] ne "NULL"} {
        lappend loosened [[$iterm getNet] getName]
        $iterm disconnect
    }
}
foreach port $ports {
    set tail [lindex $port 1]
    if {[$tail getNet] ne "NULL"} {
        lappend loosened [[$tail getNet] getName]
        $tail disconnect
    }
}

proc output_net {inst pin name} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# new stitch
set report [open [stage_path scan_chains txt] w]
set lockups 0
set hops [dict create]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    lassign [lindex $ports $chain] previous_net tail
    set previous_clock ""
    set previous_inst ""
    set position 0
    foreach entry [lindex $slices [lindex $assignment $chain]] {
        lassign $entry inst clock
        if {$previous_clock eq "reg_clk" && $clock eq "core_clk"} {
            set latch [odb::dbInst_create $block [$db findMaster $lockup_master] "scan_lockup_$chain"]
            [$latch findITerm D] connect $previous_net
            [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
            set latch_net [odb::dbNet_create $block "scan_lockup_${chain}_q"]
            [$latch findITerm Q] connect $latch_net
            lassign [$previous_inst getLocation] x y
            $latch setLocation $x $y
            $latch setPlacementStatus PLACED
            set previous_net $latch_net
            puts $report "$chain $position lockup [$latch getName]"
            incr lockups
        } elseif {$previous_inst ne ""} {
            set above [dict create]
            set net [dict get $flop_depth [$previous_inst getName]]
            set steps 0
            while {1} {
                dict set above $net $steps
                if {![dict exists $tree_parent $net]} {
                    break
                }
                set net [dict get $tree_parent $net]
                incr steps
            }
            set net [dict get $flop_depth [$inst getName]]
            set steps 0
            while {![dict exists $above $net]} {
                set net [dict get $tree_parent $net]
                incr steps
            }
            dict incr hops [expr {min(max($steps, [dict get $above $net]), 4)}]
        }
        [$inst findITerm SI] connect $previous_net
        set previous_net [output_net $inst QN "scan_chain_${chain}_$position"]
        set previous_inst $inst
        set previous_clock $clock
        puts $report "$chain $position $clock [$inst getName]"
        incr position
    }
    $tail connect $previous_net
    puts "scan chain $chain: $position flip-flops"
}
close $report

# leftovers
# Buffers that served only the old stitch go, and so do nets left without a
# load; a driver that is not a buffer keeps its output open.
proc drop_unloaded {net} {
    if {[llength [$net getBTerms]]} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 0
        }
    }
    set driver [$net getFirstOutput]
    odb::dbNet_destroy $net
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
        return 0
    }
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    set removed 1
    if {$input ne "NULL"} {
        incr removed [drop_unloaded $input]
    }
    return $removed
}

set removed 0
foreach name [lsort -unique $loosened] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        incr removed [drop_unloaded $net]
    }
}

puts "scan order: $flop_count flip-flops in $scan_chain_count chains, $lockups lockup latches, $removed buffers of the old stitch removed"
puts "scan order: hops between groups whose clock paths split N levels up"
foreach level {0 1 2 3 4} {
    puts [format "  %s  %6d" [expr {$level == 4 ? "4+" : $level}] [expr {[dict exists $hops $level] ? [dict get $hops $level] : 0}]]
}
detailed_placement
