source constraints/mrc_chan.func.sdc

# port budgets of the derivative
# Each is the largest share that the derivative's routed tops left of the path plus 0.5 ns,
# where that is more than the grade's budget (constraints and partition flow, Long-delay
# derivative).
set_input_delay {*}$smp -max 3.8 [get_ports {cfg_threshold* rd_start rd_pos* wt_load}]
set_input_delay {*}$smp -max 4.05 [get_ports wt_weight*]
set_output_delay {*}$half -max 6.65 [get_ports {cw_valid cw_data*}]
