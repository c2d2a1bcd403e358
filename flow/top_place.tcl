set build $::env(BUILD_DIR)

read_liberty $::env(LIB_SLOW)
foreach macro $::env(MACROS) {
    read_liberty $::env(SRAM_DIR)/lib/${macro}_slow_1p08V_125C.lib
}
if {$::env(CHAN_LIB_SLOW) ne ""} {
    read_liberty $::env(CHAN_LIB_SLOW)
}
read_db $build/pdn.odb
read_sdc $::env(SDC)
source flow/rc.tcl
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules

set_dont_use {sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill* sg13g2_decap* sg13g2_ebufn* sg13g2_einvn*}

proc save_step {name} {
    write_db $::build/$name.odb
    write_def $::build/$name.def
}

# port buffers
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_2

# global placement
# The unit fences in the top strip only shape a first placement and are then released, because
# buffers on the partition buses join no group and would otherwise be pushed into the south
# margin. The clock generator keeps its fence at the clk_smp pin.
# The south margin is kept for the clock generator's cells, the trunk and the front-end port
# buffers. Without a soft blockage beside the clock region, the timing-driven placement pushed
# 127 cells of mrc_combiner through partition 2 into the margin, 980 um from the partition pins
# they read. Soft blockages bind only the global placer, so the trunk's buffers are still
# legalized there.
set block [ord::get_db_block]
set core [$block getCoreArea]
set margin_top ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "mrc_chan" && ($margin_top eq "" || [[$inst getBBox] yMin] < $margin_top)} {
        set margin_top [[$inst getBBox] yMin]
    }
}
set margin_blockages {}
foreach region [$block getRegions] {
    if {[$region getName] ne "clock"} {
        continue
    }
    set clock_box [lindex [$region getBoundaries] 0]
    foreach {left right} [list [$core xMin] [$clock_box xMin] [$clock_box xMax] [$core xMax]] {
        set blockage [odb::dbBlockage_create $block $left [$core yMin] $right $margin_top]
        $blockage setSoft
        lappend margin_blockages $blockage
    }
}

# The buses into the partitions' north pins run along the strip's lowest rows, which were the
# busiest gcells of the global route, so the placer fills them only to half its density.
set strip_bottom ""
foreach row [$block getRows] {
    set y [lindex [$row getOrigin] 1]
    if {$y > $margin_top && ($strip_bottom eq "" || $y < $strip_bottom)} {
        set strip_bottom $y
    }
}
set bus_band [expr {8 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set blockage [odb::dbBlockage_create $block [$core xMin] $strip_bottom [$core xMax] [expr {$strip_bottom + $bus_band}]]
$blockage setMaxDensity 50
lappend margin_blockages $blockage

set place_density 0.62
global_placement -density $place_density

foreach region [$block getRegions] {
    if {[$region getName] eq "clock"} {
        continue
    }
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] {
            $group removeInst $inst
        }
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}
# The timing-driven pass keeps none of its own buffering, which in release 1.0 left 3,595
# buffers on nets with over a nanosecond of slack. Repair after placement and after the tree
# buffers what a limit or a path asks for.
global_placement -timing_driven -incremental -keep_resize_below_overflow 0 -density $place_density
foreach blockage $margin_blockages {
    odb::dbBlockage_destroy $blockage
}
save_step place_global

# electrical repair
estimate_parasitics -placement
repair_design
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

# SRAM tie-offs
# As in the partition, nearby tied pins of one value on an output-buffer SRAM share a tie cell,
# and pins that share one stand at least 1 um apart.
source flow/ties.tcl
share_tie_cells 20.0 1.0
save_step place_repair

# legal placement
detailed_placement
improve_placement

# spare cells
# The groups cover the strip, and one stands by the clock generator in the south margin. The
# logic is legal first and is held while the spares settle into free sites near their centres.
# Six of the groups are held back from the plan and go to the registers left farthest from a
# free spare flop once the others have settled. Each spare keeps two free sites on either side,
# so that fewer cells and wires crowd it in the congested strip. The tree and the repairs still
# move cells, and with four such groups the divider's lockup latch ended 102.2 um from a free
# spare flop on the routed top (run R14), though every register had one within 92.1 um here.
set spare_groups 50
set spare_reserve 6
set spare_units {u_ahb u_align u_weight u_combiner u_outbuf}
set spare_reach 95.0
# A product whose strip is wider plans more groups in its own top settings.
if {[info exists ::env(TOP_SETTINGS)]} {
    source $::env(TOP_SETTINGS)
}
# The group of the clock generator stands 45 um west of its registers. Among them, the trunk's
# and the balance's cells leave no free site, and there it took the room of the antenna diode
# that scan_mode needs at the reset's bypass mux (ratio 842 without one, run R12f). East of
# them it left the dividers' lockup latch, which stands west of the dividers, 100.8 um from a
# free spare flop on the routed top.
set spare_clock_shift -45.0
source flow/spares.tcl
insert_spares [expr {$spare_groups - $spare_reserve}] $spare_units $spare_reach {{u_clkgen u_rstsync}} $spare_clock_shift
set_placement_padding -instances [get_cells spare_*] -left 2 -right 2
settle_spares
close_spare_reach [expr {$spare_groups - $spare_reserve}] $spare_reserve 2
check_placement
check_spare_reach 95.0

foreach net {VDD VSS} {
    check_power_grid -net $net
}

# placed timing at the slow corner
# Derates and uncertainty come from the constraints, and clocks are still ideal.
estimate_parasitics -placement

set report [open $build/place.timing.rpt w]
puts $report [format "%-8s %7s %9s %10s %8s %8s" clock period wns_ns tns_ns failing wns_pct]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set period [get_property $clock period]
    set paths [find_timing_paths -path_group $name -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        puts $report [format "%-8s %7.2f %9s" $name $period "no paths"]
        continue
    }
    set worst [get_property [lindex $paths 0] slack]
    set total 0.0
    set failing 0
    foreach path $paths {
        set slack [get_property $path slack]
        set worst [expr {min($worst, $slack)}]
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    puts $report [format "%-8s %7.2f %9.3f %10.3f %8d %7.1f%%" $name $period $worst $total $failing [expr {100.0 * $worst / $period}]]
}
close $report

foreach clock [all_clocks] {
    report_checks -path_delay max -path_group [get_name $clock] -group_path_count 2 -fields {slew cap fanout} -digits 3 >> $build/place.timing.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/place.timing.rpt
check_setup -verbose >> $build/place.timing.rpt
report_design_area >> $build/place.timing.rpt

save_step place
write_verilog $build/place.v
