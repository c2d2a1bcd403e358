# The reset climbs on a small top of four partitions whose rst_n pins come from one reset gate,
# through buffers and two inverters. With SECOND_NET set, u_chan2 takes its reset from the hresetn
# copy instead, and the climbs must refuse it.
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef tests/cases/reset_second_net/partition.lef
read_verilog tests/cases/reset_second_net/top.v
link_design reset_case
set block [ord::get_db_block]

set partitions {}
foreach name {u_chan0 u_chan1 u_chan2 u_chan3} x {0 190 380 570} {
    set inst [$block findInst $name]
    $inst setLocation [expr {$x * 1000}] 30000
    $inst setPlacementStatus PLACED
    lappend partitions $inst
}

if {[info exists ::env(SECOND_NET)]} {
    set pin [[$block findInst u_chan2] findITerm rst_n]
    $pin disconnect
    $pin connect [$block findNet reset_copy]
}

source flow/top_reset_climbs.tcl
set clock_cells {}
lassign [reset_climbs $partitions 170 550 7.56 sg13g2_buf_16] source root feet climbs removed
puts "reset climbs case: from [$source getName], removed [join $removed {, }]"
foreach name {rst_buf_0 top_flop copy_sync copy_buf} {
    if {[$block findInst $name] eq "NULL"} {
        puts "reset climbs case: $name was removed"
        exit 1
    }
}
foreach partition $partitions {
    puts "reset climbs case: [$partition getName]/rst_n on [[[$partition findITerm rst_n] getNet] getName]"
}
