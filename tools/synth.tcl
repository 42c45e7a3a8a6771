lassign $argv out_dir lanes threads file_list
set libs [lrange $argv 4 end]

# slow corner libraries, LVT first, macros last
foreach lib $libs {
    read_liberty $lib
}
set macros {fakeram7_64x256 fakeram_256x64 fakeram_256x128 fakeregfile_128x64}
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $lef_dir/$macro.lef
}

# cells
# Flip-flops map to plain DFFHQN cells, whose scan twins the scan swap finds after the floorplan.
# DFFHQx4 has no scan twin, and no scan cell has an asynchronous reset.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFASRHQN* SDF* ICG* DHL* DLL*}
# registers stay on the LVT base flavour
set_dont_use {DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL}
set_thread_count $threads

# registers keep their names and polarity for the equivalence proofs
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources
set files {}
foreach line [split [read [set list [open $file_list]]] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} {
        lappend files $line
    }
}
close $list
read_rtl -top galeforce_pce -parameter LANES=$lanes {*}$files
link_design

# The instantiated clock gates stay even where synthesis could prove one always open.
set gates [get_cells -hierarchical -filter {ref_name =~ ICG*}]
if {[llength $gates]} {
    set_dont_touch $gates
}

# Every cell of the spare groups stays, with its tie nets, although no output is read.
set spares [get_cells -hierarchical u_spare_*]
if {[llength $spares] == 0} {
    error "synthesis: no spare groups found"
}
set_dont_touch $spares
set spare_cells [get_cells -hierarchical -filter {full_name =~ u_spare_*/*}]
set_dont_touch $spare_cells

# functional constraints at the slow corner
set ::env(SIGNOFF_ROLE) slow
set ::env(SIGNOFF_MODE) func
read_sdc -read_dir /opt/signoff -read_dir [pwd] constraints/func.sdc

synthesize -stages $out_dir/stages

report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_design_area > $out_dir/area.txt
report_checks -path_count 20 -group_path_count 20 > $out_dir/paths.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
write_netlist $out_dir/galeforce_pce.v
