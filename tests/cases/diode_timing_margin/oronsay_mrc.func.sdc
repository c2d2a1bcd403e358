# functional constraints with clk_smp's setup uncertainty raised from 0.2 to 1.0 ns and the hold
# uncertainty of every clock from 0.05 to 0.11 ns, so that the final top misses setup at the slow
# corner and holds under +0.10 ns, though still positive, at the fast corner
source constraints/oronsay_mrc.func.sdc
set_clock_uncertainty -setup 1.0 [get_clocks clk_smp]
set_clock_uncertainty -hold 0.11 [all_clocks]
