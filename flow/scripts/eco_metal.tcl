# Metal-only ECO on the signed-off base
# The patch only connects and disconnects pins of the base's own cells.
set base_odb $::env(ECO_BASE)
set stem $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
set method $::env(ECO_ROUTE_METHOD)
set spare_pattern $::env(ECO_SPARE_PATTERN)
set report_file $::env(REPORTS_DIR)/$::env(ECO_OUTPUT)_route.txt
if {$method ni {held plain}} {
    error "ECO_ROUTE_METHOD must be held or plain, not $method"
}

# Patch as tab-separated lines
# Each file in turn (the functional patch, then any hold mends): new nets
# first, then disconnections, then connections, since a load that moves to a
# new driver is listed under both.
set patch_reader {
import json, sys
for path in sys.argv[1:]:
    patch = json.load(open(path))
    for name in patch["new_nets"]:
        print("new_net\t" + name)
    for item in patch["disconnections"]:
        print("disconnect\t%s\t%s" % (item["inst"], item["pin"]))
    for item in patch["connections"]:
        print("connect\t%s\t%s\t%s" % (item["inst"], item["pin"], item["net"]))
}
set patch [exec python3 -c $patch_reader {*}$::env(ECO_PATCH_FILE)]
puts "ECO: [llength [split $patch \n]] patch lines from $::env(ECO_PATCH_FILE)"

# Keep-outs of the router check
# Marker places that the router check of an earlier round found between a
# changed wire and a held one, as layer and box in um. The scratch copy gets
# a routing obstruction over each, 0.1 um larger, so that the changed wires
# keep clear of them.
set keepouts {}
foreach file $::env(ECO_KEEPOUT_FILE) {
    set stream [open $file]
    foreach line [split [string trim [read $stream]] \n] {
        lappend keepouts $line
    }
    close $stream
}

# Neighbours opened to the router
# Held nets that a router marker of an earlier round joined to a changed wire,
# one name a line. They keep their wires but stay ordinary nets in the
# scratch copy, so that the router keeps every spacing rule between them and
# the changed wires and may move them where a marker asks; a neighbour whose
# wires then differ from the base's counts as another net moved. (Routed
# again from scratch, each neighbour met new held wires of its own: rounds 1
# to 3 on a stand-in base left 3, 1 and 1 markers.)
set reroutes {}
foreach file $::env(ECO_REROUTE_FILE) {
    set stream [open $file]
    foreach line [split [string trim [read $stream]] \n] {
        if {$line ne ""} {
            dict set reroutes $line 1
        }
    }
    close $stream
}
set reroute_out $::env(ECO_REROUTE_OUT)
file delete $reroute_out

# Offsets of the router's patches (RECT) in a wire
# The Tcl decoder cannot return them, so they are read from the wire's own
# opcode stream, where a RECT (opcode 14) is followed by its last three
# offsets, in the order in which the decoder meets them.
proc rect_offsets {wire} {
    set offsets {}
    set length [$wire length]
    for {set i 0} {$i < $length} {incr i} {
        if {([$wire getOpcode $i] & 0x1f) == 14} {
            lappend offsets [list [$wire getData $i] [$wire getData [expr {$i + 1}]] \
                [$wire getData [expr {$i + 2}]] [$wire getData [expr {$i + 3}]]]
            incr i 3
        }
    }
    return $offsets
}

# Shapes of a signal wire
# Each shape is {kind name xMin yMin xMax yMax}, kind being layer, tech_via or
# via. The path iterator leaves out the patches, which come from the decoder.
proc wire_shapes {wire} {
    set shapes {}
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            set box [$shape getBox]
            if {[$shape isVia]} {
                set tech_via [$shape getTechVia]
                if {$tech_via ne "NULL"} {
                    set item [list tech_via [$tech_via getName]]
                } else {
                    set item [list via [[$shape getVia] getName]]
                }
            } else {
                set item [list layer [[$shape getTechLayer] getName]]
            }
            lappend shapes [concat $item [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set offsets [rect_offsets $wire]
    if {[llength $offsets]} {
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        set index 0
        while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$opcode == $odb::dbWireDecoder_RECT} {
                lassign [$decoder getPoint] x y
                lassign [lindex $offsets $index] x1 y1 x2 y2
                lappend shapes [list layer [[$decoder getLayer] getName] \
                    [expr {$x + min($x1, $x2)}] [expr {$y + min($y1, $y2)}] \
                    [expr {$x + max($x1, $x2)}] [expr {$y + max($y1, $y2)}]]
                incr index
            }
        }
        if {$index != [llength $offsets]} {
            error "wire of [[$wire getNet] getName]: $index patches decoded, [llength $offsets] in the stream"
        }
    }
    return [lsort $shapes]
}

# Wire shapes of every signal net of a block, by net name
proc block_wires {block} {
    set wires {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        dict set wires [$net getName] [expr {$wire eq "NULL" ? {} : [wire_shapes $wire]}]
    }
    return $wires
}

# Master, place and orientation of every instance
proc block_cells {block} {
    set cells {}
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $cells
}

# Names as the netlist gives them (u_regs.bucket_shift[0]) or as the
# database keeps them, with escaped brackets
proc db_name {name} {
    return [string map {\\\[ [ \\\] ]} $name]
}
proc find_inst {block name} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} [db_name $name]]]
    }
    return $inst
}
proc find_net {block name} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {[ \\[ ] \\]} [db_name $name]]]
    }
    return $net
}

proc patch_iterm {block inst_name pin_name} {
    set inst [find_inst $block $inst_name]
    if {$inst eq "NULL"} {
        error "patch: no instance $inst_name in the base"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "patch: $inst_name ([[$inst getMaster] getName]) has no pin $pin_name"
    }
    return $iterm
}

# Dont-touch of the base
# Spares, their tie nets and the revision ties are dont-touch, and the
# database refuses to change their pins (ODB-0370, ODB-0372). The flag is
# lifted for each edit and set again once the patch is in.
proc lift_dont_touch {object} {
    upvar 1 lifted lifted
    if {$object ne "NULL" && [$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend lifted $object
    }
}

# Patch
# Returns the nets whose pins change. A pin that the patch makes a driver must
# belong to a spare, unless it already drives that net in the base.
proc apply_patch {block patch spare_pattern} {
    set touched {}
    set lifted {}
    foreach line [split $patch \n] {
        set fields [split $line \t]
        switch [lindex $fields 0] {
            new_net {
                set name [lindex $fields 1]
                if {[find_net $block $name] ne "NULL"} {
                    error "patch: new net $name is already in the base"
                }
                [odb::dbNet_create $block $name] setSigType SIGNAL
                dict set touched $name 1
            }
            disconnect {
                lassign $fields - inst_name pin_name
                set iterm [patch_iterm $block $inst_name $pin_name]
                set net [$iterm getNet]
                if {$net eq "NULL"} {
                    error "patch: $inst_name/$pin_name is not connected in the base"
                }
                dict set touched [$net getName] 1
                lift_dont_touch [$iterm getInst]
                lift_dont_touch $net
                $iterm disconnect
            }
            connect {
                lassign $fields - inst_name pin_name net_name
                set iterm [patch_iterm $block $inst_name $pin_name]
                set net [find_net $block $net_name]
                if {$net eq "NULL"} {
                    error "patch: net $net_name is neither in the base nor a new net"
                }
                if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
                    error "patch: $net_name is a supply or special net"
                }
                set net_name [$net getName]
                set old [$iterm getNet]
                if {$old ne "NULL" && [$old getName] eq $net_name} {
                    continue
                }
                if {[$iterm isOutputSignal] && ![string match $spare_pattern [[$iterm getInst] getName]]} {
                    error "patch: $inst_name is not a spare, so its pin $pin_name cannot drive $net_name"
                }
                lift_dont_touch [$iterm getInst]
                lift_dont_touch $net
                if {$old ne "NULL"} {
                    dict set touched [$old getName] 1
                    lift_dont_touch $old
                    $iterm disconnect
                }
                $iterm connect $net
                dict set touched $net_name 1
            }
            default {
                error "patch: unread line '$line'"
            }
        }
    }

    foreach object $lifted {
        $object setDoNotTouch 1
    }

    # Drivers of the changed nets
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        set drivers 0
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                incr drivers
            } else {
                incr loads
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                incr drivers
            } else {
                incr loads
            }
        }
        if {$drivers > 1} {
            error "patch: net $name has $drivers drivers"
        }
        if {$drivers == 0 && $loads > 0} {
            error "patch: net $name has $loads loads and no driver"
        }
    }
    return $touched
}

proc destroy_wires {block names} {
    foreach name $names {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        $net clearGuides
    }
}

# Nets that need wires: two or more pins
proc routed_nets {block names} {
    set routed {}
    foreach name $names {
        set net [$block findNet $name]
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend routed $name
        }
    }
    return $routed
}

# Router markers of a report written by detailed_route -output_drc
proc report_markers {file} {
    set stream [open $file]
    set markers [regexp -all -line {^\s*violation type:} [read $stream]]
    close $stream
    return $markers
}

# Markers of such a report, each as the list of the nets that it names
proc marker_net_lists {file} {
    set stream [open $file]
    set markers {}
    foreach line [split [read $stream] \n] {
        if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            set nets {}
            foreach source $sources {
                if {[regexp {^net:(.+)$} $source -> net]} {
                    lappend nets [db_name $net]
                }
            }
            lappend markers $nets
        }
    }
    close $stream
    if {[llength $markers] != [report_markers $file]} {
        error "router report $file: [report_markers $file] markers, [llength $markers] source lines"
    }
    return $markers
}

# Nets for the router: the patch's and the neighbours of earlier rounds.
# A neighbour must be a signal net of the base that the patch leaves alone.
proc add_reroutes {block touched reroutes} {
    foreach name [dict keys $reroutes] {
        set net [find_net $block $name]
        if {$net eq "NULL"} {
            error "reroute: no net $name in the base"
        }
        if {[$net isSpecial] || [$net getSigType] ni {SIGNAL}} {
            error "reroute: $name is a [$net getSigType] net and stays as the base has it"
        }
        dict set touched [$net getName] 1
    }
    return $touched
}

set results [open $report_file w]
puts $results "ECO route of $::env(ECO_PATCH_FILE) on $base_odb, method $method"

if {$method eq "held"} {
    # Base and patch in a database of their own
    # The router works on a copy read from the patched DEF. A copy read from
    # the .odb keeps the held nets' global-route guides, and the detailed
    # router stops on them with DRT-0218. Only the changed nets' wires come
    # back from the copy.
    set final_db [odb::dbDatabase_create]
    odb::read_db $final_db $base_odb
    set final_block [[$final_db getChip] getBlock]
    set cells_before [block_cells $final_block]
    set wires_before [block_wires $final_block]
    set touched [apply_patch $final_block $patch $spare_pattern]
    set to_route [add_reroutes $final_block $touched $reroutes]
    destroy_wires $final_block [dict keys $touched]
    set routed [routed_nets $final_block [dict keys $to_route]]
    odb::write_def $final_block $stem.held.def

    # Scratch copy from the DEF
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) {
        read_lef $lef
    }
    read_def $stem.held.def
    set block [ord::get_db_block]

    # Held nets
    # Every net that the patch leaves alone becomes special, with its wires as
    # special shapes, so that the router sees them as fixed and routes only
    # the changed nets.
    set held 0
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {[$net isSpecial] || $wire eq "NULL" || [dict exists $to_route [$net getName]]} {
            continue
        }
        set swire [odb::dbSWire_create $net ROUTED]
        foreach shape [wire_shapes $wire] {
            lassign $shape kind name x1 y1 x2 y2
            switch $kind {
                layer {
                    odb::dbSBox_create $swire [[$block getTech] findLayer $name] $x1 $y1 $x2 $y2 NONE
                }
                tech_via {
                    set via [[$block getTech] findVia $name]
                    set box [$via getBBox]
                    odb::dbSBox_create $swire $via [expr {$x1 - [$box xMin]}] [expr {$y1 - [$box yMin]}] NONE
                }
                via {
                    set via [$block findVia $name]
                    set box [$via getBBox]
                    odb::dbSBox_create $swire $via [expr {$x1 - [$box xMin]}] [expr {$y1 - [$box yMin]}] NONE
                }
            }
        }
        odb::dbWire_destroy $wire
        $net setSpecial
        incr held
    }
    puts $results "held nets: $held as special wires"

    set margin [ord::microns_to_dbu 0.1]
    foreach keepout $keepouts {
        lassign $keepout layer x1 y1 x2 y2
        odb::dbObstruction_create $block [[$block getTech] findLayer $layer] \
            [expr {[ord::microns_to_dbu $x1] - $margin}] [expr {[ord::microns_to_dbu $y1] - $margin}] \
            [expr {[ord::microns_to_dbu $x2] + $margin}] [expr {[ord::microns_to_dbu $y2] + $margin}]
    }
    puts $results "keep-outs from the router check: [llength $keepouts]"
    puts $results "neighbours opened to the router: [dict size $reroutes]"
    puts "ECO route: $held nets held, [llength $routed] to route: [join $routed {, }]"
} else {
    # Plain incremental route on the base database
    if {[llength $keepouts] || [dict size $reroutes]} {
        error "keep-outs and neighbours of the router check apply to the held route only"
    }
    read_db $base_odb
    set block [ord::get_db_block]
    set cells_before [block_cells $block]
    set wires_before [block_wires $block]
}

source $::env(PROJECT_ROOT)/flow/scripts/route_layers.tcl

if {$method eq "plain"} {
    global_route -start_incremental
    set touched [apply_patch $block $patch $spare_pattern]
    destroy_wires $block [dict keys $touched]
    set routed [routed_nets $block [dict keys $touched]]
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/$::env(ECO_OUTPUT)_congestion.rpt
} else {
    global_route -congestion_report_file $::env(REPORTS_DIR)/$::env(ECO_OUTPUT)_congestion.rpt
}
puts $results "changed nets: [dict size $touched], routed: [llength $routed]"

# Detailed route
# One pass in rip-up mode INCR routes the nets without wires, then marker
# repair (drt_passes.tcl) until no marker is left.
source $::env(PROJECT_ROOT)/flow/scripts/drt_passes.tcl
set drc_report $::env(REPORTS_DIR)/$::env(ECO_OUTPUT)_drc.rpt
set start [clock seconds]
set passes [drt_run_passes {7 0 3 8 0 8 0.95 3 1} $drc_report]
set markers [report_markers $drc_report]
puts $results [format "detailed route: %d passes, %.1f min, %d router markers" $passes \
    [expr {([clock seconds] - $start) / 60.0}] $markers]

# Markers left by the scratch route
# A marker that names a changed net stops the round, and a held signal net
# that it names is opened to the router in the next round, which the make
# file's loop starts. A marker that names only an opened neighbour and held
# nets is listed and left to the router check in the patched database, which
# checks around the opened neighbours too: on a stand-in base, an opened
# neighbour's unchanged wire read a metal spacing to a held clock wire in the
# scratch copy, 28 um from the marker that had opened it, which the router
# could not repair in 21 passes.
set patched_markers 0
set neighbours {}
if {$markers > 0} {
    foreach nets [marker_net_lists $drc_report] {
        set found {}
        set patched 0
        foreach name $nets {
            set net [find_net $final_block $name]
            if {$net eq "NULL"} {
                continue
            }
            set db_name [$net getName]
            if {[dict exists $touched $db_name]} {
                set patched 1
            } elseif {$method eq "held" && ![dict exists $to_route $db_name] && ![$net isSpecial]
                      && [$net getSigType] eq "SIGNAL"} {
                lappend found $db_name
            }
        }
        if {$patched || $method ne "held"} {
            incr patched_markers
            lappend neighbours {*}$found
        } else {
            puts $results "marker left to the router check: [join $nets {, }]"
        }
    }
    set neighbours [lsort -unique $neighbours]
    puts $results "markers on changed nets: $patched_markers; neighbours in them, to open to the router: [llength $neighbours]"
}
if {$patched_markers > 0} {
    close $results
    if {[llength $neighbours]} {
        set stream [open $reroute_out w]
        puts $stream [join $neighbours \n]
        close $stream
        error "$patched_markers router markers on changed nets after the ECO's detailed route, neighbours written to $reroute_out"
    }
    error "$patched_markers router markers on changed nets after the ECO's detailed route"
}
foreach name $routed {
    if {[[$block findNet $name] getWire] eq "NULL"} {
        close $results
        error "changed net $name has no wires after detailed route"
    }
}

# Changed nets' wires back into the patched database
# The decoder's opcodes are copied one by one with the encoder. Junctions
# refer to opcode positions, which differ between the two wires.
proc copy_wire {source target_block} {
    set tech [[$target_block getDataBase] getTech]
    set net [$target_block findNet [[$source getNet] getName]]
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set decoder [odb::dbWireDecoder]
    $decoder begin $source
    set offsets [rect_offsets $source]
    set junctions {}
    set rect_index 0
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        switch $opcode [list \
            $odb::dbWireDecoder_PATH {
                $encoder newPath [$tech findLayer [[$decoder getLayer] getName]] [$decoder getWireType]
            } \
            $odb::dbWireDecoder_JUNCTION {
                $encoder newPath [dict get $junctions [$decoder getJunctionValue]] [$decoder getWireType]
            } \
            $odb::dbWireDecoder_POINT {
                lassign [$decoder getPoint] x y
                dict set junctions [$decoder getJunctionId] [$encoder addPoint $x $y]
            } \
            $odb::dbWireDecoder_POINT_EXT {
                lassign [$decoder getPoint_ext] x y ext
                dict set junctions [$decoder getJunctionId] [$encoder addPoint $x $y $ext]
            } \
            $odb::dbWireDecoder_TECH_VIA {
                dict set junctions [$decoder getJunctionId] \
                    [$encoder addTechVia [$tech findVia [[$decoder getTechVia] getName]]]
            } \
            $odb::dbWireDecoder_VIA {
                set name [[$decoder getVia] getName]
                set via [$target_block findVia $name]
                if {$via eq "NULL"} {
                    set via [odb::dbVia_copy $target_block [$decoder getVia]]
                }
                dict set junctions [$decoder getJunctionId] [$encoder addVia $via]
            } \
            $odb::dbWireDecoder_RECT {
                $encoder addRect {*}[lindex $offsets $rect_index]
                incr rect_index
            } \
            $odb::dbWireDecoder_ITERM {
                set iterm [$decoder getITerm]
                $encoder addITerm [[$target_block findInst [[$iterm getInst] getName]] findITerm [[$iterm getMTerm] getName]]
            } \
            $odb::dbWireDecoder_BTERM {
                $encoder addBTerm [$target_block findBTerm [[$decoder getBTerm] getName]]
            } \
            default {
                error "wire copy of [$net getName]: opcode $opcode is not handled"
            } \
        ]
    }
    $encoder end
    if {[wire_shapes $wire] ne [wire_shapes $source]} {
        error "wire copy of [$net getName]: the copied shapes differ from the routed ones"
    }
}

if {$method eq "held"} {
    destroy_wires $final_block [lmap name $routed {expr {[dict exists $touched $name] ? [continue] : $name}}]
    foreach name $routed {
        copy_wire [[$block findNet $name] getWire] $final_block
    }
} else {
    set final_block $block
}

# Cells and wires against the base
# Every cell must keep its master, place, orientation and status, and a net
# counts as moved when any of its wire shapes differs from the base's.
set cells_after [block_cells $final_block]
set cell_changes 0
dict for {name cell} $cells_before {
    if {![dict exists $cells_after $name] || [dict get $cells_after $name] ne $cell} {
        puts "ECO: cell $name changed"
        incr cell_changes
    }
}
incr cell_changes [expr {[dict size $cells_after] - [dict size $cells_before]}]
if {$cell_changes} {
    close $results
    error "$cell_changes cells differ from the base"
}

set wires_after [block_wires $final_block]
set moved {}
set moved_layers {}
dict for {name shapes} $wires_before {
    if {[dict exists $touched $name]} {
        continue
    }
    if {![dict exists $wires_after $name]} {
        close $results
        error "net $name of the base is missing"
    }
    set after [dict get $wires_after $name]
    if {$after ne $shapes} {
        lappend moved $name
        foreach shape [concat $shapes $after] {
            if {$shape ni $shapes || $shape ni $after} {
                dict set moved_layers [lindex $shape 1] 1
            }
        }
    }
}

# Nothing above M7
# M8, M9 and their vias belong to the supply mesh and stay as the base has
# them.
set tech [[$final_block getDataBase] getTech]
set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
foreach name $routed {
    foreach shape [dict get $wires_after $name] {
        lassign $shape kind shape_name
        switch $kind {
            layer {
                set layer [$tech findLayer $shape_name]
            }
            tech_via {
                set layer [[$tech findVia $shape_name] getTopLayer]
            }
            via {
                set layer [[$final_block findVia $shape_name] getTopLayer]
            }
        }
        if {[$layer getRoutingLevel] > $top_level} {
            close $results
            error "changed net $name has a shape on [$layer getName]"
        }
    }
}

puts $results "cells changed: 0"
puts $results "other nets with moved wires: [llength $moved]"
puts $results "layers of the moved shapes: [lsort [dict keys $moved_layers]]"
foreach name $moved {
    puts $results "  moved $name"
}
puts $results "changed nets:"
foreach name [lsort [dict keys $touched]] {
    puts $results "  $name"
}
puts $results "neighbours opened to the router:"
foreach name [lsort [dict keys $reroutes]] {
    puts $results "  $name"
}
puts $results "wire boxes (dbu):"
foreach name [lsort $routed] {
    set shapes [dict get $wires_after $name]
    puts $results [format "  %s %d %d %d %d" $name \
        [tcl::mathfunc::min {*}[lmap shape $shapes {lindex $shape 2}]] \
        [tcl::mathfunc::min {*}[lmap shape $shapes {lindex $shape 3}]] \
        [tcl::mathfunc::max {*}[lmap shape $shapes {lindex $shape 4}]] \
        [tcl::mathfunc::max {*}[lmap shape $shapes {lindex $shape 5}]]]
}
close $results
puts "ECO route: [llength $moved] other nets moved, on [lsort [dict keys $moved_layers]]"

if {$method eq "held"} {
    odb::write_db $final_db $stem.odb
} else {
    write_db $stem.odb
}
