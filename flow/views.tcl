# ------------------------------------------------------------------
# views.tcl
# Abstract, timing models and copies for hand-off
# ------------------------------------------------------------------

source flow/config.tcl
set_thread_count $thread_count
set start_time [clock seconds]

set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views"}]
file mkdir $views_dir

# One session per corner. With several corners loaded, the fast model
# gets the slow corner's clock-to-output arcs.
set view_corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : ""}]
if {$view_corner ni {"" SS TT FF}} {
  error "views: VIEW_CORNER is $view_corner, not SS, TT or FF"
}

read_db $route_dir/final.odb

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]

if {$view_corner eq ""} {

  # ================================================================
  # Netlist, parasitics, layout and constraints
  # ================================================================

  # Copies under the block's name
  file copy -force $route_dir/final.v    $views_dir/$design_name.v
  file copy -force $route_dir/final.spef $views_dir/$design_name.spef
  file copy -force $route_dir/final.gds  $views_dir/$design_name.gds
  set scan_chains [expr {[info exists ::env(VIEW_SCAN_CHAINS)] ? $::env(VIEW_SCAN_CHAINS) : "$build_dir/scan_chains.txt"}]
  file copy -force $scan_chains $views_dir/${design_name}_scan_chains.txt

  # Mode constraints and the file that they share
  foreach mode {func bist shift capture} {
    file copy -force constraints/${design_name}_$mode.sdc $views_dir
  }
  file copy -force constraints/${design_name}_common.tcl $views_dir

  # ================================================================
  # Notch
  # ================================================================

  # The L die comes with reserved obstructions over the notch on every
  # layer, which keep this block's own tools out. They are released and
  # removed in this session, which writes no database, so that the
  # abstract leaves the notch to the rear timing controller.
  set notch {}
  foreach obstruction [$block getObstructions] {
    if {[$obstruction isSystemReserved]} {
      set box [$obstruction getBBox]
      set notch [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      $obstruction setIsSystemReserved 0
      odb::dbObstruction_destroy $obstruction
    }
  }
  lassign $notch notch_x0 notch_y0 notch_x1 notch_y1
  if {![llength $notch] || $notch_x1 != [$die xMax] || $notch_y1 != [$die yMax]} {
    error "views: no notch in the northeast corner of the die"
  }

  # ================================================================
  # Pin order
  # ================================================================

  # Edge of each signal pin
  set edge_order {south east notch_south notch_west north west}
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        if {[$box yMin] == [$die yMin]} {
          set edge south
        } elseif {[$box xMax] == [$die xMax]} {
          set edge east
        } elseif {[$box yMax] == $notch_y0 && [$box xMin] >= $notch_x0} {
          set edge notch_south
        } elseif {[$box xMax] == $notch_x0 && [$box yMin] >= $notch_y0} {
          set edge notch_west
        } elseif {[$box yMax] == [$die yMax]} {
          set edge north
        } elseif {[$box xMin] == [$die xMin]} {
          set edge west
        } else {
          error "views: [$bterm getName] lies on no edge"
        }
        set along [expr {$edge in {south notch_south north} ? $x : $y}]
        lappend pins [list [lsearch $edge_order $edge] $along \
          [$bterm getName] $edge [[$box getTechLayer] getName] $x $y]
      }
    }
  }

  # Edges counterclockwise from the southwest corner, pins by x or y
  set pin_file $views_dir/${design_name}_pins.txt
  set stream [open $pin_file w]
  puts $stream [format "%-24s %-12s %-6s %10s %10s" port edge layer x_um y_um]
  foreach pin [lsort -integer -index 0 [lsort -real -index 1 $pins]] {
    lassign $pin - - name edge layer x y
    puts $stream [format "%-24s %-12s %-6s %10.3f %10.3f" $name $edge $layer $x $y]
  }
  close $stream
  puts "views: $pin_file, [llength $pins] pins"

  # ================================================================
  # Abstract
  # ================================================================

  # Each layer in use becomes one cover over the L. M1 to M7 are filled
  # with signal wires and M8 with supply straps, so the parent routes
  # nothing across the block on them. The top supply layer holds only
  # the VDD and VSS straps, which are the supply pins, so it gets no
  # cover and the parent's bumps land on the pins.
  set lef_file $views_dir/$design_name.lef
  write_abstract_lef -bloat_occupied_layers $lef_file

  # Two rectangles of the L in place of the bounding box
  set cover [list \
    [list [$die xMin] [$die yMin] [$die xMax] $notch_y0] \
    [list [$die xMin] $notch_y0   $notch_x0  [$die yMax]]]

  set stream [open $lef_file]
  set lines [split [string trimright [read $stream] "\n"] "\n"]
  close $stream

  # Obstructions rewritten
  set text {}
  set in_obstructions 0
  set layer ""
  set covered {}
  foreach line $lines {
    if {$line eq "  OBS"} {
      set in_obstructions 1
    } elseif {$line eq "  END"} {
      set in_obstructions 0
    } elseif {$in_obstructions && [regexp {^\s+LAYER (\S+) ;} $line - layer]} {
      if {$layer ne $top_supply_layer} {
        lappend text $line
        lappend covered $layer
      }
      continue
    } elseif {$in_obstructions && [regexp {^\s+RECT } $line]} {
      if {$layer ne $top_supply_layer} {
        foreach rect $cover {
          lassign $rect x0 y0 x1 y1
          lappend text [format "     RECT  %.3f %.3f %.3f %.3f ;" \
            [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
            [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
        }
      }
      continue
    }
    lappend text $line
  }

  set stream [open $lef_file w]
  puts $stream [join $text "\n"]
  close $stream
  puts "views: $lef_file, covers on [join $covered { }]"

} else {

  # ================================================================
  # Libraries
  # ================================================================

  source $platform_dir/liberty_suppressions.tcl

  # Threshold flavours of the netlist
  set flavours [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] - flavour]} {
      dict set flavours $flavour 1
    }
  }
  foreach flavour [dict keys $flavours] {
    foreach pattern $lib_patterns {
      set name [string map [list % [dict get $flavour_names $flavour] _SS_ _${view_corner}_] $pattern]
      read_liberty $lib_dir/$name
    }
  }
  # The macros have a typical view only, which stands in at every corner
  foreach lib $macro_libs {
    read_liberty $lib
  }

  # ================================================================
  # Constraints and parasitics
  # ================================================================

  # The model sets the port budgets aside, so the constraints may pick
  # their reference registers before the parasitics are read.
  set ::clock_tree_built 1
  read_sdc constraints/${design_name}_func.sdc
  set_propagated_clock [all_clocks]

  # The parent's clock tree drives the clock ports, so the constraints'
  # port driver would add its delay to every clocked arc of the model.
  # OpenSTA has no unset_driving_cell, and set_drive leaves a driving
  # cell in force, so the driver is replaced by an empty one.
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      sta::set_drive_cell_cmd NULL NULL [get_ports [get_full_name $source]] \
        NULL 0 0 NULL rise_fall min_max
    }
  }

  # One set of extraction rules serves every corner
  read_spef $route_dir/final.spef

  # ================================================================
  # Timing model
  # ================================================================

  file mkdir $views_dir/models
  set lib_file $views_dir/models/${design_name}_${view_corner}_unbounded.lib
  write_timing_model -library_name ${design_name}_$view_corner -cell_name $design_name $lib_file

  # The model lists the supply ports as signal inputs, which a parent
  # would wire as signals. They become supply pins, as in the abstract.
  set stream [open $lib_file]
  set text [read $stream]
  close $stream
  if {![regexp {\n([ \t]*)nom_voltage\s*:\s*([0-9.]+);\n} $text line indent voltage]} {
    error "views: no nominal voltage in $lib_file"
  }
  set text [string map [list $line \
    "$line${indent}voltage_map ($power_net, $voltage);\n${indent}voltage_map ($ground_net, 0);\n"] $text]
  foreach {net type} [list $power_net primary_power $ground_net primary_ground] {
    set signal_pin [format "    pin(\"%s\") \{\n      direction : input;\n      capacitance : 0.0000;\n    \}\n" $net]
    set supply_pin [format "    pg_pin(\"%s\") \{\n      voltage_name : %s;\n      pg_type : %s;\n    \}\n" $net $net $type]
    if {[string first $signal_pin $text] < 0} {
      error "views: no $net pin in $lib_file"
    }
    set text [string map [list $signal_pin $supply_pin] $text]
  }
  set stream [open $lib_file w]
  puts -nonewline $stream $text
  close $stream

  puts "views: $lib_file, functional mode at $view_corner"
}

puts "views: runtime [expr {[clock seconds] - $start_time}] s"
