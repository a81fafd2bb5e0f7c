// ------------------------------------------------------------------
// fakeram_stuck.sv
// Kit SRAM models with stuck cells set by plusarg
// ------------------------------------------------------------------

module fakeram_stuck #(
  parameter int WIDTH = 128
) (
  output logic [WIDTH-1:0] rd_out,
  input  logic [7:0]       addr_in,
  input  logic             we_in,
  input  logic [WIDTH-1:0] wd_in,
  input  logic             clk,
  input  logic             ce_in
);

  logic [WIDTH-1:0] mem [256];

  int   fault_count;
  int   fault_address [4];
  int   fault_bit     [4];
  logic fault_value   [4];

  // ================================================================
  // Fault selection
  // ================================================================

  // +memory_fault=MACRO:WORD:BIT:VALUE[,...] arms the entries whose
  // MACRO ends a name in this instance's path. The start is left open
  // because the gate-level build renames the flattened \u_ss.u_ram to
  // \u_u_ss.u_ram, and no macro name ends another.
  function automatic logic is_name_char(input byte value);
    return (value >= "a" && value <= "z") || (value >= "A" && value <= "Z")
           || (value >= "0" && value <= "9") || value == "_";
  endfunction

  function automatic logic path_has(input string path, input string name);
    int last;
    last = path.len() - name.len();
    for (int i = 0; i <= last; i++) begin
      if (path.substr(i, i + name.len() - 1) == name && (i == last || !is_name_char(path[i + name.len()]))) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic add_fault(input string path, input string entry);
    string part [4];
    int    count;
    int    start;

    count = 0;
    start = 0;
    for (int i = 0; i <= entry.len(); i++) begin
      if (i == entry.len() || entry[i] == ":") begin
        if (count < 4) begin
          part[count] = entry.substr(start, i - 1);
        end
        count = count + 1;
        start = i + 1;
      end
    end
    if (count != 4 || part[0].len() == 0) begin
      $fatal(1, "fakeram_stuck: '%s' is not MACRO:WORD:BIT:VALUE", entry);
    end
    if (!path_has(path, part[0])) begin
      return;
    end
    if (fault_count == 4 || part[1].atoi() > 255 || part[2].atoi() >= WIDTH || part[3].atoi() > 1) begin
      $fatal(1, "fakeram_stuck: '%s' does not fit %s", entry, path);
    end

    fault_address[fault_count] = part[1].atoi();
    fault_bit[fault_count]     = part[2].atoi();
    fault_value[fault_count]   = part[3].atoi() == 1;
    fault_count = fault_count + 1;
    $display("fakeram_stuck: %s word %0d bit %0d stuck at %0d", path, part[1].atoi(), part[2].atoi(),
             part[3].atoi());
  endtask

  initial begin
    string path;
    string list;
    int    start;

    fault_count = 0;
    path = $sformatf("%m");
    if ($value$plusargs("memory_fault=%s", list)) begin
      start = 0;
      for (int i = 0; i <= list.len(); i++) begin
        if (i == list.len() || list[i] == ",") begin
          add_fault(path, list.substr(start, i - 1));
          start = i + 1;
        end
      end
    end
  end

  // ================================================================
  // Port
  // ================================================================

  function automatic logic [WIDTH-1:0] stored(input logic [7:0] address);
    logic [WIDTH-1:0] word;
    word = mem[address];
    for (int i = 0; i < fault_count; i++) begin
      if (fault_address[i] == int'(address)) begin
        word[fault_bit[i]] = fault_value[i];
      end
    end
    return word;
  endfunction

  // As the kit model with its write corrected: a write stores wd_in,
  // every enabled cycle reads the old word, and an idle cycle reads X.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= stored(addr_in);
    end else begin
      rd_out <= 'x;
    end
  end

endmodule

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  fakeram_stuck #(.WIDTH(128)) u_cells (.*);

endmodule

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  fakeram_stuck #(.WIDTH(64)) u_cells (.*);

endmodule
