// ------------------------------------------------------------------
// tap_gate_tb.sv
// Fabric reset against tck edges, TAP command side
// ------------------------------------------------------------------

`timescale 1ps/1ps

module tap_gate_tb;

  localparam int TCK_PERIOD = 20000;
  localparam int RST_LENGTH = 5000;
  localparam int SETTLE     = 5000;

  // rst_n falls this far ahead of the edge under test, in steps
  localparam int LEAD_FIRST = -40;
  localparam int LEAD_LAST  = 300;
  localparam int LEAD_STEP  = 2;

  localparam int CASE_PENDING     = 0;
  localparam int CASE_ACKNOWLEDGE = 1;
  localparam int CASE_COMMAND     = 2;

  function automatic string case_name(input int which);
    case (which)
      CASE_PENDING:     return "request pending";
      CASE_ACKNOWLEDGE: return "acknowledge at the edge";
      default:          return "command at the edge";
    endcase
  endfunction

  // ================================================================
  // Command side
  // ================================================================

  logic         tck = 1'b0;
  logic         trst_n;
  logic         rst_n;
  logic         command_valid;
  logic [1:0]   command;
  logic         acknowledge;
  logic [103:0] snapshot;
  logic         request;
  logic         command_start;
  logic [3:0]   control_status;
  logic [102:0] result;

  always #(TCK_PERIOD / 2) tck = ~tck;

  tap_command_tck dut (
    .tck            (tck),
    .trst_n         (trst_n),
    .rst_n          (rst_n),
    .scan_mode      (1'b0),
    .command_valid  (command_valid),
    .command        (command),
    .acknowledge    (acknowledge),
    .snapshot       (snapshot),
    .request        (request),
    .command_start  (command_start),
    .control_status (control_status),
    .result         (result)
  );

  // ================================================================
  // Checks
  // ================================================================

  int errors   = 0;
  int checks   = 0;
  int edges    = 0;
  int trials   = 0;
  int failed   = 0;
  int case_trials [3] = '{0, 0, 0};
  int case_failed [3] = '{0, 0, 0};
  int lead_low    [3] = '{0, 0, 0};
  int lead_high   [3] = '{0, 0, 0};
  int case_errors [3] = '{0, 0, 0};
  int test_case;
  int lead;
  bit bad_expectation = 0;

  // the snapshot that an acknowledge in this trial delivers
  logic [102:0] result_new;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      case_errors[test_case]++;
      if (case_errors[test_case] <= 4) begin
        $display("ERROR %s, rst_n %0d ps ahead of the edge, at %0t ps: %s", case_name(test_case), lead, $time, message);
      end
    end
  endtask

  // ================================================================
  // Invariants at each tck edge
  // ================================================================

  // The outputs are sampled well after each rising edge and compared
  // with the sample of the edge before.
  logic         old_request;
  logic [3:0]   old_status;
  logic [102:0] old_result;
  bit           watching = 0;

  always @(posedge tck) begin
    logic         new_request;
    logic [3:0]   new_status;
    logic [102:0] new_result;
    logic         acknowledged;
    logic         aborted;
    #(SETTLE);
    new_request = request;
    new_status  = control_status;
    new_result  = result;
    if (watching) begin
      edges++;
      acknowledged = new_status[1] & ~old_status[1];
      aborted      = new_status[2] & ~old_status[2];
      check((^{new_request, new_status, new_result}) !== 1'bx, "unknown output");
      if (old_request && !new_request) begin
        check(acknowledged || new_status[2], "request dropped, neither acknowledged nor aborted");
      end
      if (aborted) begin
        check(!new_request, "abort recorded while the request stays high");
      end
      if (!old_request && new_request) begin
        check(!new_status[1] && !new_status[2], $sformatf("new request with status %b", new_status));
      end
      check(!(new_status[1] && new_status[2]), "acknowledged and aborted together");
      if (acknowledged) begin
        check(new_result == result_new && new_status[3],
              $sformatf("acknowledged with result %h, rejected %b", new_result, new_status[3]));
      end else begin
        check(new_result == old_result && new_status[3] == old_status[3],
              $sformatf("result %h, rejected %b changed without an acknowledge", new_result, new_status[3]));
      end
    end
    old_request = new_request;
    old_status  = new_status;
    old_result  = new_result;
  end

  // ================================================================
  // Trials
  // ================================================================

  task automatic wait_edges(input int count);
    repeat (count) @(posedge tck);
  endtask

  // Inputs from the TAP registers change just after a rising edge, as
  // their flops do.
  task automatic after_edge();
    @(posedge tck);
    #(TCK_PERIOD / 10);
  endtask

  // One trial. The edge under test is the one that rst_n falls ahead of.
  task automatic trial(input int which, input int lead_ps);
    int errors_at_start;
    test_case = which;
    lead      = lead_ps;
    errors_at_start = errors;
    trials++;

    // start clean: both resets, then long enough for the release
    watching = 0;
    @(negedge tck);
    trst_n = 1'b0;
    #(TCK_PERIOD / 4);
    trst_n = 1'b1;
    wait_edges(3);
    after_edge();
    watching = 1;

    // a start command, so that the acknowledge also loads the rejected bit
    if (which != CASE_COMMAND) begin
      command_valid = 1'b1;
      command       = 2'b01;
      after_edge();
      command_valid = 1'b0;
      command       = 2'b00;
    end
    wait_edges(1);
    #(TCK_PERIOD / 2);

    // The acknowledge passes two tck flops, so it rises two edges ahead
    // and is seen at the edge under test. A new command is offered at it.
    if (which == CASE_ACKNOWLEDGE) begin
      acknowledge = 1'b1;
    end
    wait_edges(1);
    after_edge();
    if (which == CASE_COMMAND) begin
      command_valid = 1'b1;
      command       = 2'b01;
    end
    #(TCK_PERIOD - TCK_PERIOD / 10 - lead_ps);

    // fabric reset, and the clk side drops its acknowledge in reset
    rst_n = 1'b0;
    #(RST_LENGTH);
    rst_n         = 1'b1;
    acknowledge   = 1'b0;
    command_valid = 1'b0;
    command       = 2'b00;
    wait_edges(6);

    // The capture reports the command as acknowledged, with the new
    // result, or as aborted, with the old one.
    #(SETTLE);
    check(control_status[0] == 1'b0, $sformatf("still pending after the reset, status %b", control_status));
    if (which == CASE_ACKNOWLEDGE) begin
      check(control_status == 4'b1010 && result == result_new || control_status == 4'b0100 && result == '0,
            $sformatf("status %b, result %h after an acknowledge met the reset", control_status, result));
    end else begin
      check(control_status == (bad_expectation ? 4'b0000 : 4'b0100) && result == '0,
            $sformatf("status %b, result %h after the reset, expected aborted", control_status, result));
    end
    case_trials[which]++;
    if (errors != errors_at_start) begin
      failed++;
      if (case_failed[which] == 0) begin
        lead_low[which] = lead_ps;
      end
      lead_high[which] = lead_ps;
      case_failed[which]++;
    end
  endtask

  // ================================================================
  // Stimulus
  // ================================================================

  initial begin
    #(64'd2_000_000_000);
    $display("FAIL tap_gate_tb: timeout");
    $finish;
  end

  initial begin
    if ($test$plusargs("bad_expectation")) begin
      bad_expectation = 1;
    end

    trst_n        = 1'b0;
    rst_n         = 1'b1;
    command_valid = 1'b0;
    command       = 2'b00;
    acknowledge   = 1'b0;
    snapshot      = {1'b1, {103{1'b1}}};
    result_new    = snapshot[102:0];
    test_case     = 0;
    lead          = 0;
    wait_edges(2);

    for (int which = CASE_PENDING; which <= CASE_COMMAND; which++) begin
      for (int lead_ps = LEAD_FIRST; lead_ps <= LEAD_LAST; lead_ps += LEAD_STEP) begin
        trial(which, lead_ps);
      end
    end

    for (int which = CASE_PENDING; which <= CASE_COMMAND; which++) begin
      if (case_failed[which] == 0) begin
        $display("%-24s %3d of %3d trials failed", case_name(which), 0, case_trials[which]);
      end else begin
        $display("%-24s %3d of %3d trials failed, rst_n %0d to %0d ps ahead of the edge", case_name(which),
                 case_failed[which], case_trials[which], lead_low[which], lead_high[which]);
      end
    end
    if (errors == 0) begin
      $display("PASS tap_gate_tb: %0d trials, %0d edges, %0d checks", trials, edges, checks);
    end else begin
      $display("FAIL tap_gate_tb: %0d of %0d trials failed, %0d of %0d checks", failed, trials, errors, checks);
    end
    $finish;
  end

endmodule
