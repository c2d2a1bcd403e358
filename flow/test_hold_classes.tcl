source flow/top_timing.tcl

# Classes the hold misses of shift and capture at one corner by the clocks and trees that each
# end lies between. On the routed checkpoint before the shift repair it lists every end
# under the repair's margin; on the final checkpoint it follows each cell that the shift repair
# added to the ends that it serves.
set stage $::env(STAGE)
set corner [lindex $corners 0]
set ::clock_tree_built 1
read_db $build/$stage.odb
read_sdc $::env(SDC)
source flow/rc.tcl
read_spef $build/${stage}_$corner.spef
set block [ord::get_db_block]
set hold_margin 0.05

# tree of a register: the bypass branch, the pin itself, hclk or a partition
proc tree_of {inst} {
    if {[[$inst getMaster] isBlock]} {
        return partition
    }
    set clock_iterm ""
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK GATE GATE_N}} {
            set clock_iterm $iterm
            break
        }
    }
    if {$clock_iterm eq "" || [$clock_iterm getNet] eq "NULL"} {
        return port
    }
    set net [$clock_iterm getNet]
    for {set depth 0} {$depth < 40} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [expr {[$bterm getName] eq "hclk" ? "hclk tree" : "[$bterm getName] pin"}]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return undriven
        }
        if {[regexp {^u_clkgen\.u_mux_(\w+)\.u_cell$} [$driver getName] -> branch]} {
            return "clk_$branch branch"
        }
        set next ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] in {A CLK}} {
                set next [$iterm getNet]
            }
        }
        if {$next eq ""} {
            return [[$driver getMaster] getName]
        }
        set net $next
    }
    return deep
}

proc pin_inst {pin} {
    set name [get_full_name $pin]
    if {[get_property $pin is_port]} {
        return ""
    }
    return [$::block findInst [get_full_name [get_property $pin instance]]]
}

proc class_of {start end start_clock end_clock} {
    set end_name [get_full_name $end]
    set link [expr {[string match */SCD $end_name] || [string match *scan_in* $end_name]}]
    set what [expr {$link ? "scan link" : "capture"}]
    if {$start_clock ne $end_clock} {
        return "$what, hclk against the sample clocks"
    }
    set from [pin_inst $start]
    set to [pin_inst $end]
    if {$from eq "" || $to eq ""} {
        return "$what, port"
    }
    set from_tree [tree_of $from]
    set to_tree [tree_of $to]
    if {$from_tree eq $to_tree && $from_tree ne "partition"} {
        return "$what, within $from_tree"
    }
    if {"partition" in [list $from_tree $to_tree]} {
        return "$what, partition to top or back"
    }
    if {"clk_smp pin" in [list $from_tree $to_tree]} {
        return "$what, divider register against the tree"
    }
    return "$what, $from_tree to $to_tree"
}

set table [open $build/test_hold.$stage.$corner.tsv w]
if {$stage ne "final"} {
    # every end under the margin
    puts $table "class\tslack_ns\tstart\tend"
    set paths [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    set summary {}
    foreach path $paths {
        set start [get_property $path startpoint]
        set end [get_property $path endpoint]
        set class [class_of $start $end [get_name [get_property $path startpoint_clock]] [get_name [get_property $path endpoint_clock]]]
        set slack [get_property $path slack]
        puts $table [format "%s\t%.3f\t%s\t%s" $class $slack [get_full_name $start] [get_full_name $end]]
        lassign [entry $summary $class {0 1e9 0.0}] count worst deficit
        dict set summary $class [list [incr count] [expr {min($worst, $slack)}] [expr {$deficit + $hold_margin - $slack}]]
    }
    close $table
    puts "test hold: [llength $paths] ends under $hold_margin ns"
    set report [open $build/test_hold.$stage.$corner.rpt w]
    puts $report [format "%-60s %5s %9s %10s" class ends worst_ns deficit_ns]
    dict for {class figures} $summary {
        puts $report [format "%-60s %5d %9.3f %10.3f" $class {*}$figures]
    }
    close $report
} else {
    # each repair cell to the ends that it feeds
    puts $table "cell\tmaster\tclass\tend"
    set routed {}
    set file [open $build/route.def]
    foreach {match name} [regexp -all -inline -line {^\s*-\s+(\S+)\s+sg13g2_} [read $file]] {
        dict set routed $name 1
    }
    close $file
    set added 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $routed $name] || [[$inst getMaster] isBlock] || [string match sg13g2_fill* [[$inst getMaster] getName]]} {
            continue
        }
        incr added
        set output [get_pins -quiet $name/X]
        if {[llength $output] == 0} {
            puts "test hold: [$inst getName] ([[$inst getMaster] getName]) has no output X"
            continue
        }
        foreach path [find_timing_paths -through $output -path_delay min -group_path_count 10 -endpoint_path_count 1 -unique_paths_to_endpoint] {
            set start [get_property $path startpoint]
            set end [get_property $path endpoint]
            set class [class_of $start $end [get_name [get_property $path startpoint_clock]] [get_name [get_property $path endpoint_clock]]]
            puts $table [format "%s\t%s\t%s\t%s" $name [[$inst getMaster] getName] $class [get_full_name $end]]
        }
    }
    puts "test hold: $added cells added by the shift repair"
    close $table
    set classes {}
    set file [open $build/test_hold.$stage.$corner.tsv]
    gets $file
    while {[gets $file line] >= 0} {
        lassign [split $line \t] cell master class
        dict lappend classes $cell $class
    }
    close $file
    set counts {}
    dict for {cell served} $classes {
        set served [lsort -unique $served]
        dict incr counts [expr {[llength $served] == 1 ? [lindex $served 0] : "several classes"}]
    }
    set report [open $build/test_hold.$stage.$corner.rpt w]
    puts $report [format "%-60s %5s" class cells]
    dict for {class count} $counts {
        puts $report [format "%-60s %5d" $class $count]
    }
    puts $report [format "%-60s %5d" "all cells added" $added]
    close $report
}
