source [file join [file dirname [info script]] settings.tcl]

# Scratch design for the metal-only change: every net outside the edit list
# is special wiring, which the router keeps as it is, so only the edited nets
# are routed, on the signal layers and their vias.
set_thread_count $thread_count
read_kit_views
read_def $::env(ECO_SCRATCH_DEF)
set block [ord::get_db_block]
write_def [file join $::env(FLOW_BUILD) 10_metal_eco_held.def]
lassign [split $signal_layers -] bottom_layer top_layer

set_routing_layers -signal $signal_layers
global_route -verbose
detailed_route -output_drc [file join $::env(FLOW_BUILD) 10_metal_eco_scratch_drc.rpt] \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -droute_end_iter 64 -verbose 1
write_def [file join $::env(FLOW_BUILD) 10_metal_eco_routed.def]
