# Table of the built clock tree
# Reads TREE_DB with the functional SDC at the slow corner, on placement
# estimates (clock nets as in cts.tcl) or on TREE_SPEF if given, and writes
# TREE_OUT (reStructuredText): for each class of clock sink, the cells from
# the clock pin and the arrival at SS; the tree's cells by level from the
# pin; and the cells that steps after the tree builder put in, by the name
# that each step gives them. A sink whose path to a port holds a cell other
# than a buffer, an inverter or a clock gate stops the script.
read_db $::env(TREE_DB)
source $::env(PROJECT_ROOT)/flow/scripts/corners.tcl
source $::env(PROJECT_ROOT)/flow/scripts/port_clock.tcl
read_mode func
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists ::env(TREE_SPEF)] && $::env(TREE_SPEF) ne ""} {
    read_spef $::env(TREE_SPEF)
    set parasitics "the extraction $::env(TREE_SPEF)"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimates, clock nets as M5"
}

# Cells from the port to a net's driver, top first, and the port: cached by net
array set above {}
proc tree_path {net} {
    if {[info exists ::above($net)]} {
        return $::above($net)
    }
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
        set result [list [[lindex $bterms 0] getName] {}]
    } else {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            error "tree table: [$net getName] has no driver"
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set input CLK
        } elseif {[string match BUF* $master] || [string match INV* $master]} {
            set input A
        } else {
            error "tree table: [$driver getName] ($master) on the clock path of [$net getName]"
        }
        lassign [tree_path [[$driver findITerm $input] getNet]] port cells
        set result [list $port [concat $cells [list $driver]]]
    }
    set ::above($net) $result
    return $result
}

# Class of a sink from the gate nearest to it
proc tree_class {inst cells} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return "SRAM clock pins"
    }
    if {[string match ICG* [$master getName]]} {
        return "clock gates"
    }
    set gate ""
    foreach cell $cells {
        if {[string match ICG* [[$cell getMaster] getName]]} {
            set gate [$cell getName]
        }
    }
    if {$gate eq ""} {
        return "ungated registers"
    }
    regsub {^u_port[01]\.} $gate {u_port*.} gate
    regsub {\.u_icg$} $gate {} gate
    regsub {\.u_gate$} $gate {} gate
    if {[string match "*u_egress.g_stage*" $gate]} {
        return "u_port*.u_egress.g_stage[*], gated"
    }
    regexp {^(u_port\*\.[^.]+|[^.]+)} $gate unit
    return "$unit, gated"
}

set block [ord::get_db_block]
set port_set {}
foreach pin [port_clock_pins clk] {
    dict set port_set [get_full_name $pin] 1
}
set sinks {}
set gate_and_macro_pins {}
foreach cell [concat [get_cells -hierarchical -filter "ref_name =~ ICG*"] \
        [get_cells -hierarchical -filter "ref_name =~ fakeram*"]] {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] in {CLK clk}} {
            lappend gate_and_macro_pins $pin
        }
    }
}
foreach pin [concat [all_registers -edge_triggered -clock_pins] $gate_and_macro_pins] {
    dict set sinks [get_full_name $pin] $pin
}

set classes {}
set levels {}
set fanout {}
set seen {}
dict for {name pin} $sinks {
    set db_pin [sta::sta_to_db_pin $pin]
    set net [$db_pin getNet]
    if {$net eq "NULL"} {
        continue
    }
    lassign [tree_path $net] port cells
    set inst [$db_pin getInst]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} {
        error "tree table: no arrival at $name"
    }
    set entry [list [llength $cells] $arrival]
    set class [tree_class $inst $cells]
    dict lappend classes "$port: $class" $entry
    if {[dict exists $port_set $name]} {
        dict lappend classes "$port: port registers (any class above)" $entry
    }
    set level 0
    foreach cell $cells {
        incr level
        if {![dict exists $seen [$cell getName]]} {
            dict set seen [$cell getName] 1
            set count 0
            foreach iterm [[[$cell findITerm [expr {[string match ICG* [[$cell getMaster] getName]] ? "GCLK" : "Y"}]] getNet] getITerms] {
                if {![$iterm isOutputSignal]} {
                    incr count
                }
            }
            dict lappend levels "$port $level" [list [[$cell getMaster] getName] $count [$cell getName]]
        }
    }
}

proc mean {values} {
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    return [expr {$sum / max(1, [llength $values])}]
}

proc rst_table {header rows} {
    set widths {}
    foreach column [lindex [list $header] 0] {
        lappend widths [string length $column]
    }
    foreach row $rows {
        set i 0
        foreach cell $row {
            lset widths $i [expr {max([lindex $widths $i], [string length $cell])}]
            incr i
        }
    }
    set rule [join [lmap width $widths {string repeat = $width}] "  "]
    set lines [list $rule]
    foreach row [concat [list $header] [list __rule__] $rows] {
        if {$row eq "__rule__"} {
            lappend lines $rule
            continue
        }
        set i 0
        set cells {}
        foreach cell $row {
            lappend cells [format "%-*s" [lindex $widths $i] $cell]
            incr i
        }
        lappend lines [string trimright [join $cells "  "]]
    }
    lappend lines $rule
    return [join $lines \n]
}

set out [open $::env(TREE_OUT) w]
set title "Clock tree of [file tail $::env(TREE_DB)]"
puts $out "$title\n[string repeat = [string length $title]]\n"
puts $out "Written by flow/scripts/tree_table.tcl (make tree-table). Functional mode, slow corner, on $parasitics."
puts $out "Cells are counted from the clock pin to the sink, the sink not among them.\n"

set title "Sinks by class"
puts $out "$title\n[string repeat - [string length $title]]\n"
set rows {}
foreach key [lsort [dict keys $classes]] {
    set entries [dict get $classes $key]
    set stages [lmap entry $entries {lindex $entry 0}]
    set arrivals [lmap entry $entries {lindex $entry 1}]
    set stages [lsort -integer $stages]
    set arrivals [lsort -real $arrivals]
    lappend rows [list $key [llength $entries] [lindex $stages 0] [format %.1f [mean $stages]] [lindex $stages end] \
        [format %.1f [lindex $arrivals 0]] [format %.1f [mean $arrivals]] [format %.1f [lindex $arrivals end]]]
}
puts $out [rst_table {Class Sinks "Cells min" mean max "Arrival min (ps)" mean max} $rows]
puts $out ""

set title "Tree cells by level from the pin"
puts $out "$title\n[string repeat - [string length $title]]\n"
set rows {}
foreach key [lsort -dictionary [dict keys $levels]] {
    set cells [dict get $levels $key]
    set masters {}
    foreach cell $cells {
        dict incr masters [regsub {_ASAP7_75t_.*$} [lindex $cell 0] {}]
    }
    set fanouts [lsort -integer [lmap cell $cells {lindex $cell 1}]]
    set prefixes {}
    foreach cell $cells {
        set name [lindex $cell 2]
        if {[regexp {(clkbal_buf|clkslew_buf|sram_clkbuf|portclk_buf|hold_eco|clkbuf|delaybuf|clkload|split|wire)} $name -> prefix]} {
            dict incr prefixes $prefix
        } elseif {[string match *u_icg $name]} {
            dict incr prefixes "clock gate"
        } else {
            dict incr prefixes other
        }
    }
    lappend rows [list $key [llength $cells] [join [lmap {m n} $masters {string cat $m " " $n}] ", "] \
        [join [lmap {m n} $prefixes {string cat $m " " $n}] ", "] \
        [lindex $fanouts 0] [format %.1f [mean $fanouts]] [lindex $fanouts end]]
}
puts $out [rst_table {"Port level" Cells Masters "Names" "Fanout min" mean max} $rows]
puts $out ""

set title "Delay, balancing and other added cells"
puts $out "$title\n[string repeat - [string length $title]]\n"
set reasons [dict create \
    delaybuf "the tree builder's delay buffers, which bring a branch up to the latency of the latest" \
    clk_root_buf "a root buffer beside the clk pin, which takes the wire to the tree's root from the port's driver (tree_plan.tcl)" \
    clkbal_buf "ahead of a clock gate whose branch was early against the ungated mean (clock_balance.tcl, step 1)" \
    clkslew_buf "beside register clock pins over 45 ps of slew at SS (clock_balance.tcl, step 2)" \
    sram_clkbuf "beside an SRAM's clock pin, three levels up the register tree (cts.tcl)" \
    portclk_buf "a port register's own buffer, to bring it within the window of the mean (port_clock.tcl)"]
set rows {}
dict for {prefix reason} $reasons {
    set masters {}
    set count 0
    foreach inst [$block getInsts] {
        if {[string match "${prefix}*" [$inst getName]]} {
            incr count
            dict incr masters [regsub {_ASAP7_75t_.*$} [[$inst getMaster] getName] {}]
        }
    }
    lappend rows [list $prefix $count [join [lmap {m n} $masters {string cat $m " " $n}] ", "] $reason]
}
puts $out [rst_table {Name Cells Masters Reason} $rows]
close $out
puts "tree table: $::env(TREE_OUT)"
