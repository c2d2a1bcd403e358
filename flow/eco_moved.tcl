source flow/top_timing.tcl
set ::clock_tree_built 1
set corner [lindex $corners 0]
read_db $build/final.odb
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $build/final_$corner.spef

proc plain {name} {
    string map {\\ ""} $name
}

# worst setup and hold slack of every timed end, one line each
set slacks {}
set report [open $::env(REPORT) w]
foreach {kind delay} {setup max hold min} {
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set end [plain [get_full_name [get_property $path endpoint]]]
        set slack [get_property $path slack]
        dict set slacks $kind $end $slack
        puts $report [format "%s %s %.4f" $kind $end $slack]
    }
}
close $report

# clock arrival at every register that a joined leaf drives, in the base and after the change
if {[info exists ::env(LEAVES)]} {
    set leaf_report [open $::env(LEAF_REPORT) w]
    foreach leaf $::env(LEAVES) {
        foreach pin [get_pins -quiet -of_objects [get_nets $leaf] -filter "direction == input"] {
            set arrival [get_property $pin arrival_max_rise]
            if {$arrival eq ""} {
                continue
            }
            puts $leaf_report [format "%s %s %.4f" $leaf [plain [get_full_name $pin]] $arrival]
        }
    }
    close $leaf_report
}

if {![info exists ::env(BASE_REPORT)]} {
    exit
}

# ends that the change moves
# A moved end is explained by what its worst path meets of the change: a rewired net on the data
# path, a joined leaf at its launch or capture clock pin, or a pin of the list at its end.
set touched {}
set nets_file [open $build/eco.nets]
foreach name [split [read $nets_file] \n] {
    if {$name ne ""} {
        dict set touched [plain $name] 1
    }
}
close $nets_file

set base {}
set base_file [open $::env(BASE_REPORT)]
foreach line [split [read $base_file] \n] {
    if {[llength $line] == 3} {
        dict set base [lindex $line 0] [lindex $line 1] [lindex $line 2]
    }
}
close $base_file

proc net_of {pin} {
    set net [get_nets -quiet -of_objects $pin]
    expr {$net eq "" ? "" : [plain [get_full_name $net]]}
}

# clock pin of the register or macro that a pin belongs to, none for a port
proc clock_pin_of {pin} {
    if {[get_property $pin is_port]} {
        return ""
    }
    get_pins -quiet -of_objects [get_property $pin instance] -filter "is_clock"
}

proc causes {path} {
    set found {}
    set points [get_property $path points]
    set clock_pin [clock_pin_of [get_property [lindex $points 0] pin]]
    if {$clock_pin ne "" && [dict exists $::touched [net_of $clock_pin]]} {
        lappend found "launch leaf [net_of $clock_pin] joined"
    }
    foreach point $points {
        set net [net_of [get_property $point pin]]
        if {$net ne "" && [dict exists $::touched $net] && "data net $net rewired" ni $found} {
            lappend found "data net $net rewired"
        }
    }
    set capture [clock_pin_of [get_property $path endpoint]]
    if {$capture ne "" && [dict exists $::touched [net_of $capture]]} {
        lappend found "capture leaf [net_of $capture] joined"
    }
    if {![llength $found]} {
        lappend found "no net of the change on its worst path"
    }
    join $found {; }
}

set limit $::env(LIMIT)
set moved [open $::env(MOVED) w]
foreach {kind delay} {setup max hold min} {
    foreach end [lsort [dict keys [dict get $slacks $kind]]] {
        set slack [dict get $slacks $kind $end]
        if {[dict exists $base $kind $end]} {
            set before [dict get $base $kind $end]
            if {abs($slack - $before) <= $limit} {
                continue
            }
            set before [format %.3f $before]
        } else {
            set before new
        }
        set object [get_pins -quiet $end]
        if {$object eq ""} {
            set object [get_ports $end]
        }
        set path [lindex [find_timing_paths -to $object -path_delay $delay] 0]
        puts $moved [format "%-5s %-60s %8s %8.3f  %s" $kind $end $before $slack [causes $path]]
    }
}
close $moved
