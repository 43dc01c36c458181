# Slow and fast corners for the back-end stages
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# The fakeram views are typical only and serve both corners, under the
# derate that the SDC puts on them.
define_corners slow fast
foreach lib [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty -corner slow $lib
}
foreach lib [concat $::env(BC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty -corner fast $lib
}

# Mode
# Each mode is read from its own SDC once the tree is built, as sign-off
# reads it.
proc read_mode {mode} {
    set ::clock_tree_built 1
    read_sdc $::env([string toupper $mode]_SDC)
    set_propagated_clock [all_clocks]
}

# Slack table
# One line a corner goes to the log and to REPORTS_DIR/STAGE_timing.txt.
proc report_corner_timing {stage} {
    set report [open $::env(REPORTS_DIR)/${stage}_timing.txt w]
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        set line [format "%s %-4s  worst setup %7.1f ps  TNS %9.1f ps  worst hold %7.1f ps  TNS %9.1f ps" \
            $stage $corner \
            [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
        puts $line
        puts $report $line
    }
    close $report
}

# Clock skew and latency
# One corner at a time, since a report over both mixes the fast corner's
# early arrivals with the slow corner's late ones.
proc report_corner_clocks {stage} {
    set file $::env(REPORTS_DIR)/${stage}_clocks.txt
    close [open $file w]
    foreach corner {slow fast} {
        report_clock_skew -setup -scenes $corner
        report_clock_skew -hold -scenes $corner
        report_clock_latency -scenes $corner
        report_clock_skew -setup -scenes $corner >> $file
        report_clock_skew -hold -scenes $corner >> $file
        report_clock_latency -scenes $corner >> $file
    }
}
