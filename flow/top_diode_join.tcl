# the lowest metal up to which a diode's pin joins another pin of its net through the net's wire
# Each wire shape, via and pin shape spans a range of routing levels, and two shapes join where
# their ranges share a level and their rectangles touch. The join is searched with the shapes up
# to one level at a time, from Metal1 upward, and an empty result means that they do not join.
proc diode_join_layer {diode pin} {
    set net [$diode getNet]
    if {$net eq "NULL" || [$pin getNet] ne $net} {
        return ""
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return ""
    }

    set shapes {}
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
            set low [[$via getBottomLayer] getRoutingLevel]
            set high [[$via getTopLayer] getRoutingLevel]
        } else {
            set low [[$shape getTechLayer] getRoutingLevel]
            set high $low
        }
        if {$low > 0} {
            lappend shapes [list wire $low $high [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    foreach {kind iterm} [list diode $diode pin $pin] {
        set transform [[$iterm getInst] getTransform]
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                set level [[$box getTechLayer] getRoutingLevel]
                if {$level > 0} {
                    set rect [$box getBox]
                    $transform apply $rect
                    lappend shapes [list $kind $level $level [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
                }
            }
        }
    }

    for {set level 1} {[[ord::get_db_tech] findRoutingLayer $level] ne "NULL"} {incr level} {
        set open {}
        set rest {}
        foreach entry $shapes {
            if {[lindex $entry 2] > $level} {
                continue
            }
            if {[lindex $entry 0] eq "diode"} {
                lappend open $entry
            } else {
                lappend rest $entry
            }
        }
        while {[llength $open]} {
            lassign [lindex $open end] kind low high x0 y0 x1 y1
            set open [lrange $open 0 end-1]
            set left {}
            foreach entry $rest {
                lassign $entry other other_low other_high u0 v0 u1 v1
                if {max($low, $other_low) <= min($high, $other_high) && $u0 <= $x1 && $x0 <= $u1 && $v0 <= $y1 && $y0 <= $v1} {
                    if {$other eq "pin"} {
                        return [[[ord::get_db_tech] findRoutingLayer $level] getName]
                    }
                    lappend open $entry
                } else {
                    lappend left $entry
                }
            }
            set rest $left
        }
    }
    return ""
}

# one line for each diode, and an error where one joins a partition pin above Metal2
proc check_diode_joins {record joins held} {
    set late {}
    dict for {name entry} $joins {
        lassign $entry diode iterm partition
        set layer [diode_join_layer $diode $iterm]
        set how [expr {[dict exists $held $name] ? "net held to Metal1 and Metal2 after a free route joined on [dict get $held $name]" : "routed freely"}]
        puts $record "$name on [[$diode getNet] getName]: [[$diode getInst] getName] joins on [expr {$layer eq "" ? "no layer" : $layer}], $how"
        if {$partition && $layer ni {Metal1 Metal2}} {
            lappend late "$name ([expr {$layer eq "" ? "not joined" : "on $layer"}])"
        }
    }
    if {[llength $late]} {
        error "diode: a diode joins a partition pin above Metal2 at [join $late {, }]"
    }
}
