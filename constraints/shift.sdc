# Aulla-FTM scan shift mode (ps, fF)

# Core clock
create_clock -name clk -period 10000 [get_ports clk]

# Functional core period for the bounds below, as in the functional mode
set core_period 1000
if {[info exists ::env(CORE_PERIOD)]} {
    set core_period $::env(CORE_PERIOD)
}
if {![string is double -strict $core_period] || $core_period <= 0} {
    error "CORE_PERIOD must be a period in ps, not '$core_period'"
}
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Fabric clock
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 100 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks hclk]

# Test pins
# Core reset synchronizer bypassed, so the tester drives the core reset directly
set_case_analysis 1 [get_ports test_mode]
# Every scan flop takes SI and every clock gate is open while shifting
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Both fakeram macros have a typical view only, so their delays carry 10% of
# derate and their setup and hold times are raised by 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeram*]

# Budgets count from the mean clock arrival once the tree is built
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Scan chains, 0 to 14 on clk and 15 on hclk
# The tester reaches these pins through the chip's pads and top-level
# wiring, which we give 3 ns of the 10 ns shift cycle at each end. The
# block keeps 7 ns for the wire to or from the end flop of each chain.
set core_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
set core_scan_inputs [get_ports [lmap chain $core_chains {format {scan_in[%d]} $chain}]]
set core_scan_outputs [get_ports [lmap chain $core_chains {format {scan_out[%d]} $chain}]]
set_input_delay {*}$outside -max 3000 $core_scan_inputs
set_input_delay {*}$outside -min 0 $core_scan_inputs
set_output_delay {*}$outside -max 3000 $core_scan_outputs
set_output_delay {*}$outside -min 0 $core_scan_outputs
set_input_delay {*}$fabric -max 3000 [get_ports {scan_in[15]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$fabric -max 3000 [get_ports {scan_out[15]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[15]}]

# Functional ports
# The streams, bus, time bus and AHB keep their functional budgets in ps.
# The scan flops still check D in shift, and these leave no path untimed.
set_input_delay {*}$outside -max 400 [get_ports {sw_eg0_* sw_eg1_*}]
set_input_delay {*}$outside -min 0 [get_ports {sw_eg0_* sw_eg1_*}]
set_output_delay {*}$outside -max 400 [get_ports {sw_ig0_* sw_ig1_*}]
set_output_delay {*}$outside -min 0 [get_ports {sw_ig0_* sw_ig1_*}]
set_input_delay {*}$outside -max 450 [get_ports {mac_ig0_* mac_ig1_*}]
set_input_delay {*}$outside -min 0 [get_ports {mac_ig0_* mac_ig1_*}]
set_output_delay {*}$outside -max 450 [get_ports {mac_eg0_* mac_eg1_*}]
set_output_delay {*}$outside -min 0 [get_ports {mac_eg0_* mac_eg1_*}]
set_input_delay {*}$outside -max 500 [get_ports pass_in*]
set_input_delay {*}$outside -min 0 [get_ports pass_in*]
set_output_delay {*}$outside -max 500 [get_ports pass_out*]
set_output_delay {*}$outside -min 0 [get_ports pass_out*]
set_input_delay {*}$outside -max 400 [get_ports time_in*]
set_input_delay {*}$outside -min 0 [get_ports time_in*]

set ahb_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric -max 1800 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1800 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# Core reset
# rst_n stays asynchronous at the pin. With its synchronizer bypassed it
# reaches every core register, and one core period still bounds it there.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Clock-domain crossings
# The clocks stay unrelated in shift, because every chain keeps to one of
# them. The crossings keep their functional bound and no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
