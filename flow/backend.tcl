set fast_libs [string map {_SS_ _FF_} $slow_libs]

# clock tree
set trunk_layers M6-M7
set tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set leaf_buffer BUFx4_ASAP7_75t_L
set buffer_ladder [concat $tree_buffers BUFx24_ASAP7_75t_L]
set tree_slew_aim 50.0
set clock_slew_limit 60.0
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set tree_cell_pattern {^(BUF|INV|HB|CKINV|ICG)}

# routing
# Each threshold flavour has its own implant, so the gaps beside a cell take
# fillers of its flavour.
set fill_cells {}
foreach flavor {R L SL} {
    foreach cell {FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavor
    }
}
set extraction_rules [file join $platform_dir rcx_patterns.rules]

# cells left with no load
# A logic rebuild in the setup repair can leave an inverter whose output no
# longer reaches any pin. Such cells, and drivers that only fed them, are
# removed until none is left.
proc remove_dead_cells {} {
    set block [ord::get_db_block]
    set removed 0
    while 1 {
        set dead {}
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master getType] ne "CORE" || [$master isSequential] || [$inst isFixed]
                    || [regexp $::spare_pattern [$inst getName]]} {
                continue
            }
            set outputs 0
            set loaded 0
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal]} {
                    continue
                }
                incr outputs
                set net [$iterm getNet]
                if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
                    set loaded 1
                }
            }
            if {$outputs > 0 && !$loaded} {
                lappend dead $inst
            }
        }
        if {![llength $dead]} {
            break
        }
        foreach inst $dead {
            set nets {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$iterm isOutputSignal]} {
                    lappend nets $net
                }
            }
            # a scan-enable leaf whose clock gates the tree stage moved to
            # another leaf is held dont_touch, as is its input net, and goes
            # too; the net keeps its hold
            set held {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net isDoNotTouch]} {
                    $net setDoNotTouch 0
                    lappend held $net
                }
            }
            if {[$inst isDoNotTouch]} {
                $inst setDoNotTouch 0
            }
            odb::dbInst_destroy $inst
            foreach net $nets {
                if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                    odb::dbNet_destroy $net
                    set held [lsearch -all -inline -not -exact $held $net]
                }
            }
            foreach net $held {
                $net setDoNotTouch 1
            }
            incr removed
        }
    }
    puts "cells with no load removed: $removed"
}

proc load_corners {name} {
    global slow_libs fast_libs thread_count
    set_thread_count $thread_count
    define_corners slow fast
    foreach lib $slow_libs {
        read_liberty -corner slow $lib
    }
    foreach lib $fast_libs {
        read_liberty -corner fast $lib
    }
    read_db [stage_path $name odb]

    # settings of the router's own, kept with the tool
    if {[info exists ::env(ROUTER_HOOKS)] && $::env(ROUTER_HOOKS) ne ""} {
        source $::env(ROUTER_HOOKS)
    }
}

# The port budgets of the constraints count from the registers' mean clock
# arrival once the tree is built, so they are read again after every change
# of the tree.
proc read_tree_constraints {} {
    global signal_layers trunk_layers
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
    set_routing_layers -signal $signal_layers -clock $trunk_layers
}

# clock nets by kind, trunk or leaf
proc clock_tree_nets {{ports {core_clk reg_clk}}} {
    global tree_cell_pattern
    set block [ord::get_db_block]
    set pending {}
    foreach port $ports {
        lappend pending [[$block findBTerm $port] getNet]
    }
    set kinds [dict create]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[dict exists $kinds [$net getName]]} {
            continue
        }
        set kind leaf
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {![regexp $tree_cell_pattern $master] || $pin ni {A CLK}} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                    set kind trunk
                }
            }
        }
        dict set kinds [$net getName] $kind
    }
    return $kinds
}

# registers and macros on a net
proc trunk_sinks {net} {
    global tree_cell_pattern
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set master [[[$iterm getInst] getMaster] getName]
        if {![regexp $tree_cell_pattern $master]} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

# timer objects of database names, whose brackets are no wildcards
proc sta_pin {iterm} {
    get_pins [string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc sta_net {name} {
    get_nets [string map {[ \\[ ] \\]} $name]
}

proc trunk_nets {} {
    set nets {}
    dict for {name kind} [clock_tree_nets] {
        if {$kind eq "trunk"} {
            lappend nets [sta_net $name]
        }
    }
    return $nets
}

# The clock range of the routing layers covers only nets that reach no
# register, and a clock gate's pin counts as one. Where the router can hold
# named nets to layers, every trunk net is held to M6 and M7.
proc hold_trunks {} {
    global trunk_layers
    if {[info commands hold_trunk_layers] ne ""} {
        hold_trunk_layers [trunk_nets] $trunk_layers
    }
}

# Where the router can take named nets first, the trunk nets go first, so
# that they find their M6 and M7 tracks before the signals fill them.
proc trunk_route_args {} {
    if {[info commands first_route_args] eq ""} {
        return {}
    }
    return [first_route_args [trunk_nets]]
}

# worst slew at the pins of a net, in ps
proc net_slew {name} {
    set scale [expr {[sta::unit_scale time] / 1e-12}]
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects [sta_net $name]] {
        set slew [get_property $pin slew_max]
        if {[string is double -strict $slew]} {
            set worst [expr {max($worst, $slew * $scale)}]
        }
    }
    return $worst
}

# clock buffers one size up where a pin of their net is slow
proc size_clock_drivers {} {
    global buffer_ladder tree_slew_aim
    set block [ord::get_db_block]
    set db [ord::get_db]
    set total 0
    for {set round 0} {$round < 6} {incr round} {
        set sized 0
        dict for {name kind} [clock_tree_nets] {
            set net [$block findNet $name]
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                continue
            }
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            set step [lsearch $buffer_ladder $master]
            if {$step >= 0 && $step < [llength $buffer_ladder] - 1} {
                set larger [lindex $buffer_ladder [expr {$step + 1}]]
            } elseif {[regexp {^ICGx([1-4])_(ASAP7_75t_[A-Z]+)$} $master -> size flavor]} {
                # a clock gate drives the root of its own tree, and the
                # wrapper's x1 can be too weak for it
                set larger ICGx[expr {$size + 1}]_$flavor
            } else {
                continue
            }
            if {[net_slew $name] > $tree_slew_aim} {
                $inst swapMaster [$db findMaster $larger]
                incr sized
            }
        }
        incr total $sized
        if {!$sized} {
            break
        }
    }
    puts "clock buffers sized up for slew: $total"
}

# trunk cells beside the bands
# A trunk whose buffer stands under a reserved M7 band can climb to M7 only
# beside the band, and the router then runs it upright on M5 instead. Every
# buffer and clock gate on a trunk net moves to the nearer side of its band.
proc move_trunk_cells {} {
    global tree_cell_pattern
    set block [ord::get_db_block]
    set bands {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq "M7"} {
            lappend bands [list [$box xMin] [$box xMax]]
        }
    }
    set clearance [expr {int(0.5 * [$block getDbUnitsPerMicron])}]
    set moved 0
    dict for {name kind} [clock_tree_nets] {
        if {$kind ne "trunk"} {
            continue
        }
        foreach iterm [[$block findNet $name] getITerms] {
            set inst [$iterm getInst]
            if {![regexp $tree_cell_pattern [[$inst getMaster] getName]]} {
                continue
            }
            lassign [$inst getLocation] x y
            set width [[$inst getMaster] getWidth]
            foreach band $bands {
                lassign $band x0 x1
                if {$x + $width > $x0 && $x < $x1} {
                    set left [expr {$x0 - $clearance - $width}]
                    set right [expr {$x1 + $clearance}]
                    $inst setLocation [expr {$x - $left < $right - $x ? $left : $right}] $y
                    incr moved
                    break
                }
            }
        }
    }
    detailed_placement
    puts "trunk cells moved out from under the M7 bands: $moved"
}

proc report_clock_tree {} {
    global clock_slew_limit tree_cell_pattern
    set block [ord::get_db_block]
    set kinds [clock_tree_nets]
    set clock_of [dict create]
    foreach port {core_clk reg_clk} {
        foreach name [dict keys [clock_tree_nets $port]] {
            dict set clock_of $name $port
        }
    }
    set trunks 0
    set leaves 0
    set worst 0.0
    set worst_pin ""
    set over 0
    set scale [expr {[sta::unit_scale time] / 1e-12}]
    set arrivals [dict create]
    dict for {name kind} $kinds {
        if {$kind eq "trunk"} {
            incr trunks
        } else {
            incr leaves
        }
        foreach pin [get_pins -quiet -of_objects [sta_net $name]] {
            set slew [get_property $pin slew_max]
            if {![string is double -strict $slew]} {
                continue
            }
            set slew [expr {$slew * $scale}]
            if {$slew > $clock_slew_limit} {
                incr over
            }
            if {$slew > $worst} {
                set worst $slew
                set worst_pin [get_full_name $pin]
            }
        }
        foreach iterm [[$block findNet $name] getITerms] {
            set master [[$iterm getInst] getMaster]
            if {![$iterm isInputSignal] || [regexp $tree_cell_pattern [$master getName]]} {
                continue
            }
            set group "[dict get $clock_of $name] [expr {[$master isBlock] ? "macros" : "registers"}]"
            set arrival [get_property [sta_pin $iterm] arrival_max_rise]
            if {[string is double -strict $arrival]} {
                dict lappend arrivals $group [expr {$arrival * $scale}]
            }
        }
    }
    puts [format "clock tree: %d trunk nets, %d leaf nets" $trunks $leaves]
    puts [format "clock slew: worst %.1f ps at %s, %d pins over %.0f ps" $worst $worst_pin $over $clock_slew_limit]
    dict for {group values} $arrivals {
        puts [format "clock arrival at %d %s, late: %.1f to %.1f ps, mean %.1f ps" [llength $values] $group \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
            [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
    }
    foreach corner {slow fast} {
        report_clock_skew -corner $corner -digits 1
    }
}

# cells on scan_en from its port and the worst slew at the pins they drive,
# with the case analysis lifted, which also counts the tree's limit misses
proc report_scan_enable {} {
    set block [ord::get_db_block]
    set scale [expr {[sta::unit_scale time] / 1e-12}]
    unset_case_analysis [get_ports scan_en]
    set pending [list [[$block findBTerm scan_en] getNet]]
    set cells 0
    set worst 0.0
    set worst_pin ""
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                incr cells
                lappend pending [[$inst findITerm Y] getNet]
            }
            set slew [expr {[get_property [sta_pin $iterm] slew_max] * $scale}]
            if {$slew > $worst} {
                set worst $slew
                set worst_pin [get_full_name [sta_pin $iterm]]
            }
        }
    }
    puts [format "scan_en: %d cells from the port, worst slew %.1f ps at %s" $cells $worst $worst_pin]
    puts [format "with scan_en free: %d slew and %d load misses" \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    set_case_analysis 0 [get_ports scan_en]
}

proc report_corner_timing {} {
    foreach corner {slow fast} {
        foreach side {max min} {
            puts [format "worst %s slack at %s: %.1f" [expr {$side eq "max" ? "setup" : "hold"}] $corner \
                [worst_slack -$side -corner $corner]]
        }
    }
    report_tns
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
