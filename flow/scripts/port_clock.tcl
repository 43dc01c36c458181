# Registers on port paths and their clock arrival
# Sign-off's clocks check holds every register on a path from or to a port
# within 50 ps of the mean clock arrival of those registers, at each corner.
# In run signoff_6 it counted 3,667 such registers of clk, and one of them
# missed: u_bridge.op_wdata[20], 51.7 ps after the mean at SS. The tree's
# balance step then knew only the registers that a stream or bus port reaches
# through buffers and inverters (3,660), and that register was not among
# them. The set below is the timer's: the endpoints of the fanout of every
# input that is not a clock, and the startpoints of the fanin of every
# output. On the CTS database of signoff_6 it gives the same 3,667 registers
# of clk (run portskew_1).

# Register clock pins of CLOCK on port paths, SRAMs and clock gates aside
proc port_clock_pins {clock} {
    set found {}
    foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] {
        dict set found [$pin instance] 1
    }
    foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
        if {![$pin is_top_level_port]} {
            dict set found [$pin instance] 1
        }
    }
    set pins {}
    foreach inst [dict keys $found] {
        set master [[sta::sta_to_db_inst $inst] getMaster]
        if {[$master isBlock] || [string match ICG* [$master getName]]} {
            continue
        }
        foreach pin [get_pins -of_objects $inst] {
            if {[get_property $pin lib_pin_name] ne "CLK"} {
                continue
            }
            foreach pin_clock [get_property $pin clocks] {
                if {[get_name $pin_clock] eq $clock} {
                    lappend pins $pin
                    break
                }
            }
        }
    }
    if {[llength $pins] == 0} {
        error "port clock: no register of $clock on a port path"
    }
    return $pins
}

# {mean earliest_pin earliest latest_pin latest} of the late rising arrival
# at the slow corner, in ps
proc port_clock_spread {pins} {
    set sum 0.0
    set earliest inf
    set latest -inf
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF"} {
            error "port clock: no arrival at [get_full_name $pin]"
        }
        set sum [expr {$sum + $arrival}]
        if {$arrival < $earliest} {
            set earliest $arrival
            set earliest_pin [get_full_name $pin]
        }
        if {$arrival > $latest} {
            set latest $arrival
            set latest_pin [get_full_name $pin]
        }
    }
    return [list [expr {$sum / [llength $pins]}] $earliest_pin $earliest $latest_pin $latest]
}

# Pins of the set beyond WINDOW of the mean, and the largest distance from
# the mean over all pins: {names worst}
proc port_clock_outside {pins mean window} {
    set names {}
    set worst 0.0
    foreach pin $pins {
        set offset [expr {abs([get_property $pin arrival_max_rise] - $mean)}]
        if {$offset > $window} {
            lappend names [get_full_name $pin]
        }
        set worst [expr {max($worst, $offset)}]
    }
    return [list $names $worst]
}

# The clock buffer that drives a pin's net, or NULL
proc port_clock_driver {db_pin} {
    foreach iterm [[$db_pin getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                return $inst
            }
        }
    }
    return NULL
}

proc port_clock_estimate {names} {
    foreach name $names {
        est::estimate_parasitic_net [sta::find_net $name]
    }
}

# Registers beyond WINDOW ps of the mean at the slow corner, latest first.
# A late one moves from its leaf net to the net ahead of the clock buffer
# that drives it, one buffer earlier (about 30 ps at SS). If that buffer is
# one that the clock-pin step gave it, the buffer's input moves one buffer
# earlier instead, so that the pin keeps its own buffer. An early one gets a
# buffer of CELL of its own ahead of its clock pin. Each change is timed on
# the spot and taken back unless the register comes closer to the mean, no
# other pin of the set leaves the window, none goes further from the mean
# than the worst before, and the moved pin's slew stays under SLEW ps: in run
# portskew_1 a move onto an inner net of the tree loaded that net and took
# another register on it from +25 to +44 ps. Returns {late_moved
# early_buffered left nets}, nets being the names of the clock nets that
# changed.
set port_clock_serial 0
proc port_clock_balance {pins window cell slew} {
    set block [ord::get_db_block]
    lassign [port_clock_spread $pins] mean
    set order {}
    foreach pin $pins {
        set offset [expr {[get_property $pin arrival_max_rise] - $mean}]
        if {abs($offset) > $window} {
            lappend order [list $pin $offset]
        }
    }
    set moved 0
    set buffered 0
    set left {}
    set nets {}
    foreach entry [lsort -real -decreasing -index 1 $order] {
        lassign $entry pin offset
        set name [get_full_name $pin]
        set offset [expr {[get_property $pin arrival_max_rise] - $mean}]
        if {abs($offset) <= $window} {
            continue
        }
        lassign [port_clock_outside $pins $mean $window] outside_before worst_before
        set db_pin [sta::sta_to_db_pin $pin]
        if {$offset > 0} {
            set driver [port_clock_driver $db_pin]
            set moving $db_pin
            if {$driver ne "NULL" && [string match clkslew_buf* [$driver getName]]} {
                set moving [$driver findITerm A]
                set driver [port_clock_driver $moving]
            }
            if {$driver eq "NULL"} {
                lappend left [format "%s %+.1f ps (no clock buffer ahead)" $name $offset]
                continue
            }
            set from [$moving getNet]
            set to [[$driver findITerm A] getNet]
            set changed [list [$from getName] [$to getName]]
            $moving disconnect
            $moving connect $to
            port_clock_estimate $changed
            set how "one buffer earlier, [[$moving getInst] getName]/[[$moving getMTerm] getName] onto [$to getName]"
        } else {
            # The buffer is made and joined here rather than by insert_buffer,
            # whose parasitics guard stops with EST-0104 once a move above has
            # left nets to estimate (runs cts_14 and cts_15)
            lassign [$db_pin getAvgXY] found x y
            set from [$db_pin getNet]
            incr ::port_clock_serial
            while {[$block findInst portclk_buf_$::port_clock_serial] ne "NULL"
                   || [$block findNet portclk_net_$::port_clock_serial] ne "NULL"} {
                incr ::port_clock_serial
            }
            set inserted [odb::dbInst_create $block [[ord::get_db] findMaster $cell] \
                portclk_buf_$::port_clock_serial]
            set net [odb::dbNet_create $block portclk_net_$::port_clock_serial]
            if {$inserted eq "NULL" || $net eq "NULL"} {
                error "port clock: no buffer made ahead of $name"
            }
            $net setSigType CLOCK
            $inserted setLocation $x $y
            $inserted setPlacementStatus PLACED
            [$inserted findITerm A] connect $from
            [$inserted findITerm Y] connect $net
            $db_pin disconnect
            $db_pin connect $net
            set changed [list [$from getName] [$net getName]]
            port_clock_estimate $changed
            set how "a buffer of its own"
        }
        set new_offset [expr {[get_property $pin arrival_max_rise] - $mean}]
        set new_slew [get_property $pin slew_max_rise]
        lassign [port_clock_outside $pins $mean $window] outside_after worst_after
        set newly_outside 0
        foreach outside $outside_after {
            if {$outside ni $outside_before} {
                incr newly_outside
            }
        }
        if {abs($new_offset) < abs($offset) && $newly_outside == 0
            && $worst_after <= $worst_before && $new_slew <= $slew} {
            lappend nets {*}$changed
            if {$offset > 0} {
                incr moved
            } else {
                incr buffered
            }
            puts [format "Port clock: %s %+.1f -> %+.1f ps, %s" $name $offset $new_offset $how]
            continue
        }
        # Taken back
        if {$offset > 0} {
            $moving disconnect
            $moving connect $from
            port_clock_estimate $changed
        } else {
            set net [$db_pin getNet]
            $db_pin disconnect
            $db_pin connect $from
            odb::dbInst_destroy $inserted
            odb::dbNet_destroy $net
            port_clock_estimate [list [$from getName]]
        }
        lappend left [format "%s %+.1f ps (%s gave %+.1f ps, slew %.1f ps, %d more pins outside, worst %.1f ps)" \
            $name $offset $how $new_offset $new_slew $newly_outside $worst_after]
        puts "Port clock: [lindex $left end], taken back"
    }
    return [list $moved $buffered $left [lsort -unique $nets]]
}

# One line on the spread, to the log and appended to FILE
proc port_clock_report {pins stage file} {
    lassign [port_clock_spread $pins] mean earliest_pin earliest latest_pin latest
    set line [format "%s: %d port registers, mean arrival at SS %.1f ps, earliest %+.1f ps (%s), latest %+.1f ps (%s)" \
        $stage [llength $pins] $mean [expr {$earliest - $mean}] $earliest_pin [expr {$latest - $mean}] $latest_pin]
    puts "Port clock: $line"
    set report [open $file a]
    puts $report $line
    close $report
    return [list $mean [expr {$earliest - $mean}] [expr {$latest - $mean}]]
}
