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

# clock port of a register, traced back through buffers, muxes and the dividers
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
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
        set next ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                if {$next eq "" || [[$iterm getMTerm] getName] eq "CLK"} {
                    set next [$iterm getNet]
                }
            }
        }
        if {$next eq ""} {
            return ""
        }
        set net $next
    }
    return ""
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

# segments
# The top's registers are cut into equal segments from west to east, so that each segment lies
# above the partition whose chain it continues. Within a segment the hclk registers come first,
# then the sample-clock registers in a snake over bands of rows from south to north, so that
# the chain changes clock once and ends on a sample-clock register, as its scan output is timed
# against clk_smp.
set band [expr {10 * 3.78}]
set by_x {}
foreach inst $registers {
    lassign [$inst getLocation] x y
    lappend by_x [list $x $inst]
}
set by_x [lmap entry [lsort -integer -index 0 $by_x] {lindex $entry 1}]
set count [llength $by_x]

set report [open $build/scan.rpt w]
for {set chain 0} {$chain < $chains} {incr chain} {
    set members [lrange $by_x [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
    set ordered {}
    foreach inst $members {
        lassign [$inst getLocation] x y
        set row [expr {int([microns $y] / $band)}]
        set along [expr {$row % 2 ? -$x : $x}]
        set domain [expr {[clock_port $inst] eq "hclk" ? 0 : 1}]
        lappend ordered [list $domain $row $along $inst]
    }
    set ordered [lsort -integer -index 2 $ordered]
    set ordered [lsort -integer -index 1 $ordered]
    set ordered [lsort -integer -index 0 $ordered]
    set members [lmap entry $ordered {lindex $entry 3}]

    # Each divider register is moved in front of the register nearest to it. Its output is a
    # clock source, and a long scan link from it would draw repair buffers onto the clock.
    foreach inst $members {
        if {![string match {u_clkgen.*} [$inst getName]]} {
            continue
        }
        set members [lsearch -all -inline -not -exact $members $inst]
        lassign [$inst getLocation] x y
        set nearest 0
        set best ""
        foreach other $members {
            lassign [$other getLocation] other_x other_y
            set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
            if {$best eq "" || $distance < $best} {
                set best $distance
                set nearest [lsearch -exact $members $other]
            }
        }
        set members [linsert $members $nearest $inst]
    }

    # A chain never ends on the first stage of a synchroniser, nor on a divider register, which
    # is clocked at the pin, ahead of every other register.
    set end [expr {[llength $members] - 1}]
    while {$end > 0 && ([string match {*meta*} [[lindex $members $end] getName]] || [string match {u_clkgen.*} [[lindex $members $end] getName]])} {
        incr end -1
    }
    if {$end < [llength $members] - 1} {
        set members [concat [lrange $members 0 [expr {$end - 1}]] [lrange $members [expr {$end + 1}] end] [list [lindex $members $end]]]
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
    foreach inst $members {
        [$inst findITerm SCD] connect $previous
        set previous [output_net $inst Q]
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

    set clocks [lsort -unique [lmap inst $members {clock_port $inst}]]
    puts $report "chain $chain: [$partition getName]/scan_in\[[expr {$chain % 2}]\] to [$partition getName]/scan_out\[[expr {$chain % 2}]\], then [llength $members] registers at the top, clocks $clocks, from [[lindex $members 0] getName] to [[lindex $members end] getName]"
}
close $report

write_db $build/scan.odb
write_def $build/scan.def
