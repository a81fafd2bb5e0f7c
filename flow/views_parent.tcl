# ------------------------------------------------------------------
# views_parent.tcl
# Abstract and timing models read back in a parent
# ------------------------------------------------------------------

source flow/config.tcl
set_thread_count $thread_count
set start_time [clock seconds]

set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views"}]
set corner    $::env(VIEW_CORNER)
if {$corner ni {SS TT FF}} {
  error "readback: no corner $corner"
}
set readback_dir $views_dir/readback

# The bounded models are judged here against flat timing. Read with
# VIEW_MODELS=unbounded, the model of write_timing_model gives instead
# what a parent adds at each input pin of the block (the constraints'
# driver into the pin's capacitance), from which the bounded arcs count.
set unbounded [expr {[info exists ::env(VIEW_MODELS)] && $::env(VIEW_MODELS) eq "unbounded"}]
set model_dir $views_dir/models
set work_dir [expr {$unbounded ? $model_dir : $readback_dir}]

# ==================================================================
# Parent netlist
# ==================================================================

# The block's ports, from the header of the hand-off netlist
set stream [open $views_dir/$design_name.v]
set declarations {}
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?(\S+);} $line - direction range name]} {
    lappend declarations [list $direction [string trim $range] $name]
  } elseif {[llength $declarations]} {
    break
  }
}
close $stream
if {![llength $declarations]} {
  error "readback: no ports in $views_dir/$design_name.v"
}

# One instance of the block, every port wired to the parent's own
set parent ${design_name}_parent
set names [lmap declaration $declarations { lindex $declaration 2 }]
set text [list "module $parent ([join $names {, }]);"]
foreach declaration $declarations {
  lassign $declaration direction range name
  lappend text "  [string trim "$direction $range"] $name;"
}
lappend text "  $design_name u_block ([join [lmap name $names { string cat .$name ($name) }] {, }]);" "endmodule"

set parent_file $work_dir/parent_$corner.v
set stream [open $parent_file w]
puts $stream [join $text "\n"]
close $stream

# ==================================================================
# Views
# ==================================================================

read_lef $tech_lef
read_lef $views_dir/$design_name.lef

# The late model serves setup and the early model hold
if {$unbounded} {
  read_liberty $model_dir/${design_name}_${corner}_unbounded.lib
} else {
  set late_model  ${design_name}_$corner.lib
  set early_model ${design_name}_${corner}_early.lib
  read_liberty -max $views_dir/$late_model
  read_liberty -min $views_dir/$early_model
}

# Library of the constraints' port driver
source $platform_dir/liberty_suppressions.tcl
foreach pattern $lib_patterns {
  if {[string match *INVBUF* $pattern]} {
    read_liberty $lib_dir/[string map [list % RVT _SS_ _${corner}_] $pattern]
  }
}

read_verilog $parent_file
link_design $parent

# Every pin of the abstract must be a port of the model and the other
# way round, supply pins as supply ports
set abstract_pins {}
foreach mterm [[[ord::get_db] findMaster $design_name] getMTerms] {
  set supply [expr {[$mterm getSigType] in {POWER GROUND}}]
  lappend abstract_pins "[$mterm getName][expr {$supply ? " (supply)" : ""}]"
}
set model_pins {}
set ports [[sta::find_liberty_cell $design_name] liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  if {[sta::liberty_port_direction $port] in {power ground}} {
    lappend model_pins "[$port bus_name] (supply)"
  } elseif {[$port is_bus]} {
    set members [$port member_iterator]
    while {[$members has_next]} {
      lappend model_pins [[$members next] bus_name]
    }
    $members finish
  } else {
    lappend model_pins [$port bus_name]
  }
}
$ports finish

set only_abstract {}
foreach pin $abstract_pins {
  if {$pin ni $model_pins} {
    lappend only_abstract $pin
  }
}
set only_model {}
foreach pin $model_pins {
  if {$pin ni $abstract_pins} {
    lappend only_model $pin
  }
}
if {[llength $only_abstract] || [llength $only_model]} {
  error "readback: abstract and model differ, [llength $only_abstract] pins only in the abstract\
    ([lrange $only_abstract 0 4]), [llength $only_model] only in the model ([lrange $only_model 0 4])"
}

# ==================================================================
# Constraints
# ==================================================================

# The functional constraints of the corner, every command that names
# only ports and clocks. The rest names the block's own pins and cells,
# which the parent does not see.
set stream [open $views_dir/${design_name}_func_$corner.sdc]
set commands [split [string map [list "\\\n" " "] [read $stream]] "\n"]
close $stream

set sdc_warnings {}
rename ::sta::sta_warn ::sta::sta_warn_reported
proc ::sta::sta_warn {id message} {
  lappend ::sdc_warnings "$id $message"
  ::sta::sta_warn_reported $id $message
}

set applied 0
foreach command $commands {
  set command [string trim $command]
  if {$command eq "" || [string index $command 0] eq "#"
      || [regexp {get_(pins|cells|nets|lib_cells)\M} $command]} {
    continue
  }
  uplevel #0 $command
  incr applied
}

rename ::sta::sta_warn {}
rename ::sta::sta_warn_reported ::sta::sta_warn
if {[llength $sdc_warnings]} {
  error "readback: [llength $sdc_warnings] warnings in the parent's constraints, first: [lindex $sdc_warnings 0]"
}

source flow/views_ports.tcl
zero_port_budgets

# ==================================================================
# Driver at the model's pins
# ==================================================================

# Arrival (ps) at each input pin of the unbounded model, from the clock
# edge at a clock pin and from the input delay elsewhere
if {$unbounded} {
  sta::worst_slack_cmd max
  set clock_pins {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set clock_pins u_block/[get_full_name $source] [get_name $clock]
    }
  }
  set lines {}
  foreach pin [get_pins -filter "direction == input" u_block/*] {
    set name [get_full_name $pin]
    foreach edge {rise fall} {
      foreach analysis {max min} {
        set time [get_property $pin arrival_${analysis}_$edge]
        if {[dict exists $clock_pins $name]} {
          set time [expr {$time - [edge_time [dict get $clock_pins $name] $edge]}]
        }
        lappend lines [join [list [string range $name 8 end] $edge $analysis [format %.4f $time]] "\t"]
      }
    }
  }
  set stream [open $model_dir/drivers_$corner.txt w]
  puts $stream [join $lines "\n"]
  close $stream
  puts "readback: $model_dir/drivers_$corner.txt, [llength $lines] arrivals"
  puts "readback: runtime [expr {[clock seconds] - $start_time}] s"
  exit
}

# ==================================================================
# Models against flat timing
# ==================================================================

# Figures in the parent's favour by more than this (ps) fail
set favour_limit 2.0

set model [port_figures]

# Flat figures of every port, from the session that bounded the models,
# and the extremes of each group from the read-back of the netlist
set flat [read_figures $model_dir/ports_flat_$corner.txt]
set stream [open $readback_dir/groups_flat_$corner.txt]
set readback_extremes {}
foreach line [split [string trim [read $stream]] "\n"] {
  lassign [split $line "\t"] group figure value
  dict set readback_extremes $group $figure $value
}
close $stream

# The two flat sessions must agree, since the models were bounded by
# the first and are judged against both
set flat_extremes [group_extremes $flat]
foreach group [lsort -unique [concat [dict keys $flat_extremes] [dict keys $readback_extremes]]] {
  foreach figure {setup hold clock_to_output_max clock_to_output_min} {
    set found [list [dict exists $flat_extremes $group $figure] [dict exists $readback_extremes $group $figure]]
    if {$found eq {0 0}} {
      continue
    }
    if {$found ne {1 1}
        || abs([dict get $flat_extremes $group $figure] - [dict get $readback_extremes $group $figure]) > 0.01} {
      error "readback: flat $group $figure at $corner differs between the model session\
        ([expr {[lindex $found 0] ? [dict get $flat_extremes $group $figure] : "none"}]) and the read-back\
        ([expr {[lindex $found 1] ? [dict get $readback_extremes $group $figure] : "none"}])"
    }
  }
}

# Every figure of every port, model against flat
set worst {}
set least {}
set compared 0
set over {}
foreach name [lsort -unique [concat [dict keys $flat] [dict keys $model]]] {
  foreach rf {rise fall} {
    foreach figure {setup hold clock_to_output_max clock_to_output_min} {
      set in_flat  [dict exists $flat $name $rf $figure]
      set in_model [dict exists $model $name $rf $figure]
      if {!$in_flat && !$in_model} {
        continue
      }
      if {!$in_flat || !$in_model} {
        error "readback: $name $rf $figure at $corner has a path [expr {$in_flat ? "flat" : "in the model"}] only"
      }
      set group [dict get $flat $name group]
      set amount [favour $figure [dict get $model $name $rf $figure] [dict get $flat $name $rf $figure]]
      incr compared
      if {![dict exists $worst $group $figure] || $amount > [lindex [dict get $worst $group $figure] 0]} {
        dict set worst $group $figure [list $amount $name $rf]
      }
      if {![dict exists $least $group $figure] || $amount < [dict get $least $group $figure]} {
        dict set least $group $figure $amount
      }
      if {$amount > $favour_limit} {
        lappend over [list $amount $name $rf $figure]
      }
    }
  }
}

# ==================================================================
# Report
# ==================================================================

set model_extremes [group_extremes $model]

set lines {}
lappend lines "Timing models $late_model (late) and $early_model (early) with the abstract\
  $design_name.lef in a parent (ps)"
lappend lines "Pins: [llength $abstract_pins] in the abstract and in the models, $applied constraints"
lappend lines "Figures: $compared of [dict size $flat] ports, each against flat timing of\
  $design_name.v and $design_name.spef at $corner"
lappend lines "Favour: how far the model lies in the parent's favour at the port and transition\
  where it lies furthest (named), at most $favour_limit"
lappend lines "Pessimism: how far it lies against the parent where it lies furthest, negative where\
  every port lies in the parent's favour" ""
lappend lines [format "%-6s %-6s %-20s %10s %10s %10s %8s %10s  %s" \
  group corner figure model flat difference favour pessimism port]
foreach group [dict keys $port_groups] {
  foreach figure {setup hold clock_to_output_max clock_to_output_min} {
    if {![dict exists $worst $group $figure]} {
      continue
    }
    set model_value [dict get $model_extremes $group $figure]
    set flat_value  [dict get $readback_extremes $group $figure]
    lassign [dict get $worst $group $figure] amount name rf
    lappend lines [format "%-6s %-6s %-20s %10.3f %10.3f %10.3f %8.3f %10.3f  %s %s" \
      $group $corner $figure $model_value $flat_value [expr {$model_value - $flat_value}] \
      $amount [expr {-[dict get $least $group $figure]}] $name $rf]
  }
}

puts [join $lines "\n"]

if {[llength $over]} {
  set over [lsort -real -decreasing -index 0 $over]
  lassign [lindex $over 0] amount name rf figure
  error "readback: FAIL, [llength $over] model figures lie more than $favour_limit ps in the parent's favour\
    at $corner, worst $name $rf $figure by [format %.3f $amount] ps"
}

set stream [open $readback_dir/parent_$corner.txt w]
puts $stream "[join $lines "\n"]\n"
close $stream

set entries {}
dict for {group figures} $worst {
  dict for {figure entry} $figures {
    lappend entries [concat $entry [list $figure]]
  }
}
set furthest [lindex [lsort -real -decreasing -index 0 $entries] 0]
puts "readback: $corner models against flat, $compared figures, furthest in the parent's favour\
  [format %.3f [lindex $furthest 0]] ps ([join [lrange $furthest 1 end]])"
puts "readback: $readback_dir/parent_$corner.txt"
puts "readback: runtime [expr {[clock seconds] - $start_time}] s"
