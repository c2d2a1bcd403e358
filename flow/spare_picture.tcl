foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# spare cells highlighted over the placement, wires hidden so that the groups stand out
select -type Inst -name spare_* -highlight 0
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    -display_option {Instances/Physical/Fill\ cell false} $::env(IMAGE)
