# Global placement and scan stitching
read_db $::env(RESULTS_DIR)/2_3_pdn.odb
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Pass-through stages in their bands
# The floorplan leaves a band along the south edge for the first stage and
# one along the north edge for the second, but global placement drew both
# stages about 120 um toward the middle of the die, so that the nets from
# the second stage to the pass_out buffers were long and broke the slew
# limit (run signoff_3). Each flop is placed in its band under the x of its
# bus bit (pass_in[i] and pass_out[i] share it), the bits dealt out over the
# band's rows, and held there through global placement. Legalization in the
# placement stage settles the few overlaps.
set block [ord::get_db_block]
proc band_rows {block y_low y_high} {
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= $y_low && [$box yMax] <= $y_high} {
            lappend rows [list [$box yMin] [$row getOrient] [$box xMin] [$box xMax]]
        }
    }
    return [lsort -integer -index 0 -unique $rows]
}
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set south_top [$core yMax]
set north_bottom [$core yMin]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box yMax] < $middle} {
        set south_top [expr {min($south_top, [$box yMin])}]
    } else {
        set north_bottom [expr {max($north_bottom, [$box yMax])}]
    }
}
# Rows within the macros' 2 um halo stay free for the bank pins' buffers.
set halo [ord::microns_to_dbu 2.0]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set pass_flops {}
set band_report [open $::env(REPORTS_DIR)/pass_bands.txt w]
# Synthesis names the second stage after the output port.
foreach {stage port y_low y_high} [list first_stage pass_in [$core yMin] [expr {$south_top - $halo}] \
                                        pass_out pass_out [expr {$north_bottom + $halo}] [$core yMax]] {
    set rows [band_rows $block $y_low $y_high]
    if {[llength $rows] < 4} {
        error "pass-through band for $stage has [llength $rows] rows"
    }
    set flops {}
    foreach inst [$block getInsts] {
        if {[regexp "^u_pass_through\[./\]${stage}\\\\?\\\[(\\d+)\\\\?\\\]" [$inst getName] -> bit]} {
            set pin [$block findBTerm "$port\[$bit\]"]
            if {$pin eq "NULL"} {
                error "no port $port\[$bit\] for [$inst getName]"
            }
            set box [$pin getBBox]
            lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}]]
        }
    }
    if {[llength $flops] != [llength [get_ports $port*]]} {
        error "[llength $flops] flops of $stage for [llength [get_ports $port*]] bits of $port"
    }
    set index 0
    foreach entry [lsort -integer -index 1 $flops] {
        lassign $entry inst x
        lassign [lindex $rows [expr {$index % [llength $rows]}]] y orient row_x_min row_x_max
        set width [[$inst getMaster] getWidth]
        set x [expr {$x - $width / 2}]
        set x [expr {$row_x_min + (($x - $row_x_min) / $site_width) * $site_width}]
        set x [expr {max($row_x_min, min($x, $row_x_max - $width))}]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus LOCKED
        lappend pass_flops $inst
        incr index
    }
    set line [format "%s: %d flops in %d rows from y = %.2f to %.2f um" \
        $stage [llength $flops] [llength $rows] [ord::dbu_to_microns [lindex $rows 0 0]] \
        [ord::dbu_to_microns [expr {[lindex $rows end 0] + [[[lindex [$block getRows] 0] getSite] getHeight]}]]]
    puts $line
    puts $band_report $line
}
close $band_report

# Global placement
remove_buffers
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)
global_connect
foreach inst $pass_flops {
    $inst setPlacementStatus PLACED
}

# Core reset at the centre of its loads, before the chains are stitched
source $::env(PROJECT_ROOT)/flow/scripts/reset_plan.tcl


# Clock domain of each scan flop
source $::env(PROJECT_ROOT)/flow/scripts/clock_port.tcl

set block [ord::get_db_block]
set core_flops {}
set fabric_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    set entry [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    switch [clock_port [[$inst findITerm CLK] getNet]] {
        clk {lappend core_flops $entry}
        hclk {lappend fabric_flops $entry}
        default {error "[$inst getName] is on neither clk nor hclk"}
    }
}

# Chain order
# Each chain covers one column of flops. It runs south along the west half of
# its column and back north along the east half, so both of its ends lie near
# the north edge, where the scan pins are.
proc column_order {flops} {
    set flops [lsort -integer -index 1 $flops]
    set half [expr {[llength $flops] / 2}]
    set west [lsort -integer -decreasing -index 2 [lrange $flops 0 [expr {$half - 1}]]]
    set east [lsort -integer -index 2 [lrange $flops $half end]]
    return [concat $west $east]
}

# Chain k runs from scan_in[k] to scan_out[k]. The fifteen clk chains take the
# columns from west to east in the order of their scan_in pins.
set pin_order {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend pin_order [list $chain [[[$block findBTerm "scan_in\[$chain\]"] getBBox] xMin]]
}
set pin_order [lsort -integer -index 1 $pin_order]

set core_flops [lsort -integer -index 1 $core_flops]
set chain_count [llength $pin_order]
set flop_count [llength $core_flops]
set chains {}
for {set column 0} {$column < $chain_count} {incr column} {
    set first [expr {$column * $flop_count / $chain_count}]
    set last [expr {($column + 1) * $flop_count / $chain_count - 1}]
    set chain [lindex $pin_order $column 0]
    dict set chains $chain [column_order [lrange $core_flops $first $last]]
}
dict set chains 15 [column_order $fabric_flops]

# Stitching
# The first stage of a synchronizer can go metastable, so it must not drive a
# scan_out port. Such a chain end is swapped with the last ordinary flop.
set synchronizer_first {(^|[./])stage1([^A-Za-z0-9_]|$)}
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
foreach chain [lsort -integer [dict keys $chains]] {
    set insts [lmap entry [dict get $chains $chain] {lindex $entry 0}]
    if {[regexp $synchronizer_first [[lindex $insts end] getName]]} {
        for {set position [expr {[llength $insts] - 2}]} {$position >= 0} {incr position -1} {
            if {![regexp $synchronizer_first [[lindex $insts $position] getName]]} {
                break
            }
        }
        if {$position < 0} {
            error "scan chain $chain holds only synchronizer first stages"
        }
        set ordinary [lindex $insts $position]
        lset insts $position [lindex $insts end]
        lset insts end $ordinary
    }

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $insts {
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "[$inst getName]_scan_out"]
        }
        set previous [$output getNet]
    }

    # The RTL ties every scan_out low. Once the chain drives the port, a tie
    # or buffer left without loads goes with its net.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$port getNet]
    $port disconnect
    $port connect $previous
    # A tie that also holds unused macro inputs stays, under a name of its own:
    # keeping the port's name gives the written netlist two drivers of it.
    if {[llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] <= 1} {
        foreach iterm [$tie_net getITerms] {
            odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $tie_net
    } else {
        $tie_net rename "scan_out_tie_$chain"
    }

    puts $report "chain $chain [llength $insts] [[lindex $insts 0] getName] [[lindex $insts end] getName]"
    puts "Scan chain $chain: [llength $insts] flops"
}
close $report

# A tie cell beside each macro that the shared tie-low net reaches
source $::env(PROJECT_ROOT)/flow/scripts/tie_split.tcl

# Spare cells, placed among the logic
source $::env(PROJECT_ROOT)/flow/scripts/spares.tcl

write_db $::env(RESULTS_DIR)/3_1_gplace.odb
