source flow/top_timing.tcl
set ::clock_tree_built 1
set corner [lindex $corners 0]
read_db $build/final.odb
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $build/final_$corner.spef

# pins that the list names, in the order of the list
set pins {}
set list_file [open $::env(ECO)]
foreach line [split [read $list_file] \n] {
    set words [regexp -all -inline {\S+} [regsub {#.*} $line ""]]
    switch -- [lindex $words 0] {
        insert {
            lappend pins [lindex $words 3]
        }
        connect - disconnect {
            lappend pins [lindex $words 1]
        }
    }
}
close $list_file

set report [open $::env(REPORT) w]
foreach name $pins {
    set pin [get_pins $name]
    set line [format "%-5s %-56s" $corner $name]
    foreach {kind delay} {setup max hold min} {
        set path [find_timing_paths -to $pin -path_delay $delay]
        if {[llength $path]} {
            append line [format "  %s %7.3f ns" $kind [get_property [lindex $path 0] slack]]
        } else {
            append line [format "  %s %7s ns" $kind -]
        }
    }
    puts $report $line
}
close $report
