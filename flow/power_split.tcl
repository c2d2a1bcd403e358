# Register power split into clock pin and data
# Reads a level's routed database and sign-off's typical extraction, port drivers and loads and
# workload activity, and reports each register's power twice: with the workload's activity, and
# with every pin but the clock held still. The second is the internal power that the clock edges
# alone cost. Clock nets get their load in pin and wire parts, so that the tree's switching can
# be split too. It runs in the timer that sign-off's power runs in.
set libs $::env(POWER_LIBS)
set odb $::env(POWER_ODB)
set spef $::env(POWER_SPEF)
set ports $::env(POWER_PORTS)
set activity $::env(POWER_ACTIVITY)
set out $::env(POWER_OUT)

foreach lib $libs {
    read_liberty $lib
}
read_db $odb
# the extraction divides its names with a bar, while the database's flat names hold slashes
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $ports
namespace eval ::so {}
source $activity

set scene [sta::cmd_scene]
set registers [all_registers -cells]
if {![llength $registers]} {
    error "no registers in $odb"
}
set busy {}
foreach inst $registers {
    dict set busy [get_full_name $inst] [sta::instance_power $inst $scene]
}

# every pin but the clock still
# The duty stays the workload's, since the clock pin's tables depend on the scan enable's state.
set clock_pins {}
foreach inst $registers {
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin direction] ni {input output}} continue
        if {[get_property $pin is_clock]} {
            dict set clock_pins [get_full_name $inst] [get_full_name $pin]
            continue
        }
        set key [string map {\\ {} / .} [get_full_name $pin]]
        if {![info exists ::so::activity($key)]} {
            error "no workload activity for $key"
        }
        sta::set_power_pin_activity $pin 0 [lindex $::so::activity($key) 1]
    }
}
set file [open $out/registers.tsv w]
puts $file "instance\tcell\tclock_pin\tinternal_w\tswitching_w\tleakage_w\ttotal_w\tclock_internal_w"
foreach inst $registers {
    set name [get_full_name $inst]
    if {![dict exists $clock_pins $name]} {
        error "register $name has no clock pin"
    }
    set still [sta::instance_power $inst $scene]
    puts $file [join [list [string map {\\ {}} $name] [get_property $inst ref_name] \
        [string map {\\ {}} [dict get $clock_pins $name]] {*}[dict get $busy $name] [lindex $still 0]] \t]
}
close $file

# clock nets: pin and wire load
set file [open $out/clock_nets.tsv w]
puts $file "net\tpin_pf\twire_pf\tsinks"
set count 0
# Flat names hold slashes, so the timer looks them up with the bar as divider.
sta::set_path_divider |
foreach db_net [[ord::get_db_block] getNets] {
    if {[$db_net getSigType] ne "CLOCK"} continue
    set net [sta::find_net [$db_net getName]]
    if {$net eq "NULL"} {
        error "clock net [$db_net getName] is not in the timer"
    }
    puts $file [join [list [string map {\\ {}} [$db_net getName]] [expr {[$net pin_capacitance $scene max] * 1e12}] \
        [expr {[$net wire_capacitance $scene max] * 1e12}] [llength [$db_net getITerms]]] \t]
    incr count
}
close $file
sta::set_path_divider /
puts "power split: [llength $registers] registers, $count clock nets"
