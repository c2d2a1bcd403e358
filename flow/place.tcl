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
# An upright bank's pins stand 0.51 um apart along its edge, and most of them (the BIST inputs
# and port B's write data) are tied off, each by a tie cell of its own whose wire must leave the
# edge between its neighbours. Neighbouring pins tied to the same value share the first one's
# tie cell, so their wires join at the edge and leave it once.
set block [ord::get_db_block]
set banks [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq $sram_master ? $inst : [continue]}}]
set merged 0
foreach bank $banks {
    set pins {}
    foreach iterm [$bank getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        set tie ""
        set loads 0
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} {
                set tie [$other getInst]
            } else {
                incr loads
            }
        }
        if {$tie eq "" || $loads != 1 || [[$tie getMaster] getName] ni {sg13g2_tielo sg13g2_tiehi}} {
            set tie ""
        }
        set box [$iterm getBBox]
        lappend pins [list [expr {([$box yMin] + [$box yMax]) / 2}] $iterm $tie]
    }
    set previous {}
    foreach pin [lsort -integer -index 0 $pins] {
        lassign $pin y iterm tie
        lassign $previous previous_y previous_net previous_master
        set master [expr {$tie eq "" ? "" : [[$tie getMaster] getName]}]
        if {$tie ne "" && $master eq $previous_master && $y - $previous_y <= [dbu $tie_share_reach]} {
            set net [$iterm getNet]
            $iterm disconnect
            $iterm connect $previous_net
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $net
            incr merged
        } else {
            set previous_net [$iterm getNet]
        }
        set previous [list $y $previous_net $master]
    }
}
puts "bank tie-offs: $merged pins share a neighbour's tie cell"

# legal placement
detailed_placement
improve_placement
check_placement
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
