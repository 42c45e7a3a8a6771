lassign $argv out_dir text threads
set libs [lrange $argv 3 end]

foreach lib $libs {
    read_liberty $lib
}

# Flip-flops are held to DFFHQx4, whose output is not inverted, so that each
# register pairs with the reference's by name and polarity.
set_dont_use {DFFHQN* DFFLQN* DFFLQ*}
set_thread_count $threads

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# the elaborated text is flat, with its parameters applied
read_rtl -top galeforce_pce $text
link_design

set gates [get_cells -hierarchical -filter {ref_name =~ ICG*}]
if {[llength $gates]} {
    set_dont_touch $gates
}

# The spare cells stay, as in the flow's synthesis, so that the proof meets
# their flip-flops.
set spares [get_cells -hierarchical -filter {full_name =~ u_spare_*}]
if {[llength $spares]} {
    set_dont_touch $spares
}

synthesize -provable -stages $out_dir/stages
write_netlist $out_dir/netlist.v
