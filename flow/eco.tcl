set base $::env(BASE_DIR)
set build $::env(BUILD_DIR)
read_db $base/final.odb

set block [ord::get_db_block]

# A metal-only change may rewire Metal1 to Metal4 and Via1 to Via3, so every routing layer above
# the fourth and every cut above Via3 stays as it lies.
set top_level 4

proc fail {message} {
    puts "eco: $message"
    exit 1
}

proc pin_of {name} {
    if {![regexp {^(.+)/([^/]+)$} $name -> instance pin]} {
        fail "$name is no INSTANCE/PIN"
    }
    set inst [[ord::get_db_block] findInst $instance]
    if {$inst eq "NULL"} {
        fail "no instance $instance"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        fail "[[$inst getMaster] getName] has no pin $pin"
    }
    return $iterm
}

proc plain {name} {
    string map {\\ ""} $name
}

proc pin_name {iterm} {
    plain "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc net_name {net} {
    expr {$net eq "NULL" ? "no net" : [plain [$net getName]]}
}

proc place {inst} {
    lassign [$inst getLocation] x y
    format "%.2f %.2f" [microns $x] [microns $y]
}

proc microns {dbu} {
    expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc distance {one other} {
    set a [$one getBBox]
    set b [$other getBBox]
    expr {abs([$a xCenter] - [$b xCenter]) + abs([$a yCenter] - [$b yCenter])}
}

proc signal_pins {inst direction} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} && [[$iterm getMTerm] getIoType] eq $direction} {
            lappend pins $iterm
        }
    }
    return $pins
}

# layers above the held level on which a net is wired
proc upper_layers {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set layers {}
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set layer [$via getTopLayer]
            set name [[[$via getBottomLayer] getUpperLayer] getName]
        } else {
            set layer [$shape getTechLayer]
            set name [$layer getName]
        }
        if {[$layer getRoutingLevel] > $::top_level && $name ni $layers} {
            lappend layers $name
        }
    }
    return $layers
}

# clock gate above a net
# Cells with one input and one output are the tree's buffers, inverters and delay cells, so the
# walk passes them and stops at a gate or at the root.
set gate_cells {sg13g2_slgcp_1}

proc gate_above {net} {
    set passed 0
    while {1} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list none "port [plain [$bterm getName]]" $passed]
            }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND} && [[$iterm getMTerm] getIoType] eq "OUTPUT"} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return [list none "no driver of [net_name $net]" $passed]
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] getName] in $::gate_cells} {
            return [list [plain [$inst getName]] [pin_name $driver] $passed]
        }
        set inputs [signal_pins $inst INPUT]
        if {[llength $inputs] != 1 || [llength [signal_pins $inst OUTPUT]] != 1 || [[lindex $inputs 0] getNet] eq "NULL"} {
            return [list none [pin_name $driver] $passed]
        }
        set net [[lindex $inputs 0] getNet]
        incr passed
    }
}

# A gate is named by its wrapper's instance, or by the cell inside it.
proc same_gate {named found} {
    expr {$named eq $found || "$named.u_cell" eq $found}
}

# list of connections
# Each line is one of
#   insert SPARE before INSTANCE/PIN
#   connect INSTANCE/PIN NET
#   connect INSTANCE/CLK NET gate GATE
#   connect INSTANCE/CLK NET gate none
#   disconnect INSTANCE/PIN
# and # starts a comment.
set list_file [open $::env(ECO)]
set lines [split [read $list_file] \n]
close $list_file

set clock_pins {CLK}
set wrong_gates {}
set plan {}
set actions {}
set touched {}
set new_nets {}
set spares {}
set number 0
foreach line $lines {
    incr number
    set line [string trim [regsub {#.*} $line ""]]
    if {$line eq ""} {
        continue
    }
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        insert {
            if {[llength $words] != 4 || [lindex $words 2] ne "before"} {
                fail "line $number: insert SPARE before INSTANCE/PIN"
            }
            set spare [$block findInst [lindex $words 1]]
            if {$spare eq "NULL"} {
                fail "line $number: no instance [lindex $words 1]"
            }
            set inputs [signal_pins $spare INPUT]
            set outputs [signal_pins $spare OUTPUT]
            if {[llength $inputs] != 1 || [llength $outputs] != 1} {
                fail "line $number: [$spare getName] ([[$spare getMaster] getName]) has not one input and one output"
            }
            set input [lindex $inputs 0]
            set output [lindex $outputs 0]
            set tie [$input getNet]
            set tie_driver {}
            if {$tie ne "NULL"} {
                foreach iterm [$tie getITerms] {
                    if {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
                        set tie_driver [pin_name $iterm]
                    }
                }
            }
            if {$tie_driver eq ""} {
                fail "line $number: [pin_name $input] is not tied ([net_name $tie]), so [$spare getName] is no free spare"
            }
            if {[$output getNet] ne "NULL"} {
                fail "line $number: [pin_name $output] drives [net_name [$output getNet]], so [$spare getName] is in use"
            }
            if {[dict exists $spares [$spare getName]]} {
                fail "line $number: [$spare getName] is used twice"
            }
            dict set spares [$spare getName] 1
            set target [pin_of [lindex $words 3]]
            set net [$target getNet]
            if {$net eq "NULL" || [[$target getMTerm] getIoType] ne "INPUT"} {
                fail "line $number: [pin_name $target] is no connected input"
            }
            set distance [microns [distance $target $input]]
            set new_net eco_[$spare getName]
            lappend plan [format "insert %s (%s at %s) before %s, %.1f um from the pin" [$spare getName] \
                [[$spare getMaster] getName] [place $spare] [pin_name $target] $distance]
            lappend plan "    cut [pin_name $input] from [net_name $tie] (tied by $tie_driver)"
            lappend plan "    cut [pin_name $target] from [net_name $net]"
            lappend plan "    join [pin_name $input] to [net_name $net]"
            lappend plan "    join [pin_name $output] and [pin_name $target] on the new net $new_net"
            lappend actions [list disconnect $input] [list disconnect $target] [list connect $input [$net getName]] \
                [list connect $output $new_net] [list connect $target $new_net]
            dict set touched [$tie getName] 1
            dict set touched [$net getName] 1
            dict set touched $new_net 1
            dict set new_nets $new_net 1
        }
        connect {
            if {[llength $words] ni {3 5} || ([llength $words] == 5 && [lindex $words 3] ne "gate")} {
                fail "line $number: connect INSTANCE/PIN NET, with gate GATE or gate none after a clock pin"
            }
            set iterm [pin_of [lindex $words 1]]
            set name [lindex $words 2]
            set old [$iterm getNet]
            set created ""
            if {[$block findNet $name] ne "NULL"} {
                set name [[$block findNet $name] getName]
            } elseif {![dict exists $new_nets $name]} {
                set created " (new)"
            }
            set clock ""
            if {[[$iterm getMTerm] getName] in $clock_pins} {
                if {[llength $words] != 5} {
                    fail "line $number: [pin_name $iterm] is a clock pin, so the line must name the gate above [plain $name] (gate GATE or gate none)"
                }
                if {[$block findNet $name] eq "NULL"} {
                    fail "line $number: [pin_name $iterm] must join a clock net of the base, and [plain $name] is no net of the base"
                }
                set named [plain [lindex $words 4]]
                lassign [gate_above [$block findNet $name]] found root passed
                if {$found eq "none"} {
                    set clock " (no clock gate above it, root $root, $passed cells up)"
                } else {
                    set clock " (below the clock gate $found, $passed cells up)"
                }
                if {$named eq "none" && $found ne "none"} {
                    lappend wrong_gates "line $number names none for [plain $name], which lies below the clock gate $found"
                } elseif {$named ne "none" && ![same_gate $named $found]} {
                    set above [expr {$found eq "none" ? "has no clock gate above it (root $root)" : "lies below the clock gate $found"}]
                    lappend wrong_gates "line $number names $named for [plain $name], which $above"
                }
            } elseif {[llength $words] == 5} {
                fail "line $number: a gate is named only after a clock pin, and [pin_name $iterm] is not one"
            }
            if {$old ne "NULL"} {
                lappend plan "cut [pin_name $iterm] from [net_name $old]"
                lappend actions [list disconnect $iterm]
                dict set touched [$old getName] 1
            }
            lappend plan "join [pin_name $iterm] to [plain $name]$created$clock"
            lappend actions [list connect $iterm $name]
            dict set touched $name 1
            if {$created ne ""} {
                dict set new_nets $name 1
            }
        }
        disconnect {
            if {[llength $words] != 2} {
                fail "line $number: disconnect INSTANCE/PIN"
            }
            set iterm [pin_of [lindex $words 1]]
            set old [$iterm getNet]
            if {$old eq "NULL"} {
                fail "line $number: [pin_name $iterm] is open already"
            }
            lappend plan "cut [pin_name $iterm] from [net_name $old]"
            lappend actions [list disconnect $iterm]
            dict set touched [$old getName] 1
        }
        default {
            fail "line $number: [lindex $words 0] is none of insert, connect and disconnect"
        }
    }
}
if {![llength $actions]} {
    fail "$::env(ECO) holds no change"
}

# nets to route again, each on the held layers only
set refused {}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        lappend refused "$name is a supply net"
        continue
    }
    set layers [upper_layers $net]
    if {[llength $layers]} {
        lappend refused "$name is wired on [join $layers {, }]"
    }
}
lappend plan "nets to route again on Metal1 to Metal4: [llength [dict keys $touched]]"
foreach name [lsort [dict keys $touched]] {
    lappend plan "    [plain $name]"
}

set report [open $build/eco.plan.rpt w]
puts $report "ECO list $::env(ECO) on $base/final.odb"
puts $report [join $plan \n]
close $report
puts [join $plan \n]
foreach wrong $wrong_gates {
    puts "eco: refused, because the list names the wrong clock gate: $wrong"
}
if {[llength $refused]} {
    fail "refused, because a metal-only change keeps Metal5 and above as they lie: [join $refused {; }]"
}
if {[llength $wrong_gates]} {
    exit 1
}

# antennas of the base
# A metal-only change can not mend an antenna on the upper layers, so the base's own violations
# are read first, and the change is judged on the nets that it adds to them.
proc antenna_nets {file} {
    set handle [open $file]
    set nets [lsort -unique [lmap {line name} [regexp -all -inline -line {^Net:\s+(\S+)} [read $handle]] {plain $name}]]
    close $handle
    return $nets
}

check_antennas -report_file $build/eco.base_antenna.rpt
set base_antennas [antenna_nets $build/eco.base_antenna.rpt]

# connections
# Spares and their tie nets are dont_touch, which also bars a change of their pins, so the mark
# is taken off for the edit and put back after it.
set marked {}
foreach action $actions {
    set inst [[lindex $action 1] getInst]
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend marked $inst
    }
}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
        $net setDoNotTouch 0
        lappend marked $net
    }
}
foreach action $actions {
    lassign $action kind iterm name
    if {$kind eq "disconnect"} {
        $iterm disconnect
        continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    $iterm connect $net
}
foreach object $marked {
    $object setDoNotTouch 1
}

# wiring of the touched nets
foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set nets [open $build/eco.nets w]
puts $nets [join [lsort [dict keys $touched]] \n]
close $nets

# held nets
# Left to itself, the router routes every net with wire above Metal4 anew and moves others to make
# way, but it never moves special wiring. Every other net is therefore made special for the
# route, with its shapes copied as special wires and its own wire set aside, and gets that wire
# back after it.
set held {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special [odb::dbSWire_create $net ROUTED]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lassign [$shape getViaXY] x y
                odb::dbSBox_create $special $via $x $y NONE
            } else {
                odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
        }
        $wire detach
    }
    $net setSpecial
    lappend held $net $wire
}
puts "eco: [expr {[llength $held] / 2}] nets held, [dict size $touched] to route"

# route of the touched nets
# Antennas are mended with metal alone, because a diode would be a new cell.
set_routing_layers -signal Metal1-Metal4 -clock Metal1-Metal4
global_route
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal4 -bridge_antennas \
    -output_drc $build/eco.route_drc.rpt -verbose 1

foreach {net wire} $held {
    $net destroySWires
    $net clearSpecial
    if {$wire ne "NULL"} {
        $wire attach $net
    }
}

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# checks of the whole layout
set opens [check_wiring]
file delete $build/eco.drc.rpt
detailed_route -check_only -output_drc $build/eco.drc.rpt
set drc_count 0
if {[file exists $build/eco.drc.rpt]} {
    set file [open $build/eco.drc.rpt]
    set drc_count [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
}
check_antennas -report_file $build/eco.antenna.rpt
set antennas [antenna_nets $build/eco.antenna.rpt]
set touched_names [lmap name [dict keys $touched] {plain $name}]
set new_antennas {}
foreach name $antennas {
    if {$name ni $base_antennas || $name in $touched_names} {
        lappend new_antennas $name
    }
}
set summary [open $build/eco.summary.rpt w]
puts $summary "wiring faults $opens, router violations $drc_count, nets with antenna violations [llength $antennas] ([llength $base_antennas] in the base, [llength $new_antennas] new or touched)"
foreach name $new_antennas {
    puts $summary "    antenna violation on $name"
}
close $summary
if {$opens || $drc_count || [llength $new_antennas]} {
    fail "the changed layout has wiring faults, router violations or new antenna violations ($build/eco.summary.rpt)"
}

# extraction
# The rules file holds one process model, so both corners read the same extraction.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/final_slow.spef
file copy -force $build/final_slow.spef $build/final_fast.spef

