include = ["signoff/oronsay_mrc_g150.limits.toml", "signoff/oronsay_mrc.common.toml"]
design = "design.json"

# Build folders of both levels, to be given with -D where a level is built apart.
[vars]
top_build = "build/oronsay_mrc"
chan_build = "build/mrc_chan"
chan_views = "build/mrc_chan/views"
chan_signoff = "build/signoff/mrc_chan"

[files]
synth = "$top_build/synth.v"
def = "$top_build/final.def"
gds = "$top_build/final.gds"
