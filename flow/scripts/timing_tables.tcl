# Slack of one mode at one corner, for the hand-off timing tables
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set spef $::env(TIMING_SPEF)
set sdc $::env(TIMING_SDC)
set stem $::env(TIMING_OUT)/${mode}_$corner
file mkdir $::env(TIMING_OUT)
file delete -force $stem.summary $stem.setup.rpt $stem.hold.rpt

# Inputs
foreach file [list $::env(TIMING_DB) $sdc] {
    if {![file exists $file]} {
        error "timing tables: $file is missing"
    }
}
if {$spef ne "estimate" && ![file exists $spef]} {
    error "timing tables: no parasitics for $corner, $spef is missing (sign-off writes them when it\
        judges the database; TIMING_SPEF can name another file)"
}

# Held-open clock gates
# With SE held at 1 in shift, the condition on the falling CLK to GCLK arc
# of the ASAP7 clock gates is true, and OpenSTA then drops the cell's default
# arc. GCLK passes no rising edge and every gated register goes untimed. The
# sequential libraries are read from copies without that condition.
set liberty_copies $::env(OBJECTS_DIR)/timing_liberty
file mkdir $liberty_copies
set mended 0
proc open_gate_view {lib} {
    if {![string match *.lib $lib]} {
        return $lib
    }
    set stream [open $lib]
    set text [read $stream]
    close $stream
    set count [regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} \
        $text {\1} text]
    if {!$count} {
        return $lib
    }
    incr ::mended $count
    set copy $::liberty_copies/[file tail $lib]
    set stream [open $copy w]
    puts -nonewline $stream $text
    close $stream
    return $copy
}

# Libraries of the corner
# The fakeram views are typical only and serve every corner, under the
# derate that the SDC puts on them.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set libraries [dict get {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]
foreach lib [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
    read_liberty [open_gate_view $lib]
}
if {!$mended} {
    error "timing tables: no clock gate arc of the $corner libraries has the condition to take out"
}
read_db $::env(TIMING_DB)

# Parasitics
# Sign-off gives its SPEF '|' as the divider when a flat name holds a slash,
# so the reader takes the divider from the file.
if {$spef eq "estimate"} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
} else {
    set divider [lindex [exec grep -m 1 {^\*DIVIDER} $spef] 1]
    sta::set_path_divider $divider
    read_spef $spef
    sta::set_path_divider /
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [split [string trim [sta::redirect_string_end]] \n]
    if {![regexp {^Found (\d+) unannotated drivers?\.$} [lindex $annotation 0] -> count]} {
        error "timing tables: report_parasitic_annotation began with '[lindex $annotation 0]'"
    }

    # Unannotated drivers with loads
    # Unread SRAM outputs and the unread input ahb_htrans[0] drive no load
    # and have no parasitics. Any other driver without them means a SPEF of
    # another database.
    set unannotated {}
    foreach name [lrange $annotation 1 $count] {
        set pin [sta::find_pin [string trim $name]]
        if {$pin eq "NULL"} {
            error "timing tables: report_parasitic_annotation named '$name', which is no pin"
        }
        set net [$pin net]
        if {$net eq "NULL"} {
            continue
        }
        set pins [$net pin_iterator]
        while {[$pins has_next]} {
            if {[[$pins next] is_load]} {
                lappend unannotated [string trim $name]
                break
            }
        }
        $pins finish
    }
    if {[llength $unannotated]} {
        error "timing tables: [llength $unannotated] drivers with loads have no parasitics in $spef\
            ([lindex $unannotated 0] among them), so it is not of this database"
    }
}

# Constraints
# The SDC comes after the parasitics, because the port budgets count from the
# register nearest the mean clock arrival, which is found when it is read.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Untimed endpoints
sta::redirect_string_begin
check_setup -unconstrained_endpoints
set warning [sta::redirect_string_end]
set untimed 0
if {[string trim $warning] ne "" &&
    ![regexp {There (?:are|is) (\d+) unconstrained endpoints?} $warning -> untimed]} {
    error "timing tables: check_setup gave '$warning'"
}

# Slack by capturing clock
proc clock_figures {clock delay} {
    set worst ""
    foreach path_end [find_timing_paths -path_delay $delay -to [get_clocks $clock] \
                          -group_path_count 1 -endpoint_path_count 1] {
        set slack [sta::time_sta_ui [$path_end slack]]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        error "timing tables: no $delay path is captured by $clock"
    }
    set total 0.0
    set failing 0
    foreach path_end [find_timing_paths -path_delay $delay -to [get_clocks $clock] \
                          -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
        set slack [sta::time_sta_ui [$path_end slack]]
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    return [list $worst $total $failing]
}

# Core period as the SDC set it
set clk_period [get_property [get_clocks clk] period]

set lines [list "MODE $mode CORNER $corner" [format "PERIOD %.1f" $clk_period] \
    "DATABASE [file normalize $::env(TIMING_DB)]" \
    "PARASITICS [expr {$spef eq "estimate" ? "estimate" : [file normalize $spef]}]" \
    "SDC [file normalize $sdc]" "UNTIMED $untimed"]
set worst_of {max {} min {}}
set total_of {max 0.0 min 0.0}
foreach clock {clk hclk} {
    set line "CLOCK $clock"
    foreach delay {max min} check {SETUP HOLD} {
        lassign [clock_figures $clock $delay] worst total failing
        dict lappend worst_of $delay $worst
        dict set total_of $delay [expr {[dict get $total_of $delay] + $total}]
        append line [format " %s %.1f %.1f %d" $check $worst $total $failing]
    }
    lappend lines $line
    puts $line
}

# Clock figures against the design's
# An endpoint that no clock captures would drop out of the table unseen.
foreach delay {max min} {
    set design_worst [sta::time_sta_ui [sta::worst_slack_cmd $delay]]
    set design_total [sta::time_sta_ui [sta::total_negative_slack_cmd $delay]]
    set clock_worst [tcl::mathfunc::min {*}[dict get $worst_of $delay]]
    set clock_total [dict get $total_of $delay]
    if {abs($design_worst - $clock_worst) > 0.05 || abs($design_total - $clock_total) > 0.05} {
        error [format "timing tables: %s slack by clock (worst %.2f, TNS %.2f) is not the design's (%.2f, %.2f)" \
            $delay $clock_worst $clock_total $design_worst $design_total]
    }
}
set summary [open $stem.summary w]
puts $summary [join $lines \n]
close $summary

# Worst paths
report_checks -path_delay max -group_path_count 1 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap} -digits 1 > $stem.setup.rpt
report_checks -path_delay min -group_path_count 1 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap} -digits 1 > $stem.hold.rpt
