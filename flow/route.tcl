source flow/common.tcl
set ::clock_tree_built 1
open_stage cts

unset_case_analysis [get_ports scan_en]
set_dont_use $dont_use

set report [open $build/route.timing.rpt w]
proc report_stage {title} {
    puts $::report $title
    foreach scene $::corners {
        puts $::report [timing_by_clock max $scene]
        puts $::report [timing_by_clock min $scene]
    }
    flush $::report
}

# global route
set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
# The router writes the congestion report only where there is congestion.
file delete $build/route.congestion.rpt
global_route -congestion_report_file $build/route.congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage "global route"

# repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_stage "global route, repaired"

# antennas
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement
global_connect

# Fillers go in ahead of detailed routing, so that the router sees their rails and no decap
# cell can later break the Metal1 spacing to a wire.
filler_placement $filler_cells
global_connect
check_placement

# detailed route
# The pins on an upright bank's edge stand 0.51 um apart, closer than the horizontal tracks, and
# the router can leave a knot of a few nets there. The nets of each marker are routed again from
# nothing with another seed. The antenna cure runs only on a closed route.
detailed_route -output_drc $build/route.drc.rpt -verbose 1
for {set round 1} {$round <= $reroute_rounds} {incr round} {
    set file [open $build/route.drc.rpt]
    set markers [read $file]
    close $file
    set nets [lsort -unique [regexp -all -inline {net:\S+} $markers]]
    if {![llength $nets]} {
        break
    }
    puts "route: round $round routes [llength $nets] nets of [regexp -all -line {^violation type:} $markers] markers again"
    foreach name $nets {
        set net [[ord::get_db_block] findNet [string range $name 4 end]]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    detailed_route -output_drc $build/route.drc.rpt -verbose 1 -or_seed $round
}
set antenna_count [check_antennas -report_file $build/route.antenna.rpt]

# last hold misses on the extracted layout
# Repair on global routes left a few SRAM data inputs under the margin once the layout was
# extracted (0.061 ns at the fast corner in sign-off, run R12c). The ends still under the margin
# on the extracted layout each get a delay cell in front of their pin, with every routed cell
# held and only the touched nets routed again. The resizer's own hold repair is not used here,
# because during an incremental route it times on global-route estimates, by which it found
# 175 ends to mend where the extraction has 15.
extract_corners $build/route_extracted $corners
foreach scene $corners {
    read_spef -corner $scene $build/route_extracted_$scene.spef
}
report_stage "routed, extracted, before the last hold repair"
set late_ends {}
foreach scene $corners {
    foreach path [find_timing_paths -path_delay min -corner $scene -slack_max $final_hold_margin -group_path_count 1000 -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        if {[get_property $pin direction] eq "input"} {
            dict set late_ends [get_full_name $pin] $pin
        }
    }
}

set block [ord::get_db_block]
set routed {}
foreach inst [$block getInsts] {
    dict set routed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
remove_fillers
global_route -start_incremental
set index 0
dict for {name pin} $late_ends {
    set instance [$block findInst [get_full_name [get_property $pin instance]]]
    set iterm [$instance findITerm [get_property $pin lib_pin_name]]
    set old [$iterm getNet]
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $final_hold_cell] hold_end_$index]
    set net [odb::dbNet_create $block hold_end_${index}_net]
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

set touched {}
set added 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $routed $name] && [dict get $routed $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        continue
    }
    if {![dict exists $routed $name]} {
        incr added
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
puts "route: last hold repair added $added cells, [dict size $touched] nets to route again"
filler_placement $filler_cells
global_connect
check_placement
global_route -end_incremental
detailed_route -output_drc $build/route.drc.rpt -verbose 1
set antenna_count [check_antennas -report_file $build/route.antenna.rpt]

check_macros $bank_orientations
check_supplies

# The database is written ahead of extraction, which drops the router's patches.
save_stage final
write_verilog $build/final.v

# extracted timing at both corners
extract_corners $build/final {slow typ fast}
foreach scene $corners {
    read_spef -corner $scene $build/final_$scene.spef
}
set_case_analysis 0 [get_ports scan_en]
report_stage "routed, extracted, func mode"
close $report

report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $build/route.timing.rpt
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $build/route.timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/route.timing.rpt
file delete $build/route.clock.rpt
foreach scene $corners {
    report_clock_latency -corner $scene -digits 3 >> $build/route.clock.rpt
}

# summary
set block [ord::get_db_block]
set cells 0
set fillers 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    if {[string match sg13g2_fill* [$master getName]]} {
        incr fillers
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core [$block getCoreArea]
set drc_count 0
if {[file exists $build/route.drc.rpt]} {
    set file [open $build/route.drc.rpt]
    set drc_count [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
}
set summary [open $build/route.summary.rpt w]
puts $summary [format "cells %d, fillers %d, cell area %.0f um2, core %.0f um2" $cells $fillers $cell_area \
    [expr {[microns [$core dx]] * [microns [$core dy]]}]]
puts $summary "router violations $drc_count, antenna violations $antenna_count"
foreach scene $corners {
    puts $summary [timing_by_clock max $scene]
    puts $summary [timing_by_clock min $scene]
}
close $summary
