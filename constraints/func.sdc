# Aulla-FTM functional mode (ps, fF)

# Core clock
# CORE_PERIOD in the environment sets the period for a trial of a faster
# grade. Sign-off and every release read the default.
set core_period 1000
if {[info exists ::env(CORE_PERIOD)]} {
    set core_period $::env(CORE_PERIOD)
}
if {![string is double -strict $core_period] || $core_period <= 0} {
    error "CORE_PERIOD must be a period in ps, not '$core_period'"
}
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Fabric clock
create_clock -name hclk -period 4000 [get_ports hclk]
set_clock_uncertainty -setup 100 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks hclk]

# Test pins
# With FREE_TEST_PINS set to 1 in the environment both pins stay live, so
# that the flow closes shift paths from this one SDC. They then get a budget
# further down in place of a constant.
set free_test_pins [expr {[info exists ::env(FREE_TEST_PINS)] && $::env(FREE_TEST_PINS)}]
if {!$free_test_pins} {
    # Reset synchronizers in use, since test_mode is low in operation
    set_case_analysis 0 [get_ports test_mode]
    # Clock gates follow their enables, since scan_en is low in operation
    set_case_analysis 0 [get_ports scan_en]
}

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

# Switch-side streams, west edge
set switch_inputs [get_ports {sw_eg0_* sw_eg1_*}]
set switch_outputs [get_ports {sw_ig0_* sw_ig1_*}]
set_input_delay {*}$outside -max 400 $switch_inputs
set_input_delay {*}$outside -min 0 $switch_inputs
set_output_delay {*}$outside -max 400 $switch_outputs
set_output_delay {*}$outside -min 0 $switch_outputs

# MAC-side streams, east edge
set mac_inputs [get_ports {mac_ig0_* mac_ig1_*}]
set mac_outputs [get_ports {mac_eg0_* mac_eg1_*}]
set_input_delay {*}$outside -max 450 $mac_inputs
set_input_delay {*}$outside -min 0 $mac_inputs
set_output_delay {*}$outside -max 450 $mac_outputs
set_output_delay {*}$outside -min 0 $mac_outputs

# Pass-through bus, south to north
set_input_delay {*}$outside -max 500 [get_ports pass_in*]
set_input_delay {*}$outside -min 0 [get_ports pass_in*]
set_output_delay {*}$outside -max 500 [get_ports pass_out*]
set_output_delay {*}$outside -min 0 [get_ports pass_out*]

# Time bus
set_input_delay {*}$outside -max 400 [get_ports time_in*]
set_input_delay {*}$outside -min 0 [get_ports time_in*]

# AHB-Lite, fabric reset included
set ahb_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric -max 1800 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1800 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# Scan chain ends
# The chains are idle here, but the scan flops keep their SI checks in the
# library, so the chain ends take the north-edge budget of the time bus.
set core_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
set core_scan_inputs [get_ports [lmap chain $core_chains {format {scan_in[%d]} $chain}]]
set core_scan_outputs [get_ports [lmap chain $core_chains {format {scan_out[%d]} $chain}]]
set_input_delay {*}$outside -max 400 $core_scan_inputs
set_input_delay {*}$outside -min 0 $core_scan_inputs
set_output_delay {*}$outside -max 400 $core_scan_outputs
set_output_delay {*}$outside -min 0 $core_scan_outputs
set_input_delay {*}$fabric -max 400 [get_ports {scan_in[15]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$fabric -max 400 [get_ports {scan_out[15]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[15]}]

# Free test pins in the flow
# scan_en reaches registers and clock gates of both clocks, so it gets a
# budget on each of them.
if {$free_test_pins} {
    set_input_delay {*}$outside -max 400 [get_ports {test_mode scan_en}]
    set_input_delay {*}$outside -min 0 [get_ports {test_mode scan_en}]
    set_input_delay {*}$fabric -max 400 -add_delay [get_ports scan_en]
    set_input_delay {*}$fabric -min 0 -add_delay [get_ports scan_en]
}

# Core reset
# rst_n is asynchronous at the pin. Its two-stage synchronizer must see an
# edge within one core period, and there is no hold check to make.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Clock-domain crossings
# Every path between clk and hclk ends in a synchronizer or in a register
# that a synchronized toggle qualifies (bridge request and response, STATUS).
# One core period keeps each payload settled before its toggle is seen, and
# hold has no meaning between unrelated clocks.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
