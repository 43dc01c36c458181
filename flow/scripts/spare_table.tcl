# Table and picture of the spare cells of a database
read_db $::env(SPARE_DB)
set block [ord::get_db_block]

# Spare cells by master
# A spare is in use once its output drives a net.
set clusters {}
set total 0
set total_area 0.0
set used {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_([0-9]+|revision)_} $name -> cluster] || [string match *_tie $name]} {
        continue
    }
    dict set clusters $cluster 1
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    dict incr count [$master getName]
    dict set cell_area [$master getName] $area
    incr total
    set total_area [expr {$total_area + $area}]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend used $name
        }
    }
}
if {$total == 0} {
    error "spare table: no spare cells in $::env(SPARE_DB)"
}

set cells 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} {
        incr cells
    }
}

set report [open $::env(SPARE_TABLE) w]
puts $report "=========================  =====  ==========  ============"
puts $report "Cell                       Count  Area (um2)  Share of area"
puts $report "=========================  =====  ==========  ============"
foreach master [lsort [dict keys $count]] {
    set area [expr {[dict get $count $master] * [dict get $cell_area $master]}]
    puts $report [format "%-25s  %5d  %10.2f  %11.1f%%" "``$master``" [dict get $count $master] $area \
        [expr {100.0 * $area / $total_area}]]
}
puts $report "=========================  =====  ==========  ============"
puts $report [format "%-25s  %5d  %10.2f  %11.1f%%" "Total" $total $total_area 100.0]
puts $report "=========================  =====  ==========  ============"
puts $report ""
puts $report [format "%d spare cells in %d clusters and the revision group, %.1f%% of %d standard cells; %d in use%s" \
    $total [expr {[dict size $clusters] - ([dict exists $clusters revision] ? 1 : 0)}] \
    [expr {100.0 * $total / $cells}] $cells [llength $used] \
    [expr {[llength $used] ? ": [join [lsort -unique $used] {, }]" : ""}]]
close $report
puts "spare table: $total spare cells, [llength $used] in use, written to $::env(SPARE_TABLE)"

# Picture with the spares marked
if {[info exists ::env(SPARE_PNG)]} {
    gui::show "
        gui::set_display_controls * visible false
        gui::set_display_controls Layers/* visible true
        gui::set_display_controls Nets/* visible false
        gui::set_display_controls Instances/* visible true
        gui::set_display_controls Instances/Physical/* visible false
        select -type Inst -name spare_* -highlight 0
        gui::clear_selections
        gui::fit
        save_image -resolution 0.2 $::env(SPARE_PNG)
    " false
}
