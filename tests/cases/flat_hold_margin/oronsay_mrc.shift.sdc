# shift constraints with the hold uncertainty within each clock raised from 0.05 to 0.11 ns, so
# that the fast corner's least hold falls under +0.10 ns but stays positive
source constraints/oronsay_mrc.shift.sdc
set_clock_uncertainty -hold 0.11 [all_clocks]
