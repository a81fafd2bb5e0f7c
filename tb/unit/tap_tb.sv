// ------------------------------------------------------------------
// tap_tb.sv
// Unit testbench of the TAP and its BIST command crossing
// ------------------------------------------------------------------

module tap_tb;

  localparam int CLK_HALF   = 455;
  localparam int TCK_HALF   = 10000;

  // rst_n while tck runs: 4 of the longest tck cycles, in clk cycles
  localparam int TCK_LONGEST = 2 * TCK_HALF + 4 * CLK_HALF;
  localparam int RST_RUNNING = (4 * TCK_LONGEST + 2 * CLK_HALF - 1) / (2 * CLK_HALF);

  localparam logic [3:0] IR_IDCODE      = 4'h1;
  localparam logic [3:0] IR_BIST_CTRL   = 4'h8;
  localparam logic [3:0] IR_BIST_RESULT = 4'h9;
  localparam logic [3:0] IR_BYPASS      = 4'hF;

  // controller state codes of IEEE 1149.1
  localparam logic [3:0] STATE_EXIT2_DR      = 4'h0;
  localparam logic [3:0] STATE_EXIT1_DR      = 4'h1;
  localparam logic [3:0] STATE_UPDATE_DR     = 4'h5;
  localparam logic [3:0] STATE_RUN_TEST_IDLE = 4'hC;

  // ================================================================
  // Clocks and resets
  // ================================================================

  logic clk = 1'b0;
  logic clk_run = 1'b1;
  logic rst_n;
  logic rst_sync_n;
  logic tck;
  logic trst_n;
  logic tap_tms;
  logic tap_tdi;
  logic tap_tdo;

  always begin
    #CLK_HALF;
    if (clk_run) begin
      clk = ~clk;
    end
  end

  tdls_reset_sync u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (1'b0),
    .rst_sync_n (rst_sync_n)
  );

  // ================================================================
  // BIST model
  // ================================================================

  // Same start rules and reject timing as the controller: reject in the
  // start cycle, busy from the next cycle, results cleared at a start.
  logic        bist_start;
  logic        bist_reject;
  logic        bist_busy;
  logic        bist_done;
  logic        bist_pass;
  logic [9:0]  bist_fail_map;
  logic [89:0] bist_fail_addr;
  logic        units_active;
  int          run_count;
  int          run_cycles  = 2565;
  int          starts_seen = 0;
  int          accepted    = 0;
  int          runs        = 0;
  logic [9:0]  next_map;
  logic [89:0] next_addr;

  assign bist_reject = bist_start & (bist_busy | units_active);

  always @(posedge clk) begin
    if (!rst_sync_n) begin
      bist_busy      <= 1'b0;
      bist_done      <= 1'b0;
      bist_pass      <= 1'b0;
      bist_fail_map  <= '0;
      bist_fail_addr <= '0;
      run_count      <= 0;
    end else if (bist_start && !bist_reject) begin
      runs++;
      bist_busy      <= 1'b1;
      bist_done      <= 1'b0;
      bist_pass      <= 1'b0;
      bist_fail_map  <= '0;
      bist_fail_addr <= '0;
      run_count      <= run_cycles;
    end else if (bist_busy) begin
      run_count <= run_count - 1;
      if (run_count == 1) begin
        bist_busy      <= 1'b0;
        bist_done      <= 1'b1;
        bist_pass      <= (next_map == 0);
        bist_fail_map  <= next_map;
        bist_fail_addr <= next_addr;
      end
    end
  end

  bit start_previous = 0;

  always @(posedge clk) begin
    if (bist_start === 1'b1) begin
      starts_seen++;
      if (!bist_reject) begin
        accepted++;
      end
      check(!start_previous, "bist_start longer than one cycle");
    end
    check(rst_sync_n !== 1'b1 || bist_start !== 1'bx, "bist_start unknown");
    start_previous = (bist_start === 1'b1);
  end

  // ================================================================
  // TAP
  // ================================================================

  tap_top dut (
    .tck            (tck),
    .trst_n         (trst_n),
    .tap_tms        (tap_tms),
    .tap_tdi        (tap_tdi),
    .tap_tdo        (tap_tdo),
    .rst_n          (rst_n),
    .scan_mode      (1'b0),
    .clk            (clk),
    .rst_sync_n     (rst_sync_n),
    .bist_start     (bist_start),
    .bist_reject    (bist_reject),
    .bist_busy      (bist_busy),
    .bist_done      (bist_done),
    .bist_pass      (bist_pass),
    .bist_fail_map  (bist_fail_map),
    .bist_fail_addr (bist_fail_addr)
  );

  // ================================================================
  // Checks
  // ================================================================

  int errors = 0;
  int checks = 0;
  bit bad_expectation = 0;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("ERROR at %0t: %s", $time, message);
    end
  endtask

  // ================================================================
  // TAP side reset edges
  // ================================================================

  // Rising tck edges since rst_n last changed. An edge in the same time
  // step as the change counts as the first one and puts the change inside
  // the setup or recovery window, where the reset may act one edge later.
  int tck_rise_time   = -1;
  int rst_change_time = -1;
  int edges_after     = 0;
  int edges_low       = 0;
  int edges_high      = 100;
  bit in_window       = 0;

  // Edge of the last command taken, counted from a fall of rst_n (0 when
  // rst_n was high), and the BIST runs begun before it
  int command_edge    = 0;
  int runs_at_command = 0;

  always @(rst_n) begin
    rst_change_time = $time;
    in_window       = (tck_rise_time == $time);
    if (rst_n === 1'b1) begin
      edges_low = edges_after;
      check(edges_low == 0 || edges_low >= 4, $sformatf("rst_n pulse over %0d tck edges", edges_low));
    end else begin
      edges_high = edges_after;
    end
    edges_after = in_window ? 1 : 0;
  end

  // In reset at this edge by the table of the fabric reset: 0 no, 1 yes,
  // 2 either. A pulse spans no tck edge or at least four.
  function automatic int tap_reset_expected();
    if (rst_n === 1'b0) begin
      if (edges_high < 4 && edges_after < 4) begin
        return 2;
      end
      if (edges_after == 3) begin
        return in_window ? 2 : 1;
      end
      return edges_after > 3 ? 1 : 0;
    end
    if (edges_low >= 4 && edges_after <= 3) begin
      return 1;
    end
    if (edges_low == 0 && edges_after == 3) begin
      return 1;
    end
    if (edges_low > 0 && edges_low < 4 && edges_after <= 4) begin
      return 2;
    end
    if (edges_after == 4) begin
      return in_window ? 2 : 0;
    end
    return 0;
  endfunction

  always @(posedge tck) begin
    int           edge_time;
    int           expected;
    bit           offered;
    bit           taken;
    logic         request_before;
    logic [3:0]   status_before;
    logic [102:0] result_before;
    logic         trst_before;
    tck_rise_time = $time;
    if (rst_change_time == $time) begin
      in_window = 1'b1;
    end
    edges_after++;
    edge_time      = $time;
    request_before = dut.u_command_tck.request;
    status_before  = dut.u_command_tck.control_status;
    result_before  = dut.u_command_tck.result;
    trst_before    = trst_n;
    taken          = dut.u_command_tck.command_valid && (|dut.u_command_tck.command) && !status_before[0];
    offered        = request_before || taken;
    if (taken) begin
      command_edge    = (rst_n === 1'b0) ? edges_after : 0;
      runs_at_command = runs;
    end
    #1;

    // Skip edges that trst_n or a later change of rst_n overlaps.
    if (trst_before === 1'b1 && trst_n === 1'b1 && rst_change_time <= edge_time) begin
      expected = tap_reset_expected();
      if (expected == 1) begin
        check(dut.u_command_tck.request === 1'b0, "request high after a tck edge in reset");
        if (offered) begin
          check(dut.u_command_tck.control_status[2:1] == 2'b10 && dut.u_command_tck.result == result_before,
                $sformatf("edge %0d after rst_n: command not recorded as aborted, status %b",
                          edges_after, dut.u_command_tck.control_status));
        end else begin
          check(dut.u_command_tck.control_status[2:1] == status_before[2:1] && dut.u_command_tck.result == result_before,
                $sformatf("edge %0d after rst_n: status %b or result changed with no request",
                          edges_after, dut.u_command_tck.control_status));
        end
      end else if (expected == 0) begin
        check(!(dut.u_command_tck.control_status[2] && !status_before[2]),
              $sformatf("edge %0d after rst_n %0d: abort recorded out of reset", edges_after, rst_n));
        if (request_before && !dut.u_command_tck.request) begin
          check(dut.u_command_tck.control_status[1], $sformatf("edge %0d after rst_n %0d: request dropped out of reset",
                                                              edges_after, rst_n));
        end
        if (taken) begin
          check(dut.u_command_tck.request === 1'b1, $sformatf("edge %0d after rst_n %0d: command not taken out of reset",
                                                             edges_after, rst_n));
        end
      end
    end
  end

  // ================================================================
  // Test access port driver
  // ================================================================

  // TMS and TDI change in the low phase, TDO is sampled before the rising
  // edge. The phase wanders against clk by up to one clk period.
  task automatic tck_cycle(input bit tms, input bit tdi, output bit tdo);
    tap_tms = tms;
    tap_tdi = tdi;
    #(TCK_HALF + $urandom_range(0, 2 * CLK_HALF));
    tdo = tap_tdo;
    tck = 1'b1;
    #(TCK_HALF + $urandom_range(0, 2 * CLK_HALF));
    tck = 1'b0;
  endtask

  task automatic tms_sequence(input int length, input logic [15:0] bits);
    bit tdo;
    for (int i = 0; i < length; i++) begin
      tck_cycle(bits[i], 1'b0, tdo);
    end
  endtask

  task automatic go_reset();
    tms_sequence(5, 16'h1F);
    tms_sequence(1, 16'h0);
  endtask

  // from Run-Test/Idle, shift and update, back to Run-Test/Idle
  task automatic shift_ir(input logic [3:0] code, output logic [3:0] captured);
    bit tdo;
    tms_sequence(4, 16'b0011);
    for (int i = 0; i < 4; i++) begin
      tck_cycle(i == 3, code[i], tdo);
      captured[i] = tdo;
    end
    tms_sequence(2, 16'b01);
  endtask

  task automatic shift_dr(input int length, input logic [127:0] data, output logic [127:0] captured);
    bit tdo;
    captured = '0;
    tms_sequence(3, 16'b001);
    for (int i = 0; i < length; i++) begin
      tck_cycle(i == length - 1, data[i], tdo);
      captured[i] = tdo;
    end
    tms_sequence(2, 16'b01);
  endtask

  task automatic set_ir(input logic [3:0] code);
    logic [3:0] captured;
    shift_ir(code, captured);
    check(captured == 4'b0001, $sformatf("IR captured %b", captured));
  endtask

  task automatic read_control(output logic [3:0] status);
    logic [127:0] captured;
    set_ir(IR_BIST_CTRL);
    shift_dr(4, 128'd0, captured);
    status = captured[3:0];
  endtask

  task automatic send_command(input logic [1:0] command);
    logic [127:0] captured;
    set_ir(IR_BIST_CTRL);
    shift_dr(4, {126'd0, command}, captured);
  endtask

  task automatic poll(output logic [3:0] status);
    int tries;
    tries = 0;
    do begin
      read_control(status);
      tries++;
    end while (!(status[1] && !status[0]) && tries < 20);
    check(tries < 20, $sformatf("command never acknowledged, status %b", status));
  endtask

  task automatic poll_pending(output logic [3:0] status);
    int tries;
    tries = 0;
    do begin
      read_control(status);
      tries++;
    end while (status[0] && tries < 20);
    check(!status[0], $sformatf("command still pending, status %b", status));
  endtask

  task automatic read_result(output logic [102:0] result);
    logic [127:0] captured;
    set_ir(IR_BIST_RESULT);
    shift_dr(103, 128'd0, captured);
    result = captured[102:0];
  endtask

  function automatic logic [102:0] model_status();
    logic [102:0] value;
    value = {bist_fail_addr, bist_fail_map, bist_pass, bist_done, bist_busy};
    if (bad_expectation) begin
      value[0] = ~value[0];
    end
    return value;
  endfunction

  // command, then the host's poll and result read
  task automatic command_and_check(input logic [1:0] command, input bit expect_reject, input string name);
    logic [3:0]   status;
    logic [102:0] result;
    logic [102:0] expected;
    send_command(command);
    poll(status);
    check(status[3] == expect_reject && !status[2],
          $sformatf("%s: status %b, expected rejected %b", name, status, expect_reject));
    expected = model_status();
    read_result(result);
    check(result == expected, $sformatf("%s: result %h, expected %h", name, result, expected));
  endtask

  task automatic wait_clk(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic pulse_rst(input int length);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic pulse_trst();
    trst_n = 1'b0;
    #10000;
    trst_n = 1'b1;
  endtask

  // release of trst_n and TMS = 0, 1, 0, 0 reaches Shift-DR at once
  task automatic idcode_after_trst(input string name);
    logic [31:0] id;
    bit          tdo;
    tms_sequence(4, 16'b0010);
    for (int i = 0; i < 32; i++) begin
      tck_cycle(i == 31, 1'b0, tdo);
      id[i] = tdo;
    end
    tms_sequence(2, 16'b01);
    check(id == 32'h1D150F0F, $sformatf("%s: IDCODE %h", name, id));
  endtask

  task automatic wait_model_idle();
    wait (bist_busy === 1'b0);
    wait_clk(2);
  endtask

  // A short run that fails, then a status command, so that BIST_RESULT
  // holds a snapshot that no reset value matches
  task automatic load_snapshot(input int index, output logic [102:0] snapshot);
    logic [3:0] status;
    run_cycles = 40;
    next_map   = 10'(37 * index + 1);
    next_addr  = {10{1'b1, 8'(index + 1)}};
    send_command(2'b01);
    poll(status);
    check(status == 4'b0010, $sformatf("start ahead of a reset case: status %b", status));
    wait_model_idle();
    command_and_check(2'b10, 1'b0, "status ahead of a reset case");
    snapshot   = {bist_fail_addr, bist_fail_map, bist_pass, bist_done, bist_busy};
    run_cycles = 2565;
    next_map   = '0;
    next_addr  = '0;
  endtask

  // from Run-Test/Idle to Exit1-DR with a start shifted into BIST_CTRL
  task automatic shift_start();
    bit tdo;
    set_ir(IR_BIST_CTRL);
    tms_sequence(3, 16'b001);
    for (int i = 0; i < 4; i++) begin
      tck_cycle(i == 3, i == 0, tdo);
    end
  endtask

  // from Run-Test/Idle to Pause-DR with a start shifted into BIST_CTRL
  task automatic hold_start_in_pause();
    shift_start();
    tms_sequence(1, 16'h0);
  endtask

  // TMS from Pause-DR: pause edges in Pause-DR, then Exit2-DR, Update-DR
  // and the update edge, then Run-Test/Idle
  function automatic bit pause_update_tms(input int index, input int pause);
    return index >= pause && index < pause + 2;
  endfunction

  // ================================================================
  // Stimulus
  // ================================================================

  initial begin
    #(64'd2_000_000_000);
    $display("FAIL tap_tb: timeout");
    $finish;
  end

  initial begin
    logic [3:0]   captured_ir;
    logic [3:0]   status;
    logic [127:0] captured;
    logic [127:0] pattern;
    logic [102:0] result;
    logic [102:0] snapshot;
    int           count;
    int           released;
    int           fall_at;
    int           rise_at;
    bit           pulse_done;
    bit           tdo;
    string        stop_name;
    logic [3:0]   stop_state;
    int           to_stop_length;
    logic [15:0]  to_stop;
    int           from_stop_length;
    logic [15:0]  from_stop;
    int           stop_cycles;
    int           starts_before;
    bit           aborted_only;
    bit           run_once;
    if ($test$plusargs("bad_expectation")) begin
      bad_expectation = 1;
    end

    tck          = 1'b0;
    tap_tms      = 1'b1;
    tap_tdi      = 1'b0;
    units_active = 1'b0;
    next_map     = '0;
    next_addr    = '0;
    trst_n       = 1'b0;
    rst_n        = 1'b0;
    #20000;
    trst_n = 1'b1;
    rst_n  = 1'b1;
    wait (rst_sync_n === 1'b1);
    check(tap_tdo === 1'b0, "tdo after trst_n");
    check(bist_start === 1'b0, "bist_start after reset");

    // no release synchronizer: IDCODE shifts out from the first edge
    idcode_after_trst("power-up");

    // IR capture and the instructions
    shift_ir(IR_BYPASS, captured_ir);
    check(captured_ir == 4'b0001, $sformatf("IR capture %b", captured_ir));
    for (int code = 0; code < 16; code++) begin
      set_ir(4'(code));
      pattern = {$urandom, $urandom, $urandom, $urandom};
      shift_dr(40, pattern, captured);
      if (code == IR_IDCODE) begin
        check(captured[31:0] == 32'h1D150F0F && captured[39:32] == pattern[7:0], $sformatf("IDCODE %h", captured[39:0]));
      end else if (code == IR_BIST_CTRL) begin
        check(captured[3:0] == 4'b0000 && captured[39:4] == pattern[35:0], $sformatf("BIST_CTRL %h", captured[39:0]));
      end else if (code == IR_BIST_RESULT) begin
        check(captured[39:0] == 40'd0, $sformatf("BIST_RESULT before a command %h", captured[39:0]));
      end else begin
        check(captured[0] == 1'b0 && captured[39:1] == pattern[38:0], $sformatf("BYPASS for %h gave %h", code, captured[39:0]));
      end
    end
    check(starts_seen == 0, "an instruction scan issued a BIST start");

    // Test-Logic-Reset by TMS restores IDCODE
    set_ir(IR_BYPASS);
    go_reset();
    shift_dr(32, 128'd0, captured);
    check(captured[31:0] == 32'h1D150F0F, "IDCODE after Test-Logic-Reset");

    // status, start, start while busy, status after the run
    command_and_check(2'b10, 1'b0, "status while idle");
    // a long run, so that it is still busy after the host's reads
    run_cycles = 20000;
    count      = accepted;
    command_and_check(2'b01, 1'b0, "start");
    check(accepted == count + 1 && bist_busy, "start not issued");
    command_and_check(2'b11, 1'b1, "start while busy");
    check(accepted == count + 1, "start while busy ran");
    next_map  = 10'b1000000101;
    next_addr = {1'b1, 8'h5A, 63'd0, 1'b1, 8'hFF, 9'd0, 1'b1, 8'h00};
    wait_model_idle();
    run_cycles = 2565;
    command_and_check(2'b10, 1'b1, "status after a failing run");
    check(result_has_map(), "result fail map");
    units_active = 1'b1;
    command_and_check(2'b01, 1'b1, "start while units are active");
    units_active = 1'b0;
    next_map  = '0;
    next_addr = '0;
    command_and_check(2'b01, 1'b0, "start after a refused one");
    wait_model_idle();
    command_and_check(2'b10, 1'b0, "status after a passing run");

    // a command while one is pending is ignored; clk is stopped so the
    // first stays pending
    count = starts_seen;
    @(negedge clk);
    clk_run = 1'b0;
    send_command(2'b01);
    send_command(2'b01);
    read_control(status);
    check(status[0] == 1'b1, "request not pending while clk is stopped");
    clk_run = 1'b1;
    poll(status);
    check(starts_seen == count + 1, $sformatf("%0d starts for two commands sent while pending", starts_seen - count));
    wait_model_idle();

    // fabric reset while tck is stopped, at each clk cycle of a transfer.
    // The TAP side takes it at the third tck edge after the pulse, so a
    // capture at that edge still shows the request pending.
    for (int phase = 0; phase < 14; phase++) begin
      for (int capture_edge = 3; capture_edge <= 4; capture_edge++) begin
        load_snapshot(phase, snapshot);
        send_command(2'b01);
        check(dut.u_command_tck.request === 1'b1, "request not raised");
        wait_clk(phase);
        pulse_rst(4);
        count = runs;
        wait (rst_sync_n === 1'b1);
        wait_clk(40);
        check(runs == count, "start replayed after a fabric reset");
        check(dut.u_command_tck.request === 1'b1, "request dropped without a tck edge");
        if (capture_edge == 4) begin
          tms_sequence(1, 16'h0);
          check(dut.u_command_tck.request === 1'b1, "request dropped at the first tck edge after rst_n");
        end
        shift_dr(4, 128'd0, captured);
        status = captured[3:0];
        check(status == (capture_edge == 3 ? 4'b0001 : 4'b0100),
              $sformatf("phase %0d: capture at edge %0d after rst_n gave %b", phase, capture_edge, status));
        read_control(status);
        check(status == 4'b0100, $sformatf("phase %0d: status %b after a fabric reset, expected aborted", phase, status));
        read_result(result);
        check(result == snapshot, $sformatf("phase %0d: BIST_RESULT %h after an abort, expected %h", phase, result, snapshot));
        check(runs == count, "start issued after the aborted request");
        wait_model_idle();
        command_and_check(2'b10, 1'b0, $sformatf("status after fabric reset phase %0d", phase));
      end
    end

    // fabric reset of the minimum length with tck running, falling at
    // each clk cycle from two tck cycles before the update of a start to
    // the end of its handshake
    for (int offset = 0; offset < 180; offset++) begin
      pulse_done = 1'b0;
      fork
        begin
          send_command(2'b01);
          while (!pulse_done) begin
            tms_sequence(1, 16'h0);
          end
          tms_sequence(4, 16'h0);
        end
        begin
          repeat (17) @(posedge tck);
          wait_clk(offset);
          pulse_rst(RST_RUNNING);
          wait (rst_sync_n === 1'b1);
          released   = runs;
          pulse_done = 1'b1;
        end
      join
      read_control(status);
      check(status[0] == 1'b0 && !status[3] && (status[1] ^ status[2]),
            $sformatf("offset %0d: status %b after a fabric reset in a running command", offset, status));
      if (command_edge == 1 || command_edge == 2) begin
        check(status == 4'b0100 && runs == runs_at_command,
              $sformatf("offset %0d: start taken at edge %0d after rst_n fell: status %b, %0d runs",
                        offset, command_edge, status, runs - runs_at_command));
      end
      check(runs == released, $sformatf("offset %0d: start issued after the clk side left reset", offset));
      wait_model_idle();
      command_and_check(2'b10, 1'b0, "status after a fabric reset in a running command");
    end

    // start updated at the n-th tck edge after rst_n falls or rises, with
    // tck running and rst_n six tck cycles long
    for (int rising = 0; rising < 2; rising++) begin
      for (int n = 1; n <= 5; n++) begin
        load_snapshot(n, snapshot);
        hold_start_in_pause();
        count   = runs;
        fall_at = rising ? 7 - n : 13 - n;
        rise_at = fall_at + 6;
        for (int i = 0; i < 25; i++) begin
          if (i == fall_at) begin
            rst_n = 1'b0;
          end
          if (i == rise_at) begin
            rst_n = 1'b1;
          end
          tck_cycle(pause_update_tms(i, 10), 1'b0, tdo);
        end
        if (rising && n >= 4) begin
          poll(status);
          check(status == 4'b0010 && runs == count + 1,
                $sformatf("start at edge %0d after rst_n rose: status %b, %0d runs", n, status, runs - count));
          wait_model_idle();
        end else begin
          read_control(status);
          check(status == 4'b0100 && runs == count,
                $sformatf("start at edge %0d after rst_n %s: status %b, %0d runs", n, rising ? "rose" : "fell",
                          status, runs - count));
          read_result(result);
          check(result == snapshot, $sformatf("BIST_RESULT %h after a start at an edge in reset", result));
        end
        command_and_check(2'b10, 1'b0, "status after a start near a fabric reset");
      end
    end

    // start updated at the n-th tck edge after a pulse while tck is
    // stopped. The clk side has left reset before the first edge, and the
    // TAP side takes the reset at the third, so a start updated at any of
    // the first three edges must be aborted without a BIST run. A start
    // updated at the fourth runs and is acknowledged.
    for (int n = 1; n <= 4; n++) begin
      load_snapshot(n + 5, snapshot);
      hold_start_in_pause();
      count = runs;
      for (int i = 0; i < 12; i++) begin
        if (i == 4 - n) begin
          pulse_rst(4);
          wait (rst_sync_n === 1'b1);
          wait_clk(20);
          count = runs;
        end
        tck_cycle(pause_update_tms(i, 1), 1'b0, tdo);
      end
      if (n == 4) begin
        poll(status);
        check(status == 4'b0010 && runs == count + 1,
              $sformatf("start at edge 4 after a stopped-tck pulse: status %b, %0d runs", status, runs - count));
      end else begin
        read_control(status);
        check(status == 4'b0100 && runs == count,
              $sformatf("start at edge %0d after a stopped-tck pulse: status %b, %0d runs", n, status, runs - count));
        read_result(result);
        check(result == snapshot, $sformatf("BIST_RESULT %h after an abort, expected %h", result, snapshot));
      end
      wait_model_idle();
      command_and_check(2'b10, 1'b0, "status after a start near a stopped-tck pulse");
    end

    // start left in Exit1-DR, Exit2-DR or Update-DR while rst_n pulses
    // with tck stopped, then updated at the second, second or first edge.
    // The command is either aborted with no BIST start or acknowledged
    // after exactly one run, and a start sent again runs.
    for (int stop = 0; stop < 3; stop++) begin
      for (int trial = 0; trial < 3; trial++) begin
        case (stop)
          0: begin
            stop_name        = "Exit1-DR";
            stop_state       = STATE_EXIT1_DR;
            to_stop_length   = 0;
            to_stop          = 16'b0;
            from_stop_length = 2;
            from_stop        = 16'b01;
          end
          1: begin
            stop_name        = "Exit2-DR";
            stop_state       = STATE_EXIT2_DR;
            to_stop_length   = 2;
            to_stop          = 16'b10;
            from_stop_length = 2;
            from_stop        = 16'b01;
          end
          default: begin
            stop_name        = "Update-DR";
            stop_state       = STATE_UPDATE_DR;
            to_stop_length   = 1;
            to_stop          = 16'b1;
            from_stop_length = 1;
            from_stop        = 16'b0;
          end
        endcase
        stop_cycles = 50 + 225 * trial;

        // stop and pulse
        shift_start();
        tms_sequence(to_stop_length, to_stop);
        check(dut.u_controller.state_q == stop_state, $sformatf("tck not stopped in %s", stop_name));
        count         = runs;
        starts_before = starts_seen;
        pulse_rst(4);
        wait (rst_sync_n === 1'b1);
        wait_clk(stop_cycles);

        // update and poll
        tms_sequence(from_stop_length, from_stop);
        check(dut.u_controller.state_q == STATE_RUN_TEST_IDLE, $sformatf("not in Run-Test/Idle after the update from %s", stop_name));
        poll_pending(status);
        aborted_only = status[2] && !status[1] && starts_seen == starts_before;
        run_once     = status[1] && !status[2] && runs == count + 1;
        check(aborted_only || run_once,
              $sformatf("start stopped in %s for %0d clk cycles after rst_n: status %b, %0d BIST starts, %0d runs",
                        stop_name, stop_cycles, status, starts_seen - starts_before, runs - count));
        if (aborted_only) begin
          $display("start stopped in %s for %0d clk cycles after rst_n: aborted, no run", stop_name, stop_cycles);
        end else if (run_once) begin
          $display("start stopped in %s for %0d clk cycles after rst_n: acknowledged, one run", stop_name, stop_cycles);
        end
        wait_model_idle();

        // sent again
        count = runs;
        command_and_check(2'b01, 1'b0, $sformatf("start sent again after a stop in %s", stop_name));
        check(runs == count + 1, $sformatf("start sent again after a stop in %s: %0d runs", stop_name, runs - count));
        wait_model_idle();
      end
    end

    // test reset alone while tck is stopped, at each clk cycle of a transfer
    for (int phase = 0; phase < 14; phase++) begin
      count = starts_seen;
      send_command(2'b01);
      wait_clk(phase);
      pulse_trst();
      wait_clk(30);
      check(dut.u_command_clk.state_q == 0 && dut.u_command_clk.acknowledge_q == 1'b0,
            $sformatf("phase %0d: clk side did not complete after trst_n", phase));
      check(starts_seen <= count + 1, "start replayed after trst_n");
      idcode_after_trst($sformatf("after trst_n phase %0d", phase));
      read_control(status);
      check(status == 4'b0000, $sformatf("status %b after trst_n", status));
      wait_model_idle();
      command_and_check(2'b10, 1'b0, $sformatf("status after trst_n phase %0d", phase));
    end

    // both resets together, minimum lengths, random points
    for (int trial = 0; trial < 6; trial++) begin
      count = starts_seen;
      send_command(2'b01);
      wait_clk($urandom_range(0, 12));
      fork
        pulse_rst(4);
        pulse_trst();
      join
      count = starts_seen;
      wait (rst_sync_n === 1'b1);
      wait_clk(20);
      check(starts_seen == count, "start replayed after both resets");
      idcode_after_trst("after both resets");
      read_control(status);
      check(status[0] == 1'b0 && !status[1], $sformatf("status %b after both resets", status));
      check(starts_seen == count, "start after both resets");
      wait_model_idle();
      command_and_check(2'b01, 1'b0, "start after both resets");
      wait_model_idle();
    end

    if (errors == 0) begin
      $display("PASS tap_tb: %0d checks, %0d BIST starts", checks, starts_seen);
    end else begin
      $display("FAIL tap_tb: %0d of %0d checks failed", errors, checks);
    end
    $finish;
  end

  function automatic bit result_has_map();
    return dut.u_command_tck.result_q[12:3] == 10'b1000000101;
  endfunction

endmodule
