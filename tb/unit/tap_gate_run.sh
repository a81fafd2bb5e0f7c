#!/bin/sh
# ------------------------------------------------------------------
# tap_gate_run.sh
# Fabric reset sweeps on the TAP command crossing gates
# ------------------------------------------------------------------

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out="${TAP_GATE_OUT:-$root/build/ctl/tap_gate}"
rtl="${TAP_GATE_RTL:-$root/rtl}"
mkdir -p "$out"
cd "$root"

sources="$rtl/tap_command_tck.sv $rtl/tdls_sync.sv $rtl/tdls_reset_sync_async.sv $rtl/tdls_reset_sync.sv"
clk_sources="$rtl/tap_command_clk.sv $rtl/tdls_sync.sv"
cross_sources="$sources $rtl/tap_command_clk.sv"

# ==================================================================
# Netlists
# ==================================================================

# Flat, in Yosys generic gates. Enables become multiplexers in front of
# plain flops, so that each register decides through its own D path.
synthesize() {
  top=$1
  shift
  yosys -q -l "$out/yosys_$top.log" -p "
    read_slang --top $top $*;
    hierarchy -top $top;
    synth -flatten -top $top;
    dfflegalize -cell \$_DFF_P_ 01 -cell \$_DFF_PN0_ 01 -cell \$_DFF_PN1_ 01;
    abc -g AND,NAND,OR,NOR,XOR,XNOR,ANDNOT,ORNOT,MUX;
    opt_clean -purge;
    write_verilog -noattr -noexpr $out/$top.v" > /dev/null 2>&1 \
    || { tail -20 "$out/yosys_$top.log"; echo "FAIL tap_gate: synthesis of $top"; exit 1; }
}

# shellcheck disable=SC2086
synthesize tap_command_tck $sources
# shellcheck disable=SC2086
synthesize tap_command_clk $clk_sources
synthesize tdls_reset_sync "$rtl/tdls_reset_sync.sv"

# The crossing bench gives each rst_n pin of the TAP side a buffer of its
# own, so that the pins see the rise 10 to 20 ps late and apart, as after
# placement. A rise near a tck edge can then split the flops. The second
# netlist hands the buffers out in reverse, so that the capture flop sees
# the rise last instead of first.
loads=$(grep -c '\.R(rst_n)' "$out/tap_command_tck.v")
if [ "$loads" -lt 1 ]; then
  echo "FAIL tap_gate: no rst_n pin in the tap_command_tck netlist"
  exit 1
fi
for order in forward reverse; do
  awk -v loads="$loads" -v order="$order" '
    /\.R\(rst_n\)/ {
      pin++
      buffer = (order == "reverse") ? loads - pin + 1 : pin
      sub(/\.R\(rst_n\)/, ".R(rst_n_pin_" buffer ")")
    }
    { print }
    /^  wire rst_n;$/ {
      for (i = 1; i <= loads; i++) {
        printf "  wire rst_n_pin_%d;\n", i
        printf "  \\$_BUF_ rst_n_buffer_%d (.A(rst_n), .Y(rst_n_pin_%d));\n", i, i
      }
    }
  ' "$out/tap_command_tck.v" > "$out/tap_command_tck_$order.v"
  if [ "$(grep -c '\.R(rst_n_pin_' "$out/tap_command_tck_$order.v")" -ne "$loads" ] \
    || [ "$(grep -c 'rst_n_buffer_' "$out/tap_command_tck_$order.v")" -ne "$loads" ]; then
    echo "FAIL tap_gate: rst_n buffers not inserted ($order)"
    exit 1
  fi
done

# The crossing before the reset busy flag has the port on neither side.
tck_busy=0
clk_busy=0
grep -Eq '^ *output +logic +reset_busy( |,|$)' "$rtl/tap_command_tck.sv" && tck_busy=1
grep -Eq '^ *input +logic +reset_busy( |,|$)' "$rtl/tap_command_clk.sv" && clk_busy=1
if [ "$tck_busy" -ne "$clk_busy" ]; then
  echo "FAIL tap_gate: reset_busy port on one side of the crossing only"
  exit 1
fi
busy_define=""
if [ "$tck_busy" -eq 0 ]; then
  busy_define="-DRESET_BUSY_ABSENT"
  echo "reset_busy absent on both sides, crossing bench built with RESET_BUSY_ABSENT"
fi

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

# ==================================================================
# Crossing runs
# ==================================================================

# Both sides and the clk reset synchronizer, RTL with zero delay
# shellcheck disable=SC2086
iverilog -g2012 $busy_define -o "$out/cross_rtl.vvp" -s tap_cross_gate_tb tb/unit/tap_cross_gate_tb.sv \
  $cross_sources > "$out/cross_rtl_build.log" 2>&1 \
  || { cat "$out/cross_rtl_build.log"; echo "FAIL tap_gate: crossing RTL build"; exit 1; }
timeout 300 vvp -n "$out/cross_rtl.vvp" "$@" > "$out/cross_rtl.log" 2>&1
echo "Crossing, RTL, zero delay:"
grep -E "^(ERROR|PASS|FAIL)" "$out/cross_rtl.log" | head -8 | sed 's/^/  /'
grep -q "^PASS" "$out/cross_rtl.log" || failed=1

# Gates with unit delays, both buffer orders side by side
for order in forward reverse; do
  # shellcheck disable=SC2086
  iverilog -g2012 $busy_define -o "$out/cross_gate_$order.vvp" -s tap_cross_gate_tb tb/unit/gate_cells.sv \
    "$out/tap_command_tck_$order.v" "$out/tap_command_clk.v" "$out/tdls_reset_sync.v" \
    tb/unit/tap_cross_gate_tb.sv > "$out/cross_gate_${order}_build.log" 2>&1 \
    || { cat "$out/cross_gate_${order}_build.log"; echo "FAIL tap_gate: crossing gate build ($order)"; exit 1; }
done
timeout 300 vvp -n "$out/cross_gate_forward.vvp" "$@" > "$out/cross_gate_forward.log" 2>&1 &
forward_job=$!
timeout 300 vvp -n "$out/cross_gate_reverse.vvp" "$@" > "$out/cross_gate_reverse.log" 2>&1 &
reverse_job=$!
wait "$forward_job" || true
wait "$reverse_job" || true
for order in forward reverse; do
  echo "Crossing, gates, unit delays, rst_n buffers $order:"
  grep -vE "^(VCD|.*\\\$finish)" "$out/cross_gate_$order.log" | sed 's/^/  /'
  grep -q "^PASS" "$out/cross_gate_$order.log" || failed=1
done

if [ "$failed" -ne 0 ]; then
  echo "FAIL tap_gate"
  exit 1
fi
echo "PASS tap_gate"
