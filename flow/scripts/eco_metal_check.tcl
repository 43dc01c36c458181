# Router check and timing of the patched paths
read_db $::env(RESULTS_DIR)/6_eco.odb
source $::env(PROJECT_ROOT)/flow/scripts/corners.tcl
set block [ord::get_db_block]
set margin $::env(ECO_TIMING_MARGIN)

# Changed nets, as the route report lists them
set stream [open $::env(ECO_ROUTE_REPORT)]
set names {}
set neighbours {}
set boxes {}
set section ""
foreach line [split [read $stream] \n] {
    if {[regexp {^(\S.*):$} $line -> section]} {
        continue
    }
    if {$section eq "changed nets" && [regexp {^  (\S+)$} $line -> name]} {
        lappend names $name
    } elseif {$section eq "neighbours opened to the router" && [regexp {^  (\S+)$} $line -> name]} {
        lappend neighbours $name
    } elseif {$section eq "wire boxes (dbu)" && [regexp {^  (\S+) (-?\d+) (-?\d+) (-?\d+) (-?\d+)$} $line -> name x1 y1 x2 y2]} {
        dict set boxes $name [list $x1 $y1 $x2 $y2]
    }
}
close $stream
if {[llength $names] == 0} {
    error "no changed nets in $::env(ECO_ROUTE_REPORT)"
}

# A net's name as the database keeps it
# The marker report's sources, read as a Tcl list, lose the escapes of the
# brackets (u_port0.seq_req_flow[3]), which the database and the route
# report's names keep (u_port0.seq_req_flow\[3\]).
proc db_net_name {block name} {
    if {[$block findNet $name] ne "NULL"} {
        return $name
    }
    set escaped [string map {[ \\[ ] \\]} $name]
    if {[$block findNet $escaped] ne "NULL"} {
        return $escaped
    }
    error "router check: marker names net $name, which is not in the database"
}

# Router check around the changed nets
# The router of the scratch copy takes the held wires as fixed shapes and
# did not see a corner spacing between a changed wire and a held one, which
# the checker finds in this database. Each changed net's wires are checked
# in a box 5 um larger, so that the checker's false markers at the box edges
# stay away from them, and only markers on a changed net count. A held
# signal net in such a marker is opened to the router in the next round: it
# keeps its wires as an ordinary net of the scratch copy, which the router
# checks against the changed wires and may move. A marker with no such net
# becomes a keep-out for the changed wires instead. (Keep-outs alone failed
# on a stand-in base: the router left the spare tie net crossing the box
# around a corner spacing beside it.) Opened nets count as changed here.
source $::env(PROJECT_ROOT)/flow/scripts/route_layers.tcl
set changed {}
foreach name [concat $names $neighbours] {
    dict set changed $name 1
}
set keepout_file $::env(ECO_KEEPOUT_FILE)
file delete $keepout_file
set reroute_file $::env(ECO_REROUTE_OUT)
file delete $reroute_file
set found {}
set keepouts {}
set reroutes {}
set reach [ord::microns_to_dbu 5.0]
set check_file $::env(REPORTS_DIR)/6_eco_check_drc.rpt
set check_report [open $::env(REPORTS_DIR)/6_eco_check.txt w]
dict for {name box} $boxes {
    lassign $box x1 y1 x2 y2
    file delete $check_file
    drt::check_drc -box [list [expr {$x1 - $reach}] [expr {$y1 - $reach}] [expr {$x2 + $reach}] [expr {$y2 + $reach}]] \
        -output_file $check_file -marker_name eco_check
    if {![file exists $check_file]} {
        error "router check: the checker wrote no report for $name"
    }
    set stream [open $check_file]
    set type ""
    set nets {}
    foreach line [split [read $stream] \n] {
        if {[regexp {^violation type: (.*)$} $line -> type]} {
            set nets {}
        } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            set nets [lmap source $sources {
                expr {[regexp {^net:(.+)$} $source -> net] ? [db_net_name $block $net] : [continue]}
            }]
        } elseif {[regexp {^\s*bbox = (.*)$} $line -> place]} {
            if {[llength [lmap net $nets {expr {[dict exists $changed $net] ? $net : [continue]}}]] == 0} {
                continue
            }
            dict set found "$type: [join $nets {, }] at $place" 1
            if {![regexp {\(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $place \
                      -> x1 y1 x2 y2 layer]} {
                error "router check: unread marker place '$place'"
            }
            set held {}
            foreach net $nets {
                set db_net [$block findNet $net]
                if {$db_net ne "NULL" && ![dict exists $changed $net] && ![$db_net isSpecial]
                    && [$db_net getSigType] eq "SIGNAL"} {
                    lappend held $net
                }
            }
            if {[llength $held]} {
                foreach net $held {
                    dict set reroutes $net 1
                }
            } else {
                dict set keepouts [list $layer $x1 $y1 $x2 $y2] 1
            }
        }
    }
    close $stream
}
set markers [dict size $found]
foreach marker [dict keys $found] {
    puts $check_report "marker $marker"
}
puts $check_report "router check: [dict size $boxes] routed nets, $markers markers on changed nets"
close $check_report
if {$markers} {
    if {[dict size $reroutes]} {
        set stream [open $reroute_file w]
        puts $stream [join [dict keys $reroutes] \n]
        close $stream
    }
    if {[dict size $keepouts]} {
        set stream [open $keepout_file w]
        puts $stream [join [dict keys $keepouts] \n]
        close $stream
    }
    error "router check: $markers markers on the changed nets, [dict size $reroutes] neighbours to open\
           ([expr {[dict size $reroutes] ? $reroute_file : "none"}]), [dict size $keepouts] keep-outs\
           ([expr {[dict size $keepouts] ? $keepout_file : "none"}])"
}

# Worst path through a net at one corner: slack in ps and endpoint pin
proc worst_through {net scene min_max} {
    set paths [find_timing_paths -through $net -path_delay $min_max -scenes $scene \
                   -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        return ""
    }
    set path [lindex $paths 0]
    return [list [sta::time_sta_ui [$path slack]] [get_property $path endpoint]]
}

# Worst slew at the net's pins over both corners, in ps
proc net_slew {net} {
    set worst 0.0
    foreach pin [get_pins -of_objects $net] {
        set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    return [format %.1f $worst]
}

# Setup at SS and hold at FF in each mode
# A net without a timed path (a tie net, or one left without loads) is listed
# as such.
set report [open $::env(REPORTS_DIR)/6_eco_patched_paths.txt w]
puts $report [format "%-5s %-40s %12s %12s %9s  %s" mode net "setup SS ps" "hold FF ps" "slew ps" "endpoints (SS, FF)"]
set setup_misses {}
set hold_misses {}
set worst_setup ""
set worst_hold ""
# The constraints follow the parasitics, as in the finish stage.
foreach mode {func shift} {
    read_spef -corner slow $::env(RESULTS_DIR)/6_eco.spef
    read_spef -corner fast $::env(RESULTS_DIR)/6_eco.spef
    read_mode $mode
    foreach name $names {
        set net [sta::find_net $name]
        if {$net eq "NULL"} {
            puts $report [format "%-5s %-40s %12s %12s %9s  %s" $mode $name - - - "no longer in the netlist"]
            continue
        }
        set setup [worst_through $net slow max]
        set hold [worst_through $net fast min]
        if {$setup eq "" && $hold eq ""} {
            puts $report [format "%-5s %-40s %12s %12s %9s  %s" $mode $name - - [net_slew $net] "no timed path"]
            continue
        }
        set ends {}
        set cells {}
        foreach {result misses} [list $setup setup_misses $hold hold_misses] {
            if {$result eq ""} {
                lappend cells -
                lappend ends -
                continue
            }
            lassign $result slack pin
            lappend cells [format %.1f $slack]
            lappend ends [get_full_name $pin]
            if {$slack < $margin} {
                lappend $misses [get_full_name $pin]
            }
        }
        lassign $setup setup_slack
        lassign $hold hold_slack
        if {$setup ne "" && ($worst_setup eq "" || $setup_slack < $worst_setup)} {
            set worst_setup $setup_slack
        }
        if {$hold ne "" && ($worst_hold eq "" || $hold_slack < $worst_hold)} {
            set worst_hold $hold_slack
        }
        puts $report [format "%-5s %-40s %12s %12s %9s  %s" $mode $name {*}$cells [net_slew $net] [join $ends {, }]]
    }
}
puts $report [format "worst patched setup at SS %s ps, hold at FF %s ps, margin %s ps" \
    [expr {$worst_setup eq "" ? "-" : [format %.1f $worst_setup]}] \
    [expr {$worst_hold eq "" ? "-" : [format %.1f $worst_hold]}] $margin]

# Hold mend
# Each endpoint under the margin at FF gets the nearest unused spare delay
# cell (HB) in front of it, written as a patch of its own for the next round
# from the base. A spare is unused while its output drives no net.
set mend_file $::env(ECO_MEND_FILE)
file delete $mend_file
set hold_ends [lsort -unique $hold_misses]
set setup_misses [lsort -unique $setup_misses]
if {[llength $setup_misses] == 0 && [llength $hold_ends] > 0} {
    set spares {}
    foreach inst [$block getInsts] {
        if {![string match $::env(ECO_SPARE_PATTERN) [$inst getName]]
            || ![string match HB* [[$inst getMaster] getName]]} {
            continue
        }
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL" || [llength [$output getITerms]] + [llength [$output getBTerms]] == 1} {
            lappend spares $inst
        }
    }
    set json_name {string map {\\ \\\\ \" \\\"}}
    set new_nets {}
    set disconnections {}
    set connections {}
    set round [file rootname [file tail $mend_file]]
    foreach end $hold_ends {
        set db_pin [sta::sta_to_db_pin [get_pins $end]]
        if {$db_pin eq "NULL" || [llength $spares] == 0} {
            break
        }
        lassign [$db_pin getAvgXY] found x y
        lassign [lindex [lsort -real -index 0 [lmap spare $spares {
            lassign [$spare getLocation] sx sy
            list [expr {abs($sx - $x) + abs($sy - $y)}] $spare
        }]] 0] distance nearest
        set spares [lsearch -all -inline -not -exact $spares $nearest]
        set spare [$nearest getName]
        set inst [[$db_pin getInst] getName]
        set pin [[$db_pin getMTerm] getName]
        set old_net [[$db_pin getNet] getName]
        set new_net "eco_${round}_[llength $new_nets]"
        lappend new_nets "\"[{*}$json_name $new_net]\""
        lappend disconnections "{\"inst\": \"[{*}$json_name $inst]\", \"pin\": \"$pin\"}"
        lappend connections "{\"inst\": \"[{*}$json_name $spare]\", \"pin\": \"A\", \"net\": \"[{*}$json_name $old_net]\"}"
        lappend connections "{\"inst\": \"[{*}$json_name $spare]\", \"pin\": \"Y\", \"net\": \"[{*}$json_name $new_net]\"}"
        lappend connections "{\"inst\": \"[{*}$json_name $inst]\", \"pin\": \"$pin\", \"net\": \"[{*}$json_name $new_net]\"}"
        puts $report [format "hold mend: %s (%s) in front of %s, %.1f um away" [$nearest getName] \
            [[$nearest getMaster] getName] $end [ord::dbu_to_microns $distance]]
    }
    if {[llength $new_nets] == [llength $hold_ends]} {
        set stream [open $mend_file w]
        puts $stream "{\"new_nets\": \[[join $new_nets {, }]\],"
        puts $stream " \"disconnections\": \[[join $disconnections {, }]\],"
        puts $stream " \"connections\": \[[join $connections {, }]\]}"
        close $stream
    } else {
        puts $report "hold mend: [llength $hold_ends] endpoints, [llength $new_nets] spare delay cells within reach"
    }
}
puts $report "patched endpoints under the margin: [llength $setup_misses] setup at SS, [llength $hold_ends] hold at FF"
close $report
if {[llength $setup_misses] || [llength $hold_ends]} {
    error "patched paths under the margin of $margin ps[expr {[file exists $mend_file] ? ", hold mend written to $mend_file" : ""}]"
}
