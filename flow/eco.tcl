# ------------------------------------------------------------------
# eco.tcl
# Repair of the routed database on extracted wires
# ------------------------------------------------------------------

source flow/config.tcl
set_thread_count $thread_count
set start_time [clock seconds]

file delete $route_dir/eco_swaps.txt
read_db $route_dir/route.odb

set block [ord::get_db_block]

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
# Extracted timing
# ==================================================================

source $platform_dir/setRC.tcl
dict for {layer resistance} $pdn_layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}
set_routing_layers -signal $signal_layers -clock $clock_layers

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $route_dir/eco_start.spef

# As in finish.tcl, the SPEF is read before the constraints and again
# after them
foreach corner [dict keys $corners] {
  read_spef -corner $corner $route_dir/eco_start.spef
}
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
foreach corner [dict keys $corners] {
  read_spef -corner $corner $route_dir/eco_start.spef
}
set_dont_use $dont_use_cells
set_max_fanout $max_fanout [current_design]

report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
set setup_wns [expr {1e12 * [sta::worst_slack_scene $slow max]}]
set hold_wns  [expr {1e12 * [sta::worst_slack_scene $fast min]}]
set slew_count [sta::max_slew_violation_count]
set cap_count  [sta::max_capacitance_violation_count]
puts [format "eco: before repair setup %.1f ps at SS, hold %.1f ps at FF, %d slew and %d capacitance misses" \
  $setup_wns $hold_wns $slew_count $cap_count]

# ==================================================================
# Port register skew by leaf swaps
# ==================================================================

# A port register whose clock arrives too late against the mean of every
# register takes the SLVT flavour of its leaf buffer, and of the next
# buffer up in a later round. The footprint stays, so no wire changes.
proc late_clock_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    return {}
  }
  return [expr {1e12 * [$path arrival]}]
}

proc register_clock_arrivals {} {
  # The arrival query alone reads stale arrivals after replace_cell: a
  # worst slack brings every arrival up to date first.
  sta::worst_slack_scene [sta::find_scene slow] max
  set arrivals [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_property [$pin instance] ref_name]
    if {![regexp {^(DFF|SDF)} $cell]} continue
    set name [get_full_name [$pin instance]]
    if {[string match u_tap.* $name] && ![string match u_tap.u_command_clk.* $name]} continue
    set arrival [late_clock_arrival $pin]
    if {$arrival ne {}} {
      dict set arrivals $name $arrival
    }
  }
  return $arrivals
}

proc port_registers {inputs outputs} {
  set instances [dict create]
  set pins [concat \
    [get_fanout -from $inputs -endpoints_only -flat -trace_arcs enabled] \
    [get_fanin -to $outputs -startpoints_only -flat -trace_arcs enabled]]
  foreach pin $pins {
    if {![$pin is_top_level_port]} {
      dict set instances [get_full_name [$pin instance]] 1
    }
  }
  return [dict keys $instances]
}

proc port_skew {arrivals ports} {
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set late {}
  set skew 0.0
  foreach name $ports {
    if {![dict exists $arrivals $name]} continue
    set offset [expr {[dict get $arrivals $name] - $mean}]
    set skew [expr {max($skew, abs($offset))}]
    if {$offset > $::eco_port_skew_target} {
      lappend late $name
    }
  }
  return [list $skew $late]
}

set port_names [port_registers \
  [concat $::dma_inputs $::panel_inputs $::ahb_inputs [get_ports scan_in*]] \
  [concat $::dma_outputs $::panel_outputs $::ahb_outputs $::scan_outputs]]
lassign [port_skew [register_clock_arrivals] $port_names] skew late
puts [format "eco: %d port registers on clk, skew %.1f ps at SS, %d later than %.1f ps" \
  [llength $port_names] $skew [llength $late] $eco_port_skew_target]

set skew_swaps {}
for {set level 0} {$level < $eco_port_skew_levels && [llength $late]} {incr level} {
  set drivers [dict create]
  foreach name $late {
    set pin [get_pins $name/CLK]
    for {set step 0} {$step <= $level} {incr step} {
      set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
      if {$driver eq ""} break
      set pin [get_pins [get_full_name [$driver instance]]/A]
    }
    if {$driver ne ""} {
      dict set drivers [get_full_name [$driver instance]] 1
    }
  }
  foreach inst_name [dict keys $drivers] {
    set cell [get_cells $inst_name]
    set master [get_property $cell ref_name]
    if {![regexp {^(BUF.+)_ASAP7_75t_(L|R)$} $master - base flavour]} continue
    replace_cell $cell ${base}_ASAP7_75t_SL
    lappend skew_swaps "$inst_name $master -> ${base}_ASAP7_75t_SL"
  }
  lassign [port_skew [register_clock_arrivals] $port_names] skew late
  puts [format "eco: port skew swaps at level %d, %d buffers, skew %.1f ps at SS, %d later than %.1f ps" \
    [expr {$level + 1}] [dict size $drivers] $skew [llength $late] $eco_port_skew_target]
}
set setup_wns [expr {1e12 * [sta::worst_slack_scene $slow max]}]
set hold_wns  [expr {1e12 * [sta::worst_slack_scene $fast min]}]

# ==================================================================
# Hold by threshold swaps
# ==================================================================

# Hold under the margin on a path with setup to spare takes the next
# slower flavour of one cell on the path. Footprint and pins are the
# same, so no wire changes and the route stays as it is.
proc output_setup_slack {pin} {
  set paths [find_timing_paths -path_delay max -corner slow -through $pin -group_path_count 1]
  if {[llength $paths] == 0} {
    return 1e6
  }
  return [expr {1e12 * [[lindex $paths 0] slack]}]
}

set slower_flavour [dict create SL L L R]
set hold_swaps $skew_swaps
if {$setup_wns >= 0 && $slew_count == 0 && $cap_count == 0} {
  for {set round 0} {$round < $eco_hold_swap_rounds && $hold_wns < $eco_hold_margin} {incr round} {
    set swapped 0
    set paths [find_timing_paths -path_delay min -corner fast -slack_max $eco_hold_margin \
      -group_path_count 200 -endpoint_path_count 1]
    foreach path_end $paths {
      set best {}
      set best_setup $eco_hold_swap_setup
      foreach pin [[$path_end path] pins] {
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
        if {![regexp {^(.*)/[^/]+$} [get_full_name $pin] - inst_name]} continue
        if {[regexp {^clk} $inst_name]} continue
        set cell [get_cells $inst_name]
        set master [get_property $cell ref_name]
        if {![regexp {^(.+)_ASAP7_75t_(SL|L)$} $master - base flavour]} continue
        if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} $base]} continue
        set target ${base}_ASAP7_75t_[dict get $slower_flavour $flavour]
        if {[get_lib_cells -quiet */$target] eq ""} continue
        set setup [output_setup_slack $pin]
        if {$setup > $best_setup} {
          set best [list $cell $inst_name $master $target]
          set best_setup $setup
        }
      }
      if {$best eq {}} continue
      lassign $best cell inst_name master target
      replace_cell $cell $target
      lappend hold_swaps "$inst_name $master -> $target"
      incr swapped
    }
    set setup_wns [expr {1e12 * [sta::worst_slack_scene $slow max]}]
    set hold_wns  [expr {1e12 * [sta::worst_slack_scene $fast min]}]
    puts [format "eco: hold swap round %d, %d cells, setup %.1f ps at SS, hold %.1f ps at FF" \
      [expr {$round + 1}] $swapped $setup_wns $hold_wns]
    if {$swapped == 0} break
  }
}

# Nothing to route: the routed database goes on with its swaps only.
# A database written from this session, after extraction, has its wires
# encoded anew with segments of a few nm, which KLayout joins with a
# warning, so flow/eco_swap.tcl makes the swaps on route.odb as it was.
if {$setup_wns >= 0 && $hold_wns >= 0 && $slew_count == 0 && $cap_count == 0} {
  if {[llength $hold_swaps] == 0} {
    file copy -force $route_dir/route.odb $route_dir/eco.odb
    puts "eco: nothing to repair, route.odb copied unchanged"
  } else {
    set stream [open $route_dir/eco_swaps.txt w]
    puts -nonewline $stream [join [lmap swap $hold_swaps {string cat $swap "\n"}] ""]
    close $stream
    puts "eco: [llength $hold_swaps] cells to swap to another flavour for port skew and hold, no wire changes"
  }
  puts "eco: runtime [expr {[clock seconds] - $start_time}] s"
  exit
}

# ==================================================================
# Repair
# ==================================================================

# Pins, places and cells of every signal net, to find the nets whose
# wires no longer fit once the repair is done
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
      [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  return [lsort $pins]
}

set before_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set before_nets [$net getName] [net_pins $net]
}

set before_insts [dict create]
foreach inst [$block getInsts] {
  dict set before_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers

dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
repair_timing -setup -setup_margin $eco_setup_margin -verbose
repair_timing -hold -hold_margin $eco_hold_margin -verbose

# Only new and resized cells may move in legalization. The rest are
# locked, so that their pins stay under their wires.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_insts $name]} continue
  if {[lindex [dict get $before_insts $name] 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Every net whose pins changed, moved or were resized loses its wires
set touched {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {[dict exists $before_nets $name] && [dict get $before_nets $name] eq [net_pins $net]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend touched $name
}
set removed 0
dict for {name pins} $before_nets {
  if {[$block findNet $name] eq "NULL"} {
    incr removed
  }
}
puts "eco: [llength $touched] nets to route again, $removed nets removed"

global_route -end_incremental -congestion_report_file $route_dir/eco_congestion.rpt

# ==================================================================
# Fill
# ==================================================================

# Fill goes back before detailed routing, as in drt.tcl, so that the
# router sees its M1 shapes
set fill_masters {}
foreach flavour [dict keys $flavours] {
  foreach base $fill_cells {
    lappend fill_masters ${base}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_masters
check_placement -verbose
global_connect

write_db $route_dir/eco_repaired.odb

set stream [open $route_dir/eco_nets.txt w]
puts $stream [join $touched "\n"]
close $stream

puts "eco: runtime [expr {[clock seconds] - $start_time}] s"
