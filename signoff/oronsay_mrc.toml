include = "signoff/oronsay_mrc.limits.toml"
design = "design.json"

[files]
synth = "build/oronsay_mrc/synth.v"
def = "build/oronsay_mrc/final.def"
gds = "build/oronsay_mrc/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/oronsay_mrc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/oronsay_mrc.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "mrc_chan"
lef = "build/mrc_chan/views/mrc_chan.lef"
gds = "build/mrc_chan/final.gds"
lib = { slow = "build/mrc_chan/views/mrc_chan_slow.lib", typical = "build/mrc_chan/views/mrc_chan_typ.lib", fast = "build/mrc_chan/views/mrc_chan_fast.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

[[timing.port]]
name = ["scan_en", "scan_mode", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 3.75]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 3.75]
