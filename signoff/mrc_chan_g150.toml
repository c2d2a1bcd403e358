include = ["signoff/mrc_chan_g150.limits.toml", "signoff/mrc_chan.common.toml"]
design = "designs/mrc_chan.json"

# the partition's build folder, which make passes on
[vars]
chan_build = "build/mrc_chan"

[files]
synth = "$chan_build/synth.v"
def = "$chan_build/final.def"
gds = "$chan_build/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mrc_chan.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mrc_chan.shift.sdc"]

# delay buffer banks
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# port budgets
[[timing.port]]
name = ["fe_data*"]
modes = ["func"]
input_ns = [0.0, 4.35]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 3.45]

[[timing.port]]
name = ["cfg_threshold*", "rd_start", "rd_pos*", "wt_load"]
modes = ["func"]
input_ns = [0.0, 3.6]

[[timing.port]]
name = ["wt_weight*"]
modes = ["func"]
input_ns = [0.0, 3.65]

[[timing.port]]
name = ["mk_valid", "mk_pos*", "st_corr*", "st_var*"]
modes = ["func"]
output_ns = [0.0, 2.7]

[[timing.port]]
name = ["cw_valid", "cw_data*"]
modes = ["func"]
output_ns = [0.0, 6.25]
