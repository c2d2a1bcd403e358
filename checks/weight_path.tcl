source checks/flat_session.tcl

# The weights leave clk_qtr registers in the strip and load on one clk_smp edge in each
# partition, their load enable through the weighting's clock gate. Each partition's worst path
# through its weight pins and through its load enable is reported whole, from the launching
# register to the capturing one.
set report [open $::env(REPORT) w]
proc say {line} {
    puts $line
    puts $::report $line
}

say "weight path of $::env(DESIGN), mode $mode, corner $corner"
say ""
say [format "%-8s %-10s %9s %9s  %s" partition pins slack arrival endpoint]
set misses 0
set worst ""
foreach partition $::env(PARTITIONS) {
    foreach {label pins} [list weights "$partition/wt_weight*" load "$partition/wt_load"] {
        set paths [find_timing_paths -through [get_pins $pins] -path_delay max -group_path_count 1 -endpoint_path_count 1]
        if {![llength $paths]} {
            say "weight path: no path through $pins"
            incr misses
            continue
        }
        set path [lindex $paths 0]
        set slack [get_property $path slack]
        say [format "%-8s %-10s %9.3f %9.3f  %s" $partition $label $slack [get_property $path arrival] \
            [get_full_name [get_property $path endpoint]]]
        if {$slack < 0} {
            incr misses
        }
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack $pins]
        }
    }
}

# the worst of them in full
if {$worst ne ""} {
    say ""
    close $report
    set report [open $::env(REPORT) a]
    with_output_to_variable text {
        report_checks -through [get_pins [lindex $worst 1]] -path_delay max -format full_clock_expanded \
            -fields {slew cap fanout input_pins} -digits 3
    }
    say $text
}

if {$misses} {
    say "weight path ($mode, $corner): FAIL, $misses paths missing or with negative slack"
    close $report
    exit 1
}
say "weight path ($mode, $corner): PASS"
close $report
