# ------------------------------------------------------------------
# views_ports.tcl
# Port timing figures of the functional mode
# ------------------------------------------------------------------

# Port groups, each with its ports and the clock of its budgets. The
# resets are left out, since their paths are bounded by set_max_delay
# and carry no hold check.
set port_groups [dict create \
  dma   {{dma_*}               clk} \
  panel {{panel_*}             clk} \
  ahb   {{ahb_*}               clk} \
  tap   {{tap_*}               tck} \
  scan  {{scan_in* scan_out*}  clk}]

# A slack beyond this (ps) means that the port has no path
set no_path_slack 1e6

proc group_ports {group direction} {
  global port_groups
  lassign [dict get $port_groups $group] patterns
  return [get_ports -quiet -filter "direction == $direction" $patterns]
}

proc group_clock {group} {
  global port_groups
  return [lindex [dict get $port_groups $group] 1]
}

proc edge_time {clock edge} {
  return [sta::time_sta_ui [[sta::find_clock $clock] time $edge]]
}

# The port delays and the clock uncertainty are set to zero, so that
# each figure is the port's own and counts from the clock edge at the
# clock port, with the constraints' driver and load.
proc zero_port_budgets {} {
  global port_groups
  foreach group [dict keys $port_groups] {
    set clock [group_clock $group]
    set inputs  [group_ports $group input]
    set outputs [group_ports $group output]
    if {[llength $inputs]} {
      set_input_delay -clock $clock 0 $inputs
    }
    if {[llength $outputs]} {
      set_output_delay -clock $clock 0 $outputs
    }
  }
  set_clock_uncertainty 0 [all_clocks]
}

# ==================================================================
# Figures by port
# ==================================================================

# Figures in ps as {port {group G rise {figure value ...} fall {...}}},
# the transition being that of the data at the port. An input has its
# setup and hold requirement against the rising clock edge, an output
# its latest and earliest clock-to-output from the launching edge. A
# figure without a path is left out, and so is a port without any.
proc port_figures {} {
  global port_groups no_path_slack
  sta::worst_slack_cmd max
  set figures {}
  foreach group [dict keys $port_groups] {
    set clock [group_clock $group]
    set period [sta::time_sta_ui [[sta::find_clock $clock] period]]

    # Inputs, captured on the next rising edge for setup and on the same
    # one for hold. An input that reaches no endpoint reads a slack of 0,
    # not INF, so it is skipped.
    foreach port [group_ports $group input] {
      set name [get_full_name $port]
      if {![llength [get_fanout -from $port -flat -endpoints_only -trace_arcs all]]} {
        continue
      }
      foreach rf {rise fall} {
        set setup_slack [get_property $port slack_max_$rf]
        set hold_slack  [get_property $port slack_min_$rf]
        if {abs($setup_slack) < $no_path_slack} {
          dict set figures $name $rf setup [expr {$period - $setup_slack}]
        }
        if {abs($hold_slack) < $no_path_slack} {
          dict set figures $name $rf hold [expr {-$hold_slack}]
        }
      }
      if {[dict exists $figures $name]} {
        dict set figures $name group $group
      }
    }

    # Outputs, from the arrivals of the group's clock
    foreach port [group_ports $group output] {
      set name [get_full_name $port]
      set vertex [lindex [[sta::get_port_pin_error port $name] vertices] 0]
      foreach rf {rise fall} {
        foreach {side figure} {max clock_to_output_max min clock_to_output_min} {
          set found {}
          set paths [$vertex path_iterator $rf $side]
          while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\d+ \S+ [v^](?:max|min) (\S+) ([v^]) } [$path tag] - path_clock mark]} {
              continue
            }
            if {$path_clock ne $clock} {
              error "views: $name has a path of clock $path_clock, not $clock"
            }
            set edge [expr {$mark eq "^" ? "rise" : "fall"}]
            lappend found [expr {[sta::time_sta_ui [$path arrival]] - [edge_time $clock $edge]}]
          }
          $paths finish
          if {[llength $found]} {
            dict set figures $name $rf $figure [tcl::mathfunc::$side {*}$found]
          }
        }
      }
      if {[dict exists $figures $name]} {
        dict set figures $name group $group
      }
    }
  }
  return $figures
}

# One line for each port, transition and figure, as port, group,
# transition, figure and value
proc figure_lines {figures} {
  set lines {}
  foreach name [lsort -dictionary [dict keys $figures]] {
    set group [dict get $figures $name group]
    foreach rf {rise fall} {
      if {![dict exists $figures $name $rf]} {
        continue
      }
      dict for {figure value} [dict get $figures $name $rf] {
        lappend lines [list $name $group $rf $figure [format %.3f $value]]
      }
    }
  }
  return $lines
}

proc read_figures {file} {
  set figures {}
  set stream [open $file]
  foreach line [split [string trim [read $stream]] "\n"] {
    lassign [split $line "\t"] name group rf figure value
    dict set figures $name group $group
    dict set figures $name $rf $figure $value
  }
  close $stream
  return $figures
}

# ==================================================================
# Group extremes
# ==================================================================

# The extreme figure of each group, as {group {figure value ...}}: the
# largest setup, hold and latest clock-to-output, and the smallest
# earliest clock-to-output
proc group_extremes {figures} {
  set extremes {}
  dict for {name port} $figures {
    set group [dict get $port group]
    foreach rf {rise fall} {
      if {![dict exists $port $rf]} {
        continue
      }
      dict for {figure value} [dict get $port $rf] {
        set side [expr {$figure eq "clock_to_output_min" ? "min" : "max"}]
        if {[dict exists $extremes $group $figure]} {
          set value [tcl::mathfunc::$side $value [dict get $extremes $group $figure]]
        }
        dict set extremes $group $figure $value
      }
    }
  }
  return $extremes
}

# How far a model figure lies in the parent's favour against the flat
# one, in ps: a smaller setup, hold or latest clock-to-output, or a
# larger earliest clock-to-output
proc favour {figure model flat} {
  if {$figure eq "clock_to_output_min"} {
    return [expr {$model - $flat}]
  }
  return [expr {$flat - $model}]
}

# The same extremes, taken from the worst paths of each group, without
# the per-port search above. Arguments go to find_timing_paths.
proc path_extremes {args} {
  global port_groups
  set extremes {}
  foreach group [dict keys $port_groups] {
    set clock [group_clock $group]
    set period [sta::time_sta_ui [[sta::find_clock $clock] period]]

    set inputs [group_ports $group input]
    if {[llength $inputs]} {
      foreach {side figure} {max setup min hold} {
        set slacks [lmap end [find_timing_paths {*}$args -from $inputs -path_delay $side \
          -group_path_count 1 -endpoint_path_count 1] { sta::time_sta_ui [$end slack] }]
        if {[llength $slacks]} {
          set slack [tcl::mathfunc::min {*}$slacks]
          dict set extremes $group $figure [expr {$side eq "max" ? $period - $slack : -$slack}]
        }
      }
    }

    set outputs [group_ports $group output]
    if {[llength $outputs]} {
      foreach {side figure} {max clock_to_output_max min clock_to_output_min} {
        set values {}
        foreach end [find_timing_paths {*}$args -to $outputs -path_delay $side \
                       -group_path_count [llength $outputs] -endpoint_path_count 1] {
          set path [$end path]
          if {![regexp {^\d+ \S+ [v^](?:max|min) (\S+) ([v^]) } [$path tag] - path_clock mark]} {
            error "views: no clock edge in the path to [get_full_name [$end pin]]"
          }
          set edge [expr {$mark eq "^" ? "rise" : "fall"}]
          lappend values [expr {[sta::time_sta_ui [$path arrival]] - [edge_time $path_clock $edge]}]
        }
        if {[llength $values]} {
          dict set extremes $group $figure [tcl::mathfunc::$side {*}$values]
        }
      }
    }
  }
  return $extremes
}
