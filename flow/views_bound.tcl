# ------------------------------------------------------------------
# views_bound.tcl
# Timing models bounded by flat timing
# ------------------------------------------------------------------

source flow/config.tcl
set start_time [clock seconds]

set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views"}]
set corner    $::env(VIEW_CORNER)
if {$corner ni {SS TT FF}} {
  error "bound: no corner $corner"
}
set model_dir $views_dir/models

# write_timing_model sets the derates aside and gives each output one
# arc, from its latest path. Its check arcs are therefore low by the
# block's derates, and its clock-to-output tells a parent nothing about
# an output that changes early. The check arcs and the clock-to-output
# arcs of every clocked port are therefore replaced by the figures of
# flat timing of the netlist and SPEF, with derates. The late model
# holds the latest clock-to-output and the early model the earliest,
# for read_liberty -max and -min.

# ==================================================================
# Libraries, netlist and constraints
# ==================================================================

suppress_msg 1212

# As the stand-alone constraints were derived
foreach flavour [dict values $flavour_names] {
  foreach pattern $lib_patterns {
    set name [string map [list % $flavour _SS_ _${corner}_] $pattern]
    if {[string match *_SEQ_* $name]} {
      read_liberty $views_dir/liberty/$name
    } else {
      read_liberty $lib_dir/$name
    }
  }
}
foreach lib $macro_libs {
  read_liberty $lib
}

read_verilog $views_dir/$design_name.v
link_design $design_name
read_spef $views_dir/$design_name.spef

set sdc_file $views_dir/${design_name}_func_$corner.sdc
read_sdc $sdc_file

# The parent derates the model's delay arcs as it derates its own cells,
# by the constraints' global derates. The check arcs are not derated.
set stream [open $sdc_file]
set sdc_text [read $stream]
close $stream
foreach side {early late} {
  if {![regexp -line "^set_timing_derate -$side (\[0-9.\]+)\$" $sdc_text - derate_$side]} {
    error "bound: no global $side derate in $sdc_file"
  }
}

# ==================================================================
# Flat figures
# ==================================================================

source flow/views_ports.tcl

zero_port_budgets
set figures [port_figures]

set stream [open $model_dir/ports_flat_$corner.txt w]
foreach line [figure_lines $figures] {
  puts $stream [join $line "\t"]
}
close $stream

# What a parent adds at each input pin of the model, the constraints'
# driver into the pin's capacitance (views_parent.tcl, unbounded). In
# flat timing the same driver sees the block's own wire instead, and on
# the clk port that wire's resistance takes several ps, which belong in
# the arcs since the parent does not see it. Each arc therefore counts
# from the parent's arrival at the pin.
set drivers {}
set stream [open $model_dir/drivers_$corner.txt]
foreach line [split [string trim [read $stream]] "\n"] {
  lassign [split $line "\t"] pin edge analysis time
  dict set drivers $pin $edge $analysis $time
}
close $stream

proc driver_arrival {pin edge analysis} {
  global drivers
  if {![dict exists $drivers $pin $edge $analysis]} {
    error "bound: no driver arrival at $pin"
  }
  return [dict get $drivers $pin $edge $analysis]
}

# ==================================================================
# Arcs
# ==================================================================

# Tables are linear in the load, as OpenSTA reads them
proc table_value {index values load} {
  set count [llength $index]
  if {$count == 1} {
    return [lindex $values 0]
  }
  set i 0
  while {$i < $count - 2 && $load > [lindex $index $i+1]} {
    incr i
  }
  lassign [lrange $index $i $i+1] x0 x1
  lassign [lrange $values $i $i+1] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

proc format_values {values} {
  return [join [lmap value $values { format %.5f $value }] ","]
}

# Value of one arc at the constraints' environment, as {late early},
# counted from the driver at the pin to the clock pin or to the output.
# A check is the same in both models.
proc arc_targets {port clock_pin type rf} {
  global figures derate_late derate_early used
  if {![dict exists $figures $port $rf]} {
    error "bound: the model has a $type arc for $rf at $port, which has no such path flat"
  }
  set flat [dict get $figures $port $rf]
  switch $type {
    setup_rising {
      set value [expr {[dict get $flat setup] \
        + [driver_arrival $clock_pin rise min] - [driver_arrival $port $rf max]}]
      dict set used $port $rf setup 1
      return [list $value $value]
    }
    hold_rising {
      set value [expr {[dict get $flat hold] \
        + [driver_arrival $port $rf min] - [driver_arrival $clock_pin rise max]}]
      dict set used $port $rf hold 1
      return [list $value $value]
    }
    rising_edge - falling_edge {
      set edge [expr {$type eq "rising_edge" ? "rise" : "fall"}]
      set late  [expr {([dict get $flat clock_to_output_max] \
        - [driver_arrival $clock_pin $edge max]) / $derate_late}]
      set early [expr {([dict get $flat clock_to_output_min] \
        - [driver_arrival $clock_pin $edge min]) / $derate_early}]
      dict set used $port $rf clock_to_output_max 1
      dict set used $port $rf clock_to_output_min 1
      return [list $late $early]
    }
  }
  error "bound: no bound for a $type arc at $port"
}

# Ports that are bounded
set bounded {}
foreach group [dict keys $port_groups] {
  foreach direction {input output} {
    foreach port [group_ports $group $direction] {
      dict set bounded [get_full_name $port] $direction
    }
  }
}

# External load (fF) of each bounded output, which is the index of its
# tables in a parent once the output pin carries no capacitance of its
# own
set loads {}
dict for {name direction} $bounded {
  if {$direction eq "output"} {
    set port [get_ports $name]
    dict set loads $name [sta::capacitance_sta_ui \
      [expr {[sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]}]]
  }
}

# ==================================================================
# Models
# ==================================================================

set stream [open $model_dir/${design_name}_${corner}_unbounded.lib]
set lines [split [string trimright [read $stream] "\n"] "\n"]
close $stream

# The arcs of each bounded pin are rewritten line by line. A timing group
# holds related_pin and timing_type ahead of its tables, and each table
# its index ahead of its values.
set late_lines  {}
set early_lines {}
set pin ""
set arc {}
set table ""
set index {}
set used {}
set arcs 0
foreach line $lines {
  set late  $line
  set early $line

  if {[regexp {^\s*(pin|bus|pg_pin)\("([^"]+)"\)\s*\{} $line - kind name]} {
    set pin [expr {$kind eq "pin" && [dict exists $bounded $name] ? $name : ""}]
    set arc {}
  } elseif {$pin ne ""} {
    if {[regexp {^(\s*)capacitance : } $line - indent]
        && [dict get $bounded $pin] eq "output" && ![dict size $arc]} {
      set late  "${indent}capacitance : 0.0000;"
      set early $late
    } elseif {[regexp {^\s*timing\(\)\s*\{} $line]} {
      set arc {related "" type ""}
    } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line - related]} {
      dict set arc related $related
    } elseif {[regexp {^\s*timing_type : (\w+);} $line - type]} {
      dict set arc type $type
    } elseif {[regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall)\(} $line - table]} {
      set index {}
    } elseif {[regexp {^\s*(rise_transition|fall_transition)\(} $line]} {
      set table ""
    } elseif {[regexp {^\s*index_1\("([^"]*)"\);} $line - text]} {
      set index [split [string map {" " ""} $text] ","]
    } elseif {$table ne "" && [regexp {^(\s*)values\("([^"]*)"\);} $line - indent text]} {
      set rf [expr {[string match rise_* $table] || $table eq "cell_rise" ? "rise" : "fall"}]
      lassign [arc_targets $pin [dict get $arc related] [dict get $arc type] $rf] late_value early_value
      set values [split [string map {" " ""} $text] ","]
      if {[string match cell_* $table]} {
        set at_load [table_value $index $values [dict get $loads $pin]]
        set late_values  [lmap value $values { expr {$value + $late_value - $at_load} }]
        set early_values [lmap value $values { expr {$value + $early_value - $at_load} }]
      } else {
        set late_values  [list $late_value]
        set early_values [list $early_value]
      }
      set late  "${indent}values(\"[format_values $late_values]\");"
      set early "${indent}values(\"[format_values $early_values]\");"
      set table ""
      incr arcs
    }
  }

  lappend late_lines  $late
  lappend early_lines $early
}

# Every flat figure must have found its arc
foreach name [dict keys $figures] {
  foreach rf {rise fall} {
    if {![dict exists $figures $name $rf]} {
      continue
    }
    foreach figure [dict keys [dict get $figures $name $rf]] {
      if {![dict exists $used $name $rf $figure]} {
        error "bound: $name has a $rf $figure path flat, but no arc in the model"
      }
    }
  }
}

# ==================================================================
# Files
# ==================================================================

proc write_model {file lines library comment} {
  global design_name corner
  set text [join $lines "\n"]
  if {![regsub "^library \\(${design_name}_$corner\\)" $text "library ($library)" text]} {
    error "bound: no library ${design_name}_$corner in the model of $corner"
  }
  if {![regsub -line {^(\s*comment\s*:\s*)"[^"]*";} $text "\\1\"$comment\";" text]} {
    error "bound: no comment in the model of $corner"
  }
  set stream [open $file.part w]
  puts $stream $text
  close $stream
  file rename -force $file.part $file
}

set source "write_timing_model, arcs of the clocked ports from flat timing by flow/views_bound.tcl"
write_model $views_dir/${design_name}_$corner.lib $late_lines ${design_name}_$corner \
  "Late model of $design_name at $corner: $source"
write_model $views_dir/${design_name}_${corner}_early.lib $early_lines ${design_name}_${corner}_early \
  "Early model of $design_name at $corner, for read_liberty -min: $source"

puts "bound: $views_dir/${design_name}_$corner.lib and ${design_name}_${corner}_early.lib,\
  $arcs tables of [dict size $figures] ports"
puts "bound: runtime [expr {[clock seconds] - $start_time}] s"
