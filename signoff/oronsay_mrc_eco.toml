include = ["signoff/oronsay_mrc.limits.toml", "signoff/oronsay_mrc.common.toml"]

# The change is judged on its own folder, which also holds the base's DEF and netlist as the
# stage found them.
[vars]
top_build = "build/oronsay_mrc_eco"
chan_build = "build/mrc_chan"
chan_views = "build/mrc_chan/views"
chan_signoff = "build/signoff/mrc_chan"

[files]
synth = "$top_build/synth.v"
def = "$top_build/final.def"
gds = "$top_build/final.gds"

[frozen]
start = "$top_build/base.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "A metal-only change keeps the base layers, with every cell in its place and all fill, and the ports, pins, pin order and outline. It rewires Metal1 to Metal4 and Via1 to Via3 only, so every wire and via from Via4 up stays as in the base, the power grid and the clock climbs among them."
