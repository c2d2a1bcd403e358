source flow/common.tcl
open_stage pdn

# every endpoint and port constrained in the functional mode
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -multiple_clock -loops -generated_clocks > $build/place.check_setup.rpt
set check_file [open $build/place.check_setup.rpt]
set check_text [read $check_file]
close $check_file
if {[regexp -nocase {warning|error} $check_text]} {
    error "constraint check failed, see $build/place.check_setup.rpt"
}

# Cells are still off their rows, so only the grid and the supply nets can be checked here.
check_macros $bank_orientations
check_supplies -floorplanning

# Scan_en is left free during layout so that the shift paths are timed and repaired for hold
# along with the functional ones. The sign-off modes hold it at 0 or 1.
unset_case_analysis [get_ports scan_en]

set_dont_use $dont_use

# port buffers
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_2

# global placement
global_placement -timing_driven -density $place_density

# electrical repair
estimate_parasitics -placement
repair_design
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

# bank tie-offs
# Most pins on a bank's channel edge are tied off (the BIST inputs, port B's write data and
# mask, A_DLY and B_DLY). The repair above gives each its own tie cell, and nearby pins of one
# value then share one, up to the library's fanout limit, while adjacent pins keep apart.
source flow/ties.tcl
share_tie_cells $tie_share_reach $tie_pin_spacing

# legal placement
detailed_placement
improve_placement

# spare cells
# The spares come after scan stitching and the repairs, so no chain or repair takes them in, and
# after the logic is legal, so that they take free sites and move none of it. Pushed in among the
# bank channel's registers before legalization, they had cost about a hundred hold buffers.
source flow/spares.tcl
insert_spares [expr {$spare_groups - $spare_reserve}] $spare_units $spare_reach
settle_spares
close_spare_reach [expr {$spare_groups - $spare_reserve}] $spare_reserve
check_placement
check_spare_reach 100.0
check_macros $bank_orientations
check_supplies

# placed timing at the slow corner in the functional mode, derates and uncertainty from the constraints
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement

set report [open $build/place.timing.rpt w]
puts $report [timing_by_clock max]
puts $report [timing_by_clock min]
close $report

report_worst_slack -max -digits 3 >> $build/place.timing.rpt
report_tns -digits 3 >> $build/place.timing.rpt
foreach clock {clk_smp clk_half} {
    report_checks -path_delay max -path_group $clock -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $build/place.timing.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/place.timing.rpt
report_design_area >> $build/place.timing.rpt

write_verilog $build/place.v
save_stage place
