source flow/top_timing.tcl
source flow/top_diode_join.tcl
source tools/net_layers.tcl
set ::clock_tree_built 1
open_stage final
set db [ord::get_db]
set block [ord::get_db_block]

# diodes at the gates that the strict antenna deck reads over the ratio that may stand
# The router's own check passes these nets, because it counts the driver's diffusion, which the
# stricter deck counts only where a lower metal joins it (the antenna check of the checks
# document). Each pin below read a ratio over 220 in the strict deck on run R15's top and gets an
# sg13g2_antennanp beside it, every routed cell held and only its net routed again.
set diode_pins {
    {u_align/marker_pos[27]$_DFFE_PN0P_} SCD
}

# diodes at the partition pins that the router's own check reads over the ratio
# Such a ratio comes from the partition's own wire behind the pin, and the router's repair puts
# no diode on a net that leads into a block.
check_antennas -report_file $build/diodes.before.antenna.rpt
set file [open $build/diodes.before.antenna.rpt]
set partition_pins {}
foreach {match name pin} [regexp -all -inline -line {^\s*Pin:\s+(\S+)/(\S+) \(mrc_chan\)} [read $file]] {
    if {![dict exists $partition_pins $name/$pin]} {
        dict set partition_pins $name/$pin 1
        lappend diode_pins $name $pin
    }
}
close $file

# DIODE_PINS adds instance and pin pairs to the list, so that a partition pin can be forced
# through the stage on a layout that needs no diode there.
if {[info exists ::env(DIODE_PINS)]} {
    lappend diode_pins {*}$::env(DIODE_PINS)
}

# a free site for a partition pin's diode, in the pin's own column
# A pin on Metal2 at the block's lower or upper edge is joined by a straight Metal2 wire when
# the diode's pin lies on the pin's track. Placed at the pin and legalized, the diode landed a
# few sites aside, and the router made the step on Metal3 even with the net held to Metal1 and
# Metal2. The rows next to the edge are searched outward for a gap of the diode's width.
proc pin_column {iterm} {
    set instance [$iterm getInst]
    if {![[$instance getMaster] isBlock]} {
        return ""
    }
    set transform [$instance getTransform]
    set layers {}
    set pin_box ""
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            lappend layers [[$box getTechLayer] getName]
            set pin_box [$box getBox]
            $transform apply $pin_box
        }
    }
    if {[lsort -unique $layers] ne "Metal2"} {
        return ""
    }
    set edge [$instance getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    if {[$pin_box yMin] == [$edge yMin]} {
        set side below
    } elseif {[$pin_box yMax] == [$edge yMax]} {
        set side above
    } else {
        return ""
    }

    set master [[ord::get_db] findMaster sg13g2_antennanp]
    set width [$master getWidth]
    set height [$master getHeight]
    set rows {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {[$box xMin] > $pin_x || [$box xMax] < $pin_x} {
            continue
        }
        if {$side eq "below" && [$box yMax] <= [$edge yMin]} {
            lappend rows [list [expr {[$edge yMin] - [$box yMax]}] $row]
        } elseif {$side eq "above" && [$box yMin] >= [$edge yMax]} {
            lappend rows [list [expr {[$box yMin] - [$edge yMax]}] $row]
        }
    }
    foreach entry [lrange [lsort -integer -index 0 $rows] 0 5] {
        set row [lindex $entry 1]
        set box [$row getBBox]
        set site [$row getSpacing]
        # the track through the pin crosses the diode's pin between 0.405 and 1.05 um, with the
        # mirrored rows taking the cell's other side
        set orient [$row getOrient]
        set offset [expr {$orient in {MY MXR90 R180} ? $width - 720 : 720}]
        set x [expr {[$box xMin] + round(double($pin_x - $offset - [$box xMin]) / $site) * $site}]
        set y [$box yMin]
        set free 1
        foreach other [[ord::get_db_block] getInsts] {
            if {![$other isPlaced]} {
                continue
            }
            set placed [$other getBBox]
            if {[$placed xMin] < $x + $width && [$placed xMax] > $x && [$placed yMin] < $y + $height && [$placed yMax] > $y} {
                set free 0
                break
            }
        }
        if {$free} {
            return [list $x $y $orient]
        }
    }
    return ""
}

set record [open $build/diodes.rpt w]
set routed {}
foreach inst [$block getInsts] {
    dict set routed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
remove_fillers
global_route -start_incremental
set index 0
set touched {}
set joins {}
foreach {name pin} $diode_pins {
    set instance [$block findInst $name]
    if {$instance eq "NULL"} {
        error "diode: no instance $name"
    }
    set iterm [$instance findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "diode: no net on $name/$pin"
    }
    set net [$iterm getNet]
    set diode [odb::dbInst_create $block [$db findMaster sg13g2_antennanp] strict_diode_$index]
    [$diode findITerm A] connect $net
    set column [pin_column $iterm]
    if {$column ne ""} {
        lassign $column x y orient
        $diode setOrient $orient
    } else {
        lassign [$iterm getAvgXY] found x y
    }
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    dict set touched [$net getName] $net
    lappend joins $name/$pin [list [$diode findITerm A] $iterm [[$instance getMaster] isBlock]]
    incr index
}
global_connect

set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $routed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
pad_spares 0
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
global_route -end_incremental
detailed_route -output_drc $build/diodes.drc.rpt -verbose 1
set file [open $build/diodes.drc.rpt]
set markers [regexp -all -line {^violation type:} [read $file]]
close $file

# join layers
# A diode for a partition pin protects the partition's own wire only if it joins the pin below
# Metal3, since that wire is etched on Metal2 before any higher layer of the top joins it. Its
# net is routed freely first. A net whose diode then joins over Metal3 or above is held to Metal1
# and Metal2 and routed again, because the router takes a layer range for a whole net and none
# for the stretch between two of its pins.
set held {}
dict for {name entry} $joins {
    lassign $entry diode iterm partition
    set layer [diode_join_layer $diode $iterm]
    if {$partition && $layer ni {Metal1 Metal2}} {
        dict set held $name [expr {$layer eq "" ? "no layer" : $layer}]
    }
}
if {[dict size $held]} {
    global_route -start_incremental
    dict for {name layer} $held {
        set diode [lindex [dict get $joins $name] 0]
        set net [$diode getNet]
        hold_net_layers Metal1-Metal2 [$net getName]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        $diode disconnect
        $diode connect $net
    }
    global_route -end_incremental
    detailed_route -output_drc $build/diodes.held.drc.rpt -verbose 1
    set file [open $build/diodes.held.drc.rpt]
    set markers [regexp -all -line {^violation type:} [read $file]]
    close $file
}
set antenna_count [check_antennas -report_file $build/diodes.antenna.rpt]
puts $record "$index diodes added, [dict size $touched] nets routed again, [dict size $held] of them held to Metal1 and Metal2"
puts $record "router violations $markers, antenna violations $antenna_count"
if {$markers} {
    close $record
    error "diode: the router left $markers violations"
}
if {[catch {check_diode_joins $record $joins $held} message]} {
    close $record
    error $message
}
close $record

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
extract_corners $build/final {slow typ fast}
