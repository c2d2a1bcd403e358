foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/Fill\ cell false} $::env(IMAGE)
