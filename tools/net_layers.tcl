# layer range of single nets
# The layout program's own command. OpenROAD takes a layer range for all signal or all clock
# nets only, so the flow keeps a net to its layers through this procedure.
proc hold_net_layers {layers nets} {
    set_net_routing -layers $layers $nets
}
