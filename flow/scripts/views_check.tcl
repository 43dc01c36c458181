# Read-back of the abstract and one timing model beside a small wrapper
set design $::env(DESIGN_NAME)
set lef $::env(VIEW_CHECK_LEF)
set model $::env(VIEW_CHECK_LIB)
set work $::env(VIEW_CHECK_DIR)
file mkdir $work

foreach file [list $lef $model] {
    if {![file isfile $file] || [file size $file] == 0} {
        error "views-check: FAIL, $file is missing or empty"
    }
}
if {![regexp {_(func|shift)_(SS|TT|FF)$} [file rootname $model] -> mode corner]} {
    error "views-check: FAIL, $model names no mode and corner"
}
puts "views-check: $lef and $model"

# Abstract
read_lef $::env(TECH_LEF)
foreach cell_lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $cell_lef
}
if {[catch {read_lef $lef} message]} {
    error "views-check: FAIL, $lef does not read: $message"
}
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    error "views-check: FAIL, $lef holds no macro $design"
}
if {[$master getType] ne "BLOCK"} {
    error "views-check: FAIL, $design is a [$master getType], not a BLOCK"
}
set width [$master getWidth]
set height [$master getHeight]

set problems {}
set signal_pins {}
set pin_layers {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set layers {}
    set on_edge 0
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            lappend layers [$layer getName]
            if {[$layer getType] eq "ROUTING" && ([$box xMin] == 0 || [$box yMin] == 0 ||
                    [$box xMax] == $width || [$box yMax] == $height)} {
                set on_edge 1
            }
        }
    }
    set layers [lsort -unique $layers]
    if {[$mterm getSigType] in {POWER GROUND}} {
        if {$layers ne {M8 M9}} {
            lappend problems "supply pin $name is on {$layers}, not on M8 and M9"
        }
        continue
    }
    dict set signal_pins $name [$mterm getIoType]
    dict incr pin_layers $layers
    if {[llength $layers] != 1 || [[[ord::get_db_tech] findLayer $layers] getRoutingLevel] > 7} {
        lappend problems "pin $name is on {$layers}"
    }
    if {!$on_edge} {
        lappend problems "pin $name does not reach the edge"
    }
}
set obstruction_layers {}
foreach box [$master getObstructions] {
    lappend obstruction_layers [[$box getTechLayer] getName]
}
set obstruction_layers [lsort -unique $obstruction_layers]
foreach layer $obstruction_layers {
    if {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] > 7} {
        lappend problems "obstruction on $layer"
    }
}
puts [format "views-check: abstract %.3f x %.3f um, %d signal pins (%s), obstructions on %s" \
    [ord::dbu_to_microns $width] [ord::dbu_to_microns $height] [dict size $signal_pins] \
    [join [lmap {layer count} $pin_layers {format "%d on %s" $count $layer}] ", "] [join $obstruction_layers ", "]]

# Timing model
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set libraries [dict get {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]
foreach lib $::env($libraries) {
    read_liberty $lib
}
if {[catch {read_liberty $model} message]} {
    error "views-check: FAIL, $model does not read: $message"
}
set cell [get_lib_cells -quiet */$design]
if {[llength $cell] != 1} {
    error "views-check: FAIL, $model holds no cell $design"
}
set model_pins {}
foreach port [get_lib_pins -of_objects $cell] {
    if {![$port is_bus]} {
        dict set model_pins [get_name $port] [get_property $port direction]
    }
}
dict for {name direction} $signal_pins {
    if {![dict exists $model_pins $name]} {
        lappend problems "pin $name of the abstract is not in the model"
    } elseif {[string toupper [dict get $model_pins $name]] ne $direction} {
        lappend problems "pin $name is [dict get $model_pins $name] in the model and $direction in the abstract"
    }
}
dict for {name direction} $model_pins {
    if {![dict exists $signal_pins $name]} {
        lappend problems "pin $name of the model is not in the abstract"
    }
}
if {[llength $problems]} {
    foreach problem [lrange $problems 0 19] {
        puts "views-check: $problem"
    }
    error "views-check: FAIL, [llength $problems] problems in the views"
}
puts "views-check: the model has the abstract's [dict size $model_pins] signal pins"

# Wrapper
# Two flops outside the block, one into its first register stage and one
# after its last. The clock is ideal, so the timer takes the tree inside the
# block from the model's clock tree path arcs.
set ports [dict get {func {pass_in pass_out 576} shift {scan_in scan_out 16}} $mode]
lassign $ports input_bus output_bus bus_width
set flop DFFHQNx1_ASAP7_75t_L
set netlist [open $work/wrapper.v w]
puts $netlist "module views_check_top (clk, hclk, data_in, data_out);
  input clk;
  input hclk;
  input data_in;
  output data_out;
  wire \[[expr {$bus_width - 1}]:0\] bus_in;
  wire \[[expr {$bus_width - 1}]:0\] bus_out;
  $flop launch (.CLK(clk), .D(data_in), .QN(bus_in\[0\]));
  $design block (.clk(clk), .hclk(hclk), .$input_bus\(bus_in), .$output_bus\(bus_out));
  $flop capture (.CLK(clk), .D(bus_out\[0\]), .QN(data_out));
endmodule"
close $netlist
read_verilog $work/wrapper.v
link_design views_check_top

set core_period 1000
if {[info exists ::env(CORE_PERIOD)]} {
    set core_period $::env(CORE_PERIOD)
}
create_clock -name clk -period [dict get [list func $core_period shift 10000] $mode] [get_ports clk]
create_clock -name hclk -period [dict get {func 4000 shift 10000} $mode] [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
set_input_delay 0 -clock clk [get_ports data_in]
set_output_delay 0 -clock clk [get_ports data_out]

# One path into the model and one out of it
foreach {through kind} [list block/$input_bus\[0\] max block/$input_bus\[0\] min \
                            block/$output_bus\[0\] max block/$output_bus\[0\] min] {
    set paths [find_timing_paths -through [get_pins $through] -path_delay $kind]
    if {![llength $paths]} {
        error "views-check: FAIL, no [dict get {max setup min hold} $kind] path through $through"
    }
    set slack [sta::time_sta_ui [[lindex $paths 0] slack]]
    report_checks -through [get_pins $through] -path_delay $kind -format full_clock -digits 1
    puts [format "views-check: %s through %s, slack %.1f ps" [dict get {max setup min hold} $kind] $through $slack]
}
puts "views-check: pass"
