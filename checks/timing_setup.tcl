set corner $::env(CORNER)

proc env_list {name} {
    expr {[info exists ::env($name)] ? $::env($name) : {}}
}

# clock pins of registers and macros, with the net that feeds each
proc clock_sinks {} {
    set sinks [all_registers -edge_triggered -clock_pins]
    set names [lmap pin $sinks {get_full_name $pin}]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
            if {[get_property $pin is_clock] && [get_full_name $pin] ni $names} {
                lappend sinks $pin
            }
        }
    }
    return $sinks
}

# A tree leaves every clock net with a few sinks, where placement leaves one net per clock
# that drives hundreds of them. More than 64 sinks on one net is taken as no tree.
proc is_block {pin} {
    [[[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]] getMaster] isBlock
}

proc clock_tree_fanout {} {
    set fanout {}
    foreach pin [clock_sinks] {
        set net [get_nets -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        dict incr fanout [get_full_name $net]
    }
    set worst {"" 0}
    dict for {net count} $fanout {
        if {$count > [lindex $worst 1]} {
            set worst [list $net $count]
        }
    }
    return $worst
}

# layout
foreach lef [env_list LEFS] {
    read_lef $lef
}
foreach lib [env_list LIBS] {
    read_liberty $lib
}
read_def $::env(DEF)
puts "layout: $::env(DEF), corner $corner"

lassign [clock_tree_fanout] widest_net widest_fanout
set ::clock_tree_built [expr {$widest_fanout <= 64}]
puts [format "clock tree: %s (widest clock net %s, %d sinks)" \
    [expr {$::clock_tree_built ? "built" : "none"}] $widest_net $widest_fanout]

# parasitics
source flow/rc.tcl
set spef [env_list SPEF]
if {$spef ne "" && [file exists $spef]} {
    read_spef $spef
    set parasitics "extracted ($spef)"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}
puts "parasitics: $parasitics"

# The constraints are read after the parasitics, so that port budgets measured against the
# mean clock arrival see the same wires as the report.
read_sdc $::env(SDC)
