# A clean timer session on the handed-off files alone: the routed netlist with its Liberty, the
# extraction of one corner and the standalone constraints of one mode, without the sign-off
# command's SDC procedures.
set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set tolerance $::env(TOLERANCE)

foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $level
read_spef $::env(SPEF)
read_sdc $::env(SDC)

# parasitics
# A driver without parasitics passes only where it drives nothing (the read data of an SRAM
# port that only writes, for example, or an input port that no cell reads).
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
set floating 0
foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)\s*$} $line -> name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
    } else {
        set net [get_nets -quiet $name]
    }
    set loads 0
    if {$net ne ""} {
        set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
    if {$loads == 0} {
        incr floating
    } else {
        puts "unannotated driver: $name on [get_full_name $net] with $loads loads"
        incr unannotated
    }
}

proc worst {delay} {
    with_output_to_variable text [list report_worst_slack -$delay -digits 6]
    if {![regexp {worst slack \S+ (-?[0-9.]+)} $text -> slack]} {
        error "no worst slack: $text"
    }
    return $slack
}
set setup [worst max]
set hold [worst min]

# The reference is the timer on the project's own constraints at this corner, in a session on
# the routed layout. The sign-off run's figures are given beside it, since the constraints may
# have changed after that run.
set reference {}
set channel [open $::env(REFERENCE)]
foreach {check value} [read $channel] {
    dict set reference $check $value
}
close $channel
set figures ""
if {[file exists $::env(SIGNOFF_REPORT)]} {
    set channel [open $::env(SIGNOFF_REPORT)]
    set figures [read $channel]
    close $channel
}
set misses $unannotated
set line [format "%-12s %-6s %-16s" $level $mode $corner]
foreach check {setup hold} slack [list $setup $hold] {
    if {![dict exists $reference $check]} {
        error "no $check slack in $::env(REFERENCE)"
    }
    set difference [expr {$slack - [dict get $reference $check]}]
    append line [format " %s %.4f (project %.4f, %+.4f" $check $slack [dict get $reference $check] $difference]
    set key ${check}_slack_${mode}_${corner}_ns
    if {[regexp "\"$key\":\\s*(?:\\{\[^\\}\]*\"value\":\\s*)?(-?\[0-9.eE+-\]+)" $figures -> signed]} {
        append line [format ", sign-off %.4f)" $signed]
    } else {
        append line ", no sign-off figure)"
    }
    if {abs($difference) > $tolerance} {
        incr misses
    }
}

# each port's worst slack against the reference's
source checks/port_slacks.tcl
set ports [port_slacks]
set compared 0
set largest 0.0
set largest_key none
dict for {key value} $reference {
    if {$key in {setup hold}} {
        continue
    }
    incr compared
    if {![dict exists $ports $key]} {
        puts "port slack $key: none here, reference $value"
        incr misses
        continue
    }
    set difference [expr {[dict get $ports $key] - $value}]
    if {$largest_key eq "none" || abs($difference) > abs($largest)} {
        set largest $difference
        set largest_key $key
    }
    if {abs($difference) > $tolerance} {
        puts [format "port slack %s: %.4f against reference %.4f (%+.4f)" $key [dict get $ports $key] $value $difference]
        incr misses
    }
}
if {!$compared} {
    error "no port slacks in $::env(REFERENCE)"
}
append line [format " ports %d, largest %+.4f at %s" $compared $largest $largest_key]
append line [format " unannotated %d, floating drivers %d" $unannotated $floating]
puts "readback: $line [expr {$misses ? "FAIL" : "pass"}]"
if {$misses} {
    exit 1
}
