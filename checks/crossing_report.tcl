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

# worst slack and endpoints of one pair and check, with the endpoints reached from ports apart
proc crossing {from to delay} {
    set worst ""
    set endpoints 0
    set from_ports 0
    foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
            -group_path_count 1000000 -endpoint_path_count 1] {
        incr endpoints
        if {[get_property [get_property $path startpoint] is_port]} {
            incr from_ports
        }
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    list $endpoints $from_ports $worst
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
    lassign [crossing $from $to max] setup_endpoints setup_ports setup_slack
    lassign [crossing $from $to min] hold_endpoints hold_ports hold_slack
    foreach slack [list $setup_slack $hold_slack] {
        if {$slack ne "" && $slack < 0} {
            incr misses
        }
    }
    lappend rows [list $from $to $setup_endpoints $setup_ports [slack_text $setup_slack] \
        $hold_endpoints $hold_ports [slack_text $hold_slack]]
}

# table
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
puts $report "Layout ``$::env(DEF)``, mode func, clocks [expr {$::clock_tree_built ? "propagated through the tree" : "ideal (no clock tree)"}], parasitics from the $parasitics."
puts $report "Endpoints count the timed endpoints of each check, of which those reached from input ports are given apart."
puts $report ""
puts $report ".. list-table::"
puts $report "   :header-rows: 1"
puts $report ""
foreach row [concat {{Launch Capture "Setup endpoints" "from ports" "Worst setup (ns)" "Hold endpoints" "from ports" "Worst hold (ns)"}} $rows] {
    set first 1
    foreach cell $row {
        puts $report [expr {$first ? "   * - $cell" : "     - $cell"}]
        set first 0
    }
}
puts $report ""
close $report

puts [format "%-8s %-8s %8s %6s %9s %8s %6s %9s" launch capture setup ports wns hold ports whs]
foreach row $rows {
    puts [format "%-8s %-8s %8d %6d %9s %8d %6d %9s" {*}$row]
}
if {$misses} {
    puts "crossing report ($corner): FAIL, $misses negative slacks"
    exit 1
}
puts "crossing report ($corner): PASS"
