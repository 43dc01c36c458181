# Core reset tree by plan
# Global placement leaves the synchronizer by the rst_n pin in the north-west
# corner, with its loads (1,477 in run base909) behind up to six levels of
# placement buffers. Those buffers go, the synchronizer and its test bypass
# move to the centre of the loads, and each net of the reset gets a tree by
# place: groups of at most reset_leaf_loads loads, then of reset_branch_loads
# buffers, each buffer at its group's centre, under one root buffer. An
# inverter on the reset stays and roots a tree of its own. The scan chains
# are stitched after this, so the synchronizer joins the chain of its new
# column. Legalization and design-rule repair come in the placement stage.

set reset_flop {u_reset_sync.stage2*}
set reset_first {u_reset_sync.stage1*}
set reset_leaf_loads 24
set reset_branch_loads 8
set reset_leaf_buffer BUFx4f_ASAP7_75t_SL
set reset_branch_buffer BUFx12f_ASAP7_75t_SL
set reset_root_buffer BUFx16f_ASAP7_75t_SL

set block [ord::get_db_block]
set db [ord::get_db]
foreach master [list $reset_leaf_buffer $reset_branch_buffer $reset_root_buffer] {
    if {[$db findMaster $master] eq "NULL"} {
        error "reset plan: no cell $master"
    }
}

proc reset_one_inst {block pattern} {
    set found {}
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "reset plan: [llength $found] instances match $pattern"
    }
    return [lindex $found 0]
}

proc reset_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    error "reset plan: [$inst getName] drives no net"
}

proc reset_is_register {inst} {
    return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

# Buffers out of a net, level by level; returns the nets of the reset, the
# inverters' output nets included
proc reset_flatten {block net} {
    set nets [list $net]
    set changed 1
    while {$changed} {
        set changed 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} {
                continue
            }
            set below [[$inst findITerm Y] getNet]
            if {$below eq "NULL" || [llength [$below getBTerms]] > 0} {
                continue
            }
            foreach load [$below getITerms] {
                if {[$load getInst] ne $inst} {
                    $load disconnect
                    $load connect $net
                }
            }
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $below
            set changed 1
            break
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] && [string match INV* [[$inst getMaster] getName]]} {
            set below [[$inst findITerm Y] getNet]
            if {$below ne "NULL" && [llength [$below getBTerms]] == 0} {
                set nets [concat $nets [reset_flatten $block $below]]
            }
        }
    }
    return $nets
}

# Groups of at most limit loads {iterm x y}, halved at the median of the
# longer side
proc reset_groups {loads limit} {
    if {[llength $loads] <= $limit} {
        return [list $loads]
    }
    set xs [lsort -integer [lmap load $loads {lindex $load 1}]]
    set ys [lsort -integer [lmap load $loads {lindex $load 2}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [reset_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                   [reset_groups [lrange $sorted $half end] $limit]]
}

proc reset_centre {loads} {
    set x 0
    set y 0
    foreach load $loads {
        set x [expr {$x + [lindex $load 1]}]
        set y [expr {$y + [lindex $load 2]}]
    }
    return [list [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]]
}

# A point inside a macro or its 2 um halo goes to the nearest edge outside,
# so that legalization need not carry a cell across a bank.
proc reset_free_point {block x y} {
    set halo [ord::microns_to_dbu 2.0]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set x_low [expr {[$box xMin] - $halo}]
        set x_high [expr {[$box xMax] + $halo}]
        set y_low [expr {[$box yMin] - $halo}]
        set y_high [expr {[$box yMax] + $halo}]
        if {$x > $x_low && $x < $x_high && $y > $y_low && $y < $y_high} {
            set moves [list [list [expr {$x - $x_low}] $x_low $y] [list [expr {$x_high - $x}] $x_high $y] \
                           [list [expr {$y - $y_low}] $x $y_low] [list [expr {$y_high - $y}] $x $y_high]]
            lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
        }
    }
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], min($x, [$core xMax] - [ord::microns_to_dbu 2.0]))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - [ord::microns_to_dbu 1.0]))}]
    return [list $x $y]
}

proc reset_place {block inst x y} {
    lassign [reset_free_point $block $x $y] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# One buffer driving loads from their centre; returns the buffer's input as a load
proc reset_buffer {block master name loads} {
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$inst findITerm Y] connect $net
    foreach load $loads {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $net
    }
    lassign [reset_centre $loads] x y
    reset_place $block $inst $x $y
    lassign [[$inst findITerm A] getAvgXY] found x y
    return [list [$inst findITerm A] $x $y]
}

# Synchronizer and bypass
# The second stage also drives its own hold logic, so the bypass is told
# apart as its load that test_mode reaches.
set stage2 [reset_one_inst $block $reset_flop]
set stage1 [reset_one_inst $block $reset_first]
set test_net [[$block findBTerm test_mode] getNet]
set test_loads {}
set test_nets [list $test_net]
while {[llength $test_nets] > 0} {
    set net [lindex $test_nets 0]
    set test_nets [lrange $test_nets 1 end]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            lappend test_nets [[$inst findITerm Y] getNet]
        } else {
            lappend test_loads [$inst getName]
        }
    }
}
set bypass {}
foreach iterm [[[reset_output $stage2] getNet] getITerms] {
    if {![$iterm isOutputSignal] && [lsearch -exact $test_loads [[$iterm getInst] getName]] >= 0} {
        lappend bypass [$iterm getInst]
    }
}
if {[llength $bypass] != 1} {
    error "reset plan: [llength $bypass] loads of [$stage2 getName] are reached by test_mode, not one bypass"
}
set bypass [lindex $bypass 0]
set reset_nets [reset_flatten $block [[reset_output $bypass] getNet]]

# Hold count and its gates, which go with the synchronizer: the flops by
# name, then each gate whose loads all go with it
set reset_group {}
foreach inst [$block getInsts] {
    if {[string match u_reset_sync.* [$inst getName]] && [reset_is_register $inst]} {
        lappend reset_group $inst
    }
}
set added 1
while {$added} {
    set added 0
    foreach member $reset_group {
        foreach iterm [$member getITerms] {
            if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
                continue
            }
            set driver [[$iterm getNet] getFirstOutput]
            if {$driver eq "NULL"} {
                continue
            }
            set gate [$driver getInst]
            if {[lsearch -exact $reset_group $gate] >= 0 || $gate eq $bypass || [reset_is_register $gate] || [[$gate getMaster] isBlock]} {
                continue
            }
            set inside 1
            foreach load [[$driver getNet] getITerms] {
                if {![$load isOutputSignal] && [lsearch -exact $reset_group [$load getInst]] < 0} {
                    set inside 0
                }
            }
            if {$inside} {
                lappend reset_group $gate
                set added 1
            }
        }
    }
}

# Loads of every net, and the centre of all of them
set all_loads {}
set net_loads {}
foreach net $reset_nets {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match INV* [[$inst getMaster] getName]] && [lsearch -exact $reset_nets [[$inst findITerm Y] getNet]] >= 0} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            error "reset plan: [$inst getName] is not placed"
        }
        lappend loads [list $iterm $x $y]
    }
    dict set net_loads $net $loads
    set all_loads [concat $all_loads $loads]
}
if {[llength $all_loads] < 100} {
    error "reset plan: the reset of [$stage2 getName] reaches only [llength $all_loads] loads"
}
lassign [reset_centre $all_loads] centre_x centre_y
lassign [$stage2 getLocation] old_x old_y
foreach inst [concat $reset_group [list $bypass]] {
    reset_place $block $inst $centre_x $centre_y
}
foreach net [lrange $reset_nets 1 end] {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            reset_place $block [$iterm getInst] $centre_x $centre_y
        }
    }
}

# Trees
set count 0
set report [open $::env(REPORTS_DIR)/reset_plan.txt w]
puts $report [format "%s from (%.1f, %.1f) to (%.1f, %.1f) um, %d loads on %d nets" \
    [$stage2 getName] [ord::dbu_to_microns $old_x] [ord::dbu_to_microns $old_y] \
    [ord::dbu_to_microns $centre_x] [ord::dbu_to_microns $centre_y] [llength $all_loads] [llength $reset_nets]]
foreach net $reset_nets {
    set loads [dict get $net_loads $net]
    if {[llength $loads] == 0} {
        continue
    }
    set levels {}
    while {[llength $loads] > 1 || [llength $levels] == 0} {
        if {[llength $levels] == 0} {
            set master $reset_leaf_buffer
            set limit $reset_leaf_loads
        } elseif {[llength $loads] > $reset_branch_loads} {
            set master $reset_branch_buffer
            set limit $reset_branch_loads
        } else {
            set master $reset_root_buffer
            set limit $reset_branch_loads
        }
        set above {}
        foreach group [reset_groups $loads $limit] {
            lappend above [reset_buffer $block [$db findMaster $master] reset_buf_$count $group]
            incr count
        }
        lappend levels [llength $above]
        set loads $above
    }
    [lindex $loads 0 0] connect $net
    puts $report [format "%-24s %4d loads, buffers by level from the loads up: %s" \
        [$net getName] [llength [dict get $net_loads $net]] [join $levels " "]]
}
close $report
puts "Reset plan: $count buffers on [llength $reset_nets] nets of [$stage2 getName], [llength $reset_group] cells of the synchronizer moved"
