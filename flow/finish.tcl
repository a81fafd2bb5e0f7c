# ------------------------------------------------------------------
# finish.tcl
# Final database, netlist, GDS and extracted timing
# ------------------------------------------------------------------

source flow/config.tcl
set_thread_count $thread_count
set start_time [clock seconds]

read_db $route_dir/eco.odb

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ==================================================================
# Final database
# ==================================================================

# Cells added since placement, fill included, get their supplies
global_connect

# Every row site holds a cell or fill, as the layout check requires
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set cell_area 0
set physical_only [dict create]
set flavours [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set box [$inst getBBox]
  set cell_area [expr {$cell_area + double([$box getDX]) * [$box getDY]}]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    dict set physical_only [$master getName] 1
  }
  if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] - flavour]} {
    dict set flavours $flavour 1
  }
}
set free_area [expr {($row_area - $cell_area) / $dbu / $dbu}]
if {$free_area > 0.01} {
  error [format "finish: %.2f um2 of the rows hold no cell" $free_area]
}

write_db      $route_dir/final.odb
write_def     $route_dir/final.def
write_verilog -remove_cells [dict keys $physical_only] $route_dir/final.v

# ==================================================================
# GDS
# ==================================================================

# KLayout reads the LEF paths of the technology file relative to the
# folder of the DEF. A DEF streamed with wrong paths loses its vias with
# only a warning, so the file is written next to the DEF.
set lyt_file $route_dir/klayout.lyt
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform_dir/KLayout/asap7.lyt \
  --output $lyt_file \
  --lef-files $tech_lef {*}$cell_lefs {*}$macro_lefs \
  --reference-dir $route_dir

set gds_files {}
foreach flavour [dict keys $flavours] {
  lappend gds_files $platform_dir/gds/asap7sc7p5t_28_${flavour}_220121a.gds
}

# The fakeram macros have no layout and stay empty cells. A cell without
# layout stops the merge, but KLayout only warns of a LEF or via that it
# cannot find, so every warning stops it here. The DEF's 1000 units per
# um against the technology's 4000 are scaled exactly.
set ::env(GDS_ALLOW_EMPTY) $gds_allow_empty
set output [exec klayout -zz \
  -rd design_name=$design_name \
  -rd in_def=$route_dir/final.def \
  -rd in_files=[join $gds_files] \
  -rd seal_file= \
  -rd layer_map= \
  -rd out_file=$route_dir/final.gds \
  -rd tech_file=$lyt_file \
  -r $::env(FLOW_HOME)/util/def2stream.py 2>@1]
puts $output

set warnings {}
foreach line [split $output "\n"] {
  if {[string match Warning:* $line] && ![string match "*DEF UNITS*" $line]} {
    lappend warnings $line
  }
}
if {[llength $warnings]} {
  error "finish: [llength $warnings] warnings from KLayout, the first: [lindex $warnings 0]"
}
puts "finish: $route_dir/final.gds streamed without warnings"

# ==================================================================
# Libraries
# ==================================================================

source $platform_dir/liberty_suppressions.tcl

define_corners {*}[dict keys $corners]
dict for {corner process} $corners {
  foreach flavour [dict keys $flavours] {
    foreach pattern $lib_patterns {
      set name [string map [list % [dict get $flavour_names $flavour] _SS_ _${process}_] $pattern]
      read_liberty -corner $corner $lib_dir/$name
    }
  }
  foreach lib $macro_libs {
    read_liberty -corner $corner $lib
  }
}

# ==================================================================
# Extracted timing
# ==================================================================

# The platform gives M8 and M9 no resistance, which stops extraction
# and drop analysis (PSM-0021)
source $platform_dir/setRC.tcl
dict for {layer resistance} $pdn_layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}

# The kit has one set of extraction rules. Each corner reads the SPEF
# itself, because a single read leaves the fast corner's hold a few ps
# off from sign-off.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $route_dir/final.spef
foreach corner [dict keys $corners] {
  read_spef -corner $corner $route_dir/final.spef
}

# The constraints pick the register for the port budgets on the
# extracted wires. Port loads that they set after the SPEF are timed
# wrongly until it is read again.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
foreach corner [dict keys $corners] {
  read_spef -corner $corner $route_dir/final.spef
}

report_clock_skew
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout}
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators
check_power_grid -net $power_net
check_power_grid -net $ground_net

set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
set setup_wns [expr {1e12 * [sta::worst_slack_scene $slow max]}]
set setup_tns [expr {1e12 * [sta::total_negative_slack_scene_cmd $slow max]}]
set hold_wns  [expr {1e12 * [sta::worst_slack_scene $fast min]}]

puts [format "finish: setup wns %.1f ps tns %.0f ps at SS, hold wns %.1f ps at FF, extracted" \
  $setup_wns $setup_tns $hold_wns]

# ==================================================================
# Slew record
# ==================================================================

# Load pins within 10% of the 320 ps Liberty limit at SS, with their
# nets, and every wire between a port and its port buffer or beyond it
# that is longer than 100 um. The record shows whether long port wires
# still come near the limit.
set near_limit [expr {0.9 * 320.0}]
set_max_transition $near_limit [current_design]
sta::with_output_to_variable slew_text {
  report_check_types -max_slew -violators
}

set stream [open $route_dir/slew_nets.rpt w]
puts $stream "# Load pins over [format %.0f $near_limit] ps of slew at SS"
puts $stream [format "%-40s %-30s %8s" pin net slew_ps]
set near_count 0
foreach line [split $slew_text "\n"] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-?[0-9.]+\s+\(VIOLATED\)} $line - pin_name slew]} continue
  set net [get_nets -of_objects [get_pins $pin_name]]
  puts $stream [format "%-40s %-30s %8.1f" $pin_name [get_full_name $net] $slew]
  incr near_count
}
if {$near_count != [regexp -all {\(VIOLATED\)} $slew_text]} {
  error "finish: the slew report has lines that could not be read"
}

set port_nets {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  lappend port_nets [$net getName]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    foreach other [$inst getITerms] {
      set other_net [$other getNet]
      if {$other_net ne "NULL" && [$other_net getSigType] ni {POWER GROUND}} {
        lappend port_nets [$other_net getName]
      }
    }
  }
}
set port_nets [lsort -unique $port_nets]
suppress_message GRT 240
report_wire_length -net $port_nets -detailed_route -file $route_dir/port_wires.csv

puts $stream ""
puts $stream "# Port nets over 100 um of routed wire"
puts $stream [format "%-40s %10s" net length_um]
set long_count 0
set wire_count 0
set wire_stream [open $route_dir/port_wires.csv]
foreach line [split [read $wire_stream] "\n"] {
  if {![regexp {^drt: (\S+) ([0-9.]+)} $line - net_name length]} continue
  incr wire_count
  if {$length <= 100.0} continue
  puts $stream [format "%-40s %10.1f" $net_name $length]
  incr long_count
}
close $wire_stream
close $stream
if {$wire_count == 0} {
  error "finish: no routed length read for the port nets"
}

# ==================================================================
# Macro input drivers
# ==================================================================

# Hold repair on the macro inputs works only if its buffers stand at the
# pins, so the distance from each macro input to its driver is listed
set stream [open $route_dir/macro_inputs.rpt w]
puts $stream [format "%-16s %-12s %-24s %-28s %8s" macro pin driver cell distance_um]
set macro_pins 0
set far_pins 0
set total_distance 0.0
set max_distance 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} continue
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {!$found} {
      error "finish: no shape for pin [$inst getName]/[[$iterm getMTerm] getName]"
    }
    set box [$driver getBBox]
    set distance [expr {(abs($pin_x - ([$box xMin] + [$box xMax]) / 2.0)
      + abs($pin_y - ([$box yMin] + [$box yMax]) / 2.0)) / $dbu}]
    puts $stream [format "%-16s %-12s %-24s %-28s %8.1f" [$inst getName] \
      [[$iterm getMTerm] getName] [$driver getName] [[$driver getMaster] getName] $distance]
    incr macro_pins
    set total_distance [expr {$total_distance + $distance}]
    set max_distance [expr {max($max_distance, $distance)}]
    if {$distance > 20.0} {
      incr far_pins
    }
  }
}
close $stream
if {$macro_pins == 0} {
  error "finish: no macro input pins found"
}
puts [format "finish: %d macro input pins, driver %.1f um away on average, %.1f um at most, %d over 20 um" \
  $macro_pins [expr {$total_distance / $macro_pins}] $max_distance $far_pins]

puts "finish: $near_count load pins over [format %.0f $near_limit] ps at SS,\
  $long_count of [llength $port_nets] port nets over 100 um, listed in slew_nets.rpt"
puts "finish: runtime [expr {[clock seconds] - $start_time}] s"
