source checks/timing_setup.tcl

set sample_clocks {clk_smp clk_half clk_qtr}
set clock_names [lmap clock [all_clocks] {get_name $clock}]

set pairs {}
foreach from $sample_clocks {
    foreach to $sample_clocks {
        if {$from ne $to} {
            lappend pairs [list $from $to]
        }
    }
}
foreach clock $sample_clocks {
    lappend pairs [list hclk $clock] [list $clock hclk]
}

# Register pairs are counted over up to this many paths per endpoint. An endpoint that
# reaches the limit makes its pair count a lower bound, which the table marks.
set paths_per_endpoint 256

# worst slack, endpoints and register pairs of one clock pair and check
proc crossing {from to delay} {
    set worst ""
    set endpoints {}
    set from_ports 0
    set register_pairs {}
    set capped 0
    foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
            -group_path_count 1000000 -endpoint_path_count $::paths_per_endpoint -unique_paths_to_endpoint] {
        set end [get_full_name [get_property $path endpoint]]
        set start [get_property $path startpoint]
        if {![dict exists $endpoints $end]} {
            dict set endpoints $end 0
            if {[get_property $start is_port]} {
                incr from_ports
            }
        }
        dict incr endpoints $end
        if {[dict get $endpoints $end] >= $::paths_per_endpoint} {
            set capped 1
        }
        if {![get_property $start is_port]} {
            dict set register_pairs "[get_full_name [get_property $start instance]] $end" 1
        }
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    list [dict size $endpoints] $from_ports [dict size $register_pairs] $capped $worst
}

proc slack_text {slack} {
    if {$slack eq ""} {
        return -
    }
    format "%.3f" $slack
}

set rows {}
set misses 0
foreach pair $pairs {
    lassign $pair from to
    if {$from ni $clock_names || $to ni $clock_names} {
        continue
    }
    lassign [crossing $from $to max] setup_endpoints setup_ports setup_pairs setup_capped setup_slack
    lassign [crossing $from $to min] hold_endpoints hold_ports hold_pairs hold_capped hold_slack
    foreach slack [list $setup_slack $hold_slack] {
        if {$slack ne "" && $slack < 0} {
            incr misses
        }
    }
    set register_pairs [expr {max($setup_pairs, $hold_pairs)}]
    if {$setup_capped || $hold_capped} {
        set register_pairs "at least $register_pairs"
    }
    lappend rows [list $from $to $setup_endpoints $setup_ports $register_pairs [slack_text $setup_slack] \
        $hold_endpoints $hold_ports [slack_text $hold_slack]]
}

# exceptions as the timer holds them
# The timer writes its own constraints back, so the exceptions below are those it applies after
# every pattern and loop of the project's files has been resolved.
set held_sdc [file rootname $::env(REPORT)].constraints.sdc
write_sdc -digits 6 $held_sdc
set channel [open $held_sdc]
set held_text [string map [list "\\\n" " "] [read $channel]]
close $channel

set register_cells {}
foreach cell [all_registers -cells] {
    dict set register_cells [get_full_name $cell] 1
}

# the clocks that launch or capture at the objects of one side of an exception
proc side_clocks {objects} {
    set found {}
    foreach {kind names} $objects {
        foreach name $names {
            switch -- $kind {
                clocks {
                    dict set found $name 1
                }
                ports {
                    dict set found port 1
                }
                pins - cells {
                    set instance [expr {$kind eq "pins" ? [get_full_name [get_property [get_pins $name] instance]] : $name}]
                    if {![dict exists $::register_cells $instance]} {
                        dict set found other 1
                        continue
                    }
                    foreach pin [get_pins -of_objects [get_cells $instance] -filter "direction == input"] {
                        foreach clock [get_property $pin clocks] {
                            dict set found [get_name $clock] 1
                        }
                    }
                }
            }
        }
    }
    dict keys $found
}

proc option_objects {line option} {
    set objects {}
    set object {\[get_\w+ \{[^\}]*\}\]}
    set pattern "-(?:rise_|fall_)?${option}\\s+(\\\[list (?:${object}\\s*)+\\\]|${object})"
    foreach {match group} [regexp -all -inline -- $pattern $line] {
        foreach {inner kind names} [regexp -all -inline {get_(\w+) \{([^\}]*)\}} $group] {
            lappend objects $kind $names
        }
    }
    return $objects
}

proc among_samples {clocks} {
    set hits {}
    foreach clock $clocks {
        if {$clock in $::sample_clocks} {
            lappend hits $clock
        }
    }
    return $hits
}

set false_paths {}
set other_exceptions {}
set multicycles {}
foreach line [split $held_text \n] {
    if {![regexp {^(\S+)} $line -> command] || $command ni {set_false_path set_multicycle_path set_clock_groups set_max_delay set_min_delay}} {
        continue
    }
    set line [regsub -all {\s+} $line " "]
    if {$command eq "set_clock_groups"} {
        set groups {}
        foreach {match names} [regexp -all -inline {\-group \[get_clocks \{([^\}]*)\}\]} $line] {
            lappend groups [among_samples $names]
        }
        set touched [lsearch -all -not -exact $groups {}]
        if {[llength $touched] > 1 || ([llength $groups] == 1 && [llength [lindex $groups 0]] < [llength $sample_clocks])} {
            lappend false_paths $line
        } elseif {[llength $touched]} {
            lappend other_exceptions $line
        }
        continue
    }
    set from [side_clocks [option_objects $line from]]
    set to [side_clocks [option_objects $line to]]
    if {![llength [option_objects $line from]]} {
        set from $clock_names
    }
    if {![llength [option_objects $line to]]} {
        set to $clock_names
    }
    set register_path [expr {[llength [among_samples $from]] && [llength [among_samples $to]]}]
    if {$register_path && $command eq "set_false_path"} {
        lappend false_paths $line
    } elseif {$register_path && $command eq "set_multicycle_path"} {
        lappend multicycles $line
    } elseif {[llength [among_samples $from]] || [llength [among_samples $to]] || "port" in $from} {
        lappend other_exceptions $line
    }
}
incr misses [llength $false_paths]

# enable and assertion of each multicycle
# The timer keeps no comments, so the enable and its assertion are taken from the comment above
# the matching line of the project's constraints, and the assertion must exist in the RTL or
# the testbench.
proc sdc_sources {file} {
    set files [list $file]
    set channel [open $file]
    set text [read $channel]
    close $channel
    foreach {match sourced} [regexp -all -line -inline {^\s*source\s+(constraints/\S+)} $text] {
        lappend files {*}[sdc_sources $sourced]
    }
    return $files
}

proc commented_multicycles {} {
    set found {}
    foreach file [sdc_sources $::env(SDC)] {
        set channel [open $file]
        set comment {}
        foreach line [split [read $channel] \n] {
            if {[regexp {^\s*#\s?(.*)$} $line -> text]} {
                lappend comment $text
            } elseif {[regexp {^\s*set_multicycle_path\s} $line]} {
                lappend found [list $file $line [join $comment " "]]
                set comment {}
            } else {
                set comment {}
            }
        }
        close $channel
    }
    return $found
}

proc assertion_found {name} {
    foreach file [concat [glob -nocomplain rtl/*.sv] [glob -nocomplain tb/*.sv tb/*/*.sv]] {
        set channel [open $file]
        set text [read $channel]
        close $channel
        if {[regexp "(^|\\W)$name\\s*:" $text]} {
            return $file
        }
    }
    return ""
}

set multicycle_rows {}
set sources [commented_multicycles]
foreach line $multicycles {
    set names [concat {*}[lmap {kind group} [concat [option_objects $line from] [option_objects $line to]] {set group}]]
    set matched {}
    foreach source $sources {
        lassign $source file text comment
        set patterns [lmap {match group} [regexp -all -inline {get_\w+\s+\{?([^\]\}]*)\}?\]} $text] {set group}]
        set covered 1
        foreach pattern [concat {*}$patterns] {
            if {![llength [lsearch -all -glob $names $pattern]]} {
                set covered 0
            }
        }
        if {$covered} {
            set matched $source
            break
        }
    }
    set enable "none named"
    set proof "none"
    if {[llength $matched]} {
        set comment [lindex $matched 2]
        regexp {enable\s+(\S+)} $comment -> enable
        foreach {match name} [regexp -all -inline {assertion\s+(\w+)} $comment] {
            set file [assertion_found $name]
            if {$file ne ""} {
                set proof "$name ($file)"
            }
        }
    }
    if {$proof eq "none"} {
        incr misses
    }
    lappend multicycle_rows [list $line [string trim $enable ".,"] $proof]
}

# table
proc list_table {report header rows} {
    puts $report ".. list-table::"
    puts $report "   :header-rows: 1"
    puts $report ""
    foreach row [concat [list $header] $rows] {
        set first 1
        foreach cell $row {
            puts $report [expr {$first ? "   * - $cell" : "     - $cell"}]
            set first 0
        }
    }
    puts $report ""
}

set title "[string totitle $corner] corner"
set report [open $::env(REPORT) w]
if {[info exists ::env(TITLE)]} {
    puts $report $::env(TITLE)
    puts $report [string repeat = [string length $::env(TITLE)]]
    puts $report ""
}
puts $report $title
puts $report [string repeat - [string length $title]]
puts $report ""
puts $report "Layout ``$::env(DEF)``, mode func, clocks [expr {$::clock_tree_built ? "propagated through the tree" : "ideal (no clock tree)"}], parasitics $parasitics, constraints ``$::env(SDC)`` with their derates."
puts $report "Endpoints count the timed endpoints of each check, of which those reached from input ports are given apart."
puts $report "Register pairs count the distinct launch registers and capture pins of the setup or the hold paths, whichever is more."
puts $report ""
list_table $report {Launch Capture "Setup endpoints" "from ports" "Register pairs" "Worst setup (ns)" "Hold endpoints" "from ports" "Worst hold (ns)"} $rows

set held "The constraints as the timer holds them were written to ``[file tail $held_sdc]``."
if {![llength $false_paths]} {
    puts $report "$held No false path and no clock group among [join $sample_clocks {, }] is held."
} else {
    puts $report "$held The following false paths or clock groups cover paths among [join $sample_clocks {, }], against the specification:"
    puts $report ""
    foreach line $false_paths {
        puts $report "- ``$line``"
    }
}
puts $report ""
if {![llength $multicycle_rows]} {
    puts $report "No multicycle path among [join $sample_clocks {, }] is held."
} else {
    puts $report "Multicycle paths among [join $sample_clocks {, }]:"
    puts $report ""
    list_table $report {"Exception" "RTL enable" "Assertion"} [lmap row $multicycle_rows {
        lassign $row line enable proof
        list "``$line``" $enable $proof
    }]
}
puts $report ""
if {[llength $other_exceptions]} {
    puts $report "Other exceptions that reach a sample clock, each from a port or between a sample clock and hclk:"
    puts $report ""
    foreach line $other_exceptions {
        puts $report "- ``$line``"
    }
    puts $report ""
}
close $report

puts [format "%-8s %-8s %8s %6s %12s %9s %8s %6s %9s" launch capture setup ports pairs wns hold ports whs]
foreach row $rows {
    puts [format "%-8s %-8s %8d %6d %12s %9s %8d %6d %9s" {*}$row]
}
puts "false paths and clock groups among the sample clocks: [llength $false_paths]"
puts "multicycle paths among the sample clocks: [llength $multicycle_rows]"
foreach row $multicycle_rows {
    puts "  [join $row { | }]"
}
if {$misses} {
    puts "crossing report ($corner): FAIL, $misses misses"
    exit 1
}
puts "crossing report ($corner): PASS"
