# Port inputs' hold, one delay cell each
# The generic repair puts about two RVT HB4xp67 on a port input, which take
# over 250 ps at SS for a need of at most 64 ps at FF. Here every stream, bus
# and time input short of hold gets one delay cell at its port, the one with
# the least delay at SS that covers its need at FF, before the generic
# repair runs. The candidates are the Pareto front of FF delay against SS
# delay over HB1xp67 to HB4xp67 in the three flavours, slowest at FF last.
# An input that needs more than the last cell gives keeps it, and the
# generic repair finishes the rest. Each cell is placed beside the input's
# first load and sized for 3 ps over the repair's margin, because an input
# left a fraction of a picosecond short after legalization takes a whole
# second cell from the generic repair.
set input_hold_margin 5.0
set input_hold_headroom 3.0
set input_hold_setup_floor 10.0
set input_hold_cells {
    HB1xp67_ASAP7_75t_SL HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_SL HB2xp67_ASAP7_75t_L
    HB3xp67_ASAP7_75t_SL HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_SL HB4xp67_ASAP7_75t_L
    HB4xp67_ASAP7_75t_R
}
set input_hold_masters {}
foreach cell $input_hold_cells {
    set lib_cell [get_lib_cells -quiet */$cell]
    if {$lib_cell eq ""} {
        error "input hold: $cell is not in the libraries"
    }
    lappend input_hold_masters [lindex $lib_cell 0]
}
unset_dont_use [get_lib_cells */HB*]

# Data inputs
# Clocks, the core reset, the test pins and the scan inputs are left to
# the generic repair.
set input_hold_ports {}
foreach port [get_ports -quiet {sw_eg* mac_ig* pass_in* time_in* ahb_*}] {
    if {[get_property $port direction] eq "input"} {
        lappend input_hold_ports $port
    }
}

# Need at FF in both modes
# Worst hold slack of every path from each input, over both modes; the
# functional mode is left loaded.
proc input_hold_slacks {ports} {
    set slacks {}
    foreach path_end [find_timing_paths -path_delay min -from $ports -group_path_count 1000000 \
                          -endpoint_path_count 1 -slack_max 1000] {
        set name [get_full_name [get_property $path_end startpoint]]
        set slack [sta::time_sta_ui [$path_end slack]]
        if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
            dict set slacks $name $slack
        }
    }
    return $slacks
}
read_mode shift
set shift_slacks [input_hold_slacks $input_hold_ports]
read_mode func
set func_slacks [input_hold_slacks $input_hold_ports]

# Hold or setup slack of the worst path from a port in the loaded mode
proc port_slack {port kind} {
    set path [find_timing_paths -from $port -path_delay [expr {$kind eq "slack_min" ? "min" : "max"}]]
    if {[llength $path] == 0} {
        return 1e6
    }
    return [sta::time_sta_ui [[lindex $path 0] slack]]
}

# One cell at each port short of hold
set block [ord::get_db_block]
set inserted {}
dict for {name func_slack} $func_slacks {
    set slack $func_slack
    if {[dict exists $shift_slacks $name]} {
        set slack [expr {min($slack, [dict get $shift_slacks $name])}]
    }
    if {$slack >= $input_hold_margin} {
        continue
    }
    set port [get_ports $name]
    set port_before [port_slack $port slack_min]
    set net [[$block findBTerm $name] getNet]
    set location {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        }
    }
    set before [llength [$block getInsts]]
    insert_buffer -buffer_cell [lindex $input_hold_cells 0] -net [get_nets [$net getName]] \
        -location $location -buffer_name input_hold -net_name input_hold_net
    if {[llength [$block getInsts]] != $before + 1} {
        error "input hold: no cell inserted at $name"
    }

    # Cell on the port's net
    set cell NULL
    foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            set cell [$iterm getInst]
        }
    }
    if {$cell eq "NULL" || ![string match input_hold* [$cell getName]]} {
        error "input hold: the cell at $name is not on the port's net"
    }
    dict set inserted $name [list [$cell getName] $port_before [expr {$input_hold_margin + $input_hold_headroom - $slack}]]
}
estimate_parasitics -placement

# Smallest cell that covers the need
# The port's hold slack in the functional mode is timed again for each
# candidate: its change from before the insertion is the cell's own delay at
# FF on its real load, and it covers both modes, since the corner and the
# cell are the same in each. Both readings are path slacks, because the
# port's slack property did not follow replace_cell here.
set counts {}
set short {}
dict for {name entry} $inserted {
    lassign $entry inst_name func_before need
    set inst [get_cells $inst_name]
    set port [get_ports $name]
    set low 0
    set high [expr {[llength $input_hold_masters] - 1}]
    set chosen $high
    while {$low <= $high} {
        set middle [expr {($low + $high) / 2}]
        replace_cell $inst [lindex $input_hold_masters $middle]
        set gain [expr {[port_slack $port slack_min] - $func_before}]
        if {$gain >= $need} {
            set chosen $middle
            set high [expr {$middle - 1}]
        } else {
            set low [expr {$middle + 1}]
        }
    }
    replace_cell $inst [lindex $input_hold_masters $chosen]

    # Setup before hold
    # A cell that would leave the input short of setup at SS is stepped down,
    # and the generic repair, which keeps setup, decides the rest.
    while {$chosen > 0 && [port_slack $port slack_max] < $input_hold_setup_floor} {
        incr chosen -1
        replace_cell $inst [lindex $input_hold_masters $chosen]
    }
    if {[port_slack $port slack_min] - $func_before < $need} {
        lappend short $name
    }
    dict incr counts [lindex $input_hold_cells $chosen]
}
estimate_parasitics -placement

set line [format "input hold: %d of %d data inputs short of %.1f ps at FF, one cell each; %d need more than it gives" \
    [dict size $inserted] [llength $input_hold_ports] $input_hold_margin [llength $short]]
puts $line
foreach cell $input_hold_cells {
    if {[dict exists $counts $cell]} {
        puts [format "input hold: %5d %s" [dict get $counts $cell] $cell]
    }
}
if {[info exists ::env(REPORTS_DIR)]} {
    set report [open $::env(REPORTS_DIR)/input_hold.txt w]
    puts $report $line
    dict for {cell count} $counts {
        puts $report [format "%5d %s" $count $cell]
    }
    foreach name $short {
        puts $report "short: $name"
    }
    close $report
}
