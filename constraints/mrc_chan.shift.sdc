# both clocks come from clk_smp through the bypass muxes while the dividers are bypassed
create_clock -name clk_smp -period 40.0 [get_ports clk_smp]
create_clock -name clk_half -period 40.0 [get_ports clk_half]

set_clock_uncertainty -setup 1.2 [get_clocks {clk_smp clk_half}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_smp clk_half}]

# The top delivers the two clocks over separate trunk cells, so a check between them sees the
# 0.1 ns share of the skew budget and the derate window of those cells, 0.28 ns in all, on top
# of the plain uncertainty (specification, Divided clock at the partition pins).
set_clock_uncertainty -hold 0.33 -from [get_clocks clk_smp] -to [get_clocks clk_half]
set_clock_uncertainty -hold 0.33 -from [get_clocks clk_half] -to [get_clocks clk_smp]
set_clock_uncertainty -setup 1.48 -from [get_clocks clk_smp] -to [get_clocks clk_half]
set_clock_uncertainty -setup 1.48 -from [get_clocks clk_half] -to [get_clocks clk_smp]

# scan_en is left free, so that both the shift and the capture cycle are timed at the test
# clock, with the paths from scan_en to the scan muxes and to the clock gates' test enables.

source constraints/mrc_chan.common.sdc

source /opt/signoff/sdc.tcl
set smp [at_mean_arrival clk_smp]
set half [at_mean_arrival clk_half]

# every port gets half the shift period
set clocked_inputs [get_ports {fe_data* rst_n cfg_threshold* rd_start rd_pos* wt_load wt_weight* scan_en scan_in*}]
set_input_delay {*}$smp -max 20.0 $clocked_inputs
set_input_delay {*}$smp -min 0.0 $clocked_inputs
set_output_delay {*}$smp -max 20.0 [get_ports {mk_valid mk_pos* st_corr* st_var* scan_out*}]
set_output_delay {*}$smp -min 0.0 [get_ports {mk_valid mk_pos* st_corr* st_var* scan_out*}]
set_output_delay {*}$half -max 20.0 [get_ports {cw_valid cw_data*}]
set_output_delay {*}$half -min 0.0 [get_ports {cw_valid cw_data*}]
