# The dividers are bypassed, so every sample-clock register runs on clk_smp.
create_clock -name clk_smp -period 40.0 [get_ports clk_smp]
create_clock -name hclk -period 40.0 [get_ports hclk]

# forwarded decoder clock, timed at its pin
create_generated_clock -name dec_clk -source [get_ports clk_smp] -divide_by 1 [get_ports dec_clk]

set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The two clocks reach this block's pins through the chip's two trees, which the test clocking
# holds within 0.5 ns of each other. That skew is added to every path between them.
set_clock_uncertainty -from [get_clocks hclk] -to [get_clocks {clk_smp dec_clk}] -setup 1.7
set_clock_uncertainty -from [get_clocks hclk] -to [get_clocks {clk_smp dec_clk}] -hold 0.55
set_clock_uncertainty -from [get_clocks {clk_smp dec_clk}] -to [get_clocks hclk] -setup 1.7
set_clock_uncertainty -from [get_clocks {clk_smp dec_clk}] -to [get_clocks hclk] -hold 0.55

# dividers bypassed
# scan_en is left free, so that both the shift and the capture cycle are timed at the test
# clock, with the paths from scan_en to the scan muxes and to the clock gates' test enables.
set_case_analysis 1 [get_ports scan_mode]

source constraints/oronsay_mrc.common.sdc

source /opt/signoff/sdc.tcl
set smp [at_mean_arrival clk_smp]
set dec [at_mean_arrival dec_clk]
set bus [at_mean_arrival hclk]

# every port gets half the shift period
set smp_inputs [get_ports {rst_n fe*_data* scan_en scan_in*}]
set_input_delay {*}$smp -max 20.0 $smp_inputs
set_input_delay {*}$smp -min 0.0 $smp_inputs

# Chains 0 and 1 end on the bus registers, so their scan outputs are timed against hclk.
set smp_scan_outputs [get_ports {scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set bus_scan_outputs [get_ports {scan_out[0] scan_out[1]}]
set_output_delay {*}$smp -max 20.0 $smp_scan_outputs
set_output_delay {*}$smp -min 0.0 $smp_scan_outputs
set_output_delay {*}$bus -max 20.0 $bus_scan_outputs
set_output_delay {*}$bus -min 0.0 $bus_scan_outputs

set_output_delay {*}$dec -max 20.0 [get_ports {dec_llr* dec_valid dec_sob}]
set_output_delay {*}$dec -min 0.0 [get_ports {dec_llr* dec_valid dec_sob}]
set_input_delay {*}$dec -max 20.0 [get_ports dec_ready]
set_input_delay {*}$dec -min 0.0 [get_ports dec_ready]

set bus_inputs [get_ports {hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hmastlock ahb_hready ahb_hwdata*}]
set_input_delay {*}$bus -max 20.0 $bus_inputs
set_input_delay {*}$bus -min 0.0 $bus_inputs
set_output_delay {*}$bus -max 20.0 [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_output_delay {*}$bus -min 0.0 [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]

# reset inputs at their synchronizers
# rst_n and hresetn enter the clk_smp domain through two-register synchronizers whose release is
# synchronized, so, as in func, their hold and removal checks there have no meaning. Their setup
# and recovery keep the port's budget.
set_false_path -hold -from [get_ports rst_n] -to [get_pins u_rstsync.u_sync_rst.meta*/D]
set_false_path -hold -from [get_ports hresetn] -to [get_clocks clk_smp]

# capture across the bus clock crossings
# The tester pulses clk_smp and hclk together in shift but never both in one capture cycle, so
# a register's D pin never captures on the edge that launched data from the other clock. Those
# paths keep their setup check of one tester period, from the last shift edge to the capture
# pulse, and have no hold check. Scan links across the two clocks keep theirs.
proc capture_pins {clock} {
    set pins {}
    foreach pin [all_registers -clock $clock -data_pins] {
        if {[get_property $pin lib_pin_name] eq "D"} {
            lappend pins $pin
        }
    }
    return $pins
}
set_false_path -hold -from [get_clocks hclk] -to [capture_pins clk_smp]
set_false_path -hold -from [get_clocks clk_smp] -to [capture_pins hclk]
