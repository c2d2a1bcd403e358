set ::clock_tree_built 1
set top [expr {$::env(DESIGN) eq "oronsay_mrc"}]
if {$top} {
    source flow/top_timing.tcl
    set corner [lindex $corners 0]
} else {
    source flow/common.tcl
}

# The parasitics are read ahead of the constraints, because at_mean_arrival picks the reference
# register of the port delays as the constraints are read, and sign-off picks it on its extraction.
read_db $build/final.odb
# SPEF names another extraction of the same layout, such as sign-off's
read_spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$build/final_$corner.spef"}]
if {$top} {
    read_sdc $::env(SDC)
} else {
    read_constraints $::env(SDC)
}

# worst path to every timed end
# Recovery and removal keep their own names, and output delays count as setup or hold, as the
# sign-off tables list them.
set ends {}
foreach delay {max min} {
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set role [$path check_role]
        set check [expr {$role in {recovery removal} ? $role : ($delay eq "max" ? "setup" : "hold")}]
        set clock [get_property $path endpoint_clock]
        set clock [expr {$clock eq "" ? "unclocked" : [get_name $clock]}]
        set key [list $clock $check [get_full_name [get_property $path endpoint]]]
        set slack [get_property $path slack]
        if {![dict exists $ends $key] || $slack < [dict get $ends $key]} {
            dict set ends $key $slack
        }
    }
}

# The table is written under a temporary name, so that a session that stops early leaves none.
set channel [open $::env(REPORT).part w]
puts $channel [join {clock check endpoint slack} \t]
dict for {key slack} $ends {
    puts $channel [join [list {*}$key [format %.6f $slack]] \t]
}
close $channel
file rename -force $::env(REPORT).part $::env(REPORT)
puts "correlation: [dict size $ends] ends of $::env(DESIGN) at the $corner corner"
