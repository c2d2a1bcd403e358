source flow/common.tcl
set stage $::env(VIEW_STAGE)
read_db $build/$stage.odb

set clock_tree_built [expr {$stage ni {floorplan scan pdn place}}]
read_constraints $build/views/$design.sdc
source flow/rc.tcl

# The view serves both modes at the top, so scan_en stays free as during the layout.
unset_case_analysis [get_ports scan_en]

if {$stage eq "final"} {
    read_spef $build/final_$corner.spef
} else {
    estimate_parasitics -placement
}

write_timing_model -library_name ${design}_$corner -cell_name $design $build/views/${design}_$corner.lib
