# the gate behind a reset pin, through the buffers and inverters that repair put in front of it
proc reset_trace {iterm} {
    set net [$iterm getNet]
    set cells {}
    set inversions 0
    while 1 {
        if {$net eq "NULL"} {
            error "reset climbs: an input on the way back from [reset_pin_name $iterm] is not connected"
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            }
        }
        if {$driver eq ""} {
            error "reset climbs: [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
            return [list $driver $net $inversions $cells]
        }
        if {$inst in $cells} {
            error "reset climbs: the buffers in front of [reset_pin_name $iterm] form a loop at [$inst getName]"
        }
        incr inversions [string match sg13g2_inv_* $master]
        lappend cells $inst
        set net [[$inst findITerm A] getNet]
    }
}

proc reset_pin_name {iterm} {
    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# The partitions' rst_n pins leave their nets for a driver beside the reset's last gate, a buffer
# at the foot of each clock channel and a climb to the pins of both partitions beside it. Every
# pin must trace back to the same gate with an even number of inverters, because the climbs
# carry one reset. Only the cells on the traced paths that then drive nothing are removed.
proc reset_climbs {partitions west_channel east_channel reset_row master} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set reset_pins [lmap partition $partitions {$partition findITerm rst_n}]
    set old_nets [lsort -unique [lmap iterm $reset_pins {[$iterm getNet] getName}]]

    # the reset's source, the same for every partition
    set traced {}
    set first ""
    foreach iterm $reset_pins {
        lassign [reset_trace $iterm] driver net inversions cells
        set pin [reset_pin_name $iterm]
        if {$inversions % 2} {
            error "reset climbs: an odd number of inverters ($inversions) lies between [$net getName] and $pin"
        }
        if {$first eq ""} {
            set first [list $pin [$net getName]]
            set source_net $net
            set source [$driver getInst]
        } elseif {[$net getName] ne [lindex $first 1]} {
            error "reset climbs: $pin is reset from [$net getName] and [lindex $first 0] from [lindex $first 1]"
        }
        foreach cell $cells {
            dict set traced [$cell getName] $cell
        }
    }
    lassign [$source getLocation] source_x source_y

    foreach iterm $reset_pins {
        $iterm disconnect
    }
    set feet {}
    set climbs {}
    foreach side {west east} channel [list $west_channel $east_channel] pins [list [lrange $reset_pins 0 1] [lrange $reset_pins 2 3]] {
        set foot [odb::dbInst_create $block [$db findMaster $master] rst_${side}_foot]
        set climb [odb::dbNet_create $block rst_${side}_foot_net]
        [$foot findITerm X] connect $climb
        foreach iterm $pins {
            $iterm connect $climb
        }
        $foot setLocation [expr {round($channel * $units)}] [expr {round($reset_row * $units)}]
        $foot setPlacementStatus PLACED
        lappend ::clock_cells $foot
        lappend feet $foot
        lappend climbs $climb
    }
    set root [odb::dbInst_create $block [$db findMaster $master] rst_climb_root]
    set feed [odb::dbNet_create $block rst_climb_root_net]
    [$root findITerm A] connect $source_net
    [$root findITerm X] connect $feed
    foreach foot $feet {
        [$foot findITerm A] connect $feed
    }
    $root setLocation $source_x [expr {round($reset_row * $units)}]
    $root setPlacementStatus PLACED
    lappend ::clock_cells $root

    # traced cells left without loads, from the pins back
    set removed {}
    set pending $old_nets
    while {[llength $pending]} {
        set net [$block findNet [lindex $pending 0]]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL" || [llength [$net getBTerms]]} {
            continue
        }
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads || $driver eq "" || ![dict exists $traced [$driver getName]]} {
            continue
        }
        set input [[$driver findITerm A] getNet]
        lappend removed [$driver getName]
        odb::dbNet_destroy $net
        odb::dbInst_destroy $driver
        lappend pending [$input getName]
    }
    return [list $source $root $feet $climbs $removed]
}
