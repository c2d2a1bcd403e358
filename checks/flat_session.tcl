set corner $::env(CORNER)
set mode $::env(MODE)

set missing {}
foreach file [concat $::env(NETLISTS) $::env(LIBS) $::env(LEFS) [list $::env(TOP_SPEF) $::env(CHAN_SPEF)]] {
    if {![file exists $file]} {
        lappend missing $file
    }
}
if {[llength $missing]} {
    puts "flat timing: missing [join $missing {, }]"
    exit 1
}

# netlists, the partition's linked under each of its instances
foreach lef $::env(LEFS) {
    read_lef $lef
}
foreach lib $::env(LIBS) {
    read_liberty $lib
}
foreach netlist $::env(NETLISTS) {
    read_verilog $netlist
}
link_design -hier $::env(DESIGN)

# parasitics of each level
read_spef $::env(TOP_SPEF)
foreach partition $::env(PARTITIONS) {
    read_spef -path $partition $::env(CHAN_SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(SDC)
