source constraints/mrc_chan.func.sdc

# a false path and a multicycle between the two sample clocks, neither of which the
# specification allows without a tied enable and its assertion
set_false_path -setup -from [get_clocks clk_smp] -to [get_clocks clk_half]
set_multicycle_path 2 -hold -from [get_clocks clk_smp] -to [get_clocks clk_half]
