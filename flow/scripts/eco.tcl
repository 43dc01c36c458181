# ECO round on the final database
# ECO_INPUT names the database of the round: 6_final for the first, 6_eco of
# the round before for a further one (mk/backend.mk), with its own extraction
# and its router's report.
set eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "6_final"}]
set eco_drc [expr {$eco_input eq "6_final" ? "5_route_drc.rpt" : "5_eco_drc.rpt"}]
read_db $::env(RESULTS_DIR)/$eco_input.odb
source $::env(PROJECT_ROOT)/flow/scripts/corners.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PROJECT_ROOT)/flow/scripts/route_layers.tcl
set block [ord::get_db_block]
remove_fillers

# Parasitics
# The finish stage's extraction of the input, so that the round reads
# nothing that an earlier sign-off run left in the build folder: a second
# make signoff then redoes no stage. Nets that repair changes get placement
# estimates.
estimate_parasitics -placement
set spef_files [list slow $::env(RESULTS_DIR)/$eco_input.spef fast $::env(RESULTS_DIR)/$eco_input.spef]
dict for {corner file} $spef_files {
    read_spef -corner $corner $file
}

# Constraints after the parasitics, so that the port budgets count from the
# same mean-arrival register as sign-off's (run holdgap_1).
read_mode func
report_corner_timing 6_eco_before_func
report_hold_classes 6_eco_before_func 3

# Pins of each signal net, with their cells and places
proc net_pins {block} {
    set found {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
                [[$inst getMaster] getName] [$inst getOrient] [$inst getLocation]]
        }
        dict set found [$net getName] [lsort $pins]
    }
    return $found
}

# Repair
# The global route of the routed database stays: the incremental global
# route starts from its guides and routes only the nets that repair and
# legalization change. A fresh global route over the whole block gave every
# net new guides, and the detailed router then went over the whole block
# again (75 minutes for its first pass on four threads, run eco_1).
# Legalization runs with every cell that kept its master locked, so that
# only new and resized cells move.
set pins_before [net_pins $block]
global_route -start_incremental
set masters_before {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        dict set masters_before [$inst getName] [[$inst getMaster] getName]
    }
}
# Registers on port paths, once routed
# The routed tree can part from the estimate that the tree's balance step
# judged: in run signoff_6 the clk side of the bridge's write-data crossing
# stood +28.5 ps from the port registers' mean there and +51.7 ps in
# sign-off (limit 50 at 1000 ps). Port registers beyond port_window of their
# mean at SS on the extraction move one buffer earlier or get a buffer of
# their own (port_clock.tcl) ahead of the repairs, so that hold repair sees
# the new clock, and their clock nets are routed again with every net that
# the round changes. At 909 ps sign-off allows 5% of the period, and the
# release bar is 45 ps in both configurations. The window is 35 ps, 10 ps
# inside the bar, because the flow's reading and the round's own route have
# moved the set both ways: +63.7 ps here against +51.7 ps in sign-off on that
# register, and +31.4 ps here against +36.6 ps after the round in signoff_7.
source $::env(PROJECT_ROOT)/flow/scripts/port_clock.tcl
set port_window 35.0
set port_file $::env(REPORTS_DIR)/6_eco_port_clock.txt
close [open $port_file w]
set port_pins [port_clock_pins clk]
port_clock_report $port_pins "$eco_input before the round" $port_file
lassign [port_clock_balance $port_pins $port_window BUFx2_ASAP7_75t_$::env(PRIMARY_VT_TAG) 45.0] \
    port_moved port_buffered port_left port_nets
set report [open $port_file a]
puts $report [format "beyond %.0f ps: %d one buffer earlier, %d with a buffer of their own, %d left%s" \
    $port_window $port_moved $port_buffered [llength $port_left] \
    [expr {[llength $port_left] ? ": [join $port_left {, }]" : ""}]]
close $report
port_clock_report $port_pins "after the port balance, estimates on [llength $port_nets] clock nets" $port_file

# Clock-pin slew on the extraction
# Sign-off limits the register clock pins' slew to 60 ps at TT. The tree stage
# sizes each buffer that drives registers for 40 ps at SS by estimate, and in
# run signoff_12 one of them, a BUFx4f driving eight registers of port 1's
# update stage over 26 um, read 79.7 ps at SS on the extraction and 64.4 ps at
# TT in sign-off. Each buffer whose register clock pins read over 55 ps at SS
# here (about 45 ps at TT) takes the next size of the tree's list, in its own
# flavour, until they read 55 ps or less, or the largest size; it is legalized
# with the repairs, its nets are routed again, and the repairs below see its
# new clock. The sizes are judged on the extraction of the buffer's nets; once
# chosen, the parasitics are estimated and the extraction read again, with
# those nets on placement estimates like every net that the round changes:
# repair_design stops (EST-0104) once a cell is swapped under extracted
# parasitics (release run of commit 280298a).
proc clock_pin_slew_over {threshold} {
    set over {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        if {$slew > $threshold} {
            lappend over [list [sta::sta_to_db_pin $pin] $slew]
        }
    }
    return $over
}
proc mend_clock_pin_slew {threshold} {
    set sizes {BUFx4 BUFx4f BUFx6f BUFx8 BUFx10 BUFx12 BUFx16f}
    set drivers {}
    foreach entry [clock_pin_slew_over $threshold] {
        lassign $entry iterm slew
        foreach driver [[$iterm getNet] getITerms] {
            if {[$driver isOutputSignal]} {
                dict set drivers [[$driver getInst] getName] [$driver getInst]
            }
        }
    }
    set mended 0
    set left {}
    dict for {name inst} $drivers {
        set original [[$inst getMaster] getName]
        if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(.*)$} $original -> size vt]} {
            lappend left "$name ($original, not a tree buffer)"
            continue
        }
        set index [lsearch -exact $sizes $size]
        set worst inf
        while {$index >= 0 && $index + 1 < [llength $sizes]} {
            incr index
            set master [[ord::get_db] findMaster [lindex $sizes $index]_ASAP7_75t_$vt]
            if {$master eq "NULL" || ![$inst swapMaster $master]} {
                break
            }
            set worst 0.0
            foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
                if {[$iterm isInputSignal]} {
                    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
                    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
                }
            }
            if {$worst <= $threshold} {
                break
            }
        }
        set now [[$inst getMaster] getName]
        if {$now ne $original} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    lappend ::clock_mend_nets [$net getName]
                }
            }
        }
        puts [format "Clock-pin slew: %s %s to %s, %.1f ps worst at its pins" $name $original $now $worst]
        if {$worst <= $threshold} {
            incr mended
        } else {
            lappend left [format "%s (%.1f ps with %s)" $name $worst $now]
        }
    }
    puts "Clock-pin slew: [dict size $drivers] drivers over $threshold ps at SS, $mended mended, [llength $left] left: [join $left {, }]"
}
set clock_mend_nets {}
mend_clock_pin_slew 55.0
if {[llength $clock_mend_nets]} {
    estimate_parasitics -placement
    dict for {corner file} $spef_files {
        read_spef -corner $corner $file
    }
    foreach name [lsort -unique $clock_mend_nets] {
        est::estimate_parasitic_net [sta::find_net $name]
    }
    read_mode func
}

# Margins of 3 ps: the parasitics are the finish stage's extraction, and only the nets that
# repair changes carry estimates. The slew margin of 15% covers the step from
# placement estimates to routed wires on the nets that repair buffers, and keeps
# the slew mend below idle: with 10% (run signoff_12) one pin, _26780_/B, read
# 314.8 ps on the extraction both before and after repair_design, over the mend's
# 90% threshold of 288 ps.
#
# Hold is repaired to 6 ps. With 3 ps (run signoff_12) the round's own view
# read +3.0 ps at FF after the mend, its reroute and extraction left 0.0 ps,
# and sign-off read -0.7 ps on a port input (mac_ig1_tkeep[18]). The base is
# also where metal revisions start, and their reroute moves neighbouring
# wires, so it keeps a few ps of hold at FF for them.
set eco_hold_margin 6
repair_design -slew_margin 15 -cap_margin 10
repair_timing -setup -setup_margin 3 -verbose
read_mode shift
repair_timing -setup -setup_margin 3 -verbose
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin $eco_hold_margin -verbose
read_mode func
repair_timing -hold -hold_margin $eco_hold_margin -verbose

# Parasitics again
# The repair's own view parts from the extraction during the hold repair: in
# run ecoview_1 the worst hold at FF read +3.0 ps after repair_timing and
# -2.9 ps once the extraction was read again, with no change to the netlist
# in between (86 endpoints moved that way), and in runs eco_3 and eco_4 three
# endpoints that the repair had reported mended, with no cell on their paths,
# missed by 5.6 ps once routed. repair_timing backs a trial hold buffer out
# when it costs its driver more than 20% of slew or eats into setup (its
# journal), and the nets of the trial then keep their estimates, which is the
# likely cause. The extraction is read again here, every net that repair
# changed gets a placement estimate, and what still misses is mended below.
# A net counts as changed when its pins changed or moved, or when it has no
# wires, since the route then gives it a new path and the extraction no longer
# describes it.
proc changed_nets {block pins_before} {
    set changed {}
    dict for {name pins} [net_pins $block] {
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
            lappend changed $name
            continue
        }
        set net [$block findNet $name]
        if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend changed $name
        }
    }
    return $changed
}
proc read_parasitics_again {block pins_before spef_files} {
    dict for {corner file} $spef_files {
        read_spef -corner $corner $file
    }
    set changed [changed_nets $block $pins_before]
    foreach name $changed {
        set net [sta::find_net $name]
        if {$net eq "NULL"} {
            error "parasitics: net $name of the repair is not in the timing graph"
        }
        est::estimate_parasitic_net $net
    }
    puts "ECO: extraction read again, [llength $changed] changed nets on placement estimates"
}
read_parasitics_again $block $pins_before $spef_files
read_mode func
report_corner_timing 6_eco_repaired_func
report_check_types -max_slew -max_capacitance -violators
read_mode shift
report_corner_timing 6_eco_repaired_shift

# Hold mend
# Every endpoint still within the round's hold margin at either corner gets a
# delay cell in front of it, as RSZ-0064 leaves a few in every round: the
# smallest HB cell that brings it to the margin and keeps setup at the margin or more,
# with the cell beside the endpoint. An endpoint that no cell mends stays as
# it is and is listed; sign-off then judges it.
set hold_cells {}
foreach size {1 2 3 4} {
    lappend hold_cells HB${size}xp67_ASAP7_75t_R
}
# Worst slack at a pin over both corners, in ps
proc pin_slack {pin min_max} {
    return [get_property [get_pins $pin] slack_$min_max]
}
proc estimate_inst_nets {db_inst} {
    foreach iterm [$db_inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            est::estimate_parasitic_net [sta::find_net [$net getName]]
        }
    }
}
proc hold_eco_names {block} {
    set names {}
    foreach inst [$block getInsts] {
        if {[string match hold_eco* [$inst getName]]} {
            lappend names [$inst getName]
        }
    }
    return $names
}
proc mend_hold {mode margin hold_cells} {
    global block
    read_mode $mode
    set mended {}
    set left {}
    set ends {}
    foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 \
                          -endpoint_path_count 1 -slack_max $margin] {
        set pin [get_property $path_end endpoint]
        if {[sta::sta_to_db_pin $pin] eq "NULL"} {
            lappend left "[get_full_name $pin] (output port)"
            continue
        }
        lappend ends [get_full_name $pin]
    }
    foreach name $ends {
        set hold [pin_slack $name min]
        if {$hold >= $margin} {
            continue
        }
        set pin [get_pins $name]
        set db_pin [sta::sta_to_db_pin $pin]
        lassign [$db_pin getAvgXY] found x y
        set count_before [llength [$block getInsts]]
        set names_before [hold_eco_names $block]
        insert_buffer -buffer_cell [lindex $hold_cells 0] -load_pins $pin \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name hold_eco -net_name hold_eco_net
        set new_insts {}
        foreach inst_name [hold_eco_names $block] {
            if {$inst_name ni $names_before} {
                lappend new_insts [$block findInst $inst_name]
            }
        }
        if {[llength [$block getInsts]] != $count_before + 1} {
            error "hold mend: the cell count grew by [expr {[llength [$block getInsts]] - $count_before}] before $name"
        }
        if {[llength $new_insts] != 1} {
            error "hold mend: [llength $new_insts] cells inserted before $name, expected one"
        }
        set db_inst [lindex $new_insts 0]
        estimate_inst_nets $db_inst
        # Sizes up from the smallest until hold reaches the margin; a size
        # that takes setup under the margin goes back one size, or out.
        set kept ""
        foreach cell $hold_cells {
            if {[[$db_inst getMaster] getName] ne $cell} {
                replace_cell [$db_inst getName] $cell
            }
            set new_hold [pin_slack $name min]
            set new_setup [pin_slack $name max]
            if {$new_setup < $margin} {
                break
            }
            set kept $cell
            if {$new_hold >= $margin} {
                break
            }
        }
        if {$kept eq ""} {
            set inst_name [$db_inst getName]
            remove_buffers $inst_name
            if {[$block findInst $inst_name] ne "NULL"} {
                error "hold mend: $inst_name could not be taken out again"
            }
            est::estimate_parasitic_net [sta::find_net [[$db_pin getNet] getName]]
            lappend left [format "%s (%.1f ps, no cell keeps setup)" $name $hold]
            continue
        }
        if {[[$db_inst getMaster] getName] ne $kept} {
            replace_cell [$db_inst getName] $kept
        }
        set new_hold [pin_slack $name min]
        set new_setup [pin_slack $name max]
        puts [format "Hold mend (%s): %s %.1f -> %.1f ps with %s, setup %.1f ps" \
            $mode $name $hold $new_hold $kept $new_setup]
        if {$new_hold >= $margin} {
            lappend mended $name
        } else {
            lappend left [format "%s (%.1f ps with %s)" $name $new_hold $kept]
        }
    }
    puts "Hold mend ($mode): [llength $mended] endpoints mended, [llength $left] left: [join $left {, }]"
}
mend_hold shift $eco_hold_margin $hold_cells
mend_hold func $eco_hold_margin $hold_cells

# Slew mend
# repair_design can leave a pin over the limit on the extraction: in the
# release run of commit ea1405c the tree stage had moved the clock gates to
# the centre of their registers, and the scan-enable net of
# u_port0.u_egress.u_output_gate then ran 60 um past its other loads to that
# gate. Its SE pin read 329.9 ps after repair_design on the flow's extraction
# and 329.8 ps in sign-off (limit 320), and the net's other pins on the way
# 289 to 302 ps. While a signal pin lies over 90% of the limit, the worst one
# and the pins of its net within 25 um of it get a buffer of their own beside
# the net's driver, the smallest of the list that brings both nets under
# that, and the pins are timed again. A pin that no buffer brings under is
# listed; sign-off then judges it.
proc slew_pins_over {threshold} {
    global block
    set over {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
            set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
            if {$slew > $threshold} {
                lappend over [list $iterm $slew]
            }
        }
    }
    return [lsort -real -decreasing -index 1 $over]
}
proc slew_net_worst {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        }
    }
    return $worst
}
proc slew_eco_names {block} {
    set names {}
    foreach inst [$block getInsts] {
        if {[string match slew_eco* [$inst getName]]} {
            lappend names [$inst getName]
        }
    }
    return $names
}
proc mend_slew {limit cells rounds} {
    global block
    read_mode shift
    set threshold [expr {0.9 * $limit}]
    set mended 0
    set left {}
    set tried {}
    for {set round 0} {$round < $rounds} {incr round} {
        set over {}
        foreach entry [slew_pins_over $threshold] {
            set iterm [lindex $entry 0]
            if {[[$iterm getNet] getName] ni $tried} {
                lappend over $entry
            }
        }
        if {[llength $over] == 0} {
            break
        }
        lassign [lindex $over 0] worst slew
        set net [$worst getNet]
        set name "[[$worst getInst] getName]/[[$worst getMTerm] getName]"
        lappend tried [$net getName]
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            lappend left [format "%s (%.1f ps, driven by a port)" $name $slew]
            continue
        }
        lassign [$worst getAvgXY] found wx wy
        set reach [ord::microns_to_dbu 25.0]
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [$iterm getAvgXY] found x y
                if {abs($x - $wx) + abs($y - $wy) <= $reach} {
                    lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
                }
            }
        }
        lassign [$driver getAvgXY] found dx dy
        set names_before [slew_eco_names $block]
        insert_buffer -buffer_cell [lindex $cells 0] -load_pins $loads \
            -location [list [ord::dbu_to_microns $dx] [ord::dbu_to_microns $dy]] \
            -buffer_name slew_eco -net_name slew_eco_net
        set new_insts {}
        foreach inst_name [slew_eco_names $block] {
            if {$inst_name ni $names_before} {
                lappend new_insts [$block findInst $inst_name]
            }
        }
        if {[llength $new_insts] != 1} {
            error "slew mend: [llength $new_insts] cells inserted for $name, expected one"
        }
        set db_inst [lindex $new_insts 0]
        estimate_inst_nets $db_inst
        set out_net [[$db_inst findITerm Y] getNet]
        set kept ""
        foreach cell $cells {
            if {[[$db_inst getMaster] getName] ne $cell} {
                replace_cell [$db_inst getName] $cell
            }
            set after [expr {max([slew_net_worst $net], [slew_net_worst $out_net])}]
            set kept $cell
            if {$after <= $threshold} {
                break
            }
        }
        puts [format "Slew mend: %s %.1f ps; %d pins of its net on %s beside the driver, %.1f ps worst on both nets" \
            $name $slew [llength $loads] $kept $after]
        if {$after <= $threshold} {
            incr mended
        } else {
            lappend left [format "%s (%.1f ps with %s)" $name $after $kept]
        }
    }
    puts "Slew mend: $mended nets mended, [llength $left] left: [join $left {, }]"
    read_mode func
}
mend_slew 320.0 {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L} 8
report_check_types -max_slew -max_capacitance -violators

report_corner_timing 6_eco_mended_func
read_mode shift
report_corner_timing 6_eco_mended_shift
read_mode func
# New and resized cells keep one site free on each side, so that they leave
# the pin access of the cells beside them as it was: in run signoff_4's round
# the router stopped with DRT-1231 at the scan-enable pin of an unchanged
# flop 20 minutes in.
set locked {}
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters_before $name]
        && [[$inst getMaster] getName] eq [dict get $masters_before $name]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        lappend changed $inst
    }
}
foreach inst $changed {
    dpl::set_padding_inst $inst 1 1
}
detailed_placement
foreach inst $changed {
    dpl::set_padding_inst $inst 0 0
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
puts "ECO: [llength $changed] new or resized cells legalized, [llength $locked] locked"
check_placement -verbose

# Nets to route again
# Every net whose pins changed or moved, and every net that the router left
# a marker on.
set reroute {}
dict for {name pins} [net_pins $block] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
        dict set reroute $name 1
    }
}
set markers 0
set drc_report [open $::env(REPORTS_DIR)/$eco_drc]
foreach line [split [read $drc_report] \n] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
        incr markers
        foreach source $sources {
            if {[regexp {^net:(.+)$} $source -> name] && [$block findNet $name] ne "NULL"} {
                dict set reroute $name 1
            }
        }
    }
}
close $drc_report
foreach name [dict keys $reroute] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO: [dict size $reroute] nets to route again, $markers router markers before"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_repair.rpt

# Checkpoint
# The detailed route of the round runs from here in a session of its own
# (eco_route.tcl), so that a stop of the router starts again from this
# database and not from the repair.
write_db $::env(RESULTS_DIR)/5_eco_placed.odb
