# hold ends of the top that flat timing reads under the margin, one mode at the fast corner
# The top's own repairs read the partitions through their timing views, where a port's budget
# counts from the mean clock arrival of the top's registers alone. Flat timing counts it from the
# mean over every register of the clock, the partitions' among them, and on run R16 it read
# +0.098 ns at the fast corner in shift from scan_en into u_ahb/st_hold[2], where the top's own
# session read more than +0.115 ns. This session reads the block flat, as the flat timing check
# does, and lists each end of the top's own cells under the margin for the next session, which
# puts a delay cell in front of it. Ends inside a partition are listed and left, because the
# partition's layout is fixed here.
source checks/flat_session.tcl

set margin 0.1
set partitions $::env(PARTITIONS)
set own {}
set inside {}
foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    set slack [get_property $path slack]
    if {[lindex [split $name /] 0] in $partitions} {
        lappend inside [list $name $slack]
    } elseif {[get_property $pin direction] eq "input"} {
        lappend own [list $name $slack]
    } else {
        puts "flat hold: end $name at $slack ns is a port of the top, and this stage mends only the pins of cells"
        exit 1
    }
}

set record [open $::env(REPORT) w]
puts $record "flat hold, mode $mode, corner $corner, margin $margin ns: [llength $own] ends of the top, [llength $inside] inside the partitions"
foreach entry $own {
    puts $record [format "  %-60s %7.3f" {*}$entry]
}
foreach entry $inside {
    puts $record [format "  %-60s %7.3f  inside a partition, left" {*}$entry]
}
close $record

set ends [open $::env(ENDS) w]
foreach entry $own {
    puts $ends [join $entry " "]
}
close $ends
