# Forwarding selects on the leaf of the result's gate
# The tree builder hangs each engine's select flops (modify_hit and its
# copies) on an ungated leaf and its result registers on the branch of their
# clock gate, and the two share only the root buffer: at 909 ps the select
# was clocked at 374.6 ps and result captured at 296.4 ps, which cost the
# record loop 78 ps with the OCV of both paths (run speed_2). The selects
# move here to the net that clocks the result's gate, so that launch and
# capture share the tree down to the gate. Sourced by cts.tcl, which sets
# clock_buffer.

# Select flops and their engine, the part of the name before the flop's own
set select_regexp {^(.*\.u_(?:record|bucket)_update)\.modify_hit}
set select_engines 4
set select_copies 8
set select_slew 45.0

set block [ord::get_db_block]

# Clock gate ahead of a clock net, through buffers only; NULL if none
proc select_gate_of {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return NULL
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            return $driver
        }
        if {![string match BUF* $master]} {
            return NULL
        }
        set net [[$driver findITerm A] getNet]
    }
    return NULL
}

# Select flops and result registers by engine
set selects {}
set results {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        continue
    }
    if {[regexp $select_regexp $name -> engine]} {
        dict lappend selects $engine $inst
    } elseif {[regexp {^(.*)\.result(\\?\[|\$|$)} $name -> engine]} {
        dict lappend results $engine $inst
    }
}
if {[dict size $selects] != $select_engines} {
    error "select clock: select flops in [dict size $selects] engines, not $select_engines"
}

set report [open $::env(REPORTS_DIR)/select_clock.txt w]
set leaves {}
dict for {engine flops} $selects {
    if {[llength $flops] > $select_copies} {
        error "select clock: $engine has [llength $flops] select flops, more than $select_copies"
    }
    if {![dict exists $results $engine]} {
        error "select clock: $engine has no result register"
    }

    # The result's gate, the same for every result register
    set gates {}
    foreach inst [dict get $results $engine] {
        set gate [select_gate_of [[$inst findITerm CLK] getNet]]
        if {$gate eq "NULL"} {
            error "select clock: [$inst getName] is not clocked through a gate"
        }
        if {[lsearch -exact $gates $gate] < 0} {
            lappend gates $gate
        }
    }
    if {[llength $gates] != 1} {
        error "select clock: result of $engine behind [llength $gates] gates"
    }
    set gate [lindex $gates 0]
    if {![string match $engine.u_result_gate* [$gate getName]]} {
        error "select clock: result of $engine behind [$gate getName], not its own result gate"
    }
    set leaf [[$gate findITerm CLK] getNet]
    if {$leaf eq "NULL"} {
        error "select clock: [$gate getName] has no clock"
    }

    # Selects onto that net
    foreach inst $flops {
        set pin [$inst findITerm CLK]
        set old [$pin getNet]
        if {$old eq $leaf} {
            continue
        }
        $pin disconnect
        $pin connect $leaf
        set loads 0
        set driver NULL
        foreach iterm [$old getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads == 0} {
            puts $report "[$old getName] left without loads"
        }
    }
    dict set leaves $engine [list $gate $flops]
    puts $report [format "%s: %d select flops onto %s, the clock of %s" \
        $engine [llength $flops] [$leaf getName] [$gate getName]]
}
estimate_parasitics -placement

# Slew on those nets at SS
# A net past select_slew gets a clock buffer at the centre of the gate and
# the selects, which then share it.
dict for {engine entry} $leaves {
    lassign $entry gate flops
    set pins [concat [list [$gate getName]/CLK] [lmap inst $flops {string cat [$inst getName]/CLK}]]
    set worst 0.0
    foreach pin $pins {
        set pin [get_pins $pin]
        set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    if {$worst > $select_slew} {
        set x 0
        set y 0
        foreach inst [concat [list $gate] $flops] {
            lassign [$inst getLocation] inst_x inst_y
            set x [expr {$x + $inst_x}]
            set y [expr {$y + $inst_y}]
        }
        set count [expr {[llength $flops] + 1}]
        set before [llength [$block getInsts]]
        insert_buffer -buffer_cell $clock_buffer -load_pins [get_pins $pins] \
            -location [list [ord::dbu_to_microns [expr {$x / $count}]] [ord::dbu_to_microns [expr {$y / $count}]]] \
            -buffer_name select_clkbuf -net_name select_clknet
        if {[llength [$block getInsts]] != $before + 1} {
            error "select clock: no buffer inserted for $engine"
        }
        estimate_parasitics -placement
        set after 0.0
        foreach pin $pins {
            set pin [get_pins $pin]
            set after [expr {max($after, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        }
        puts $report [format "%s: %.1f ps at SS on the gate and selects, %.1f ps through a buffer of their own" \
            $engine $worst $after]
    } else {
        puts $report [format "%s: %.1f ps at SS on the gate and selects" $engine $worst]
    }
}
close $report
puts "Select clock: [dict size $leaves] engines, see select_clock.txt"
