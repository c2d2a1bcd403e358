set build $::env(BUILD_DIR)

read_db $build/floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc microns {dbu} {
    expr {double($dbu) / $::units}
}

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# register replacement
# Each register is rebuilt under its own name as its scan twin, which has the same pins plus
# SCD and SCE, and every net is moved across.
set scan_twins {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2}
set scan_enable [port_net scan_en]
set registers {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master]} {
        continue
    }
    set twin [$db findMaster [dict get $scan_twins $master]]
    set name [$inst getName]
    set group [$inst getGroup]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $scan_enable
    if {$group ne "NULL"} {
        $group addInst $inst
    }
    lappend registers $inst
}
puts "scan: [llength $registers] registers replaced"

# first placement for the chain order
global_placement -skip_io -density 0.62

# clock branch of a register: the clock generator's bypass mux that it hangs behind, through
# buffers and clock gates, or the port hclk, or the clk_smp pin itself for the dividers
proc branch_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [expr {[$bterm getName] eq "hclk" ? "hclk" : "pin"}]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {[regexp {^u_clkgen\.u_mux_(\w+)\.u_cell$} [$driver getName] -> branch]} {
            return clk_$branch
        }
        set next ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] in {A CLK}} {
                set next [$iterm getNet]
            }
        }
        if {$next eq ""} {
            return ""
        }
        set net $next
    }
    return ""
}

# lockup latch
# The latch is transparent while its clock is low, so it passes the bit of the register before
# it half a tester cycle later and the register after it may be clocked up to half a cycle late.
set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set latches {}
proc lockup_latch {name clock data} {
    set latch [odb::dbInst_create $::block $::latch_master $name]
    [$latch findITerm D] connect $data
    [$latch findITerm GATE_N] connect $clock
    set tie [odb::dbInst_create $::block $::tie_master ${name}_tie]
    set high [odb::dbNet_create $::block ${name}_reset_b]
    [$tie findITerm L_HI] connect $high
    [$latch findITerm RESET_B] connect $high
    lappend ::latches $latch
    return [output_net $latch Q]
}

# partition scan pins, chain i starts in partition i/2 at its pin scan_in[i%2]
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "mrc_chan"} {
        lappend partitions [list [[$inst getBBox] xMin] $inst]
    }
}
set partitions [lmap entry [lsort -integer -index 0 $partitions] {lindex $entry 1}]
set chains [expr {2 * [llength $partitions]}]

# registers by clock
# In shift clk_smp and hclk come from two tester channels through the chip's two clock trees,
# so their edges at this block's pins are not aligned. Every hclk register therefore stands at
# the end of the two chains of partition 0, which lies next to the bus registers on the west
# edge, behind a lockup latch, and those chains' scan outputs are timed against hclk. The two
# divider registers are clocked at the clk_smp pin, about 2 ns ahead of the tree, and stand
# together in the chain that passes them, followed by a lockup latch on their own clock.
set band [expr {10 * 3.78}]
proc snake {members} {
    set ordered {}
    foreach inst $members {
        lassign [$inst getLocation] x y
        set row [expr {int([microns $y] / $::band)}]
        lappend ordered [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    set ordered [lsort -integer -index 1 $ordered]
    set ordered [lsort -integer -index 0 $ordered]
    lmap entry $ordered {lindex $entry 2}
}

set hclk_registers {}
set dividers {}
set sample_registers {}
foreach inst $registers {
    set branch [branch_of $inst]
    if {$branch eq "hclk"} {
        lappend hclk_registers $inst
    } elseif {$branch eq "pin"} {
        lappend dividers $inst
    } elseif {$branch in {clk_smp clk_half clk_qtr}} {
        lappend sample_registers [list $branch $inst]
    } else {
        error "scan: no clock branch found for [$inst getName]"
    }
}
set hclk_registers [snake $hclk_registers]
set hclk_segments [list [lrange $hclk_registers 0 [expr {[llength $hclk_registers] / 2 - 1}]] \
    [lrange $hclk_registers [expr {[llength $hclk_registers] / 2}] end]]

# sample segments
# The sample registers are cut from west to east so that each segment lies above the partition
# whose chain it continues, and chains 0 and 1 take fewer of them for their hclk registers.
# Within a segment the registers follow their clock branch, clk_qtr, clk_half, then clk_smp,
# each in a snake over bands of rows, so the chain changes branch twice and ends on clk_smp.
set by_x {}
foreach entry $sample_registers {
    lassign [[lindex $entry 1] getLocation] x y
    lappend by_x [list $x {*}$entry]
}
set by_x [lsort -integer -index 0 $by_x]
set share [expr {double([llength $registers]) / $chains}]
set taken 0
set sample_segments {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set own [expr {$chain < 2 ? [llength [lindex $hclk_segments $chain]] : 0}]
    set last [expr {$chain == $chains - 1 ? [llength $by_x] : $taken + max(0, round(($chain + 1) * $share) - round($chain * $share) - $own)}]
    set segment {}
    foreach branch {clk_qtr clk_half clk_smp} {
        set members {}
        foreach entry [lrange $by_x $taken [expr {$last - 1}]] {
            if {[lindex $entry 1] eq $branch} {
                lappend members [lindex $entry 2]
            }
        }
        lappend segment {*}[snake $members]
    }
    lappend sample_segments $segment
    set taken $last
}

set smp_root [[[$block findInst u_clkgen.u_mux_smp.u_cell] findITerm X] getNet]
set pin_clock [[[lindex $dividers 0] findITerm CLK] getNet]
set divider_group [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $dividers]

# A chain never ends on the first stage of a synchroniser.
proc end_clear {members} {
    set end [expr {[llength $members] - 1}]
    while {$end > 0 && [string match {*meta*} [[lindex $members $end] getName]]} {
        incr end -1
    }
    if {$end < [llength $members] - 1} {
        set members [concat [lrange $members 0 [expr {$end - 1}]] [lrange $members [expr {$end + 1}] end] [list [lindex $members $end]]]
    }
    return $members
}

# the chain and register nearest to the dividers, among the chains that end on clk_smp
lassign [[lindex $divider_group 0] getLocation] divider_x divider_y
set best ""
for {set chain 2} {$chain < $chains} {incr chain} {
    foreach other [lindex $sample_segments $chain] {
        lassign [$other getLocation] x y
        set distance [expr {abs($x - $divider_x) + abs($y - $divider_y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set divider_chain $chain
            set divider_next $other
        }
    }
}

set report [open $build/scan.rpt w]
for {set chain 0} {$chain < $chains} {incr chain} {
    if {$chain < 2} {
        set members [concat [lindex $sample_segments $chain] hclk_latch [end_clear [lindex $hclk_segments $chain]]]
    } else {
        set members [end_clear [lindex $sample_segments $chain]]
    }
    if {$chain == $divider_chain} {
        set members [linsert $members [lsearch -exact $members $divider_next] {*}$divider_group divider_latch]
    }

    set partition [lindex $partitions [expr {$chain / 2}]]

    # The partition keeps its scan input on the port, as in the RTL, and its scan output
    # starts the top's segment, whose last register drives the chain's scan output.
    set exit [$partition findITerm "scan_out\[[expr {$chain % 2}]\]"]
    set previous [$exit getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$partition getName]_scan_out_[expr {$chain % 2}]"]
        $exit connect $previous
    }
    set count 0
    foreach item $members {
        if {$item eq "hclk_latch"} {
            set previous [lockup_latch scan_lockup_hclk_$chain $smp_root $previous]
        } elseif {$item eq "divider_latch"} {
            set previous [lockup_latch scan_lockup_dividers $pin_clock $previous]
        } else {
            [$item findITerm SCD] connect $previous
            set previous [output_net $item Q]
            incr count
        }
    }

    set port [$block findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    if {$old ne "NULL"} {
        $port disconnect
        if {[llength [$old getBTerms]] == 0 && [llength [$old getITerms]] == 1} {
            set tie [[lindex [$old getITerms] 0] getInst]
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $old
        }
    }
    $port connect $previous

    set registers_only [lsearch -all -inline -not -regexp $members {_latch$}]
    set branches [lsort -unique [lmap inst $registers_only {branch_of $inst}]]
    set locks [lsearch -all -inline -regexp $members {_latch$}]
    puts $report "chain $chain: [$partition getName]/scan_in\[[expr {$chain % 2}]\] to [$partition getName]/scan_out\[[expr {$chain % 2}]\], then $count registers at the top on $branches, lockup latches [expr {[llength $locks] ? $locks : "none"}], from [[lindex $registers_only 0] getName] to [[lindex $registers_only end] getName]"
}
foreach inst $latches {
    $inst setDoNotTouch 1
}
close $report

write_db $build/scan.odb
write_def $build/scan.def
