# The partition's abstract as the top's router takes it in. Every signal pin must carry the gate
# or diffusion area behind it, because the antenna checker skips a pin without either and the
# gates inside the partition then go unprotected at the top.
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_lef $::env(LEF)
set master [[ord::get_db] findMaster $::env(LEVEL)]
if {$master eq "NULL"} {
    error "$::env(LEF) holds no macro $::env(LEVEL)"
}

set pins 0
set gates 0
set diffusions 0
set lacking {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr pins
    set gate [expr {[$mterm hasDefaultAntennaModel] && [llength [[$mterm getDefaultAntennaModel] getGateArea]]}]
    set diffusion [llength [$mterm getDiffArea]]
    incr gates $gate
    incr diffusions [expr {$diffusion > 0}]
    if {!$gate && !$diffusion} {
        lappend lacking [$mterm getName]
    }
}
puts "readback: $pins signal pins of $::env(LEVEL), gate area on $gates, diffusion area on $diffusions, [llength $lacking] without either"
if {$pins == 0 || [llength $lacking]} {
    error "pins without antenna values in $::env(LEF): [join $lacking {, }]"
}
