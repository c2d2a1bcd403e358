set design $::env(DESIGN)
set build $::env(BUILD_DIR)
source flow/$design.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach macro $::env(MACROS) {
    read_lef $::env(SRAM_DIR)/lef/$macro.lef
}
# One corner a session, the slow one unless CORNER names another. CORNERS names several for
# the repair stages, whose clocks all enter at ports, so no divided clock mixes corners there.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set corners [list $corner]
if {[info exists ::env(CORNERS)] && [llength $::env(CORNERS)] > 1} {
    set corners $::env(CORNERS)
    set corner [lindex $corners 0]
    define_corners {*}$corners
}
foreach library_corner $corners {
    set scene [expr {[llength $corners] > 1 ? [list -corner $library_corner] : {}}]
    set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $library_corner]
    read_liberty {*}$scene $::env(LIB_[string toupper $library_corner])
    foreach macro $::env(MACROS) {
        read_liberty {*}$scene $::env(SRAM_DIR)/lib/${macro}_$sram_corner.lib
    }
}

proc dbu {microns} {
    expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}
}

proc microns {dbu} {
    expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

# A warning while the constraints are read stops the stage, because a name that matches nothing
# leaves its command without effect and the path untimed.
proc read_constraints {file} {
    utl::teeStringBegin
    set failed [catch {read_sdc $file} message]
    set text [utl::teeStringEnd]
    if {$failed} {
        error $message
    }
    set warnings [regexp -all -inline -line {^\[WARNING [A-Z]+-[0-9]+\].*$} $text]
    if {[llength $warnings]} {
        error "[llength $warnings] warnings in the constraints $file:\n[join $warnings \n]"
    }
}

# read the checkpoint of an earlier stage and its constraints
proc open_stage {stage} {
    read_db $::build/$stage.odb
    read_constraints $::env(SDC)
    source flow/rc.tcl
}

# Macros must be fixed, inside the core, on the manufacturing grid, in one of the orientations
# given, and clear of each other's outline and halo. The legalizer checks the rows only.
proc check_macros {{orientations {R0 MX MY R180}}} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [expr {max([[ord::get_db_tech] getManufacturingGrid], 1)}]
    set faults {}
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is [$inst getPlacementStatus], not fixed"
        }
        if {[$inst getOrient] ni $orientations} {
            lappend faults "$name has orientation [$inst getOrient], not one of $orientations"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        lassign [$inst getLocation] x y
        if {$x % $grid || $y % $grid} {
            lappend faults "$name is off the manufacturing grid at ([microns $x], [microns $y])"
        }
        set halo [$inst getHalo]
        set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {$halo ne "NULL"} {
            set keepout [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
        }
        foreach other $macros {
            if {$other eq $inst} {
                continue
            }
            set outline [$other getBBox]
            lassign $keepout left bottom right top
            if {$left < [$outline xMax] && [$outline xMin] < $right && $bottom < [$outline yMax] && [$outline yMin] < $top} {
                lappend faults "[$other getName] overlaps the outline or halo of $name"
            }
        }
    }
    puts "macros: [llength $macros] checked, [llength $faults] faults"
    if {[llength $faults]} {
        error "illegal macros:\n[join $faults \n]"
    }
}

# Every supply pin of every instance, the SRAMs' VDD!, VDDARRAY! and VSS! among them, must be on
# a supply net of its own type, and each supply net must be one connected grid with its pins.
proc check_supplies {args} {
    set block [ord::get_db_block]
    set open {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    puts "supplies: [llength $open] supply pins unconnected"
    if {[llength $open]} {
        error "unconnected supply pins:\n[join [lrange $open 0 19] \n]"
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net {*}$args
    }
}

# Cells that repair and the tree may not pick. Scan twins, clock gates and delay cells are kept
# for the flow's own use, and antenna, filler and decap cells are placed by their own steps.
set dont_use {sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill* sg13g2_decap* sg13g2_ebufn* sg13g2_einvn*}

proc entry {values key default} {
    expr {[dict exists $values $key] ? [dict get $values $key] : $default}
}

proc timing_by_clock {delay {scene ""}} {
    set worst {}
    set total {}
    set count {}
    set where [expr {$scene eq "" ? {} : [list -corner $scene]}]
    foreach path [find_timing_paths -path_delay $delay {*}$where -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set clock [get_property $path endpoint_clock]
        set clock [expr {$clock eq "" ? "unclocked" : [get_name $clock]}]
        set slack [get_property $path slack]
        if {![dict exists $worst $clock] || $slack < [dict get $worst $clock]} {
            dict set worst $clock $slack
        }
        if {$slack < 0} {
            dict incr count $clock
            dict set total $clock [expr {[entry $total $clock 0.0] + $slack}]
        }
    }
    set lines {}
    dict for {clock slack} $worst {
        lappend lines [format "%-6s %-10s %-4s wns %8.3f ns  tns %10.3f ns  failing %d" $scene $clock $delay $slack [entry $total $clock 0.0] [entry $count $clock 0]]
    }
    return [join $lines \n]
}

proc save_stage {stage} {
    write_db $::build/$stage.odb
    write_def $::build/$stage.def
}
