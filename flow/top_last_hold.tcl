source flow/top_timing.tcl
set ::clock_tree_built 1
open_stage final
set db [ord::get_db]
set block [ord::get_db_block]
set mode [lindex [split [file rootname [file tail [lindex $::env(SDC) 0]]] .] end]
set_dont_use $dont_use
set stem [expr {[info exists ::env(FLAT_ENDS)] ? "flat_hold" : "last_hold.$mode"}]

extract_corners $build/$stem {fast}
read_spef $build/${stem}_fast.spef

# last hold misses, one corner and one mode a session
# The repairs before this run with both corners loaded, where the divided clocks' latencies mix,
# and sign-off then read +0.093 ns in func at the fast corner on a scan link from the clk_qtr
# branch into the clk_half branch (run R12h), under the routing's 0.12 ns margin. Each end still
# under the margin here gets a delay cell in front of its pin, every routed cell is held, and
# only the touched nets are routed again. With the LEF's via resistance this session reads such
# paths below sign-off (+0.031 against +0.093 ns on that link). At an SRAM's pins it can read
# above sign-off, which found +0.099 ns at u_outbuf/u_bank0's A_MEN on a grade top of release
# 1.8's RTL that this session had left alone, so its margin is 0.11 ns.
#
# With FLAT_ENDS, the ends are those that flat timing read under its margin (flow/top_flat_hold.tcl),
# a pin and its flat slack a line, and the cells are named for the flat repair.
set margin 0.11
set hold_cell sg13g2_dlygate4sd1_1
set late_ends {}
if {[info exists ::env(FLAT_ENDS)]} {
    set prefix flat_hold
    set record [open $build/$stem.rpt w]
    foreach file $::env(FLAT_ENDS) {
        set ends [open $file]
        foreach line [split [string trim [read $ends]] \n] {
            if {$line eq ""} continue
            lassign [split $line] name slack
            set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
            if {[llength $pin] != 1 || ![string is double -strict $slack]} {
                puts "flat hold repair: no pin of the top in the line '$line' of $file"
                exit 1
            }
            dict set late_ends [get_full_name $pin] [list $pin $slack]
        }
        close $ends
    }
    puts $record "flat hold repair, ends from [join $::env(FLAT_ENDS) {, }]: [dict size $late_ends] ends, with the flat slack"
} else {
    set prefix last_hold_$mode
    foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        if {[get_property $pin direction] eq "input"} {
            dict set late_ends [get_full_name $pin] [list $pin [get_property $path slack]]
        }
    }
    set record [open $build/$stem.rpt w]
    puts $record "last hold repair, mode $mode, corner [lindex $corners 0], margin $margin ns: [dict size $late_ends] ends"
}
dict for {name entry} $late_ends {
    puts $record [format "  %-60s %7.3f" $name [lindex $entry 1]]
}

if {[dict size $late_ends]} {
    set routed {}
    foreach inst [$block getInsts] {
        dict set routed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    remove_fillers
    global_route -start_incremental
    set index 0
    dict for {name entry} $late_ends {
        set pin [lindex $entry 0]
        set instance [$block findInst [get_full_name [get_property $pin instance]]]
        set iterm [$instance findITerm [get_property $pin lib_pin_name]]
        set old [$iterm getNet]
        set cell [odb::dbInst_create $block [$db findMaster $hold_cell] ${prefix}_$index]
        set net [odb::dbNet_create $block ${prefix}_${index}_net]
        $iterm disconnect
        $iterm connect $net
        [$cell findITerm A] connect $old
        [$cell findITerm X] connect $net
        lassign [$iterm getAvgXY] found x y
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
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

    set touched {}
    foreach inst [$block getInsts] {
        if {[dict exists $routed [$inst getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts $record "$index cells added, [dict size $touched] nets routed again"

    pad_spares 0
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement
    global_route -end_incremental
    detailed_route -output_drc $build/$stem.drc.rpt -verbose 1
    set antenna_count [check_antennas -report_file $build/$stem.antenna.rpt]
    puts $record "antenna violations $antenna_count"

    write_db $build/final.odb
    write_def $build/final.def
    write_verilog $build/final.v
    extract_corners $build/final {slow typ fast}
}
close $record
