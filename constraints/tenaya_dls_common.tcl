# ------------------------------------------------------------------
# tenaya_dls_common.tcl
# Ports, budgets and exceptions shared by the modes
# ------------------------------------------------------------------

# The kit's Liberty is in ps and fF, so every value here is too
set_units -time ps -capacitance fF

# Mean clock arrival for the port budgets
source /opt/signoff/sdc.tcl

# ==================================================================
# Ports by interface
# ==================================================================

proc ports_in {pattern} {
  return [get_ports -quiet -filter "direction == input" $pattern]
}

proc ports_out {pattern} {
  return [get_ports -quiet -filter "direction == output" $pattern]
}

# Global, so that a flow that sources these files from inside a procedure
# gives the procedures below the same lists
set ::dma_inputs    [ports_in  dma_*]
set ::dma_outputs   [ports_out dma_*]
set ::panel_inputs  [ports_in  panel_*]
set ::panel_outputs [ports_out panel_*]
set ::ahb_inputs    [ports_in  ahb_*]
set ::ahb_outputs   [ports_out ahb_*]
set ::tap_inputs    [ports_in  tap_*]
set ::tap_outputs   [ports_out tap_*]
set ::scan_inputs   [ports_in  scan_*]
set ::scan_outputs  [ports_out scan_*]
set ::reset_ports   [get_ports {rst_n trst_n}]

# ==================================================================
# Environment
# ==================================================================

# Driver of the sign-off limits, unless the flow SDC chose its LVT twin
if {![info exists ::port_driver]} {
  set ::port_driver BUFx4_ASAP7_75t_R
}

set_driving_cell -lib_cell $::port_driver -pin Y [all_inputs]
set_load 5 [all_outputs]

# ==================================================================
# Derates
# ==================================================================

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The fakeram macros have a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# ==================================================================
# Port budgets
# ==================================================================

# Functional budgets, for func, bist and the flow
proc functional_port_budgets {} {
  set fabric [at_mean_arrival clk]
  set test   [at_mean_arrival tck]

  # DMA streams
  set_input_delay  {*}$fabric -max 360 $::dma_inputs
  set_input_delay  {*}$fabric -min 0   $::dma_inputs
  set_output_delay {*}$fabric -max 360 $::dma_outputs
  set_output_delay {*}$fabric -min 0   $::dma_outputs

  # Panel streams
  set_input_delay  {*}$fabric -max 410 $::panel_inputs
  set_input_delay  {*}$fabric -min 0   $::panel_inputs
  set_output_delay {*}$fabric -max 410 $::panel_outputs
  set_output_delay {*}$fabric -min 0   $::panel_outputs

  # AHB-Lite
  set_input_delay  {*}$fabric -max 455 $::ahb_inputs
  set_input_delay  {*}$fabric -min 0   $::ahb_inputs
  set_output_delay {*}$fabric -max 455 $::ahb_outputs
  set_output_delay {*}$fabric -min 0   $::ahb_outputs

  # TAP. tap_tdo changes on the falling edge of tck and is sampled on the
  # next rising one, so its own path has 2 ns beside the 8 ns budget.
  set_input_delay  {*}$test -max 8000 $::tap_inputs
  set_input_delay  {*}$test -min 0    $::tap_inputs
  set_output_delay {*}$test -max 8000 $::tap_outputs
  set_output_delay {*}$test -min 0    $::tap_outputs
}

# In func and bist the chains carry no data, and scan_en holds every
# scan input off. Their ports get the DMA budget there, so that no port
# is left untimed.
proc idle_scan_port_budgets {} {
  set fabric [at_mean_arrival clk]
  set scan_data_inputs [get_ports scan_in*]

  set_input_delay  {*}$fabric -max 360 $scan_data_inputs
  set_input_delay  {*}$fabric -min 0   $scan_data_inputs
  set_output_delay {*}$fabric -max 360 $::scan_outputs
  set_output_delay {*}$fabric -min 0   $::scan_outputs
}

# Scan budgets, for shift and capture. The tester drives and samples
# every port but the clocks and resets with the 4 ns scan budget.
proc scan_port_budgets {} {
  set fabric [at_mean_arrival clk]
  set test   [at_mean_arrival tck]
  set fabric_inputs  [concat $::dma_inputs $::panel_inputs $::ahb_inputs $::scan_inputs]
  set fabric_outputs [concat $::dma_outputs $::panel_outputs $::ahb_outputs $::scan_outputs]

  # DMA, panel, AHB-Lite and scan ports
  set_input_delay  {*}$fabric -max 4000 $fabric_inputs
  set_input_delay  {*}$fabric -min 0    $fabric_inputs
  set_output_delay {*}$fabric -max 4000 $fabric_outputs
  set_output_delay {*}$fabric -min 0    $fabric_outputs

  # TAP
  set_input_delay  {*}$test -max 4000 $::tap_inputs
  set_input_delay  {*}$test -min 0    $::tap_inputs
  set_output_delay {*}$test -max 4000 $::tap_outputs
  set_output_delay {*}$test -min 0    $::tap_outputs
}

# In the scan modes scan_mode bypasses the reset synchronizers, and the
# tester drives both resets as data with the scan budget. Their hold
# checks stay.
proc scan_reset_budgets {} {
  set fabric [at_mean_arrival clk]
  set test   [at_mean_arrival tck]
  set_input_delay {*}$fabric -max 4000 [get_ports rst_n]
  set_input_delay {*}$fabric -min 0    [get_ports rst_n]
  set_input_delay {*}$test   -max 4000 [get_ports trst_n]
  set_input_delay {*}$test   -min 0    [get_ports trst_n]
}

# ==================================================================
# Crossings between tck and clk
# ==================================================================

# Bounds are one period of the receiving clock
proc clock_crossings {clk_period tck_period} {
  # TAP requests and command bits into clk pass tdls_sync or are held
  # under its handshake, so each must settle within one clk period.
  set_max_delay $clk_period -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

  # Acknowledge and status snapshot into tck, handled the same way
  set_max_delay $tck_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
}

# ==================================================================
# Crossings between tck and clk in the scan modes
# ==================================================================

# The tester drives tck in phase with clk, so the two are timed as one
# synchronous pair, and the chain links between them keep their setup and
# hold checks through their lockup latches.
proc scan_clock_crossings {} {
  set command_receivers [get_pins {
    u_tap.u_command_clk.u_request_sync.stage1_reg/D
    u_tap.u_command_clk.u_reset_busy_sync.stage1_reg/D
    u_tap.u_command_clk.start_q_reg/D
  }]

  # Hold is released at the D pins of the clk side's request and reset busy
  # synchronizers and the start bit that the request qualifies. tck
  # reaches its registers 100 to 170 ps ahead of clk, so these three
  # sample a tck launch of their own edge. Their scan inputs stay timed.
  set_false_path -hold -from [get_clocks tck] -to $command_receivers
}

# ==================================================================
# Asynchronous resets
# ==================================================================

# Bounds are one period of the receiving clock
proc reset_bounds {clk_period tck_period} {
  # rst_n into the clk synchronizer, and in scan modes through its bypass
  set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks clk]

  # rst_n clears the tck side's reset synchronizer without tck
  set_max_delay $tck_period -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks tck]

  # trst_n clears the TAP without tck
  set_max_delay $tck_period -ignore_clock_latency -from [get_ports trst_n] -to [get_clocks tck]

  # Both resets are asynchronous, so no hold or removal check applies
  set_false_path -hold -from $::reset_ports
}
