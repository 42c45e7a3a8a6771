source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] backend.tcl]

# base: the routed database of release 1.0
set_thread_count $thread_count
define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}
read_db $::env(ECO_BASE)
foreach hooks {ROUTER_HOOKS ECO_HOOKS} {
    if {[info exists ::env($hooks)] && $::env($hooks) ne ""} {
        source $::env($hooks)
    }
}
read_tree_constraints
set block [ord::get_db_block]
set db [ord::get_db]
lassign [split $signal_layers -] bottom_layer top_layer

extract_parasitics -for_timing -ext_model_file $extraction_rules
report_corner_timing
puts [format "base: setup %.1f ps, hold %.1f ps" [worst_slack -max -corner slow] \
    [expr {min([worst_slack -min -corner slow], [worst_slack -min -corner fast])}]]

# every cell of the base, to tell new, moved and resized cells apart at the end
set base_cells [dict create]
foreach inst [$block getInsts] {
    dict set base_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# patch
# Lines of the cone list: register, cell, connect, drive and reconnect, with
# net references as a net of the patch, a port, or a pin of the base.
set lines {}
set channel [open $::env(ECO_PATCH)]
foreach line [split [read $channel] \n] {
    if {$line ne "" && ![string match #* $line]} {
        lappend lines [split $line \t]
    }
}
close $channel

proc eco_name {name} {
    return "eco_[string trim $name _]"
}

proc find_cell {name} {
    set block [ord::get_db_block]
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set inst [$block findInst $candidate]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    error "no cell $name in the database"
}

proc scan_master {master} {
    global scan_flop_map
    foreach {pattern format} $scan_flop_map {
        if {[regexp $pattern $master -> size flavor]} {
            return [format $format $size $flavor]
        }
    }
    error "no scan twin for $master"
}

# The input buffer's output stands for a port, so that the port keeps one load.
proc port_net {name} {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            return [[$inst findITerm Y] getNet]
        }
    }
    return $net
}

proc reference_net {reference} {
    global patch_nets
    set block [ord::get_db_block]
    lassign $reference kind name pin
    switch $kind {
        new {
            if {![dict exists $patch_nets $name]} {
                dict set patch_nets $name [odb::dbNet_create $block [eco_name $name]]
            }
            return [dict get $patch_nets $name]
        }
        port {
            return [port_net $name]
        }
        pin {
            set net [[find_cell $name] findITerm $pin]
            set net [$net getNet]
            if {$net eq "NULL"} {
                error "the base's pin $name/$pin drives no net"
            }
            return $net
        }
    }
    error "unknown net reference $reference"
}

set patch_nets [dict create]
set created [dict create]
set new_cells {}
set new_registers {}
foreach line $lines {
    set fields [lassign $line kind name]
    switch $kind {
        register {
            lassign $fields master peer
            set inst [odb::dbInst_create $block [$db findMaster [scan_master $master]] [string map {[ \\[ ] \\]} $name]]
            set peer_inst [find_cell $peer]
            foreach pin {CLK SE} {
                [$inst findITerm $pin] connect [[$peer_inst findITerm $pin] getNet]
            }
            lappend new_registers $inst
            lappend new_cells $inst
            dict set created $name $inst
        }
        cell {
            set inst [odb::dbInst_create $block [$db findMaster [lindex $fields 0]] [eco_name $name]]
            lappend new_cells $inst
            dict set created $name $inst
        }
        connect -
        drive {
            lassign $fields pin reference
            [[dict get $created $name] findITerm $pin] connect [reference_net $reference]
        }
        reconnect {
            lassign $fields pin reference
            set iterm [[find_cell $name] findITerm $pin]
            set old_net [$iterm getNet]
            $iterm disconnect
            $iterm connect [reference_net $reference]
            lappend replaced_nets $old_net
        }
        default {
            error "unknown patch line $line"
        }
    }
}
puts "patch: [llength $new_registers] registers and [expr {[llength $new_cells] - [llength $new_registers]}] gates added"

# gates left driving nothing, back to registers and ports
set removed {}
proc remove_unloaded {net} {
    global removed
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    set drivers [lmap iterm [$net getITerms] {$iterm getInst}]
    odb::dbNet_destroy $net
    foreach inst $drivers {
        if {[regexp {^(SDF|DFF|DLL|ICG|fake)} [[$inst getMaster] getName]]} {
            continue
        }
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
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
        foreach input $inputs {
            remove_unloaded $input
        }
    }
}
foreach net $replaced_nets {
    remove_unloaded $net
}
puts "gates removed as unloaded: [llength $removed] ([join $removed {, }])"

# placement
# Each new cell starts at the centre of the placed pins on its nets, the
# registers first, and is then legalized with every other cell locked.
proc pin_centre {inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} {
            continue
        }
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell ne $inst && [$cell getPlacementStatus] ne "NONE"} {
                set box [$cell getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    if {![llength $xs]} {
        return {}
    }
    return [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
}

for {set pass 0} {$pass < 3} {incr pass} {
    foreach inst $new_cells {
        set centre [pin_centre $inst]
        if {[llength $centre]} {
            $inst setLocation {*}$centre
            $inst setPlacementStatus PLACED
        }
    }
}
foreach inst $new_cells {
    if {[$inst getPlacementStatus] eq "NONE"} {
        error "no place found for [$inst getName]"
    }
}

# scan
# Each new reg_clk register heads one of the shortest chains, which hold
# core_clk registers only, with a lockup latch of its own before them.
set chains [dict create]
set channel [open $::env(ECO_BASE_CHAINS)]
foreach line [split [read $channel] \n] {
    if {[regexp {^(\d+) (\d+) (\S+) (\S+)$} $line -> chain position kind name]} {
        dict lappend chains $chain [list $position $kind $name]
    } elseif {$line ne ""} {
        error "unread line in the scan chain list: $line"
    }
}
close $channel
set lengths {}
dict for {chain entries} $chains {
    lappend lengths [list $chain [llength [lsearch -all -inline -not -index 1 $entries lockup]]]
}
set lengths [lsort -integer -index 1 [lsort -integer -index 0 $lengths]]
set heads [dict create]
foreach inst $new_registers length [lrange $lengths 0 [expr {[llength $new_registers] - 1}]] {
    lassign $length chain count
    set entries [dict get $chains $chain]
    if {[lsearch -exact -index 1 $entries reg_clk] >= 0} {
        error "scan chain $chain already holds reg_clk registers"
    }
    set first [$block findInst [lindex $entries 0 2]]
    set scan_net [[$first findITerm SI] getNet]
    [$first findITerm SI] disconnect
    [$inst findITerm SI] connect $scan_net

    set latch [odb::dbInst_create $block [$db findMaster $lockup_master] "scan_lockup_$chain"]
    set latch_in [odb::dbNet_create $block "scan_chain_${chain}_eco"]
    if {[[$inst findITerm QN] getNet] eq "NULL"} {
        [$inst findITerm QN] connect $latch_in
    } else {
        odb::dbNet_destroy $latch_in
        set latch_in [[$inst findITerm QN] getNet]
    }
    [$latch findITerm D] connect $latch_in
    [$latch findITerm CLK] connect [[$inst findITerm CLK] getNet]
    set latch_out [odb::dbNet_create $block "scan_lockup_${chain}_q"]
    [$latch findITerm Q] connect $latch_out
    [$first findITerm SI] connect $latch_out
    $latch setLocation {*}[$inst getLocation]
    $latch setPlacementStatus PLACED
    lappend new_cells $latch
    dict set heads $chain [list [$inst getName] [$latch getName]]
    puts "scan chain $chain: [$inst getName] and [$latch getName] ahead of [$first getName]"
}

set channel [open [stage_path scan_chains txt] w]
dict for {chain entries} $chains {
    set shift 0
    if {[dict exists $heads $chain]} {
        lassign [dict get $heads $chain] register latch
        puts $channel "$chain 0 reg_clk $register"
        puts $channel "$chain 1 lockup $latch"
        set shift 1
    }
    foreach entry $entries {
        lassign $entry position kind name
        puts $channel "$chain [expr {$position + $shift}] $kind $name"
    }
}
close $channel

connect_supplies

# legalizing and routing of the patch, then repairs where a check fails
proc lock_base {} {
    global base_cells
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $base_cells $name]
                && [lindex [dict get $base_cells $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    return $locked
}

proc legalize {} {
    set locked [lock_base]
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

proc route_changes {} {
    global bottom_layer top_layer
    detailed_route -output_drc [stage_path 10_function_eco drc.rpt] \
        -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -droute_end_iter 64 -verbose 1 {*}[trunk_route_args]
}

remove_fillers
hold_trunks
global_route -start_incremental
legalize
global_route -end_incremental
route_changes

for {set round 1} {$round <= 3} {incr round} {
    extract_parasitics -for_timing -ext_model_file $extraction_rules
    set setup_slack [worst_slack -max -corner slow]
    set hold_slack [expr {min([worst_slack -min -corner slow], [worst_slack -min -corner fast]) - 8.0}]
    set limit_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    puts [format "ECO round %d: setup %.1f ps, hold %.1f ps over the 8 ps margin, %d slew or load misses" \
        $round $setup_slack $hold_slack $limit_misses]
    if {$setup_slack >= 0 && $hold_slack >= 0 && $limit_misses == 0} {
        break
    }
    global_route -start_incremental
    if {$limit_misses} {
        repair_design
    }
    if {$setup_slack < 0} {
        repair_timing -setup
    }
    # Only the ends that miss hold are padded, and no other cell is resized
    # or moved, so the repair stays on the patched paths. The margin of 8 ps
    # lies below every hold slack of the base (8.8 ps at FF), and allows for
    # the few picoseconds by which sign-off can read hold worse.
    if {$hold_slack < 0} {
        if {[info commands repair_missed_hold] ne ""} {
            repair_missed_hold 8
        } else {
            repair_timing -hold -hold_margin 8
        }
    }
    legalize
    global_route -end_incremental
    route_changes
}

dict for {name kind} [clock_tree_nets] {
    if {$kind eq "trunk" && [llength [trunk_sinks [$block findNet $name]]]} {
        error "trunk net $name reaches a register after the ECO"
    }
}

# fill and final check
filler_placement $fill_cells
connect_supplies
check_placement -verbose
detailed_route -check_only -output_drc [stage_path 10_function_eco drc.rpt]

# what changed against the base
set added {}
set resized {}
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match FILLER* [[$inst getMaster] getName]] || [string match DECAP* [[$inst getMaster] getName]]} {
        continue
    }
    if {![dict exists $base_cells $name]} {
        lappend added $name
        continue
    }
    lassign [dict get $base_cells $name] master x y
    if {$master ne [[$inst getMaster] getName]} {
        lappend resized $name
    }
    if {[list $x $y] ne [$inst getLocation]} {
        lappend moved $name
    }
}
set channel [open [stage_path 10_function_eco changes.txt] w]
foreach {kind names} [list added $added removed $removed resized $resized moved $moved] {
    foreach name $names {
        puts $channel "$kind $name"
    }
}
close $channel
puts "ECO cells: [llength $added] added, [llength $removed] removed, [llength $resized] resized, [llength $moved] moved"

save_stage 10_function_eco

report_clock_tree
report_corner_timing
report_design_area
