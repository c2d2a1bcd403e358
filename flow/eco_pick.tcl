source flow/top_timing.tcl
set ::clock_tree_built 1
set corner [lindex $corners 0]
read_db $build/final.odb
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $build/final_$corner.spef

set block [ord::get_db_block]
set count $::env(COUNT)
set reach [dbu $::env(REACH_UM)]

proc plain {name} {
    string map {\\ ""} $name
}

proc centre {iterm} {
    set box [$iterm getBBox]
    list [$box xCenter] [$box yCenter]
}

proc upper_layers {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set layers {}
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        set layer [expr {[$shape isVia] ? [[expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}] getTopLayer] : [$shape getTechLayer]}]
        if {[$layer getRoutingLevel] > 4 && [$layer getName] ni $layers} {
            lappend layers [$layer getName]
        }
    }
    return $layers
}

# free spare delay cells: input on a tie cell, output open
set spares {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne "sg13g2_dlygate4sd3_1"} {
        continue
    }
    set input [$inst findITerm A]
    set tie [$input getNet]
    if {[[$inst findITerm X] getNet] ne "NULL" || $tie eq "NULL"} {
        continue
    }
    set tied 0
    foreach iterm [$tie getITerms] {
        if {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
            set tied 1
        }
    }
    if {$tied} {
        dict set spares [$inst getName] [centre $input]
    }
}
if {![dict size $spares]} {
    error "no free spare delay cell (spare_*, sg13g2_dlygate4sd3_1) in $build/final.odb"
}

# register data pins by hold slack
# Only the D pins of the top's registers count. The scan inputs, the resets and the partitions'
# pins are left out.
set report [open $::env(REPORT) w]
puts $report "hold slack at the $corner corner, func mode, $build/final.odb; [dict size $spares] free spare delay cells"
puts $report [format "%-8s %-56s %-32s %-16s %s" slack pin net spare "distance (um)"]
set chosen {}
set seen 0
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port] || [get_name $pin] ne "D"} {
        continue
    }
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    if {$inst eq "NULL" || ![[$inst getMaster] isSequential]} {
        continue
    }
    set iterm [$inst findITerm D]
    set net [$iterm getNet]
    lassign [centre $iterm] x y
    set best -
    set best_distance 0
    dict for {name place} $spares {
        set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
        if {$best eq "-" || $distance < $best_distance} {
            set best $name
            set best_distance $distance
        }
    }
    set upper [upper_layers $net]
    set note ""
    if {[llength $chosen] >= $count} {
        set note ""
    } elseif {$best eq "-"} {
        set note "skipped, no free spare left"
    } elseif {[llength $upper]} {
        set note "skipped, its net is wired on [join $upper {, }]"
    } elseif {$best_distance > $reach} {
        set note "skipped, no free spare within $::env(REACH_UM) um"
    } else {
        set note "chosen"
        lappend chosen [list $best [plain "[$inst getName]/D"]]
        dict unset spares $best
    }
    puts $report [format "%8.3f %-56s %-32s %-16s %6.1f  %s" [get_property $path slack] [plain "[$inst getName]/D"] \
        [plain [$net getName]] $best [microns $best_distance] $note]
    if {[incr seen] >= 2 * $count && [llength $chosen] >= $count} {
        break
    }
}
close $report

set list_file [open $::env(OUT) w]
puts $list_file "# spare delay cells before $count register D pins with the least hold slack at the $corner corner"
puts $list_file "# of the routed top, each on the nearest free spare within $::env(REACH_UM) um, from make eco-pick-oronsay_mrc"
foreach pair $chosen {
    puts $list_file "insert [lindex $pair 0] before [lindex $pair 1]"
}
close $list_file
