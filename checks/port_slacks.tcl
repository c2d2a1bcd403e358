# worst setup and hold slack from each input port and to each output port
# A budget moved at one port moves these, though the worst slack of the level may stay.
proc port_slacks {} {
    set slacks {}
    foreach side {from to} ports [list [all_inputs] [all_outputs]] {
        foreach port $ports {
            foreach delay {max min} check {setup hold} {
                # one path a group, so the least of them
                set worst ""
                foreach path [find_timing_paths -$side $port -path_delay $delay] {
                    set slack [get_property $path slack]
                    if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
                        set worst $slack
                    }
                }
                if {$worst ne ""} {
                    dict set slacks ${check}_$side:[get_full_name $port] $worst
                }
            }
        }
    }
    return $slacks
}
