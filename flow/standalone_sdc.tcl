# ------------------------------------------------------------------
# standalone_sdc.tcl
# Mode constraints with port budgets resolved to numbers
# ------------------------------------------------------------------

source flow/config.tcl
set_thread_count $thread_count
set start_time [clock seconds]

set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views"}]
set mode      $::env(VIEW_MODE)
set corner    $::env(VIEW_CORNER)
if {$mode ni {func bist shift capture} || $corner ni {SS TT FF}} {
  error "standalone: no mode $mode or corner $corner"
}

# The budgets count from the clock latency of the register nearest the
# mean arrival, about 370 ps at SS and 230 ps at FF. Sign-off chooses
# that register afresh at each corner, in a session of one mode and one
# corner. Once resolved against the clock port, a budget therefore holds
# at one corner only, so each mode gets one file per corner, derived in
# a session of its own.

# ==================================================================
# Libraries, layout and parasitics
# ==================================================================

source $platform_dir/liberty_suppressions.tcl

# Every flavour, as sign-off reads them. The sequential files are the
# copies with the clock gate's falling arc mended (views.mk).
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

read_db $route_dir/final.odb
read_spef $route_dir/final.spef

# ==================================================================
# Recording
# ==================================================================

# Each SDC command is logged with its arguments and the lines that led
# to it, then run as usual. Calls made from inside another command are
# its own business and are not logged. OpenSTA reads the command of
# every frame as a list to find the SDC line, so each command here must
# be one.
set sdc_commands {
  set_units set_operating_conditions
  create_clock create_generated_clock set_clock_uncertainty set_clock_latency
  set_clock_transition set_propagated_clock set_clock_groups set_clock_sense
  set_sense set_clock_gating_check set_ideal_network set_ideal_latency
  set_ideal_transition set_case_analysis set_logic_zero set_logic_one
  set_logic_dc set_disable_timing set_input_delay set_output_delay
  set_driving_cell set_drive set_input_transition set_load set_fanout_load
  set_port_fanout_number set_max_transition set_max_capacitance set_max_fanout
  set_timing_derate set_max_delay set_min_delay set_false_path
  set_multicycle_path set_max_time_borrow set_min_pulse_width set_data_check
  set_resistance set_wire_load_model set_wire_load_mode group_path
}

set records {}
set record_depth 0

proc record {command args} {
  global records record_depth
  if {$record_depth == 0} {
    lappend records [list $command [call_sites] $args]
  }
  incr record_depth
  set call [linsert $args 0 ::recorded::$command]
  try {
    return [uplevel 1 $call]
  } finally {
    incr record_depth -1
  }
}

# Lines of the constraint files that led to the call, outermost first,
# as {file line procedure}
proc call_sites {} {
  set sites {}
  for {set level 1} {$level < [info frame]} {incr level} {
    set frame [info frame $level]
    if {[dict get $frame type] ne "source"} {
      continue
    }
    set file [file normalize [dict get $frame file]]
    if {![string match */constraints/* $file]} {
      continue
    }
    set name ""
    if {[dict exists $frame proc]} {
      set name [namespace tail [dict get $frame proc]]
    }
    lappend sites [list $file [dict get $frame line] $name]
  }
  return $sites
}

namespace eval recorded {}
foreach command $sdc_commands {
  if {[info commands ::$command] eq ""} {
    continue
  }
  rename ::$command ::recorded::$command
  interp alias {} ::$command {} record $command
}

# ==================================================================
# Mode constraints
# ==================================================================

set ::clock_tree_built 1
source constraints/${design_name}_$mode.sdc

foreach command $sdc_commands {
  if {[info commands ::recorded::$command] ne ""} {
    interp alias {} ::$command {}
    rename ::recorded::$command ::$command
  }
}

# Arrivals with every constraint in place, as the budgets will be timed
sta::worst_slack_cmd max

foreach clock [all_clocks] {
  if {![llength [get_property $clock sources]]} {
    error "standalone: clock [get_name $clock] has no source port"
  }
  if {![get_property $clock is_propagated]} {
    error "standalone: clock [get_name $clock] is not propagated"
  }
}

# ==================================================================
# Comments of the source lines
# ==================================================================

proc file_lines {file} {
  global file_cache
  if {![info exists file_cache($file)]} {
    set stream [open $file]
    set file_cache($file) [split [read $stream] "\n"]
    close $stream
  }
  return $file_cache($file)
}

proc is_rule {line} {
  return [regexp {^#\s*={10,}$} [string trim $line]]
}

# Comment block over the statement at line (1-based). Statements of the
# same group are skipped, a block opener or a blank line ends the search.
proc comment_above {file line} {
  set lines [file_lines $file]
  set index [expr {$line - 2}]
  while {$index >= 0} {
    set text [string trim [lindex $lines $index]]
    if {$text eq "" || [string index $text end] eq "\{" || $text eq "\}"} {
      return {}
    }
    if {[string index $text 0] eq "#"} {
      break
    }
    incr index -1
  }
  set block {}
  while {$index >= 0} {
    set text [string trim [lindex $lines $index]]
    if {[string index $text 0] ne "#" || [is_rule $text]} {
      break
    }
    set block [linsert $block 0 $text]
    incr index -1
  }
  return $block
}

# Line (1-based) of a procedure's definition, or -1
proc proc_line {file name} {
  set index 0
  foreach text [file_lines $file] {
    incr index
    if {[regexp {^proc\s+(\S+)} $text - defined] && $defined eq $name} {
      return $index
    }
  }
  return -1
}

# Ruled title above a line
proc section_title {file line} {
  set lines [file_lines $file]
  for {set index [expr {$line - 1}]} {$index >= 2} {incr index -1} {
    if {[is_rule [lindex $lines $index]] && [is_rule [lindex $lines $index-2]]} {
      return [string trim [string range [string trim [lindex $lines $index-1]] 1 end]]
    }
  }
  return ""
}

# Section of the last statement outside a procedure. The reason joins
# the comments over each line that led to the command, outermost first,
# and takes the procedure's own comment where its line has none. Every
# frame names a procedure, since the flow script itself runs inside the
# tool's include_file, so only a procedure of the same file counts.
proc placement {sites} {
  set sites [lmap site $sites {
    lassign $site file line name
    expr {[proc_line $file $name] < 0 ? [list $file $line ""] : $site}
  }]
  set section ""
  set reason {}
  foreach site $sites {
    lassign $site file line name
    if {$name eq ""} {
      set section [section_title $file $line]
    }
    set block [comment_above $file $line]
    if {![llength $block] && $name ne ""} {
      set block [comment_above $file [proc_line $file $name]]
    }
    if {[llength $block] && [llength $reason]} {
      lappend reason "#"
    }
    lappend reason {*}$block
  }
  return [list $section $reason]
}

# ==================================================================
# Objects as plain SDC
# ==================================================================

# Width of each bus port
set bus_widths {}
foreach port [get_ports *] {
  if {[regexp {^(.+)\[\d+\]$} [get_full_name $port] - base]} {
    dict incr bus_widths $base
  }
}

proc is_objects {word} {
  if {[catch {llength $word} count] || $count == 0} {
    return 0
  }
  foreach item $word {
    if {![regexp {^_[0-9a-f]+_p_\w+$} $item]} {
      return 0
    }
  }
  return 1
}

# Whole buses are named by their base and [*]
proc port_names {ports} {
  global bus_widths
  set names {}
  set bits {}
  foreach port $ports {
    set name [get_full_name $port]
    if {[regexp {^(.+)\[\d+\]$} $name - base]} {
      dict lappend bits $base $name
    } else {
      lappend names $name
    }
  }
  dict for {base members} $bits {
    if {[llength $members] == [dict get $bus_widths $base]} {
      lappend names "$base\[*\]"
    } else {
      lappend names {*}$members
    }
  }
  return [lsort -dictionary -unique $names]
}

proc object_text {word} {
  regexp {_p_(\w+)$} [lindex $word 0] - type
  switch $type {
    Port        { return "\[get_ports [list [port_names $word]]\]" }
    Pin         { return "\[get_pins [list [lsort -dictionary [lmap pin $word { get_full_name $pin }]]]\]" }
    Instance    { return "\[get_cells [list [lsort -dictionary [lmap cell $word { get_full_name $cell }]]]\]" }
    Net         { return "\[get_nets [list [lsort -dictionary [lmap net $word { get_full_name $net }]]]\]" }
    Clock       { return "\[get_clocks [list [lsort -dictionary [lmap clock $word { get_name $clock }]]]\]" }
    LibertyCell { return "\[get_lib_cells [list [lsort -unique [lmap cell $word { string cat */ [get_name $cell] }]]]\]" }
    default     { error "standalone: no plain SDC for objects of type $type" }
  }
}

proc word_text {word} {
  if {[is_objects $word]} {
    return [object_text $word]
  }
  if {[regexp {^[-\w.]+$} $word]} {
    return $word
  }
  return [list $word]
}

proc command_text {command words} {
  return [join [linsert [lmap word $words { word_text $word }] 0 $command] " "]
}

# ==================================================================
# Port budgets
# ==================================================================

# Latency of the clock's rising edge at a register clock pin, late (max)
# or early (min), in ps
proc reference_latency {pin clock side} {
  set vertex [lindex [$pin vertices] 0]

  set edge_time [[sta::find_clock $clock] time rise]
  set found {}
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] - name] && $name eq $clock} {
      lappend found [expr {[$path arrival] - $edge_time}]
    }
  }
  $paths finish
  if {![llength $found]} {
    error "standalone: no propagated $clock edge reaches [get_full_name $pin]"
  }
  return [sta::time_sta_ui [tcl::mathfunc::$side {*}$found]]
}

set references {}

# An input delay counts from the reference register's clock arrival, so
# its latency is added. An output delay is met by that arrival, so its
# latency is subtracted. OpenSTA takes the late arrival for -max and the
# early one for -min, and so do the numbers here.
proc resolved_delay {command words} {
  global references
  set clock ""
  set reference ""
  set flags {}
  set positional {}
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    if {$word eq "-clock"} {
      set clock [lindex $words [incr index]]
    } elseif {$word eq "-reference_pin"} {
      set reference [lindex $words [incr index]]
    } elseif {[string index $word 0] eq "-" && ![string is double $word]} {
      lappend flags $word
    } else {
      lappend positional $word
    }
  }
  lassign $positional budget ports
  set port_text [word_text $ports]

  if {[is_objects $clock]} {
    set clock [get_name $clock]
  }
  if {$clock eq "" || [sta::find_clock $clock] eq "NULL"} {
    error "standalone: $command on $port_text names no clock"
  }
  if {$reference eq ""} {
    error "standalone: $command on $port_text has no reference register"
  }
  if {[lsearch -regexp $flags {^-(clock_fall|source_latency_included|network_latency_included)$}] >= 0} {
    error "standalone: $command on $port_text uses [join $flags], which this script does not resolve"
  }
  if {![is_objects $reference]} {
    set reference [get_pins $reference]
  }
  if {[llength $reference] != 1} {
    error "standalone: $command on $port_text has no single reference pin"
  }

  set sides {}
  set other_flags {}
  foreach flag $flags {
    if {$flag in {-max -min}} {
      lappend sides [string range $flag 1 end]
    } else {
      lappend other_flags $flag
    }
  }
  if {![llength $sides]} {
    set sides {max min}
  }
  set sign [expr {$command eq "set_input_delay" ? 1 : -1}]

  set lines {}
  foreach side $sides {
    set latency [reference_latency $reference $clock $side]
    dict set references $clock [get_full_name $reference] $side [format %.3f $latency]
    set delay [expr {$budget + $sign * $latency}]
    lappend lines [join [list $command -clock $clock -$side {*}$other_flags [format %.3f $delay] $port_text] " "]
  }
  return $lines
}

# ==================================================================
# Stand-alone file
# ==================================================================

set body {}
set last_section ""
set last_reason {}
foreach record $records {
  lassign $record command sites words
  lassign [placement $sites] section reason

  if {$command in {set_input_delay set_output_delay}} {
    set lines [resolved_delay $command $words]
  } else {
    set lines [list [command_text $command $words]]
  }

  if {$section ne $last_section && $section ne ""} {
    lappend body "" "# [string repeat = 66]" "# $section" "# [string repeat = 66]" ""
    lappend body {*}$reason
    set last_section $section
    set last_reason $reason
  } elseif {$reason ne $last_reason} {
    lappend body "" {*}$reason
    set last_reason $reason
  }
  lappend body {*}$lines
}

if {![dict size $references]} {
  error "standalone: $mode sets no port budget"
}

set mode_titles [dict create \
  func    "Functional mode" \
  bist    "Memory BIST mode" \
  shift   "Scan shift mode" \
  capture "Scan capture mode"]

set sdc_name ${design_name}_${mode}_$corner.sdc
set head [list \
  "# [string repeat - 66]" \
  "# $sdc_name" \
  "# [dict get $mode_titles $mode] at $corner, budgets as numbers" \
  "# [string repeat - 66]" \
  "" \
  "# Written from $route_dir/final.odb and constraints/${design_name}_$mode.sdc." \
  "# Port budgets count from the clock ports. Each input delay adds the" \
  "# clock latency of the register below, late for -max and early for" \
  "# -min, and each output delay subtracts it. The latencies hold at $corner" \
  "# only." \
  "#"]
set width [tcl::mathfunc::max {*}[lmap pins [dict values $references] {
  tcl::mathfunc::max {*}[lmap pin [dict keys $pins] { string length $pin }]
}]]
lappend head [format "#   %-6s %-*s %9s %9s" clock $width register late_ps early_ps]
dict for {clock pins} $references {
  dict for {pin sides} $pins {
    lappend head [format "#   %-6s %-*s %9s %9s" $clock $width $pin \
      [dict get $sides max] [dict get $sides min]]
  }
}

# Propagated clocks and on-chip variation are how sign-off times the
# block, and the budgets above assume them
lappend body "" "# [string repeat = 66]" "# Analysis" "# [string repeat = 66]" "" \
  "# The budgets include the clock tree's latency" \
  "set_propagated_clock \[get_clocks [list [lsort [lmap clock [all_clocks] { get_name $clock }]]]\]" \
  "" \
  "# The derates are early and late" \
  "set_operating_conditions -analysis_type on_chip_variation"

# Long object lists go on continuation lines
proc wrapped {line} {
  if {[string length $line] <= 100 || [string index $line 0] eq "#"} {
    return [list $line]
  }
  set lines {}
  set current ""
  foreach word [split $line " "] {
    if {$current ne "" && [string length "$current $word"] > 96} {
      lappend lines "$current \\"
      set current "   $word"
    } elseif {$current eq ""} {
      set current $word
    } else {
      append current " $word"
    }
  }
  lappend lines $current
  return $lines
}

set sdc_file $views_dir/$sdc_name
set stream [open $sdc_file.part w]
foreach line [concat $head $body] {
  puts $stream [join [wrapped $line] "\n"]
}
close $stream
file rename -force $sdc_file.part $sdc_file

puts "standalone: $sdc_file, [llength $records] commands"
puts "standalone: runtime [expr {[clock seconds] - $start_time}] s"
