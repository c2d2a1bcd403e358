set build $::env(BUILD_DIR)

# libraries
# CORNERS names one corner or several. Divided and forwarded clocks are judged with one corner
# loaded, because a session with several mixes their latencies.
set corners [expr {[info exists ::env(CORNERS)] && $::env(CORNERS) ne "" ? $::env(CORNERS) : "slow"}]
set sram_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
foreach corner $corners {
    set scene [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    read_liberty {*}$scene $::env(LIB_[string toupper $corner])
    foreach macro $::env(MACROS) {
        read_liberty {*}$scene $::env(SRAM_DIR)/lib/${macro}_[dict get $sram_corner $corner].lib
    }
    read_liberty {*}$scene $::env(CHAN_LIB_[string toupper $corner])
}

# With the extraction rules read, estimates foretell the extraction and follow the layers given
# to a net. By the wire values alone, a clock climb on TopMetal1 read 0.63 ns of slew at its
# pins, against 0.15 ns once globally routed.
proc open_stage {stage} {
    read_db $::build/$stage.odb
    read_sdc $::env(SDC)
    source flow/rc.tcl
    set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    pad_spares 2
}

# free sites on either side of each spare cell
# The database keeps no placement padding, so every stage sets it again when it opens its
# checkpoint. The filler placement leaves padded sites empty, so it runs with none.
proc pad_spares {sites} {
    set spares [get_cells -quiet spare_*]
    if {[llength $spares]} {
        set_placement_padding -instances $spares -left $sites -right $sites
    }
}

proc dbu {microns} {
    expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc microns {dbu} {
    expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

set dont_use {sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill* sg13g2_decap* sg13g2_ebufn* sg13g2_einvn*}

proc entry {values key default} {
    expr {[dict exists $values $key] ? [dict get $values $key] : $default}
}

# worst and total slack by the clock of the end
proc timing_by_clock {delay {scene ""}} {
    set worst {}
    set total {}
    set count {}
    set where [expr {$scene eq "" || [llength $::corners] == 1 ? {} : [list -corner $scene]}]
    foreach path [find_timing_paths -path_delay $delay {*}$where -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set clock [get_property $path endpoint_clock]
        set clock [expr {$clock eq "" ? "unclocked" : [get_name $clock]}]
        set slack [get_property $path slack]
        if {![dict exists $worst $clock] || $slack < [dict get $worst $clock]} {
            dict set worst $clock $slack
        }
        if {$slack < 0} {
            dict incr count $clock
            dict set total $clock [expr {[entry $total $clock 0.0] + $slack}]
        }
    }
    set kind [expr {$delay eq "max" ? "setup" : "hold"}]
    set lines {}
    foreach clock [lsort [dict keys $worst]] {
        lappend lines [format "%-5s %-9s %-5s wns %8.3f ns  tns %10.3f ns  failing %d" $scene $clock $kind \
            [dict get $worst $clock] [entry $total $clock 0.0] [entry $count $clock 0]]
    }
    return [join $lines \n]
}

# clock arrival at a pin, early and late, for one clock
proc arrival_at {pin clock {scene ""}} {
    set where [expr {$scene eq "" || [llength $::corners] == 1 ? {} : [list -scene $scene]}]
    with_output_to_variable text [list report_arrival {*}$where -digits 4 $pin]
    foreach {match name early late} [regexp -all -inline {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text] {
        if {$name eq $clock} {
            return [list $early $late]
        }
    }
    return {}
}

# internal insertion of the partition, from the max_clock_tree_path arc of its timing view at
# the slew that its clock pin sees
proc view_insertion {corner port slew} {
    set channel [open $::env(CHAN_LIB_[string toupper $corner])]
    set text [read $channel]
    close $channel
    set start [string first "pin(\"$port\")" $text]
    if {$start < 0} {
        return 0.0
    }
    set end [string first "pin(" $text [expr {$start + 5}]]
    set block [string range $text $start [expr {$end < 0 ? "end" : $end}]]
    set at [string first max_clock_tree_path $block]
    if {$at < 0 || ![regexp {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"} [string range $block $at end] -> template numbers]} {
        return 0.0
    }
    set at [string first "lu_table_template($template)" $text]
    regexp {index_1\("([^"]*)"} [string range $text $at end] -> index
    set values [split [string map {" " ""} $numbers] ,]
    set index [split [string map {" " ""} $index] ,]
    if {$slew <= [lindex $index 0]} {
        return [lindex $values 0]
    }
    for {set i 1} {$i < [llength $index]} {incr i} {
        set high [lindex $index $i]
        if {$slew <= $high || $i == [llength $index] - 1} {
            set low [lindex $index [expr {$i - 1}]]
            set share [expr {($slew - $low) / ($high - $low)}]
            return [expr {[lindex $values [expr {$i - 1}]] + $share * ([lindex $values $i] - [lindex $values [expr {$i - 1}]])}]
        }
    }
}
