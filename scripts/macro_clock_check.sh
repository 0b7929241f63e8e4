#!/usr/bin/env bash
# Usage: scripts/macro_clock_check.sh NETLIST   (Verilog netlist, or an OpenROAD .odb)
#        DESIGN=design.json GATED=0|1
set -euo pipefail

[ "$#" -eq 1 ] || { echo "usage: $0 NETLIST" >&2; exit 2; }
netlist=$(realpath -m "$1")
cd "$(dirname "$0")/.."

fail() { echo "MACRO CLOCK CHECK FAIL: $*" >&2; exit 1; }
build=${BUILD:-build}
out=$build/macro_clock_check
design=${DESIGN:-design.json}
gated=${GATED:-0}
threads=${THREADS:-3}
liberty=${PDK_ROOT:-}/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
sram_model=scripts/macro_clock_count_sram.sv
gate_model=tb/models/sky130_fd_sc_hd__sdlclkp_4.v

# MACROS
# With GATED=1 every port of every macro is expected behind its gate.
macros="u_carrier/u_mask/mask_bank0/macro u_carrier/u_mask/mask_bank1/macro
u_engine/coef_bank0/macro u_engine/coef_bank1/macro u_engine/coef_bank2/macro u_engine/coef_bank3/macro
u_window/tail_bank0/macro u_window/tail_bank1/macro u_carrier/u_delay/delay_bank/macro"
ungated_macros=""
[[ $gated == 0 || $gated == 1 ]] || fail "GATED must be 0 or 1, not '$gated'"
[ "$gated" -eq 1 ] || ungated_macros=$macros

# TOOLS AND FILES
for tool in verilator yosys python3 make timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
for file in "$liberty" "$sram_model" "$gate_model" "$design"; do
  [ -s "$file" ] || fail "$file missing"
done
[ -s "$netlist" ] || fail "$netlist missing or empty"
rm -rf "$out"
mkdir -p "$out"

# BENCH FROM THE DESIGN FILE
# The workload run is the entry of the bench's run list that names it.
python3 - "$design" > "$out/bench.env" << 'EOF' || fail "$design has no bench top, files, data or workload run"
import json
import shlex
import sys

bench = json.load(open(sys.argv[1]))["bench"]
runs = [run for run in bench["plusargs"] if "+test=workload" in run.split()]
assert bench["top"] and bench["files"] and len(runs) == 1
print("bench_top=" + shlex.quote(bench["top"]))
print("bench_files=" + shlex.quote(" ".join(bench["files"])))
print("bench_data=" + shlex.quote(" ".join(bench.get("data", []))))
print("bench_timescale=" + shlex.quote(bench.get("timescale", "1ns/1ps")))
print("workload_run=" + shlex.quote(runs[0]))
EOF
# shellcheck disable=SC1091
source "$out/bench.env"
for file in $bench_files; do
  [ -s "$file" ] || fail "bench file $file missing"
done
# The bench opens its cases relative to the project's root.
for folder in $bench_data; do
  [ -d "$folder" ] || fail "bench data $folder missing"
done

# NETLIST FROM A DATABASE
if [[ $netlist == *.odb ]]; then
  command -v openroad > /dev/null || fail "openroad not found"
  printf 'read_db %s\nwrite_verilog %s\n' "$netlist" "$out/database.v" > "$out/write_netlist.tcl"
  openroad -no_splash -exit -threads 1 "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1 \
    || fail "openroad could not write the netlist (see $out/write_netlist.log)"
  netlist=$out/database.v
fi

# Fill and tap cells have no pins, and leaving them out halves the build time.
grep -v -E '^ *sky130_fd_sc_hd__(fill|tapvpwrvgnd)_[0-9]+ [A-Za-z0-9_]+ \(\);$' "$netlist" > "$out/netlist.v" || true
grep -q '^ *sky130_sram_1kbyte_1rw1r_32x256_8 ' "$out/netlist.v" || fail "no SRAM macro in $netlist"

# CELL MODELS
# With the kit's UDP models, Verilator shifts the ring node's flits wrongly
# and the bench fails, with or without unit delays. Yosys therefore writes
# the models from the Liberty functions, each flop on a nonblocking clock
# edge. The clock gates have only a state table there, so the locked
# behavioural model stands in, renamed for any other drive strength.
yosys -q -l "$out/cells.log" -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $out/cells.v" \
  || fail "yosys could not write cell models (see $out/cells.log)"
gate_sizes=$(grep -o '^ *sky130_fd_sc_hd__sdlclkp_[0-9]* ' "$out/netlist.v" | sort -u | sed 's/.*_//' || true)
models=("$out/cells.v")
for size in $gate_sizes; do
  sed "s/sky130_fd_sc_hd__sdlclkp_4/sky130_fd_sc_hd__sdlclkp_$size/" "$gate_model" > "$out/sdlclkp_$size.v"
  models+=("$out/sdlclkp_$size.v")
done
for cell in $(grep -o '^ *sky130_fd_sc_hd__[a-z0-9_]* ' "$out/netlist.v" | sort -u); do
  grep -q "^module $cell\b" "${models[@]}" || fail "no model for $cell"
done

# BUILD
start=$SECONDS
# shellcheck disable=SC2086
verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  --timescale "$bench_timescale" --top-module "$bench_top" -Mdir "$out/obj" -o bench \
  --x-initial unique --x-assign unique --output-split-cfuncs 1000 -CFLAGS -O1 \
  $bench_files "$sram_model" "${models[@]}" "$out/netlist.v" \
  > "$out/build.log" 2>&1 || fail "verilator failed (see $out/build.log)"
echo "build took $((SECONDS - start)) s"

# WORKLOAD RUN
start=$SECONDS
log=$out/workload.log
status=0
# shellcheck disable=SC2086
timeout "${MACRO_CLOCK_TIMEOUT:-600}" "$out/obj/bench" +verilator+seed+1 $workload_run > "$log" 2>&1 || status=$?
[ "$status" -ne 124 ] || fail "workload run did not finish within ${MACRO_CLOCK_TIMEOUT:-600} s (see $log)"
[ "$status" -eq 0 ] || fail "bench exited with status $status (see $log)"
echo "workload run took $((SECONDS - start)) s"
grep -m 5 '^BENCH FAIL' "$log" >&2 && fail "the bench failed, so the counts are not the workload's (see $log)"
grep -q '^BENCH PASS$' "$log" || fail "no BENCH PASS line (see $log)"

# COUNTS
# Each model prints, for each port, the bench clock cycles, the cycles with
# the chip select asserted, the port's clock edges and those of them with
# the chip select asserted. A hierarchical netlist names them with dots.
grep '^MACRO CLOCK ' "$log" | sed -E -e 's/^MACRO CLOCK [^ .]+\.[^ .]+\./MACRO CLOCK /' -e 's/\./\//g' \
  > "$out/counts.txt" || true
[ "$(wc -l < "$out/counts.txt")" -eq 18 ] || fail "$(wc -l < "$out/counts.txt") port counts in $log, expected 18"
for macro in $macros; do
  for port in clk0 clk1; do
    [ "$(grep -c "^MACRO CLOCK $macro $port [0-9]* [0-9]* [0-9]* [0-9]*$" "$out/counts.txt")" -eq 1 ] \
      || fail "no single count line for $macro $port in $log"
  done
done

# TABLE AND VERDICT
if [ "$gated" -eq 1 ]; then
  echo "ports expected to be gated (clock edges equal to selected cycles):"
  for macro in $macros; do
    [[ " $ungated_macros " == *" $macro "* ]] || echo "  $macro clk0, clk1"
  done
fi
awk -v ungated="$ungated_macros" '
  BEGIN {
    count = split(ungated, list, /[ \n]+/)
    for (i = 1; i <= count; i++) if (list[i] != "") free[list[i]] = 1
    printf "%-36s %-4s %7s %9s %7s %7s %7s\n", "instance", "port", "cycles", "selected", "duty %", "edges", "edges %"
  }
  {
    instance = $3; port = $4; cycles = $5; selected = $6; edges = $7; selected_edges = $8
    if (cycles == 0) { problems[++failed] = instance " " port ": no bench clock cycles counted"; next }
    if (first == 0) first = cycles
    printf "%-36s %-4s %7d %9d %7.2f %7d %7.2f\n", instance, port, cycles, selected, 100 * selected / cycles,
      edges, 100 * edges / cycles
    if (cycles != first)
      problems[++failed] = instance " " port ": " cycles " cycles counted, other ports " first
    else if (instance in free && edges != cycles)
      problems[++failed] = instance " " port ": " edges " clock edges in " cycles " cycles, expected every cycle"
    else if (!(instance in free) && (edges != selected || selected_edges != selected))
      problems[++failed] = instance " " port ": " edges " clock edges, " selected_edges " of them selected, in " \
        selected " selected cycles"
  }
  END {
    for (i = 1; i <= failed; i++) print "MACRO CLOCK CHECK FAIL: " problems[i] > "/dev/stderr"
    exit (failed > 0)
  }' "$out/counts.txt" || exit 1
echo "MACRO CLOCK CHECK PASS"
