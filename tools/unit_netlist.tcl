lassign $argv out_dir top threads
set argv [lrange $argv 3 end]
set split [lsearch -exact $argv --]
set libs [lrange $argv 0 [expr {$split - 1}]]
set files [lrange $argv [expr {$split + 1}] end]

foreach lib $libs {
    read_liberty $lib
}

# The netlist serves the proof alone. Its flip-flops are held to DFFHQx4, whose
# output is not inverted, so that each register pairs with the reference's by name
# and polarity.
set_dont_use {DFFHQN* DFFLQN* DFFLQ*}
set_thread_count $threads

# registers keep their names and polarity, so that the proof pairs them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$files
link_design

set gates [get_cells -hierarchical -filter {ref_name =~ ICG*}]
if {[llength $gates]} {
    set_dont_touch $gates
}

synthesize -provable -stages $out_dir/stages
write_netlist $out_dir/netlist.v
