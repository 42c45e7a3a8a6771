source [file join [file dirname [info script]] settings.tcl]

load_stage 5_scan_stitch
read_constraints

# settings of the router's own, kept with the tool
if {[info exists ::env(ROUTER_HOOKS)] && $::env(ROUTER_HOOKS) ne ""} {
    source $::env(ROUTER_HOOKS)
}
set_routing_layers -signal $signal_layers -clock $clock_layers

# port buffers
# every switching port meets a buffer, so the port's driver and load see one
# pin and the logic behind it is sized freely
buffer_ports -inputs -outputs

# limits
# scan_en is held by case analysis in the functional constraints, which leaves
# nets of constant value out of the slew repair, so the hold is lifted for the
# repairs. The scan enable tree is built here on the global places, sized to
# its own aim and kept out of them.
unset_case_analysis [get_ports scan_en]
source [file join [file dirname [info script]] scan_enable_tree.tcl]
estimate_parasitics -placement

# scan flip-flops sized for their loads
# Synthesis maps nearly every register at the smallest drive, and the repair
# never resizes a register, so it buffers a slow output where a larger scan
# cell would do. Each flip-flop whose output net is slow takes the smallest
# size that meets the aim, or the largest.
set block [ord::get_db_block]
set time_scale [expr {[sta::unit_scale time] / 1e-12}]
set flop_slew_aim 110.0
proc output_slew {net} {
    global time_scale
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects [get_nets [string map {[ \\[ ] \\]} [$net getName]]]] {
        set slew [get_property $pin slew_max]
        if {[string is double -strict $slew]} {
            set worst [expr {max($worst, $slew * $time_scale)}]
        }
    }
    return $worst
}
set sized 0
foreach inst [$block getInsts] {
    set index [lsearch -exact $flop_sizes [[$inst getMaster] getName]]
    if {$index < 0 || $index == [llength $flop_sizes] - 1 || [regexp $spare_pattern [$inst getName]]} {
        continue
    }
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL" || [output_slew $net] <= $flop_slew_aim} {
        continue
    }
    foreach size [lrange $flop_sizes [expr {$index + 1}] end] {
        $inst swapMaster [[ord::get_db] findMaster $size]
        if {[output_slew $net] <= $flop_slew_aim} {
            break
        }
    }
    incr sized
}
puts "scan flip-flops sized up for their loads: $sized"

repair_design
connect_supplies

detailed_placement
improve_placement

# scan enable tree on legal places
size_scan_enable_tree

# setup repair on legal places
# repair ahead of legalizing lost over 100 ps to cells moved off the adder
# trees, while repair that starts from legal rows keeps its own cells legal;
# the limits are repaired once more for the slews that the sizing left.
# Buffering is off here as after the tree: at 870 ps it added 16,961 buffers
# (106,907 placed cells) where sizing and logic rebuilds close with 4,941.
estimate_parasitics -placement
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -skip_buffering
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
connect_supplies
detailed_placement
check_placement -verbose

# The estimate leaves nets of constant value without wires, so the tree is
# measured with the hold lifted.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
report_scan_enable_tree
set_case_analysis 0 [get_ports scan_en]
report_design_area
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

# A netlist gives cells and nets one name space, so the tree's nets are
# renamed apart from their buffers.
foreach name [lrange $tree_nets 1 end] {
    [$block findNet $name] rename ${name}_net
}
save_stage 6_detail_place
write_verilog [stage_path 6_detail_place v]
