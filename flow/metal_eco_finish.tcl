source [file join [file dirname [info script]] settings.tcl]

# The patched database, which keeps the base's every object and order, takes
# the edited nets' wiring as the router laid it in the scratch design; it is
# then checked by the router before it becomes the stage's database.
set_thread_count $thread_count
read_db [stage_path 10_metal_eco_patched odb]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set cells [llength [$block getInsts]]

# one net a line: its name, a tab and the DEF routing tokens
proc add_wiring {net tokens} {
    global block tech
    if {[$net getWire] ne "NULL"} {
        error "net [$net getName] already has wiring"
    }
    set encoder [odb::new_dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    set paths {}
    set path {}
    foreach token $tokens {
        if {$token eq "NEW"} {
            lappend paths $path
            set path {}
        } else {
            lappend path $token
        }
    }
    lappend paths $path
    foreach path $paths {
        set layer [$tech findLayer [lindex $path 0]]
        if {$layer eq "NULL"} {
            error "net [$net getName]: no layer [lindex $path 0]"
        }
        $encoder newPath $layer ROUTED
        set x {}
        set y {}
        set index 1
        while {$index < [llength $path]} {
            set token [lindex $path $index]
            if {$token eq "TAPER"} {
                incr index
            } elseif {$token eq "("} {
                set close [lsearch -start $index $path ")"]
                set values [lrange $path [expr {$index + 1}] [expr {$close - 1}]]
                if {[lindex $values 0] ne "*"} {
                    set x [lindex $values 0]
                }
                if {[lindex $values 1] ne "*"} {
                    set y [lindex $values 1]
                }
                if {[llength $values] > 2} {
                    $encoder addPoint $x $y [lindex $values 2]
                } else {
                    $encoder addPoint $x $y
                }
                set index [expr {$close + 1}]
            } elseif {$token eq "RECT"} {
                set close [lsearch -start $index $path ")"]
                $encoder addRect {*}[lrange $path [expr {$index + 2}] [expr {$close - 1}]]
                set index [expr {$close + 1}]
            } else {
                set via [$tech findVia $token]
                if {$via ne "NULL"} {
                    $encoder addTechVia $via
                } elseif {[set via [$block findVia $token]] ne "NULL"} {
                    $encoder addVia $via
                } else {
                    error "net [$net getName]: no via $token"
                }
                incr index
            }
        }
    }
    $encoder end
}

set channel [open $::env(ECO_ROUTING)]
set added 0
while {[gets $channel line] >= 0} {
    lassign [split $line \t] name tokens
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "no net $name in the patched database"
    }
    add_wiring $net $tokens
    incr added
}
close $channel
puts "wiring added to $added edited nets"
if {[llength [$block getInsts]] != $cells} {
    error "the cell count changed"
}

check_placement -verbose
set drc_report [stage_path 10_metal_eco drc.rpt]
detailed_route -check_only -output_drc $drc_report
set channel [open $drc_report]
set markers [regexp -all -line {^violation type:} [read $channel]]
close $channel
puts "router markers: $markers"
if {$markers} {
    error "the change leaves $markers router markers, see $drc_report"
}
set antenna_report [stage_path 10_metal_eco antenna.rpt]
if {[check_antennas -report_file $antenna_report]} {
    error "antenna violations after the change, see $antenna_report"
}

save_stage 10_metal_eco
