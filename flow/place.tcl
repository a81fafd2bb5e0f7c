# ------------------------------------------------------------------
# place.tcl
# Scan insertion, global and detailed placement
# ------------------------------------------------------------------

source flow/config.tcl
source flow/scan.tcl
set_thread_count $thread_count

read_db $build_dir/pdn.odb

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ==================================================================
# Libraries
# ==================================================================

source $platform_dir/liberty_suppressions.tcl

# Liberty for each threshold flavour in the netlist or in the cells that
# scan insertion adds
set flavours [dict create]
foreach inst [$block getInsts] {
  set parts [cell_parts [[$inst getMaster] getName]]
  if {$parts ne ""} {
    dict set flavours [lindex $parts 1] 1
  }
}
foreach master [list $lockup_master $lockup_master_fall $scan_mux_master $scan_inv_master $scan_out_buffer] {
  dict set flavours [lindex [cell_parts $master] 1] 1
}
foreach flavour $repair_flavours {
  dict set flavours $flavour 1
}
foreach flavour [dict keys $flavours] {
  foreach pattern $lib_patterns {
    read_liberty $lib_dir/[string map [list % [dict get $flavour_names $flavour]] $pattern]
  }
}
foreach lib $macro_libs {
  read_liberty $lib
}

# ==================================================================
# Scan flops
# ==================================================================

scan_swap_flops
global_connect

# ==================================================================
# Constraints and parasitics
# ==================================================================

read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# The platform's bars: the x1p and xp sizes, which crowd the pins, and
# the scan flops and clock gates, which only the RTL and scan insertion
# place
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

set_max_fanout $max_fanout [current_design]

# Synthesis buffers go before placement, and repair_design buffers the
# placed nets again
remove_buffers

# A buffer at every data port, so that each port sees one known load and
# drives its pin from a cell sized for the outside load
buffer_ports -inputs -outputs

# buffer_ports skips inputs under case analysis, so scan_mode gets its
# buffer here
foreach port_name $held_inputs {
  set port_net [get_nets $port_name]
  insert_buffer \
    -buffer_cell $port_buffer \
    -load_pins   [get_pins -of_objects $port_net -filter "direction == input"] \
    -buffer_name input_held \
    -net_name    ${port_name}_buffered
}

# ==================================================================
# Global placement
# ==================================================================

# Cell and macro area in um2, with taps and scan cells counted as cells
proc placed_areas {} {
  set block [ord::get_db_block]
  set scale [expr {double([$block getDefUnits]) ** 2}]
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set box  [$inst getBBox]
    set area [expr {[$box getDX] * [$box getDY] / $scale}]
    if {[[$inst getMaster] isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $macros]
}

# Target density from the cells' fill of the rows that remain
lassign [placed_areas] cell_area macro_area
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * [$box dy] / double($dbu) / $dbu}]
}
set row_fill [expr {$cell_area / $row_area}]
set density  [format %.3f [expr {min(0.95, $row_fill + $density_addon)}]]
puts "place: cells fill [format %.1f [expr {100 * $row_fill}]]% of the rows, target density $density"

global_placement \
  -timing_driven \
  -routability_driven \
  -density $density \
  -skip_io

# ==================================================================
# Scan chains
# ==================================================================

scan_stitch_chains $build_dir/scan_chains.txt
global_connect

# ==================================================================
# Tie cells and port buffers
# ==================================================================

# One tie cell per load, next to it, in place of one cell for the whole
# block
foreach tie_port $tie_ports {
  repair_tie_fanout -separation $tie_separation $tie_port
}

# Timing-driven placement pulls port buffers toward the logic, which
# leaves a long unbuffered wire between the pin and the buffer. Each
# goes back to its pin, and repair buffers the wire on the inside.
proc inward_point {x y} {
  global outline_width outline_height notch_x notch_y port_buffer_inset
  set edges [list \
    [list [expr {$x}]                       $port_buffer_inset 0] \
    [list [expr {$outline_width - $x}]      -$port_buffer_inset 0] \
    [list [expr {$y}]                       0 $port_buffer_inset] \
    [list [expr {$outline_height - $y}]     0 -$port_buffer_inset]]
  if {$y > $notch_y} {
    lappend edges [list [expr {abs($notch_x - $x)}] -$port_buffer_inset 0]
  }
  if {$x > $notch_x} {
    lappend edges [list [expr {abs($notch_y - $y)}] 0 -$port_buffer_inset]
  }
  lassign [lindex [lsort -real -index 0 $edges] 0] distance dx dy
  return [list [expr {$x + $dx}] [expr {$y + $dy}]]
}

set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} continue
  set inst [[lindex $iterms 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set pin_box [$bterm getBBox]
  lassign [inward_point \
    [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}] \
    [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]] x y
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  incr moved
}
puts "place: $moved port buffers moved to their pins"

# repair_design leaves alone the nets that case analysis holds constant,
# so each held input gets a chain of repeaters from its pin buffer to
# the centroid of its loads, one every repeater_distance um.
foreach port_name $held_inputs {
  set pin_buffer [[lindex [[$block findNet $port_name] getITerms] 0] getInst]
  set net        [[$pin_buffer findITerm Y] getNet]
  lassign [lrange [[$pin_buffer findITerm Y] getAvgXY] 1 2] start_x start_y
  set loads  {}
  set load_x 0.0
  set load_y 0.0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
    lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set load_x [expr {$load_x + [lindex [$iterm getAvgXY] 1]}]
    set load_y [expr {$load_y + [lindex [$iterm getAvgXY] 2]}]
  }
  set end_x [expr {$load_x / [llength $loads] / $dbu}]
  set end_y [expr {$load_y / [llength $loads] / $dbu}]
  set start_x [expr {double($start_x) / $dbu}]
  set start_y [expr {double($start_y) / $dbu}]

  # Repeaters along one of the two L-shaped paths, the one whose points
  # fall on fewer macros
  set run_x   [expr {$end_x - $start_x}]
  set run_y   [expr {$end_y - $start_y}]
  set length  [expr {abs($run_x) + abs($run_y)}]
  set count   [expr {max(1, int(ceil($length / $repeater_distance)))}]
  set best_points {}
  set best_blocked -1
  foreach first {y x} {
    set points {}
    set blocked 0
    for {set index 1} {$index <= $count} {incr index} {
      set along [expr {$length * $index / $count}]
      if {$first eq "x"} {
        set leg [expr {abs($run_x)}]
        set x [expr {$start_x + ($run_x < 0 ? -1 : 1) * min($along, $leg)}]
        set y [expr {$start_y + ($run_y < 0 ? -1 : 1) * max(0.0, $along - $leg)}]
      } else {
        set leg [expr {abs($run_y)}]
        set y [expr {$start_y + ($run_y < 0 ? -1 : 1) * min($along, $leg)}]
        set x [expr {$start_x + ($run_x < 0 ? -1 : 1) * max(0.0, $along - $leg)}]
      }
      lappend points [list $x $y]
      foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {$x * $dbu >= [$box xMin] && $x * $dbu <= [$box xMax] &&
            $y * $dbu >= [$box yMin] && $y * $dbu <= [$box yMax]} {
          incr blocked
        }
      }
    }
    if {$best_blocked < 0 || $blocked < $best_blocked} {
      set best_points  $points
      set best_blocked $blocked
    }
  }

  set targets $loads
  foreach point [lreverse $best_points] {
    set repeater [insert_buffer \
      -buffer_cell $port_buffer \
      -load_pins   $targets \
      -location    $point \
      -buffer_name ${port_name}_repeater \
      -net_name    ${port_name}_repeated]
    set targets [get_pins -of_objects [get_cells [get_full_name $repeater]] -filter "direction == input"]
  }
  puts [format "place: %s gets %d repeaters over %.0f um to %d loads" \
    $port_name $count $length [llength $loads]]
}

# ==================================================================
# Repair and legalization
# ==================================================================

estimate_parasitics -placement
repair_design -max_wire_length $repair_wire_length

estimate_parasitics -placement
repair_timing -setup -setup_margin $place_repair_setup_margin -skip_pin_swap

detailed_placement
check_placement -verbose

# Repair buffers come without supply connections
global_connect

write_db $build_dir/place.odb

# ==================================================================
# Reports
# ==================================================================

estimate_parasitics -placement
set stream [open $build_dir/place_timing.rpt w]
puts $stream [format "wns_ps %.1f" [expr {[sta::worst_slack_cmd max] * 1e12}]]
puts $stream [format "tns_ps %.1f" [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
close $stream
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout}

lassign [placed_areas] cell_area macro_area
puts [format "place: utilization %.2f%% of the L (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
  [expr {100 * ($cell_area + $macro_area) / $core_area_um2}] $cell_area $macro_area $core_area_um2]

# Layout picture: die, cells, macros, pins and bumps
proc box_um {box {margin 0.0}} {
  set dbu [[ord::get_db_block] getDefUnits]
  return [format "%.3f %.3f %.3f %.3f" \
    [expr {[$box xMin] / double($dbu) - $margin}] [expr {[$box yMin] / double($dbu) - $margin}] \
    [expr {[$box xMax] / double($dbu) + $margin}] [expr {[$box yMax] / double($dbu) + $margin}]]
}

source $build_dir/bumps.tcl
set stream [open $build_dir/place_shapes.txt w]
puts $stream "die [join $die_outline { }]"
foreach inst [$block getInsts] {
  set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "cell"}]
  puts $stream "$kind [box_um [$inst getBBox]]"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $stream "pin [box_um $box 0.5]"
    }
  }
}
foreach bump $bumps {
  lassign $bump net_name x y
  puts $stream "$net_name $x $y [expr {$bump_pad / 2.0}]"
}
close $stream
exec klayout -b -r flow/layout_image.py \
  -rd shapes=$build_dir/place_shapes.txt -rd image=$build_dir/place.png -rd width=600

# A short global route for the overflow figure; its result is not kept
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -congestion_iterations 5 -allow_congestion -verbose \
  -congestion_report_file $build_dir/place_congestion.rpt
