# Global route, repair, antenna check and detailed route
read_db $::env(RESULTS_DIR)/4_cts.odb
source $::env(PROJECT_ROOT)/flow/scripts/corners.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PROJECT_ROOT)/flow/scripts/route_layers.tcl
set reports $::env(REPORTS_DIR)

# Global route
# Overflow left after the congestion iterations stops the stage here, so
# detailed routing only starts from a clean global route.
pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/congestion.rpt -verbose

# Design rules on global-route parasitics
# The slew margin covers the step to extracted wires: on the first routed
# database 25 pins, all inputs of output buffers on long bus nets, came out
# up to 17% over the 320 ps limit at SS (run signoff_2).
# The SDC is read once the parasitics exist: the port budgets count from the
# register nearest the mean clock arrival, and read before any parasitics,
# that register was one clocked 24 ps later than sign-off's at FF (run
# holdgap_1), so that input hold was repaired against the wrong reference.
# The test pins are live here as in the tree stage, so that the scan-enable
# nets are repaired on global-route parasitics too.
estimate_parasitics -global_routing
read_mode func
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 20 -cap_margin 10
read_mode func
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_design.rpt

# Timing repair in both modes
# Setup keeps a 15 ps margin for the step from global-route parasitics to
# extracted wires. The hold margin is 5 ps on top of the SDC's 10 ps of hold
# uncertainty: the 15 ps of run signoff_3 added 5,901 hold buffers, most of
# them on port inputs whose miss came from the wrong reference register
# (run holdgap_1), which the SDC read above now avoids. The ECO round mends
# what the step to extracted wires leaves.
estimate_parasitics -global_routing
read_mode func
report_hold_classes 5_1_grt_before_hold 5
repair_timing -setup -setup_margin 15 -repair_tns 100 -verbose
read_mode shift
repair_timing -setup -setup_margin 15 -verbose
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin 5 -verbose
read_mode func
repair_timing -hold -hold_margin 5 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_timing.rpt
check_placement -verbose

# Global-route reports
estimate_parasitics -global_routing
read_mode func
report_corner_timing 5_1_grt_func
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
read_mode shift
report_corner_timing 5_1_grt_shift

# Antennas
# The ASAP7 technology LEF has no antenna rules and the library no diode,
# so there is nothing to repair. The check runs anyway and must stay empty.
set antenna_nets [check_antennas -report_file $reports/antennas.txt]
if {$antenna_nets != 0} {
    error "$antenna_nets nets break antenna rules"
}

# Checkpoint
# Detailed routing can start again from here, with the global route and the
# repairs kept.
write_db $::env(RESULTS_DIR)/5_1_grt.odb

# Detailed route
# The first pass is the router's own (rip-up mode ALL, following the guides),
# and marker repair follows it (drt_passes.tcl).
source $::env(PROJECT_ROOT)/flow/scripts/drt_passes.tcl
set passes [drt_run_passes {7 0 3 8 0 8 0.95 1 1} $reports/5_route_drc.rpt]
puts "Detailed route: $passes router passes"
if {![design_is_routed]} {
    error "unrouted nets after detailed routing"
}
set drc_report [open $reports/5_route_drc.rpt]
puts "Router markers: [regexp -all -line {^\s*violation type:} [read $drc_report]]"
close $drc_report
report_wire_length -summary -detailed_route

write_db $::env(RESULTS_DIR)/5_route.odb
