source flow/common.tcl
open_stage floorplan

set db [ord::get_db]
set block [ord::get_db_block]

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
# The scan twin has the same pins as the register plus SCD and SCE, so each register is
# rebuilt under its own name with every net moved across.
set scan_enable [port_net scan_en]
set registers {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master]} {
        continue
    }
    set twin [$db findMaster [dict get $scan_twins $master]]
    set name [$inst getName]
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
    lappend registers $inst
}
puts "scan: [llength $registers] registers replaced"

# first placement for the chain order
global_placement -skip_io -density $place_density

# clock of each register, traced back to a port
proc clock_source {inst} {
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

# chain order
# Registers go by clock, and within a clock in a snake over bands of rows, so that each link
# is short and the chain changes clock once.
set band [expr {10 * 3.78}]
set ordered {}
foreach inst $registers {
    lassign [$inst getLocation] x y
    set row [expr {int([microns $y] / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend ordered [list [clock_source $inst] $row $along $inst]
}
set ordered [lsort -integer -index 2 $ordered]
set ordered [lsort -integer -index 1 $ordered]
set ordered [lsort -index 0 -command {apply {{a b} {
    expr {$a eq $b ? 0 : ($a eq "clk_smp" ? -1 : ($b eq "clk_smp" ? 1 : [string compare $a $b]))}
}}} $ordered]
set chain_order [lmap entry $ordered {lindex $entry 3}]

# stitching
set count [llength $chain_order]
set report [open $build/scan.rpt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $count / $scan_chains}]
    set last [expr {($chain + 1) * $count / $scan_chains - 1}]
    set members [lrange $chain_order $first $last]

    # a chain never ends on the first stage of a synchroniser
    set end [expr {[llength $members] - 1}]
    while {$end > 0 && [string match $scan_never_last [[lindex $members $end] getName]]} {
        incr end -1
    }
    if {$end < [llength $members] - 1} {
        set members [concat [lrange $members 0 [expr {$end - 1}]] [lrange $members [expr {$end + 1}] end] [list [lindex $members $end]]]
    }

    set previous [port_net "scan_in\[$chain\]"]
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

    set clocks [lsort -unique [lmap inst $members {clock_source $inst}]]
    puts $report "chain $chain: [llength $members] registers, clocks $clocks, from [[lindex $members 0] getName] to [[lindex $members end] getName]"
}
close $report

save_stage scan
