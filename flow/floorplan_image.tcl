# ------------------------------------------------------------------
# floorplan_image.tcl
# Shape list of the final floorplan, cells by unit
# ------------------------------------------------------------------

source flow/config.tcl

# The walk below is plain Tcl and runs on one thread
set_thread_count 1

read_db $route_dir/final.odb

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ==================================================================
# Units
# ==================================================================

# Unit of a named instance by its path, first match wins. The pass
# sequencer's modules sit inside the engine's instance, and the TAP's
# synchronizers are infrastructure like the other tdls_ modules.
set unit_paths {
  {^u_eng\.u_(config|issue|input|beat|output)\.}                       seq
  {^u_tap\..*\.u_(request_sync|reset_busy_sync|acknowledge_sync|fabric_reset)\.}  tdls
  {^u_eng\.}                                                           eng
  {^u_stat\.}                                                          stat
  {^u_fs\.}                                                            fs
  {^u_regs\.}                                                          regs
  {^u_bist\.}                                                          bist
  {^u_tap\.}                                                           tap
  {^u_(ls[0-3]|ds[0-3]|bs|ss|rst_sync|cg_[a-z]+)\.}                    tdls
}

# Legend order, also the order in which ties are broken
set units {
  eng   "Iteration engine"
  seq   "Pass sequencer"
  stat  "Statistics unit"
  fs    "Front solver"
  regs  "Register block"
  bist  "Memory BIST"
  tap   "TAP"
  tdls  "Infrastructure"
}
set rank [dict create]
foreach {unit title} $units {
  dict set rank $unit [dict size $rank]
}

# ==================================================================
# Named instances and clock tree
# ==================================================================

# Only registers, macros and a few scan muxes keep their paths in the
# flat netlist. Cells that drive a clock net form the clock tree.
set unit_of    [dict create]
set clock_tree [dict create]
set cells      [list]
set macros     [list]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }

  set id   [$inst getId]
  set name [$inst getName]
  foreach {pattern unit} $unit_paths {
    if {[regexp $pattern $name]} {
      dict set unit_of $id $unit
      break
    }
  }
  if {[dict exists $unit_of $id]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
      dict set clock_tree $id 1
      break
    }
  }
}

# ==================================================================
# Walk from the named instances
# ==================================================================

# Every other cell takes the unit of the nearest named instance,
# counted in cells across signal nets (multi-source breadth-first walk).
# Where units meet at the same distance, the one most common among the
# cell's neighbours wins, then the one earlier in the legend. The first
# walk keeps to nets of at most net_pin_limit pins, because resets and
# enables join unrelated logic, and a second walk over every signal net
# reaches the buffer trees left over. Clock nets are never walked.
set net_pin_limit 16

proc walk {pin_limit} {
  global block rank unit_of clock_tree

  set nets_of [dict create]
  set pins_of [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] < 2 || [llength $iterms] > $pin_limit} {
      continue
    }
    set net_id [$net getId]
    set members [list]
    foreach iterm $iterms {
      set id [[$iterm getInst] getId]
      lappend members $id
      dict lappend nets_of $id $net_id
    }
    dict set pins_of $net_id $members
  }

  set frontier [dict keys $unit_of]
  set steps 0
  while {[llength $frontier] > 0} {
    set votes [dict create]
    foreach id $frontier {
      if {![dict exists $nets_of $id]} {
        continue
      }
      set unit [dict get $unit_of $id]
      foreach net_id [dict get $nets_of $id] {
        foreach other [dict get $pins_of $net_id] {
          if {![dict exists $unit_of $other] && ![dict exists $clock_tree $other]} {
            dict incr votes $other,$unit
          }
        }
      }
    }

    set reached [dict create]
    dict for {key number} $votes {
      lassign [split $key ,] id unit
      if {![dict exists $reached $id]} {
        dict set reached $id [list $unit $number]
        continue
      }
      lassign [dict get $reached $id] best best_number
      if {$number > $best_number
          || ($number == $best_number && [dict get $rank $unit] < [dict get $rank $best])} {
        dict set reached $id [list $unit $number]
      }
    }
    dict for {id choice} $reached {
      dict set unit_of $id [lindex $choice 0]
    }
    set frontier [dict keys $reached]
    if {[llength $frontier] > 0} {
      incr steps
    }
  }
  return $steps
}

set steps_near [walk $net_pin_limit]
set steps_far  [walk 1000000]

# Tie cells on constant output ports are reached by neither walk. They
# belong to the top level, which counts as infrastructure.
foreach inst $cells {
  set id [$inst getId]
  if {![dict exists $unit_of $id] && ![dict exists $clock_tree $id]} {
    dict set unit_of $id tdls
  }
}

# ==================================================================
# Shares
# ==================================================================

set count [dict create]
foreach kind [concat [dict keys $rank] clock] {
  dict set count $kind 0
}
set kind_of [dict create]
foreach inst $cells {
  set id [$inst getId]
  set kind [expr {[dict exists $clock_tree $id] ? "clock" : [dict get $unit_of $id]}]
  dict set kind_of $id $kind
  dict incr count $kind
}
set total [llength $cells]
puts "floorplan_image: $total cells, walks of $steps_near steps (nets of at most $net_pin_limit pins) and $steps_far steps (all nets)"
dict for {kind number} $count {
  puts [format "floorplan_image: %-6s %6d cells %5.1f%%" $kind $number [expr {100.0 * $number / $total}]]
}

# ==================================================================
# Shape list
# ==================================================================

proc box_um {box} {
  set dbu [[ord::get_db_block] getDefUnits]
  return [format "%.3f %.3f %.3f %.3f" \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

set stream [open $route_dir/final_shapes.txt w]

# Styles in drawing order: kind, fill, frame, pattern. Fill, decap and
# taps are left out, so that the die shows through.
puts $stream "style die    #e8e8e8 #000000 solid"
puts $stream "style notch  #a0a0a0 #000000 hatch"
set colours {
  eng  #4e79a7  seq  #f28e2b  stat #e15759  fs   #59a14f
  regs #76b7b2  bist #edc948  tap  #b07aa1  tdls #9c755f
}
foreach {unit colour} $colours {
  puts $stream "style $unit   $colour $colour solid"
}
puts $stream "style clock  #303030 #303030 solid"
puts $stream "style macro  #ffffff #000000 solid"

# Outline and the notch
puts $stream "die [join $die_outline { }]"
puts $stream [format "notch %.3f %.3f %.3f %.3f" $notch_x $notch_y $outline_width $outline_height]
set x [expr {($notch_x + $outline_width) / 2.0}]
set y [expr {($notch_y + $outline_height) / 2.0}]
puts $stream [format "text 6 0 %.3f %.3f Notch, reserved for the" $x [expr {$y + 4.0}]]
puts $stream [format "text 6 0 %.3f %.3f rear timing controller" $x [expr {$y - 4.0}]]

# Cells, then the macros with their wrapper names across them
foreach inst $cells {
  puts $stream "[dict get $kind_of [$inst getId]] [box_um [$inst getBBox]]"
}
foreach inst $macros {
  set box [$inst getBBox]
  puts $stream "macro [box_um $box]"
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set wrapper [lindex [split [$inst getName] .] 0]
  puts $stream [format "text 8 90 %.3f %.3f %s" $x $y $wrapper]
}

# Legend with each unit's share of the cells
foreach {unit title} $units {
  puts $stream [format "legend %-5s %s %.0f%%" $unit $title [expr {100.0 * [dict get $count $unit] / $total}]]
}
puts $stream [format "legend clock Clock tree %.0f%%" [expr {100.0 * [dict get $count clock] / $total}]]
puts $stream "legend die   Fill, decap and taps"
set run [expr {[info exists ::env(LAYOUT_IMAGE_RUN)] ? $::env(LAYOUT_IMAGE_RUN) : "$route_dir/final.odb"}]
puts $stream "note $run, [regsub {(\d)(\d{3})$} $total {\1,\2}] cells."
puts $stream "note Each unnamed cell takes the unit"
puts $stream "note of the nearest named register"
puts $stream "note or macro across the netlist."
close $stream
