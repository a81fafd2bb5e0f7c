#!/bin/sh
# ------------------------------------------------------------------
# tap_gate_run.sh
# Fabric reset sweep on the gates of the TAP command side
# ------------------------------------------------------------------

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out="${TAP_GATE_OUT:-$root/build/ctl/tap_gate}"
rtl="${TAP_GATE_RTL:-$root/rtl}"
mkdir -p "$out"
cd "$root"

sources="$rtl/tap_command_tck.sv $rtl/tdls_sync.sv $rtl/tdls_reset_sync_async.sv $rtl/tdls_reset_sync.sv"

# ==================================================================
# Netlist
# ==================================================================

# Flat, in Yosys generic gates. Enables become multiplexers in front of
# plain flops, so that each register decides through its own D path.
# shellcheck disable=SC2086
yosys -q -l "$out/yosys.log" -p "
  read_slang --top tap_command_tck $sources;
  hierarchy -top tap_command_tck;
  synth -flatten -top tap_command_tck;
  dfflegalize -cell \$_DFF_P_ 01 -cell \$_DFF_PN0_ 01 -cell \$_DFF_PN1_ 01;
  abc -g AND,NAND,OR,NOR,XOR,XNOR,ANDNOT,ORNOT,MUX;
  opt_clean -purge;
  write_verilog -noattr -noexpr $out/tap_command_tck.v" > /dev/null 2>&1 \
  || { tail -20 "$out/yosys.log"; echo "FAIL tap_gate: synthesis"; exit 1; }

# ==================================================================
# Runs
# ==================================================================

failed=0

# RTL with zero delay, where every register sees the same value
# shellcheck disable=SC2086
iverilog -g2012 -o "$out/rtl.vvp" -s tap_gate_tb tb/unit/tap_gate_tb.sv $sources > "$out/rtl_build.log" 2>&1 \
  || { cat "$out/rtl_build.log"; echo "FAIL tap_gate: RTL build"; exit 1; }
timeout 300 vvp -n "$out/rtl.vvp" "$@" > "$out/rtl.log" 2>&1
echo "RTL, zero delay:"
grep -E "^(ERROR|PASS|FAIL)" "$out/rtl.log" | head -8 | sed 's/^/  /'
grep -q "^PASS" "$out/rtl.log" || failed=1

# gates with unit delays
iverilog -g2012 -o "$out/gate.vvp" -s tap_gate_tb tb/unit/gate_cells.sv "$out/tap_command_tck.v" \
  tb/unit/tap_gate_tb.sv > "$out/gate_build.log" 2>&1 \
  || { cat "$out/gate_build.log"; echo "FAIL tap_gate: gate build"; exit 1; }
timeout 300 vvp -n "$out/gate.vvp" "$@" > "$out/gate.log" 2>&1
echo "Gates, unit delays:"
grep -vE "^(VCD|.*\\\$finish)" "$out/gate.log" | sed 's/^/  /'
grep -q "^PASS" "$out/gate.log" || failed=1

if [ "$failed" -ne 0 ]; then
  echo "FAIL tap_gate"
  exit 1
fi
echo "PASS tap_gate"
