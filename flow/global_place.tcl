source [file join [file dirname [info script]] settings.tcl]

load_stage 3_scan_swap
read_constraints
source [file join [file dirname [info script]] spare_place.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers

# placement is driven by routability alone: timing-driven placement added
# about 29,000 buffers (a third more instances) and ended no better than the
# repair after legalization does on its own
global_placement -routability_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max
save_stage 4_global_place
