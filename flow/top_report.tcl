source flow/top_timing.tcl

# one corner a session, on the checkpoint of STAGE with the clock tree in place
set stage $::env(STAGE)
set corner [lindex $corners 0]
set ::clock_tree_built [expr {$stage ne "place"}]
read_db $build/$stage.odb
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$stage in {route final}} {
    read_spef $build/${stage}_$corner.spef
} else {
    estimate_parasitics -placement
}

set report [open $build/$stage.$corner.rpt w]
puts $report [timing_by_clock max]
puts $report [timing_by_clock min]

# insertion and skew of the sample clocks, partitions by their pins and views
set block [ord::get_db_block]
foreach clock {clk_smp clk_half clk_qtr hclk} {
    set times {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        set instance [get_property $pin instance]
        if {[string match u_clkgen.* [get_full_name $instance]]} {
            continue
        }
        set inner 0.0
        if {[get_property $instance is_macro]} {
            if {[get_property $instance ref_name] ne "mrc_chan"} {
                continue
            }
            set inner [view_insertion $corner [get_property $pin name] [get_property $pin slew_max]]
        }
        set arrival [arrival_at $pin $clock]
        if {[llength $arrival]} {
            lappend times [expr {[lindex $arrival 0] + $inner}] [expr {[lindex $arrival 1] + $inner}]
        }
    }
    if {[llength $times]} {
        puts $report [format "%-5s %-9s insertion %6.3f to %6.3f ns, skew %6.3f ns, %d sinks" $corner $clock \
            [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
            [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] [expr {[llength $times] / 2}]]
    }
}
set arrival [arrival_at [get_ports dec_clk] dec_clk]
if {[llength $arrival]} {
    puts $report [format "%-5s dec_clk   at the pin %6.3f to %6.3f ns" $corner {*}$arrival]
}
close $report

report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 > $build/$stage.$corner.paths.rpt
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $build/$stage.$corner.paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/$stage.$corner.paths.rpt
check_setup -verbose >> $build/$stage.$corner.paths.rpt
