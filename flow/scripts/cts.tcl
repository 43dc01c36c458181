# Clock tree, timing repair and legalization
# Run from cts.py, which reads the database and sets the builder's H-tree
# depth first; read here when the script runs alone.
if {![info exists ::tree_db_loaded]} {
    read_db $::env(RESULTS_DIR)/3_place.odb
}
source $::env(PROJECT_ROOT)/flow/scripts/corners.tcl
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Clock wires
# setRC.tcl estimates clock nets at 51 ohm/um, which is near M2. The tree is
# routed on M4 and above, so its wires are estimated as M5 (19 ohm/um).
set_wire_rc -clock -layer M5

# Clock port reached through buffers alone
# An empty result means a clock gate, an inverter or a logic cell on the way.
proc ungated_port {net} {
    while {[llength [$net getBTerms]] == 0} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return [[lindex [$net getBTerms] 0] getName]
}

# SRAM clock pins off the tree
# The tree builder puts macros on a tree of their own and balances it apart
# from the registers, so a bank can be clocked far from the flops that feed
# and read it. Their pins leave clk here and join the register tree once it
# is built.
set block [ord::get_db_block]
set macro_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm clk]
        set port [ungated_port [$pin getNet]]
        if {$port eq ""} {
            error "[$inst getName] is not clocked straight from a port"
        }
        lappend macro_pins $pin $port
        $pin disconnect
    }
}

# Clock gates, by the tree plan (tree_plan.tcl); as placed unless TREE_GATES is set
source $::env(PROJECT_ROOT)/flow/scripts/tree_plan.tcl
if {[tree_setting TREE_GATE_SIZE ""] ne "" || [tree_setting TREE_VT ""] ne ""} {
    tree_gate_masters [tree_setting TREE_GATE_SIZE 1] [tree_vt]
}
switch [tree_setting TREE_GATES none] {
    none {}
    centre {tree_gates_to_centre}
    clone {tree_gates_cloned [tree_setting TREE_GATE_GROUP 24]}
    default {error "tree plan: TREE_GATES is none, centre or clone"}
}

# Clock tree
# BUFx12 alone, in the first flavour of the configuration. With two corners
# loaded, the builder picks its dummy loads from the fast library, which has
# no layout behind it, and stops (CTS-0118), so it gets none.
set clock_buffer BUFx12_ASAP7_75t_[tree_vt]
repair_clock_inverters
#
# Leaves of at most 20 registers within 25 um: with the builder's own choice
# (30 registers within 50 um) the leaves in the pass-through bands and the
# edge columns ran up to 45 ps at FF, and before hold repair 571 scan inputs
# and 1,160 SRAM inputs missed hold (run cts_6); with these and the SRAM
# level below, 278 and 0 (run cts_7).
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer \
    -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 25 \
    -repair_clock_nets -dont_use_dummy_load

# Root buffer beside the clk pin, by the tree plan; none unless TREE_ROOT_BUFFER is 1
if {[tree_setting TREE_ROOT_BUFFER 0]} {
    tree_root_buffer clk $clock_buffer
}

# SRAMs onto the register tree
# Each bank hangs on the net three levels above the leaf nearest its clock
# pin, among the leaves that reach its own port through buffers only,
# through a clock buffer of its own beside the pin. The bank is then clocked
# about two buffers ahead of the flops around it. Its inputs need 55 ps of
# hold with the derate, and one level up left 1,160 of them short by up to
# 68 ps at FF before repair, while their setup had 370 ps to spare at SS and
# the sequence banks' read paths only 15 ps. Without its own buffer, a bank's
# 25 fF pin and the wire to it slowed the shared net: three banks on one net
# gave 169 ps of slew at their pins and made the flops below that net the
# latest in the block, up to 48 ps after the mean (run cts_3).
set sram_levels 3
set leaves {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || [dict exists $leaves $net]} {
        continue
    }
    set port [ungated_port $net]
    if {$port eq ""} {
        continue
    }
    foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
            lassign [$driver getAvgXY] found x y
            set parent $net
            for {set level 0} {$level < $sram_levels} {incr level} {
                set above NULL
                foreach iterm [$parent getITerms] {
                    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                        set above [[[$iterm getInst] findITerm A] getNet]
                    }
                }
                if {$above eq "NULL"} {
                    break
                }
                set parent $above
            }
            dict set leaves $net [list $port $x $y $parent]
        }
    }
}
foreach {pin port} $macro_pins {
    lassign [$pin getAvgXY] found pin_x pin_y
    set nearest NULL
    set nearest_distance inf
    dict for {net leaf} $leaves {
        lassign $leaf leaf_port x y parent
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$leaf_port eq $port && $distance < $nearest_distance} {
            set nearest $parent
            set nearest_distance $distance
        }
    }
    if {$nearest eq "NULL"} {
        error "no leaf of $port for [[$pin getInst] getName]"
    }
    $pin connect $nearest
    set before [llength [$block getInsts]]
    insert_buffer -buffer_cell $clock_buffer -load_pins [get_pins "[[$pin getInst] getName]/clk"] \
        -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]] \
        -buffer_name sram_clkbuf -net_name sram_clknet
    if {[llength [$block getInsts]] != $before + 1} {
        error "no clock buffer inserted for [[$pin getInst] getName]"
    }
    puts [format "SRAM clock: %s on %s through its own buffer, %.1f um from the nearest leaf driver" \
        [[$pin getInst] getName] [$nearest getName] [ord::dbu_to_microns $nearest_distance]]
}

# Leaves sized to their load, by the tree plan; all BUFx12 unless TREE_LEAVES is sized
switch [tree_setting TREE_LEAVES none] {
    none {}
    sized {tree_leaves_sized [tree_setting TREE_LEAF_VT [tree_vt]] 40.0}
    default {error "tree plan: TREE_LEAVES is none or sized"}
}

# Forwarding selects on the leaf of the result's gate
source $::env(PROJECT_ROOT)/flow/scripts/select_clock.tcl

# Gated branches to the ungated registers' mean arrival
source $::env(PROJECT_ROOT)/flow/scripts/clock_balance.tcl

# Port input registers early, by the tree plan; off unless TREE_INPUTS_EARLY is 1
if {[tree_setting TREE_INPUTS_EARLY 0]} {
    tree_inputs_early 22.0 45.0
    estimate_parasitics -placement
}

# Scan chains in clock-leaf order
source $::env(PROJECT_ROOT)/flow/scripts/scan_order.tcl

# Tree legalization
detailed_placement
estimate_parasitics -placement

# Port registers again, once legalized
# Legalization and the scan order move what the balance step saw: in run
# portskew_1 u_bridge.op_wdata[20] went from within 25 ps of the port
# registers' mean to +28.2 ps, and u_port1.u_egress.g_stage[2].data[10] to
# +36.5 ps, by the end of this stage. The step runs again here, and the
# tree is legalized again if it put buffers in.
read_mode func
set port_pins [port_clock_pins clk]
lassign [port_clock_balance $port_pins $port_window $balance_cell $balance_slew] \
    moved_late buffered_early left nets
if {$buffered_early > 0} {
    detailed_placement
}
estimate_parasitics -placement
set report [open $::env(REPORTS_DIR)/clock_balance.txt a]
puts $report [format "once legalized, port registers beyond %.0f ps of their mean: %d one buffer earlier, %d with a buffer of their own, %d left%s" \
    $port_window $moved_late $buffered_early [llength $left] \
    [expr {[llength $left] ? ": [join $left {, }]" : ""}]]
close $report
port_clock_report $port_pins "after legalization" $::env(REPORTS_DIR)/clock_balance.txt

# Setup repair in both modes
# Design rules first, with the test pins live: the functional mode holds
# scan_en and test_mode constant, and repair_design skips constant nets, so
# the scan-enable nets of the clock gates moved above would keep the buffers
# that placement gave them for the gates' old places. In the release run of
# commit ea1405c one such net, u_port0.u_egress.u_output_gate's, ran 60 um
# past its other loads and its SE pin broke the slew limit once routed.
read_mode func
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
read_mode func
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
read_mode shift
repair_timing -setup -setup_margin 10 -verbose

# Hold repair in both modes
# Hold takes the HB delay cells, which the dont-use list bars with every
# other weak cell. Most misses are in the functional mode, between pipeline
# stages behind different clock gates. The margin is small, since routing
# repairs hold again.
report_hold_classes 4_cts_shift_before_hold 5
read_mode func
report_hold_classes 4_cts_func_before_hold 5
write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb
if {[tree_setting SLVT_SWAP 0]} {source $::env(PROJECT_ROOT)/flow/scripts/slvt_swap.tcl}
if {[tree_setting INPUT_HOLD 0]} {source $::env(PROJECT_ROOT)/flow/scripts/input_hold.tcl}
unset_dont_use [get_lib_cells */HB*]
read_mode shift
repair_timing -hold -hold_margin 5 -verbose
read_mode func
repair_timing -hold -hold_margin 5 -verbose
detailed_placement
if {[tree_setting SLEW_FIX 0]} {source $::env(PROJECT_ROOT)/flow/scripts/slew_fix.tcl}
check_placement -verbose

# Reports
estimate_parasitics -placement
report_cts -out_file $::env(REPORTS_DIR)/cts.txt
report_corner_clocks 4_cts
report_corner_timing 4_cts_func
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# Worst register clock pin at SS, once the tree is legalized (sign-off's
# limit is 60 ps at TT)
set worst_pin ""
set worst_slew 0.0
foreach pin [all_registers -edge_triggered -clock_pins] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
    }
}
set line [format "worst register clock pin: %.1f ps at SS (%s)" $worst_slew $worst_pin]
puts "Clock slew: $line"
set report [open $::env(REPORTS_DIR)/clock_balance.txt a]
puts $report $line
close $report
port_clock_report $port_pins "end of the tree stage" $::env(REPORTS_DIR)/clock_balance.txt
read_mode shift
report_corner_timing 4_cts_shift

# Buffers left without a load by the scan order, once no timing command follows
puts "Scan order: [scan_prune_all] buffers without a load removed"
write_db $::env(RESULTS_DIR)/4_cts.odb
