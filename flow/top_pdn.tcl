set build $::env(BUILD_DIR)

read_db $build/scan.odb

# supplies
# The SRAM array supply has no pin of its own at the top and is joined to VDD, as in the partitions.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# TopMetal2 runs over the whole die and is the only metal above the partitions. Its straps are
# wider than 5 um, so a VDD and a VSS strap keep at least 5 um apart along their whole length.
set rail_width 0.44
set tm1_width 2.2
set tm1_spacing 10.0
set tm2_width 10.0
set tm2_pitch 40.0

# The TopMetal1 pitch divides the partition period, so that one VDD and VSS pair stands in
# every channel and carries the rails of the south margin up to the TopMetal2 straps.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "mrc_chan"} {
        lappend partitions [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
    }
}
set partitions [lsort -integer -index 0 $partitions]
set period [expr {double([lindex $partitions 1 0] - [lindex $partitions 0 0]) / $units}]
set channel_left [expr {double([lindex $partitions 0 1]) / $units}]
set channel [expr {double([lindex $partitions 1 0] - [lindex $partitions 0 1]) / $units}]
set tm1_pitch [expr {$period / 12}]
set core_left [expr {double([[$block getCoreArea] xMin]) / $units}]
set pair_left [expr {$channel_left + ($channel - 2 * $tm1_width - $tm1_spacing) / 2}]
set tm1_offset [expr {fmod($pair_left - $core_left, $tm1_pitch)}]

define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width $tm1_width -spacing $tm1_spacing -pitch $tm1_pitch -offset $tm1_offset
add_pdn_stripe -grid top -layer TopMetal2 -width $tm2_width -pitch $tm2_pitch -offset [expr {$tm2_width / 2}] -extend_to_boundary
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# partitions
# A partition brings its own grid up to TopMetal1 pins, which only need vias to the straps above.
define_pdn_grid -name partition -macro -cells mrc_chan -voltage_domains CORE
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# output buffer SRAMs
# The SRAM supply pins are upright Metal4 bars, which only straps across them can reach.
set sram_strap_width 2.0
set sram_strap_pitch 20.0
define_pdn_grid -name sram -macro -cells $::env(MACROS) -halo 0.5 -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch -offset [expr {$sram_strap_pitch / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

# TopMetal2 spacing as drawn
# Every pair of wide lines that run side by side for over 50 um is measured, whatever its nets.
set wide {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} {
                continue
            }
            if {min([$box getDX], [$box getDY]) > 5 * $units} {
                lappend wide [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}
set closest ""
foreach first $wide {
    foreach second $wide {
        lassign $first ax0 ay0 ax1 ay1
        lassign $second bx0 by0 bx1 by1
        set run_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
        set gap_y [expr {$by0 - $ay1}]
        if {$gap_y >= 0 && $run_x > 50 * $units && ($closest eq "" || $gap_y < $closest)} {
            set closest $gap_y
        }
    }
}

# joins to the partitions
# Parts of a partition's grid, the straps over its SRAMs among them, meet the rest only through
# the top, so every TopMetal1 supply pin shape must take a via from a TopMetal2 strap.
set top_vias {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                continue
            }
            set via [$box getBlockVia]
            if {$via eq "NULL"} {
                set via [$box getTechVia]
            }
            if {[[$via getTopLayer] getName] eq "TopMetal2"} {
                lappend top_vias [list $net [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}
set joins {}
set unjoined {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "mrc_chan"} {
        continue
    }
    set shapes 0
    set joined 0
    foreach net {VDD VSS} {
        foreach geometry [[$inst findITerm $net] getGeometries] {
            lassign $geometry layer rect
            if {[$layer getName] ne "TopMetal1"} {
                continue
            }
            incr shapes
            set found 0
            foreach via $top_vias {
                lassign $via via_net left bottom right top
                if {$via_net eq $net && $left < [$rect xMax] && [$rect xMin] < $right && $bottom < [$rect yMax] && [$rect yMin] < $top} {
                    set found 1
                    break
                }
            }
            incr joined $found
            if {!$found} {
                lappend unjoined [format "%s %s at x %.2f um" [$inst getName] $net [expr {double([$rect xMin]) / $units}]]
            }
        }
    }
    lappend joins [format "%s: %d of %d TopMetal1 supply pin shapes joined from TopMetal2" [$inst getName] $joined $shapes]
}

set record [open $build/pdn.rpt w]
puts $record [format "TopMetal2 straps %.1f um at a pitch of %.1f um, %.1f um apart" $tm2_width $tm2_pitch [expr {$tm2_pitch / 2 - $tm2_width}]]
puts $record [format "TopMetal2 lines over 5 um wide: %d, closest side by side over 50 um: %.2f um" [llength $wide] [expr {double($closest) / $units}]]
puts $record [format "TopMetal1 pairs %.2f um at a pitch of %.2f um, offset %.2f um" $tm1_width $tm1_pitch $tm1_offset]
puts $record [join $joins \n]
close $record
if {[llength $unjoined]} {
    error "supply pins of the partitions without a join from TopMetal2:\n[join $unjoined \n]"
}

write_db $build/pdn.odb
write_def $build/pdn.def
