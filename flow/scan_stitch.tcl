source [file join [file dirname [info script]] settings.tcl]

load_stage 4_global_place

set block [ord::get_db_block]
set db [ord::get_db]

proc net_driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list cell $iterm]
        }
    }
    return [list none {}]
}

# clock root of a register, traced back through gates and buffers
proc clock_root {net} {
    global clock_roots
    if {[info exists clock_roots($net)]} {
        return $clock_roots($net)
    }
    lassign [net_driver $net] kind driver
    set root ""
    if {$kind eq "port"} {
        set root $driver
    } elseif {$kind eq "cell"} {
        set inst [$driver getInst]
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs $iterm
            }
        }
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set inputs [list [$inst findITerm CLK]]
        }
        if {[llength $inputs] == 1} {
            set root [clock_root [[lindex $inputs 0] getNet]]
        }
    }
    set clock_roots($net) $root
    return $root
}

proc flop_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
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

# drivers left without loads, back to the tie cells
proc remove_unloaded {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            return
        }
    }
    set drivers [lmap iterm [$net getITerms] {$iterm getInst}]
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set inputs {}
        foreach iterm [$inst getITerms] {
            set other [$iterm getNet]
            if {$other eq "NULL" || [$other getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                return
            }
            lappend inputs $other
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            remove_unloaded $input
        }
    }
}

# registers and their clocks
set flops [dict create]
foreach inst [$block getInsts] {
    if {![regexp $scan_masters [[$inst getMaster] getName]]} {
        continue
    }
    set clock [clock_root [[$inst findITerm CLK] getNet]]
    if {$clock ni $scan_clock_ports} {
        error "scan stitch: [$inst getName] has no clock from $scan_clock_ports"
    }
    dict set flops [$inst getName] [list $inst $clock]
}

# units: a synchronizer's first stage always shifts straight into its second
# stage, so no chain ends on a first stage
set units {}
set paired [dict create]
dict for {name entry} $flops {
    if {[regexp $first_stage_pattern $name]} {
        set partner [string map {stage1_reg stage2_reg} $name]
        if {![dict exists $flops $partner]} {
            error "scan stitch: no second stage for $name"
        }
        dict set paired $partner 1
    }
}
dict for {name entry} $flops {
    if {[dict exists $paired $name]} {
        continue
    }
    lassign $entry inst clock
    set members [list $inst]
    if {[regexp $first_stage_pattern $name]} {
        lappend members [lindex [dict get $flops [string map {stage1_reg stage2_reg} $name]] 0]
    }
    lassign [flop_center $inst] x y
    lappend units [list $x $y $clock $members]
}
set units [lsort -integer -index 0 $units]

# chains of equal length cut from west to east
set flop_count [dict size $flops]
set base [expr {$flop_count / $scan_chain_count}]
set extra [expr {$flop_count % $scan_chain_count}]
set chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set target [expr {$base + ($chain < $extra ? 1 : 0)}]
    set taken {}
    set size 0
    while {$size < $target} {
        if {[llength $units] == 0} {
            error "scan stitch: ran out of registers in chain $chain"
        }
        set unit [lindex $units 0]
        set weight [llength [lindex $unit 3]]
        if {$size + $weight > $target} {
            set position -1
            for {set index 1} {$index < [llength $units]} {incr index} {
                if {[llength [lindex $units $index 3]] == 1} {
                    set position $index
                    break
                }
            }
            if {$position < 0} {
                error "scan stitch: chain $chain cannot be filled to $target"
            }
            set unit [lindex $units $position]
            set units [lreplace $units $position $position]
        } else {
            set units [lrange $units 1 end]
        }
        lappend taken $unit
        incr size [llength [lindex $unit 3]]
    }
    lappend chains $taken
}

# order inside a chain: up the west half and down the east half, so that both
# ends lie near the south edge; registers of reg_clk go first
set report [open [stage_path scan_chains_placed txt] w]
set lockups 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set taken [lindex $chains $chain]
    set xs [lsort -integer [lmap unit $taken {lindex $unit 0}]]
    set middle [lindex $xs [expr {[llength $xs] / 2}]]
    set west {}
    set east {}
    foreach unit $taken {
        if {[lindex $unit 0] < $middle} {
            lappend west $unit
        } else {
            lappend east $unit
        }
    }
    set path [concat [lsort -integer -index 1 $west] [lsort -integer -decreasing -index 1 $east]]
    set ordered [concat [lsearch -all -inline -exact -index 2 $path reg_clk] \
                        [lsearch -all -inline -exact -index 2 $path core_clk]]

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set previous_net [$scan_in getNet]
    set previous_clock ""
    set previous_inst ""
    set position 0
    foreach unit $ordered {
        set clock [lindex $unit 2]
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
        }
        foreach inst [lindex $unit 3] {
            [$inst findITerm SI] connect $previous_net
            set previous_net [output_net $inst QN "scan_chain_${chain}_$position"]
            set previous_inst $inst
            puts $report "$chain $position $clock [$inst getName]"
            incr position
        }
        set previous_clock $clock
    }

    # the scan output leaves its tied driver for the last register
    set tied_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous_net
    remove_unloaded $tied_net
    puts "scan chain $chain: $position registers"
}
close $report
puts "scan stitch: $flop_count registers in $scan_chain_count chains, $lockups lockup latches"

connect_supplies
save_stage 5_scan_stitch
