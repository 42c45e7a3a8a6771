# the router's hold repair otherwise pads every end within its margin and
# resizes cells to make room, so in the ECO stage it is held to the ends that
# miss and moves or resizes no other cell
proc repair_missed_hold {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only -skip_size_down -skip_cell_moves
}
