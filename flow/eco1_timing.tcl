# ------------------------------------------------------------------
# eco1_timing.tcl
# Threshold swaps for setup, found on the routed ECO
# ------------------------------------------------------------------

source flow/config.tcl
source flow/eco1_config.tcl
set_thread_count $thread_count
set start_time [clock seconds]

read_db $eco_route_dir/eco_routed.odb

set block [ord::get_db_block]

# ==================================================================
# Libraries and extracted timing
# ==================================================================

source $platform_dir/liberty_suppressions.tcl

define_corners {*}[dict keys $corners]
dict for {corner process} $corners {
  foreach flavour [dict keys $flavour_names] {
    foreach pattern $lib_patterns {
      set name [string map [list % [dict get $flavour_names $flavour] _SS_ _${process}_] $pattern]
      read_liberty -corner $corner $lib_dir/$name
    }
  }
  foreach lib $macro_libs {
    read_liberty -corner $corner $lib
  }
}

source $platform_dir/setRC.tcl
dict for {layer resistance} $pdn_layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}
set_routing_layers -signal $signal_layers -clock $clock_layers
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $eco_route_dir/eco_routed.spef

# As in finish.tcl, the SPEF is read before the constraints and again
# after them
foreach corner [dict keys $corners] {
  read_spef -corner $corner $eco_route_dir/eco_routed.spef
}
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
foreach corner [dict keys $corners] {
  read_spef -corner $corner $eco_route_dir/eco_routed.spef
}

proc report_eco_timing {label} {
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  set setup [expr {1e12 * [sta::worst_slack_scene $slow max]}]
  set hold  [expr {1e12 * [sta::worst_slack_scene $fast min]}]
  puts [format "eco1_timing: %s setup %.1f ps at SS, hold %.1f ps at FF" $label $setup $hold]
  return [list $setup $hold]
}

# ==================================================================
# Threshold swaps
# ==================================================================

# Routing every wire again moved the read data outputs' paths by tens of
# ps. A cell of the same size in the SLVT flavour has the same footprint
# and pins, so it needs no new wire. Each round swaps the LVT and RVT
# cells on the data paths that miss setup at SS by a margin.
# The clock trees stay as they are: every buffer, inverter and clock gate
# between a clock root and a clock pin is left out
proc clock_cells {} {
  set cells [dict create]
  set queue {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {CLK clk} && [$iterm getNet] ne "NULL"} {
        lappend queue [$iterm getNet]
      }
    }
  }
  set seen [dict create]
  while {[llength $queue] > 0} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV)} $master]} {
        set input [$inst findITerm A]
      } elseif {[regexp {^ICG} $master]} {
        set input [$inst findITerm CLK]
      } else {
        continue
      }
      dict set cells [$inst getName] 1
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        lappend queue [$input getNet]
      }
    }
  }
  return $cells
}
set clock_tree_cells [clock_cells]

set swaps {}
lassign [report_eco_timing "routed"] setup hold
for {set round 0} {$round < $eco_vt_rounds && $setup < $eco_vt_margin} {incr round} {
  set paths [find_timing_paths -path_delay max -corner slow -slack_max [expr {$eco_vt_margin * 1e-12}] \
    -group_path_count 200 -endpoint_path_count 1]
  set swapped 0
  foreach path_end $paths {
    foreach pin [[$path_end path] pins] {
      if {[get_property $pin is_port]} continue
      if {![regexp {^(.*)/[^/]+$} [get_full_name $pin] - inst_name]} continue
      set cell [get_cells $inst_name]
      if {[dict exists $clock_tree_cells [get_name $cell]]} continue
      set master [get_property $cell ref_name]
      if {![regexp {^(.+)_ASAP7_75t_(L|R)$} $master - base flavour]} continue
      if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} $base]} continue
      set target ${base}_ASAP7_75t_SL
      if {[get_lib_cells -quiet */$target] eq ""} continue
      replace_cell $cell $target
      lappend swaps "$inst_name $master -> $target"
      incr swapped
    }
  }
  lassign [report_eco_timing "after round [expr {$round + 1}], $swapped swaps"] setup hold
  if {$swapped == 0} break
}

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min -group_path_count 3

# The swaps go to a file, and flow/eco1_swap.tcl makes them on the routed
# database, since extract_parasitics drops the router's patches from the
# wires and a database written after it loses them
set stream [open $eco_dir/vt_swaps.txt w]
puts $stream [join $swaps "\n"]
close $stream
puts "eco1_timing: [llength $swaps] cells to swap to SLVT"
puts "eco1_timing: runtime [expr {[clock seconds] - $start_time}] s"
