set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set design_top galeforce_pce
set thread_count 8

# kit views
set tech_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]
set cell_lefs {}
foreach flavor {R L SL} {
    lappend cell_lefs [file join $platform_dir lef asap7sc7p5t_28_${flavor}_1x_220121a.lef]
}
set macro_masters {fakeram7_64x256 fakeram_256x64 fakeram_256x128 fakeregfile_128x64}

set slow_libs {}
foreach flavor {LVT RVT SLVT} {
    foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                   SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz} {
        lappend slow_libs [file join $platform_dir lib NLDM asap7sc7p5t_[format $group $flavor]]
    }
}
foreach master $macro_masters {
    lappend slow_libs [file join $platform_dir lib NLDM $master.lib]
}

# floorplan
# the core holds the scan-swapped cells, the taps and the macros at 48%, and
# the die keeps a 1.5 to 1 outline
set site_name asap7sc7p5t
set row_height 0.27
set site_width 0.054
set core_margin 2.16
set core_rows 652
set core_sites 4930
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set target_utilization 48.0
set target_aspect 1.5

# macros
set macro_channel 25.0
set macro_halo 2.0
set beat_width 33.25
set desc_width 16.72
set fifo_width 8.36
set table_pair_x [expr {$beat_width + $macro_channel + 4.0}]
set desc_x [expr {$table_pair_x + 2 * $desc_width + $macro_channel + 3.0}]
set fifo_east_margin 18.0
set fifo_x [expr {$core_width - $fifo_east_margin - (2 * $fifo_width + $macro_channel)}]
set fifo_far_x [expr {$fifo_x + $fifo_width + $macro_channel}]

# role, master, instance pattern, orientation, x from the core's west edge,
# and y as south, north or center with a count of macros stacked inward
set macro_table [list \
    [list beat_north fakeram7_64x256 {u_beat_buffer[./].*u_ram_even[./]u_macro$} R180 0.0 {north 0}] \
    [list beat_south fakeram7_64x256 {u_beat_buffer[./].*u_ram_odd[./]u_macro$} MY 0.0 {south 0}] \
    [list table_desc fakeram_256x64 {(^|[./])u_desc_ram_ts[./]u_macro$} R0 $table_pair_x {center 0}] \
    [list table_mask fakeram_256x128 {(^|[./])u_mask_ram[./]u_macro$} MY [expr {$table_pair_x + $desc_width}] {center 0}] \
    [list desc_north fakeram_256x64 {(^|[./])u_desc_ram_0[./]u_macro$} R180 $desc_x {north 0}] \
    [list desc_south fakeram_256x64 {(^|[./])u_desc_ram_1[./]u_macro$} MY $desc_x {south 0}] \
    [list fifo_north_0 fakeregfile_128x64 {u_result_fifo[./].*u_ram_d0_0[./]u_macro$} R180 $fifo_x {north 0}] \
    [list fifo_north_1 fakeregfile_128x64 {u_result_fifo[./].*u_ram_d0_1[./]u_macro$} MX $fifo_far_x {north 0}] \
    [list fifo_north_2 fakeregfile_128x64 {u_result_fifo[./].*u_ram_d0_2[./]u_macro$} R180 $fifo_x {north 1}] \
    [list fifo_north_3 fakeregfile_128x64 {u_result_fifo[./].*u_ram_ts_0[./]u_macro$} MX $fifo_far_x {north 1}] \
    [list fifo_south_0 fakeregfile_128x64 {u_result_fifo[./].*u_ram_d1_0[./]u_macro$} MY $fifo_x {south 0}] \
    [list fifo_south_1 fakeregfile_128x64 {u_result_fifo[./].*u_ram_d1_1[./]u_macro$} R0 $fifo_far_x {south 0}] \
    [list fifo_south_2 fakeregfile_128x64 {u_result_fifo[./].*u_ram_d1_2[./]u_macro$} MY $fifo_x {south 1}] \
    [list fifo_south_3 fakeregfile_128x64 {u_result_fifo[./].*u_ram_ts_1[./]u_macro$} R0 $fifo_far_x {south 1}] \
]

# taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25.0

# pins
set pin_order_file [file join [file dirname [info script]] pin_order.cfg]
set pin_layer(west) M4
set pin_layer(east) M4
set pin_layer(south) M5
set pin_layer(north) M5

# layers
set signal_layers M2-M7
set clock_layers M4-M7
set power_layers {M1 M2 M5 M6 M7 M8 M9}

# m7 reservation
# the m7 tracks are split into equal periods, each with a band of a third of
# its tracks (rounded up) in its middle, so the free tracks between two bands
# are centred on a period boundary, where the m9 straps stand
set m7_track_offset 0.016
set m7_track_pitch 0.064
set m7_track_count [expr {int(($die_width - $m7_track_offset) / $m7_track_pitch) + 1}]
set m7_band_count [expr {int(round($m7_track_count / 192.0))}]
set m7_band_period [expr {$m7_track_count / $m7_band_count}]
set m7_band_tracks [expr {($m7_track_count + 3 * $m7_band_count - 1) / (3 * $m7_band_count)}]

# power grid
set rail_width 0.018
set rail_pitch 0.54
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m5_offset 0.3
set fifo_m5_pitch 1.08
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m6_offset 0.513
set top_width 1.6
set m8_pitch [expr {2 * $m6_pitch}]
set m8_offset [expr {$m6_offset + ($m6_pitch + $m6_width + $m6_spacing) / 2}]
set m8_spacing [expr {$m6_pitch - $top_width}]
set m9_period [expr {$m7_band_period * $m7_track_pitch}]
set m9_pitch [expr {2 * $m9_period}]
set m9_spacing [expr {$m9_period - $top_width}]
set m9_offset [expr {$m7_track_offset + $m9_period - $core_margin}]
set top_cut_pitch 0.114
# m7 stripes under each m9 strap: two of the widest drawable m7 width (the
# kit's widths stop at 544 nm, and 640 nm is the layer's maximum), centred on
# the m7 tracks eight pitches either side of the strap's centre track, so that
# both lie inside the strap and no m7 shape of the grid enters a reserved band
set m7_width 0.544
set m7_spacing [expr {$m9_period - $m7_width}]
set m7_shift [expr {8 * $m7_track_pitch}]
set m7_offsets [list [expr {$m9_offset - $m7_shift}] [expr {$m9_offset + $m7_shift}]]
# v6 cuts are 32 nm and the kit's rule asks 45 nm between them, so a 78 nm
# pitch; pdngen's own array between m6 and m7 puts them 34 nm apart
set m6_m7_cut_pitch 0.078

# scan
set scan_chain_count 16
set scan_flop_map {
    {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} SDFHx%s_ASAP7_75t_%s
    {^DFFLQNx([123])_ASAP7_75t_(R|L|SL)$} SDFLx%s_ASAP7_75t_%s
}
set scan_masters {^SDF[HL]x[1-4]_ASAP7_75t_(R|L|SL)$}
set lockup_master DLLx1_ASAP7_75t_R
set flop_sizes {SDFHx1_ASAP7_75t_L SDFHx2_ASAP7_75t_L SDFHx3_ASAP7_75t_L SDFHx4_ASAP7_75t_L}
set first_stage_pattern {(^|[./])stage1_reg}
set scan_clock_ports {core_clk reg_clk}

# spare cell groups
# Ten groups where later fixes are likeliest: the south band of the register
# port, control registers and table loader, the scheduler and the output
# merger, at places read from the release 1.3 placement by unit (die
# coordinates in um). The rest on a grid of 9 by 6 over the core (29.58 by
# 29.34 um), whose squares leave no point more than 20.8 um from a group, so
# that points moved off the macros and their halos still leave every site
# within 25 um. A point that falls on a macro or its halo moves to the
# nearest free rows.
set spare_pattern {^u_spare_[0-9]+[./]}
set spare_extra {
    {u_spare_0  68.0  37.0 "register port, west"}
    {u_spare_1 100.0  36.0 "register port, east"}
    {u_spare_2 102.0  66.0 "control registers"}
    {u_spare_3 101.0 104.0 "table loader"}
    {u_spare_4 135.3  37.4 "scheduler"}
    {u_spare_5 168.6  37.4 "scheduler"}
    {u_spare_6 135.3  72.6 "scheduler"}
    {u_spare_7 262.0  37.4 "output merger"}
    {u_spare_8 262.0  90.2 "output merger"}
    {u_spare_9 262.0 143.0 "output merger"}
}
set spare_grid_first 10
set spare_columns 9
set spare_rows 6
# widest row of a group's block
set spare_row_width 3.4

# placement
set place_density 0.62
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDF* ICG* DLL*}

proc read_kit_libraries {} {
    global slow_libs thread_count
    set_thread_count $thread_count
    foreach lib $slow_libs {
        read_liberty $lib
    }
}

proc read_kit_views {} {
    global tech_lef cell_lefs macro_masters platform_dir
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    foreach master $macro_masters {
        read_lef [file join $platform_dir lef $master.lef]
    }
    read_kit_libraries
}

proc set_wire_values {} {
    global platform_dir
    source [file join $platform_dir setRC.tcl]

    # the kit leaves m8 and m9 without resistance, which stops drop analysis
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

proc connect_supplies {} {
    add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
    global_connect
}

proc read_constraints {} {
    global dont_use_cells
    read_sdc $::env(FLOW_SDC)
    set_wire_values
    set_dont_use $dont_use_cells
}

proc stage_path {name suffix} {
    return [file join $::env(FLOW_BUILD) $name.$suffix]
}

proc load_stage {name} {
    read_kit_libraries
    read_db [stage_path $name odb]
}

proc save_stage {name} {
    write_db [stage_path $name odb]
    write_def [stage_path $name def]
}
