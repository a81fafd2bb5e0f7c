# ------------------------------------------------------------------
# eco1_patch.tcl
# Clipped-count ECO on the frozen routed database
# ------------------------------------------------------------------

source flow/config.tcl
source flow/scan.tcl
source flow/eco1_config.tcl
set_thread_count $thread_count
set start_time [clock seconds]

read_db $eco_start_odb

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ==================================================================
# Libraries and constraints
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
dict set flavours L 1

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

source $platform_dir/setRC.tcl
dict for {layer resistance} $pdn_layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}
set_routing_layers -signal $signal_layers -clock $clock_layers

# The start nets keep the parasitics extracted by the finish stage, read
# before the constraints and again after them as finish.tcl does
foreach corner [dict keys $corners] {
  read_spef -corner $corner $route_dir/final.spef
}
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
foreach corner [dict keys $corners] {
  read_spef -corner $corner $route_dir/final.spef
}
set_dont_use $dont_use_cells
set_max_fanout $max_fanout [current_design]

# ==================================================================
# Start state
# ==================================================================

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
      [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list [$bterm getName]]
  }
  return [lsort $pins]
}

set start_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set start_nets [$net getName] [net_pins $net]
}

set start_insts [dict create]
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# A cell that is new, or a start cell with another size or place
proc changed_cell {inst} {
  global start_insts
  set name [$inst getName]
  if {![dict exists $start_insts $name]} {
    return 1
  }
  return [expr {[dict get $start_insts $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]}]
}

# Fill and decap are taken out for the new cells and put back where
# they still fit, under their own names
set fill_records {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fill_records [list [$inst getName] [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
}

dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
remove_fillers

# ==================================================================
# Patch
# ==================================================================

source $eco_patch_file

proc eco_name {text} {
  global eco_prefix
  return $eco_prefix[regsub -all {[^A-Za-z0-9_]} $text _]
}

proc eco_inst {name master_name} {
  set master [scan_master $master_name]
  if {[[ord::get_db_block] findInst $name] ne "NULL"} {
    error "eco1_patch: instance $name exists already"
  }
  return [odb::dbInst_create [ord::get_db_block] $master $name]
}

# The database keeps the brackets of bus bits escaped in instance names
proc db_name {name} {
  return [string map {[ \\[ ] \\]} [string map {\\ {}} $name]]
}

proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "eco1_patch: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no net"
  }
  return $net
}

# Net of a patch token: a net of the copied cones, an output of a start
# cell, or an input port behind its input buffer
proc token_net {token} {
  set block [ord::get_db_block]
  lassign $token kind name pin
  switch $kind {
    new {
      set net_name [eco_name $name]
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
      }
      return $net
    }
    old {
      set net [$block findNet [db_name $name]]
      if {$net eq "NULL"} {
        error "eco1_patch: no net $name in the frozen database"
      }
      set driver [net_driver $net]
      if {$driver eq "" || [[$driver getInst] getName] ne [db_name $pin]} {
        error "eco1_patch: net $name is not driven by $pin in the frozen database"
      }
      return $net
    }
    pin {
      set inst [$block findInst [db_name $name]]
      if {$inst eq "NULL"} {
        error "eco1_patch: no instance $name in the frozen database"
      }
      return [pin_net [$inst findITerm $pin] "[eco_name $name]_$pin"]
    }
    port {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        error "eco1_patch: no port $name"
      }
      set net [$bterm getNet]
      set loads [$net getITerms]
      if {[llength $loads] == 1 && [string match {BUF*} [cell_base [[lindex $loads 0] getInst]]]} {
        return [output_net [[[lindex $loads 0] getInst] findITerm Y]]
      }
      return $net
    }
  }
  error "eco1_patch: cannot read token '$token'"
}

set new_insts {}

# New flops become their scan twins, as in scan insertion
set new_flops {}
foreach entry $eco_new_flops {
  lassign $entry name cell clock
  lassign [cell_parts $cell] base flavour
  if {![dict exists $scan_flop_map $base]} {
    error "eco1_patch: new flop $name of $cell has no scan twin"
  }
  set flop [eco_inst [db_name $name] "[dict get $scan_flop_map $base]_ASAP7_75t_$flavour"]
  [$flop findITerm QN] connect [token_net [list new $name/QN]]
  lappend new_flops [list $flop $clock]
  lappend new_insts $flop
}

foreach entry $eco_gates {
  lassign $entry name cell pins
  set inst [eco_inst [eco_name $name] $cell]
  foreach pin_token $pins {
    set pin   [lindex $pin_token 0]
    set token [lrange $pin_token 1 end]
    [$inst findITerm $pin] connect [token_net $token]
  }
  lappend new_insts $inst
}

# Endpoints take the patched cones. A flop with a scan mux takes its
# data on the mux.
set orphans {}
set removed_cells {}
set changed_endpoints 0
foreach entry $eco_endpoints {
  lassign $entry kind name pin token
  set net [token_net $token]
  if {$kind eq "port"} {
    set bterm    [$block findBTerm $name]
    set port_net [$bterm getNet]
    set driver   [net_driver $port_net]
    if {$driver ne "" && ![string match {BUF*} [cell_base [$driver getInst]]]} {
      # A constant output was driven by a tie cell alone. The port gets a
      # net of its own and an output buffer like every other output, and
      # the old net, renamed, is swept if nothing else reads it.
      set port_net_name [$port_net getName]
      $port_net rename [eco_name "tie_$name"]
      $bterm disconnect
      set new_port_net [odb::dbNet_create $block $port_net_name]
      $bterm connect $new_port_net
      lappend orphans [$port_net getName]
      set buffer [eco_inst [eco_name "output_$name"] $scan_out_buffer]
      [$buffer findITerm Y] connect $new_port_net
      lappend new_insts $buffer
      set driver [$buffer findITerm Y]
    }
    if {$driver eq ""} {
      error "eco1_patch: output $name has no driver"
    }
    set iterm [[$driver getInst] findITerm A]
  } else {
    set inst [$block findInst [db_name $name]]
    if {$inst eq "NULL"} {
      error "eco1_patch: no instance $name for an endpoint"
    }
    set mux  [$block findInst "[db_name $name]_scan_mux"]
    if {$pin eq "D" && $mux ne "NULL"} {
      set iterm [$mux findITerm B2]
    } else {
      set iterm [$inst findITerm $pin]
    }
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend orphans [$old getName]
  }
  $iterm connect $net
  if {[dict exists $start_insts [[$iterm getInst] getName]]} {
    incr changed_endpoints
  }
}

# Gates of the old cones that now drive nothing go, and then their own
# inputs are looked at again
proc has_loads {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

# Nets are kept by name, since one may be destroyed while named again
while {[llength $orphans] > 0} {
  set net [$block findNet [lindex $orphans 0]]
  set orphans [lrange $orphans 1 end]
  if {$net eq "NULL" || [has_loads $net]} continue
  set driver [net_driver $net]
  if {$driver eq ""} {
    if {[llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
    continue
  }
  set inst [$driver getInst]
  set base [cell_base $inst]
  if {[[$inst getMaster] isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} $base]} continue
  set outputs_used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_loads [$iterm getNet]]} {
      set outputs_used 1
    }
  }
  if {$outputs_used} continue
  set inputs {}
  foreach iterm [$inst getITerms] {
    set other [$iterm getNet]
    if {$other ne "NULL" && [$other getSigType] ni {POWER GROUND} && $other ne $net} {
      lappend inputs [$other getName]
    }
  }
  lappend removed_cells [$inst getName]
  odb::dbInst_destroy $inst
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
  lappend orphans {*}$inputs
}

puts "eco1_patch: [llength $new_flops] flops and [expr {[llength $new_insts] - [llength $new_flops]}] gates added, $changed_endpoints start pins rewired, [llength $removed_cells] cells removed"

# ==================================================================
# Placement
# ==================================================================

# Each new cell starts at the mean place of the start cells and ports
# that it connects to, and cells that only meet other new cells move to
# the mean of their neighbours
proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A held input (set_case_analysis in the sign-off modes) reaches its
# loads over the repeater chain of flow/place.tcl, since repair leaves
# constant nets alone. A new cell on such an input is placed by its other
# neighbours and then takes the chain's nearest net (run E6 left a new
# scan_mode buffer on the pin buffer's net, 144 um from it).
proc held_chain {port_name} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $port_name] getNet]
  set pin_buffer [[lindex [$port_net getITerms] 0] getInst]
  set chain {}
  set net [[$pin_buffer findITerm Y] getNet]
  set driver $pin_buffer
  while {$net ne "NULL"} {
    lappend chain [list $net $driver]
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
      if {[string match "${port_name}_repeater*" [[$iterm getInst] getName]]} {
        set driver [$iterm getInst]
        set next [[$driver findITerm Y] getNet]
      }
    }
    set net $next
  }
  return $chain
}

set held_chains [dict create]
set held_nets   [dict create]
foreach port_name $held_inputs {
  set chain [held_chain $port_name]
  dict set held_chains $port_name $chain
  foreach link $chain {
    dict set held_nets [[lindex $link 0] getName] $port_name
  }
}
set held_iterms {}
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $held_nets [$net getName]]} {
      lappend held_iterms [list $iterm [dict get $held_nets [$net getName]]]
    }
  }
}

set fixed_points [dict create]
set neighbours   [dict create]
foreach inst $new_insts {
  set name [$inst getName]
  set points {}
  set others {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[dict exists $held_nets [$net getName]]} continue
    if {[llength [$net getITerms]] > 50} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} continue
      if {[dict exists $start_insts [$other_inst getName]]} {
        lappend points [inst_center $other_inst]
      } else {
        lappend others [$other_inst getName]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend points [list [$box xMin] [$box yMin]]
    }
  }
  dict set fixed_points $name $points
  dict set neighbours $name [lsort -unique $others]
}

set all_x 0
set all_y 0
set all_n 0
dict for {name points} $fixed_points {
  foreach point $points {
    incr all_x [lindex $point 0]
    incr all_y [lindex $point 1]
    incr all_n
  }
}
if {$all_n == 0} {
  error "eco1_patch: the patch touches no start cell"
}
set centre [list [expr {$all_x / $all_n}] [expr {$all_y / $all_n}]]

set place [dict create]
foreach inst $new_insts {
  dict set place [$inst getName] $centre
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $new_insts {
    set name [$inst getName]
    set points [dict get $fixed_points $name]
    foreach other [dict get $neighbours $name] {
      lappend points [dict get $place $other]
    }
    if {[llength $points] == 0} continue
    set sum_x 0
    set sum_y 0
    foreach point $points {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    dict set place $name [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
  }
}
foreach inst $new_insts {
  lassign [dict get $place [$inst getName]] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# Start cells are locked, so only new cells move
proc lock_start_cells {} {
  global start_insts
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $start_insts [$inst getName]]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  return $locked
}

proc unlock_cells {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

set locked [lock_start_cells]
detailed_placement
unlock_cells $locked

foreach entry $held_iterms {
  lassign $entry iterm port_name
  lassign [inst_center [$iterm getInst]] x y
  set best ""
  set best_distance 0
  foreach link [dict get $held_chains $port_name] {
    lassign $link net driver
    lassign [inst_center $driver] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best ne [$iterm getNet]} {
    $iterm disconnect
    $iterm connect $best
  }
  puts [format "eco1_patch: %s/%s takes %s of the %s chain, %.1f um from its driver" \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$best getName] $port_name \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# ==================================================================
# Clock
# ==================================================================

# A new flop is clocked from the nearest leaf of its clock's tree: the
# nets below the root through buffers, with no inversion, that reach
# flops
proc tree_leaves {root_net} {
  set leaves {}
  set queue  [list $root_net]
  set seen   [dict create]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set base [cell_base $inst]
      if {[string match {BUF*} $base]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      } elseif {[regexp {^(DFF|SDF)} $base] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr sinks
      }
    }
    if {$sinks > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

set leaf_cache [dict create]
set clock_nets {}
foreach entry $new_flops {
  lassign $entry flop clock
  lassign $clock kind name pin
  if {$kind eq "port"} {
    set root [[$block findBTerm $name] getNet]
  } elseif {$kind eq "pin"} {
    set root [[[$block findInst [db_name $name]] findITerm $pin] getNet]
  } else {
    error "eco1_patch: clock '$clock' of [$flop getName] is not a start pin or port"
  }
  set key [$root getName]
  if {![dict exists $leaf_cache $key]} {
    dict set leaf_cache $key [tree_leaves $root]
  }
  lassign [inst_center $flop] x y
  set best ""
  set best_distance 0
  foreach leaf [dict get $leaf_cache $key] {
    set driver [net_driver $leaf]
    if {$driver eq ""} continue
    lassign [inst_center [$driver getInst]] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco1_patch: no leaf of $key for [$flop getName]"
  }
  [$flop findITerm CLK] connect $best
  lappend clock_nets [$best getName]
  puts [format "eco1_patch: %s clocked from %s, %.1f um from its buffer" \
    [$flop getName] [$best getName] [expr {double($best_distance) / $dbu}]]
}

# ==================================================================
# Scan
# ==================================================================

# The frozen chains, each as its elements in scan order: flops with
# their clock keys, and the lockup latches that the chain file lists at
# each change of key
proc read_chains {file_name} {
  set chains  [dict create]
  set lockups [dict create]
  set stream [open $file_name]
  set chain -1
  while {[gets $stream line] >= 0} {
    if {[regexp {^chain (\d+) length (\d+) lockups (\d+)$} $line - chain length count]} {
      dict set chains $chain {}
    } elseif {[regexp {^chain (\d+) lockup (\S+) (\S+) -> (\S+)$} $line - number latch from to]} {
      dict lappend lockups $number [list lockup $latch $from $to]
    } elseif {$chain >= 0 && [regexp {^  (\S+) (\S+)$} $line - name key]} {
      dict lappend chains $chain [list flop $name $key]
    } else {
      close $stream
      error "eco1_patch: cannot read '$line' in $file_name"
    }
  }
  close $stream

  set result [dict create]
  dict for {chain flops} $chains {
    set queue [expr {[dict exists $lockups $chain] ? [dict get $lockups $chain] : {}}]
    set elements {}
    set previous ""
    foreach flop $flops {
      set key [lindex $flop 2]
      if {$previous ne "" && $previous ne $key} {
        if {[llength $queue] == 0} {
          error "eco1_patch: chain $chain changes key from $previous to $key without a lockup"
        }
        lappend elements [lindex $queue 0]
        set queue [lrange $queue 1 end]
      }
      lappend elements $flop
      set previous $key
    }
    dict set result $chain $elements
  }
  return $result
}

proc chain_length {elements} {
  set length 0
  foreach element $elements {
    if {[lindex $element 0] eq "flop"} {
      incr length
    }
  }
  return $length
}

set chains [read_chains $eco_chains_in]

# Flops to add to each chain: one at a time to the shortest, so that the
# lengths still differ by one flop at most
set quota [dict create]
set lengths [dict create]
dict for {chain elements} $chains {
  dict set quota $chain 0
  dict set lengths $chain [chain_length $elements]
}
for {set count 0} {$count < [llength $new_flops]} {incr count} {
  set shortest ""
  dict for {chain length} $lengths {
    if {$shortest eq "" || $length < [dict get $lengths $shortest]} {
      set shortest $chain
    }
  }
  dict incr quota $shortest
  dict incr lengths $shortest
}

# Links between two neighbours that the chain joins directly, without a
# lockup, with their place and clock keys
proc chain_links {elements} {
  set block [ord::get_db_block]
  set links {}
  for {set index 0} {$index < [llength $elements] - 1} {incr index} {
    lassign [lindex $elements $index] kind_a name_a key_a
    lassign [lindex $elements [expr {$index + 1}]] kind_b name_b key_b
    if {$kind_a ne "flop" || $kind_b ne "flop"} continue
    set flop_b [$block findInst $name_b]
    set driver [net_driver [[scan_input $flop_b] getNet]]
    if {$driver eq "" || [[$driver getInst] getName] ne $name_a} continue
    lappend links [list $index $key_a $key_b [inst_center $flop_b]]
  }
  return $links
}

# Flops grouped by clock key, each chain taking first the flops of keys
# that it already holds, so that most need no lockup
set by_key [dict create]
foreach entry $new_flops {
  set flop [lindex $entry 0]
  dict lappend by_key [clock_key $flop] $flop
}
set links_of [dict create]
dict for {chain elements} $chains {
  dict set links_of $chain [chain_links $elements]
}
set groups {}
foreach pass {same other} {
  dict for {key flops} $by_key {
    dict for {chain links} $links_of {
      if {[llength $flops] == 0} break
      set room [dict get $quota $chain]
      if {$room == 0} continue
      set has_key 0
      foreach link $links {
        if {[lindex $link 1] eq $key && [lindex $link 2] eq $key} {
          set has_key 1
          break
        }
      }
      if {$pass eq "same" && !$has_key} continue
      set taken [lrange $flops 0 [expr {$room - 1}]]
      set flops [lrange $flops $room end]
      dict incr quota $chain [expr {-[llength $taken]}]
      lappend groups [list $chain $key $taken]
    }
    dict set by_key $key $flops
  }
}
dict for {key flops} $by_key {
  if {[llength $flops] > 0} {
    error "eco1_patch: [llength $flops] flops of $key found no chain"
  }
}

# Each group goes in at the link nearest to its flops: between two
# flops of its own key where the chain has such a link, else with a
# lockup latch on the source's clock at each change of key, as scan
# insertion does
proc new_lockup {name source} {
  global lockup_master lockup_master_fall new_insts
  set falling [regexp {^(DFFL|SDFL)} [cell_base $source]]
  set latch [eco_inst $name [expr {$falling ? $lockup_master_fall : $lockup_master}]]
  [$latch findITerm CLK] connect [[$source findITerm CLK] getNet]
  $latch setLocation {*}[$source getLocation]
  $latch setPlacementStatus PLACED
  lappend new_insts $latch
  return $latch
}

# The scan enable of a new flop is that of the nearest start scan flop,
# since a chain neighbour can lie 150 um away
set scan_flops {}
foreach inst [$block getInsts] {
  if {[dict exists $start_insts [$inst getName]] && [string match {SDF*} [cell_base $inst]]} {
    lappend scan_flops [list {*}[inst_center $inst] [[$inst findITerm SE] getNet]]
  }
}

proc nearest_scan_enable {flop} {
  global scan_flops
  lassign [inst_center $flop] x y
  set best ""
  set best_distance 0
  foreach entry $scan_flops {
    lassign $entry flop_x flop_y net
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

set lockup_count 0
set scan_nets {}
foreach group $groups {
  lassign $group chain key flops
  set elements [dict get $chains $chain]
  set sum_x 0
  set sum_y 0
  foreach flop $flops {
    lassign [inst_center $flop] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $flops]}]
  set y [expr {$sum_y / [llength $flops]}]

  set best ""
  foreach same {1 0} {
    foreach link [chain_links $elements] {
      lassign $link index key_a key_b place
      if {$same && ($key_a ne $key || $key_b ne $key)} continue
      set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
      if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list $index $distance $key_a $key_b]
      }
    }
    if {$best ne ""} break
  }
  if {$best eq ""} {
    error "eco1_patch: chain $chain has no link for the flops of $key"
  }
  lassign $best index distance key_a key_b
  set flop_a [$block findInst [lindex [lindex $elements $index] 1]]
  set flop_b [$block findInst [lindex [lindex $elements [expr {$index + 1}]] 1]]
  set input_b [scan_input $flop_b]
  set net [$input_b getNet]
  lappend scan_nets [$net getName]

  set inserted {}
  set previous $flop_a
  set previous_key $key_a
  foreach flop [concat $flops [list $flop_b]] {
    set flop_key [expr {$flop eq $flop_b ? $key_b : $key}]
    if {$previous_key ne $flop_key} {
      set latch [new_lockup [eco_name "scan_lockup_${chain}_$lockup_count"] $previous]
      set latched [odb::dbNet_create $block "[$latch getName]_q"]
      [$latch findITerm D] connect $net
      [$latch findITerm Q] connect $latched
      lappend inserted [list lockup [$latch getName] $previous_key $flop_key]
      set net $latched
      incr lockup_count
    }
    if {$flop eq $flop_b} {
      reconnect $input_b $net
    } else {
      [$flop findITerm SI] connect $net
      [$flop findITerm SE] connect [nearest_scan_enable $flop]
      set net [scan_output $flop]
      lappend inserted [list flop [$flop getName] $key]
    }
    lappend scan_nets [$net getName]
    set previous $flop
    set previous_key $flop_key
  }
  dict set chains $chain [linsert $elements [expr {$index + 1}] {*}$inserted]
  puts [format "eco1_patch: %d flops of %s into chain %d after %s, %.1f um from them" \
    [llength $flops] $key $chain [$flop_a getName] [expr {double($distance) / $dbu}]]
}
puts "eco1_patch: $lockup_count lockup latches added"

# The renewed chain file, in the frozen file's form
set stream [open $eco_dir/scan_chains.txt w]
dict for {chain elements} $chains {
  set count 0
  foreach element $elements {
    if {[lindex $element 0] eq "lockup"} {
      lassign $element kind latch from to
      puts $stream "chain $chain lockup $latch $from -> $to"
      incr count
    }
  }
  puts $stream "chain $chain length [chain_length $elements] lockups $count"
  foreach element $elements {
    if {[lindex $element 0] eq "flop"} {
      puts $stream "  [lindex $element 1] [lindex $element 2]"
    }
  }
}
close $stream

# ==================================================================
# Global route and repair
# ==================================================================

proc report_eco_timing {label} {
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  set setup [expr {1e12 * [sta::worst_slack_scene $slow max]}]
  set hold  [expr {1e12 * [sta::worst_slack_scene $fast min]}]
  puts [format "eco1_patch: %s setup %.1f ps at SS, hold %.1f ps at FF, %d slew and %d capacitance misses" \
    $label $setup $hold [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# New nets, and start nets whose pins changed, take placement estimates,
# and the other start nets their extracted parasitics again. Without the
# estimates the new nets carried no wire at all, and run E2 read 19 ps of
# setup here that routing turned into -22. In run E3 the start net
# scan_mode_buffered461 kept its old parasitics after it took new loads,
# and was routed to 144 um unbuffered.
set stale {}
dict for {name pins} $start_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL" && [net_pins $net] ne $pins} {
    lappend stale $name
  }
}
set stream [open $eco_route_dir/eco1_stale_nets.txt w]
puts $stream [join $stale "\n"]
close $stream
puts [exec python3 scripts/spef_drop.py --spef $route_dir/final.spef \
  --nets $eco_route_dir/eco1_stale_nets.txt --output $eco_route_dir/eco1_start.spef]

estimate_parasitics -placement
foreach corner [dict keys $corners] {
  read_spef -corner $corner $eco_route_dir/eco1_start.spef
}

report_eco_timing "after the patch"
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded

# Repair may work on the new cells and on the nets that reach them, so
# that a start cell whose net took new loads can be resized or have them
# buffered. The nets between start cells stay as they are.
set new_names [dict create]
foreach inst $new_insts {
  dict set new_names [$inst getName] 1
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set reaches_new 0
  foreach iterm [$net getITerms] {
    if {[dict exists $new_names [[$iterm getInst] getName]]} {
      set reaches_new 1
      break
    }
  }
  if {!$reaches_new} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}

repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin \
  -max_wire_length $eco_wire_length
repair_timing -setup -setup_margin $eco1_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin

# A resized start cell keeps its place, so a resize to another width is
# undone. In run E6 repair resized 31 start cells, and legalization moved
# one of them.
set undone 0
dict for {name record} $start_insts {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  set start_master [[ord::get_db] findMaster [lindex $record 0]]
  if {[$inst getMaster] ne $start_master && [[$inst getMaster] getWidth] != [$start_master getWidth]} {
    $inst swapMaster $start_master
    incr undone
  }
}
puts "eco1_patch: $undone resized start cells of another width set back"

set locked [lock_start_cells]
detailed_placement
unlock_cells $locked
check_placement -verbose
report_eco_timing "after repair"

foreach net $held_nets {
  $net setDoNotTouch 0
}

global_route -end_incremental -congestion_report_file $eco_route_dir/eco1_congestion.rpt

# ==================================================================
# Fill
# ==================================================================

# Fill goes in as in the frozen flow, and every fill cell that stands
# where a start fill cell of the same master stood takes back its name,
# so that only the fill around new and changed cells is new
set fill_masters {}
foreach flavour [dict keys $flavours] {
  foreach base $fill_cells {
    lappend fill_masters ${base}_ASAP7_75t_$flavour
  }
}
filler_placement -prefix $eco_fill_prefix $fill_masters
check_placement -verbose
global_connect

set old_fill [dict create]
foreach record $fill_records {
  lassign $record name master_name location orient
  dict set old_fill "$location $master_name" $name
}
set restored 0
foreach inst [$block getInsts] {
  if {![string match "${eco_fill_prefix}*" [$inst getName]]} continue
  set key "[$inst getLocation] [[$inst getMaster] getName]"
  if {[dict exists $old_fill $key]} {
    $inst rename [dict get $old_fill $key]
    dict unset old_fill $key
    incr restored
  }
}
set dropped [dict values $old_fill]
puts "eco1_patch: $restored fill cells as before, [llength $dropped] start fill cells gone"

# ==================================================================
# Touched nets
# ==================================================================

# Every net whose pins changed or moved loses its wires and is routed
# again
set touched {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {[dict exists $start_nets $name] && [dict get $start_nets $name] eq [net_pins $net]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend touched $name
}

set added_cells {}
set removed 0
foreach inst [$block getInsts] {
  if {![dict exists $start_insts [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
    lappend added_cells [$inst getName]
  }
}
set added [llength $added_cells]
set resized {}
dict for {name record} $start_insts {
  set master [lindex $record 0]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    if {![string match *FILL* $master] && ![string match DECAP* $master]} {
      incr removed
    }
  } elseif {[changed_cell $inst]} {
    lappend resized "$name [lindex $record 0] -> [[$inst getMaster] getName]"
  }
}
set stream [open $eco_dir/changed_cells.txt w]
puts $stream [join $resized "\n"]
close $stream

set stream [open $eco_dir/removed_cells.txt w]
puts $stream [join $removed_cells "\n"]
close $stream
set stream [open $eco_dir/dropped_fill.txt w]
puts $stream [join $dropped "\n"]
close $stream
set stream [open $eco_route_dir/eco1_nets.txt w]
puts $stream [join $touched "\n"]
close $stream

set stream [open $eco_dir/added_cells.txt w]
puts $stream [join $added_cells "\n"]
close $stream

# The held-net route reads the patched layout as DEF, with the guides of
# every net
write_db $eco_route_dir/eco1_patched.odb
write_def $eco_route_dir/eco1_patched.def
set stream [open $eco_route_dir/eco1_guides.txt w]
foreach net [$block getNets] {
  set guides [$net getGuides]
  if {[llength $guides] == 0} continue
  puts $stream "[$net getName]\n("
  foreach guide $guides {
    set box [$guide getBox]
    puts $stream "[$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$guide getLayer] getName]"
  }
  puts $stream ")"
}
close $stream
puts "eco1_patch: $added cells added, $removed removed, [llength $touched] nets to route"
puts "eco1_patch: runtime [expr {[clock seconds] - $start_time}] s"
