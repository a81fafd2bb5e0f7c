# ------------------------------------------------------------------
# grt.tcl
# Global route and timing repair on its parasitics
# ------------------------------------------------------------------

source flow/config.tcl
set_thread_count $thread_count
set start_time [clock seconds]

read_db $route_dir/cts.odb

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ==================================================================
# Libraries
# ==================================================================

source $platform_dir/liberty_suppressions.tcl

set flavours [dict create]
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] - flavour]} {
    dict set flavours $flavour 1
  }
}
foreach flavour $repair_flavours {
  dict set flavours $flavour 1
}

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
# Global route
# ==================================================================

source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

pin_access

# Overflow stops the stage, and the routed database stays for a look
if {[catch {global_route -congestion_report_file $route_dir/grt_congestion.rpt -verbose} message]} {
  write_db $route_dir/grt_failed.odb
  error "grt: $message"
}

# ==================================================================
# Constraints
# ==================================================================

# The port budgets count from the register nearest the mean clock
# arrival, which the constraints pick on the parasitics at hand. Read
# before them, they would pick it on bare pins.
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_max_fanout $max_fanout [current_design]

# ==================================================================
# Repair on global route parasitics
# ==================================================================

estimate_parasitics -global_routing
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin \
  -max_wire_length $repair_wire_length

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $route_dir/grt_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $repair_setup_margin -verbose

repair_timing -hold -hold_margin $hold_margin -verbose

# Setup repair can take out buffers that the first pass put in for slew.
# That pass can then split a critical net with a weak fanout buffer (-58
# ps in run C3b), so setup and hold are repaired once more after it.
# This last setup pass keeps every buffer, because removing one undid the
# wire-length repeaters again (the 135 um port net of run C4).
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin \
  -max_wire_length $repair_wire_length
repair_timing -setup -setup_margin $repair_setup_margin -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $hold_margin -verbose

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $route_dir/grt_congestion_timing.rpt
check_placement -verbose

write_db $route_dir/grt.odb

# ==================================================================
# Reports
# ==================================================================

estimate_parasitics -global_routing
report_clock_skew
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout}
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators

set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
set setup_wns [expr {1e12 * [sta::worst_slack_scene $slow max]}]
set setup_tns [expr {1e12 * [sta::total_negative_slack_scene_cmd $slow max]}]
set hold_wns  [expr {1e12 * [sta::worst_slack_scene $fast min]}]

set cells 0
set taps  0
set slvt  0
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set box [$inst getBBox]
  set cell_area [expr {$cell_area + double([$box getDX]) * [$box getDY]}]
  if {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
# Global route succeeds only without overflow, so the figure is zero here
set stream [open $route_dir/grt_figures.tcl w]
puts $stream "set grt_setup_wns [format %.1f $setup_wns]"
puts $stream "set grt_overflow  0"
close $stream

puts [format "grt: setup wns %.1f ps tns %.0f ps at SS, hold wns %.1f ps at FF, overflow 0" \
  $setup_wns $setup_tns $hold_wns]
puts [format "grt: %d cells and %d taps in %.0f um2, SLVT %.1f%%" \
  $cells $taps [expr {$cell_area / $dbu / $dbu}] [expr {100.0 * $slvt / $cells}]]
if {$setup_wns < $route_setup_floor} {
  puts [format "grt: not ready for detailed routing, setup %.1f ps is below %.1f ps" \
    $setup_wns $route_setup_floor]
} else {
  puts "grt: ready for detailed routing"
}
puts "grt: runtime [expr {[clock seconds] - $start_time}] s"
