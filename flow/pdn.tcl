source [file join [file dirname [info script]] settings.tcl]

load_stage 1_floorplan

# supplies
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
foreach offset $m7_offsets {
    add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m9_pitch -offset $offset
}
add_pdn_stripe -grid core -layer M8 -width $top_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $top_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# m6 reaches m9 through the m7 stripes under the m9 straps, which stand
# between the reserved bands, and the m8 straps; each connection is a via
# array of its own, so that the cut pitch holds on every cut layer
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $top_cut_pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $top_cut_pitch

# macro pins
# the m5 straps of the core grid run over every macro at a pitch below the
# narrowest macro, so the m4 supply pins of each one meet both supplies
# result fifo macros
# each draws 2 mW through its m4 rails, and one core m5 strap of a supply
# crossing its 8.4 um width left it 3.1% low; a strap of each supply every
# 1.08 um over it feeds every rail through several cuts
define_pdn_grid -name fifo_macros -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo $macro_halo
add_pdn_stripe -grid fifo_macros -layer M5 -width $m5_width -spacing $m5_spacing -pitch $fifo_m5_pitch -offset $m5_offset
add_pdn_connect -grid fifo_macros -layers {M4 M5}
add_pdn_connect -grid fifo_macros -layers {M5 M6}

define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo $macro_halo
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_pdn
