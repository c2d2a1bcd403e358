source flow/common.tcl
open_stage scan

set block [ord::get_db_block]

# supplies
# The SRAM array supply has no pin of its own at the partition and is joined to VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set banks [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq $sram_master ? $inst : [continue]}}]
set banks [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $banks]
set bank_halo [dbu $sram_halo]

# standard cell grid
# Metal5 stays free for signals over the rows, which the TopMetal1 straps feed through via stacks.
# The rows of the bank channel end at both halos, and the core straps stop at the banks, so the
# offset puts a VSS and a VDD strap, half a pitch apart, in the middle of the channel's rows.
set channel_left [microns [expr {[[[lindex $banks 0] getBBox] xMax] + $bank_halo}]]
set channel_right [microns [expr {[[[lindex $banks 1] getBBox] xMin] - $bank_halo}]]
set channel_vss [expr {($channel_left + $channel_right - $strap_tm1_pitch / 2) / 2}]
set core_left [microns [[$block getCoreArea] xMin]]
set core_offset [expr {fmod($channel_vss - $core_left, $strap_tm1_pitch)}]
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_tm1_width -pitch $strap_tm1_pitch -offset $core_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
puts [format "core grid: channel rows %.2f to %.2f um, VSS strap at %.2f um, VDD strap at %.2f um" \
    $channel_left $channel_right $channel_vss [expr {$channel_vss + $strap_tm1_pitch / 2}]]

# bank grids
# An upright bank's Metal4 supply bars run across the rows, as Metal5 does, so only upright
# TopMetal1 straps can cross them. In each orientation the offset centres a VDD strap over the
# 47 um of VDD! bars beside the pin edge, and the pitch puts further VDD straps over VDDARRAY!.
foreach orientation $bank_orientations {
    set bank [lsearch -inline -exact -index 1 [lmap inst $banks {list $inst [$inst getOrient]}] $orientation]
    set bank [lindex $bank 0]
    set outline [$bank getBBox]
    set pin [[lindex [lmap iterm [$bank getITerms] {expr {[[$iterm getMTerm] getSigType] eq "SIGNAL" ? $iterm : [continue]}}] 0] getBBox]
    set width [microns [$outline dx]]
    set pins_west [expr {abs([$pin xMin] - [$outline xMin]) < abs([$pin xMax] - [$outline xMax])}]
    set vdd [expr {$pins_west ? $bank_vdd_from_pins : $width - $bank_vdd_from_pins}]
    set offset [expr {fmod($vdd - $bank_strap_pitch / 2 + $bank_strap_pitch, $bank_strap_pitch)}]
    define_pdn_grid -name bank_$orientation -macro -cells $sram_master -orient $orientation -halo $bank_grid_halo -voltage_domains CORE
    add_pdn_stripe -grid bank_$orientation -layer TopMetal1 -width $bank_strap_width -pitch $bank_strap_pitch -offset $offset
    add_pdn_connect -grid bank_$orientation -layers {Metal4 TopMetal1}
    puts [format "bank grid: %s in %s, pins %s, first VSS strap %.2f um and a VDD strap %.2f um from its west edge" \
        [$bank getName] $orientation [expr {$pins_west ? "west" : "east"}] $offset $vdd]
}

pdngen

# bank bridges
# The bank straps end with the banks, and the grid builder keeps the core straps away from them,
# so one Metal5 strap of each net runs across both banks and the channel near their top and
# joins the bank straps to the channel's core straps. Each lies in a gap between two bars of the
# other net and between two rails, clear of every via stack of the other net.
set bridge_left [tcl::mathfunc::min {*}[lmap bank $banks {[$bank getBBox] xMin}]]
set bridge_right [tcl::mathfunc::max {*}[lmap bank $banks {[$bank getBBox] xMax}]]
set metal5 [[ord::get_db_tech] findLayer Metal5]
foreach {net_name centre} $bank_bridges {
    set wire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
    odb::dbSBox_create $wire $metal5 $bridge_left [dbu [expr {$centre - $bank_bridge_width / 2}]] \
        $bridge_right [dbu [expr {$centre + $bank_bridge_width / 2}]] STRIPE
}
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -existing -name bridges
add_pdn_connect -grid bridges -layers {Metal5 TopMetal1}
pdngen -dont_add_pins

# The bank straps become supply pins of the partition like the core straps, so that the top's
# TopMetal2 feeds the banks from above and not only through the bridges.
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set bpin [lindex [[$block findBTerm $net_name] getBPins] 0]
    set added 0
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal1"} {
                continue
            }
            foreach bank $banks {
                set outline [$bank getBBox]
                if {[$wire xMin] >= [$outline xMin] && [$wire xMax] <= [$outline xMax] && [$wire yMin] >= [$outline yMin] && [$wire yMax] <= [$outline yMax]} {
                    odb::dbBox_create $bpin [$wire getTechLayer] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
                    incr added
                }
            }
        }
    }
    puts "bank grid: $added $net_name straps made pins"
}

# Every Metal4 supply bar of every bank must carry a via of its own net up to the grid, since
# a bar that no strap crosses leaves its part of the array unfed while the pin reads connected.
set unjoined {}
foreach bank $banks {
    set transform [$bank getTransform]
    foreach iterm [$bank getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {POWER GROUND}} {
            continue
        }
        set vias {}
        foreach swire [[$iterm getNet] getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] && [$wire getBlockVia] ne "NULL" && [[[$wire getBlockVia] getBottomLayer] getName] eq "Metal4"} {
                    lappend vias [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
                }
            }
        }
        set bars 0
        set joined 0
        foreach mpin [$mterm getMPins] {
            foreach geometry [$mpin getGeometry] {
                if {[$geometry getTechLayer] eq "NULL" || [[$geometry getTechLayer] getName] ne "Metal4"} {
                    continue
                }
                set bar [odb::Rect]
                $bar init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
                $transform apply $bar
                incr bars
                set found 0
                foreach via $vias {
                    lassign $via left bottom right top
                    if {$left < [$bar xMax] && [$bar xMin] < $right && $bottom < [$bar yMax] && [$bar yMin] < $top} {
                        set found 1
                        break
                    }
                }
                if {$found} {
                    incr joined
                } else {
                    lappend unjoined [format "%s/%s bar at (%.2f, %.2f)" [$bank getName] [$mterm getName] [microns [$bar xMin]] [microns [$bar yMin]]]
                }
            }
        }
        puts "bank grid: [$bank getName] [$mterm getName] $joined of $bars bars joined"
    }
}
if {[llength $unjoined]} {
    error "bank supply bars without a via to the grid:\n[join [lrange $unjoined 0 19] \n]"
}

check_supplies -floorplanning

save_stage pdn
