name,figure,value
mrc_chan,bench_llr_per_kcycle,4000
mrc_chan,bench_weight_latency_qtr,47
mrc_chan,cell_area_um2,128606
mrc_chan,core_area_um2,570591
mrc_chan,die_area_um2,584355
mrc_chan,excepted_endpoints,0
mrc_chan,exceptions,1
mrc_chan,hold_slack_ns,0.072896
mrc_chan,period_ns,7.5
mrc_chan,power_mw,12.0525
mrc_chan,setup_slack_ns,0.531837
mrc_chan,synth_cells,6404
mrc_chan,timed_endpoints,7070
mrc_chan,wire_length_um,283086
oronsay_mrc,bench_llr_per_kcycle,4000
oronsay_mrc,bench_weight_latency_qtr,47
oronsay_mrc,cell_area_um2,399870
oronsay_mrc,core_area_um2,3.32787e+06
oronsay_mrc,die_area_um2,3.35974e+06
oronsay_mrc,excepted_endpoints,556
oronsay_mrc,exceptions,10
oronsay_mrc,hold_slack_ns,0.102343
oronsay_mrc,max_delays_ns,26
oronsay_mrc,period_ns,7.5
oronsay_mrc,power_mw,62.2562
oronsay_mrc,setup_slack_ns,1.87353
oronsay_mrc,synth_cells,14798
oronsay_mrc,timed_endpoints,24359
oronsay_mrc,wire_length_um,1.42684e+06
