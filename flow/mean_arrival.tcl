source flow/common.tcl
set ::clock_tree_built 1
read_db $build/final.odb
read_constraints $::env(SDC)
source flow/rc.tcl
read_spef $build/final_$corner.spef

set report [open $::env(REPORT) w]
foreach clock {clk_smp clk_half} {
    puts $report [format "%s %.4f" $clock [mean_clock_arrival $clock]]
}
close $report
