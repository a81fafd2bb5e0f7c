// ------------------------------------------------------------------
// gate_cells.sv
// Yosys generic gates with per-instance unit delays
// ------------------------------------------------------------------

`timescale 1ps/1ps

// Each instance takes a fixed delay from a hash of its path, so that a
// net that feeds several registers reaches their D pins at different
// times, as it does after placement. The delays are transport delays.
package gate_delay_pkg;

  localparam int GATE_PS = 10;
  localparam int FLOP_PS = 30;
  localparam int SPAN_PS = 11;

  function automatic int spread(input string path);
    int unsigned hash;
    hash = 32'h811C_9DC5;
    for (int i = 0; i < path.len(); i++) begin
      hash = (hash ^ 32'(path[i])) * 32'h0100_0193;
    end
    return int'(hash % SPAN_PS);
  endfunction

endpackage

// ==================================================================
// Combinational cells
// ==================================================================

module \$_BUF_ (input logic A, output logic Y);
  int delay;
  initial delay = gate_delay_pkg::GATE_PS + gate_delay_pkg::spread($sformatf("%m"));
  always @(A) Y <= #(delay) A;
endmodule

module \$_NOT_ (input logic A, output logic Y);
  int delay;
  initial delay = gate_delay_pkg::GATE_PS + gate_delay_pkg::spread($sformatf("%m"));
  always @(A) Y <= #(delay) ~A;
endmodule

module \$_AND_ (input logic A, input logic B, output logic Y);
  int delay;
  initial delay = gate_delay_pkg::GATE_PS + gate_delay_pkg::spread($sformatf("%m"));
  always @(A or B) Y <= #(delay) A & B;
endmodule

module \$_NAND_ (input logic A, input logic B, output logic Y);
  int delay;
  initial delay = gate_delay_pkg::GATE_PS + gate_delay_pkg::spread($sformatf("%m"));
  always @(A or B) Y <= #(delay) ~(A & B);
endmodule

module \$_OR_ (input logic A, input logic B, output logic Y);
  int delay;
  initial delay = gate_delay_pkg::GATE_PS + gate_delay_pkg::spread($sformatf("%m"));
  always @(A or B) Y <= #(delay) A | B;
endmodule

module \$_NOR_ (input logic A, input logic B, output logic Y);
  int delay;
  initial delay = gate_delay_pkg::GATE_PS + gate_delay_pkg::spread($sformatf("%m"));
  always @(A or B) Y <= #(delay) ~(A | B);
endmodule

module \$_XOR_ (input logic A, input logic B, output logic Y);
  int delay;
  initial delay = gate_delay_pkg::GATE_PS + gate_delay_pkg::spread($sformatf("%m"));
  always @(A or B) Y <= #(delay) A ^ B;
endmodule

module \$_XNOR_ (input logic A, input logic B, output logic Y);
  int delay;
  initial delay = gate_delay_pkg::GATE_PS + gate_delay_pkg::spread($sformatf("%m"));
  always @(A or B) Y <= #(delay) ~(A ^ B);
endmodule

module \$_ANDNOT_ (input logic A, input logic B, output logic Y);
  int delay;
  initial delay = gate_delay_pkg::GATE_PS + gate_delay_pkg::spread($sformatf("%m"));
  always @(A or B) Y <= #(delay) A & ~B;
endmodule

module \$_ORNOT_ (input logic A, input logic B, output logic Y);
  int delay;
  initial delay = gate_delay_pkg::GATE_PS + gate_delay_pkg::spread($sformatf("%m"));
  always @(A or B) Y <= #(delay) A | ~B;
endmodule

module \$_MUX_ (input logic A, input logic B, input logic S, output logic Y);
  int delay;
  initial delay = gate_delay_pkg::GATE_PS + gate_delay_pkg::spread($sformatf("%m"));
  always @(A or B or S) Y <= #(delay) S ? B : A;
endmodule

// ==================================================================
// Flip-flops
// ==================================================================

// D is taken at the clock edge itself, with no setup or hold window, so
// these flops never go metastable.
module \$_DFF_P_ (input logic C, input logic D, output logic Q);
  int delay;
  initial delay = gate_delay_pkg::FLOP_PS + gate_delay_pkg::spread($sformatf("%m"));
  always @(posedge C) Q <= #(delay) D;
endmodule

module \$_DFF_PN0_ (input logic C, input logic D, input logic R, output logic Q);
  int delay;
  initial delay = gate_delay_pkg::FLOP_PS + gate_delay_pkg::spread($sformatf("%m"));
  always @(posedge C or negedge R) begin
    if (!R) begin
      Q <= #(delay) 1'b0;
    end else begin
      Q <= #(delay) D;
    end
  end
endmodule

module \$_DFF_PN1_ (input logic C, input logic D, input logic R, output logic Q);
  int delay;
  initial delay = gate_delay_pkg::FLOP_PS + gate_delay_pkg::spread($sformatf("%m"));
  always @(posedge C or negedge R) begin
    if (!R) begin
      Q <= #(delay) 1'b1;
    end else begin
      Q <= #(delay) D;
    end
  end
endmodule
