source flow/common.tcl
open_stage place

unset_case_analysis [get_ports scan_en]
set_dont_use $dont_use

# clock trees
# The skew bound keeps the tree inside the partition's share of the clock skew. Without it the
# builder trades skew for slack, and the port registers then drift away from the mean arrival.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $tree_cluster_size -max_skew $tree_max_skew -max_slew $tree_max_slew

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
# Hold repair may use the delay cells, which the other repairs leave alone. One delay cell
# stands for a chain of about three buffers in front of an SRAM data input.
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
repair_timing -setup -setup_margin $setup_margin

detailed_placement
check_placement
check_macros $bank_orientations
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
# clock gates
# Each gate roots the subtree of its bank and is itself a sink of the tree above. Its test enable
# must come from scan_en alone, through buffers, inverter pairs or hold delay cells, so that
# shift passes every edge, and its enable is checked at
# the slow corner against the gate's own clock pin, one subtree earlier than the bank.
set block [ord::get_db_block]
set gates [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq $clock_gate_cell ? $inst : [continue]}}]
set report [open $build/cts.gates.rpt w]
puts $report [format "%-36s %-8s %9s %6s %15s %9s  %s" gate clock clock_ns sinks sink_ns enable_ns "test enable"]
foreach gate $gates {
    set net [[$gate findITerm SCE] getNet]
    set source ""
    set inversions 0
    for {set depth 0} {$depth < 16 && $source eq ""} {incr depth} {
        foreach bterm [$net getBTerms] {
            set source [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$source ne "" || $driver eq "" || ![regexp {^sg13g2_(buf|inv|dlygate4sd[0-9])_} [[$driver getMaster] getName] -> kind]} {
            break
        }
        incr inversions [expr {$kind eq "inv"}]
        set net [[$driver findITerm A] getNet]
    }
    if {$source ne "scan_en" || $inversions % 2} {
        error "[$gate getName] takes its test enable from [expr {$source eq "" ? [$net getName] : $source}] with $inversions inversions, not from scan_en"
    }

    set sinks {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set load [$iterm getInst]
            if {[regexp {^sg13g2_(buf|inv)_} [[$load getMaster] getName]]} {
                foreach output [$load getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } else {
                lappend sinks [get_pins [$load getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    set clock_pin [get_pins [$gate getName]/CLK]
    set arrivals [lmap pin $sinks {get_property $pin arrival_max_rise}]
    set enable [lindex [find_timing_paths -path_delay max -corner [lindex $corners 0] -to [get_pins [$gate getName]/GATE]] 0]
    puts $report [format "%-36s %-8s %9.3f %6d %7.3f-%7.3f %9.3f  %s" [$gate getName] [get_name [get_property $clock_pin clocks]] \
        [get_property $clock_pin arrival_max_rise] [llength $sinks] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
        [get_property $enable slack] $source]
}
close $report
if {[llength $gates]} {
    report_checks -path_delay max -corner [lindex $corners 0] -to [get_pins [lmap gate $gates {expr {"[$gate getName]/GATE"}}]] \
        -group_path_count [llength $gates] -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 >> $build/cts.gates.rpt
}

report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $build/cts.timing.rpt
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $build/cts.timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/cts.timing.rpt
report_design_area >> $build/cts.timing.rpt

save_stage cts
