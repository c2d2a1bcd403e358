source checks/flat_session.tcl

# slack per clock
set report [open $::env(REPORT) w]
proc say {line} {
    puts $line
    puts $::report $line
}

say "flat timing of $::env(DESIGN), mode $mode, corner $corner"
say "netlists: [join $::env(NETLISTS) {, }], partitions [join $::env(PARTITIONS) {, }]"
say "parasitics: $::env(TOP_SPEF), and $::env(CHAN_SPEF) for each partition"
say ""
say "targets: setup at least 0, hold at least +0.10 ns; failing counts the ends under them"
say [format "%-12s %9s %10s %8s %9s %10s %8s" clock setup_wns setup_tns failing hold_wns hold_tns failing]

# An end fails under the specification's target: setup at least 0, hold at least +0.10 ns.
set targets {max 0.0 min 0.10}
set misses 0
# recovery and removal checks make a group of their own
foreach name [concat [lmap clock [all_clocks] {get_name $clock}] asynchronous] {
    set row [list $name]
    foreach delay {max min} {
        set worst ""
        set total 0.0
        set failing 0
        foreach path [find_timing_paths -path_group $name -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1] {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
            if {$slack < 0} {
                set total [expr {$total + $slack}]
            }
            if {$slack < [dict get $targets $delay]} {
                incr failing
            }
        }
        incr misses $failing
        if {$worst eq ""} {
            lappend row - - 0
        } else {
            lappend row [format %.3f $worst] [format %.3f $total] $failing
        }
    }
    say [format "%-12s %9s %10s %8s %9s %10s %8s" {*}$row]
}

say ""
if {$misses} {
    say "flat timing ($mode, $corner): FAIL, $misses endpoints under the target"
    close $report
    exit 1
}
say "flat timing ($mode, $corner): PASS"
close $report
