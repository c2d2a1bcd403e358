source flow/top_timing.tcl

# what the top's layout leaves of each partition port path, one corner a session
# An input's share is its latest arrival at the partition pin less the mean clock arrival at the
# partition's registers, which is its pin's clock arrival plus the partition's own mean insertion.
# An output's share is the period less the uncertainty less the time that the top's path leaves
# after the pin, counted from the same mean arrival.
set ::clock_tree_built 1
open_stage final
read_spef $build/final_[lindex $corners 0].spef

set insertion {}
set channel [open $::env(MEAN)]
foreach {clock value} [read $channel] {
    dict set insertion $clock $value
}
close $channel

proc latest_arrival {pin} {
    with_output_to_variable text {report_arrival -digits 4 $pin}
    set latest {}
    foreach {match clock rise fall} [regexp -all -inline {\((\S+) [\^v]\) r \S+:(\S+) f \S+:(\S+)} $text] {
        foreach value [list $rise $fall] {
            if {$value ne "---" && ($latest eq "" || $value > [lindex $latest 0])} {
                set latest [list $value $clock]
            }
        }
    }
    return $latest
}

set report [open $::env(REPORT) w]
foreach partition [get_cells -filter "ref_name == mrc_chan"] {
    set name [get_full_name $partition]
    foreach pin [get_pins $name/*] {
        set port [get_property $pin name]
        set direction [get_property $pin direction]
        if {[regexp {^(clk_|scan_)} $port]} {
            continue
        }
        set clock [expr {[string match cw_* $port] ? "clk_half" : "clk_smp"}]
        set pin_clock [arrival_at [get_pins $name/$clock] $clock]
        set mean [expr {([lindex $pin_clock 0] + [lindex $pin_clock 1]) / 2.0 + [dict get $insertion $clock]}]
        set latest [latest_arrival $pin]
        if {![llength $latest]} {
            error "no arrival at $name/$port"
        }
        if {$direction eq "input"} {
            set share [expr {[lindex $latest 0] - $mean}]
        } else {
            set slack [get_property $pin slack_max]
            set period [get_property [get_clocks $clock] period]
            set uncertainty [expr {0.03 * $period}]
            set share [expr {$period - $uncertainty - ([lindex $latest 0] + $slack - $mean)}]
        }
        puts $report [format "%s\t%s\t%s\t%s\t%.4f" $name $port $direction [lindex $latest 1] $share]
    }
}
close $report
