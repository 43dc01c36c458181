# Design rules again at the end of the tree stage
# The first repair_design runs before setup and hold repair. In run base909
# five of the six slew misses left at the end of the stage were on one net,
# net7053 (placement buffer place7053, BUFx2, six loads over 140 um), and the
# sixth on the scan input of u_port0.u_egress.out_tuser[13], 131 um from
# its chain neighbour. The test pins are live for the reason given at the
# first repair, and hold is repaired again, since a stronger driver can
# shorten a repaired path.
read_mode func
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
read_mode shift
repair_timing -hold -hold_margin 5
read_mode func
repair_timing -hold -hold_margin 5
detailed_placement
estimate_parasitics -placement
