# ------------------------------------------------------------------
# config.tcl
# Place-and-route settings by stage
# ------------------------------------------------------------------

# ==================================================================
# Design and kit
# ==================================================================

set design_name   tenaya_dls
set platform_dir  $::env(FLOW_HOME)/platforms/asap7
set build_dir     build/pnr

# Paths may be overridden from make, for example to run the floorplan on
# a netlist with the units left out before the full synthesis exists.
set netlist_file  [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "build/synth/tenaya_dls.v"}]
set sdc_file      [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/tenaya_dls_flow.sdc"}]

set tech_lef      $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs     [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs    [list \
  $platform_dir/lef/fakeram_256x128.lef \
  $platform_dir/lef/fakeram_256x64.lef]

# Timing is closed at the slow corner (SS, 0.63 V, 100 C). Liberty of
# each threshold flavour is read only when the netlist uses it.
set lib_dir       $platform_dir/lib/NLDM
set lib_patterns  [list \
  asap7sc7p5t_AO_%_SS_nldm_211120.lib.gz \
  asap7sc7p5t_INVBUF_%_SS_nldm_220122.lib.gz \
  asap7sc7p5t_OA_%_SS_nldm_211120.lib.gz \
  asap7sc7p5t_SIMPLE_%_SS_nldm_211120.lib.gz \
  asap7sc7p5t_SEQ_%_SS_nldm_220123.lib]
set flavour_names [dict create L LVT R RVT SL SLVT]
set macro_libs    [list \
  $lib_dir/fakeram_256x128.lib \
  $lib_dir/fakeram_256x64.lib]

# Pinned, so that placement repeats from run to run
set thread_count  [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# ==================================================================
# Floorplan
# ==================================================================

# Bounding box of the L. The northeast quarter belongs to the rear
# timing controller and is cut out of the die. Fixed at RTL freeze from
# the placed database of run P7 (11,164 um2 of cells and 13,343 um2 of
# macros), so that they fill 52% of the L's rows.
set outline_width   251.4
set outline_height  251.4
set notch_x         [expr {$outline_width / 2.0}]
set notch_y         [expr {$outline_height / 2.0}]
set site_name       asap7sc7p5t

# One row inside the die all round, so that the outer rails and their
# vias lie within the die
set core_margin     0.27

set die_outline [list \
  0.0             0.0 \
  $outline_width  0.0 \
  $outline_width  $notch_y \
  $notch_x        $notch_y \
  $notch_x        $outline_height \
  0.0             $outline_height]

set m $core_margin
set core_outline [list \
  $m                            $m \
  [expr {$outline_width - $m}]  $m \
  [expr {$outline_width - $m}]  [expr {$notch_y - $m}] \
  [expr {$notch_x - $m}]        [expr {$notch_y - $m}] \
  [expr {$notch_x - $m}]        [expr {$outline_height - $m}] \
  $m                            [expr {$outline_height - $m}]]
set core_area_um2 [expr {($outline_width - 2 * $m) * ($outline_height - 2 * $m)
  - ($outline_width - $notch_x) * ($outline_height - $notch_y)}]
unset m

# Utilization of the L on the placed database, before the tree
set util_target     0.52
set util_tolerance  0.03

# ==================================================================
# Macros
# ==================================================================

# DMA pins run along the whole west edge, so the macros stand back from
# it by a strip that carries the pin wires and no rows.
set macro_west_gap  10.0
set macro_halo      2.0
set channel_min     12.0

# Row groups, ordered west to east. Each pair faces its pins into a
# common channel. The south row is the north row mirrored about the
# engine band, so both rows turn their read data toward the band.
set macro_rows [dict create \
  north {pattern {u_ls[0-3]*} edge north flip 0} \
  south {pattern {u_ds[0-3]*} edge south flip 1}]

set ss_pattern  {u_ss*}
set bs_pattern  {u_bs*}

# Regions that each macro must lie in, as {x0 y0 x1 y1} in um
set w $outline_width
set h $outline_height
set macro_regions [dict create \
  {u_ls[0-3]*} [list $macro_west_gap [expr {$h - 84.0}] $notch_x $h] \
  {u_ds[0-3]*} [list $macro_west_gap 0.0 $notch_x 84.0] \
  {u_ss*}      [list $notch_x 0.0 [expr {$notch_x + 40.0}] 84.0] \
  {u_bs*}      [list [expr {$notch_x + 40.0}] 0.0 $w $notch_y]]

# Macros sit on the row and track grid, so they may stand up to 2 um off
# the lines of the plan's regions and keep-outs.
set region_slack 2.0

# Macros keep clear of these, as {name x0 y0 x1 y1}
set keepouts [list \
  [list west_pin_strip 0.0 0.0 $macro_west_gap $h] \
  [list engine_band    0.0 84.0 $notch_x [expr {$h - 84.0}]] \
  [list notch          $notch_x $notch_y $w $h]]

# Pin facing by instance, as seen in the placed layout
set macro_facing [dict create \
  u_ls0* east u_ls1* west u_ls2* east u_ls3* west \
  u_ds0* east u_ds1* west u_ds2* east u_ds3* west \
  u_ss*  east u_bs*  west]
set macro_flipped [dict create \
  u_ls* 0 u_ds* 1 u_ss* 1 u_bs* 0]

unset w h

# ==================================================================
# Pins
# ==================================================================

# Pins sit on the layer that runs across their edge: M4 (horizontal) on
# the west, east and notch-west edges, M5 (vertical) on the south and
# notch-south edges. They are the lowest such pair above the cells' own
# pin layers, and the tracks of both have a 48 nm pitch.
set pin_layer_vertical_edge    M4
set pin_layer_horizontal_edge  M5
set pin_depth                  0.240

# Pin spans along each edge, in um. The east pins stay below the blur
# store, the notch pins west of it, and the south pins east of the
# statistics store.
set pin_spans [dict create \
  west        [list 1.0 [expr {$outline_height - 1.0}]] \
  east        [list 1.0 [expr {$notch_y - 86.0}]] \
  notch_south [list [expr {$notch_x + 40.0}] [expr {$outline_width - 26.0}]] \
  south       [list [expr {$notch_x + 20.0}] [expr {$outline_width - 5.0}]]]

# Allowed edges by port, checked on the placed database
set pin_edges [dict create \
  {dma_*}         west \
  {panel_front_*} east \
  {panel_rear_*}  {notch_south notch_west} \
  {ahb_*}         south \
  {tap_*}         south \
  {tck}           south \
  {trst_n}        south \
  {scan_*}        south \
  {clk}           south \
  {rst_n}         south]
set south_pin_window [list [expr {$notch_x + 5.0}] [expr {$outline_width - 5.0}]]

# ==================================================================
# Tap cells
# ==================================================================

# The platform's rule: a tap every 25 um, which keeps every cell within
# the 30 um well-tie distance. Row pieces under 14 um beside a macro are
# removed, since they would get no tap.
set tap_master     TAPCELL_ASAP7_75t_L
set tap_distance   25
set row_min_width  14.0

# ==================================================================
# Power grid
# ==================================================================

set power_net        VDD
set ground_net       VSS
set top_supply_layer M9

# Bumps alternate VDD and VSS on a 50 um grid. The grid starts 10 um in
# from the southwest corner, which gives each 120 um arm of the L three
# columns or rows of bumps. Each bump lands on the top straps under its
# 16 um pad.
set bump_pitch   50.0
set bump_offset  10.0
set bump_pad     16.0

# Straps by layer: {width spacing pitch offset}, in um
set pdn_straps [dict create \
  M5 {0.120 0.072  5.40  0.300} \
  M6 {0.288 0.096  5.40  0.513} \
  M7 {0.544 0.160 10.80  1.000} \
  M8 {1.600 2.400  8.00  1.000} \
  M9 {1.600 2.400  8.00  1.000}]

# Closer V6 and V8 cuts break the kit's deck spacing
set pdn_cut_pitch [dict create \
  {M6 M7} 0.078 \
  {M8 M9} 0.114]

# The platform leaves M8 and M9 without resistance, which stops the drop
# analysis. These are the extraction rules' values.
set pdn_layer_resistance [dict create M8 8.4e-3 M9 8.9e-3]

set macro_grid_strap {0.120 0.072 2.16 0.600}
set macro_grid_halo  $macro_halo

# Static drop target at the workload's power, per rail
set ir_drop_target_pct 2.4
set macro_power_mw [dict create fakeram_256x128 4.5 fakeram_256x64 2.5]

# The drop estimate runs at the typical corner, as the sign-off check
# does, with the sheet and cut resistances that the check uses for the
# kit (ohms a square or a cut), since the kit's LEF states none. Until
# the workload gives the activity, every net toggles at this rate.
set drop_supply   0.70
set drop_activity 0.10
set drop_sheet_resistance [dict create \
  M1 1.268  M2 0.832  M3 0.654  M4 0.487  M5 0.463 \
  M6 0.380  M7 0.401  M8 0.401  M9 0.401 \
  V1 17.2   V2 17.2   V3 17.2   V4 11.8   V5 11.8 \
  V6 8.2    V7 8.2    V8 6.3]

# ==================================================================
# Placement
# ==================================================================

# M8 and M9 carry power only. Clock nets start on M4, as in the
# platform, to keep them off the crowded pin layers.
set signal_layers     M2-M7
set clock_layers      M4-M7
set top_signal_layer  M7

# Without a fanout limit, repair_design splits a net of thousands of
# loads (scan_en, the synchronous reset) into a chain of slew buffers
# some 2 ns long. Under the limit it builds a tree instead.
set max_fanout        24

# Global placement density over the free rows: their fill at 52% of the
# L, plus room for the hold buffers, the tree and repair
set density_addon     0.20

# Ports and tie cells. Inputs held by case analysis in the flow's
# constraints get their buffer by name.
set port_buffer        BUFx4_ASAP7_75t_L
set port_buffer_inset  1.0
set held_inputs        {scan_mode}
set repeater_distance  60.0

# Longest wire that repair leaves without a repeater, in um. In run C3 a
# BUFx2 port buffer drove 189 um of routed wire, most of it on M6, to one
# load in the statistics unit with 385 ps of slew at SS, and global-route
# estimates had put it within the slew margin. Slew grows faster than
# length, so at 100 um such a net stays under 385 x 100 / 189 = 204 ps,
# inside the limit less the repair margin.
set repair_wire_length 100.0
set tie_ports          {TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L}
set tie_separation     1.0

# Setup repair right after placement, so that placed timing is judged on
# sized cells and buffer trees rather than on repair_design's slew fixes
set place_repair_setup_margin 0.0

# SLVT views are loaded for repair, so that timing repair can swap the
# few cells of the worst paths to SLVT. Synthesis maps to LVT only, and the
# specification allows up to 32% of the instances in SLVT.
set repair_flavours   {SL}

# Scan: every plain flop has a scan twin of the same drive. Flops with an
# asynchronous reset have none and get a mux in front of D.
set scan_chains       16
set scan_flop_map [dict create \
  DFFHQNx1 SDFHx1  DFFHQNx2 SDFHx2  DFFHQNx3 SDFHx3 \
  DFFLQNx1 SDFLx1  DFFLQNx2 SDFLx2  DFFLQNx3 SDFLx3]
set scan_async_flops  {DFFASR*}
set scan_mux_master   AO22x1_ASAP7_75t_L
set scan_inv_master   INVx2_ASAP7_75t_L
set scan_out_buffer   BUFx2_ASAP7_75t_L

# A lockup latch is open in the half cycle after its source flop's
# capture edge closes it: low for a rising-edge flop, high for a
# falling-edge one.
set lockup_master       DLLx1_ASAP7_75t_R
set lockup_master_fall  DHLx1_ASAP7_75t_R

# First stages of the two-flop synchronizers, which no chain may end on
set sync_first_stage  {*stage1*}

# ==================================================================
# Clock tree
# ==================================================================

set route_dir  [expr {[info exists ::env(ROUTE_DIR)] ? $::env(ROUTE_DIR) : "build/route"}]

# Setup is repaired at SS and hold at FF. The macros have a typical view
# only, which stands in at both corners under its 10% derate.
set corners [dict create slow SS fast FF]

# The same bars as in placement
set dont_use_cells  {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# The tree runs mostly on M5 (about 19 ohm/um). The platform's clock
# wire estimate of 51 ohm/um would overstate its insertion delay.
set clock_wire_layer  M5

# One strong buffer size for the whole tree keeps the insertion delay
# near 300 ps at SS in LVT and the clock pin slew well under 60 ps.
set clock_buffer      BUFx12_ASAP7_75t_L
set clock_root_buffer BUFx12_ASAP7_75t_L

# Clock pin slew at SS, in ps, above which a register leaves its leaf
# for a buffer of its own. Sign-off allows 60 ps at TT, and the split
# registers of run C1 were wire-bound, about 10% slower at SS than at TT.
set clock_slew_split  50

# The tree builder would give the macros a tree of their own, clocked
# well ahead of the registers. Their clock pins are taken off the net
# for the build and then hung on the register tree, one level higher up
# while they arrive more than the given time (ps) after its mean.
set macro_clock_pin   clk
set macro_clock_late  10

# Hold is repaired at FF with room for the difference between the
# placement estimate and the extracted wires, in ps. A margin of 12 left
# -7 ps after extraction in run C1.
set hold_margin       20

# ==================================================================
# Global route
# ==================================================================

# Capacity held back on each layer for the detailed router. The trial
# route of the placed design filled a third of M2 and M3 and under a
# fifth of M4 to M7 at the platform's 0.25, so the two pin layers keep
# more in reserve and their wires move up to free tracks.
set layer_adjustments [dict create \
  M2 0.45  M3 0.35  M4 0.25  M5 0.25  M6 0.25  M7 0.25]

# repair_design works on global route estimates, which read slew and
# capacitance low against the extracted wires. Run C1 finished with 128
# pins over the SS slew limit at a slew margin of 0, run C2 with six port
# nets up to 18% over it at 20%. A margin of 40% buffered so many nets
# that setup fell to -80 ps at global route (run C3a).
set repair_slew_margin 20
set repair_cap_margin  20

# Setup is repaired with room for extraction, which read 5 ps worse than
# global route on run C2
set repair_setup_margin 10

# Detailed routing starts only from a global route without overflow and
# with setup at SS no worse than this, in ps. Setup has come out 20 to
# 45 ps better after detailed routing than at global route.
set route_setup_floor  -50.0

# ==================================================================
# Detailed route
# ==================================================================

# Fill and decap go in before detailed routing, so that the router sees
# their M1 shapes. Decap added after routing can break spacing to wires.
# Each gap takes fill of its neighbours' threshold implant, so these are
# used in every flavour of the netlist.
set fill_cells  {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5}

# ==================================================================
# ECO
# ==================================================================

# The routed database is repaired on its own extraction, which matched
# the sign-off slew and slack to the tenth of a ps on run C3. The margins
# cover the new wires, which the repair only estimates.
set eco_slew_margin  10
set eco_cap_margin   10
set eco_setup_margin 5
set eco_hold_margin  2

# Hold swaps take only a cell whose output has this much setup slack at SS
set eco_hold_swap_setup  30
set eco_hold_swap_rounds 3

# Port registers may lie 45.45 ps from the mean clock arrival at sign-off
# (5% of the period). The flow's late arrival carries the 5% derate, so
# the target keeps about 4 ps in hand.
set eco_port_skew_target 43
set eco_port_skew_levels 2

# A detailed route of the touched nets alone is stopped above this many
# markers, three times the peak of a full route of the block (16,100 in
# run C3), and every wire is then routed again on its guides
set eco_marker_limit 50000

# ==================================================================
# Finish
# ==================================================================

# The fakeram macros have no layout in the kit
set gds_allow_empty  {fakeram_.*}

set rcx_rules  $platform_dir/rcx_patterns.rules
