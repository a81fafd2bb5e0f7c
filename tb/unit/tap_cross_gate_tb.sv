// ------------------------------------------------------------------
// tap_cross_gate_tb.sv
// Fabric reset against both sides of the TAP crossing
// ------------------------------------------------------------------

`timescale 1ps/1ps

module tap_cross_gate_tb;

  localparam int CLK_PERIOD  = 909;
  localparam int TCK_PERIOD  = 20000;
  localparam int COMMAND_LAG = TCK_PERIOD / 10;
  localparam int SETTLE      = 5000;
  localparam int BIST_CYCLES = 8;

  // edges counted from the first after the rst_n rise
  localparam int OUTCOME_EDGE   = 11;
  localparam int LIVENESS_EDGE  = 13;
  localparam int LIVENESS_CHECK = 19;

  localparam int EXPECT_ABORT  = 0;
  localparam int EXPECT_RUN    = 1;
  localparam int EXPECT_EITHER = 2;

  localparam int STOPPED_CASES = 4;
  localparam int RUNNING_CASES = 5;
  localparam int CASES         = STOPPED_CASES + RUNNING_CASES;

  function automatic string case_name(input int which);
    if (which < STOPPED_CASES) begin
      return $sformatf("tck stopped, edge %0d", which + 1);
    end
    return $sformatf("tck running, edge %0d", which - STOPPED_CASES + 1);
  endfunction

  // ================================================================
  // Clocks
  // ================================================================

  logic clk = 1'b0;
  logic tck = 1'b0;
  bit   tck_enable = 0;

  initial begin
    forever begin
      clk = 1'b1;
      #(CLK_PERIOD / 2);
      clk = 1'b0;
      #(CLK_PERIOD - CLK_PERIOD / 2);
    end
  end

  // A rising edge follows at once when tck_enable rises, so the trials
  // set the phase of tck against clk. Clearing it stops tck low.
  always begin
    wait (tck_enable);
    tck = 1'b1;
    #(TCK_PERIOD / 2);
    tck = 1'b0;
    #(TCK_PERIOD / 2);
  end

  // ================================================================
  // Crossing
  // ================================================================

  logic         trst_n;
  logic         rst_n;
  logic         rst_sync_n;
  logic         command_valid;
  logic [1:0]   command;
  logic         acknowledge;
  logic [103:0] snapshot;
  logic         request;
  logic         reset_busy;
  logic         command_start;
  logic [3:0]   control_status;
  logic [102:0] result;
  logic         bist_start;
  logic         bist_reject;
  logic         bist_busy;
  logic         bist_done;

  tdls_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (1'b0),
    .rst_sync_n (rst_sync_n)
  );

  // The crossing before the reset busy flag has no such port on either
  // side, and the run script then defines RESET_BUSY_ABSENT.
`ifdef RESET_BUSY_ABSENT
  assign reset_busy = 1'b0;
`endif

  tap_command_tck u_command_tck (
    .tck            (tck),
    .trst_n         (trst_n),
    .rst_n          (rst_n),
    .scan_mode      (1'b0),
    .command_valid  (command_valid),
    .command        (command),
    .acknowledge    (acknowledge),
    .snapshot       (snapshot),
    .request        (request),
`ifndef RESET_BUSY_ABSENT
    .reset_busy     (reset_busy),
`endif
    .command_start  (command_start),
    .control_status (control_status),
    .result         (result)
  );

  tap_command_clk u_command_clk (
    .clk            (clk),
    .rst_sync_n     (rst_sync_n),
    .request        (request),
`ifndef RESET_BUSY_ABSENT
    .reset_busy     (reset_busy),
`endif
    .command_start  (command_start),
    .acknowledge    (acknowledge),
    .snapshot       (snapshot),
    .bist_start     (bist_start),
    .bist_reject    (bist_reject),
    .bist_busy      (bist_busy),
    .bist_done      (bist_done),
    .bist_pass      (1'b1),
    .bist_fail_map  (10'h000),
    .bist_fail_addr (90'h0)
  );

  // ================================================================
  // BIST stand-in
  // ================================================================

  int run_count;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      bist_busy <= 1'b0;
      bist_done <= 1'b0;
      run_count <= 0;
    end else if (bist_start & ~bist_busy) begin
      bist_busy <= 1'b1;
      bist_done <= 1'b0;
      run_count <= BIST_CYCLES;
    end else if (bist_busy) begin
      run_count <= run_count - 1;
      if (run_count == 1) begin
        bist_busy <= 1'b0;
        bist_done <= 1'b1;
      end
    end
  end

  assign bist_reject = bist_start & bist_busy;

  // ================================================================
  // Monitors
  // ================================================================

  int starts          = 0;
  int starts_rejected = 0;
  int starts_unknown  = 0;
  int request_rises   = 0;
  bit watching        = 0;

  always @(posedge clk) begin
    if (watching) begin
      if (bist_start === 1'b1) begin
        starts++;
        if (bist_busy) begin
          starts_rejected++;
        end
      end else if (bist_start !== 1'b0) begin
        starts_unknown++;
      end
    end
  end

  always @(posedge request) begin
    if (watching && request === 1'b1) begin
      request_rises++;
    end
  end

  // ================================================================
  // Changes next to clock edges
  // ================================================================

  // Counted at the ports, which drive the first synchronizer stages of
  // the clk side directly. clk rises at multiples of its period.
  localparam int NEAR_CLK = 6;
  localparam int NEAR_TCK = 20;

  localparam int RESET_FALL_CLK   = 0;
  localparam int RESET_RISE_CLK   = 1;
  localparam int BUSY_FALL_CLK    = 2;
  localparam int REQUEST_RISE_CLK = 3;
  localparam int REQUEST_FALL_CLK = 4;
  localparam int RESET_RISE_TCK   = 5;
  localparam int KINDS            = 6;

  function automatic string kind_name(input int kind);
    case (kind)
      RESET_FALL_CLK:   return "rst_n fall at clk";
      RESET_RISE_CLK:   return "rst_n rise at clk";
      BUSY_FALL_CLK:    return "reset_busy fall at clk";
      REQUEST_RISE_CLK: return "request rise at clk";
      REQUEST_FALL_CLK: return "request fall at clk";
      default:          return "rst_n rise at tck";
    endcase
  endfunction

  int     near_before [KINDS];
  int     near_after  [KINDS];
  longint reset_rise_time = -64'sd1_000_000;
  longint tck_rise_time   = -64'sd1_000_000;

  task automatic note_clk(input int kind);
    int phase;
    phase = int'($time % CLK_PERIOD);
    if (phase <= NEAR_CLK) begin
      near_after[kind]++;
    end
    if (phase > 0 && CLK_PERIOD - phase <= NEAR_CLK) begin
      near_before[kind]++;
    end
  endtask

  always @(rst_n) begin
    if (watching && rst_n === 1'b0) begin
      note_clk(RESET_FALL_CLK);
    end
    if (watching && rst_n === 1'b1) begin
      note_clk(RESET_RISE_CLK);
      reset_rise_time = $time;
      if ($time - tck_rise_time <= NEAR_TCK) begin
        near_after[RESET_RISE_TCK]++;
      end
    end
  end

  always @(posedge tck) begin
    tck_rise_time = $time;
    if (watching && $time - reset_rise_time <= NEAR_TCK && $time > reset_rise_time) begin
      near_before[RESET_RISE_TCK]++;
    end
  end

  always @(negedge reset_busy) begin
    if (watching) begin
      note_clk(BUSY_FALL_CLK);
    end
  end

  always @(request) begin
    if (watching && request === 1'b1) begin
      note_clk(REQUEST_RISE_CLK);
    end
    if (watching && request === 1'b0) begin
      note_clk(REQUEST_FALL_CLK);
    end
  end

  // ================================================================
  // Checks
  // ================================================================

  int    errors = 0;
  int    checks = 0;
  int    trials = 0;
  int    failed = 0;
  int    case_trials  [CASES];
  int    case_failed  [CASES];
  int    case_aborted [CASES];
  int    case_run     [CASES];
  int    trial_errors;
  int    test_case;
  string trial_text;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      if (trial_errors == 0 && case_failed[test_case] < 3) begin
        $display("ERROR %s, %s, at %0t ps: %s", case_name(test_case), trial_text, $time, message);
      end
      trial_errors++;
    end
  endtask

  task automatic wait_until(input longint when);
    if (when > $time) begin
      #(when - $time);
    end
  endtask

  // The first clk edge at or after a time, from one known edge
  function automatic longint clk_edge_after(input longint known, input longint when);
    longint cycles;
    cycles = (when - known + CLK_PERIOD - 1) / CLK_PERIOD;
    return known + cycles * CLK_PERIOD;
  endfunction

  // A command updated at a tck edge is offered after the edge before,
  // as the TAP data register offers it.
  task automatic offer_start(input longint edge_before, input longint edge_update);
    wait_until(edge_before + COMMAND_LAG);
    command_valid = 1'b1;
    command       = 2'b01;
    wait_until(edge_update + COMMAND_LAG);
    command_valid = 1'b0;
    command       = 2'b00;
  endtask

  // ================================================================
  // Trial steps
  // ================================================================

  // Test reset clears the status, so that an outcome belongs to the
  // command under test alone. tck is stopped here.
  task automatic begin_trial(input int which, input string text);
    test_case    = which;
    trial_text   = text;
    trial_errors = 0;
    trials++;
    case_trials[which]++;
    #(TCK_PERIOD / 4);
    trst_n = 1'b0;
    #(TCK_PERIOD / 4);
    trst_n = 1'b1;
    #(TCK_PERIOD / 2 + CLK_PERIOD);
    starts          = 0;
    starts_rejected = 0;
    starts_unknown  = 0;
    request_rises   = 0;
    watching        = 1;
  endtask

  task automatic judge(input int expected, input bit request_expected);
    bit started;
    bit aborted;
    bit acknowledged;
    started      = starts > 0;
    aborted      = control_status[2];
    acknowledged = control_status[1];
    check((^{request, control_status, result}) !== 1'bx, "unknown TAP side output");
    check(starts_unknown == 0, "unknown bist_start");
    check(!control_status[0], $sformatf("still pending, status %b", control_status));
    check(starts <= 1, $sformatf("%0d BIST starts for one command", starts));
    check(starts_rejected == 0, "BIST start while BIST busy");
    check(!(started && aborted), "BIST started and the command reported aborted");
    check(aborted && !started && !acknowledged || started && acknowledged && !aborted,
          $sformatf("neither aborted without a run nor run and acknowledged: %0d starts, status %b",
                    starts, control_status));
    if (acknowledged) begin
      check(result[0] && !control_status[3],
            $sformatf("acknowledged start with busy %b, refused %b", result[0], control_status[3]));
    end
    if (expected == EXPECT_ABORT) begin
      check(aborted && !started, $sformatf("expected aborted: %0d starts, status %b", starts, control_status));
    end
    if (expected == EXPECT_RUN) begin
      check(started && acknowledged, $sformatf("expected run: %0d starts, status %b", starts, control_status));
    end
    if (request_expected) begin
      check(request_rises > 0, "no request raised ahead of the reset edge");
    end
    if (aborted) begin
      case_aborted[test_case]++;
    end
    if (acknowledged) begin
      case_run[test_case]++;
    end
  endtask

  // A start well after the reset must be carried out and acknowledged,
  // so that no trial passes by aborting everything.
  task automatic liveness(input longint first_edge);
    starts = 0;
    offer_start(first_edge + (LIVENESS_EDGE - 2) * TCK_PERIOD, first_edge + (LIVENESS_EDGE - 1) * TCK_PERIOD);
    wait_until(first_edge + (LIVENESS_CHECK - 1) * TCK_PERIOD + SETTLE);
    check(starts == 1 && control_status == 4'b0010 && result[0],
          $sformatf("later start: %0d starts, status %b, busy %b", starts, control_status, result[0]));
  endtask

  task automatic end_trial();
    tck_enable = 0;
    #(TCK_PERIOD);
    watching = 0;
    if (trial_errors != 0) begin
      failed++;
      case_failed[test_case]++;
    end
  endtask

  // ================================================================
  // Trial with tck stopped across the pulse
  // ================================================================

  // tck stops about ahead clk cycles before the fall of rst_n and
  // restarts about behind cycles after its rise, phase ps ahead of a clk
  // edge.
  // rst_n changes offset ps after a clk edge. Edge 0 is the last before
  // the stop. With behind at 0, edge 1 follows the rise by phase ps
  // instead, inside or outside its recovery window.
  task automatic trial_stopped(input int update_edge, input int low_cycles, input int ahead, input int behind,
                               input int phase, input int offset);
    longint known;
    longint edge_zero;
    longint fall;
    longint rise;
    longint first_edge;
    int     expected;
    begin_trial(update_edge - 1, $sformatf("low %0d clk, stopped %0d and %0d clk, phase %0d, offset %0d",
                                           low_cycles, ahead, behind, phase, offset));

    @(posedge clk);
    known     = $time;
    edge_zero = known + CLK_PERIOD / 2 + 2 * TCK_PERIOD;
    wait_until(known + CLK_PERIOD / 2);
    tck_enable = 1;

    if (update_edge == 1) begin
      wait_until(edge_zero + COMMAND_LAG);
      command_valid = 1'b1;
      command       = 2'b01;
    end
    wait_until(edge_zero + TCK_PERIOD / 4);
    tck_enable = 0;

    fall       = clk_edge_after(known, edge_zero + TCK_PERIOD / 2 + ahead * CLK_PERIOD) + offset;
    rise       = fall + low_cycles * CLK_PERIOD;
    first_edge = behind == 0 ? rise + phase : clk_edge_after(known, rise + behind * CLK_PERIOD) - phase;
    wait_until(fall);
    rst_n = 1'b0;
    wait_until(rise);
    rst_n = 1'b1;
    wait_until(first_edge);
    tck_enable = 1;

    if (update_edge == 1) begin
      wait_until(first_edge + COMMAND_LAG);
      command_valid = 1'b0;
      command       = 2'b00;
    end else begin
      offer_start(first_edge + (update_edge - 2) * TCK_PERIOD, first_edge + (update_edge - 1) * TCK_PERIOD);
    end

    // interface 5.1: aborted up to the third edge, run from the fourth
    // unless tck restarts at the rise
    if (update_edge <= 3) begin
      expected = EXPECT_ABORT;
    end else begin
      expected = behind == 0 ? EXPECT_EITHER : EXPECT_RUN;
    end
    wait_until(first_edge + (OUTCOME_EDGE - 1) * TCK_PERIOD + SETTLE);
    judge(expected, update_edge <= 2);

    liveness(first_edge);
    end_trial();
  endtask

  // ================================================================
  // Trial with tck running
  // ================================================================

  // rst_n rises lead ps ahead of the reference edge, counted as edge 1,
  // and a clk edge follows that edge by phase ps. A negative lead puts
  // the rise after the reference edge, as a rise inside its recovery
  // window acts.
  task automatic trial_running(input int update_edge, input int low, input int lead, input int phase);
    int     edges_ahead;
    longint known;
    longint reference;
    longint start;
    int     expected;
    begin_trial(STOPPED_CASES + update_edge - 1,
                $sformatf("low %0d ps, lead %0d ps, phase %0d ps", low, lead, phase));

    @(posedge clk);
    known       = $time;
    edges_ahead = 2 + (low + (lead > 0 ? lead : 0) + TCK_PERIOD - 1) / TCK_PERIOD;
    reference   = clk_edge_after(known, known + edges_ahead * TCK_PERIOD + phase + CLK_PERIOD) - phase;
    start       = reference - edges_ahead * TCK_PERIOD;
    wait_until(start);
    tck_enable = 1;

    fork
      begin
        wait_until(reference - lead - low);
        rst_n = 1'b0;
        wait_until(reference - lead);
        rst_n = 1'b1;
      end
      offer_start(reference + (update_edge - 2) * TCK_PERIOD, reference + (update_edge - 1) * TCK_PERIOD);
    join

    // Away from the recovery window of the reference edge the edges of
    // interface 5.1 hold. Each rst_n pin of the TAP side sees the rise 10
    // to 20 ps late in the gate netlist, 0 ps in RTL.
    if (lead > 40) begin
      expected = update_edge <= 3 ? EXPECT_ABORT : EXPECT_RUN;
    end else if (lead < 0) begin
      expected = update_edge <= 4 ? EXPECT_ABORT : EXPECT_RUN;
    end else begin
      expected = EXPECT_EITHER;
    end
    wait_until(reference + (OUTCOME_EDGE - 1) * TCK_PERIOD + SETTLE);
    judge(expected, 1'b0);

    liveness(reference);
    end_trial();
  endtask

  // ================================================================
  // Stimulus
  // ================================================================

  int stopped_low    [2] = '{4, 61};
  int running_low    [2] = '{4 * TCK_PERIOD, 137000};
  int stopped_ahead  [5] = '{50, 500, 50,  173, 50};
  int stopped_behind [5] = '{50, 50,  500, 311, 0};
  int pulse_offset   [9] = '{0, 2, -2, 4, -4, 8, -8, 300, 601};

  initial begin
    #(64'd20_000_000_000);
    $display("FAIL tap_cross_gate_tb: timeout");
    $finish;
  end

  initial begin
    int restart_phase;
    int fine_step;
    for (int which = 0; which < CASES; which++) begin
      case_trials[which]  = 0;
      case_failed[which]  = 0;
      case_aborted[which] = 0;
      case_run[which]     = 0;
    end
    for (int kind = 0; kind < KINDS; kind++) begin
      near_before[kind] = 0;
      near_after[kind]  = 0;
    end
    test_case    = 0;
    trial_text   = "initial reset";
    trial_errors = 0;

    // both resets with both clocks running
    trst_n        = 1'b0;
    rst_n         = 1'b0;
    command_valid = 1'b0;
    command       = 2'b00;
    tck_enable    = 1;
    #(8 * TCK_PERIOD);
    rst_n  = 1'b1;
    trst_n = 1'b1;
    #(8 * TCK_PERIOD + TCK_PERIOD / 4);
    tck_enable = 0;
    #(TCK_PERIOD);

    // The request and busy changes of the TAP side reach the clk side 30
    // to 40 ps after a tck edge, so the fine phases reach past them.
    for (int low_index = 0; low_index < 2; low_index++) begin
      for (int pair = 0; pair < 5; pair++) begin
        for (int update_edge = 1; update_edge <= 4; update_edge++) begin
          for (int step = 0; step < 16; step++) begin
            if (stopped_behind[pair] == 0) begin
              restart_phase = 5 * step - 30;
            end else begin
              restart_phase = step < 12 ? 4 * step + 10 : 211 * step % CLK_PERIOD;
            end
            trial_stopped(update_edge, stopped_low[low_index], stopped_ahead[pair], stopped_behind[pair],
                          restart_phase, pulse_offset[(step + pair) % 9]);
          end
        end
      end
    end

    // Only a command at edge 4 or 5 meets a TAP side out of reset, so the
    // earlier edges take half the steps.
    for (int low_index = 0; low_index < 2; low_index++) begin
      for (int update_edge = 1; update_edge <= 5; update_edge++) begin
        fine_step = update_edge >= 4 ? 2 : 4;
        for (int lead = -30; lead <= 50; lead += fine_step) begin
          trial_running(update_edge, running_low[low_index], lead, (lead / fine_step) % 2 == 0 ? 137 : 604);
        end
        for (int phase = -10; phase < CLK_PERIOD - 10; phase += (phase < 70 ? fine_step : 113)) begin
          trial_running(update_edge, running_low[low_index], (phase / fine_step) % 2 == 0 ? 300 : 9001, phase);
        end
      end
    end

    // every kind of change must have met a clk or tck edge from both sides
    for (int kind = 0; kind < KINDS; kind++) begin
      checks++;
      if (near_before[kind] == 0 || near_after[kind] == 0) begin
        errors++;
        $display("ERROR %s: no change next to an edge on one side", kind_name(kind));
      end
      $display("%-24s %4d changes up to %0d ps before an edge, %4d up to %0d ps after", kind_name(kind),
               near_before[kind], kind == RESET_RISE_TCK ? NEAR_TCK : NEAR_CLK, near_after[kind],
               kind == RESET_RISE_TCK ? NEAR_TCK : NEAR_CLK);
    end

    for (int which = 0; which < CASES; which++) begin
      $display("%-22s %4d of %4d trials failed, %4d aborted, %4d run", case_name(which), case_failed[which],
               case_trials[which], case_aborted[which], case_run[which]);
    end
    if (errors == 0) begin
      $display("PASS tap_cross_gate_tb: %0d trials, %0d checks", trials, checks);
    end else begin
      $display("FAIL tap_cross_gate_tb: %0d of %0d trials failed, %0d of %0d checks", failed, trials, errors, checks);
    end
    $finish;
  end

endmodule
