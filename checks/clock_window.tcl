source checks/timing_setup.tcl

set share 0.1
set hold_uncertainty 0.05
set mode $::env(MODE)

set report [open $::env(REPORT) w]
proc say {line} {
    puts $line
    puts $::report $line
}

# the partition's hold uncertainty between its two clocks, from its constraints for this mode
set partition_sdc [open $::env(PARTITION_SDC)]
set partition_text [read $partition_sdc]
close $partition_sdc
set limits {}
foreach {match value from to} [regexp -all -inline {set_clock_uncertainty\s+-hold\s+([0-9.]+)\s+-from\s+\[get_clocks\s+(\w+)\]\s+-to\s+\[get_clocks\s+(\w+)\]} $partition_text] {
    dict set limits "$from $to" $value
}
foreach pair {{clk_smp clk_half} {clk_half clk_smp}} {
    if {![dict exists $limits $pair]} {
        say "clock window ($mode, $corner): FAIL, $::env(PARTITION_SDC) sets no hold uncertainty from [lindex $pair 0] to [lindex $pair 1]"
        close $report
        exit 1
    }
}

if {!$::clock_tree_built} {
    say "clock window ($mode, $corner): FAIL, no clock tree in $::env(DEF)"
    close $report
    exit 1
}

# The two clocks part at the output of the clk_smp pin buffer. In shift both partition pins
# carry clk_smp through the bypass muxes.
set parting [get_pins clk_smp_pin/X]
if {$parting eq ""} {
    say "clock window ($mode, $corner): FAIL, pin clk_smp_pin/X not found"
    close $report
    exit 1
}
set half_clock [expr {$mode eq "shift" ? "clk_smp" : "clk_half"}]

proc rise_arrival {pin clock} {
    with_output_to_variable text [list report_arrival -digits 4 $pin]
    foreach {match name early late} [regexp -all -inline {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text] {
        if {$name eq $clock} {
            return [list $early $late]
        }
    }
    return {}
}

# derated arrivals first, then nominal ones with the derates taken off
set partitions {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "mrc_chan"} {
        lappend partitions [$inst getName]
    }
}
set partitions [lsort $partitions]
set derated {}
foreach partition $partitions {
    dict set derated $partition smp [rise_arrival [get_pins $partition/clk_smp] clk_smp]
    dict set derated $partition half [rise_arrival [get_pins $partition/clk_half] $half_clock]
}
dict set derated parting [rise_arrival $parting clk_smp]

set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late 1.0 -net_delay
set parting_nominal [lindex [rise_arrival $parting clk_smp] 1]

say "clock window at the partition pins, mode $mode, corner $corner"
say "layout $::env(DEF), parasitics $parasitics"
say [format "limits: nominal difference within %.3f ns, window plus %.3f ns within the partition's hold uncertainty (%.3f ns smp to half, %.3f ns half to smp)" \
    $share $hold_uncertainty [dict get $limits {clk_smp clk_half}] [dict get $limits {clk_half clk_smp}]]
say [format "%-8s %8s %8s %9s %8s %8s %8s  %s" partition d_smp d_half half-smp w smp>half half>smp result]
set misses 0
set widest 0.0
foreach partition $partitions {
    set smp_pin [get_pins $partition/clk_smp]
    set half_pin [get_pins $partition/clk_half]
    set smp_nominal [lindex [rise_arrival $smp_pin clk_smp] 1]
    set half_nominal [lindex [rise_arrival $half_pin $half_clock] 1]
    if {$smp_nominal eq "" || $half_nominal eq "" || $parting_nominal eq ""} {
        say "$partition: FAIL, no arrival at its clock pins"
        incr misses
        continue
    }
    set d_smp [expr {$smp_nominal - $parting_nominal}]
    set d_half [expr {$half_nominal - $parting_nominal}]
    set difference [expr {$half_nominal - $smp_nominal}]
    set w [expr {0.05 * ($d_smp + $d_half)}]

    # window of a hold check inside the partition, the common part's derates removed as the
    # timer removes them
    lassign [dict get $derated $partition smp] smp_early smp_late
    lassign [dict get $derated $partition half] half_early half_late
    lassign [dict get $derated parting] parting_early parting_late
    set common [expr {$parting_late - $parting_early}]
    set smp_to_half [expr {$half_late - $smp_early - $common}]
    set half_to_smp [expr {$smp_late - $half_early - $common}]

    # The constraint must also hold a delivery anywhere in the share with these trunk delays.
    set allowed [expr {$share + $w + $hold_uncertainty}]
    set result pass
    if {abs($difference) > $share} {
        set result "FAIL difference"
        incr misses
    } elseif {$allowed > [tcl::mathfunc::min [dict get $limits {clk_smp clk_half}] [dict get $limits {clk_half clk_smp}]] + 1e-4} {
        set result [format "FAIL share plus w %.3f" $allowed]
        incr misses
    } elseif {$smp_to_half + $hold_uncertainty > [dict get $limits {clk_smp clk_half}] + 1e-4 ||
              $half_to_smp + $hold_uncertainty > [dict get $limits {clk_half clk_smp}] + 1e-4} {
        set result "FAIL window"
        incr misses
    }
    set widest [tcl::mathfunc::max $widest $smp_to_half $half_to_smp]
    say [format "%-8s %8.3f %8.3f %9.3f %8.3f %8.3f %8.3f  %s" $partition $d_smp $d_half $difference $w $smp_to_half $half_to_smp $result]
}
say [format "widest window %.3f ns" $widest]
if {$misses} {
    say "clock window ($mode, $corner): FAIL, $misses partitions outside"
    close $report
    exit 1
}
say "clock window ($mode, $corner): PASS"
close $report
