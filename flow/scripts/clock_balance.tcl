# Clock arrival fixes after the tree
# Sourced by cts.tcl once the tree is built and the SRAMs hang on it, before
# legalization and repair. Three steps, each with its result in
# REPORTS_DIR/clock_balance.txt:
#
# 1. Early gated branches. The tree builder hangs the 78 clock gates of clk
#    on a tree of their own, in clusters up to 168 um wide, and builds each
#    gate's branch apart. On the first tree (run cts_1) the branches' mean
#    arrivals at the slow corner lay from 412 to 512 ps, against 466 ps for
#    the ungated registers. A branch whose mean is early gets buffers ahead
#    of its gate until its mean is within balance_tolerance of the ungated
#    mean. Late branches are left as built. This alone did not cut hold
#    repair (run cts_2); the scan order of scan_order.tcl did.
# 2. Register clock pins with a high slew.
# 3. Registers on port paths, which sign-off holds within 50 ps of their
#    mean arrival.

set balance_tolerance 8.0
set balance_cell BUFx2_ASAP7_75t_[tree_vt]
set balance_limit 8

# Clock gate of a register's clock net, through buffers only; "" if none
proc balance_gate_of {net} {
    while {[llength [$net getBTerms]] == 0} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            return [$driver getName]
        }
        if {![string match BUF* $master]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# Arrival at the slow corner of each register clock pin, by branch: the
# gate's name, or "" for the registers reached through buffers alone
proc balance_branches {} {
    set block [ord::get_db_block]
    set branches {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set db_pin [sta::sta_to_db_pin $pin]
        if {$db_pin eq "NULL" || [$db_pin getNet] eq "NULL"} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF"} {
            error "clock balance: no arrival at [get_full_name $pin]"
        }
        dict lappend branches [balance_gate_of [$db_pin getNet]] $arrival
    }
    return $branches
}

proc balance_mean {values} {
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    return [expr {$sum / [llength $values]}]
}

read_mode func
estimate_parasitics -placement

# The ungated registers of clk are those whose buffer-only path starts at
# the clk port; the gates of clk are those whose clock input does.
set block [ord::get_db_block]
set ungated {}
set branches [balance_branches]
foreach pin [all_registers -edge_triggered -clock_pins] {
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin ne "NULL" && [$db_pin getNet] ne "NULL"
        && [ungated_port [$db_pin getNet]] eq "clk"} {
        lappend ungated [get_property $pin arrival_max_rise]
    }
}
if {[llength $ungated] == 0} {
    error "clock balance: no ungated register of clk"
}
set target [balance_mean $ungated]
puts [format "Clock balance: %d ungated registers of clk, mean arrival %.1f ps" \
    [llength $ungated] $target]

set inserted 0
for {set round 1} {$round <= $balance_limit} {incr round} {
    set early {}
    dict for {gate arrivals} $branches {
        if {$gate eq ""} {
            continue
        }
        set inst [$block findInst $gate]
        if {[ungated_port [[$inst findITerm CLK] getNet]] ne "clk"} {
            continue
        }
        set mean [balance_mean $arrivals]
        if {$mean < $target - $balance_tolerance} {
            lappend early $inst $mean
        }
    }
    if {[llength $early] == 0} {
        break
    }
    foreach {inst mean} $early {
        lassign [$inst getLocation] x y
        set name [$inst getName]
        set before [llength [$block getInsts]]
        insert_buffer -buffer_cell $balance_cell -load_pins [get_pins $name/CLK] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name clkbal_buf -net_name clkbal_net
        if {[llength [$block getInsts]] != $before + 1} {
            error "clock balance: no buffer inserted ahead of $name"
        }
        incr inserted
        puts [format "Clock balance round %d: %s mean %.1f ps, one buffer more" $round $name $mean]
    }
    estimate_parasitics -placement
    set branches [balance_branches]
}

# Result per branch
set report [open $::env(REPORTS_DIR)/clock_balance.txt w]
puts $report [format "ungated registers of clk: %d, mean arrival at SS %.1f ps" [llength $ungated] $target]
puts $report "buffers inserted ahead of gates: $inserted"
dict for {gate arrivals} $branches {
    set sorted [lsort -real $arrivals]
    puts $report [format "%-60s %5d  min %7.1f  mean %7.1f  max %7.1f" \
        [expr {$gate eq "" ? "(ungated)" : $gate}] [llength $arrivals] \
        [lindex $sorted 0] [balance_mean $arrivals] [lindex $sorted end]]
}
close $report
puts "Clock balance: $inserted buffers ahead of clock gates"

# Clock pins far from a shared buffer
# The tree builder can let a buffer of an inner level drive a few registers
# at its far end: on the first tree three such pins reached 82 ps of slew at
# TT (limit 60 ps), about 100 ps at SS by the placement estimate. The
# register clock pins of a net that exceed BALANCE_SLEW at SS go to buffers
# of their own, which then drive them alone. SRAM clock pins, which
# hang on the tree by cts.tcl, are left alone. At 70 ps one pin still came
# out at 71.4 ps at TT once routed (run signoff_3), where its placement
# estimate at SS had stayed under 70 ps: the routed leaf is longer than the
# estimate, so the threshold is 45 ps. The slow pins of one net can lie far
# apart: on the tree of runs signoff_4 and route_2 (before this grouping) one net of an inner level drove
# u_pass_through.pass_out[396] in the north band and two flops 90 to 110 um
# south of it, and a single buffer at their centre left a 64 um wire to the
# first, 58 ps at SS by the placement estimate and 61.4 ps at TT once routed
# (run eco_3). The slow pins of a net are therefore grouped by place, each
# group within BALANCE_RADIUS of its first pin, and each group gets its own
# buffer at its centre.
set balance_slew 45.0
set balance_radius [ord::microns_to_dbu 20.0]
set slow_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin eq "NULL" || [$db_pin getNet] eq "NULL" || [[[$db_pin getInst] getMaster] isBlock]} {
        continue
    }
    if {[get_property $pin slew_max_rise] > $balance_slew} {
        dict lappend slow_pins [[$db_pin getNet] getName] [list $db_pin $pin]
    }
}
set split 0
dict for {net_name pins} $slow_pins {
    # Groups: {x y loads}, x and y of the group's first pin
    set groups {}
    foreach entry $pins {
        lassign $entry db_pin pin
        lassign [$db_pin getAvgXY] found pin_x pin_y
        set placed 0
        for {set i 0} {$i < [llength $groups]} {incr i} {
            lassign [lindex $groups $i] group_x group_y members
            if {abs($pin_x - $group_x) + abs($pin_y - $group_y) <= $balance_radius} {
                lappend members [list $pin $pin_x $pin_y]
                lset groups $i [list $group_x $group_y $members]
                set placed 1
                break
            }
        }
        if {!$placed} {
            lappend groups [list $pin_x $pin_y [list [list $pin $pin_x $pin_y]]]
        }
    }
    foreach group $groups {
        lassign $group group_x group_y members
        set x 0
        set y 0
        set loads {}
        foreach member $members {
            lassign $member pin pin_x pin_y
            set x [expr {$x + $pin_x}]
            set y [expr {$y + $pin_y}]
            lappend loads $pin
        }
        set x [ord::dbu_to_microns [expr {$x / [llength $members]}]]
        set y [ord::dbu_to_microns [expr {$y / [llength $members]}]]
        set before [llength [$block getInsts]]
        insert_buffer -buffer_cell $clock_buffer -load_pins $loads -location [list $x $y] \
            -buffer_name clkslew_buf -net_name clkslew_net
        if {[llength [$block getInsts]] != $before + 1} {
            error "clock slew: no buffer inserted on $net_name"
        }
        incr split
        puts [format "Clock slew: %d pins of %s onto a buffer at (%.1f, %.1f)" [llength $loads] $net_name $x $y]
    }
}
estimate_parasitics -placement
set report [open $::env(REPORTS_DIR)/clock_balance.txt a]
puts $report [format "buffers for clock-pin slew over %.0f ps at SS: %d" $balance_slew $split]
close $report

# Port registers
# Registers on port paths, as sign-off counts them (port_clock.tcl), within
# port_window of their own mean arrival at SS. Up to run signoff_6 this step
# moved only registers that a stream or bus port reaches through buffers,
# against the ungated mean plus 40 ps. In that run the clk side of the
# bridge's write-data crossing, u_bridge.op_wdata[20], which sign-off counts
# among the port registers, stood +28.5 ps from their mean on this
# database's estimate and +51.7 ps in sign-off once routed; the whole op_clk
# branch came out about 35 ps later against the mean than estimated here,
# mostly since the clk leaf net ahead of its gate took 24 fF routed against
# 14 fF estimated (run portskew_1). The window of 25 ps leaves that much for the routed tree; the
# ECO round checks the routed arrivals again (eco.tcl). This step comes
# last, since the clock-pin step above delays the pins that it splits off.
source $::env(PROJECT_ROOT)/flow/scripts/port_clock.tcl
set port_window 25.0
set port_pins [port_clock_pins clk]
port_clock_report $port_pins "before port balance" $::env(REPORTS_DIR)/clock_balance.txt
lassign [port_clock_balance $port_pins $port_window $balance_cell $balance_slew] moved_late buffered_early left nets
estimate_parasitics -placement
set report [open $::env(REPORTS_DIR)/clock_balance.txt a]
puts $report [format "port registers beyond %.0f ps of their mean: %d one buffer earlier, %d with a buffer of their own, %d left%s" \
    $port_window $moved_late $buffered_early [llength $left] \
    [expr {[llength $left] ? ": [join $left {, }]" : ""}]]
close $report
port_clock_report $port_pins "after port balance" $::env(REPORTS_DIR)/clock_balance.txt
