# Fill, final database, netlist and parasitics
read_db $::env(RESULTS_DIR)/$::env(FINISH_INPUT).odb
source $::env(PROJECT_ROOT)/flow/scripts/corners.tcl
read_mode func
set stem $::env(RESULTS_DIR)/$::env(FINISH_OUTPUT)
set block [ord::get_db_block]

# Fill
# Plain fillers only. The decap cells carry M1 shapes of their own, which can
# break spacing to wires that are already routed.
filler_placement [lsearch -all -inline $::env(FILL_CELLS) FILLER*]
check_placement -verbose
global_connect

# Every row filled
# Rows are cut around the macros, so each row must be covered from end to end
# by cells, taps and fillers.
set covered {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isCore]} {
        dict incr covered [[$inst getBBox] yMin] [[$inst getMaster] getWidth]
    }
}
set gaps 0
foreach row [$block getRows] {
    set box [$row getBBox]
    dict incr covered [$box yMin] [expr {[$box xMin] - [$box xMax]}]
}
dict for {y width} $covered {
    if {$width != 0} {
        puts [format "Row at y = %.3f um is %.3f um short of full" [ord::dbu_to_microns $y] \
            [ord::dbu_to_microns [expr {-$width}]]]
        incr gaps
    }
}
if {$gaps} {
    error "$gaps rows are not filled from end to end"
}

# Database, DEF and netlist
write_db $stem.odb
write_def $stem.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $stem.v

# Parasitics
# Extraction drops the router's patches from the database, so it comes after
# the database and DEF are written. ASAP7 has one set of extraction rules,
# read for each corner on its own.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $stem.spef
read_spef -corner slow $stem.spef
read_spef -corner fast $stem.spef

# Constraints again once the parasitics exist, so that the port budgets count
# from the same mean-arrival register as sign-off's (run holdgap_1). The SDC
# is written from this reading.
read_mode func
write_sdc -no_timestamp $stem.sdc

# Reports
report_corner_clocks $::env(FINISH_OUTPUT)
report_corner_timing $::env(FINISH_OUTPUT)_func
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_wire_length -summary -detailed_route
report_design_area
read_mode shift
read_spef -corner slow $stem.spef
read_spef -corner fast $stem.spef
report_corner_timing $::env(FINISH_OUTPUT)_shift

# Pins near the slew limit
# The ECO round mends every signal pin over 90% of the 320 ps limit; the
# count on this stage's own extraction shows what it will find there.
set slew_threshold 288.0
set near {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        set pin [get_pins $name]
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        if {$slew > $slew_threshold} {
            lappend near [list $name $slew]
        }
    }
}
set report [open $::env(REPORTS_DIR)/$::env(FINISH_OUTPUT)_slew.txt w]
puts $report [format "signal pins over %.1f ps: %d" $slew_threshold [llength $near]]
foreach entry [lsort -real -decreasing -index 1 $near] {
    puts $report [format "%s %.1f ps" {*}$entry]
}
close $report
puts [format "Slew: %d signal pins over %.1f ps" [llength $near] $slew_threshold]
