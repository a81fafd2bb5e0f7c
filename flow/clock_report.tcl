# ------------------------------------------------------------------
# clock_report.tcl
# Clock insertion delay and port register arrival
# ------------------------------------------------------------------

source flow/config.tcl
set_thread_count $thread_count
set start_time [clock seconds]

set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views"}]
file mkdir $views_dir

# One corner per session. With several corners loaded, the latencies of
# one register mix the corners.
set view_corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : ""}]
if {$view_corner ni {SS TT FF}} {
  error "clock_report: VIEW_CORNER is '$view_corner', not SS, TT or FF"
}

read_db $route_dir/final.odb
set block [ord::get_db_block]

# ==================================================================
# Libraries
# ==================================================================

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

# ==================================================================
# Parasitics and constraints
# ==================================================================

# The parasitics go in first, so that the constraints pick their
# reference registers on the extracted tree, as sign-off does.
read_spef $route_dir/final.spef

set ::clock_tree_built 1
read_sdc constraints/${design_name}_func.sdc
set_propagated_clock [all_clocks]

# ==================================================================
# Latencies
# ==================================================================

# Latency of every sink in ps, midway between early and late, as the
# port budgets count it. Clock gates are no sinks.
set macro_masters [::clock_arrival::macros]
set sinks [dict create]
dict for {clock pins} [::clock_arrival::latencies {}] {
  dict for {pin corners} $pins {
    set instance [$pin instance]
    set group [expr {[[$instance cell] name] in $macro_masters ? "macros" : "registers"}]
    set latency [expr {[lindex $corners 1] * 1e12}]
    dict set sinks $clock $group [get_full_name $instance] $latency
  }
}

# ==================================================================
# Port registers
# ==================================================================

# Ports timed against each clock in the functional constraints. The
# scan ports carry the DMA budget there.
set port_groups [dict create \
  clk [dict create \
    inputs  [concat $::dma_inputs $::panel_inputs $::ahb_inputs [get_ports scan_in*]] \
    outputs [concat $::dma_outputs $::panel_outputs $::ahb_outputs $::scan_outputs]] \
  tck [dict create \
    inputs  $::tap_inputs \
    outputs $::tap_outputs]]

# Registers that an input reaches, or an output leaves, through logic
# alone
proc port_registers {inputs outputs} {
  set instances [dict create]
  set pins {}

  # get_fanout and get_fanin crash on an empty list
  if {[llength $inputs]} {
    lappend pins {*}[get_fanout -from $inputs -endpoints_only -flat -trace_arcs enabled]
  }
  if {[llength $outputs]} {
    lappend pins {*}[get_fanin -to $outputs -startpoints_only -flat -trace_arcs enabled]
  }
  foreach pin $pins {
    if {![$pin is_top_level_port]} {
      dict set instances [get_full_name [$pin instance]] 1
    }
  }
  return [dict keys $instances]
}

proc statistics {values} {
  set count [llength $values]
  set mean  [expr {[tcl::mathop::+ {*}$values] / $count}]
  return [list $count [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

# ==================================================================
# Report
# ==================================================================

set rows {}
set references {}

foreach clock {clk tck} {
  if {![dict exists $sinks $clock registers]} {
    error "clock_report: $clock reaches no register"
  }
  set registers [dict get $sinks $clock registers]
  lassign [statistics [dict values $registers]] count low mean high
  lappend rows [list $clock registers $count $low $mean $high]

  if {$clock eq "clk"} {
    if {![dict exists $sinks $clock macros]} {
      error "clock_report: clk reaches no macro"
    }
    lappend rows [list $clock macros {*}[statistics [dict values [dict get $sinks $clock macros]]]]
  }

  # Registers behind the ports
  set latencies {}
  foreach name [port_registers [dict get $port_groups $clock inputs] [dict get $port_groups $clock outputs]] {
    if {[dict exists $registers $name]} {
      lappend latencies [dict get $registers $name]
    }
  }
  if {![llength $latencies]} {
    error "clock_report: no port register on $clock"
  }
  lappend rows [list $clock port_registers {*}[statistics $latencies]]

  # Skew of the port registers against the mean of every register,
  # which the budgets count from
  set skew 0.0
  foreach latency $latencies {
    set skew [expr {max($skew, abs($latency - $mean))}]
  }

  # Reference pin of the port budgets
  set words [at_mean_arrival $clock]
  set reference [lindex $words [expr {[lsearch $words -reference_pin] + 1}]]
  if {$reference eq ""} {
    error "clock_report: at_mean_arrival gives $clock no reference pin"
  }
  set reference_name [get_full_name $reference]
  set reference_instance [get_full_name [$reference instance]]
  if {![dict exists $registers $reference_instance]} {
    error "clock_report: reference pin $reference_name has no latency"
  }

  lappend references [list $clock $reference_name \
    [dict get $registers $reference_instance] $skew]
}

set report_file $views_dir/${design_name}_clocks_$view_corner.txt
set stream [open $report_file w]
puts $stream "# $design_name clocks at $view_corner, functional constraints, [file normalize $route_dir/final.odb]"
puts $stream "# Latency in ps from the clock port, midway between early and late."
puts $stream ""
puts $stream [format "%-6s %-15s %6s %9s %9s %9s" clock sinks count min_ps mean_ps max_ps]
foreach row $rows {
  lassign $row clock group count low mean high
  puts $stream [format "%-6s %-15s %6d %9.1f %9.1f %9.1f" $clock $group $count $low $mean $high]
}
puts $stream ""
puts $stream [format "%-6s %-80s %10s %12s" clock reference_pin latency_ps port_skew_ps]
foreach row $references {
  lassign $row clock name latency skew
  puts $stream [format "%-6s %-80s %10.1f %12.1f" $clock $name $latency $skew]
}
close $stream

puts "clock_report: $report_file"
puts "clock_report: runtime [expr {[clock seconds] - $start_time}] s"
