# ------------------------------------------------------------------
# tenaya_dls.common.toml
# Sign-off settings shared by the release configurations
# ------------------------------------------------------------------

# ==================================================================
# Modes
# ==================================================================

[[mode]]
name = "func"
sdc  = ["constraints/tenaya_dls_func.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/tenaya_dls_bist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tenaya_dls_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/tenaya_dls_capture.sdc"]

# ==================================================================
# Macros
# ==================================================================

[[macro]]
name  = "fakeram_256x128"
model = ["tb/fakeram_stuck.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/fakeram_stuck.sv"]

# ==================================================================
# Scan
# ==================================================================

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and lockup latches are inserted after synthesis"

# ==================================================================
# Ports beyond the locked budgets
# ==================================================================

# The tester drives and samples every non-clock port with the scan budget
# in the scan modes, since tck is then in phase with clk.
[[timing.port]]
name      = "*"
modes     = ["shift", "capture"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# clocks and resets
[[timing.port]]
name   = "*"
driver = "BUFx4_ASAP7_75t_R"

# The chains carry no data in func and bist; their ports get the DMA budget
[[timing.port]]
name      = "scan_*"
modes     = ["func", "bist"]
input_ns  = [0.0, 0.36]
output_ns = [0.0, 0.36]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# ==================================================================
# Crossings
# ==================================================================

# In the scan modes scan_mode bypasses the reset synchronizers, and the
# constraints time both resets as data with the scan budget against clk.
# The tester runs tck in phase with clk there, so rst_n reaches the tck
# side on the same edges.
[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift", "capture"]
reason = "in the scan modes clk and tck run in phase from the tester, and rst_n, timed with the scan budget, reaches the tck side through its reset bypass on the same edges"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func", "bist"]
reason = "rst_n enters clk through the two-flop reset synchronizer, and tck through the TAP side's capture flop, which it clears asynchronously and which only a two-flop synchronizer on tck reads, and through the TAP side's reset busy chain, which it sets asynchronously; the TAP side's registers read that synchronizer's output"

[[crossing]]
scheme = "other"
from   = ["trst_n"]
modes  = ["func", "bist"]
reason = "trst_n clears the TAP flops asynchronously as IEEE 1149.1 allows; a release that races a tck edge is made safe by TMS high (interface specification, section 5.2)"

[[crossing]]
scheme = "synchroniser"
from   = ["u_tap.u_command_tck.request_q_reg", "u_tap.u_command_clk.acknowledge_q_reg"]
reason = "four-phase request and acknowledge of a TAP BIST command, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_tap.u_command_tck.u_fabric_reset.busy[3]_reg"]
reason = "the TAP side's reset busy flag, which falls at the first tck edge at which the TAP side is out of a fabric reset, through a two-flop synchronizer; the clk side takes no request while it is high"

[[crossing]]
scheme = "qualified"
from   = ["u_tap.u_command_tck.start_q_reg"]
reason = "the start bit is loaded with the request and held while it is high; the clk side takes it only on its synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_tap.u_command_clk.snapshot_q[*]_reg"]
reason = "the snapshot is loaded a cycle before the acknowledge rises and held until it falls; the tck side loads its result only on its synchronized acknowledge"

# ==================================================================
# Netlist structure
# ==================================================================

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches that scan insertion puts where a chain changes clock branch or domain"

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]",
          "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]",
          "dma_blur_data[28]", "dma_blur_data[29]", "dma_blur_data[30]", "dma_blur_data[31]"]
reason = "SEQ and NONSEQ are served alike; no register field uses these write-data bits, and a blur beat's bits 31 to 28 are zero (interface specification, sections 2.3 and 3)"

# Synthesis keeps no register under any of the names by which the RTL
# knows these, since it merges registers that equal others and replaces
# registers that load only a constant by the constant. Among them are the
# four copies of the line-store requests, which load the same values,
# busy_q of bist_ctrl, which equals its collar copies, rdata_q [29:28],
# which equal [30], the lane copies of the filters' Booth negate bits,
# bits of the size copies, and bits 3 to 12 of the TAP's BIST snapshot.
# The list holds the RTL registers that the rtl check found without a
# partner on C6 (run T-C6a), each absent by name from the synthesized
# netlist; with it the check passes (run T-C6d). What they feed rests on
# the check's random runs.
[[retimed]]
registers = [
  "bist_busy",
  "ls_addr",
  "ls_ce",
  "ls_we",
  "u_bist.u_march.issuing_q",
  "u_bist.u_march.read_d2",
  "u_eng.beat_index_copy",
  "u_eng.floor_negate",
  "u_eng.g_correct[0].u_correct.floor_pair",
  "u_eng.g_correct[0].u_correct.gain_negate",
  "u_eng.g_correct[0].u_correct.gain_pair",
  "u_eng.g_correct[1].u_correct.blur_pass_1",
  "u_eng.g_correct[1].u_correct.floor_pair",
  "u_eng.g_correct[1].u_correct.gain_negate",
  "u_eng.g_correct[1].u_correct.gain_pair",
  "u_eng.u_hfilt.g_lane[0].lane_negate",
  "u_eng.u_hfilt.g_lane[1].lane_negate",
  "u_eng.u_hfilt.g_lane[1].u_fir.pair",
  "u_eng.u_hfilt.g_lane[1].u_fir.u_tree.g_level[6].g_column[1].out",
  "u_eng.u_point_flags.stage",
  "u_eng.u_vfilt.g_lane[0].lane_negate",
  "u_eng.u_vfilt.g_lane[1].lane_negate",
  "u_eng.u_vfilt.g_lane[1].u_fir.pair",
  "u_eng.u_vfilt.g_lane[1].u_fir.u_tree.g_level[6].g_column[1].out",
  "u_fs.last_column",
  "u_fs.last_group",
  "u_fs.last_row",
  "u_fs.last_x",
  "u_fs.last_y",
  "u_fs.u_pixel.g_channel[0].u_channel.shift_1",
  "u_fs.u_pixel.g_channel[0].u_channel.shift_2",
  "u_fs.u_pixel.g_channel[1].u_channel.product_rows",
  "u_fs.u_pixel.g_channel[1].u_channel.shift_1",
  "u_fs.u_pixel.g_channel[1].u_channel.shift_2",
  "u_fs.u_pixel.g_channel[2].u_channel.product_rows",
  "u_fs.u_recip.s5_digit_bits",
  "u_fs.u_recip.s5_seed",
  "u_regs.u_ahb.rdata_q",
  "u_stat.last_x",
  "u_stat.last_y",
  "u_tap.result",
  "u_tap.snapshot"
]
reason    = "synthesis merges registers that equal others and replaces registers that load only a constant by that constant"
