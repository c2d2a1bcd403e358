# wire and via parasitics, as the sign-off extraction takes them
# Resistance per micron is the kit's extraction rules' at each layer's minimum width, and each
# cut is the technology LEF's 20 ohms (4.0 and 2.2 ohms on the top vias). The platform's own
# figures put a tenth of that on every via, so that estimated and extracted timing parted from
# sign-off's. Capacitance per micron is the platform's fit to the same rules, taken 12% over
# nominal at the slow corner and 12% under at the fast one, as the sign-off corners take it.
set ::rc_scale {slow 1.12 typ 1.0 fast 0.88}
set ::rc_layers {
    Metal1 6.875E-04 1.0E-10
    Metal2 4.4E-04 1.69121E-04
    Metal3 4.4E-04 1.82832E-04
    Metal4 4.4E-04 1.66454E-04
    Metal5 4.4E-04 8.57431E-05
}
set ::rc_cuts {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

# A session without named corners times the one in CORNER, the slow one by default.
proc rc_corner_name {corner} {
    set name [$corner name]
    if {$name ni {slow typ fast}} {
        set name [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
    }
    return $name
}

foreach {layer ohms} $::rc_cuts {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
foreach sta_corner [sta::corners] {
    set scene [expr {[llength [sta::corners]] > 1 ? [list -corner [$sta_corner name]] : {}}]
    set scale [dict get $::rc_scale [rc_corner_name $sta_corner]]
    foreach {layer resistance capacitance} $::rc_layers {
        set_layer_rc {*}$scene -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    }
    set_wire_rc {*}$scene -signal -layer Metal3
    set_wire_rc {*}$scene -clock -layer Metal4
}

# Extraction with the kit's rules gives the nominal parasitics once, and each corner's file
# scales its capacitance unit.
proc extract_corners {stem corners} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef ${stem}_nominal.spef
    set channel [open ${stem}_nominal.spef]
    set text [read $channel]
    close $channel
    foreach corner $corners {
        set scale [dict get $::rc_scale $corner]
        set channel [open ${stem}_$corner.spef w]
        puts -nonewline $channel [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
        close $channel
    }
}
