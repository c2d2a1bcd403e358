# Fanout limit of a tie cell's output: the pin's max_fanout in the Liberty, or else the
# library's default_max_fanout, the lowest over the libraries given.
proc tie_fanout_limit {master libraries} {
    set limits {}
    foreach library $libraries {
        set file [open $library]
        set text [read $file]
        close $file
        set value ""
        regexp {default_max_fanout\s*:\s*([0-9.]+)} $text -> value
        if {![regexp -indices "cell\\s*\\(\"?$master\"?\\)" $text cell]} {
            error "cell $master is not in $library"
        }
        set start [lindex $cell 1]
        set end [string length $text]
        if {[regexp -indices -start $start {\n\s*cell\s*\(} $text next]} {
            set end [lindex $next 0]
        }
        regexp {max_fanout\s*:\s*([0-9.]+)} [string range $text $start $end] -> value
        if {$value eq ""} {
            error "no fanout limit for $master in $library"
        }
        lappend limits [expr {int($value)}]
    }
    tcl::mathfunc::min {*}$limits
}

proc tie_net {tie} {
    foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
}

# Tied pins of every macro share tie cells, after the tie fan-out repair has given each pin its
# own. Signal pins along one edge that are tied to the same value form groups in order, each
# within reach of its first pin, no larger than the library's fanout limit, and with its pins at
# least the spacing apart. Each group takes the tie cell of its middle pin, and the tie cells
# left without a load go. The kept ones are marked dont_touch, because the later repairs
# otherwise give every pin its own tie cell again.
proc share_tie_cells {reach spacing {libraries ""} {masters {sg13g2_tielo sg13g2_tiehi}}} {
    if {$libraries eq ""} {
        set libraries [list $::env(LIB_SLOW)]
    }
    set block [ord::get_db_block]
    set reach [expr {round($reach * [[ord::get_db_tech] getDbUnitsPerMicron])}]
    set spacing [expr {round($spacing * [[ord::get_db_tech] getDbUnitsPerMicron])}]
    set limits {}
    foreach master $masters {
        dict set limits $master [tie_fanout_limit $master $libraries]
    }
    set pins 0
    set kept {}
    set emptied {}
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} {
            continue
        }
        set box [$macro getBBox]
        set tied {}
        foreach iterm [$macro getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL" || ![$iterm isInputSignal]} {
                continue
            }
            set tie ""
            foreach other [$net getITerms] {
                if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] in $masters} {
                    set tie [$other getInst]
                }
            }
            if {$tie eq ""} {
                continue
            }
            set pin [$iterm getBBox]
            set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
            set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
            set distances [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
            set side [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
            set along [expr {$side < 2 ? $y : $x}]
            dict lappend tied [list $side [[$tie getMaster] getName]] [list $along $iterm $tie]
        }

        dict for {key members} $tied {
            set limit [dict get $limits [lindex $key 1]]
            set groups {}
            foreach member [lsort -integer -index 0 $members] {
                set along [lindex $member 0]
                set placed 0
                for {set index 0} {$index < [llength $groups]} {incr index} {
                    set group [lindex $groups $index]
                    if {[llength $group] < $limit && $along - [lindex $group 0 0] <= $reach && $along - [lindex $group end 0] >= $spacing} {
                        lset groups $index [linsert $group end $member]
                        set placed 1
                        break
                    }
                }
                if {!$placed} {
                    lappend groups [list $member]
                }
            }
            foreach group $groups {
                set tie [lindex $group [expr {[llength $group] / 2}] 2]
                set net [tie_net $tie]
                foreach member $group {
                    lassign $member along iterm old
                    if {[$iterm getNet] eq $net} {
                        continue
                    }
                    set old_net [$iterm getNet]
                    $iterm disconnect
                    $iterm connect $net
                    lappend emptied $old_net
                }
                lappend kept $tie
                incr pins [llength $group]
            }
        }
    }

    # tie cells left without a load
    set removed 0
    foreach net [lsort -unique $emptied] {
        set loads 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads || [llength [$net getBTerms]]} {
            continue
        }
        if {$driver ne ""} {
            odb::dbInst_destroy $driver
            incr removed
        }
        odb::dbNet_destroy $net
    }
    foreach tie [lsort -unique $kept] {
        $tie setDoNotTouch 1
        [tie_net $tie] setDoNotTouch 1
    }
    puts "tie cells: [llength [lsort -unique $kept]] tie cells hold $pins macro pins, $removed removed"
}
