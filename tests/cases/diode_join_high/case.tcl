# Two diodes beside partition pins of the routed top, each net's wire drawn again from the pin to
# its diode: u_chan2's on Metal2 alone, u_chan1's over Metal3. The join check must pass the first
# and fail on the second.
read_db $::env(FINAL_ODB)
source flow/top_diode_join.tcl
set db [ord::get_db]
set tech [ord::get_db_tech]
set block [ord::get_db_block]

set joins {}
foreach {name pin layer} {u_chan2 fe_data[7] Metal2 u_chan1 fe_data[6] Metal3} {
    set iterm [[$block findInst $name] findITerm $pin]
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] found x y
    set diode [odb::dbInst_create $block [$db findMaster sg13g2_antennanp] case_diode_$name]
    [$diode findITerm A] connect $net
    $diode setLocation [expr {$x + 3000}] [expr {$y - 12000}]
    $diode setPlacementStatus PLACED
    lassign [[$diode findITerm A] getAvgXY] found diode_x diode_y

    odb::dbWire_destroy [$net getWire]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath [$tech findLayer Metal2] ROUTED
    $encoder addPoint $x $y
    if {$layer eq "Metal3"} {
        $encoder addTechVia [$tech findVia Via2_YX]
    }
    $encoder addPoint $x $diode_y
    $encoder addPoint $diode_x $diode_y
    if {$layer eq "Metal3"} {
        $encoder addTechVia [$tech findVia Via2_YX]
    }
    $encoder addTechVia [$tech findVia Via1_XY]
    $encoder end
    lappend joins $name/$pin [list [$diode findITerm A] $iterm 1]
}

check_diode_joins stdout $joins {}
