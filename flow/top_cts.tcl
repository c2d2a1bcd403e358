source flow/top_timing.tcl
source tools/net_layers.tcl
open_stage place
set_dont_use $dont_use

set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]

# a buffer in front of the given loads, all on one net
proc add_buffer {name master x y loads {type CLOCK}} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    set old [[lindex $loads 0] getNet]
    set net [odb::dbNet_create $::block ${name}_net]
    $net setSigType $type
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    [$inst findITerm A] connect $old
    [$inst findITerm X] connect $net
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    lappend ::clock_cells $inst
    return $inst
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            if {![$iterm isOutputSignal]} {
                lappend loads $iterm
            }
        }
    }
    return $loads
}

proc output_net {inst} {
    [$inst findITerm X] getNet
}

set record [open $build/cts.tree.rpt w]

# places from the floorplan
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "mrc_chan"} {
        lappend partitions [list [[$inst getBBox] xMin] $inst]
    }
}
set partitions [lmap entry [lsort -integer -index 0 $partitions] {lindex $entry 1}]
set west_channel [expr {([microns [[[lindex $partitions 0] getBBox] xMax]] + [microns [[[lindex $partitions 1] getBBox] xMin]]) / 2}]
set east_channel [expr {([microns [[[lindex $partitions 2] getBBox] xMax]] + [microns [[[lindex $partitions 3] getBBox] xMin]]) / 2}]
set strip_bottom ""
foreach row [$block getRows] {
    set y [microns [lindex [$row getOrigin] 1]]
    if {$y > [microns [[[lindex $partitions 0] getBBox] yMax]] && ($strip_bottom eq "" || $y < $strip_bottom)} {
        set strip_bottom $y
    }
}
set muxes {clk_smp u_clkgen.u_mux_smp.u_cell clk_half u_clkgen.u_mux_half.u_cell clk_qtr u_clkgen.u_mux_qtr.u_cell}
set middle [microns [lindex [[$block findInst u_clkgen.u_mux_half.u_cell] getLocation] 0]]

# The scan chains' lockup latches are held from repair, but the tree must move their clock pins.
set lockup_latches {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] && [[$inst getMaster] getName] eq "sg13g2_dllrq_1"} {
        $inst setDoNotTouch 0
        lappend lockup_latches $inst
    }
}

# pin buffer
# Port buffering leaves clock inputs alone, so clk_smp gets its buffer here. It drives the
# dividers and all three bypass muxes, so every branch carries its delay alike.
set clock_cells {}
set pin_box [[$block findBTerm clk_smp] getBBox]
add_buffer clk_smp_pin sg13g2_buf_16 [microns [$pin_box xMin]] 3.78 [loads_of [[$block findBTerm clk_smp] getNet]]

# trunk
# Each of clk_smp and clk_half leaves the clock generator on three drivers. Two run along the
# south margin to the feet of the channels between partitions 0 and 1 and between 2 and 3, where
# a buffer drives the wire up the channel to both partitions' clock pins. The third runs up the
# centre channel to the strip, whose own sinks get a tree from there. clk_qtr has sinks only in
# the strip and takes the centre branch alone.
set trunk_cell sg13g2_buf_16
set strip_nets {}
set climb_nets {}
set branch_drivers {}
# The strip's three entry buffers stand 60 um apart, clk_qtr toward the weight engine, because
# their roots crowded Metal3 where all three met.
set entry_offsets {clk_smp 0 clk_half 60 clk_qtr -60}
set row 7.56
foreach {clock mux} $muxes {
    set root [output_net [$block findInst $mux]]
    set west {}
    set east {}
    set strip {}
    foreach iterm [loads_of $root] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq "mrc_chan"} {
            if {[microns [[$inst getBBox] xMin]] < $middle} {
                lappend west $iterm
            } else {
                lappend east $iterm
            }
        } else {
            lappend strip $iterm
        }
    }

    set entry [add_buffer ${clock}_strip $trunk_cell [expr {$middle + [dict get $entry_offsets $clock]}] $strip_bottom $strip]
    set centre [add_buffer ${clock}_centre $trunk_cell $middle $row [list [$entry findITerm A]]]
    lappend strip_nets [output_net $entry]
    lappend climb_nets [output_net $centre]
    dict set branch_drivers $clock strip $centre
    if {[llength $west]} {
        set foot [add_buffer ${clock}_west_foot $trunk_cell $west_channel $row $west]
        lappend climb_nets [output_net $foot]
        dict set branch_drivers $clock west [add_buffer ${clock}_west $trunk_cell [expr {$middle - 30}] $row [list [$foot findITerm A]]]
    }
    if {[llength $east]} {
        set foot [add_buffer ${clock}_east_foot $trunk_cell $east_channel $row $east]
        lappend climb_nets [output_net $foot]
        dict set branch_drivers $clock east [add_buffer ${clock}_east $trunk_cell [expr {$middle + 30}] $row [list [$foot findITerm A]]]
    }
    set row [expr {$row + 3.78}]
}
global_connect

# The climbs up the channels run on TopMetal1, whose resistance is a fortieth of Metal4's. On
# the lower layers a climb of about 600 um to two partition pins gave 0.63 ns of slew at the pins.
hold_net_layers TopMetal1 [lmap net $climb_nets {$net getName}]
detailed_placement
foreach inst $clock_cells {
    $inst setPlacementStatus FIRM
}

# reset climbs
# The partitions' rst_n pins leave the reset tree that repair builds through the strip and take
# a branch of their own from the reset's last gate in the clock generator's region
# (flow/top_reset_climbs.tcl). Through the strip the reset reached the west partitions' rst_n
# pins 3.6 ns after the clock in D2K's run D3, and 3.491 ns in the grade's strip of release 1.8,
# where the partition's budget is 3.45 ns.
set reset_climbs 1
if {[info exists ::env(TOP_SETTINGS)]} {
    source $::env(TOP_SETTINGS)
}
if {$reset_climbs} {
    source flow/top_reset_climbs.tcl
    lassign [reset_climbs $partitions $west_channel $east_channel [expr {$row + 3.78}] $trunk_cell] source root feet climbs removed
    global_connect
    hold_net_layers TopMetal1 [lmap net $climbs {$net getName}]
    detailed_placement
    foreach inst [list $root {*}$feet] {
        $inst setPlacementStatus FIRM
    }
    puts $record [format "reset climbs from %s (%s), %d cells of the old branches removed: %s" [$source getName] \
        [[$source getMaster] getName] [llength $removed] [join $removed {, }]]
}


# matched delay on the clk_smp branch
# The clk_smp branch gets delay cells behind its mux until it leaves the clock generator level
# with the clk_half branch, which starts behind the divider register.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set half_pin [get_pins u_clkgen.u_mux_half.u_cell/X]
set smp_tail [$block findInst u_clkgen.u_mux_smp.u_cell]
set match_cells {}
for {set step 0} {$step < 6} {incr step} {
    set tail_pin [get_pins [$smp_tail getName]/X]
    set lag [expr {[lindex [arrival_at $half_pin clk_half slow] 1] - [lindex [arrival_at $tail_pin clk_smp slow] 1]}]
    if {$lag < 0.06} {
        break
    }
    set cell [expr {$lag > 0.3 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_2"}]
    set smp_tail [add_buffer clk_smp_match$step $cell [expr {$middle - 12}] 22.68 [loads_of [output_net $smp_tail]]]
    lappend match_cells $cell
    global_connect
    detailed_placement
    estimate_parasitics -placement
}
puts $record [format "clk_smp matched delay: %d cells, %.3f ns behind clk_half at the slow corner" $step [expr {-$lag}]]

# matched delay on the bypass legs
# In shift the clk_half and clk_qtr muxes pass clk_smp without the divider, so each bypass leg
# gets the same cells as the clk_smp branch, and the three branches leave level in both modes.
set bypass_legs {}
foreach branch {half qtr} {
    set leg [[$block findInst u_clkgen.u_mux_$branch.u_cell] findITerm A1]
    set step 0
    foreach cell $match_cells {
        set leg [[add_buffer clk_${branch}_bypass$step $cell [expr {$middle - 12}] [expr {26.46 + 3.78 * ($branch eq "qtr")}] [list $leg]] findITerm A]
        incr step
    }
    dict set bypass_legs $branch [list $leg $step]
}
puts $record "bypass legs: [llength $match_cells] matched cells each on clk_half and clk_qtr"
global_connect
detailed_placement

# A leg stands in for its divider, and the balance below evens out whatever lag is left between
# the divider and the clk_smp branch in func alone. Each leg therefore also has to reach its mux
# no earlier than the divider's output does. With one matched cell the clk_half leg came 0.15 ns
# ahead of the divider, and in shift the partitions' clk_half pins 0.165 ns ahead of clk_smp
# (run R15f), so each leg gets buffers until it is within 0.04 ns of its divider.
foreach branch {half qtr} {
    lassign [dict get $bypass_legs $branch] leg step
    set mux [$block findInst u_clkgen.u_mux_$branch.u_cell]
    for {set trim 0} {$trim < 4} {incr trim} {
        estimate_parasitics -placement
        set divider [lindex [arrival_at [get_pins [$mux getName]/A0] clk_smp slow] 1]
        set bypass [lindex [arrival_at [get_pins [$mux getName]/A1] clk_smp slow] 1]
        if {$divider eq "" || $bypass eq ""} {
            error "no arrival at the clk_$branch mux: divider '$divider', bypass leg '$bypass'"
        }
        set short [expr {$divider - $bypass}]
        if {$short < 0.04} {
            break
        }
        set leg [[add_buffer clk_${branch}_bypass$step sg13g2_buf_2 [expr {$middle - 12}] [expr {26.46 + 3.78 * ($branch eq "qtr")}] [list $leg]] findITerm A]
        incr step
        global_connect
        detailed_placement
    }
    puts $record [format "clk_%s bypass leg: %d cells, %.3f ns ahead of the divider at the slow corner" $branch $step $short]
}

# strip trees and the bus clock
# Only the strip nets and hclk get a tree, so the trunk stays as drawn. The tree builder counts
# the insertion that the partitions' timing views give, so it is never asked to ignore it.
set tree_cluster_size 8
set tree_max_skew 0.2
set hclk_net [[$block findBTerm hclk] getNet]
foreach iterm [$hclk_net getITerms] {
    if {[$iterm isOutputSignal]} {
        set hclk_net [[[$iterm getInst] findITerm X] getNet]
    }
}

# clock gates
# The tree builder leaves a net behind a gate unbuilt unless it is listed. Built in the same call
# as the strip nets, the gated banks came 0.6 to 1.2 ns after the free sinks, so each gate's
# subtree is built first. The strip's trees then count the time behind each gate as the gate's
# insertion, and every gated bank is balanced with the free sinks through its gate.
set gated_nets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm GCLK] eq "NULL"} {
        continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} {
        lappend gated_nets [$net getName]
    }
}
puts $record "clock gates: [llength $gated_nets] gated nets"

estimate_parasitics -placement
clock_tree_synthesis -clk_nets $gated_nets -sink_clustering_size $tree_cluster_size -max_skew $tree_max_skew
set_propagated_clock [all_clocks]
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [concat [lmap net $strip_nets {$net getName}] [$hclk_net getName]] \
    -sink_clustering_size $tree_cluster_size -max_skew $tree_max_skew
set_propagated_clock [all_clocks]

# fanout of the built trees
# The tree builder can leave more loads on a tree net than the Liberty's fanout limit of 8 (14
# on clk_qtr's strip entry in release 1.1's first routing). Such a net's loads are split by
# place into groups under a buffer each.
set fanout_limit 8
set split 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set loads [loads_of $net]
    if {[llength $loads] <= $fanout_limit} {
        continue
    }
    set ordered {}
    foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] x y
        lappend ordered [list $x $iterm]
    }
    set ordered [lmap entry [lsort -integer -index 0 $ordered] {lindex $entry 1}]
    set groups [expr {([llength $ordered] + $fanout_limit - 1) / $fanout_limit}]
    set size [expr {([llength $ordered] + $groups - 1) / $groups}]
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $ordered [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
        set sum_x 0
        set sum_y 0
        foreach iterm $members {
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        add_buffer clock_split_$split sg13g2_buf_16 [microns [expr {$sum_x / [llength $members]}]] \
            [microns [expr {$sum_y / [llength $members]}]] $members
        incr split
    }
}
puts $record "tree nets over the fanout limit: $split buffers added"
global_connect
detailed_placement
estimate_parasitics -placement

# hclk is not balanced with the sample clocks. In func their crossings are bounded without
# clock latency, and in shift the two pins may differ by the skew that the test clocking allows,
# which the scan links bridge with lockup latches.

# branch arrivals at the slow corner
# A partition's arrival is that at its clock pin plus the insertion in its timing view. The strip's
# is the mean over its registers.
proc strip_arrival {clock} {
    set times {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        if {[get_property [get_property $pin instance] is_macro]} {
            continue
        }
        set arrival [arrival_at $pin $clock slow]
        if {[llength $arrival]} {
            lappend times [lindex $arrival 1]
        }
    }
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# The two clocks of a partition are balanced at its pins, so both take the same internal
# insertion, the mean of the two clocks' in its timing view.
proc partition_arrival {clock side} {
    set times {}
    set partitions [expr {$side eq "west" ? [lrange $::partitions 0 1] : [lrange $::partitions 2 3]}]
    foreach partition $partitions {
        set inside {}
        foreach port {clk_smp clk_half} {
            set pin [get_pins [$partition getName]/$port]
            lappend inside [view_insertion slow $port [get_property $pin slew_max]]
        }
        set pin [get_pins [$partition getName]/$clock]
        lappend times [expr {[lindex [arrival_at $pin $clock slow] 1] + ([lindex $inside 0] + [lindex $inside 1]) / 2}]
    }
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

proc branch_arrivals {} {
    set found {}
    dict for {clock branches} $::branch_drivers {
        dict for {branch driver} $branches {
            dict set found "$clock $branch" [expr {$branch eq "strip" ? [strip_arrival $clock] : [partition_arrival $clock $branch]}]
        }
    }
    return $found
}

# balance
# Every branch that arrives early gets a delay cell in front of its driver at the clock
# generator, until all meet the latest within a tenth of a nanosecond.
set arrivals [branch_arrivals]
puts $record "branches at the slow corner, before balancing (ns)"
dict for {branch time} $arrivals {
    puts $record [format "  %-16s %6.3f" $branch $time]
}
# The partitions' branches are held to half of the 0.1 ns share, so that the two clocks stay
# within the share at the fast corner too, where the divider and the matched cells scale apart.
for {set round 0} {$round < 12} {incr round} {
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    set moved 0
    dict for {branch time} $arrivals {
        set lag [expr {$latest - $time}]
        lassign $branch clock side
        set tolerance [expr {$side eq "strip" ? 0.1 : 0.05}]
        if {$lag < $tolerance} {
            continue
        }
        set driver [dict get $branch_drivers $clock $side]
        set cell [expr {$lag > 0.7 ? "sg13g2_dlygate4sd3_1" : ($lag > 0.35 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_2")}]
        lassign [$driver getLocation] x y
        add_buffer ${clock}_${side}_delay$round $cell [microns $x] [microns $y] [list [$driver findITerm A]]
        set moved 1
    }
    if {!$moved} {
        break
    }
    global_connect
    detailed_placement
    estimate_parasitics -placement
    set arrivals [branch_arrivals]
}
puts $record "after balancing"
dict for {branch time} $arrivals {
    puts $record [format "  %-16s %6.3f" $branch $time]
}
foreach side {west east} {
    puts $record [format "clk_half after clk_smp at the %s partitions' pins by %.3f ns" $side \
        [expr {[dict get $arrivals "clk_half $side"] - [dict get $arrivals "clk_smp $side"]}]]
}
foreach inst $clock_cells {
    $inst setPlacementStatus FIRM
}
set_dont_touch [lmap inst $clock_cells {get_cells [$inst getName]}]
foreach inst $lockup_latches {
    $inst setDoNotTouch 1
}


# Port delays count from the mean clock arrival at the registers, which exists only now, so the
# constraints are read again with the tree in place.
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

# forwarded decoder clock
# The port buffer is hung on the clk_half tree net near the port that leaves the most room in
# the window of 0.6 ns each way (the skew limit) around the mean arrival at the clk_half
# registers. The window is measured here, because a timer takes no data check at a port on
# which a clock is defined.
set window 0.6
proc port_window_slack {} {
    lassign [arrival_at [get_ports dec_clk] dec_clk slow] early late
    set mean [strip_arrival clk_half]
    expr {$::window - max($late - $mean, $mean - $early)}
}

set port [$block findBTerm dec_clk]
set port_buffer [[lindex [[$port getNet] getITerms] 0] getInst]
lassign [[$port getBBox] xMin] port_x
set port_y [[$port getBBox] yMin]
set half_mean [strip_arrival clk_half]
# Only nets of the free clk_half tree qualify, reached from the strip's entry buffer through
# buffers alone. A net behind a clock gate stops with its bank, and in release 1.1's first
# routing the port was hung on one and dec_clk stood still.
set free_nets {}
set pending [list [output_net [$block findInst clk_half_strip]]]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend free_nets $net
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            continue
        }
        set next [[[$iterm getInst] findITerm X] getNet]
        if {$next ne "NULL"} {
            lappend pending $next
        }
    }
}
set candidates {}
foreach net $free_nets {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq "" || [$driver getInst] eq $port_buffer} {
        continue
    }
    lassign [[$driver getInst] getLocation] x y
    if {[microns [expr {abs($port_x - $x) + abs($port_y - $y)}]] > 800} {
        continue
    }
    set arrival [arrival_at [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] clk_half slow]
    if {[llength $arrival]} {
        lappend candidates [list [expr {abs([lindex $arrival 1] - ($half_mean - 0.3))}] $net]
    }
}
set input [$port_buffer findITerm A]
set best [list [port_window_slack] [$input getNet]]
foreach candidate [lrange [lsort -real -index 0 $candidates] 0 5] {
    set net [lindex $candidate 1]
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    set slack [port_window_slack]
    if {$slack > [lindex $best 0]} {
        set best [list $slack $net]
    }
}
$input disconnect
$input connect [lindex $best 1]
puts $record [format "dec_clk buffer on %s, %.3f ns to the nearer end of its window" [[lindex $best 1] getName] [lindex $best 0]]

close $record

set report [open $build/cts.timing.rpt w]
puts $report "before repair"
foreach scene $corners {
    puts $report [timing_by_clock max $scene]
    puts $report [timing_by_clock min $scene]
}
flush $report

# timing repair at both corners
# The repair times the functional mode alone, with scan_en held low. Scan links and capture are
# timed at the tester clock by the shift repair on the routed layout. Hold into the SRAMs needs
# the larger margin, and extraction took up to 0.016 ns of a 0.1 ns margin at the fast corner
# in release 1.1's first routing, so the repair aims at 0.12 ns. Hold repair may use the delay
# cells, each of which holds as much as seven or eight of the smallest buffers.
set setup_margin 0.05
set hold_margin 0.12
set hold_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
repair_design -case_ports
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
puts $report "after repair"
foreach scene $corners {
    puts $report [timing_by_clock max $scene]
    puts $report [timing_by_clock min $scene]
}
close $report
report_checks -path_delay max -group_path_count 2 -fields {slew cap fanout} -digits 3 >> $build/cts.timing.rpt
report_checks -path_delay min -group_path_count 2 -fields {slew cap fanout} -digits 3 >> $build/cts.timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/cts.timing.rpt
report_design_area >> $build/cts.timing.rpt

write_db $build/cts.odb
write_def $build/cts.def
