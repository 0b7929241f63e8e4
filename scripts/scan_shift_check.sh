#!/usr/bin/env bash
# Usage: scripts/scan_shift_check.sh NETLIST   (Verilog netlist, or an OpenROAD .odb)
set -euo pipefail

[ "$#" -eq 1 ] || { echo "usage: $0 NETLIST" >&2; exit 2; }
netlist=$(realpath -m "$1")
cd "$(dirname "$0")/.."

fail() { echo "SCAN CHECK FAIL: $*" >&2; exit 1; }
build=${BUILD:-build}
out=$build/scan_check
cells=${PDK_ROOT:-}/sky130A/libs.ref/sky130_fd_sc_hd/verilog

# TOOLS AND FILES
for tool in iverilog vvp timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
for file in "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" tb/scan_shift_tb.sv; do
  [ -s "$file" ] || fail "$file missing"
done
[ -s "$netlist" ] || fail "$netlist missing or empty"
rm -rf "$out"
mkdir -p "$out"

# NETLIST FROM A DATABASE
if [[ $netlist == *.odb ]]; then
  command -v openroad > /dev/null || fail "openroad not found"
  printf 'read_db %s\nwrite_verilog %s\n' "$netlist" "$out/netlist.v" > "$out/write_netlist.tcl"
  openroad -no_splash -exit -threads 1 "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1 \
    || fail "openroad could not write the netlist (see $out/write_netlist.log)"
  netlist=$out/netlist.v
fi

# PORT NAME COLLISIONS
# write_verilog gives an assign to a port whose net has another name. A cell
# pin on the port's own name then belongs to a second net that the text joins
# to the port, so the port has two drivers.
collisions=0
for chain in 0 1 2 3 4 5 6 7; do
  if grep -q "^ *assign scan_out\[$chain\] = " "$netlist" && grep -q "(scan_out\[$chain\])" "$netlist"; then
    echo "scan_out[$chain] is driven by its assign and by a cell pin on a net of the same name" >&2
    collisions=$((collisions + 1))
  fi
done

# Every scan flop has an SCD pin, so the chain lengths must add up to this.
scan_flops=$(grep -c '\.SCD(' "$netlist" || true)
[ "$scan_flops" -gt 0 ] || fail "no scan flops in $netlist"

# SRAM STUB
# The macros are on no chain, so a stub with their signal pins stands in.
cat > "$out/sram_stub.v" << 'EOF'
module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input         clk0,
  input         csb0,
  input         web0,
  input  [3:0]  wmask0,
  input  [7:0]  addr0,
  input  [31:0] din0,
  output [31:0] dout0,
  input         clk1,
  input         csb1,
  input  [7:0]  addr1,
  output [31:0] dout1
);
  assign dout0 = 32'd0;
  assign dout1 = 32'd0;
endmodule
EOF

# BUILD AND RUN
# Only the kit's sequential primitives take UNIT_DELAY, so the clock tree and
# the clock gates stay free of delay and every flop samples before any Q moves.
start=$SECONDS
iverilog -g2012 -DFUNCTIONAL '-DUNIT_DELAY=#1' -s scan_shift_tb -o "$out/scan_shift.vvp" \
  tb/scan_shift_tb.sv "$out/sram_stub.v" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$netlist" \
  > "$out/compile.log" 2>&1 || fail "iverilog failed (see $out/compile.log)"

log=$out/scan_shift.log
status=0
timeout "${SCAN_TIMEOUT:-900}" vvp -n "$out/scan_shift.vvp" "+max_length=${MAX_LENGTH:-4096}" > "$log" 2>&1 || status=$?
[ "$status" -ne 124 ] || fail "simulation did not finish within ${SCAN_TIMEOUT:-900} s (see $log)"
[ "$status" -eq 0 ] || fail "vvp exited with status $status (see $log)"
echo "simulation took $((SECONDS - start)) s"

# RESULTS
grep '^chain ' "$log" || true
grep -m 10 '^SCAN ERROR' "$log" >&2 || true
chains=$(grep -c '^chain [0-9]*: length [1-9]' "$log" || true)
flushed=$(awk '/^chain [0-9]+: length/ { sum += $4 } END { print sum + 0 }' FS='[ ,]+' "$log")
[ "$chains" -eq 8 ] || fail "$chains of 8 chains shifted a marker through"
[ "$flushed" -eq "$scan_flops" ] || fail "chains hold $flushed flops, the netlist has $scan_flops scan flops"
grep -q '^SCAN PASS$' "$log" || fail "pattern not shifted through every chain (see $log)"
[ "$collisions" -eq 0 ] || fail "$collisions scan_out ports with two drivers in $netlist"
echo "SCAN CHECK PASS: 8 chains, $flushed flops, $netlist"
