source flow/top_timing.tcl
set ::clock_tree_built 1
open_stage cts
set_dont_use $dont_use

set db [ord::get_db]
set block [ord::get_db_block]

set report [open $build/route.timing.rpt w]
proc report_stage {title} {
    puts $::report $title
    foreach scene $::corners {
        puts $::report [timing_by_clock max $scene]
        puts $::report [timing_by_clock min $scene]
    }
    flush $::report
}

# antenna values at the partitions
# The partition's abstract gives every pin the gate and diffusion area behind it, so the repair
# after global routing sees the gates inside the partitions. The checker skips a pin without
# either, so the stage stops there.
set chan_pins 0
set lacking {}
foreach mterm [[$db findMaster mrc_chan] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr chan_pins
    set gate [expr {[$mterm hasDefaultAntennaModel] && [llength [[$mterm getDefaultAntennaModel] getGateArea]]}]
    if {!$gate && ![llength [$mterm getDiffArea]]} {
        lappend lacking [$mterm getName]
    }
}
if {[llength $lacking]} {
    error "partition pins without antenna values in $::env(CHAN_LEF): [join $lacking {, }]"
}
puts "route: antenna values on all $chan_pins signal and clock pins of mrc_chan"

# global route
# Each report is written only where its route leaves overflow, so old ones are removed first.
file delete $build/route.congestion.rpt $build/route.congestion_incremental.rpt $build/route.congestion_repaired.rpt
# Metal2 and Metal3 carry most of the pin access, so the global router stays below their track
# count. Above 0.2 on Metal3 the strip overflowed by a track along its south edge once the
# repair had added its buffers.
# TopMetal2 carries only the supplies.
set_routing_layers -signal Metal1-TopMetal1 -clock Metal1-TopMetal1
foreach {layer adjustment} {Metal1 0.3 Metal2 0.5 Metal3 0.2 Metal4 0.1 Metal5 0.1 TopMetal1 0.1} {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build/route.congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage "global route"
report_checks -path_delay max -group_path_count 2 -digits 3 > $build/route.global.paths.rpt
report_checks -path_delay min -group_path_count 2 -digits 3 >> $build/route.global.paths.rpt

# repair on global routes
# As after the tree, the functional mode alone is repaired, and hold may take delay cells.
set hold_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
global_route -start_incremental
repair_design -case_ports
repair_timing -setup -setup_margin 0.05
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 0.12
set_dont_use $hold_cells
detailed_placement
global_route -end_incremental -congestion_report_file $build/route.congestion_incremental.rpt

# The incremental update leaves the repair's new nets where they first fit, which crowded two
# edges of the strip by a track, so the design is routed again whole.
global_route -congestion_iterations 100 -congestion_report_file $build/route.congestion_repaired.rpt
write_guides $build/route.guides
estimate_parasitics -global_routing
report_stage "global route, repaired"

# antennas
repair_antennas sg13g2_antennanp -ratio_margin 10
check_placement
global_connect

# Fillers go in ahead of detailed routing, so that the router sees their rails and no decap
# cell can later break the Metal1 spacing to a wire.
pad_spares 0
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# detailed route
detailed_route -output_drc $build/route.drc.rpt -verbose 1
set antenna_count [check_antennas -report_file $build/route.antenna.rpt]

# The database is written ahead of extraction, which drops the router's patches.
write_db $build/route.odb
write_def $build/route.def
write_verilog $build/route.v

# extraction
extract_corners $build/route {slow typ fast}
foreach scene $corners {
    read_spef -corner $scene $build/route_$scene.spef
}
report_stage "routed, extracted, func mode"
close $report

# summary
set cells 0
set fillers 0
set diodes 0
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
    if {[$master getName] eq "sg13g2_antennanp"} {
        incr diodes
    }
    incr cells
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set drc_count 0
if {[file exists $build/route.drc.rpt]} {
    set file [open $build/route.drc.rpt]
    set drc_count [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
}
set overflow {}
foreach name {route.congestion.rpt route.congestion_repaired.rpt} {
    set count 0
    if {[file exists $build/$name]} {
        set file [open $build/$name]
        set count [regexp -all -line {^violation type:} [read $file]]
        close $file
    }
    lappend overflow $count
}
set summary [open $build/route.summary.rpt w]
puts $summary [format "global route overflow: %d gcell edges, %d after repair" {*}$overflow]
puts $summary [format "cells %d, fillers %d, cell area %.0f um2, antenna diodes %d" $cells $fillers $cell_area $diodes]
puts $summary "router violations $drc_count, antenna violations $antenna_count"
close $summary
