# Detailed-route passes, step by step
# The router's own strategy starts with three passes in rip-up mode ALL,
# which rip up and route again every net of every worker over the whole
# block, whatever the markers. A worker's set-up from the fixed shapes and
# the existing wires is most of its time on this block (run drt_1), and in
# the route stage of run signoff_4 the second and third of those passes took
# 56.6 and 26.1 of the detailed router's 132 minutes. Here the first pass is
# the caller's, and the rest are the router's marker-repair passes from its
# fourth on (rip-up mode DRC, the same sizes and costs), which rip up only
# the nets of the markers and skip a worker without markers, until no
# marker is left. The arguments are step_dr's: worker size in gcells,
# offset, maze iterations, DRC cost, marker cost, fixed-shape cost, marker
# decay, rip-up mode (0 DRC, 1 ALL, 2 NEAR-DRC, 3 INCR) and whether to follow
# the guides.
set drt_repair_passes {
    {7  0 8  8 32 16 0.95 0 0} {7 -1 8  8 32 16 0.95 0 0} {7 -2 8  8 32 16 0.95 0 0}
    {7 -3 8  8 32 16 0.95 0 0} {7 -4 8  8 32 16 0.95 0 0} {7 -5 8  8 32 16 0.95 0 0}
    {7 -6 8  8 32 16 0.95 0 0} {7  0 8 16 32 24 0.95 0 0} {7 -1 8 16 32 24 0.95 0 0}
    {7 -2 8 16 32 24 0.95 0 0} {7 -3 8 16 32 24 0.95 0 0} {7 -4 8 16 32 24 0.95 0 0}
    {7 -5 8 16 32 32 0.95 0 0} {7 -6 8 16 32 32 0.95 0 0} {7  0 8 32 32 32 0.95 0 0}
    {7 -1 8 32 32 32 0.95 0 0} {7 -2 8 32 32 80 0.95 0 0} {7 -3 8 32 32 80 0.95 0 0}
    {7 -4 8 32 32 80 0.95 0 0} {7 -5 8  8 32 80 0.95 2 0} {7 -6 8 32 32 80 0.95 0 0}
}

# One session of detailed routing: the first pass, then marker repair until
# no marker is left or the list ends. Returns the number of passes run; the
# caller checks the markers that are left.
proc drt_run_passes {first drc_report} {
    global drt_repair_passes
    detailed_route -output_drc $drc_report -single_step_dr -verbose 1
    set start [clock seconds]
    drt::step_dr {*}$first
    puts [format "Router pass 0 (%s): %d markers, %.1f min" [join $first] \
        [drt::detailed_route_num_drvs] [expr {([clock seconds] - $start) / 60.0}]]
    set pass 1
    foreach arguments $drt_repair_passes {
        if {[drt::detailed_route_num_drvs] == 0} {
            break
        }
        set start [clock seconds]
        drt::step_dr {*}$arguments
        puts [format "Router pass %d (%s): %d markers, %.1f min" $pass [join $arguments] \
            [drt::detailed_route_num_drvs] [expr {([clock seconds] - $start) / 60.0}]]
        incr pass
    }
    drt::step_end
    return $pass
}
