source flow/common.tcl
read_db $build/$::env(VIEW_STAGE).odb

set lef $build/views/$design.lef
write_abstract_lef -bloat_occupied_layers $lef

# The TopMetal1 straps are the supply pins, so that layer keeps no obstruction and the top can
# drop its TopMetal2 vias onto them. Metal1 to Metal5 stay blocked over the whole block.
set file [open $lef]
set lines [split [read $file] \n]
close $file
set kept {}
set inside_obs 0
set skipping 0
foreach line $lines {
    set word [lindex $line 0]
    if {$word eq "OBS"} {
        set inside_obs 1
    } elseif {$inside_obs && $word eq "END"} {
        set inside_obs 0
        set skipping 0
    } elseif {$inside_obs && $word eq "LAYER"} {
        set skipping [expr {[lindex $line 1] eq "TopMetal1"}]
    }
    if {!$skipping} {
        lappend kept $line
    }
}

# supply straps that are not pins
# The writer gives only some of the grid's TopMetal1 straps as supply pins. Every other strap is
# kept as an obstruction of its own, so that the top routes no wire across it.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set pin_boxes {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] eq "TopMetal1"} {
                lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}
set straps {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} {
                continue
            }
            set covered 0
            foreach pin $pin_boxes {
                lassign $pin x0 y0 x1 y1
                if {[$box xMin] >= $x0 && [$box yMin] >= $y0 && [$box xMax] <= $x1 && [$box yMax] <= $y1} {
                    set covered 1
                    break
                }
            }
            if {!$covered} {
                lappend straps [format "     RECT  %g %g %g %g ;" \
                    [expr {([$box xMin] - [$die xMin]) / double($dbu)}] [expr {([$box yMin] - [$die yMin]) / double($dbu)}] \
                    [expr {([$box xMax] - [$die xMin]) / double($dbu)}] [expr {([$box yMax] - [$die yMin]) / double($dbu)}]]
            }
        }
    }
}
if {[llength $straps]} {
    set end [lsearch -exact -start [lsearch -exact $kept "  OBS"] $kept "  END"]
    set kept [linsert $kept $end "    LAYER TopMetal1 ;" {*}$straps]
}
puts "abstract: [llength $pin_boxes] TopMetal1 supply pin shapes, [llength $straps] straps kept as obstructions"

# gate areas on the pin's own layer
# The sign-off's antenna checker counts a pin's gate area on every layer, whatever layer the LEF
# names, while the router counts it from that layer up. Each gate area is moved to the pin's own
# layer, so that the top's repair works to the sign-off's reading. A gate that the partition
# joins over Metal4 or Metal5 is then counted from the pin's layer on, which is pessimistic.
set pin_layer {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set lowest ""
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {$lowest eq "" || [$layer getRoutingLevel] < [$lowest getRoutingLevel]} {
                set lowest $layer
            }
        }
    }
    dict set pin_layer [$bterm getName] [$lowest getName]
}
set pin ""
set kept [lmap line $kept {
    switch -- [lindex $line 0] {
        PIN {
            set pin [lindex $line 1]
        }
        ANTENNAGATEAREA {
            regsub {LAYER \S+} $line "LAYER [dict get $pin_layer $pin]" line
        }
    }
    set line
}]

set file [open $lef w]
puts -nonewline $file [join $kept \n]
close $file

# layers of the pins and obstructions
set pin_layers {}
set obs_layers {}
set inside_obs 0
foreach line $kept {
    switch -- [lindex $line 0] {
        OBS {set inside_obs 1}
        END {set inside_obs 0}
        LAYER {
            if {$inside_obs} {
                dict incr obs_layers [lindex $line 1]
            } else {
                dict incr pin_layers [lindex $line 1]
            }
        }
    }
}
puts "abstract: pins on [dict keys $pin_layers], obstructions on [dict keys $obs_layers]"
if {[dict exists $obs_layers TopMetal2] || ([dict exists $obs_layers TopMetal1] && ![llength $straps])} {
    error "the abstract blocks a layer above Metal5"
}

# antenna values of the pins
# The writer gives each pin the gate and diffusion area that the partition's wiring joins to it,
# each at the lowest layer that completes the join, with the partial metal and cut areas and the
# partition's own cumulative ratio. Gates and diffusion are counted again here from the routed
# nets and compared at every layer, as the top's antenna checker reads them, the gates on the
# pin's own layer.
proc root {node} {
    while {$::parent($node) ne $node} {
        set ::parent($node) $::parent($::parent($node))
        set node $::parent($node)
    }
    return $node
}

proc level_of {layer} {
    expr {$layer eq "NULL" ? 0 : [$layer getRoutingLevel]}
}

# area of a set of rectangles, overlaps counted once
proc merged_area {rects} {
    set xs [lsort -integer -unique [concat [lmap rect $rects {lindex $rect 0}] [lmap rect $rects {lindex $rect 2}]]]
    set area 0
    foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
        set spans {}
        foreach rect $rects {
            lassign $rect x0 y0 x1 y1
            if {$x0 <= $left && $x1 >= $right} {
                lappend spans [list $y0 $y1]
            }
        }
        set top ""
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span y0 y1
            if {$top eq "" || $y0 > $top} {
                set area [expr {$area + ($right - $left) * ($y1 - $y0)}]
                set top $y1
            } elseif {$y1 > $top} {
                set area [expr {$area + ($right - $left) * ($y1 - $top)}]
                set top $y1
            }
        }
    }
    return $area
}

set metal_levels {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        dict set metal_levels [$layer getRoutingLevel] [$layer getName]
    }
}
set dbu_area [expr {double([[ord::get_db_tech] getDbUnitsPerMicron]) ** 2}]

set routed {}
set shape [odb::dbShape]
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set net [$bterm getNet]
    array unset parent
    set parent(pin) pin
    set boxes {}
    set cuts {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend boxes [list pin [level_of [$box getTechLayer]] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }

    # wire shapes, a via with its pads as one node
    set nodes 0
    if {[$net getWire] ne "NULL"} {
        set shapes [odb::dbWireShapeItr]
        $shapes begin [$net getWire]
        while {[$shapes next $shape]} {
            set node w[incr nodes]
            set parent($node) $node
            set rect [$shape getBox]
            if {![$shape isVia]} {
                lappend boxes [list $node [level_of [$shape getTechLayer]] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
                continue
            }
            set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
            set dx [expr {[$rect xMin] - [[$via getBBox] xMin]}]
            set dy [expr {[$rect yMin] - [[$via getBBox] yMin]}]
            foreach box [$via getBoxes] {
                set layer [$box getTechLayer]
                set corners [list [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
                if {[$layer getType] eq "CUT"} {
                    lappend cuts [list $node [level_of [$layer getLowerLayer]] [$layer getName] {*}$corners]
                } else {
                    lappend boxes [list $node [level_of $layer] {*}$corners]
                }
            }
        }
    }
    set terminals {}
    foreach iterm [$net getITerms] {
        set node t[incr nodes]
        set parent($node) $node
        lappend terminals $node $iterm
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            if {[level_of $layer] > 0} {
                lappend boxes [list $node [level_of $layer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            }
        }
    }

    # shapes that touch on one layer join at that layer
    set edges {}
    set boxes [lsort -integer -index 2 $boxes]
    set count [llength $boxes]
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $boxes $i] node level x0 y0 x1 y1
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            lassign [lindex $boxes $j] other other_level ox0 oy0 ox1 oy1
            if {$ox0 > $x1} {
                break
            }
            if {$other_level == $level && $other ne $node && $oy0 <= $y1 && $y0 <= $oy1} {
                lappend edges [list $level $node $other]
            }
        }
    }
    set edges [lsort -integer -index 0 $edges]

    # join layer by layer from Metal1 up
    set joined {}
    set metal {}
    set cut {}
    set next 0
    foreach level [lsort -integer [dict keys $metal_levels]] {
        while {$next < [llength $edges] && [lindex $edges $next 0] <= $level} {
            lassign [lindex $edges $next] - a b
            set parent([root $a]) [root $b]
            incr next
        }
        foreach {node iterm} $terminals {
            if {![dict exists $joined $node] && [root $node] eq [root pin]} {
                dict set joined $node $level
            }
        }
        set rects {}
        set pin_rects {}
        foreach box $boxes {
            lassign $box node box_level
            if {$box_level == $level && [root $node] eq [root pin]} {
                lappend rects [lrange $box 2 5]
                if {$node eq "pin"} {
                    lappend pin_rects [lrange $box 2 5]
                }
            }
        }
        if {[llength $rects] > [llength $pin_rects]} {
            dict set metal [dict get $metal_levels $level] [expr {([merged_area $rects] - [merged_area $pin_rects]) / $dbu_area}]
        }
        foreach box $cuts {
            lassign $box node lower name x0 y0 x1 y1
            if {$lower == $level && [root $node] eq [root pin]} {
                dict set cut $name [expr {[entry $cut $name 0.0] + ($x1 - $x0) * ($y1 - $y0) / $dbu_area}]
            }
        }
    }

    # gates and diffusion with their own join layers from the cell LEF
    set gates {}
    set diffusion {}
    foreach {node iterm} $terminals {
        set mterm [$iterm getMTerm]
        if {![dict exists $joined $node]} {
            error "[$bterm getName]: [[$iterm getInst] getName]/[$mterm getName] does not join the pin in the routed wiring"
        }
        set level [dict get $joined $node]
        if {[$mterm hasDefaultAntennaModel]} {
            foreach entry [[$mterm getDefaultAntennaModel] getGateArea] {
                lassign $entry area layer
                lappend gates [list [expr {max($level, [level_of $layer])}] $area]
            }
        }
        foreach entry [$mterm getDiffArea] {
            lassign $entry area layer
            lappend diffusion [list [expr {max($level, [level_of $layer])}] $area]
        }
    }
    set pin_level [[[ord::get_db_tech] findLayer [dict get $pin_layer [$bterm getName]]] getRoutingLevel]
    dict set routed [$bterm getName] [dict create gate $gates diff $diffusion metal $metal cut $cut pin $pin_level]
}

# read back
read_lef $lef
set master [[[ord::get_db] findLib [file rootname [file tail $lef]]] findMaster $design]

# value of a LEF list at a layer level, as the entry on the highest layer at or below it
proc at_level {entries level} {
    set value 0.0
    set from -1
    foreach entry $entries {
        lassign $entry area layer
        set entry_level [level_of $layer]
        if {$entry_level <= $level && $entry_level >= $from} {
            set value $area
            set from $entry_level
        }
    }
    return $value
}

proc differs {a b} {
    expr {abs($a - $b) > max(0.001, 0.005 * max($a, $b))}
}

set faults {}
set counts {gate 0 diff 0}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$mterm getName]
    if {![dict exists $routed $name]} {
        lappend faults "$name: no such pin in the routed partition"
        continue
    }
    set lef_values(gate) [expr {[$mterm hasDefaultAntennaModel] ? [[$mterm getDefaultAntennaModel] getGateArea] : {}}]
    set lef_values(diff) [$mterm getDiffArea]
    if {![llength $lef_values(gate)] && ![llength $lef_values(diff)]} {
        lappend faults "$name: neither gate nor diffusion area"
        continue
    }
    foreach kind {gate diff} {
        if {[llength $lef_values($kind)]} {
            dict incr counts $kind
        }
        foreach level [dict keys $metal_levels] {
            set routed_area 0.0
            foreach entry [dict get $routed $name $kind] {
                lassign $entry join area
                if {$kind eq "gate"} {
                    set join [dict get $routed $name pin]
                }
                if {$join <= $level} {
                    set routed_area [expr {$routed_area + $area}]
                }
            }
            set lef_area [at_level $lef_values($kind) $level]
            if {[differs $routed_area $lef_area]} {
                lappend faults [format "%s: %s area %.4f on %s, %.4f in the routed nets" $name $kind $lef_area \
                    [dict get $metal_levels $level] $routed_area]
                break
            }
        }
    }
    set lef_metal {}
    foreach entry [$mterm getPartialMetalArea] {
        lassign $entry area layer
        dict set lef_metal [$layer getName] $area
    }
    set lef_cut {}
    foreach entry [$mterm getPartialCutArea] {
        lassign $entry area layer
        dict set lef_cut [$layer getName] $area
    }
    foreach {kind lef_dict} [list metal $lef_metal cut $lef_cut] {
        set routed_dict [dict get $routed $name $kind]
        foreach layer [lsort -unique [concat [dict keys $lef_dict] [dict keys $routed_dict]]] {
            if {[differs [entry $lef_dict $layer 0.0] [entry $routed_dict $layer 0.0]]} {
                lappend faults [format "%s: partial %s area %.4f on %s, %.4f in the routed nets" $name $kind \
                    [entry $lef_dict $layer 0.0] $layer [entry $routed_dict $layer 0.0]]
            }
        }
    }
}
puts "abstract: antenna values on [dict size $routed] signal pins, gate area on [dict get $counts gate],\
    diffusion area on [dict get $counts diff], [llength $faults] differ from the routed nets"
if {[llength $faults]} {
    error "antenna values of the abstract:\n[join [lrange $faults 0 39] \n]"
}
