source flow/top_timing.tcl

# timing after the diodes, one mode and one corner a session
# The diode stage routes nets again after the last hold rounds have read the layout, so the final
# database is read once more with its own extraction. Every end must meet the specification's
# targets, setup at least 0 and hold at least +0.10 ns, which the hold rounds also take as their
# margin.
set corner [lindex $corners 0]
set mode [lindex [split [file rootname [file tail [lindex $::env(SDC) 0]]] .] end]
set ::clock_tree_built 1
read_db $build/final.odb
read_sdc $::env(SDC)
source flow/rc.tcl
read_spef $build/final_$corner.spef

set targets {max 0.0 min 0.10}
set report [open $::env(REPORT) w]
puts $report "timing after the diodes, mode $mode, corner $corner, constraints $::env(SDC), parasitics $build/final_$corner.spef"
puts $report [format "%-10s %-6s %9s %8s" clock check worst under]
set misses 0
foreach delay {max min} {
    set worst {}
    set under {}
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set clock [get_property $path endpoint_clock]
        set clock [expr {$clock eq "" ? "unclocked" : [get_name $clock]}]
        set slack [get_property $path slack]
        if {![dict exists $worst $clock] || $slack < [dict get $worst $clock]} {
            dict set worst $clock $slack
        }
        if {$slack < [dict get $targets $delay]} {
            dict incr under $clock
        }
    }
    if {![dict size $worst]} {
        puts $report "timing after the diodes ($mode, $corner): FAIL, no [expr {$delay eq "max" ? "setup" : "hold"}] path was timed"
        close $report
        exit 1
    }
    foreach clock [lsort [dict keys $worst]] {
        puts $report [format "%-10s %-6s %9.3f %8d" $clock [expr {$delay eq "max" ? "setup" : "hold"}] \
            [dict get $worst $clock] [entry $under $clock 0]]
        incr misses [entry $under $clock 0]
    }
}
if {$misses} {
    puts $report "timing after the diodes ($mode, $corner): FAIL, $misses ends under the targets (setup 0, hold +0.10 ns)"
    close $report
    exit 1
}
puts $report "timing after the diodes ($mode, $corner): PASS"
close $report
