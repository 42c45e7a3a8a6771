source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] backend.tcl]

load_corners 6_detail_place
read_constraints
set_routing_layers -signal $signal_layers -clock $trunk_layers
set block [ord::get_db_block]

# macro clock pins off the tree
# The tree builder would give the memories a tree of their own, clocked well
# ahead of the registers, so their clock pins join the register tree later.
set clock_nets [clock_tree_nets]
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL" && [dict exists $clock_nets [$net getName]]} {
            lappend macro_clocks [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
            $iterm disconnect
        }
    }
}
puts "macro clock pins taken off the tree: [llength $macro_clocks]"

# tree
set tree_skew 30
set tree_slew 40
clock_tree_synthesis -buf_list $tree_buffers -root_buf [lindex $tree_buffers end] \
    -max_skew $tree_skew -max_slew $tree_slew -apply_ndr none

# clocks without a tree
# The builder can leave a clock of ten registers or fewer on its port net,
# and the trunk rule wants a buffer between every port and its registers.
foreach port {core_clk reg_clk} {
    set net [[$block findBTerm $port] getNet]
    if {[llength [trunk_sinks $net]]} {
        puts "$port drives registers directly, a root buffer is added"
        insert_buffer -net [$net getName] -buffer_cell [lindex $tree_buffers 1] \
            -buffer_name ${port}_root -net_name ${port}_root
    }
}

# macro clock pins onto the tree
# A macro clock pin loads a net as much as fifty register clock pins (25 fF),
# so each macro gets a last-level buffer beside its pins. It hangs on the trunk
# net whose arrival comes nearest to the registers' mean, counting distance
# too. Only buffers are followed, so a macro never moves behind a clock gate.
proc tree_below {net} {
    set trunks {}
    set sinks {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        set below {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {![regexp {^BUF} [[$inst getMaster] getName]]} {
                lappend sinks $iterm
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend below [$output getNet]
                }
            }
        }
        if {[llength $below]} {
            lappend trunks $net
            lappend pending {*}$below
        }
    }
    return [list $trunks $sinks]
}

proc register_mean {origin} {
    global tree_cell_pattern
    set arrivals {}
    foreach sink [lindex [tree_below $origin] 1] {
        set master [[$sink getInst] getMaster]
        if {![$master isBlock] && ![regexp $tree_cell_pattern [$master getName]]} {
            set arrival [get_property [sta_pin $sink] arrival_max_rise]
            if {[string is double -strict $arrival]} {
                lappend arrivals $arrival
            }
        }
    }
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# A macro buffer's input is as heavy as a leaf buffer's output load, so each
# trunk net takes at most three of them. Six on one net put its slew at 61 ps,
# over the 60 ps limit of the clock paths.
set macros_per_trunk 3
set macro_host_count [dict create]
proc macro_hosts {name} {
    if {[dict exists $::macro_host_count $name]} {
        return [dict get $::macro_host_count $name]
    }
    return 0
}

proc nearest_arrival {trunks target x y} {
    global distance_weight dbu
    set best ""
    set best_score inf
    foreach trunk $trunks {
        set driver [$trunk getFirstOutput]
        if {$driver eq "NULL" || [macro_hosts [$trunk getName]] >= $::macros_per_trunk} {
            continue
        }
        lassign [$driver getAvgXY] found driver_x driver_y
        set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu)}]
        set arrival [get_property [sta_pin $driver] arrival_max_rise]
        set score [expr {abs($arrival - $target) + $distance_weight * $distance}]
        if {$score < $best_score} {
            set best [list $trunk $arrival]
            set best_score $score
        }
    }
    return $best
}

proc macro_pin {buffer} {
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
}

estimate_parasitics -placement
size_clock_drivers
estimate_parasitics -placement
set macro_buffer BUFx12f_ASAP7_75t_L
set macro_buffer_delay 20.0
set distance_weight 1.0
set dbu [$block getDbUnitsPerMicron]
set macro_offset [expr {int(($macro_halo + 1.0) * $dbu)}]
set macro_trees {}
foreach inst_name [lsort -unique [lmap entry $macro_clocks {lindex $entry 0}]] {
    set inst [$block findInst $inst_name]
    set iterms {}
    foreach entry $macro_clocks {
        lassign $entry name pin_name net_name
        if {$name eq $inst_name} {
            lappend iterms [$inst findITerm $pin_name]
            set origin [$block findNet $net_name]
        }
    }
    lassign [[lindex $iterms 0] getAvgXY] found x y

    set trunks [lindex [tree_below $origin] 0]
    if {![llength $trunks]} {
        foreach iterm $iterms {
            $iterm connect $origin
        }
        puts "macro clock $inst_name back on [$origin getName], which has no tree"
        continue
    }
    set mean [register_mean $origin]
    lassign [nearest_arrival $trunks [expr {$mean - $macro_buffer_delay}] $x $y] best arrival

    # the buffer stands just outside the macro edge nearest to the pins
    set box [$inst getBBox]
    set gaps [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
    switch [lsearch $gaps [tcl::mathfunc::min {*}$gaps]] {
        0 {set x [expr {[$box xMin] - $macro_offset}]}
        1 {set x [expr {[$box xMax] + $macro_offset}]}
        2 {set y [expr {[$box yMin] - $macro_offset}]}
        3 {set y [expr {[$box yMax] + $macro_offset}]}
    }
    foreach iterm $iterms {
        $iterm connect $best
    }
    dict incr macro_host_count [$best getName]
    set buffer [insert_buffer -buffer_cell $macro_buffer -load_pins [lmap iterm $iterms {sta_pin $iterm}] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name macro_clock -net_name macro_clock]
    lappend macro_trees [list $inst_name [get_full_name $buffer] $trunks [$origin getName] $x $y]
}

# macro arrival against the registers' mean, in a few rounds
estimate_parasitics -placement
size_clock_drivers
for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    set moved 0
    foreach entry $macro_trees {
        lassign $entry inst_name buffer_name trunks origin x y
        set buffer [$block findInst $buffer_name]
        set input [$buffer findITerm A]
        set mean [register_mean [$block findNet $origin]]
        set feed [get_property [sta_pin [[$input getNet] getFirstOutput]] arrival_max_rise]
        set error [expr {[get_property [sta_pin [macro_pin $buffer]] arrival_max_rise] - $mean}]
        if {abs($error) > 8.0} {
            dict incr macro_host_count [[$input getNet] getName] -1
            lassign [nearest_arrival $trunks [expr {$feed - $error}] $x $y] best arrival
            if {$best ne [$input getNet]} {
                $input disconnect
                $input connect $best
                incr moved
            }
            dict incr macro_host_count [[$input getNet] getName]
        }
    }
    if {!$moved} {
        break
    }
}
estimate_parasitics -placement
foreach entry $macro_trees {
    lassign $entry inst_name buffer_name trunks origin
    set clock_pin [macro_pin [$block findInst $buffer_name]]
    puts [format "macro clock %s: %.1f ps against a mean of %.1f ps at the tree's registers" $inst_name \
        [get_property [sta_pin $clock_pin] arrival_max_rise] [register_mean [$block findNet $origin]]]
}

# registers off the trunk nets
set split 0
dict for {name kind} [clock_tree_nets] {
    if {$kind ne "trunk"} {
        continue
    }
    set sinks [trunk_sinks [$block findNet $name]]
    if {![llength $sinks]} {
        continue
    }
    insert_buffer -buffer_cell $leaf_buffer -load_pins [lmap iterm $sinks {sta_pin $iterm}] \
        -buffer_name clock_leaf -net_name clock_leaf
    incr split
}
puts "trunk nets split from their registers: $split"

# trunk rule
# The nets above the last buffer level run on M6 and M7 only (the clock
# range of the routing layers) at twice the spacing. The kit's width table on
# M6 and M7 has no double width (0.032 um, then 0.16 um and up), and the router
# draws a wider rule at the least width and without its spacing, so the trunks
# keep the default width.
create_ndr -name clock_trunk -spacing {M6:M7 *2}
set trunks 0
dict for {name kind} [clock_tree_nets] {
    if {$kind eq "trunk"} {
        assign_ndr -ndr clock_trunk -net $name
        incr trunks
    }
}
puts "trunk nets under the trunk rule: $trunks"

# timing behind the tree
# The router's own tree repair, where the tool has one, evens out what the
# macro buffers and the sizing changed.
read_tree_constraints
estimate_parasitics -placement
if {[info commands balance_clock_tree] ne ""} {
    balance_clock_tree
    estimate_parasitics -placement
}
size_clock_drivers
move_trunk_cells
source [file join [file dirname [info script]] trunk_access.tcl]

# the moves lengthen some nets below the clock gates, so the drivers are sized
# again and the cells they grew are placed once more
estimate_parasitics -placement
size_clock_drivers
place_trunk_access

# scan enable of moved clock gates
# This stage moves some clock gates up to 90 um from where the scan enable
# tree was built around them, so each gate's SE joins the nearest leaf. The
# leaf nets are held from the repairs, and the hold is dropped around each
# move.
set leaves {}
foreach inst [$block getInsts] {
    if {[string match scan_enable_leaf_* [$inst getName]]} {
        lappend leaves [$inst findITerm Y]
    }
}
set rehung 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set enable [$inst findITerm SE]
    set current [$enable getNet]
    if {![string match scan_enable_leaf_* [$current getName]]} {
        continue
    }
    lassign [$enable getAvgXY] found x y
    set nearest $current
    set best inf
    foreach leaf $leaves {
        lassign [$leaf getAvgXY] found leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best} {
            set best $distance
            set nearest [$leaf getNet]
        }
    }
    if {$nearest ne $current} {
        foreach net [list $current $nearest] {
            $net setDoNotTouch 0
        }
        $enable disconnect
        $enable connect $nearest
        foreach net [list $current $nearest] {
            $net setDoNotTouch 1
        }
        incr rehung
    }
}
puts "clock gates whose SE joined a nearer scan enable leaf: $rehung"

estimate_parasitics -placement
report_clock_tree
report_corner_timing

source [file join [file dirname [info script]] scan_order.tcl]

# long hops of the new order
# Hops between subtrees far up the tree can span the die, so their slews are
# mended ahead of the timing repair, which would otherwise rebuffer the
# functional paths behind them.
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
report_corner_timing

# repair at both corners
# Setup repair here adds no buffers. Given buffering, it rebuffered thousands
# of nets on paths that met, 3,600 to 13,400 buffers in trial runs, where
# sizing alone closes. The kit's delay cells are free for the hold repair only.
set hold_margin 10
if {[info commands repair_setup_without_buffers] ne ""} {
    repair_setup_without_buffers
} else {
    repair_timing -setup -skip_buffering
}
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_delay_cells
remove_dead_cells
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_tree
report_corner_timing
report_design_area
save_stage 7_cts
