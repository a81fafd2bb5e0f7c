// ------------------------------------------------------------------
// regs_tb.sv
// Unit testbench of the AHB-Lite register block
// ------------------------------------------------------------------

module regs_tb;

  localparam int HALF_PERIOD = 500;

  // ================================================================
  // Clock, reset and block
  // ================================================================

  logic clk = 1'b0;
  logic rst_n;
  logic rst_sync_n;

  always #HALF_PERIOD clk = ~clk;

  tdls_reset_sync u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (1'b0),
    .rst_sync_n (rst_sync_n)
  );

  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        hready_other;
  logic        hready;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;
  logic        irq;

  logic [9:0]  cfg_width;
  logic [9:0]  cfg_height;
  logic [4:0]  cfg_passes;
  logic [11:0] cfg_gain;
  logic [11:0] cfg_floor;
  logic [59:0] cfg_kh;
  logic [59:0] cfg_kv;
  logic        cfg_stat_en;
  logic        cfg_fs_en;
  logic        eng_start;
  logic        bist_start;

  logic        eng_busy;
  logic        eng_done;
  logic [19:0] eng_clip_count;
  logic [4:0]  eng_pass;
  logic [9:0]  eng_row;
  logic        stat_active;
  logic        fs_active;
  logic        bist_busy;
  logic        bist_done;
  logic        bist_pass;
  logic        bist_end;
  logic [9:0]  bist_fail_map;
  logic [89:0] bist_fail_addr;
  logic [7:0]  err_set;

  // Only this slave is on the bus, so HREADY is its own HREADYOUT unless a
  // test holds it low as another slave would.
  assign hready = hreadyout & hready_other;

  regs_top dut (
    .clk            (clk),
    .rst_sync_n     (rst_sync_n),
    .ahb_hsel       (hsel),
    .ahb_haddr      (haddr),
    .ahb_htrans     (htrans),
    .ahb_hwrite     (hwrite),
    .ahb_hsize      (hsize),
    .ahb_hwdata     (hwdata),
    .ahb_hready     (hready),
    .ahb_hreadyout  (hreadyout),
    .ahb_hrdata     (hrdata),
    .ahb_hresp      (hresp),
    .ahb_irq        (irq),
    .cfg_width      (cfg_width),
    .cfg_height     (cfg_height),
    .cfg_passes     (cfg_passes),
    .cfg_gain       (cfg_gain),
    .cfg_floor      (cfg_floor),
    .cfg_kh         (cfg_kh),
    .cfg_kv         (cfg_kv),
    .cfg_stat_en    (cfg_stat_en),
    .cfg_fs_en      (cfg_fs_en),
    .eng_start      (eng_start),
    .bist_start     (bist_start),
    .eng_busy       (eng_busy),
    .eng_done       (eng_done),
    .eng_clip_count (eng_clip_count),
    .eng_pass       (eng_pass),
    .eng_row        (eng_row),
    .stat_active    (stat_active),
    .fs_active      (fs_active),
    .bist_busy      (bist_busy),
    .bist_done      (bist_done),
    .bist_pass      (bist_pass),
    .bist_end       (bist_end),
    .bist_fail_map  (bist_fail_map),
    .bist_fail_addr (bist_fail_addr),
    .err_set        (err_set)
  );

  // ================================================================
  // Checks
  // ================================================================

  int errors = 0;
  int checks = 0;
  int cycle  = 0;
  bit bad_expectation = 0;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("ERROR at cycle %0d: %s", cycle, message);
    end
  endtask

  // ================================================================
  // Expected registers
  // ================================================================

  localparam int WORDS = 1024;

  logic [31:0] reset_value [WORDS];
  logic [31:0] write_mask  [WORDS];
  logic [31:0] model       [WORDS];

  initial begin
    for (int i = 0; i < WORDS; i++) begin
      reset_value[i] = '0;
      write_mask[i]  = '0;
    end
    reset_value['h000 >> 2] = 32'h7D150100;
    reset_value['h018 >> 2] = 32'h021C03C0;
    reset_value['h01C >> 2] = 32'h0000000C;
    reset_value['h020 >> 2] = 32'h00000800;
    reset_value['h024 >> 2] = 32'h00000004;
    reset_value['h028 >> 2] = 32'h03800460;
    reset_value['h02C >> 2] = 32'h008001C0;
    reset_value['h030 >> 2] = 32'h00000010;
    reset_value['h034 >> 2] = 32'h03800460;
    reset_value['h038 >> 2] = 32'h008001C0;
    reset_value['h03C >> 2] = 32'h00000010;
    write_mask['h004 >> 2]  = 32'h00000006;
    write_mask['h010 >> 2]  = 32'h00000007;
    write_mask['h018 >> 2]  = 32'h03FF03FC;
    write_mask['h01C >> 2]  = 32'h0000001F;
    write_mask['h020 >> 2]  = 32'h00000FFF;
    write_mask['h024 >> 2]  = 32'h00000FFF;
    write_mask['h028 >> 2]  = 32'h0FFF0FFF;
    write_mask['h02C >> 2]  = 32'h0FFF0FFF;
    write_mask['h030 >> 2]  = 32'h00000FFF;
    write_mask['h034 >> 2]  = 32'h0FFF0FFF;
    write_mask['h038 >> 2]  = 32'h0FFF0FFF;
    write_mask['h03C >> 2]  = 32'h00000FFF;
  end

  task automatic model_reset();
    for (int i = 0; i < WORDS; i++) begin
      model[i] = reset_value[i];
    end
  endtask

  // CLIPPED takes the count on the edge that samples eng_done
  logic [19:0] clipped_expected;

  always @(posedge clk) begin
    if (rst_sync_n !== 1'b1) begin
      clipped_expected = '0;
    end else if (eng_done) begin
      clipped_expected = eng_clip_count;
    end
  end

  // plain registers only; status, ERR and IRQ_STATUS are computed
  function automatic logic [31:0] expected(input int word);
    logic [31:0] value;
    value = model[word];
    case (word)
      'h008 >> 2: value = {6'd0, eng_row, 7'd0, eng_pass, bist_busy, fs_active, stat_active, eng_busy};
      'h040 >> 2: value = {12'd0, clipped_expected};
      'h080 >> 2: value = {18'd0, bist_fail_map, 1'b0, bist_pass, bist_done, bist_busy};
      default: begin
        if (word >= ('h084 >> 2) && word <= ('h0A8 >> 2)) begin
          value = {23'd0, bist_fail_addr[9 * (word - ('h084 >> 2)) +: 9]};
        end
      end
    endcase
    return value;
  endfunction

  // ================================================================
  // Bus master
  // ================================================================

  // Transfers are issued back to back, each address phase in the cycle
  // after the last one was taken, with write data in the data phase.
  localparam int SLOTS = 64;

  bit          t_sel   [SLOTS];
  bit          t_write [SLOTS];
  logic [11:0] t_addr  [SLOTS];
  logic [2:0]  t_size  [SLOTS];
  logic [1:0]  t_trans [SLOTS];
  logic [31:0] t_wdata [SLOTS];
  logic [31:0] r_data  [SLOTS];
  bit          r_resp  [SLOTS];
  int          r_waits [SLOTS];
  bit          r_first [SLOTS];
  time         r_end   [SLOTS];
  int          count = 0;

  task automatic add(input bit sel, input bit write, input logic [11:0] addr, input logic [2:0] size,
                     input logic [1:0] trans, input logic [31:0] wdata);
    t_sel[count]   = sel;
    t_write[count] = write;
    t_addr[count]  = addr;
    t_size[count]  = size;
    t_trans[count] = trans;
    t_wdata[count] = wdata;
    count++;
  endtask

  task automatic drive_address(input int a);
    if (a < count) begin
      hsel   = t_sel[a];
      hwrite = t_write[a];
      haddr  = t_addr[a];
      hsize  = t_size[a];
      htrans = t_trans[a];
    end else begin
      hsel   = 1'b0;
      hwrite = 1'b0;
      haddr  = '0;
      hsize  = 3'd2;
      htrans = 2'b00;
    end
  endtask

  task automatic run();
    int a;
    int d;
    a = 0;
    d = -1;
    @(negedge clk);
    drive_address(0);
    while (a < count || d >= 0) begin
      @(posedge clk);
      if (hready) begin
        if (d >= 0) begin
          r_data[d] = hrdata;
          r_resp[d] = hresp;
          r_end[d]  = $time;
        end
        d = (a < count) ? a : -1;
        if (d >= 0) begin
          r_waits[d] = 0;
          r_first[d] = 0;
        end
        a++;
      end else if (d >= 0) begin
        if (r_waits[d] == 0) begin
          r_first[d] = hresp;
        end
        r_waits[d]++;
      end
      #1;
      drive_address(a);
      hwdata = (d >= 0 && t_write[d]) ? t_wdata[d] : 32'hDEAD_BEEF;
    end
    count = 0;
  endtask

  // model update for a completed OKAY write
  task automatic model_write(input int word, input logic [31:0] data);
    model[word] = (model[word] & ~write_mask[word]) | (data & write_mask[word]);
  endtask

  task automatic expect_okay(input int s, input int waits, input string name);
    check(r_resp[s] == 1'b0, $sformatf("%s: ERROR response", name));
    check(r_waits[s] == waits, $sformatf("%s: %0d wait states, expected %0d", name, r_waits[s], waits));
  endtask

  task automatic expect_error(input int s, input string name);
    check(r_resp[s] == 1'b1 && r_first[s] == 1'b1 && r_waits[s] == 1,
          $sformatf("%s: response %b first %b waits %0d, expected two-cycle ERROR", name, r_resp[s], r_first[s], r_waits[s]));
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] data);
    add(1, 0, addr, 3'd2, 2'b10, 0);
    run();
    expect_okay(0, 1, $sformatf("read %h", addr));
    data = r_data[0];
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] data);
    add(1, 1, addr, 3'd2, 2'b10, data);
    run();
    expect_okay(0, 0, $sformatf("write %h", addr));
  endtask

  task automatic read_check(input logic [11:0] addr, input logic [31:0] value, input string name);
    logic [31:0] data;
    read(addr, data);
    if (bad_expectation && addr == 12'h000) begin
      value = value ^ 32'h1;
    end
    check(data === value, $sformatf("%s: read %h gave %h, expected %h", name, addr, data, value));
  endtask

  task automatic check_all(input string name);
    for (int w = 0; w < 48; w++) begin
      if (w == ('h00C >> 2) || w == ('h014 >> 2)) begin
        continue;
      end
      read_check(12'(w * 4), expected(w), name);
    end
  endtask

  // ================================================================
  // Monitors
  // ================================================================

  int eng_starts  = 0;
  int bist_starts = 0;
  bit eng_start_d = 0;
  bit bist_start_d = 0;
  bit error_first = 0;
  int reset_cycles = 0;
  bit reset_seen   = 0;

  always @(posedge clk) begin
    cycle++;
    if (eng_start) begin
      eng_starts++;
    end
    if (bist_start) begin
      bist_starts++;
    end
    check(!(eng_start && eng_start_d) || t_sel[0] === 1'bx, "eng_start longer than one cycle");
    eng_start_d  = eng_start;
    bist_start_d = bist_start;

    // reset behaviour at the ports
    if (!rst_sync_n) begin
      check(hrdata == 32'd0, "hrdata not zero in reset");
      check(irq == 1'b0, "irq high in reset");
      // a read taken just before reset keeps its wait state in the first reset cycle
      check(hreadyout || hresp || reset_cycles == 0, "hreadyout low in reset outside an ERROR");
      if (reset_cycles > 0) begin
        check(!eng_start && !bist_start && !cfg_stat_en && !cfg_fs_en, "control outputs active in reset");
      end
      reset_cycles++;
    end else begin
      reset_cycles = 0;
    end

    // At power-up rst_n reaches the registers through two synchronizer flops
    // and the unit's reset copy, so ahb_irq stays unknown up to the third
    // edge. The unknown check starts once the block is seen in reset.
    if (rst_sync_n === 1'b0) begin
      reset_seen = 1;
    end
    if (cycle == 4) begin
      check(reset_seen, "block not in reset three edges after rst_n fell");
    end
    check((^{hreadyout, hresp, irq}) !== 1'bx || !reset_seen, "unknown response");
  end

  // ================================================================
  // Engine and BIST responders
  // ================================================================

  // While units_live is set, the status inputs answer the start pulses as
  // seq_config and bist_ctrl do. A start is decided in the cycle in which
  // the pulse is high, and busy, done, pass and the results change at the
  // edge that ends that cycle. done and bist_end are high in the last busy
  // cycle.
  bit          units_live  = 0;
  int          run_cycles  = 20;
  int          eng_left    = 0;
  int          bist_left   = 0;
  time         eng_fall    = 0;
  time         bist_fall   = 0;
  logic [9:0]  next_map    = '0;
  logic [89:0] next_addr   = '0;
  logic        size_ok;

  assign size_ok = (cfg_width[1:0] == 2'd0) && (cfg_width >= 10'd4) && (cfg_width <= 10'd960) &&
                   (cfg_height >= 10'd1) && (cfg_height <= 10'd540);

  always @(posedge clk) begin
    if (units_live) begin

      // engine
      if (eng_start && !eng_busy && !bist_busy && size_ok) begin
        eng_busy <= 1'b1;
        eng_left <= run_cycles;
      end else if (eng_done) begin
        eng_busy <= 1'b0;
        eng_done <= 1'b0;
        eng_fall = $time;
      end else if (eng_busy) begin
        eng_left <= eng_left - 1;
        eng_done <= (eng_left == 2);
      end

      // BIST
      if (bist_start && !bist_busy && !(eng_busy || stat_active || fs_active)) begin
        bist_busy      <= 1'b1;
        bist_done      <= 1'b0;
        bist_pass      <= 1'b0;
        bist_fail_map  <= '0;
        bist_fail_addr <= '0;
        bist_left      <= run_cycles;
      end else if (bist_end) begin
        bist_busy      <= 1'b0;
        bist_end       <= 1'b0;
        bist_done      <= 1'b1;
        bist_pass      <= (next_map == '0);
        bist_fail_map  <= next_map;
        bist_fail_addr <= next_addr;
        bist_fall = $time;
      end else if (bist_busy) begin
        bist_left <= bist_left - 1;
        bist_end  <= (bist_left == 2);
      end

      // refused and ignored starts
      err_set <= {eng_start & ~eng_busy & ~bist_busy & ~size_ok,
                  bist_start & bist_busy,
                  bist_start & ~bist_busy & (eng_busy | stat_active | fs_active),
                  eng_start & (eng_busy | bist_busy),
                  4'd0};
    end
  end

  // ================================================================
  // Start visibility
  // ================================================================

  // A CTRL write with two reads right behind it. The first read's address
  // phase is taken at the edge where the write completes.
  task automatic start_and_read(input logic [31:0] ctrl, input logic [11:0] first, input logic [11:0] second,
                                output logic [31:0] first_data, output logic [31:0] second_data);
    add(1, 1, 12'h004, 3'd2, 2'b10, ctrl);
    add(1, 0, first, 3'd2, 2'b10, 0);
    add(1, 0, second, 3'd2, 2'b10, 0);
    run();
    expect_okay(0, 0, "start write");
    expect_okay(1, 1, $sformatf("read %h after a start", first));
    expect_okay(2, 1, $sformatf("read %h after a start", second));
    first_data  = r_data[1];
    second_data = r_data[2];
  endtask

  task automatic expect_word(input logic [31:0] data, input logic [31:0] value, input string name);
    check(data === value, $sformatf("%s: read %h, expected %h", name, data, value));
  endtask

  // BIST run to its end, with the given fail map and addresses
  task automatic bist_run(input logic [9:0] map, input logic [89:0] addr);
    next_map  = map;
    next_addr = addr;
    write(12'h004, 32'h0000_0008);
    wait (bist_busy === 1'b1);
    wait (bist_busy === 1'b0);
    read_check(12'h080, {18'd0, map, 1'b0, map == '0, 2'b10}, "BIST_STATUS after a run");
  endtask

  task automatic eng_wait_idle();
    wait (eng_busy === 1'b0);
    @(negedge clk);
  endtask

  task automatic bist_wait_idle();
    wait (bist_busy === 1'b0);
    @(negedge clk);
  endtask

  // ERR after a start, then cleared
  task automatic err_after_start(input logic [7:0] value, input string name);
    repeat (2) @(negedge clk);
    read_check(12'h014, {24'd0, value}, name);
    write(12'h014, 32'h0000_00FF);
    write(12'h00C, 32'h0000_0007);
  endtask

  // Returns one cycle ahead of the address phase of a transfer that
  // then completes at the edge where the running unit's busy falls.
  task automatic align_to_end(input bit bist);
    do begin
      @(posedge clk);
      #1;
    end while ((bist ? bist_left : eng_left) != 2);
  endtask

  // ================================================================
  // Stimulus
  // ================================================================

  task automatic drive_idle();
    hsel         = 1'b0;
    haddr        = '0;
    htrans       = 2'b00;
    hwrite       = 1'b0;
    hsize        = 3'd2;
    hwdata       = '0;
    hready_other = 1'b1;
  endtask

  task automatic random_status();
    eng_busy       = 1'($urandom);
    eng_pass       = 5'($urandom);
    eng_row        = 10'($urandom);
    eng_clip_count = 20'($urandom);
    stat_active    = 1'($urandom);
    fs_active      = 1'($urandom);
    bist_busy      = 1'($urandom);
    bist_done      = 1'($urandom);
    bist_pass      = 1'($urandom);
    bist_fail_map  = 10'($urandom);
    bist_fail_addr = {26'($urandom), 32'($urandom), 32'($urandom)};
  endtask

  task automatic pulse(input int which, input logic [7:0] errs);
    @(negedge clk);
    eng_done = (which == 0);
    bist_end = (which == 1);
    err_set  = errs;
    @(negedge clk);
    eng_done = 1'b0;
    bist_end = 1'b0;
    err_set  = '0;
  endtask

  task automatic apply_reset(input int length);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
    wait (rst_sync_n === 1'b1);
    model_reset();
  endtask

  initial begin
    #(2 * HALF_PERIOD * 200000);
    $display("FAIL regs_tb: timeout");
    $finish;
  end

  initial begin
    logic [31:0] data;
    logic [31:0] value;
    int          starts;
    logic [19:0] clip_old;
    logic [19:0] clip_new;
    logic [89:0] fail_address;
    if ($test$plusargs("bad_expectation")) begin
      bad_expectation = 1;
    end

    drive_idle();
    rst_n    = 1'b0;
    eng_done = 1'b0;
    bist_end = 1'b0;
    err_set  = '0;
    random_status();
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    wait (rst_sync_n === 1'b1);
    model_reset();

    // reset values and unmapped words
    check_all("reset values");
    read_check(12'h00C, 32'd0, "IRQ_STATUS reset");
    read_check(12'h014, 32'd0, "ERR reset");
    read_check(12'hFFC, 32'd0, "unmapped top");
    read_check(12'h0AC, 32'd0, "unmapped after BIST_ADDR9");
    check(cfg_width == 10'd960 && cfg_height == 10'd540 && cfg_passes == 5'd12, "size outputs after reset");
    check(cfg_kh == {12'd16, 12'd128, 12'd448, 12'd896, 12'd1120} && cfg_kv == cfg_kh, "kernel outputs after reset");
    check(cfg_gain == 12'h800 && cfg_floor == 12'h004, "gain and floor outputs after reset");

    // read and write every register
    for (int w = 0; w < 48; w++) begin
      value = $urandom;
      write(12'(w * 4), value);
      if (w != ('h00C >> 2) && w != ('h014 >> 2)) begin
        model_write(w, value);
      end
      if (w == ('h004 >> 2)) begin
        write(12'h004, 32'd0);
        model_write(w, 32'd0);
      end
      if (w == ('h00C >> 2) || w == ('h014 >> 2)) begin
        write(12'(w * 4), 32'hFFFF_FFFF);
      end
    end
    random_status();
    check_all("after writes");
    check(cfg_width == model['h018 >> 2][9:0] && cfg_height == model['h018 >> 2][25:16], "size outputs");
    check(cfg_passes == model['h01C >> 2][4:0], "passes output");
    check(cfg_kh == {model['h030 >> 2][11:0], model['h02C >> 2][27:16], model['h02C >> 2][11:0],
                     model['h028 >> 2][27:16], model['h028 >> 2][11:0]}, "kh output");
    check(cfg_kv == {model['h03C >> 2][11:0], model['h038 >> 2][27:16], model['h038 >> 2][11:0],
                     model['h034 >> 2][27:16], model['h034 >> 2][11:0]}, "kv output");

    // status inputs
    for (int trial = 0; trial < 8; trial++) begin
      random_status();
      read_check(12'h008, expected('h008 >> 2), "STATUS");
      read_check(12'h080, expected('h080 >> 2), "BIST_STATUS");
      for (int i = 0; i < 10; i++) begin
        read_check(12'(12'h084 + 4 * i), expected(('h084 >> 2) + i), "BIST_ADDR");
      end
    end

    // start pulses, one each, and CTRL bits 0 and 3 read 0
    starts      = eng_starts;
    bist_starts = 0;
    write(12'h004, 32'h0000_000F);
    model_write('h004 >> 2, 32'h0000_000F);
    repeat (3) @(negedge clk);
    check(eng_starts == starts + 1 && bist_starts == 1, $sformatf("start pulses %0d %0d", eng_starts - starts, bist_starts));
    check(cfg_stat_en && cfg_fs_en, "enables not set");
    read_check(12'h004, 32'h0000_0006, "CTRL reads enables only");
    write(12'h004, 32'h0000_0001);
    model_write('h004 >> 2, 32'h0000_0001);
    repeat (2) @(negedge clk);
    check(eng_starts == starts + 2 && bist_starts == 1 && !cfg_stat_en && !cfg_fs_en, "eng_start alone");

    // malformed transfers: ERROR and no effect
    for (int s = 0; s < 8; s++) begin
      if (s != 2) begin
        add(1, 1, 12'h01C, 3'(s), 2'b10, 32'h1);
        add(1, 1, 12'h004, 3'(s), 2'b10, 32'h9);
        add(1, 0, 12'h000, 3'(s), 2'b10, 0);
        run();
        expect_error(0, $sformatf("write size %0d", s));
        expect_error(1, $sformatf("CTRL write size %0d", s));
        expect_error(2, $sformatf("read size %0d", s));
      end
    end
    for (int offset = 1; offset < 4; offset++) begin
      add(1, 1, 12'(12'h020 + offset), 3'd2, 2'b10, 32'h5);
      add(1, 0, 12'(12'h000 + offset), 3'd2, 2'b11, 0);
      run();
      expect_error(0, $sformatf("misaligned write %0d", offset));
      expect_error(1, $sformatf("misaligned read %0d", offset));
    end
    repeat (2) @(negedge clk);
    check(eng_starts == starts + 2 && bist_starts == 1, "malformed CTRL write started a unit");
    check_all("after malformed transfers");

    // idle, busy and unselected transfers
    add(1, 1, 12'h01C, 3'd2, 2'b00, 32'h3);
    add(1, 1, 12'h01C, 3'd2, 2'b01, 32'h3);
    add(0, 1, 12'h01C, 3'd2, 2'b10, 32'h3);
    add(1, 0, 12'h000, 3'd2, 2'b01, 0);
    run();
    for (int s = 0; s < 4; s++) begin
      expect_okay(s, 0, $sformatf("idle or unselected %0d", s));
    end
    check_all("after idle transfers");

    // an address phase held while HREADY is low is not taken
    @(negedge clk);
    hsel         = 1'b1;
    htrans       = 2'b10;
    hwrite       = 1'b1;
    haddr        = 12'h01C;
    hready_other = 1'b0;
    @(negedge clk);
    drive_idle();
    hwdata = 32'h7;
    @(negedge clk);
    check_all("after an address phase with HREADY low");

    // back to back: write then read of the same word, read after read
    value = $urandom;
    add(1, 1, 12'h020, 3'd2, 2'b10, value);
    add(1, 0, 12'h020, 3'd2, 2'b10, 0);
    add(1, 0, 12'h000, 3'd2, 2'b10, 0);
    add(1, 1, 12'h024, 3'd2, 2'b10, ~value);
    add(1, 1, 12'h028, 3'd2, 2'b10, value);
    add(1, 0, 12'h024, 3'd2, 2'b11, 0);
    add(1, 1, 12'h020, 3'd1, 2'b10, 0);
    add(1, 0, 12'h028, 3'd2, 2'b10, 0);
    run();
    model_write('h020 >> 2, value);
    model_write('h024 >> 2, ~value);
    model_write('h028 >> 2, value);
    expect_okay(0, 0, "pipelined write");
    expect_okay(1, 1, "read after write");
    check(r_data[1] == model['h020 >> 2], "read after write data");
    check(r_data[2] == 32'h7D150100, "read after read data");
    expect_okay(3, 0, "write after read");
    check(r_data[5] == model['h024 >> 2], "read after two writes");
    expect_error(6, "error in a pipeline");
    check(r_data[7] == model['h028 >> 2], "read after error");
    check_all("after pipelined transfers");

    // ERR: set pulses, write 1 to clear, set wins over a clear
    pulse(2, 8'hA5);
    read_check(12'h014, 32'h0000_00A5, "ERR set");
    read_check(12'h00C, 32'h0000_0004, "IRQ_STATUS[2] follows ERR");
    write(12'h014, 32'h0000_0021);
    read_check(12'h014, 32'h0000_0084, "ERR cleared by write 1");
    add(1, 1, 12'h014, 3'd2, 2'b10, 32'h0000_00FF);
    run();
    // the data phase of that write was the last cycle of run
    fork
      begin
        add(1, 1, 12'h014, 3'd2, 2'b10, 32'h0000_00FF);
        add(1, 1, 12'h00C, 3'd2, 2'b10, 32'h0000_0007);
        run();
      end
      begin
        // ERR is cleared at the second edge and IRQ_STATUS at the third
        @(posedge clk);
        @(negedge clk);
        err_set  = 8'h10;
        @(negedge clk);
        err_set  = 8'h00;
        eng_done = 1'b1;
        bist_end = 1'b1;
        @(negedge clk);
        eng_done = 1'b0;
        bist_end = 1'b0;
      end
    join
    read_check(12'h014, 32'h0000_0010, "ERR set wins over clear");
    read_check(12'h00C, 32'h0000_0007, "IRQ_STATUS set wins over clear");

    // interrupt
    write(12'h014, 32'h0000_00FF);
    write(12'h00C, 32'h0000_0007);
    read_check(12'h00C, 32'h0000_0000, "IRQ_STATUS clear");
    write(12'h010, 32'h0000_0007);
    model_write('h010 >> 2, 32'h7);
    check(!irq, "irq with nothing pending");
    for (int source = 0; source < 3; source++) begin
      @(negedge clk);
      eng_done = (source == 0);
      bist_end = (source == 1);
      err_set  = (source == 2) ? 8'h80 : 8'h00;
      @(negedge clk);
      eng_done = 1'b0;
      bist_end = 1'b0;
      err_set  = '0;
      check(!irq, "irq rose with the register");
      @(negedge clk);
      check(irq, $sformatf("irq missing for source %0d", source));
      // the line follows a register write one cycle later
      write(12'h010, 32'h0000_0000);
      check(irq, "irq fell with the enable write");
      repeat (2) @(negedge clk);
      check(!irq, "irq not masked");
      write(12'h010, 32'h0000_0007);
      repeat (2) @(negedge clk);
      check(irq, "irq not unmasked");
      write((source == 2) ? 12'h014 : 12'h00C, 32'h0000_00FF);
      repeat (2) @(negedge clk);
      check(!irq, "irq not cleared");
    end

    // CLIPPED against a done pulse in each cycle around a read of it
    for (int offset = 0; offset < 4; offset++) begin
      clip_old = 20'(offset + 1) * 20'h1_1111;
      clip_new = clip_old ^ 20'hF_0F0F;
      @(negedge clk);
      eng_clip_count = clip_old;
      pulse(0, 8'h00);
      eng_clip_count = clip_new;
      fork
        read(12'h040, data);
        begin
          // offset 1 puts the pulse in the read's wait state
          @(negedge clk);
          repeat (offset) @(negedge clk);
          eng_done = 1'b1;
          @(negedge clk);
          eng_done = 1'b0;
        end
      join
      value = {12'd0, (offset == 0) ? clip_new : clip_old};
      check(data === value, $sformatf("CLIPPED with done %0d cycles after the address phase: %h, expected %h",
                                      offset, data, value));
      read_check(12'h040, {12'd0, clip_new}, "CLIPPED after done");
    end
    write(12'h040, 32'hFFFF_FFFF);
    read_check(12'h040, {12'd0, clipped_expected}, "CLIPPED after a write");
    write(12'h00C, 32'h0000_0007);

    // A start is seen by a read whose address phase is taken at the edge
    // where the CTRL write completes. The responders stand in for the
    // engine and BIST controllers from here on.
    write(12'h004, 32'h0000_0000);
    model_write('h004 >> 2, 32'h0000_0000);
    write(12'h018, 32'h021C_03C0);
    model_write('h018 >> 2, 32'h021C_03C0);
    @(negedge clk);
    eng_busy       = 1'b0;
    eng_done       = 1'b0;
    eng_pass       = '0;
    eng_row        = '0;
    stat_active    = 1'b0;
    fs_active      = 1'b0;
    bist_busy      = 1'b0;
    bist_done      = 1'b0;
    bist_pass      = 1'b0;
    bist_end       = 1'b0;
    bist_fail_map  = '0;
    bist_fail_addr = '0;
    err_set        = '0;
    units_live     = 1;
    write(12'h014, 32'h0000_00FF);
    write(12'h00C, 32'h0000_0007);

    // BIST start after a passing run, STATUS and then BIST_STATUS
    bist_run('0, '0);
    start_and_read(32'h0000_0008, 12'h008, 12'h080, data, value);
    expect_word(data, 32'h0000_0008, "STATUS at the BIST start edge");
    expect_word(value, 32'h0000_0001, "BIST_STATUS after STATUS at the BIST start edge");
    bist_wait_idle();
    err_after_start(8'h00, "ERR after a BIST start");

    // BIST_STATUS first
    bist_run('0, '0);
    start_and_read(32'h0000_0008, 12'h080, 12'h008, data, value);
    expect_word(data, 32'h0000_0001, "BIST_STATUS at the BIST start edge");
    expect_word(value, 32'h0000_0008, "STATUS after BIST_STATUS at the BIST start edge");
    bist_wait_idle();

    // each BIST_ADDRi at the start edge, after a run that failed everywhere
    for (int i = 0; i < 10; i++) begin
      for (int m = 0; m < 10; m++) begin
        fail_address[9 * m +: 9] = {1'b1, 8'(8'h5A + 17 * m + i)};
      end
      bist_run(10'h3FF, fail_address);
      start_and_read(32'h0000_0008, 12'(12'h084 + 4 * i), 12'h080, data, value);
      expect_word(data, 32'h0000_0000, $sformatf("BIST_ADDR%0d at the BIST start edge", i));
      expect_word(value, 32'h0000_0001, $sformatf("BIST_STATUS after BIST_ADDR%0d", i));
      bist_wait_idle();
    end

    // a BIST start whose write completes at the edge where the run ends
    // is accepted
    bist_run('0, '0);
    next_map = 10'h001;
    write(12'h004, 32'h0000_0008);
    align_to_end(1);
    start_and_read(32'h0000_0008, 12'h080, 12'h008, data, value);
    check(r_end[0] == bist_fall, "start write did not complete at the edge where the BIST run ended");
    expect_word(data, 32'h0000_0001, "BIST_STATUS at a start on the run's last edge");
    expect_word(value, 32'h0000_0008, "STATUS at a start on the run's last edge");
    bist_wait_idle();
    err_after_start(8'h00, "ERR after a start on the run's last edge");

    // refused BIST starts leave the last result in place
    next_map = '0;
    bist_run('0, '0);
    write(12'h004, 32'h0000_0001);
    wait (eng_busy === 1'b1);
    start_and_read(32'h0000_0008, 12'h080, 12'h008, data, value);
    expect_word(data, 32'h0000_0006, "BIST_STATUS at a BIST start refused while the engine runs");
    expect_word(value, 32'h0000_0001, "STATUS at a BIST start refused while the engine runs");
    eng_wait_idle();
    err_after_start(8'h20, "ERR after a BIST start refused while the engine runs");
    for (int enable = 1; enable <= 2; enable++) begin
      write(12'h004, 32'(1 << enable));
      @(negedge clk);
      stat_active = (enable == 1);
      fs_active   = (enable == 2);
      start_and_read(32'h0000_0008 | 32'(1 << enable), 12'h080, 12'h008, data, value);
      expect_word(data, 32'h0000_0006, $sformatf("BIST_STATUS at a BIST start refused with CTRL bit %0d set", enable));
      expect_word(value, 32'(1 << enable), $sformatf("STATUS at a BIST start refused with CTRL bit %0d set", enable));
      write(12'h004, 32'h0000_0000);
      @(negedge clk);
      stat_active = 1'b0;
      fs_active   = 1'b0;
      err_after_start(8'h20, "ERR after a BIST start refused for an enabled unit");
    end

    // engine start while idle with a valid size
    start_and_read(32'h0000_0001, 12'h008, 12'h080, data, value);
    expect_word(data, 32'h0000_0001, "STATUS at the engine start edge");
    expect_word(value, 32'h0000_0006, "BIST_STATUS after STATUS at the engine start edge");
    eng_wait_idle();
    err_after_start(8'h00, "ERR after an engine start");

    // an engine start whose write completes at the edge where the run ends
    write(12'h004, 32'h0000_0001);
    align_to_end(0);
    start_and_read(32'h0000_0001, 12'h008, 12'h080, data, value);
    check(r_end[0] == eng_fall, "start write did not complete at the edge where the engine run ended");
    expect_word(data, 32'h0000_0001, "STATUS at an engine start on the run's last edge");
    eng_wait_idle();
    err_after_start(8'h00, "ERR after an engine start on the run's last edge");

    // refused engine starts: size out of range, BIST busy
    write(12'h018, 32'h021C_0000);
    start_and_read(32'h0000_0001, 12'h008, 12'h080, data, value);
    expect_word(data, 32'h0000_0000, "STATUS at an engine start with width 0");
    err_after_start(8'h80, "ERR after an engine start with width 0");
    write(12'h018, model['h018 >> 2]);
    write(12'h004, 32'h0000_0008);
    wait (bist_busy === 1'b1);
    start_and_read(32'h0000_0001, 12'h008, 12'h080, data, value);
    expect_word(data, 32'h0000_0008, "STATUS at an engine start refused while BIST runs");
    expect_word(value, 32'h0000_0001, "BIST_STATUS at an engine start refused while BIST runs");
    bist_wait_idle();
    err_after_start(8'h10, "ERR after an engine start refused while BIST runs");

    units_live = 0;
    @(negedge clk);
    random_status();
    err_set = '0;
    check_all("after the start cases");

    // transfers during reset get ERROR and have no effect
    @(negedge clk);
    rst_n = 1'b0;
    wait (rst_sync_n === 1'b0);
    add(1, 1, 12'h01C, 3'd2, 2'b10, 32'h1);
    add(1, 0, 12'h000, 3'd2, 2'b10, 0);
    add(1, 0, 12'h01C, 3'd2, 2'b10, 0);
    add(1, 1, 12'h004, 3'd2, 2'b10, 32'h9);
    run();
    for (int s = 0; s < 4; s++) begin
      expect_error(s, $sformatf("transfer %0d in reset", s));
      check(r_data[s] == 32'd0, "hrdata in reset");
    end
    rst_n = 1'b1;
    wait (rst_sync_n === 1'b1);
    model_reset();
    check(cfg_passes == 5'd12, "write in reset took effect");

    // reset in mid-traffic, then a transfer in the first cycle after it
    for (int trial = 0; trial < 12; trial++) begin
      starts = eng_starts;
      fork
        begin
          for (int s = 0; s < 12; s++) begin
            add(1, s[0], 12'h01C, 3'd2, 2'b10, 32'h3);
          end
          run();
        end
        begin
          repeat (trial + 1) @(negedge clk);
          rst_n = 1'b0;
          repeat (4) @(negedge clk);
          rst_n = 1'b1;
        end
      join
      wait (rst_sync_n === 1'b1);
      model_reset();
      // first address phase in the first cycle out of reset
      @(negedge clk);
      check(rst_sync_n === 1'b1, "reset did not end");
      add(1, 1, 12'h01C, 3'd2, 2'b10, 32'h0000_0015);
      add(1, 0, 12'h01C, 3'd2, 2'b10, 0);
      run();
      expect_okay(0, 0, "first write after reset");
      expect_okay(1, 1, "first read after reset");
      check(r_data[1] == 32'h15, $sformatf("first transfer after reset gave %h", r_data[1]));
      model_write('h01C >> 2, 32'h15);
      check_all("after reset in mid-traffic");
    end

    if (errors == 0) begin
      $display("PASS regs_tb: %0d checks", checks);
    end else begin
      $display("FAIL regs_tb: %0d of %0d checks failed", errors, checks);
    end
    $finish;
  end

endmodule
