source checks/timing_setup.tcl

set insertion_limit 5.1
set skew_limit 0.6
set limited_clocks {clk_smp clk_half clk_qtr}
set crossing_pairs {{clk_smp clk_half} {clk_half clk_smp} {clk_smp clk_qtr} {clk_qtr clk_smp}}

set report [open $::env(REPORT) w]
proc say {line} {
    puts $line
    puts $::report $line
}

if {!$::clock_tree_built} {
    say "design $::env(DESIGN), corner $corner: no clock tree, $widest_net drives $widest_fanout clock pins"
    close $report
    exit 1
}

# internal insertion of macros
# A partition's timing view carries the insertion from its clock port to its registers as
# min_clock_tree_path and max_clock_tree_path arcs on that port, tabled against the slew at the
# port. The rising tables are kept with their slew index and read at the slew that the pin sees.
proc read_tree_paths {file} {
    set found {}
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {[string first clock_tree_path $text] < 0} {
        return $found
    }
    set scale 1.0
    if {[regexp {time_unit\s*:\s*"?1ps"?} $text]} {
        set scale 0.001
    }
    set templates {}
    foreach {match name index} [regexp -all -inline {lu_table_template\s*\(\s*"?(\w+)"?\s*\)\s*\{[^\}]*index_1\s*\(\s*"([^"]*)"} $text] {
        dict set templates $name [lmap value [split [string map {" " ""} $index] ,] {expr {$value * $scale}}]
    }
    set cell ""
    set pin ""
    set type ""
    set table ""
    foreach line [split $text \n] {
        if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
            set cell $name
        } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
            set pin $name
        } elseif {[regexp {^\s*timing\s*\(} $line]} {
            set type ""
        } elseif {[regexp {timing_type\s*:\s*(min|max)_clock_tree_path} $line -> bound]} {
            set type $bound
        }
        if {[regexp {^\s*(cell_rise|cell_fall)\s*\(\s*"?(\w*)"?\s*\)} $line -> kind template]} {
            set table [expr {$kind eq "cell_rise" ? $template : ""}]
        }
        if {$type ne "" && $table ne "" && [regexp {values\s*\(\s*"([^)]*)"\s*\)} $line -> numbers]} {
            set numbers [lmap value [split [string map {\" "" " " ""} $numbers] ,] {expr {$value * $scale}}]
            set index [expr {[dict exists $templates $table] ? [dict get $templates $table] : {0.0}}]
            dict set found [list $cell $pin $type] [list $index $numbers]
            set table ""
        }
    }
    return $found
}

# linear in the slew between the table's points, held at its ends
proc table_at {table slew} {
    lassign $table index values
    if {[llength $values] == 1 || $slew <= [lindex $index 0]} {
        return [lindex $values 0]
    }
    for {set i 1} {$i < [llength $index]} {incr i} {
        set high [lindex $index $i]
        if {$slew <= $high} {
            set low [lindex $index [expr {$i - 1}]]
            set share [expr {($slew - $low) / ($high - $low)}]
            set before [lindex $values [expr {$i - 1}]]
            return [expr {$before + $share * ([lindex $values $i] - $before)}]
        }
    }
    return [lindex $values end]
}

set tree_paths {}
foreach lib [env_list LIBS] {
    set tree_paths [dict merge $tree_paths [read_tree_paths $lib]]
}

# early insertion at the pin's fastest rising slew, late insertion at its slowest
proc internal_insertion {pin} {
    set cell [get_property [get_property $pin instance] ref_name]
    set port [get_property $pin name]
    set result {0.0 0.0}
    foreach bound {min max} index {0 1} slew {slew_min_rise slew_max_rise} {
        if {[dict exists $::tree_paths [list $cell $port $bound]]} {
            lset result $index [table_at [dict get $::tree_paths [list $cell $port $bound]] [get_property $pin $slew]]
        }
    }
    return $result
}

# clock generator's registers
# The divider registers make clk_half and clk_qtr. They are clocked at the clk_smp pin, ahead of
# the tree on purpose, and their outputs are the sources of the divided clocks, whose latency
# already counts the registers' delay. They are therefore no sinks of clk_smp and are left out of
# its insertion, its skew and the crossing pairs. They are found as the registers in the fan-in
# of each divided clock's source pin.
set generator_registers {}
set register_names [lmap cell [all_registers -cells] {get_full_name $cell}]
foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} {
        continue
    }
    foreach source [get_property $clock sources] {
        if {[get_property $source is_port]} {
            continue
        }
        foreach cell [get_fanin -to $source -flat -only_cells] {
            if {[get_full_name $cell] in $register_names} {
                dict set generator_registers [get_full_name $cell] [get_name $clock]
            }
        }
    }
}

# arrival of every clock at every sink
# Each sink keeps early and late arrival for the insertion, and the range of its mean arrival,
# widened by a macro's internal insertion, for the skew.
proc clock_arrivals {pin} {
    with_output_to_variable text [list report_arrival -digits 4 $pin]
    set found {}
    foreach {match clock early late} [regexp -all -inline {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text] {
        dict set found $clock [list $early $late]
    }
    return $found
}

set arrivals {}
set generator_arrivals {}
set pin_means {}
set clock_pin_of {}
set macro_sinks {}
foreach pin [clock_sinks] {
    set name [get_full_name $pin]
    if {[dict exists $generator_registers [get_full_name [get_property $pin instance]]]} {
        dict for {clock times} [clock_arrivals $pin] {
            lassign $times early late
            dict set generator_arrivals $clock $name [expr {($early + $late) / 2}]
        }
        continue
    }
    lassign [internal_insertion $pin] inner_min inner_max
    set owner [get_full_name [get_property $pin instance]]
    set times_by_clock [clock_arrivals $pin]
    if {[is_block $pin] && [dict size $times_by_clock]} {
        dict lappend macro_sinks [format "%s (%s) at %.3f ns slew: min %.3f max %.3f" $name \
            [get_property [get_property $pin instance] ref_name] [get_property $pin slew_max_rise] $inner_min $inner_max] $name
    }
    dict for {clock times} $times_by_clock {
        lassign $times early late
        set mean [expr {($early + $late) / 2}]
        dict set clock_pin_of $owner $clock $name
        dict set pin_means $clock $name $mean
        dict set arrivals $clock $name [list [expr {$early + $inner_min}] [expr {$late + $inner_max}] \
            [expr {$mean + $inner_min}] [expr {$mean + $inner_max}]]
    }
}

# clock gates
# A register behind a gate is a sink like any other, with the gate's delay in its arrival. The
# gates' own clock pins are listed with the number of sinks that each gate drives through the
# buffers and inverters of its subtree.
proc gate_cells {} {
    set names {}
    foreach lib [env_list LIBS] {
        set channel [open $lib]
        set text [read $channel]
        close $channel
        set cell ""
        foreach line [split $text \n] {
            if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
                set cell $name
            } elseif {$cell ne "" && [regexp {clock_gating_integrated_cell\s*:} $line]} {
                lappend names $cell
            }
        }
    }
    return $names
}

set sink_names {}
# The timer's names carry no escapes and the database's keep the netlist's, so both are
# compared without backslashes.
foreach pin [clock_sinks] {
    dict set sink_names [string map {\\ {}} [get_full_name $pin]] 1
}

proc gated_sinks {inst} {
    set count 0
    set todo [lmap term [$inst getITerms] {expr {[$term isOutputSignal] && [$term getNet] ne "NULL" ? $term : [continue]}}]
    while {[llength $todo]} {
        set todo [lassign $todo term]
        foreach load [[$term getNet] getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set load_inst [$load getInst]
            set load_name [string map {\\ {}} "[$load_inst getName]/[[$load getMTerm] getName]"]
            if {[dict exists $::sink_names $load_name]} {
                incr count
            } elseif {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv)} [[$load_inst getMaster] getName]]} {
                foreach out [$load_inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend todo $out
                    }
                }
            }
        }
    }
    return $count
}

set gate_rows {}
set gate_names [gate_cells]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $gate_names} {
        continue
    }
    set clock_pin [get_pins [$inst getName]/CLK]
    dict for {clock times} [clock_arrivals $clock_pin] {
        lassign $times early late
        lappend gate_rows [format "%-48s %-10s %8.3f %8.3f %6d" [get_full_name $clock_pin] $clock $early $late [gated_sinks $inst]]
    }
}

# report
set misses 0
say "design $::env(DESIGN), corner $corner, func mode"
say "layout $::env(DEF)"
say "parasitics: $parasitics"
say "clock tree: built, widest clock net $widest_net with $widest_fanout sinks"
if {[dict size $generator_registers]} {
    say "clock generator registers left out: [join [lsort [dict keys $generator_registers]] {, }]"
}
if {[dict size $macro_sinks]} {
    say "macro clock pins counted, with the internal insertion of their timing views at the pin's slew:"
    foreach kind [lsort [dict keys $macro_sinks]] {
        say "  $kind"
    }
}
if {[llength $gate_rows]} {
    say "clock gates, whose sinks count through them:"
    say [format "  %-48s %-10s %8s %8s %6s" "gate clock pin" clock early_ns late_ns sinks]
    foreach row [lsort $gate_rows] {
        say "  $row"
    }
} else {
    say "clock gates: none of [join $gate_names {, }] is placed"
}
say ""
say [format "%-10s %6s %10s %10s %8s  %s" clock sinks min_ns max_ns skew_ns result]

set clock_names [lmap clock [all_clocks] {get_name $clock}]
set skews {}
foreach clock {clk_smp clk_half clk_qtr dec_clk hclk} {
    if {$clock ni $clock_names} {
        continue
    }
    if {$clock eq "dec_clk"} {
        # The forwarded clock has no sinks inside. Its insertion is its master's at the pin, and
        # its skew is that of the clk_half sinks with the pin counted among them, since the
        # decoder port is timed against the pin.
        set times [clock_arrivals [get_ports dec_clk]]
        if {[dict exists $times dec_clk] && [dict exists $arrivals clk_half]} {
            lassign [dict get $times dec_clk] early late
            set mean [expr {($early + $late) / 2}]
            set sinks [dict get $arrivals clk_half]
            set skew [expr {max($mean, [tcl::mathfunc::max {*}[lmap {pin times} $sinks {lindex $times 3}]]) \
                - min($mean, [tcl::mathfunc::min {*}[lmap {pin times} $sinks {lindex $times 2}]])}]
            set result pass
            if {$skew > $skew_limit} {
                set result "skew over $skew_limit ns"
                incr misses
            }
            say [format "%-10s %6s %10.3f %10.3f %8.3f  %s" dec_clk port $early $late $skew $result]
        }
        continue
    }
    if {![dict exists $arrivals $clock]} {
        say [format "%-10s %6d" $clock 0]
        if {$clock in $limited_clocks} {
            incr misses
        }
        continue
    }
    set sinks [dict get $arrivals $clock]
    set early [tcl::mathfunc::min {*}[lmap {pin times} $sinks {lindex $times 0}]]
    set late [tcl::mathfunc::max {*}[lmap {pin times} $sinks {lindex $times 1}]]
    set skew [expr {[tcl::mathfunc::max {*}[lmap {pin times} $sinks {lindex $times 3}]] \
        - [tcl::mathfunc::min {*}[lmap {pin times} $sinks {lindex $times 2}]]}]
    set result "for information"
    if {$clock in $limited_clocks} {
        set result pass
        if {$late > $insertion_limit} {
            set result "insertion over $insertion_limit ns"
            incr misses
        }
        if {$skew > $skew_limit} {
            set result "skew over $skew_limit ns"
            incr misses
        }
    }
    dict set skews $clock $skew
    say [format "%-10s %6d %10.3f %10.3f %8.3f  %s" $clock [dict size $sinks] $early $late $skew $result]
}

# skew at the crossing registers
# Every register pair with a setup or hold path from one clock to the other is compared,
# up to 16 launch registers per capture register.
say ""
say [format "%-10s %-10s %6s %8s  %s" launch capture pairs skew_ns "worst pair (launch, capture)"]
foreach pair $crossing_pairs {
    lassign $pair from to
    if {$from ni $clock_names || $to ni $clock_names} {
        continue
    }
    set compared {}
    set worst 0.0
    set worst_pair {}
    foreach delay {max min} {
        foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
                -group_path_count 1000000 -endpoint_path_count 16 -unique_paths_to_endpoint] {
            set start [get_property $path startpoint]
            if {[get_property $start is_port]} {
                continue
            }
            set launch [get_full_name $start]
            set instance [get_full_name [get_property $start instance]]
            if {![dict exists $arrivals $from $launch] && [dict exists $clock_pin_of $instance $from]} {
                set launch [dict get $clock_pin_of $instance $from]
            }
            set capture [get_full_name [get_property $path endpoint_clock_pin]]
            if {[dict exists $compared "$launch $capture"]} {
                continue
            }
            if {![dict exists $arrivals $from $launch] || ![dict exists $arrivals $to $capture]} {
                continue
            }
            lassign [dict get $arrivals $from $launch] - - launch_low launch_high
            lassign [dict get $arrivals $to $capture] - - capture_low capture_high
            set skew [expr {max(abs($capture_high - $launch_low), abs($launch_high - $capture_low))}]
            dict set compared "$launch $capture" $skew
            if {$skew > $worst} {
                set worst $skew
                set worst_pair "$launch, $capture"
            }
        }
    }
    set result pass
    if {$worst > $skew_limit} {
        set result "skew over $skew_limit ns"
        incr misses
    }
    say [format "%-10s %-10s %6d %8.3f  %s" $from $to [dict size $compared] $worst "$worst_pair $result"]
}

# skew as the sign-off command counts it
# The command counts every clock pin of the level at the pin, the divider registers at the
# clk_smp pin among them, so its clock_skew_ns spans from the dividers to the latest sink. The
# same figure is computed here, with the partitions' pins at the pin and without their insertion.
say ""
set pin_skews {}
dict for {clock sinks} $pin_means {
    set means [dict values $sinks]
    if {[dict exists $generator_arrivals $clock]} {
        lappend means {*}[dict values [dict get $generator_arrivals $clock]]
    }
    if {[llength $means]} {
        dict set pin_skews $clock [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]
    }
}
set widest [lindex [lsort -real -stride 2 -index 1 -decreasing $pin_skews] 1]
set signoff_report [env_list SIGNOFF_REPORT]
set signoff_skew ""
if {$signoff_report ne "" && [file exists $signoff_report]} {
    set channel [open $signoff_report]
    regexp {"clock_skew_ns":\s*(?:\{[^\}]*"value":\s*)?([-0-9.eE]+)} [read $channel] -> signoff_skew
    close $channel
}
say [format "skew with the divider registers counted, every clock pin at the pin: %s" \
    [join [lmap {clock skew} $pin_skews {format "%s %.3f ns" $clock $skew}] {, }]]
if {$signoff_skew eq ""} {
    say "sign-off clock_skew_ns: not read (no report at [expr {$signoff_report eq "" ? "an unnamed path" : $signoff_report}])"
} else {
    say [format "sign-off clock_skew_ns: %.3f ns, against %.3f ns here with the dividers and %.3f ns without them" \
        $signoff_skew $widest [tcl::mathfunc::max {*}[lmap clock $limited_clocks {expr {[dict exists $skews $clock] ? [dict get $skews $clock] : 0.0}}]]]
}

say ""
if {$misses} {
    say "clock report: FAIL, $misses misses"
    close $report
    exit 1
}
say "clock report: PASS"
close $report
