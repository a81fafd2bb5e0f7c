# ------------------------------------------------------------------
# views_parent.tcl
# Abstract and timing model read back in a parent
# ------------------------------------------------------------------

source flow/config.tcl
set_thread_count $thread_count
set start_time [clock seconds]

set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views"}]
set corner    $::env(VIEW_CORNER)
set compare   [expr {[info exists ::env(VIEW_COMPARE)] && $::env(VIEW_COMPARE)}]
if {$corner ni {SS TT FF}} {
  error "readback: no corner $corner"
}
set readback_dir $views_dir/readback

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

set parent_file $readback_dir/parent_$corner.v
set stream [open $parent_file w]
puts $stream [join $text "\n"]
close $stream

# ==================================================================
# Views
# ==================================================================

read_lef $tech_lef
read_lef $views_dir/$design_name.lef
read_liberty $views_dir/${design_name}_$corner.lib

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

# ==================================================================
# DMA ports
# ==================================================================

source flow/views_dma.tcl

# Unused ports, as found on the flat netlist at SS
set stream [open $readback_dir/dma_flat_SS.txt]
set unused {}
foreach line [split [read $stream] "\n"] {
  if {[lindex [split $line "\t"] 0] eq "unused"} {
    set unused [lrange [split $line "\t"] 1 end]
  }
}
close $stream

set figures [dma_figures $unused]

set lines {}
lappend lines "Timing model ${design_name}_$corner.lib and abstract $design_name.lef in a parent (ps)"
lappend lines "Pins: [llength $abstract_pins] in the abstract and in the model, $applied constraints" ""

if {$compare} {
  set flat {}
  set stream [open $readback_dir/dma_flat_$corner.txt]
  foreach line [split [string trim [read $stream]] "\n"] {
    lassign [split $line "\t"] group figure value
    if {$group ne "unused"} {
      dict set flat $group $figure $value
    }
  }
  close $stream

  lappend lines [format "%-15s %-22s %10s %10s %10s" group figure model flat difference]
  foreach line [dma_lines $figures] {
    lassign $line group figure value
    if {![dict exists $flat $group $figure]} {
      error "readback: no flat figure for $group $figure at $corner"
    }
    set reference [dict get $flat $group $figure]
    lappend lines [format "%-15s %-22s %10s %10.3f %10.3f" $group $figure $value \
      $reference [expr {$value - $reference}]]
    dict unset flat $group $figure
  }
  dict for {group rest} $flat {
    if {[dict size $rest]} {
      error "readback: no model figure for $group [dict keys $rest] at $corner"
    }
  }
} else {
  lappend lines [format "%-15s %-22s %10s" group figure model]
  foreach line [dma_lines $figures] {
    lappend lines [format "%-15s %-22s %10s" {*}$line]
  }
}

set stream [open $readback_dir/parent_$corner.txt w]
puts $stream [join $lines "\n"]
close $stream

puts "readback: $readback_dir/parent_$corner.txt"
puts "readback: runtime [expr {[clock seconds] - $start_time}] s"
