# SLVT on the setup paths within 10% of the period
# Every RVT or LVT logic cell on the worst path to an endpoint within the
# margin at SS, in either mode, takes its SLVT twin, which has the same
# footprint. Flops, clock gates, tie cells, hold cells and the clock tree
# keep their cells. The step runs before the hold repair, since the swapped
# cells speed up the short paths through them as well, and that repair then
# sees them.
read_mode func
set slvt_margin [expr {0.1 * [get_property [get_clocks clk] period]}]

proc slvt_candidates {margin} {
    set cells {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
                          -unique_paths_to_endpoint -slack_max $margin] {
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            set inst [get_cells -quiet -of_objects $pin]
            if {$inst eq ""} {
                continue
            }
            set name [get_full_name $inst]
            set cell [get_property $inst ref_name]
            if {[dict exists $cells $name] || ![regexp {^(.*)_ASAP7_75t_(R|L)$} $cell -> base vt] ||
                [regexp {^(SDF|DFF|ICG|TIE|HB|CKINV)} $base] || [regexp {^(hold|input_hold|clk|sram_clk)|_root_buf} $name]} {
                continue
            }
            set twin [get_lib_cells -quiet */${base}_ASAP7_75t_SL]
            if {$twin ne ""} {
                dict set cells $name [lindex $twin 0]
            }
        }
    }
    return $cells
}

# Both modes first, then the swap
read_mode shift
set swaps [slvt_candidates $slvt_margin]
read_mode func
set swaps [dict merge $swaps [slvt_candidates $slvt_margin]]
dict for {name twin} $swaps {
    replace_cell [get_cells $name] $twin
}
estimate_parasitics -placement

set slvt 0
set total 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match *_ASAP7_75t_* $master]} {
        incr total
        if {[string match *_ASAP7_75t_SL $master]} {
            incr slvt
        }
    }
}
set line [format "SLVT swap: %d cells on paths within %.1f ps at SS; %d of %d cells SLVT (%.1f%%)" \
    [dict size $swaps] $slvt_margin $slvt $total [expr {100.0 * $slvt / $total}]]
puts $line
if {[info exists ::env(REPORTS_DIR)]} {
    set report [open $::env(REPORTS_DIR)/slvt_swap.txt w]
    puts $report $line
    close $report
}
