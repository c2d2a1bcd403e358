source flow/common.tcl

read_verilog $build/synth.v
link_design $design
read_constraints $::env(SDC)
source flow/rc.tcl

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
# The banks stand upright, so neither binds the width and the shape follows from the area alone.
set site [[lindex [[ord::get_db] getLibs] 0] findSite CoreSite]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

set core_area [expr {($scan_area + $macro_area) / $start_utilization}]
set aspect_width [expr {sqrt($core_area / $aspect_ratio)}]
set core_width [expr {ceil($aspect_width / $site_width - 1e-9) * $site_width}]
set core_height [expr {ceil($core_area / $core_width / $row_height - 1e-9) * $row_height}]
# A level may keep an earlier release's core, on whole sites and rows.
if {[info exists core_size]} {
    lassign $core_size core_width core_height
    foreach {length pitch} [list $core_width $site_width $core_height $row_height] {
        if {abs($length / $pitch - round($length / $pitch)) > 1e-6} {
            error [format "core size %.2f um is not a whole number of %.2f um" $length $pitch]
        }
    }
}

set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
set core_left $core_margin_x
set core_bottom $core_margin_y
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]

# Partitions 1 and 3 stand mirrored at the top, and their pins stay on the tracks only if the
# die is a whole number of tracks wide.
set die_tracks [expr {$die_width / 0.48}]
if {abs($die_tracks - round($die_tracks)) > 1e-6} {
    error [format "die width %.3f um is not a whole number of 0.48 um tracks" $die_width]
}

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
# Both banks stand upright on the west edge, flush with the core's south edge. Bank 0 is turned
# so that its pins face east, and bank 1 is turned and mirrored so that they face west with each
# pin at the height of the same pin of bank 0. Both pin edges face the channel that holds the
# packing and read registers.
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
set bank0 [lindex $macros 0]
set bank1 [lindex $macros 1]
set bank_width [microns [[$bank0 getMaster] getHeight]]
set bank_height [microns [[$bank0 getMaster] getWidth]]
set bank1_left [expr {$core_left + $bank_width + $sram_channel}]
lassign $bank_orientations bank0_orientation bank1_orientation
place_macro -macro_name [$bank0 getName] -location [list $core_left $core_bottom] -orientation $bank0_orientation -exact
place_macro -macro_name [$bank1 getName] -location [list $bank1_left $core_bottom] -orientation $bank1_orientation -exact
foreach macro $macros {
    $macro setPlacementStatus FIRM
    set halo [dbu $sram_halo]
    odb::dbBox_create $macro $halo $halo $halo $halo
}
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo
check_macros $bank_orientations

# pins
# The clock pins sit at the height of the centre of the logic, which fills the core beside the
# bank column and the full width above it.
set column_right [expr {$bank1_left + $bank_width}]
set column_top [expr {$core_bottom + $bank_height}]
set beside_area [expr {($core_right - $column_right) * $core_height}]
set above_area [expr {($column_right - $core_left) * ($core_top - $column_top)}]
set logic_middle [expr {($beside_area * ($core_bottom + $core_top) / 2 + $above_area * ($column_top + $core_top) / 2) / ($beside_area + $above_area)}]
set channel_left [expr {$core_left + $bank_width}]
set channel_right $bank1_left

set_io_pin_constraint -pin_names [get_ports $pins_south] -region bottom:$channel_left-$channel_right
set_io_pin_constraint -pin_names [get_ports $pins_east] \
    -region right:[expr {$logic_middle - $pins_east_span / 2}]-[expr {$logic_middle + $pins_east_span / 2}]
set_io_pin_constraint -pin_names [get_ports $pins_north] -region top:*
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 10

set_routing_layers -signal $min_routing_layer-$max_routing_layer

set record [open $build/floorplan.rpt w]
puts $record [format "cell area %.0f um2, %.0f um2 with scan registers" $cell_area $scan_area]
puts $record [format "macro area %.0f um2" $macro_area]
puts $record [format "core area %.0f um2 by the formula" $core_area]
puts $record [format "width for %.1f:1 %.2f um" $aspect_ratio $aspect_width]
puts $record [format "core %.2f x %.2f um (%d sites, %d rows), %.0f um2, aspect %.3f" $core_width $core_height \
    [expr {round($core_width / $site_width)}] [expr {round($core_height / $row_height)}] \
    [expr {$core_width * $core_height}] [expr {$core_height / $core_width}]]
puts $record [format "die %.2f x %.2f um, %.0f um2, %d tracks wide" $die_width $die_height [expr {$die_width * $die_height}] [expr {round($die_tracks)}]]
puts $record [format "utilization %.3f" [expr {($scan_area + $macro_area) / ($core_width * $core_height)}]]
puts $record [format "banks %s %s and %s %s, channel %.2f um, column %.2f um wide" \
    [$bank0 getName] $bank0_orientation [$bank1 getName] $bank1_orientation $sram_channel [expr {$column_right - $core_left}]]
puts $record [format "beside the banks %.2f um, above them %.2f um" [expr {$core_right - $column_right}] [expr {$core_top - $column_top}]]
puts $record [format "clock pins at y %.2f um" $logic_middle]
close $record

save_stage floorplan
