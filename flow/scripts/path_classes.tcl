# Setup endpoints of a placed database by path class, at SS on placement estimates
read_db $::env(PATHS_DB)
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}

# Once the tree is built, clocks propagate and the port budgets count from
# their mean arrival, as in the tree stage
set tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
if {$tree_built} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$tree_built} {
    set_propagated_clock [all_clocks]
    set_wire_rc -clock -layer M5
}
estimate_parasitics -placement

set block [ord::get_db_block]
set period [get_property [get_clocks clk] period]
set margin [expr {0.1 * $period}]

# Class of an endpoint
# Ports and the bus come first, then the synchronized core reset and paths out
# of a macro, then the unit that captures. A name without a slash is a port.
proc is_macro {pin_name} {
    set inst [$::block findInst [file dirname $pin_name]]
    return [expr {$inst ne "NULL" && [[$inst getMaster] isBlock]}]
}
proc path_class {from to from_clock to_clock} {
    set from_port [expr {[string first / $from] < 0}]
    set to_port [expr {[string first / $to] < 0}]
    if {[string match pass_* $from] || [string match pass_* $to] ||
        [string match u_pass_through* $from] || [string match u_pass_through* $to]} {
        return pass_through
    }
    if {$from eq "rst_n"} {
        return reset_pin
    }
    if {$from_clock ne "" && $to_clock ne "" && $from_clock ne $to_clock} {
        return crossing
    }
    if {$to_clock eq "hclk"} {
        return fabric
    }
    if {$from_port || $to_port} {
        return port
    }
    if {[string match u_reset_sync.stage2* $from]} {
        return core_reset
    }
    if {[is_macro $from]} {
        return sram_read
    }
    if {[is_macro $to]} {
        return sram_input
    }
    foreach {pattern class} {
        *u_record_update* record_loop
        *u_bucket_update* bucket_engine
        *u_seq_update* sequence_engine
        *u_egress* egress
        *u_ingress* ingress
    } {
        if {[string match $pattern $to]} {
            return $class
        }
    }
    return control
}

proc clock_name {clock} {
    if {$clock eq "" || $clock eq "NULL"} {
        return ""
    }
    return [get_full_name $clock]
}

set classes {record_loop sram_read sram_input bucket_engine sequence_engine egress ingress
             control core_reset port pass_through reset_pin crossing fabric}

# LVT and RVT logic cells on a path, with the SLVT twin of each. The path is
# read while it is fresh, since a later report frees it.
proc near_path_cells {path_end} {
    global near_cells
    foreach point [get_property $path_end points] {
        set inst [get_cells -quiet -of_objects [get_property $point pin]]
        if {$inst eq ""} {
            continue
        }
        set name [get_full_name $inst]
        set cell [get_property $inst ref_name]
        if {[dict exists $near_cells $name] || ![regexp {^(.*)_ASAP7_75t_(R|L)$} $cell -> base vt] ||
            [regexp {^(SDF|DFF|ICG|TIE|HB)} $base] || [string match hold* $name]} {
            continue
        }
        set twin [get_lib_cells -quiet */${base}_ASAP7_75t_SL]
        dict set near_cells $name [list $vt [lindex $twin 0]]
    }
}

# Worst path to every endpoint, counted by class
proc count_classes {} {
    global classes margin count near failing tns worst near_cells
    foreach class $classes {
        set count($class) 0
        set near($class) 0
        set failing($class) 0
        set tns($class) 0.0
        set worst($class) {}
    }
    set near_cells {}
    set path_ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
        -unique_paths_to_endpoint -sort_by_slack]
    if {[llength $path_ends] == 0} {
        error "path classes: no setup path in $::env(PATHS_DB)"
    }
    foreach path_end $path_ends {
        set from [get_full_name [get_property $path_end startpoint]]
        set to [get_full_name [get_property $path_end endpoint]]
        set from_clock [clock_name [get_property $path_end startpoint_clock]]
        set to_clock [clock_name [get_property $path_end endpoint_clock]]
        set slack [get_property $path_end slack]
        if {![string is double -strict $slack]} {
            error "path classes: no slack for $to"
        }
        set class [path_class $from $to $from_clock $to_clock]
        incr count($class)
        if {$slack < 0} {
            incr failing($class)
            set tns($class) [expr {$tns($class) + $slack}]
        }
        if {$slack < $margin} {
            incr near($class)
            near_path_cells $path_end
        }
        if {$worst($class) eq "" || $slack < [lindex $worst($class) 0]} {
            set worst($class) [list $slack $from $to]
        }
    }
    return [llength $path_ends]
}

proc write_table {out title endpoints} {
    global classes period margin count near failing tns worst
    puts $out $title
    puts $out [format "period %.1f ps, margin %.1f ps, %d endpoints, %s clocks" $period $margin $endpoints \
        [expr {$::tree_built ? "propagated" : "ideal"}]]
    puts $out [format "%-16s %9s %9s %10s %8s %8s  %s" class endpoints "wns_ps" "tns_ps" failing "<10%" "worst endpoint"]
    foreach class $classes {
        if {$count($class) == 0} {
            puts $out [format "%-16s %9d %9s %10s %8s %8s" $class 0 - - - -]
            continue
        }
        lassign $worst($class) slack from to
        puts $out [format "%-16s %9d %9.1f %10.1f %8d %8d  %s" $class $count($class) $slack $tns($class) \
            $failing($class) $near($class) $to]
    }
}

set out [open $::env(PATHS_OUT) w]
set endpoints [count_classes]
write_table $out "As placed" $endpoints

foreach class $classes {
    if {$count($class) == 0} {
        continue
    }
    lassign $worst($class) slack from to
    puts "path class $class"
    report_checks -path_delay max -from [expr {[string first / $from] < 0 ? [get_ports $from] : [get_pins $from]}] \
        -to [expr {[string first / $to] < 0 ? [get_ports $to] : [get_pins $to]}] \
        -fields {fanout cap slew} -digits 1
}

# SLVT on the paths within the margin
# Each LVT or RVT logic cell on the worst path to an endpoint within the margin
# is swapped in memory for its SLVT twin, which has the same footprint, and the
# classes are timed again. Flops, clock gates, macros and hold cells keep
# their cells, since a faster hold cell would undo its repair at FF, and the
# database is not written.
set swaps $near_cells
set swapped(R) 0
set swapped(L) 0
set kept 0
dict for {name entry} $swaps {
    lassign $entry vt twin
    if {$twin eq ""} {
        incr kept
        continue
    }
    replace_cell [get_cells $name] $twin
    incr swapped($vt)
}
estimate_parasitics -placement
set endpoints [count_classes]
puts $out ""
write_table $out [format "With %d cells swapped to SLVT (%d RVT, %d LVT; %d without an SLVT twin kept), an estimate" \
    [expr {$swapped(R) + $swapped(L)}] $swapped(R) $swapped(L) $kept] $endpoints
close $out
