# spare delay cells before 3 register D pins with the least hold slack at the fast corner
# of the routed top, each on the nearest free spare within 100 um, from make eco-pick-oronsay_mrc
insert spare_g06_delay before u_align/g_chan[0].in_var[2]$_DFF_PN0_/D
insert spare_g07_delay before u_align/g_chan[0].in_var[18]$_DFF_PN0_/D
insert spare_g28_delay before u_align/g_chan[2].stamp_accept$_DFF_PN0_/D
