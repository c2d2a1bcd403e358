source flow/common.tcl
read_db $build/$::env(VIEW_STAGE).odb

set lef $build/views/$design.lef
write_abstract_lef -bloat_occupied_layers $lef

# The TopMetal1 straps are the supply pins, so that layer keeps no obstruction and the top can
# drop its TopMetal2 vias onto them. Metal1 to Metal5 stay blocked over the whole block.
set file [open $lef]
set lines [split [read $file] \n]
close $file
set kept {}
set inside_obs 0
set skipping 0
foreach line $lines {
    set word [lindex $line 0]
    if {$word eq "OBS"} {
        set inside_obs 1
    } elseif {$inside_obs && $word eq "END"} {
        set inside_obs 0
        set skipping 0
    } elseif {$inside_obs && $word eq "LAYER"} {
        set skipping [expr {[lindex $line 1] eq "TopMetal1"}]
    }
    if {!$skipping} {
        lappend kept $line
    }
}
set file [open $lef w]
puts -nonewline $file [join $kept \n]
close $file

# layers of the pins and obstructions
set pin_layers {}
set obs_layers {}
set inside_obs 0
foreach line $kept {
    switch -- [lindex $line 0] {
        OBS {set inside_obs 1}
        END {set inside_obs 0}
        LAYER {
            if {$inside_obs} {
                dict incr obs_layers [lindex $line 1]
            } else {
                dict incr pin_layers [lindex $line 1]
            }
        }
    }
}
puts "abstract: pins on [dict keys $pin_layers], obstructions on [dict keys $obs_layers]"
if {[dict exists $obs_layers TopMetal1] || [dict exists $obs_layers TopMetal2]} {
    error "the abstract blocks a layer above Metal5"
}
