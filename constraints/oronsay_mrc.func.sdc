# chip clock
create_clock -name clk_smp -period 6.667 [get_ports clk_smp]

# divided clocks
# Each is defined on its scan bypass mux, after the divider register. A generated clock on the
# register output itself stops the clock tree builder.
create_generated_clock -name clk_half -source [get_ports clk_smp] -divide_by 2 [get_pins u_clkgen.u_mux_half.u_cell/X]
create_generated_clock -name clk_qtr -source [get_ports clk_smp] -divide_by 4 [get_pins u_clkgen.u_mux_qtr.u_cell/X]

# forwarded decoder clock, timed at its pin
create_generated_clock -name dec_clk -source [get_pins u_clkgen.u_mux_half.u_cell/X] -master_clock clk_half -divide_by 1 [get_ports dec_clk]

# bus clock
create_clock -name hclk -period 20.0 [get_ports hclk]

set_clock_uncertainty -setup 0.2 [get_clocks clk_smp]
set_clock_uncertainty -setup 0.4 [get_clocks {clk_half dec_clk}]
set_clock_uncertainty -setup 0.8 [get_clocks clk_qtr]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# scan is off in functional mode, so the bypass muxes pass the dividers
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/oronsay_mrc.common.sdc

source /opt/signoff/sdc.tcl
set smp [at_mean_arrival clk_smp]
set dec [at_mean_arrival dec_clk]
set bus [at_mean_arrival hclk]

# front end
set_input_delay {*}$smp -max 3.0 [get_ports fe*_data*]
set_input_delay {*}$smp -min 0.0 [get_ports fe*_data*]

# decoder port
set_output_delay {*}$dec -max 6.667 [get_ports {dec_llr* dec_valid dec_sob}]
set_output_delay {*}$dec -min 0.0 [get_ports {dec_llr* dec_valid dec_sob}]
set_input_delay {*}$dec -max 6.667 [get_ports dec_ready]
set_input_delay {*}$dec -min 0.0 [get_ports dec_ready]

# AHB-Lite
set bus_inputs [get_ports {hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hmastlock ahb_hready ahb_hwdata*}]
set_input_delay {*}$bus -max 11.0 $bus_inputs
set_input_delay {*}$bus -min 0.0 $bus_inputs
set_output_delay {*}$bus -max 11.0 [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_output_delay {*}$bus -min 0.0 [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]

# scan ports, idle in this mode
# Chains 0 and 1 end on the bus registers, so their scan outputs are timed against hclk.
set_input_delay {*}$smp -max 3.75 [get_ports scan_in*]
set_input_delay {*}$smp -min 0.0 [get_ports scan_in*]
set smp_scan_outputs [get_ports {scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set bus_scan_outputs [get_ports {scan_out[0] scan_out[1]}]
set_output_delay {*}$smp -max 3.75 $smp_scan_outputs
set_output_delay {*}$smp -min 0.0 $smp_scan_outputs
set_output_delay {*}$bus -max 3.75 $bus_scan_outputs
set_output_delay {*}$bus -min 0.0 $bus_scan_outputs

# chip reset
# rst_n is asynchronous and enters only through a two-register synchroniser, so it is bounded
# to one clk_smp period and has no hold check. The zero input delay only gives the bound a
# start.
set_input_delay {*}$smp 0.0 [get_ports rst_n]
set_max_delay 6.667 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# bus clock crossings
# Configuration and status cross between hclk and clk_smp only through two-register
# synchronisers and handshakes that hold the data, so each way is bounded to one clk_smp
# period without clock latency and has no hold check.
set_max_delay 6.667 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_smp]
set_max_delay 6.667 -ignore_clock_latency -from [get_clocks clk_smp] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_smp]
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks hclk]

# hresetn clears the clk_smp copy of the bus reset directly and is released through its
# synchroniser, so that path gets the port's budget plus one clk_smp period.
set_max_delay 17.667 -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk_smp]
