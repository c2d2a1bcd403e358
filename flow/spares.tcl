# cells of a spare group, in the order in which they are laid out
set spare_cells {
    flop0 sg13g2_sdfrbpq_1
    flop1 sg13g2_sdfrbpq_1
    mux sg13g2_mux2_1
    xor sg13g2_xor2_1
    nand sg13g2_nand2_1
    nor sg13g2_nor2_1
    aoi sg13g2_a21oi_1
    inv sg13g2_inv_1
    buf sg13g2_buf_2
    delay sg13g2_dlygate4sd3_1
}
set spare_tie_master sg13g2_tielo
set spare_tie_count 4
set spare_row_width 24.0

proc spare_distance {first second} {
    expr {hypot([lindex $first 0] - [lindex $second 0], [lindex $first 1] - [lindex $second 1])}
}

proc spare_centre {inst} {
    set box [$inst getBBox]
    set unit [[ord::get_db_tech] getDbUnitsPerMicron]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
}

proc spare_centroid {points} {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
}

proc spare_nearest {target points} {
    set best ""
    set best_distance 0.0
    foreach point $points {
        set distance [spare_distance $target $point]
        if {$best eq "" || $distance < $best_distance} {
            set best $point
            set best_distance $distance
        }
    }
    return $best
}

proc spare_farthest_point {points centres} {
    set farthest ""
    set farthest_distance -1.0
    foreach point $points {
        set distance [spare_distance $point [spare_nearest $point $centres]]
        if {$distance > $farthest_distance} {
            set farthest $point
            set farthest_distance $distance
        }
    }
    return $farthest
}

# registers of the level as {x y name}, spares and clock gates aside
proc spare_registers {} {
    set block [ord::get_db_block]
    set registers {}
    foreach cell [all_registers -cells] {
        set inst [$block findInst [get_full_name $cell]]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} {
            continue
        }
        if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
            continue
        }
        lappend registers [list {*}[spare_centre $inst] [$inst getName]]
    }
    lsort -index 2 $registers
}

proc spare_unit {name} {
    regexp {^([^./]+)[./]} $name -> head
    expr {[info exists head] ? $head : ""}
}

# Clusters of a unit's registers by k-means. The first centre is the register nearest the
# centroid, each further one the register farthest from those chosen, so that no seed is drawn.
# Each centre then moves to the register nearest it, which lies in a row and never over a macro.
proc spare_clusters {points count} {
    set centres [list [spare_nearest [spare_centroid $points] $points]]
    while {[llength $centres] < $count} {
        lappend centres [spare_farthest_point $points $centres]
    }
    set assignment {}
    for {set round 0} {$round < 50} {incr round} {
        set members [lrepeat [llength $centres] {}]
        set next_assignment {}
        foreach point $points {
            set index [lsearch -exact $centres [spare_nearest $point $centres]]
            lappend next_assignment $index
            lset members $index [linsert [lindex $members $index] end $point]
        }
        if {$next_assignment eq $assignment} {
            break
        }
        set assignment $next_assignment
        set centres [lmap group $members centre $centres {expr {[llength $group] ? [spare_centroid $group] : $centre}}]
    }
    lmap centre $centres {spare_nearest $centre $points}
}

# Groups per unit in proportion to its registers, by largest remainder, at least one each.
proc spare_shares {counts total} {
    set registers [tcl::mathop::+ {*}[dict values $counts]]
    set shares {}
    set remainders {}
    dict for {unit count} $counts {
        set exact [expr {double($total) * $count / $registers}]
        dict set shares $unit [expr {max(1, int($exact))}]
        lappend remainders [list [expr {$exact - int($exact)}] $unit]
    }
    foreach entry [lsort -real -decreasing -index 0 $remainders] {
        if {[tcl::mathop::+ {*}[dict values $shares]] >= $total} {
            break
        }
        dict incr shares [lindex $entry 1]
    }
    return $shares
}

# Centres that bring every register within reach. The register farthest from every group gets a
# group at the register within reach of it that reaches the most registers still uncovered.
proc spare_cover {registers centres reach} {
    set added {}
    set nearest [lmap point $registers {spare_distance $point [spare_nearest $point $centres]}]
    while 1 {
        set worst [tcl::mathfunc::max {*}$nearest]
        if {$worst <= $reach} {
            return $added
        }
        set far [lindex $registers [lsearch -exact -real $nearest $worst]]
        set uncovered {}
        foreach point $registers distance $nearest {
            if {$distance > $reach && [spare_distance $point $far] <= 2 * $reach} {
                lappend uncovered $point
            }
        }
        set best ""
        set best_count 0
        foreach candidate $registers {
            if {[spare_distance $candidate $far] > $reach} {
                continue
            }
            set count 0
            foreach point $uncovered {
                if {[spare_distance $candidate $point] <= $reach} {
                    incr count
                }
            }
            if {$count > $best_count} {
                set best $candidate
                set best_count $count
            }
        }
        lappend added $best
        set nearest [lmap point $registers distance $nearest {expr {min($distance, [spare_distance $point $best])}}]
    }
}

# Places of the groups: one for each set of units in singles, the rest shared among units by
# their registers and clustered, then groups for reach, then groups at the farthest registers up
# to the count. The shared part is the largest that leaves room for the groups for reach.
proc plan_spares {groups units reach {singles {}} {single_shift 0.0}} {
    set registers [spare_registers]
    set fixed {}
    foreach heads $singles {
        set points [lmap point $registers {expr {[spare_unit [lindex $point 2]] in $heads ? $point : [continue]}}]
        lassign [spare_nearest [spare_centroid $points] $points] x y name
        lappend fixed [list [expr {$x + $single_shift}] $y $name]
    }
    set counts {}
    set members {}
    foreach unit $units {
        set points [lmap point $registers {expr {[spare_unit [lindex $point 2]] eq $unit ? $point : [continue]}}]
        if {[llength $points]} {
            dict set counts $unit [llength $points]
            dict set members $unit $points
        }
    }

    for {set shared [expr {$groups - [llength $fixed]}]} {$shared >= [dict size $counts]} {incr shared -1} {
        set centres $fixed
        dict for {unit count} [spare_shares $counts $shared] {
            lappend centres {*}[spare_clusters [dict get $members $unit] $count]
        }
        set added [spare_cover $registers $centres $reach]
        if {[llength $centres] + [llength $added] <= $groups} {
            break
        }
    }
    # Where the count cannot bring every register within reach, the groups for reach are taken
    # in the order found, each covering the most registers then uncovered, and the groups held
    # back close what is left once the spares are legal.
    if {[llength $centres] + [llength $added] > $groups} {
        set added [lrange $added 0 [expr {$groups - [llength $centres] - 1}]]
    }
    puts "spares: [llength $fixed] single, $shared shared by units, [llength $added] for reach"
    lappend centres {*}$added

    while {[llength $centres] < $groups} {
        lappend centres [spare_farthest_point $registers $centres]
    }
    set worst [tcl::mathfunc::max {*}[lmap point $registers {spare_distance $point [spare_nearest $point $centres]}]]
    puts [format "spares: %d groups, farthest of %d registers %.1f um from a group" [llength $centres] [llength $registers] $worst]
    lsort -real -index 0 [lsort -real -index 1 $centres]
}

# One group of spare cells in three rows around a centre. The inputs are dealt to the group's tie
# cells in order, a quarter of them rounded up to each.
proc add_spare_group {index centre} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set prefix [format spare_g%02d $index]
    set insts {}
    foreach {role master} $::spare_cells {
        lappend insts [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$role]
    }
    set inputs {}
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
    }
    set ties {}
    for {set tie 0} {$tie < $::spare_tie_count} {incr tie} {
        set inst [odb::dbInst_create $block [$db findMaster $::spare_tie_master] ${prefix}_tie$tie]
        set net [odb::dbNet_create $block ${prefix}_tie${tie}_net]
        [$inst findITerm L_LO] connect $net
        lappend ties $net
        lappend insts $inst
    }
    set share [expr {([llength $inputs] + $::spare_tie_count - 1) / $::spare_tie_count}]
    set position 0
    foreach iterm $inputs {
        $iterm connect [lindex $ties [expr {$position / $share}]]
        incr position
    }
    foreach net $ties {
        $net setDoNotTouch 1
    }

    set unit [[ord::get_db_tech] getDbUnitsPerMicron]
    set centre_x [expr {round([lindex $centre 0] * $unit)}]
    set centre_y [expr {round([lindex $centre 1] * $unit)}]
    set row_width [expr {round($::spare_row_width * $unit)}]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set core [$block getCoreArea]
    set x 0
    set row -1
    foreach inst $insts {
        set width [[$inst getMaster] getWidth]
        if {$x > 0 && $x + $width > $row_width} {
            set x 0
            incr row
        }
        set left [expr {max([$core xMin], min([$core xMax] - $row_width, $centre_x - $row_width / 2 + $x))}]
        set bottom [expr {max([$core yMin], min([$core yMax] - 3 * $row_height, $centre_y + $row * $row_height))}]
        $inst setLocation $left $bottom
        $inst setPlacementStatus PLACED
        $inst setDoNotTouch 1
        set x [expr {$x + $width}]
    }
    return $insts
}

# distance of the register farthest from a spare flop whose clock is still tied, and its name
proc spare_farthest {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match spare_* [$inst getName]] || [$inst findITerm CLK] eq "NULL"} {
            continue
        }
        set net [[$inst findITerm CLK] getNet]
        set driver ""
        foreach iterm [expr {$net eq "NULL" ? {} : [$net getITerms]}] {
            if {[$iterm isOutputSignal]} {
                set driver [[$iterm getInst] getName]
            }
        }
        if {[string match spare_*_tie* $driver]} {
            lappend flops [spare_centre $inst]
        }
    }
    set worst {0.0 ""}
    foreach point [spare_registers] {
        set distance [spare_distance $point [spare_nearest $point $flops]]
        if {$distance > [lindex $worst 0]} {
            set worst [list $distance [lindex $point 2]]
        }
    }
    return $worst
}

proc check_spare_reach {limit} {
    lassign [spare_farthest] distance register
    puts [format "spares: farthest register %s, %.1f um from a free spare flop" $register $distance]
    if {$distance > $limit} {
        error [format "register %s lies %.1f um from the nearest free spare flop, over %.0f um" $register $distance $limit]
    }
}

proc insert_spares {groups units reach {singles {}} {single_shift 0.0}} {
    set insts {}
    set index 0
    foreach centre [plan_spares $groups $units $reach $singles $single_shift] {
        lappend insts {*}[add_spare_group $index $centre]
        incr index
    }
    global_connect
    puts "spares: [llength $insts] cells in $index groups"
    return $insts
}

# Legal places for the spares alone. Every other cell is already legal and is held where it
# stands, so the spares take free sites near their centres and push no logic aside.
proc settle_spares {} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match spare_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
}

# Groups held back from the plan go, one at a time, to the register then farthest from every
# free spare flop, each settling before the next is placed. Legalization moves a planned group a
# few microns from its centre, and these groups take up what that costs the reach.
proc close_spare_reach {first count {padding_sites 0}} {
    set block [ord::get_db_block]
    for {set index $first} {$index < $first + $count} {incr index} {
        lassign [spare_farthest] distance register
        set centre [spare_centre [$block findInst $register]]
        puts [format "spares: group %d at %s, %.1f um from a free spare flop" $index $register $distance]
        add_spare_group $index $centre
        global_connect
        if {$padding_sites > 0} {
            set_placement_padding -instances [get_cells spare_*] -left $padding_sites -right $padding_sites
        }
        settle_spares
    }
}
