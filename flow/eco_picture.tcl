foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# nets of the change, highlighted over the routed cells around them
set file [open $::env(NETS)]
foreach name [split [read $file] \n] {
    if {$name ne ""} {
        select -type Net -name $name -highlight 0
    }
}
close $file

save_image -area $::env(AREA) -width 1400 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/Fill\ cell false} $::env(IMAGE)
