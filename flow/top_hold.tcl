source flow/top_timing.tcl
set ::clock_tree_built 1
open_stage route
set_dont_use $dont_use
foreach scene $corners {
    read_spef {*}[expr {[llength $corners] > 1 ? [list -corner $scene] : {}}] $build/route_$scene.spef
}

set db [ord::get_db]
set block [ord::get_db_block]

set report [open $build/hold.timing.rpt w]
proc report_stage {title} {
    puts $::report $title
    foreach scene $::corners {
        puts $::report [timing_by_clock max $scene]
        puts $::report [timing_by_clock min $scene]
    }
    flush $::report
}
report_stage "routed, shift mode"

# cells as routed
set routed {}
foreach inst [$block getInsts] {
    dict set routed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# hold repair in shift
# The routing stage repairs the functional mode alone, with scan_en held low. This stage reads
# the shift constraints, in which scan_en is free, so the scan links and the capture paths get
# hold cells where the tester clock needs them.
set hold_margin 0.05
set hold_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
remove_fillers
global_route -start_incremental
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells

# Only the new and resized cells may move, so the routed cells are locked while they are legalized.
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

# wires of every net whose pins changed
set touched {}
set added 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {![dict exists $routed $name]} {
        incr added
    } elseif {[dict get $routed $name] ne $now} {
        incr resized
    } else {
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
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "hold: $added cells added, $resized resized or moved, [dict size $touched] nets to route again"

pad_spares 0
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
file delete $build/hold.congestion.rpt
global_route -end_incremental -congestion_report_file $build/hold.congestion.rpt

detailed_route -output_drc $build/hold.drc.rpt -verbose 1
set antenna_count [check_antennas -report_file $build/hold.antenna.rpt]

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

extract_corners $build/final {slow typ fast}
foreach scene $corners {
    read_spef {*}[expr {[llength $corners] > 1 ? [list -corner $scene] : {}}] $build/final_$scene.spef
}
report_stage "repaired, routed and extracted, shift mode"
close $report
report_checks -path_delay min -group_path_count 4 -digits 3 > $build/hold.paths.rpt

# summary
set drc_count 0
if {[file exists $build/hold.drc.rpt]} {
    set file [open $build/hold.drc.rpt]
    set drc_count [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
}
set summary [open $build/hold.summary.rpt w]
puts $summary [format "shift hold repair: %d cells added, %d resized or moved, %d nets routed again" $added $resized [dict size $touched]]
puts $summary "router violations $drc_count, antenna violations $antenna_count"
close $summary
