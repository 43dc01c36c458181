# ECO round on the final database
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PROJECT_ROOT)/flow/scripts/corners.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PROJECT_ROOT)/flow/scripts/route_layers.tcl
set block [ord::get_db_block]
remove_fillers

# Parasitics
# Sign-off's own extraction, one file a corner, when a run has left one, else
# the finish stage's. Nets that repair changes get placement estimates.
estimate_parasitics -placement
set signoff_spef $::env(SIGNOFF_DIR)/parasitics
if {[file exists $signoff_spef/SS.spef] && [file exists $signoff_spef/FF.spef]} {
    read_spef -corner slow $signoff_spef/SS.spef
    read_spef -corner fast $signoff_spef/FF.spef
} else {
    read_spef -corner slow $::env(RESULTS_DIR)/6_final.spef
    read_spef -corner fast $::env(RESULTS_DIR)/6_final.spef
}

# Constraints after the parasitics, so that the port budgets count from the
# same mean-arrival register as sign-off's (run holdgap_1).
read_mode func
report_corner_timing 6_eco_before_func
report_hold_classes 6_eco_before_func 3

# Pins of each signal net, with their cells and places
proc net_pins {block} {
    set found {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
                [[$inst getMaster] getName] [$inst getOrient] [$inst getLocation]]
        }
        dict set found [$net getName] [lsort $pins]
    }
    return $found
}

# Repair
# The global route of the routed database stays: the incremental global
# route starts from its guides and routes only the nets that repair and
# legalization change. A fresh global route over the whole block gave every
# net new guides, and the detailed router then went over the whole block
# again (75 minutes for its first pass on four threads, run eco_1).
# Legalization runs with every cell that kept its master locked, so that
# only new and resized cells move.
set pins_before [net_pins $block]
global_route -start_incremental
set masters_before {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        dict set masters_before [$inst getName] [[$inst getMaster] getName]
    }
}
# Margins of 3 ps: the parasitics are sign-off's own, and only the nets that
# repair changes carry estimates. The slew margin of 10% covers the step from
# placement estimates to routed wires on the nets that repair buffers.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 3 -verbose
read_mode shift
repair_timing -setup -setup_margin 3 -verbose
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin 3 -verbose
read_mode func
repair_timing -hold -hold_margin 3 -verbose
# New and resized cells keep one site free on each side, so that they leave
# the pin access of the cells beside them as it was: in run signoff_4's round
# the router stopped with DRT-1231 at the scan-enable pin of an unchanged
# flop 20 minutes in.
set locked {}
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters_before $name]
        && [[$inst getMaster] getName] eq [dict get $masters_before $name]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        lappend changed $inst
    }
}
foreach inst $changed {
    dpl::set_padding_inst $inst 1 1
}
detailed_placement
foreach inst $changed {
    dpl::set_padding_inst $inst 0 0
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
puts "ECO: [llength $changed] new or resized cells legalized, [llength $locked] locked"
check_placement -verbose

# Nets to route again
# Every net whose pins changed or moved, and every net that the router left
# a marker on.
set reroute {}
dict for {name pins} [net_pins $block] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
        dict set reroute $name 1
    }
}
set markers 0
set drc_report [open $::env(REPORTS_DIR)/5_route_drc.rpt]
foreach line [split [read $drc_report] \n] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
        incr markers
        foreach source $sources {
            if {[regexp {^net:(.+)$} $source -> name] && [$block findNet $name] ne "NULL"} {
                dict set reroute $name 1
            }
        }
    }
}
close $drc_report
foreach name [dict keys $reroute] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO: [dict size $reroute] nets to route again, $markers router markers before"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_repair.rpt

# Checkpoint
# The detailed route of the round runs from here in a session of its own
# (eco_route.tcl), so that a stop of the router starts again from this
# database and not from the repair.
write_db $::env(RESULTS_DIR)/5_eco_placed.odb
