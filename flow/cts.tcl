source flow/common.tcl
open_stage place

unset_case_analysis [get_ports scan_en]
set_dont_use $dont_use

# clock trees
# The skew bound keeps the tree inside the partition's share of the clock skew. Without it the
# builder trades skew for slack, and the port registers then drift away from the mean arrival.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $tree_cluster_size -max_skew $tree_max_skew

# Port delays count from the mean clock arrival at the registers, which exists only now, so the
# constraints are read again with the tree in place.
set ::clock_tree_built 1
read_constraints $::env(SDC)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

set report [open $build/cts.timing.rpt w]
puts $report "before repair"
foreach scene $corners {
    puts $report [timing_by_clock max $scene]
    puts $report [timing_by_clock min $scene]
}

# timing repair at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup -setup_margin $setup_margin

detailed_placement
check_placement
check_macros
global_connect
check_supplies

# report in the functional mode
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement

puts $report "after repair"
foreach scene $corners {
    puts $report [timing_by_clock max $scene]
    puts $report [timing_by_clock min $scene]
}
close $report

file delete $build/cts.clock.rpt
foreach scene $corners {
    report_clock_latency -corner $scene -digits 3 >> $build/cts.clock.rpt
    report_clock_skew -setup -corner $scene -digits 3 >> $build/cts.clock.rpt
    report_clock_skew -hold -corner $scene -digits 3 >> $build/cts.clock.rpt
}
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $build/cts.timing.rpt
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $build/cts.timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/cts.timing.rpt
report_design_area >> $build/cts.timing.rpt

save_stage cts
