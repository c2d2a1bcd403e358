set design $::env(DESIGN)
set build $::env(BUILD_DIR)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach macro $::env(MACROS) {
    read_lef $::env(SRAM_DIR)/lef/$macro.lef
}
read_lef $::env(CHAN_LEF)
read_liberty $::env(LIB_SLOW)
foreach macro $::env(MACROS) {
    read_liberty $::env(SRAM_DIR)/lib/${macro}_slow_1p08V_125C.lib
}
if {$::env(CHAN_LIB_SLOW) ne ""} {
    read_liberty $::env(CHAN_LIB_SLOW)
}

read_verilog $build/synth.v
link_design $design
read_sdc $::env(SDC)
source flow/rc.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc dbu {microns} {
    expr {round($microns * $::units)}
}

proc microns {dbu} {
    expr {double($dbu) / $::units}
}

proc master_area {master} {
    expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}

# the unit that owns an instance, from its name
proc unit_of {name} {
    if {[regexp {^(u_[a-z0-9]+)[/.]} $name -> unit]} {
        return $unit
    }
    return ""
}

# the front-end channel that a partition serves, from the port on its fe_data[0]
proc channel_of {partition} {
    set net [[$partition findITerm {fe_data[0]}] getNet]
    foreach bterm [$net getBTerms] {
        if {[regexp {^fe([0-9])_data} [$bterm getName] -> channel]} {
            return $channel
        }
    }
    error "[$partition getName]: fe_data\[0\] reaches no front-end port"
}

# cell area by unit, every register counted as its scan twin
set scan_twins {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2}
set cell_area 0.0
set scan_area 0.0
set unit_area {}
set partitions {}
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        if {[$master getName] eq "mrc_chan"} {
            lappend partitions [list [channel_of $inst] $inst]
        } else {
            lappend srams $inst
        }
        continue
    }
    set area [master_area $master]
    set cell_area [expr {$cell_area + $area}]
    if {[dict exists $scan_twins [$master getName]]} {
        set area [master_area [$db findMaster [dict get $scan_twins [$master getName]]]]
    }
    set scan_area [expr {$scan_area + $area}]
    set unit [unit_of [$inst getName]]
    if {![dict exists $unit_area $unit]} {
        dict set unit_area $unit 0.0
    }
    dict set unit_area $unit [expr {[dict get $unit_area $unit] + $area}]
}
if {[llength $partitions] != 4 || [llength $srams] != 2} {
    error "expected four partitions and two SRAMs, found [llength $partitions] and [llength $srams]"
}
set partitions [lmap entry [lsort -integer -index 0 $partitions] {lindex $entry 1}]
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]

set sram_area 0.0
foreach sram $srams {
    set sram_area [expr {$sram_area + [master_area [$sram getMaster]]}]
}

# grid of sites and rows
set site [[lindex [$db getLibs] 0] findSite CoreSite]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

proc to_sites {microns} {
    expr {floor($microns / $::site_width + 1e-6) * $::site_width}
}

proc to_rows {microns} {
    expr {ceil($microns / $::row_height - 1e-6) * $::row_height}
}

# outline
# The channel is the plan's 40 um taken down to the site grid, so that every partition and its
# pins stay on the routing tracks.
set chan_master [[lindex $partitions 0] getMaster]
set chan_width [microns [$chan_master getWidth]]
set chan_height [microns [$chan_master getHeight]]
set channel [to_sites 40.0]
# Two rows of halo lie between a partition and the rows around it, and three over its north
# edge, where the buses into its north pins turn. With one row Metal3 overflowed there once
# repair had added its buffers, and with two a track of horizontal overflow stayed above
# partition 1 once the strip's cells were kept out of the south margin.
set partition_halo [expr {2 * $row_height}]
set bus_halo [expr {3 * $row_height}]
set south_rows 6
set core_margin_x 4.8
set core_margin_y 3.78

# The strip keeps the rows of release 1.6 (83 in the grade, 77 in D2K), so that the outline
# stays. Release 1.6 sized it for a utilization of 0.54, and the cells added since fill it to
# about 0.55.
set strip_rows 83
if {[info exists ::env(TOP_SETTINGS)]} {
    source $::env(TOP_SETTINGS)
}

set core_width [expr {4 * $chan_width + 3 * $channel}]
set south_margin [to_rows [expr {$south_rows * $row_height + $partition_halo}]]
set strip_height [expr {$strip_rows * $row_height}]
set core_height [expr {$south_margin + $chan_height + $strip_height}]

set core_left $core_margin_x
set core_bottom $core_margin_y
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# partitions
# Partitions 1 and 3 are mirrored, so that each pair's clock pins face the channel between them.
set partition_bottom [expr {$core_bottom + $south_margin}]
set partition_top [expr {$partition_bottom + $chan_height}]
set channel_spans {}
for {set index 0} {$index < 4} {incr index} {
    set partition [lindex $partitions $index]
    set left [expr {$core_left + $index * ($chan_width + $channel)}]
    set orientation [expr {$index % 2 ? "MY" : "R0"}]
    place_macro -macro_name [$partition getName] -location [list $left $partition_bottom] -orientation $orientation -exact
    $partition setPlacementStatus FIRM
    if {$index > 0} {
        lappend channel_spans [list [expr {$left - $channel}] $left]
    }
}

# output buffer banks
# Both banks sit against the north edge at the east end with their pins facing south, toward the
# output buffer's logic and the decoder pins.
set sram_width [microns [[[lindex $srams 0] getMaster] getWidth]]
set sram_height [microns [[[lindex $srams 0] getMaster] getHeight]]
set sram_halo $row_height
set sram_bottom [expr {$core_top - $sram_height}]
set bank_right $core_right
foreach sram [lreverse $srams] {
    set bank_left [to_sites [expr {$bank_right - $sram_width}]]
    place_macro -macro_name [$sram getName] -location [list $bank_left $sram_bottom] -orientation R0 -exact
    $sram setPlacementStatus FIRM
    set bank_right [expr {$bank_left - 2 * $sram_halo}]
}

# rows
# Half a channel of horizontal halo removes the rows between partitions, so the channels carry
# wires only. The SRAMs lose nothing by it, as their pins face south.
cut_rows -halo_width_x [expr {$channel / 2}] -halo_width_y $partition_halo
set strip_bottom [expr {$partition_top + $bus_halo}]
foreach row [$block getRows] {
    set y [microns [lindex [$row getOrigin] 1]]
    if {$y > $partition_top - 1e-3 && $y < $strip_bottom - 1e-3} {
        odb::dbRow_destroy $row
    }
}

# placement regions
# Each fence holds one unit at a little over the strip's utilization, so that buffers that join
# no group still find room between the fences.
set fence_height [expr {$core_top - $strip_bottom}]
set fence_utilization 0.6

proc fence {name unit_names left bottom width height} {
    set right [to_sites [expr {$left + $width}]]
    set left [to_sites $left]
    set region [odb::dbRegion_create $::block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [dbu $left] [dbu $bottom] [dbu $right] [dbu [expr {$bottom + $height}]]
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$::block getInsts] {
        if {[lsearch -exact $unit_names [unit_of [$inst getName]]] >= 0} {
            $group addInst $inst
            incr members
        }
    }
    lappend ::fences [format "fence %-8s x %7.2f to %7.2f, y %7.2f to %7.2f, %5d cells" $name $left $right $bottom [expr {$bottom + $height}] $members]
}

# The SRAMs and their halo take the upper rows at the east end, so a fence there is widened
# until its free rows hold the unit.
proc free_height {x} {
    set height $::fence_height
    foreach sram $::srams {
        set box [$sram getBBox]
        if {$x >= [microns [$box xMin]] - $::sram_halo && $x < [microns [$box xMax]] + $::sram_halo} {
            set height [expr {$height - ($::core_top - [microns [$box yMin]] + $::sram_halo)}]
        }
    }
    return $height
}

proc fence_width {unit left} {
    set needed [expr {[dict get $::unit_area $unit] / $::fence_utilization}]
    set width 0.0
    set area 0.0
    while {$area < $needed} {
        set area [expr {$area + $::site_width * [free_height [expr {$left + $width}]]}]
        set width [expr {$width + $::site_width}]
    }
    return $width
}

set fences {}
fence bus {u_ahb} $core_left $strip_bottom [fence_width u_ahb $core_left] $fence_height

# Weights, alignment and the combiner stand side by side over partitions 1 and 2, centred on
# their span at full height, the combiner to the east toward the output buffer, where it may
# reach under the SRAMs.
set middle [expr {($core_left + $core_right) / 2}]
set span_left [microns [[[lindex $partitions 1] getBBox] xMin]]
set span_right [microns [[[lindex $partitions 2] getBBox] xMax]]
set group_width 0.0
foreach unit {u_weight u_align u_combiner} {
    set group_width [expr {$group_width + [dict get $unit_area $unit] / $fence_utilization / $fence_height}]
}
set weight_left [expr {($span_left + $span_right - $group_width) / 2}]
set weight_width [fence_width u_weight $weight_left]
set align_left [expr {$weight_left + $weight_width}]
set align_width [fence_width u_align $align_left]
set combine_left [expr {$align_left + $align_width}]
fence weight {u_weight} $weight_left $strip_bottom $weight_width $fence_height
fence align {u_align} $align_left $strip_bottom $align_width $fence_height
fence combine {u_combiner} $combine_left $strip_bottom [fence_width u_combiner $combine_left] $fence_height

# clock generator and reset release in the south margin, below the channel between partitions 1 and 2
set clock_width 60.0
set clock_height [expr {$south_margin - $partition_halo}]
fence clock {u_clkgen u_rstsync} [expr {$middle - $clock_width / 2}] $core_bottom $clock_width $clock_height

# pins
# Each front-end bus lies under its own partition's front-end pins.
foreach partition $partitions {
    set span {}
    set ports {}
    foreach iterm [$partition getITerms] {
        if {![string match fe_data* [[$iterm getMTerm] getName]]} {
            continue
        }
        set box [$iterm getBBox]
        lappend span [microns [$box xMin]] [microns [$box xMax]]
        foreach bterm [[$iterm getNet] getBTerms] {
            lappend ports [$bterm getName]
        }
    }
    set span [lsort -real $span]
    set_io_pin_constraint -pin_names [get_ports $ports] -region bottom:[expr {[lindex $span 0] - 10}]-[expr {[lindex $span end] + 10}]
}

set_io_pin_constraint -pin_names [get_ports {clk_smp rst_n}] -region bottom:[expr {$middle - 10}]-[expr {$middle + 10}]

set strip_middle [expr {($strip_bottom + $core_top) / 2}]
set_io_pin_constraint -pin_names [get_ports {hclk hresetn ahb_*}] -region left:$strip_middle-[expr {$core_top - 10}]
set_io_pin_constraint -pin_names [get_ports {scan_*}] -region left:[expr {$strip_bottom + 10}]-[expr {$strip_middle - 10}]
set_io_pin_constraint -pin_names [get_ports {dec_*}] -region right:[expr {$strip_bottom + 10}]-[expr {$sram_bottom - $sram_halo - 10}]

place_pins -hor_layers Metal3 -ver_layers Metal2 -corner_avoidance 10

set_routing_layers -signal Metal1-TopMetal1

# record
set record [open $build/floorplan.rpt w]
set partition_area [expr {4 * $chan_width * $chan_height}]
set core_area [expr {$core_width * $core_height}]
puts $record [format "top cells %d um2 as synthesized, %.0f um2 with scan registers, SRAMs %.0f um2" [expr {round($cell_area)}] $scan_area $sram_area]
puts $record [format "partition %.2f x %.2f um, channels %.2f um" $chan_width $chan_height $channel]
foreach span $channel_spans {
    puts $record [format "channel x %.2f to %.2f um" {*}$span]
}
puts $record [format "south margin %.2f um, strip %.2f um" $south_margin $strip_height]
puts $record [format "core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height $die_width $die_height]
puts $record [format "utilization %.3f of the strip, %.3f of the core outside the partitions" \
    [expr {($scan_area + $sram_area) / ($core_width * $strip_height)}] \
    [expr {($scan_area + $sram_area) / ($core_area - $partition_area)}]]
puts $record [join $fences \n]
close $record

write_db $build/floorplan.odb
write_def $build/floorplan.def
