# spare delay cells before 3 register D pins with the least hold slack at the fast corner
# of the routed top, each on the nearest free spare within 100 um, from make eco-pick-oronsay_mrc
insert spare_g10_delay before u_weight/g_channel[0].divisor[18]$_DFF_PN0_/D
insert spare_g14_delay before u_weight/g_channel[2].divisor[19]$_DFF_PN0_/D
insert spare_g17_delay before u_weight/g_channel[2].divisor[20]$_DFF_PN0_/D
