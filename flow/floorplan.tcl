source flow/common.tcl

read_verilog $build/synth.v
link_design $design
read_constraints $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]

# cell area with every register counted as its scan twin
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        if {[$master getName] eq $sram_master} {
            lappend macros $inst
        }
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[dict exists $scan_twins [$master getName]]} {
        set twin_master [[ord::get_db] findMaster [dict get $scan_twins [$master getName]]]
        set area [expr {[microns [$twin_master getWidth]] * [microns [$twin_master getHeight]]}]
    }
    set scan_area [expr {$scan_area + $area}]
}
if {[llength $macros] != 2} {
    error "expected two $sram_master instances, found [llength $macros]"
}

# outline
set site [[lindex [[ord::get_db] getLibs] 0] findSite CoreSite]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

set sram_width [microns [[[lindex $macros 0] getMaster] getWidth]]
set sram_height [microns [[[lindex $macros 0] getMaster] getHeight]]

set core_area [expr {($scan_area + $macro_area) / $start_utilization}]
set aspect_width [expr {sqrt($core_area / $aspect_ratio)}]
set least_width [expr {$sram_width + $sram_gap}]
set core_width [expr {max($aspect_width, $least_width)}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]

set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
set core_left $core_margin_x
set core_bottom $core_margin_y
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]

# Signal tracks follow the cells' pin grid (0.48 um across, 0.42 um along the rows) and not the
# layers' own pitches, which miss it and slow the router.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# delay buffer banks
# Bank 0 is flipped so that its pins face north, and bank 1 keeps its pins on its south edge.
# Both sets of pins then face the channel that holds the packing and read registers.
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
set bank0 [lindex $macros 0]
set bank1 [lindex $macros 1]
set bank1_bottom [expr {$core_bottom + $sram_height + $sram_channel}]
place_macro -macro_name [$bank0 getName] -location [list $core_left $core_bottom] -orientation MX -exact
place_macro -macro_name [$bank1 getName] -location [list $core_left $bank1_bottom] -orientation R0 -exact
foreach macro $macros {
    $macro setPlacementStatus FIRM
    set halo [dbu $sram_halo]
    odb::dbBox_create $macro $halo $halo $halo $halo
}
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo
check_macros

# pins
set gap_left [expr {$core_left + $sram_width + $sram_halo}]
set logic_bottom [expr {$bank1_bottom + $sram_height}]
set logic_middle [expr {($logic_bottom + $core_top) / 2}]

set_io_pin_constraint -pin_names [get_ports $pins_south] -region bottom:$gap_left-$core_right
set_io_pin_constraint -pin_names [get_ports $pins_gap_side] -region right:[expr {$logic_middle - 20}]-[expr {$logic_middle + 20}]
set_io_pin_constraint -pin_names [get_ports $pins_north] -region top:*
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 10

set_routing_layers -signal $min_routing_layer-$max_routing_layer

set record [open $build/floorplan.rpt w]
puts $record [format "cell area %.0f um2, %.0f um2 with scan registers" $cell_area $scan_area]
puts $record [format "macro area %.0f um2" $macro_area]
puts $record [format "core %.2f x %.2f um, %.0f um2, aspect %.3f" $core_width $core_height [expr {$core_width * $core_height}] [expr {$core_height / $core_width}]]
puts $record [format "width for %.1f:1 %.2f um, least width %.2f um" $aspect_ratio $aspect_width $least_width]
puts $record [format "die %.2f x %.2f um" $die_width $die_height]
puts $record [format "utilization %.3f" [expr {($scan_area + $macro_area) / ($core_width * $core_height)}]]
puts $record [format "gap %.2f um" [expr {$core_right - $core_left - $sram_width}]]
close $record

save_stage floorplan
