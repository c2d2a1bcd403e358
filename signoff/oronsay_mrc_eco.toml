include = ["signoff/oronsay_mrc.limits.toml", "signoff/oronsay_mrc.common.toml"]
design = "$eco_src/design.json"

# Release 1.3: the weight hold bit, made in metal alone on the release 1.2 base. The change is
# judged on its own folder, which also holds the base's DEF and the changed RTL's netlist as the
# stage found them, and against the patched copies of the RTL and bench.
[vars]
top_build = "build/oronsay_mrc_eco"
eco_src = "build/eco_src"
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

# The weight hold bit's copy is in spare flops, so the configuration copy's entry in the common
# file, which names the RTL's registers, does not match it.
[[crossing]]
scheme = "qualified"
from = ["spare_g02_flop1"]
to = ["spare_g03_flop1"]
reason = "CTRL.weight_hold's bit of the configuration holding register (cfg_hold[68], in spare_g02_flop1) changes only on cfg_start while the handshake is idle, and clk_smp loads it into cfg_smp[68] (spare_g03_flop1) through the gate u_gate_cfg_take, which the synchronised request opens, as the rest of cfg_smp"
