name,figure,value
mrc_chan,bench_llr_per_kcycle,4000
mrc_chan,bench_weight_latency_qtr,47
mrc_chan,cell_area_um2,130898
mrc_chan,core_area_um2,570591
mrc_chan,die_area_um2,584355
mrc_chan,excepted_endpoints,0
mrc_chan,exceptions,1
mrc_chan,hold_slack_ns,0.10433
mrc_chan,period_ns,7.5
mrc_chan,power_mw,10.1732
mrc_chan,setup_slack_ns,0.431473
mrc_chan,synth_cells,6535
mrc_chan,timed_endpoints,7082
mrc_chan,wire_length_um,283999
mrc_chan_d2k,bench_llr_per_kcycle,4000
mrc_chan_d2k,bench_weight_latency_qtr,47
mrc_chan_d2k,cell_area_um2,136016
mrc_chan_d2k,core_area_um2,775574
mrc_chan_d2k,die_area_um2,791610
mrc_chan_d2k,excepted_endpoints,0
mrc_chan_d2k,exceptions,1
mrc_chan_d2k,hold_slack_ns,0.120157
mrc_chan_d2k,period_ns,6.667
mrc_chan_d2k,power_mw,11.988
mrc_chan_d2k,setup_slack_ns,0.268916
mrc_chan_d2k,synth_cells,6694
mrc_chan_d2k,timed_endpoints,7147
mrc_chan_d2k,wire_length_um,298874
mrc_chan_g150,bench_llr_per_kcycle,4000
mrc_chan_g150,bench_weight_latency_qtr,47
mrc_chan_g150,cell_area_um2,134483
mrc_chan_g150,core_area_um2,570591
mrc_chan_g150,die_area_um2,584355
mrc_chan_g150,excepted_endpoints,0
mrc_chan_g150,exceptions,1
mrc_chan_g150,hold_slack_ns,0.125673
mrc_chan_g150,period_ns,6.667
mrc_chan_g150,power_mw,10.5386
mrc_chan_g150,setup_slack_ns,0.532406
mrc_chan_g150,synth_cells,6642
mrc_chan_g150,timed_endpoints,7088
mrc_chan_g150,wire_length_um,289747
oronsay_mrc,bench_llr_per_kcycle,4000
oronsay_mrc,bench_weight_latency_qtr,47
oronsay_mrc,cell_area_um2,387169
oronsay_mrc,core_area_um2,3.32787e+06
oronsay_mrc,die_area_um2,3.35974e+06
oronsay_mrc,excepted_endpoints,827
oronsay_mrc,exceptions,14
oronsay_mrc,hold_slack_ns,0.093192
oronsay_mrc,max_delays_ns,26
oronsay_mrc,period_ns,7.5
oronsay_mrc,power_mw,49.7011
oronsay_mrc,setup_slack_ns,1.79666
oronsay_mrc,synth_cells,14886
oronsay_mrc,timed_endpoints,24425
oronsay_mrc,wire_length_um,1.41031e+06
oronsay_mrc_d2k,bench_llr_per_kcycle,4000
oronsay_mrc_d2k,bench_weight_latency_qtr,47
oronsay_mrc_d2k,cell_area_um2,439000
oronsay_mrc_d2k,core_area_um2,4.24524e+06
oronsay_mrc_d2k,die_area_um2,4.2814e+06
oronsay_mrc_d2k,excepted_endpoints,854
oronsay_mrc_d2k,exceptions,14
oronsay_mrc_d2k,hold_slack_ns,0.105593
oronsay_mrc_d2k,max_delays_ns,24.334
oronsay_mrc_d2k,period_ns,6.667
oronsay_mrc_d2k,power_mw,58.4224
oronsay_mrc_d2k,setup_slack_ns,0.580211
oronsay_mrc_d2k,synth_cells,17542
oronsay_mrc_d2k,timed_endpoints,26949
oronsay_mrc_d2k,wire_length_um,1.72121e+06
oronsay_mrc_eco,bench_llr_per_kcycle,4000
oronsay_mrc_eco,bench_weight_latency_qtr,47
oronsay_mrc_eco,cell_area_um2,387547
oronsay_mrc_eco,core_area_um2,3.32787e+06
oronsay_mrc_eco,die_area_um2,3.35974e+06
oronsay_mrc_eco,excepted_endpoints,830
oronsay_mrc_eco,exceptions,14
oronsay_mrc_eco,hold_slack_ns,0.114367
oronsay_mrc_eco,max_delays_ns,26
oronsay_mrc_eco,period_ns,7.5
oronsay_mrc_eco,power_mw,49.7015
oronsay_mrc_eco,setup_slack_ns,1.78567
oronsay_mrc_eco,synth_cells,15302
oronsay_mrc_eco,timed_endpoints,24444
oronsay_mrc_eco,wire_length_um,1.41102e+06
oronsay_mrc_g150,bench_llr_per_kcycle,4000
oronsay_mrc_g150,bench_weight_latency_qtr,47
oronsay_mrc_g150,cell_area_um2,401198
oronsay_mrc_g150,core_area_um2,3.32787e+06
oronsay_mrc_g150,die_area_um2,3.35974e+06
oronsay_mrc_g150,excepted_endpoints,830
oronsay_mrc_g150,exceptions,14
oronsay_mrc_g150,hold_slack_ns,0.108435
oronsay_mrc_g150,max_delays_ns,24.334
oronsay_mrc_g150,period_ns,6.667
oronsay_mrc_g150,power_mw,52.4912
oronsay_mrc_g150,setup_slack_ns,0.624432
oronsay_mrc_g150,synth_cells,15829
oronsay_mrc_g150,timed_endpoints,24896
oronsay_mrc_g150,wire_length_um,1.49675e+06
