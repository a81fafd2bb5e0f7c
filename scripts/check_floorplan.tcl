# ------------------------------------------------------------------
# check_floorplan.tcl
# Placed design held to the floorplan and scan targets
# ------------------------------------------------------------------

source flow/config.tcl
source flow/scan.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/place.odb"}]
read_db $database

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDefUnits]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc pass {message} {
  puts "pass $message"
}

# Summary of a group of checks, marked pass only when none failed
proc summary {before message} {
  global failures
  puts "[expr {$failures == $before ? "pass" : "fail"}] $message"
}

proc um {value} {
  global dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc inside {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 >= $bx0 && $ay0 >= $by0 && $ax1 <= $bx1 && $ay1 <= $by1}]
}

proc grow {box margin} {
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc value_for {table name} {
  dict for {pattern value} $table {
    if {[string match $pattern $name]} {
      return $value
    }
  }
  return ""
}

# ==================================================================
# Utilization of the L
# ==================================================================

set site       [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

set cell_area  0.0
set macro_area 0.0
set macros     {}
# Fill and decap of a routed database are free space
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  set box  [$inst getBBox]
  set area [expr {double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area $core_area_um2
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set message [format "utilization %.2f%% (cells %.0f um2, macros %.0f um2, L core %.0f um2), target %.0f%% +- %.0f" \
  [expr {100 * $utilization}] $cell_area $macro_area $core_area [expr {100 * $util_target}] [expr {100 * $util_tolerance}]]
# The target holds the placed database before the clock tree
# (specification 9.1); the tree and repair raise it later. A routed
# database without a placement stage of its own, such as the ECO's, has
# its utilization reported only (CHECK_UTILIZATION=report).
set util_mode [expr {[info exists ::env(CHECK_UTILIZATION)] ? $::env(CHECK_UTILIZATION) : "judge"}]
if {$util_mode eq "report"} {
  puts "info $message, reported only: the target holds the placed database"
} elseif {$util_mode ne "judge"} {
  fail "CHECK_UTILIZATION is '$util_mode', not judge or report"
} elseif {abs($utilization - $util_target) > $util_tolerance} {
  fail $message
} else {
  pass $message
}

# ==================================================================
# Macros
# ==================================================================

set before $failures
foreach inst $macros {
  set name [$inst getName]
  set box  [box_um [$inst getBBox]]

  set region [value_for $macro_regions $name]
  if {$region eq ""} {
    fail "macro $name has no region"
  } elseif {![inside $box [grow $region $region_slack]]} {
    fail "macro $name at $box lies outside its region $region"
  }

  foreach keepout $keepouts {
    if {[overlaps $box [grow [lrange $keepout 1 4] -$region_slack]]} {
      fail "macro $name at $box overlaps keep-out [lindex $keepout 0]"
    }
  }

  foreach other $macros {
    if {$other ne $inst && [overlaps $box [box_um [$other getBBox]]]} {
      fail "macro $name overlaps [$other getName]"
    }
  }

  lassign [$inst getLocation] x y
  if {$x % $site_width != 0 || $y % $row_height != 0} {
    fail "macro $name at ([um $x], [um $y]) is off the site and row grid"
  }

  # Facing from the placed pins, flip from the orientation
  set west 0
  set east 0
  set centre [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    if {[[$iterm getBBox] xMax] < $centre} {
      incr west
    } else {
      incr east
    }
  }
  set facing  [expr {$west > $east ? "west" : "east"}]
  set flipped [expr {[$inst getOrient] in {MX R180}}]
  set want_facing  [value_for $macro_facing $name]
  set want_flipped [value_for $macro_flipped $name]
  if {$facing ne $want_facing || $flipped != $want_flipped} {
    fail "macro $name [$inst getOrient] faces $facing, flipped $flipped; intended $want_facing, flipped $want_flipped"
  }
}

# Channels between facing pin edges
foreach inst $macros {
  if {[value_for $macro_facing [$inst getName]] ne "east"} {
    continue
  }
  set box [$inst getBBox]
  set nearest ""
  foreach other $macros {
    set other_box [$other getBBox]
    if {[value_for $macro_facing [$other getName]] ne "west" || [$other_box xMin] < [$box xMax]} {
      continue
    }
    if {[$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} {
      continue
    }
    set gap [expr {[$other_box xMin] - [$box xMax]}]
    if {$nearest eq "" || $gap < $nearest} {
      set nearest $gap
    }
  }
  if {$nearest ne "" && $nearest < round($channel_min * $dbu)} {
    fail "channel east of [$inst getName] is [um $nearest] um, under $channel_min um"
  }
}
summary $before "[llength $macros] macros checked for regions, keep-outs, grid, orientation and channels"

# ==================================================================
# Pins
# ==================================================================

proc pin_edge {box} {
  global outline_width outline_height notch_x notch_y dbu
  set width  [expr {round($outline_width * $dbu)}]
  set height [expr {round($outline_height * $dbu)}]
  set nx     [expr {round($notch_x * $dbu)}]
  set ny     [expr {round($notch_y * $dbu)}]
  lassign $box x0 y0 x1 y1
  if {$x0 == 0} {
    return west
  }
  if {$y0 == 0} {
    return south
  }
  if {$x1 == $width && $y1 <= $ny} {
    return east
  }
  if {$y1 == $ny && $x0 >= $nx} {
    return notch_south
  }
  if {$x1 == $nx && $y0 >= $ny} {
    return notch_west
  }
  if {$y1 == $height && $x1 <= $nx} {
    return north
  }
  return none
}

set before $failures
set pins_checked 0
lassign $south_pin_window south_x0 south_x1
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    fail "pin $name is not placed"
    continue
  }
  set allowed [value_for $pin_edges $name]
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      set edge [pin_edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      if {$edge ni $allowed} {
        fail "pin $name on edge $edge, allowed $allowed"
      }
      if {$edge eq "south" && ([$box xMin] < round($south_x0 * $dbu) || [$box xMax] > round($south_x1 * $dbu))} {
        fail "pin $name at x [um [$box xMin]] is outside the south window $south_pin_window"
      }
      set level [[$box getTechLayer] getRoutingLevel]
      if {$level > [[$tech findLayer $top_signal_layer] getRoutingLevel]} {
        fail "pin $name on [[$box getTechLayer] getName], above $top_signal_layer"
      }
    }
  }
  incr pins_checked
}
summary $before "$pins_checked pins checked for edges and layers"

# ==================================================================
# Routing layers
# ==================================================================

set before $failures
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
foreach {kind setting} [list signal $signal_layers clock $clock_layers] {
  set highest [lindex [split $setting -] end]
  if {[[$tech findLayer $highest] getRoutingLevel] > $top_level} {
    fail "$kind routing layers $setting go above $top_signal_layer"
  }
}

set wired 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr wired
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set layer [$decoder getLayer]
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      set layer [[$decoder getTechVia] getTopLayer]
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      set layer [[$decoder getVia] getTopLayer]
    } else {
      continue
    }
    if {[$layer getRoutingLevel] > $top_level} {
      fail "net [$net getName] has a wire on [$layer getName]"
      break
    }
  }
}
summary $before "routing layers $signal_layers (clock $clock_layers), $wired routed nets checked"

# ==================================================================
# Scan chains
# ==================================================================

# Follows each chain from its scan input through scan pins, lockup
# latches, repair buffers and the output buffer to its scan output
proc scan_load {net depth} {
  set buffers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin  [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {$pin eq "SI"} {
      return [list flop $inst]
    }
    if {$pin eq "A2" && [string match {*_scan_mux} [$inst getName]]} {
      return [list flop [[ord::get_db_block] findInst [string range [$inst getName] 0 end-9]]]
    }
    if {$pin eq "D" && [string match {*scan_lockup_*} [$inst getName]] && [regexp {^(DLL|DHL)} [cell_base $inst]]} {
      return [list lockup $inst]
    }
    if {[string match {scan_out_buffer_*} [$inst getName]]} {
      return [list out $inst]
    }
    if {[regexp {^(BUF|INV)} [cell_base $inst]]} {
      lappend buffers $inst
    }
  }
  if {$depth > 0} {
    foreach inst $buffers {
      set found [scan_load [[$inst findITerm Y] getNet] [expr {$depth - 1}]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return {}
}

set before $failures
set lengths {}
set chained 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [port_net "scan_in\[$chain\]"]
  set flops {}
  set lockup_pending 0
  set previous ""
  set ended 0
  for {set step 0} {$step < 100000} {incr step} {
    set load [scan_load $net 8]
    if {$load eq ""} {
      fail "chain $chain breaks after [llength $flops] flops at net [$net getName]"
      break
    }
    lassign $load kind inst
    if {$kind eq "out"} {
      set ports [lmap bterm [[[$inst findITerm Y] getNet] getBTerms] {$bterm getName}]
      if {$ports ne [list "scan_out\[$chain\]"]} {
        fail "chain $chain ends on [$inst getName], which drives [join $ports { }]"
      }
      set ended 1
      break
    }
    if {$kind eq "lockup"} {
      set lockup_pending 1
      set net [[$inst findITerm Q] getNet]
      continue
    }
    if {$previous ne "" && [clock_key $previous] ne [clock_key $inst] && !$lockup_pending} {
      fail "chain $chain passes from [clock_key $previous] to [clock_key $inst] without a lockup latch"
    }
    set lockup_pending 0
    lappend flops $inst
    set previous $inst
    set net [[$inst findITerm QN] getNet]
  }
  if {$ended && [string match $sync_first_stage [[lindex $flops end] getName]]} {
    fail "chain $chain ends on synchronizer stage [[lindex $flops end] getName]"
  }
  lappend lengths [llength $flops]
  incr chained [llength $flops]
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    incr scan_flops
  }
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
if {$longest - $shortest > 1} {
  fail "chains differ by [expr {$longest - $shortest}] flops ($shortest to $longest)"
}
if {$chained != $scan_flops} {
  fail "$chained flops in chains, $scan_flops scan flops in the design"
}
summary $before "$scan_chains chains of $shortest to $longest flops, $chained of $scan_flops scan flops"

# ==================================================================
# Supplies
# ==================================================================

# Every supply pin of every instance, macros and taps included, is on a
# net of its own kind
set before $failures
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ne "POWER" && $kind ne "GROUND"} {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
    } elseif {[$net getSigType] ne $kind} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], a [$net getSigType] net"
    }
  }
}
summary $before "$supply_pins supply pins connected to nets of their kind"

# ==================================================================
# Verdict
# ==================================================================

if {$failures > 0} {
  puts "check_floorplan: $failures failures in $database"
  exit 1
}
puts "check_floorplan: all checks pass in $database"
exit 0
