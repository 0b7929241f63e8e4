#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

fail() { echo "FOUR STATE CHECK FAIL: $*" >&2; exit 1; }

build=${BUILD:-build}
out=$build/four_state
sram=${PDK_ROOT:-}/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v

# TOOLS AND FILES
for tool in iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
design=${DESIGN:-design.json}
rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design") \
  || fail "$design has no file list"
for file in $rtl "$sram" tb/models/sky130_fd_sc_hd__sdlclkp_4.v tb/four_state_tb.sv; do
  [ -s "$file" ] || fail "$file missing"
done
rm -rf "$out"
mkdir -p "$out"

# KIT SRAM MODEL
# The run-time copy prints nothing, and declares mem ahead of the processes
# that read it, which Icarus requires.
sed -e 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' -e '/^reg \[DATA_WIDTH-1:0\] *mem \[0:RAM_DEPTH-1\];/d' \
    -e 's/^  reg \[DATA_WIDTH-1:0\]  dout0;/&\n  reg [DATA_WIDTH-1:0]  mem [0:RAM_DEPTH-1];/' "$sram" > "$out/sram_model.v"
grep -q 'parameter VERBOSE = 0 ;' "$out/sram_model.v" || fail "VERBOSE not found in $sram"
[ "$(grep -c 'mem \[0:RAM_DEPTH-1\];' "$out/sram_model.v")" -eq 1 ] || fail "mem declaration not found in $sram"

# BUILD AND RUN
start=$SECONDS
# shellcheck disable=SC2086
iverilog -g2012 -s four_state_tb -o "$out/four_state.vvp" \
  tb/four_state_tb.sv "$out/sram_model.v" tb/models/sky130_fd_sc_hd__sdlclkp_4.v $rtl \
  > "$out/compile.log" 2>&1 || fail "iverilog failed (see $out/compile.log)"

log=$out/four_state.log
status=0
timeout "${FOUR_STATE_TIMEOUT:-300}" vvp -n "$out/four_state.vvp" > "$log" 2>&1 || status=$?
[ "$status" -ne 124 ] || fail "simulation did not finish within ${FOUR_STATE_TIMEOUT:-300} s (see $log)"
[ "$status" -eq 0 ] || fail "vvp exited with status $status (see $log)"
echo "simulation took $((SECONDS - start)) s"

# RESULTS
grep -m 5 '^FOUR STATE ERROR' "$log" >&2 || true
grep '^four-state check:' "$log" || fail "no summary line (see $log)"
grep -q '^FOUR STATE FAIL' "$log" && fail "unknown control output after reset (see $log)"
grep -q '^FOUR STATE PASS$' "$log" || fail "no pass line (see $log)"
echo "FOUR STATE CHECK PASS"
