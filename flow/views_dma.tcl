# ------------------------------------------------------------------
# views_dma.tcl
# DMA port timing figures for the read-back
# ------------------------------------------------------------------

# Figures of the DMA ports in ps, as {group {figure value ...} ...}, for
# the clk domain under the functional constraints already read. The
# ports' delays and the clk uncertainty are set to zero first, so that
# each figure is the port's own: setup and hold at an input, and the
# clock-to-output range at an output, each the worst of its group. Every
# figure counts from the clock edge at the clk port, with the
# constraints' driver and load, so a flat netlist and a timing model in
# a parent give the same figure when the model is right. The unused
# ports are left out, and any other port without a path fails.
proc dma_figures {unused args} {
  set inputs  [get_ports -filter "direction == input" dma_*]
  set outputs [get_ports -filter "direction == output" dma_*]
  if {![llength $inputs] || ![llength $outputs]} {
    error "readback: no DMA ports"
  }

  set_input_delay  -clock clk 0 $inputs
  set_output_delay -clock clk 0 $outputs
  set_clock_uncertainty 0 [get_clocks clk]
  set period [sta::time_sta_ui [[sta::find_clock clk] period]]

  set figures {}

  # Inputs: setup = period - setup slack, hold = - hold slack
  set groups {}
  foreach port $inputs {
    if {[get_full_name $port] ni $unused} {
      dict lappend groups "[dma_stream $port] in" $port
    }
  }
  dict for {group ports} $groups {
    foreach {side figure} {max setup min hold} {
      set ends [find_timing_paths {*}$args -from $ports -path_delay $side \
        -group_path_count 1 -endpoint_path_count 1]
      if {![llength $ends]} {
        error "readback: no $side path from $group"
      }
      set slack [tcl::mathfunc::min {*}[lmap end $ends { sta::time_sta_ui [$end slack] }]]
      dict set figures $group $figure [expr {$side eq "max" ? $period - $slack : -$slack}]
    }
  }

  # Outputs: latest clock-to-output = period - setup slack, earliest =
  # hold slack
  set timed {}
  foreach port $outputs {
    if {[get_full_name $port] ni $unused} {
      lappend timed $port
    }
  }
  foreach {side figure} {max clock_to_output_max min clock_to_output_min} {
    set found {}
    foreach end [find_timing_paths {*}$args -to $timed -path_delay $side \
                   -group_path_count [llength $timed] -endpoint_path_count 1] {
      set port [$end pin]
      set slack [sta::time_sta_ui [$end slack]]
      set group "[dma_stream $port] out"
      if {$side eq "max"} {
        set value [expr {$period - $slack}]
        if {[dict exists $figures $group $figure]} {
          set value [expr {max($value, [dict get $figures $group $figure])}]
        }
      } else {
        set value $slack
        if {[dict exists $figures $group $figure]} {
          set value [expr {min($value, [dict get $figures $group $figure])}]
        }
      }
      dict set figures $group $figure $value
      dict set found [get_full_name $port] 1
    }
    foreach port $timed {
      if {![dict exists $found [get_full_name $port]]} {
        error "readback: no $side path to [get_full_name $port]"
      }
    }
  }
  return $figures
}

proc dma_stream {port} {
  regexp {^(dma_[a-z]+)_} [get_full_name $port] - stream
  return $stream
}

# One line for each group and figure, sorted
proc dma_lines {figures} {
  set lines {}
  foreach group [lsort [dict keys $figures]] {
    dict for {figure value} [dict get $figures $group] {
      lappend lines [list $group $figure [format %.3f $value]]
    }
  }
  return $lines
}
