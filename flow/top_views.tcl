source flow/top_timing.tcl

set design $::env(DESIGN)
set stage $::env(VIEW_STAGE)
set views $build/views
file mkdir $views
set ::clock_tree_built 1
read_db $build/$stage.odb
set block [ord::get_db_block]

# abstract
# Every layer that the top draws on is blocked over the whole die, TopMetal2 included, so that
# an integrator reaches the block only at its pins. The supply pins are the TopMetal2 straps.
if {$::env(VIEW) eq "lef"} {
    set lef $views/$design.lef
    write_abstract_lef -bloat_occupied_layers $lef

    set file [open $lef]
    set lines [split [read $file] \n]
    close $file
    set pin_layers {}
    set obs_layers {}
    set inside_obs 0
    set pin ""
    foreach line $lines {
        switch -- [lindex $line 0] {
            PIN {set pin [lindex $line 1]}
            OBS {set inside_obs 1}
            END {
                if {[lindex $line 1] eq $pin} {
                    set pin ""
                }
            }
            LAYER {
                if {$inside_obs} {
                    dict set obs_layers [lindex $line 1] 1
                } elseif {$pin ne ""} {
                    dict set pin_layers $pin [lindex $line 1] 1
                }
            }
        }
    }

    set faults {}
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
        if {![dict exists $obs_layers $layer]} {
            lappend faults "no obstruction on $layer"
        }
    }
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![dict exists $pin_layers $name]} {
            lappend faults "port $name has no pin"
        } elseif {[$bterm getSigType] in {POWER GROUND} && [dict keys [dict get $pin_layers $name]] ne "TopMetal2"} {
            lappend faults "supply $name is on [dict keys [dict get $pin_layers $name]]"
        }
    }
    set layers {}
    dict for {name used} $pin_layers {
        foreach layer [dict keys $used] {
            dict incr layers $layer
        }
    }
    puts "abstract: [dict size $pin_layers] pins ([join [lmap {layer count} $layers {string cat "$count on $layer"}] {, }]), obstructions on [dict keys $obs_layers]"
    if {[llength $faults]} {
        file delete $lef
        error "abstract of $design:\n[join $faults \n]"
    }
} else {
    # timing model, one corner a session
    # scan_en stays free as during the layout, so that the scan ports carry arcs. The sign-off
    # run's extraction of the corner is read where it exists. Otherwise the routing stage's is,
    # with its slow file for typ, since it writes one nominal extraction for all corners.
    set corner [lindex $corners 0]
    read_sdc $views/$design.sdc
    source flow/rc.tcl
    unset_case_analysis [get_ports scan_en]
    set spef $::env(SPEF)
    read_spef $spef

    set lib $views/${design}_$corner.lib
    write_timing_model -library_name ${design}_$corner -cell_name $design $lib
    puts "timing model: $corner, [llength [get_ports *]] ports, parasitics $spef"

    # forwarded decoder clock
    # The model writer traces no generated clock to an output port, so dec_clk gets a
    # clock-to-output arc from clk_smp here, like the decoder port's own arcs. Its times are the
    # arrivals of dec_clk at its pin over a grid of clk_smp slews and dec_clk loads. As in the
    # writer's arcs, the early times stand in the group with an sdf_cond, and they are taken
    # without the OCV derates, which the chip applies to the model. A load is timed right only
    # once the parasitics are read again after it is set.
    foreach bound {early late} {
        set_timing_derate -$bound 1.0 -cell_delay
        set_timing_derate -$bound 1.0 -net_delay
    }
    set slews {0.02 0.1 0.3 0.6}
    set loads {0.005 0.01 0.05 0.1}
    set fall_edge [expr {[get_property [get_clocks dec_clk] period] / 2.0}]
    set tables {}
    foreach load $loads {
        set_load $load [get_ports dec_clk]
        read_spef $spef
        foreach slew $slews {
            set_input_transition $slew [get_ports clk_smp]
            with_output_to_variable text {report_arrival -digits 5 [get_ports dec_clk]}
            if {![regexp {\(dec_clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> rise_early rise_late]
                    || ![regexp {\(dec_clk v\) r \S+ f (-?[0-9.]+):(-?[0-9.]+)} $text -> fall_early fall_late]} {
                error "no arrival of dec_clk at its pin:\n$text"
            }
            dict lappend tables rise_early $rise_early
            dict lappend tables rise_late $rise_late
            dict lappend tables fall_early [expr {$fall_early - $fall_edge}]
            dict lappend tables fall_late [expr {$fall_late - $fall_edge}]
            if {$slew == [lindex $slews 0]} {
                dict lappend tables rise_slew [get_property [get_ports dec_clk] slew_max_rise]
                dict lappend tables fall_slew [get_property [get_ports dec_clk] slew_max_fall]
            }
        }
    }

    # Tables are indexed by slew, then load, while the loop above ran by load.
    proc by_slew {values rows columns} {
        set lines {}
        for {set row 0} {$row < $rows} {incr row} {
            set line {}
            for {set column 0} {$column < $columns} {incr column} {
                lappend line [format %.5f [lindex $values [expr {$column * $rows + $row}]]]
            }
            lappend lines "\"[join $line ,]\""
        }
        join $lines ", \\\n"
    }
    set rows [llength $slews]
    set columns [llength $loads]
    set rise_slews "\"[join [lmap value [dict get $tables rise_slew] {format %.5f $value}] ,]\""
    set fall_slews "\"[join [lmap value [dict get $tables fall_slew] {format %.5f $value}] ,]\""
    set groups ""
    foreach bound {early late} {
        append groups "      timing() {\n        related_pin : \"clk_smp\";\n        timing_type : rising_edge;\n"
        if {$bound eq "early"} {
            append groups "        sdf_cond : \"1'b1\";\n"
        }
        append groups "        cell_rise(dec_clk_delay) {\n          values([by_slew [dict get $tables rise_$bound] $rows $columns]);\n        }\n"
        append groups "        rise_transition(dec_clk_slew) {\n          values($rise_slews);\n        }\n"
        append groups "        cell_fall(dec_clk_delay) {\n          values([by_slew [dict get $tables fall_$bound] $rows $columns]);\n        }\n"
        append groups "        fall_transition(dec_clk_slew) {\n          values($fall_slews);\n        }\n      }\n"
    }
    set templates "  lu_table_template(dec_clk_delay) {\n    variable_1 : input_net_transition;\n    variable_2 : total_output_net_capacitance;\n"
    append templates "    index_1(\"[join $slews ,]\");\n    index_2(\"[join $loads ,]\");\n  }\n"
    append templates "  lu_table_template(dec_clk_slew) {\n    variable_1 : total_output_net_capacitance;\n    index_1(\"[join $loads ,]\");\n  }\n"

    set channel [open $lib]
    set lines [split [read $channel] \n]
    close $channel
    set cell_line [lsearch -regexp $lines "^  cell \\(\"?$design\"?\\)"]
    set pin_line [lsearch -regexp $lines {^    pin\("?dec_clk"?\)}]
    if {$cell_line < 0 || $pin_line < 0} {
        error "no cell $design or no pin dec_clk in $lib"
    }
    set pin_end [lsearch -start $pin_line -exact $lines "    \}"]
    set lines [linsert $lines $pin_end {*}[split [string trimright $groups \n] \n]]
    set lines [linsert $lines $cell_line {*}[split [string trimright $templates \n] \n]]
    set channel [open $lib w]
    puts -nonewline $channel [join $lines \n]
    close $channel

    # record of the arrivals at 0.1 ns on clk_smp and 10 fF on every decoder output, which the
    # read-back checks
    set at [expr {[lsearch $loads 0.01] * $rows + [lsearch $slews 0.1]}]
    set record [open $views/${design}_$corner.dec_clk.txt w]
    foreach key {rise_early rise_late fall_early fall_late} {
        puts $record [format "dec_clk %s %.5f" $key [lindex [dict get $tables $key] $at]]
    }
    set_load 0.01 [get_ports {dec_clk dec_valid dec_sob dec_llr*}]
    set_input_transition 0.1 [get_ports clk_smp]
    read_spef $spef
    foreach port {dec_valid dec_sob dec_llr[0]} {
        with_output_to_variable text [list report_arrival -digits 5 [get_ports $port]]
        if {[regexp {\(clk_half \^\) r (-?[0-9.]+):(-?[0-9.]+) f (-?[0-9.]+):(-?[0-9.]+)} $text -> rise_early rise_late fall_early fall_late]} {
            puts $record [format "%s rise_early %.5f\n%s rise_late %.5f\n%s fall_early %.5f\n%s fall_late %.5f" \
                $port $rise_early $port $rise_late $port $fall_early $port $fall_late]
        }
    }
    close $record
    puts "timing model: dec_clk arc from clk_smp added, [join [lmap {key value} [concat {*}[lmap key {rise_early rise_late} {list $key [lindex [dict get $tables $key] $at]}]] {format "%s %.3f" $key $value}] {, }] ns at 0.1 ns and 10 fF"
}
