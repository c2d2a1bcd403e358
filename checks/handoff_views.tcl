# The abstract and the routed netlist as the router takes them in: the LEF after the technology,
# cell and macro LEF, then the netlist linked against those views and the Liberty of one corner.
set level $::env(LEVEL)
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_lef $::env(LEF)
set master ""
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findMaster $level]
    if {$found ne "NULL"} {
        set master $found
    }
}
if {$master eq ""} {
    error "$::env(LEF) holds no macro $level"
}
set pins [llength [$master getMTerms]]
puts [format "lef: %s, %s of %.2f x %.2f um with %d pins" $::env(LEF) [$master getType] \
    [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}] $pins]
if {![$master isBlock] || $pins == 0} {
    error "$level is not a block with pins in $::env(LEF)"
}

foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $level
set block [ord::get_db_block]
puts "netlist: $::env(NETLIST), [llength [$block getInsts]] instances, [llength [$block getBTerms]] ports, linked"
if {[llength [$block getBTerms]] + 2 != $pins && [llength [$block getBTerms]] != $pins} {
    error "the netlist has [llength [$block getBTerms]] ports and the abstract $pins pins"
}
