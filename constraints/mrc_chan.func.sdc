# sample clock and its half-rate twin, both from the clock generator at the top with rising edges aligned
create_clock -name clk_smp -period 6.667 [get_ports clk_smp]
create_clock -name clk_half -period 13.334 [get_ports clk_half]

set_clock_uncertainty -setup 0.2 [get_clocks clk_smp]
set_clock_uncertainty -setup 0.4 [get_clocks clk_half]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_smp clk_half}]

# The top delivers the two clocks over separate trunk cells, so a check between them sees the
# 0.1 ns share of the skew budget and the derate window of those cells, 0.28 ns in all, on top
# of the plain uncertainty (specification, Divided clock at the partition pins).
set_clock_uncertainty -hold 0.33 -from [get_clocks clk_smp] -to [get_clocks clk_half]
set_clock_uncertainty -hold 0.33 -from [get_clocks clk_half] -to [get_clocks clk_smp]
set_clock_uncertainty -setup 0.68 -from [get_clocks clk_smp] -to [get_clocks clk_half]
set_clock_uncertainty -setup 0.48 -from [get_clocks clk_half] -to [get_clocks clk_smp]

# scan shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]

source constraints/mrc_chan.common.sdc

source /opt/signoff/sdc.tcl
set smp [at_mean_arrival clk_smp]
set half [at_mean_arrival clk_half]

# front end, registered at the pins
set_input_delay {*}$smp -max 4.35 [get_ports fe_data*]
set_input_delay {*}$smp -min 0.0 [get_ports fe_data*]

# reset from the clock generator, released on a clk_smp edge
set_input_delay {*}$smp -max 3.45 [get_ports rst_n]
set_input_delay {*}$smp -min 0.0 [get_ports rst_n]

# configuration and read control from the top strip
set_input_delay {*}$smp -max 3.6 [get_ports {cfg_threshold* rd_start rd_pos* wt_load}]
set_input_delay {*}$smp -min 0.0 [get_ports {cfg_threshold* rd_start rd_pos* wt_load}]

# weights leave clk_qtr registers at the top and cross the die on clk_qtr edges, which are clk_smp edges
set_input_delay {*}$smp -max 3.65 [get_ports wt_weight*]
set_input_delay {*}$smp -min 0.0 [get_ports wt_weight*]

# marker events and statistics to the alignment controller
set_output_delay {*}$smp -max 2.7 [get_ports {mk_valid mk_pos* st_corr* st_var*}]
set_output_delay {*}$smp -min 0.0 [get_ports {mk_valid mk_pos* st_corr* st_var*}]

# weighted words to the combiner
set_output_delay {*}$half -max 6.25 [get_ports {cw_valid cw_data*}]
set_output_delay {*}$half -min 0.0 [get_ports {cw_valid cw_data*}]

# scan ports, idle in this mode
set_input_delay {*}$smp -max 3.75 [get_ports {scan_en scan_in*}]
set_input_delay {*}$smp -min 0.0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$smp -max 3.75 [get_ports scan_out*]
set_output_delay {*}$smp -min 0.0 [get_ports scan_out*]
