# The standalone constraints are written by the timer that the sign-off command times with, from
# the routed layout, its extraction and the project's constraints, with the clock tree built. The
# port budgets then stand against the same reference registers as at sign-off. A session without
# OUT only times the project's constraints at its corner.
foreach lef $::env(LEFS) {
    read_lef $lef
}
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_def $::env(DEF)

# The extraction names hierarchy with its own divider, and the layout's flat names hold '/'.
proc read_parasitics {spef} {
    set channel [open $spef]
    set divider /
    while {[gets $channel line] >= 0} {
        if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
            break
        }
    }
    close $channel
    sta::set_path_divider $divider
    read_spef $spef
    sta::set_path_divider /
}
read_parasitics $::env(SPEF)

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_parasitics $::env(SPEF)

# The worst slacks of the project's own constraints are the reference of the read-back.
proc worst {delay} {
    with_output_to_variable text [list report_worst_slack -$delay -digits 6]
    if {![regexp {worst slack \S+ (-?[0-9.]+)} $text -> slack]} {
        error "no worst slack: $text"
    }
    return $slack
}
source checks/port_slacks.tcl
set ports [port_slacks]
set channel [open $::env(REFERENCE_OUT) w]
puts $channel "setup [worst max]"
puts $channel "hold [worst min]"
dict for {key slack} $ports {
    puts $channel [format "%s %.6f" $key $slack]
}
close $channel
puts "reference: $::env(REFERENCE_OUT), setup [worst max] ns, hold [worst min] ns, [dict size $ports] port slacks"

if {$::env(OUT) eq ""} {
    exit 0
}
set written $::env(OUT).written
write_sdc -digits 6 -no_timestamp $written
set channel [open $written]
set text [read $channel]
close $channel
file delete $written

foreach word {source at_mean_arrival mean_clock_arrival} {
    if {[regexp "(^|\n)\\s*$word\\s" $text]} {
        error "the written constraints still use $word"
    }
}
set channel [open $::env(OUT) w]
puts $channel "# written by the timer from $::env(SDC) on the routed $::env(LEVEL) with the clock tree built; do not edit"
puts -nonewline $channel $text
close $channel
puts "standalone constraints: $::env(OUT)"
