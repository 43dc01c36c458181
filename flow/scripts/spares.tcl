# Spare cells for metal-only changes
# Sourced by global_place.tcl once the cells are placed. Clusters of spare
# gates stand on a regular grid over the standard-cell area, on a finer grid
# where the control logic sits, and never in the pass-through bands. Every
# input of a cluster is held by a tie-low cell of the cluster's own, every
# output is open, and cells and tie nets are dont-touch, so that no repair,
# tree or ECO step of the base sizes, buffers or removes them. The plan's
# floorplan section gives the mix and the grid.

set block [ord::get_db_block]
set core [$block getCoreArea]

# Mix of one cluster, LVT like the rest of the logic
set spare_vt L
set spare_mix {
    INVx2 2  BUFx2 2  NAND2x1 1  NOR2x1 1  AND2x2 1  OR2x2 1  XOR2x1 1  XNOR2x1 1
    AO22x1 1  AOI22x1 1  OAI22x1 1  HB1xp67 2  HB2xp67 1  TIEHIx1 1  TIELOx1 1
}
set spare_tie TIELOx1

proc spare_master {kind vt} {
    set name ${kind}_ASAP7_75t_$vt
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "spares: no master $name"
    }
    return $master
}

# Standard-cell area
# The bands of the pass-through stages and a margin around each macro's
# halo stay clear, since the bands' rows are full and the macro pins need
# their buffers close.
set macro_keepout [ord::microns_to_dbu 4.0]
set edge [ord::microns_to_dbu 3.0]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set south_top [$core yMax]
set north_bottom [$core yMin]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $macro_keepout}] [expr {[$box yMin] - $macro_keepout}] \
                              [expr {[$box xMax] + $macro_keepout}] [expr {[$box yMax] + $macro_keepout}]]
    if {[$box yMax] < $middle} {
        set south_top [expr {min($south_top, [$box yMin])}]
    } else {
        set north_bottom [expr {max($north_bottom, [$box yMax])}]
    }
}

proc spare_site_free {x y} {
    global core edge macro_boxes south_top north_bottom
    if {$x < [$core xMin] + $edge || $x > [$core xMax] - $edge
        || $y < $south_top || $y > $north_bottom} {
        return 0
    }
    foreach box $macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 0
        }
    }
    return 1
}

# Control windows
# The middle 80% of each group's cells in x and in y, so that a few cells
# far from the group do not stretch its window.
proc spare_window {patterns} {
    set xs {}
    set ys {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lassign [$inst getLocation] x y
                lappend xs $x
                lappend ys $y
                break
            }
        }
    }
    if {[llength $xs] < 10} {
        error "spares: only [llength $xs] cells match $patterns"
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set low [expr {[llength $xs] / 10}]
    set high [expr {[llength $xs] - 1 - [llength $xs] / 10}]
    return [list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]]
}

set windows {}
foreach port {0 1} {
    dict set windows "port $port ingress commit and delay" [spare_window [list \
        u_port$port.u_ingress.commit_pending* u_port$port.u_ingress.difference_* \
        u_port$port.u_ingress.delay_* u_port$port.u_ingress.encode_valid* \
        u_port$port.u_ingress.counted* u_port$port.u_ingress.last_counted*]]
}
dict set windows "register block" [spare_window {u_regs.*}]
dict set windows "AHB bridge and slave" [spare_window {u_bridge.* u_ahb_slave.*}]

# Grid
# The coarse grid covers the whole standard-cell area. Inside a control
# window the finer grid adds points, except within half a fine pitch of a
# point already taken.
set coarse_pitch [ord::microns_to_dbu 28.0]
set fine_pitch [ord::microns_to_dbu 15.0]
# The coarse grid is centred on the core, so that its outer columns fall in
# the west and east edge columns of logic.
set x_start [expr {[$core xMin] + ([$core dx] % $coarse_pitch) / 2}]
set y_start [expr {[$core yMin] + ([$core dy] % $coarse_pitch) / 2}]
set points {}
for {set y $y_start} {$y <= [$core yMax]} {incr y $coarse_pitch} {
    for {set x $x_start} {$x <= [$core xMax]} {incr x $coarse_pitch} {
        if {[spare_site_free $x $y]} {
            lappend points [list $x $y coarse]
        }
    }
}
dict for {name window} $windows {
    lassign $window x0 y0 x1 y1
    for {set y [expr {$y0 + $fine_pitch / 2}]} {$y <= $y1 + $fine_pitch / 2} {incr y $fine_pitch} {
        for {set x [expr {$x0 + $fine_pitch / 2}]} {$x <= $x1 + $fine_pitch / 2} {incr x $fine_pitch} {
            if {![spare_site_free $x $y]} {
                continue
            }
            set near 0
            foreach point $points {
                if {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) < $fine_pitch / 2} {
                    set near 1
                    break
                }
            }
            if {!$near} {
                lappend points [list $x $y $name]
            }
        }
    }
}
set points [lsort -integer -index 0 [lsort -integer -index 1 $points]]

# Clusters
# Each cluster's cells go side by side on the row at its point; the
# legalization of the placement stage settles them among the logic.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set tie_master [spare_master $spare_tie $spare_vt]
set report [open $::env(REPORTS_DIR)/spares.txt w]
set cluster 0
set spare_count 0
set spares {}
set tie_nets {}
foreach point $points {
    lassign $point x y source
    set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
    set tie [odb::dbInst_create $block $tie_master spare_${cluster}_tie]
    # The net must not share the tie cell's name: a netlist reader takes the
    # two for one object (Yosys stopped on every spare tie in run signoff_12).
    set tie_net [odb::dbNet_create $block spare_${cluster}_tie_net]
    [$tie findITerm L] connect $tie_net
    set placed [list $tie]
    foreach {kind count} $spare_mix {
        set master [spare_master $kind $spare_vt]
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block $master spare_${cluster}_${kind}_$index]
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
                    [$inst findITerm [$mterm getName]] connect $tie_net
                }
            }
            lappend placed $inst
            incr spare_count
        }
    }
    lappend tie_nets $tie_net
    set cursor $x
    foreach inst $placed {
        $inst setLocation $cursor $y
        $inst setPlacementStatus PLACED
        lappend spares $inst
        incr cursor [[$inst getMaster] getWidth]
    }
    puts $report [format "cluster %d at (%.1f, %.1f) um, %s grid" $cluster \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $source]
    incr cluster
}

# Revision ties
# Each revision bit of ID has a tie cell of its own. Beside them stands one
# spare tie of each value for every bit, so that any later revision is a
# change of wiring alone.
set revision_ties {}
foreach inst [$block getInsts] {
    if {[string match {u_ahb_slave.gen_revision*.u_tie.*} [$inst getName]]} {
        lappend revision_ties $inst
    }
}
if {[llength $revision_ties] != 8} {
    error "spares: [llength $revision_ties] revision tie cells, not 8"
}
set sum_x 0
set sum_y 0
foreach inst $revision_ties {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
}
# The ties sit by the read logic in the north band, so their spares take the
# free place nearest to them.
set tie_x [expr {$sum_x / 8}]
set tie_y [expr {$sum_y / 8}]
set step [ord::microns_to_dbu 1.0]
set found 0
for {set reach 0} {$reach < 100 && !$found} {incr reach} {
    for {set dx -$reach} {$dx <= $reach && !$found} {incr dx} {
        foreach dy [list [expr {$reach - abs($dx)}] [expr {abs($dx) - $reach}]] {
            set x [expr {$tie_x + $dx * $step}]
            set y [expr {$tie_y + $dy * $step}]
            if {[spare_site_free $x $y]} {
                set found 1
                break
            }
        }
    }
}
if {!$found} {
    error "spares: no free place within 100 um of the revision ties"
}
set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
set cursor $x
foreach kind {TIEHIx1 TIELOx1} {
    set master [spare_master $kind $spare_vt]
    for {set index 0} {$index < 8} {incr index} {
        set inst [odb::dbInst_create $block $master spare_revision_${kind}_$index]
        $inst setLocation $cursor $y
        $inst setPlacementStatus PLACED
        lappend spares $inst
        incr cursor [$master getWidth]
        incr spare_count
    }
}
puts $report [format "revision ties at (%.1f, %.1f) um, their spares at (%.1f, %.1f) um, 8 of each value" \
    [ord::dbu_to_microns $tie_x] [ord::dbu_to_microns $tie_y] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]

# Supply pins, then dont-touch
# global_connect leaves the pins of a dont-touch cell alone, so the cells are
# joined to the supply nets first.
global_connect
foreach inst [concat $spares $revision_ties] {
    $inst setDoNotTouch 1
}
foreach net $tie_nets {
    $net setDoNotTouch 1
}

set line "spares: $spare_count spare cells in $cluster clusters and the revision ties, $cluster input ties"
puts $report $line
close $report
puts $line
