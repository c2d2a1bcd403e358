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

# delay buffer banks
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "ahb_hburst", "ahb_hprot", "ahb_hmastlock",
    "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]",
    "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]",
    "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the slave takes word accesses only and treats every transfer alike, so it needs neither the byte address, burst, protection or lock signals nor the SEQ bit of HTRANS, and its registers are at most 11 bits wide"
