# Gated branches to the ungated registers' mean arrival
# Sourced by cts.tcl once the tree is built and legalized, before repair.
#
# The tree builder hangs the 78 clock gates of clk on a tree of their own,
# in clusters up to 168 um wide, and builds each gate's branch apart. On the
# first tree (run cts_1) the branches' mean arrivals at the slow corner lay
# from 412 to 512 ps, against 466 ps for the ungated registers, and hold
# repair then needed 6,962 buffers. Here a branch whose mean is early gets
# buffers ahead of its gate, one chain per gate, until its mean is within
# BALANCE_TOLERANCE of the ungated mean. Late branches are left as built.

set balance_tolerance 8.0
set balance_cell BUFx2_ASAP7_75t_$::env(PRIMARY_VT_TAG)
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
        if {[ungated_port [[$inst findITerm CLK] getNet]] ne "clk"
            && ![string match "clkbal_*" [[[$inst findITerm CLK] getNet] getName]]} {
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
        insert_buffer -buffer_cell $balance_cell -load_pins [get_pins $name/CLK] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name clkbal_buf -net_name clkbal_net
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
