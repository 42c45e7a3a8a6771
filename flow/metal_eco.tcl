source [file join [file dirname [info script]] settings.tcl]

# Metal-only change on the routed base: the pins of the edit list move to
# their new nets, and the nets of the list lose their wiring, to be routed
# again with every other wire held (flow/metal_eco_route.tcl). No cell is
# added, removed, resized or moved.
set_thread_count $thread_count
read_db $::env(ECO_BASE)
set block [ord::get_db_block]

# edit list
set edits {}
set channel [open $::env(ECO_EDIT_LIST)]
while {[gets $channel line] >= 0} {
    set line [string trim [lindex [split $line #] 0]]
    if {$line eq ""} {
        continue
    }
    if {[llength $line] != 4} {
        error "edit list line without four fields: $line"
    }
    lappend edits $line
}
close $channel
if {![llength $edits]} {
    error "the edit list is empty"
}

# Every pin must be on the net the list gives for the base, so that a list
# written for another layout stops here.
set cells_before [llength [$block getInsts]]
set edited_nets {}
foreach edit $edits {
    lassign $edit inst_name pin_name old_name new_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "no instance $inst_name in the base"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "instance $inst_name has no pin $pin_name"
    }
    set net [$iterm getNet]
    set net_name [expr {$net eq "NULL" ? "-" : [$net getName]}]
    if {$net_name ne $old_name} {
        error "$inst_name/$pin_name is on $net_name in the base, the edit list says $old_name"
    }
    foreach name [list $old_name $new_name] {
        if {$name ne "-" && [lsearch -exact $edited_nets $name] < 0} {
            lappend edited_nets $name
        }
    }
}

# The spare cells and their tie nets are kept from the repairs of the base
# flow; the edit is the one change they are kept for.
foreach edit $edits {
    lassign $edit inst_name pin_name old_name new_name
    set inst [$block findInst $inst_name]
    $inst setDoNotTouch 0
    set iterm [$inst findITerm $pin_name]
    if {$old_name ne "-"} {
        [$block findNet $old_name] setDoNotTouch 0
        $iterm disconnect
    }
    if {$new_name ne "-"} {
        set net [$block findNet $new_name]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $new_name]
            $net setSigType SIGNAL
        }
        $net setDoNotTouch 0
        $iterm connect $net
    }
    puts "edit: $inst_name/$pin_name $old_name -> $new_name"
}

# An open output's own net is left without pins and goes; the wiring of the
# other edited nets goes, to be routed again.
set removed_nets {}
foreach name $edited_nets {
    set net [$block findNet $name]
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        if {[$net getWire] ne "NULL"} {
            error "net $name has wiring but no pin"
        }
        odb::dbNet_destroy $net
        lappend removed_nets $name
        puts "removed net: $name, left without pins"
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    set terms [llength [$net getITerms]]
    if {$terms < 2} {
        error "edited net $name has $terms pins after the edit"
    }
    puts "edited net: $name, $terms pins"
}
if {[llength [$block getInsts]] != $cells_before} {
    error "the edit changed the number of cells"
}

set routed_nets {}
foreach name $edited_nets {
    if {[lsearch -exact $removed_nets $name] < 0} {
        lappend routed_nets $name
    }
}
set channel [open [file join $::env(FLOW_BUILD) edited_nets.txt] w]
puts $channel [join [lsort $routed_nets] \n]
close $channel
write_db [file join $::env(FLOW_BUILD) 10_metal_eco_patched.odb]
write_def [file join $::env(FLOW_BUILD) 10_metal_eco_patched.def]
puts "edit applied: [llength $edits] pins, [llength $routed_nets] nets to route, [llength $removed_nets] removed"
