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
# The router's own strategy takes three passes over the whole block before it
# repairs markers, and on a routed block with wires on every net but the
# changed ones, each of them rebuilds every worker's costs from the fixed
# shapes and the existing wires: 47 minutes a pass on eight threads in run
# signoff_4's round, where 97% of a worker's time went to that set-up and 3%
# to routing (run drt_1). Here one pass over the block routes the nets
# without wires (rip-up mode INCR, which leaves every wired net as it is),
# and the rest are the router's own marker-repair passes from its fourth on
# (rip-up mode DRC, the same sizes and costs), until no marker is left. The
# arguments are step_dr's: worker size in gcells, offset, maze iterations,
# DRC cost, marker cost, fixed-shape cost, marker decay, rip-up mode
# (0 DRC, 1 ALL, 2 NEAR-DRC, 3 INCR) and whether to follow the guides.
set first {7 0 3 8 0 8 0.95 3 1}
set repair {
    {7  0 8  8 32 16 0.95 0 0} {7 -1 8  8 32 16 0.95 0 0} {7 -2 8  8 32 16 0.95 0 0}
    {7 -3 8  8 32 16 0.95 0 0} {7 -4 8  8 32 16 0.95 0 0} {7 -5 8  8 32 16 0.95 0 0}
    {7 -6 8  8 32 16 0.95 0 0} {7  0 8 16 32 24 0.95 0 0} {7 -1 8 16 32 24 0.95 0 0}
    {7 -2 8 16 32 24 0.95 0 0} {7 -3 8 16 32 24 0.95 0 0} {7 -4 8 16 32 24 0.95 0 0}
    {7 -5 8 16 32 32 0.95 0 0} {7 -6 8 16 32 32 0.95 0 0} {7  0 8 32 32 32 0.95 0 0}
    {7 -1 8 32 32 32 0.95 0 0} {7 -2 8 32 32 80 0.95 0 0} {7 -3 8 32 32 80 0.95 0 0}
    {7 -4 8 32 32 80 0.95 0 0} {7 -5 8  8 32 80 0.95 2 0} {7 -6 8 32 32 80 0.95 0 0}
}

# A stop with DRT-1231 (a pin without an access point) leaves the database
# as it was read. The net of that pin loses its wires too, the checkpoint is
# written again with a note for the make recipe, and the next session routes
# it with the rest.
utl::teeStringBegin
set failed [catch {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -single_step_dr -verbose 1
    drt::step_dr {*}$first
    set pass 1
    foreach arguments $repair {
        if {[drt::detailed_route_num_drvs] == 0} {
            break
        }
        drt::step_dr {*}$arguments
        incr pass
    }
    drt::step_end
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
