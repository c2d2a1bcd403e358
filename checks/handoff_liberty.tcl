# A timing view as the chip's timer reads it. At the top, the dec_clk arc is checked against the
# arrivals that the view's writer recorded on the routed layout, and the decoder outputs must keep
# their offset from dec_clk.
set level $::env(LEVEL)
set tolerance $::env(TOLERANCE)
read_liberty $::env(LIB)
set cell [get_lib_cells -quiet */$level]
if {$cell eq ""} {
    error "$::env(LIB) holds no cell $level"
}
puts "liberty: $::env(LIB), cell $level with [llength [get_lib_pins -of_objects $cell]] pins"

set record [expr {[info exists ::env(RECORD)] ? $::env(RECORD) : ""}]
if {$record eq ""} {
    exit 0
}
set expected {}
set channel [open $record]
foreach line [split [read $channel] \n] {
    if {[llength $line] == 3} {
        dict set expected [lindex $line 0] [lindex $line 1] [lindex $line 2]
    }
}
close $channel

# the view alone in a wrapper, with dec_clk generated at its pin from the chip's clock
set ports [lsort [dict keys $expected]]
set pin_names [lmap pin [get_lib_pins -of_objects $cell] {get_name $pin}]
set buses {}
foreach port $ports {
    regsub {\[0\]$} $port {} bus
    dict set buses $bus [llength [lsearch -all -regexp $pin_names "^$bus\\\[\\d+\\\]$"]]
}
set wrapper [file rootname $::env(REPORT)].wrapper.v
set channel [open $wrapper w]
puts $channel "module handoff_wrapper (clock, [join [dict keys $buses] {, }]);"
puts $channel "  input clock;"
dict for {bus width} $buses {
    puts $channel [expr {$width > 0 ? "  output \[[expr {$width - 1}]:0\] $bus;" : "  output $bus;"}]
}
set connections [list ".clk_smp(clock)"]
foreach bus [dict keys $buses] {
    lappend connections ".$bus\($bus)"
}
puts $channel "  $level u_block ([join $connections {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $wrapper
link_design handoff_wrapper

create_clock -name clk_smp -period 7.5 [get_ports clock]
create_generated_clock -name dec_clk -source [get_ports clock] -divide_by 2 [get_pins u_block/dec_clk]
set_propagated_clock [all_clocks]
set_input_transition 0.1 [get_ports clock]
set_load 0.01 [all_outputs]

proc arrivals {pin clock} {
    with_output_to_variable text [list report_arrival -digits 5 [get_pins $pin]]
    set found {}
    foreach {match name edge rise_early rise_late fall_early fall_late} \
            [regexp -all -inline {\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)} $text] {
        if {$name ne $clock} {
            continue
        }
        foreach key {rise_early rise_late fall_early fall_late} {
            set value [set $key]
            if {[string is double -strict $value]} {
                dict set found $key $value
            }
        }
    }
    return $found
}

set misses 0
set model_clock [arrivals u_block/dec_clk dec_clk]
dict set model_clock fall_early [expr {[dict get $model_clock fall_early] - 7.5}]
dict set model_clock fall_late [expr {[dict get $model_clock fall_late] - 7.5}]
foreach key {rise_early rise_late fall_early fall_late} {
    if {![dict exists $model_clock $key]} {
        puts "dec_clk: no $key arrival through the view"
        incr misses
        continue
    }
    set model [dict get $model_clock $key]
    set layout [dict get $expected dec_clk $key]
    set result [expr {abs($model - $layout) <= $tolerance ? "pass" : "FAIL"}]
    puts [format "dec_clk %-10s view %.4f layout %.4f ns  %s" $key $model $layout $result]
    if {$result ne "pass"} {
        incr misses
    }
}
foreach port $ports {
    if {$port eq "dec_clk"} {
        continue
    }
    set model [arrivals u_block/$port clk_smp]
    foreach key {rise_early rise_late fall_early fall_late} {
        set bound [lindex [split $key _] 1]
        set clock_key rise_$bound
        if {![dict exists $model $key]} {
            puts "$port: no $key arrival through the view"
            incr misses
            continue
        }
        set view_offset [expr {[dict get $model $key] - [dict get $model_clock $clock_key]}]
        set layout_offset [expr {[dict get $expected $port $key] - [dict get $expected dec_clk $clock_key]}]
        set result [expr {abs($view_offset - $layout_offset) <= $tolerance ? "pass" : "FAIL"}]
        puts [format "%-10s %-10s after dec_clk: view %.4f layout %.4f ns  %s" $port $key $view_offset $layout_offset $result]
        if {$result ne "pass"} {
            incr misses
        }
    }
}
if {$misses} {
    puts "liberty: $level FAIL, $misses misses"
    exit 1
}
puts "liberty: $level dec_clk arc pass"
