source flow/top_timing.tcl

# one corner a session, on the checkpoint of STAGE with the clock tree in place
set stage $::env(STAGE)
set corner [lindex $corners 0]
set ::clock_tree_built [expr {$stage ne "place"}]
read_db $build/$stage.odb
read_sdc $::env(SDC)
source flow/rc.tcl
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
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

# partition clock pins at the top of the trunk's climbs
# The spread between the pins is taken on the late arrivals, as the pins of one clock are fed on
# the same edge, and the early arrival shows the derate's share.
foreach clock {clk_smp clk_half} {
    set early {}
    set late {}
    set slews {}
    foreach partition [get_cells -filter "ref_name == mrc_chan"] {
        set pin [get_pins [get_full_name $partition]/$clock]
        set arrival [arrival_at $pin $clock]
        if {[llength $arrival]} {
            lappend early [lindex $arrival 0]
            lappend late [lindex $arrival 1]
            lappend slews [get_property $pin slew_max]
        }
    }
    if {[llength $late]} {
        puts $report [format "%-5s %-9s partition pins late %6.3f to %6.3f ns, spread %6.3f ns, early from %6.3f ns, slew up to %5.3f ns, %d pins" \
            $corner $clock [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] \
            [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}] [tcl::mathfunc::min {*}$early] \
            [tcl::mathfunc::max {*}$slews] [llength $slews]]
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
