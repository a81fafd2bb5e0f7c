// ------------------------------------------------------------------
// tap_top.sv
// IEEE 1149.1 TAP with BIST command crossing
// ------------------------------------------------------------------

module tap_top (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tap_tms,
  input  logic        tap_tdi,
  output logic        tap_tdo,

  input  logic        rst_n,
  input  logic        scan_mode,

  input  logic        clk,
  input  logic        rst_sync_n,
  output logic        bist_start,
  input  logic        bist_reject,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic        bist_pass,
  input  logic [9:0]  bist_fail_map,
  input  logic [89:0] bist_fail_addr
);

  logic         test_logic_reset;
  logic         capture_ir;
  logic         shift_ir;
  logic         update_ir;
  logic         capture_dr;
  logic         shift_dr;
  logic         update_dr;
  logic         command_valid;
  logic [1:0]   command;
  logic [3:0]   control_status;
  logic [102:0] result;
  logic         request;
  logic         reset_busy;
  logic         command_start;
  logic         acknowledge;
  logic [103:0] snapshot;

  // ================================================================
  // Controller
  // ================================================================

  tap_controller u_controller (
    .tck              (tck),
    .trst_n           (trst_n),
    .tms              (tap_tms),
    .test_logic_reset (test_logic_reset),
    .capture_ir       (capture_ir),
    .shift_ir         (shift_ir),
    .update_ir        (update_ir),
    .capture_dr       (capture_dr),
    .shift_dr         (shift_dr),
    .update_dr        (update_dr)
  );

  // ================================================================
  // Instruction and data registers
  // ================================================================

  tap_registers u_registers (
    .tck              (tck),
    .trst_n           (trst_n),
    .tdi              (tap_tdi),
    .tdo              (tap_tdo),
    .test_logic_reset (test_logic_reset),
    .capture_ir       (capture_ir),
    .shift_ir         (shift_ir),
    .update_ir        (update_ir),
    .capture_dr       (capture_dr),
    .shift_dr         (shift_dr),
    .update_dr        (update_dr),
    .control_status   (control_status),
    .result           (result),
    .command_valid    (command_valid),
    .command          (command)
  );

  // ================================================================
  // BIST command crossing
  // ================================================================

  tap_command_tck u_command_tck (
    .tck            (tck),
    .trst_n         (trst_n),
    .rst_n          (rst_n),
    .scan_mode      (scan_mode),
    .command_valid  (command_valid),
    .command        (command),
    .acknowledge    (acknowledge),
    .snapshot       (snapshot),
    .request        (request),
    .reset_busy     (reset_busy),
    .command_start  (command_start),
    .control_status (control_status),
    .result         (result)
  );

  tap_command_clk u_command_clk (
    .clk            (clk),
    .rst_sync_n     (rst_sync_n),
    .request        (request),
    .reset_busy     (reset_busy),
    .command_start  (command_start),
    .acknowledge    (acknowledge),
    .snapshot       (snapshot),
    .bist_start     (bist_start),
    .bist_reject    (bist_reject),
    .bist_busy      (bist_busy),
    .bist_done      (bist_done),
    .bist_pass      (bist_pass),
    .bist_fail_map  (bist_fail_map),
    .bist_fail_addr (bist_fail_addr)
  );

endmodule
