# Scan chains in clock-leaf order
# Sourced by cts.tcl once the tree is built, before hold repair.
#
# The chains are stitched at global placement, before there is a tree, so
# neighbours on a chain often hang on different branches. A shift path from
# one to the next then shares little clock path, and the 5% early and late
# derates count on the rest: on the tree of run cts_2, 3,314 scan inputs
# missed hold in that way, more than half of all hold endpoints. Here each
# chain keeps its flops, its first and its last flop (the chain report stays
# true), and its middle is reordered so that flops on one leaf net follow
# each other. Leaf groups keep the order of their mean position on the old
# chain, and flops inside a group keep their old order, so the chain stays
# about as long as before.
#
# Across a group boundary the next flop is on another leaf, and where that
# leaf is clocked later than the last one, the shift path misses hold (571
# scan inputs before repair on the tree of run cts_6). So the groups go in
# windows of scan_window along the chain, each window sorted from the latest
# leaf to the earliest, and only the step into the next window climbs.
set scan_window 12

set block [ord::get_db_block]

# Flop that drives a scan input, through buffers that repair may have put
# on the way; "" for a port
proc scan_driver {net} {
    while 1 {
        if {[llength [$net getBTerms]] > 0} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} {
                    return ""
                }
            }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            error "scan order: net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            return $inst
        }
        if {![regexp {^(BUF|HB)} $master]} {
            error "scan order: net [$net getName] is driven by $master"
        }
        set net [[$inst findITerm A] getNet]
    }
}

# Chains from the scan inputs' drivers
set next {}
set heads {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set driver [scan_driver [[$inst findITerm SI] getNet]]
    if {$driver eq ""} {
        lappend heads $inst
    } else {
        if {[dict exists $next $driver]} {
            error "scan order: [$driver getName] drives two scan inputs"
        }
        dict set next $driver $inst
    }
}

# Loads left on the old scan nets: buffers that served only a scan input
# Their removal waits for the end of the stage (scan_prune_all). Destroyed
# here, in the middle of the timing session, they left the resizer holding a
# pin that no longer existed, and repair_design stopped with signal 11.
set ::scan_prune_nets {}

proc scan_prune_all {} {
    set block [ord::get_db_block]
    set removed 0
    foreach name $::scan_prune_nets {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            incr removed [scan_prune $net]
        }
    }
    return $removed
}

proc scan_prune {net} {
    set removed 0
    set block [ord::get_db_block]
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads 0
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads > 0 || $driver eq "NULL"
            || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
            return $removed
        }
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed
        set net $input
    }
    return $removed
}

set report [open $::env(REPORTS_DIR)/scan_order.txt w]
set total_groups 0
set moved 0
foreach head $heads {
    set chain [list $head]
    while {[dict exists $next [lindex $chain end]]} {
        lappend chain [dict get $next [lindex $chain end]]
    }
    set length [llength $chain]
    if {$length < 4} {
        continue
    }

    # Leaf groups of the middle, by mean position on the old chain
    set members {}
    for {set index 1} {$index < $length - 1} {incr index} {
        set inst [lindex $chain $index]
        dict lappend members [[[$inst findITerm CLK] getNet] getName] $index
    }
    set groups {}
    dict for {leaf indices} $members {
        set sum 0
        set arrival 0.0
        foreach index $indices {
            incr sum $index
            set clock_pin [get_pins "[[lindex $chain $index] getName]/CLK"]
            set arrival [expr {$arrival + [get_property $clock_pin arrival_max_rise]}]
        }
        set count [llength $indices]
        lappend groups [list [expr {double($sum) / $count}] $indices [expr {$arrival / $count}]]
    }
    set groups [lsort -real -index 0 $groups]
    set order [list 0]
    for {set first 0} {$first < [llength $groups]} {incr first $scan_window} {
        set window [lrange $groups $first [expr {$first + $scan_window - 1}]]
        foreach group [lsort -real -decreasing -index 2 $window] {
            lappend order {*}[lindex $group 1]
        }
    }
    lappend order [expr {$length - 1}]

    # Restitch: each scan input to the flop output of the one before
    set new_chain [lmap index $order {lindex $chain $index}]
    for {set position 1} {$position < $length} {incr position} {
        set inst [lindex $new_chain $position]
        set previous [lindex $new_chain [expr {$position - 1}]]
        set si [$inst findITerm SI]
        set old_net [$si getNet]
        set new_net [[$previous findITerm QN] getNet]
        if {$old_net ne $new_net} {
            $si disconnect
            $si connect $new_net
            lappend ::scan_prune_nets [$old_net getName]
            incr moved
        }
    }
    incr total_groups [llength $groups]
    puts $report [format "%s: %d flops, %d leaf groups" [$head getName] $length [llength $groups]]
}
close $report
puts "Scan order: $moved scan inputs moved, $total_groups leaf groups in [llength $heads] chains"
