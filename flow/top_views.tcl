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
    # scan_en stays free as during the layout, so that the scan ports carry arcs. No typ
    # extraction is written, and the slow SPEF serves that corner because both come from one
    # nominal rules file.
    set corner [lindex $corners 0]
    read_sdc $views/$design.sdc
    source $::env(PLATFORM_DIR)/setRC.tcl
    unset_case_analysis [get_ports scan_en]
    read_spef $build/${stage}_[expr {$corner eq "typ" ? "slow" : $corner}].spef

    write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
    puts "timing model: $corner, [llength [get_ports *]] ports"
}
