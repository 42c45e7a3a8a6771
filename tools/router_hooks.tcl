# The router's repairs also buffer nets against crosstalk from their
# neighbours, which no limit of this block asks for, so that is turned off.
set_signoff_parts -noise_cures 0

# clock tree stage: evens out the tree after the macro buffers and sizing
proc balance_clock_tree {} {
    repair_clock_tree -max_slew 50 -max_skew 30
}

# routing stages: the clock trunk nets keep to their layers and go first
proc hold_trunk_layers {nets layers} {
    set_net_routing -layers $layers $nets
}

proc first_route_args {nets} {
    return [list -first_nets $nets]
}

# clock tree stage: setup repair by sizing, pin and threshold swaps and logic
# rebuilds alone, since the router's final sizing pass otherwise adds buffers
# even where buffering is switched off
proc repair_setup_without_buffers {} {
    repair_timing -setup -sequence {size swap vt_swap remap}
}
