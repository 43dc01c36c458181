# Detailed route of the ECO round, from the repaired and legalized database
read_db $::env(RESULTS_DIR)/5_eco_placed.odb
source $::env(PROJECT_ROOT)/flow/scripts/route_layers.tcl
set block [ord::get_db_block]

# Nets without wires
set unrouted 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unrouted
    }
}
if {$unrouted == 0} {
    puts "ECO route: every net keeps its wires, no detailed routing"
    write_db $::env(RESULTS_DIR)/5_eco.odb
    exit
}
puts "ECO route: $unrouted nets to route"

# Passes
# One pass over the block in rip-up mode INCR routes the nets without wires
# and leaves every wired net as it is; marker repair follows it
# (drt_passes.tcl). The router's own strategy would take three passes over
# the whole block first, each of them 47 minutes on eight threads in run
# signoff_4's round, where 97% of a worker's time went to its set-up (run
# drt_1).
source $::env(PROJECT_ROOT)/flow/scripts/drt_passes.tcl

# A stop with DRT-1231 (a pin without an access point) leaves the database
# as it was read. The net of that pin loses its wires too, the checkpoint is
# written again with a note for the make recipe, and the next session routes
# it with the rest.
utl::teeStringBegin
set failed [catch {
    set pass [drt_run_passes {7 0 3 8 0 8 0.95 3 1} $::env(REPORTS_DIR)/5_eco_drc.rpt]
} message]
set router_log [utl::teeStringEnd]
if {$failed} {
    if {[regexp {Pin (\S+)/(\S+) does not have access point} $router_log -> inst_name pin_name]} {
        set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        write_db $::env(RESULTS_DIR)/5_eco_placed.odb
        set note [open $::env(RESULTS_DIR)/5_eco_retry w]
        puts $note "[$net getName] $inst_name/$pin_name"
        close $note
        puts "ECO route: DRT-1231 at $inst_name/$pin_name, [$net getName] to be routed again"
    }
    error $message
}
puts "ECO route: $pass router passes"
if {![design_is_routed]} {
    error "unrouted nets after the ECO's detailed routing"
}
set drc_report [open $::env(REPORTS_DIR)/5_eco_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $drc_report]]
close $drc_report
puts "Router markers: $markers"
if {$markers > 0} {
    error "$markers router markers left after the ECO's detailed routing"
}
write_db $::env(RESULTS_DIR)/5_eco.odb
