#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

fail() { echo "MUTANT PROOFS FAIL: $*" >&2; exit 1; }

build=${BUILD:-build}
units=(2 3 4 5 6)
frames=${LOCKSTEP_FRAMES:-400}
seed=${LOCKSTEP_SEED:-1}
sram=${PDK_ROOT:-}/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
engine=(rtl/ntx_sram_256x32.sv rtl/ntx_clock_gate.sv rtl/ntx_cmac.sv rtl/ntx_engine_capture.sv
        rtl/ntx_engine_issue.sv rtl/ntx_engine_mac.sv rtl/ntx_engine_results.sv rtl/ntx_engine.sv)

# TOOLS AND FILES
for tool in sby yosys yosys-smtbmc z3 verilator timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
for file in "${engine[@]}" "$sram" tb/models/sky130_fd_sc_hd__sdlclkp_4.v formal/engine_idle.sby \
            formal/ntx_engine_lockstep_tb.sv; do
  [ -s "$file" ] || fail "$file missing"
done
rm -rf "$build/formal"
mkdir -p "$build/formal"
out=$(cd "$build/formal" && pwd)

# IDLE PROOF
# Each unit count must end in a k-induction proof. The variant without the
# MAC-busy term must fail, which shows that the property is checked at all.
run_proof() {
  local task=$1
  local start=$SECONDS
  (cd formal && timeout "${PROOF_TIMEOUT:-900}" sby -f engine_idle.sby -d "$out/idle_$task" "$task") \
    > "$out/idle_$task.log" 2>&1 || true
  status=$(awk '{print $1; exit}' "$out/idle_$task/status" 2>/dev/null || true)
  echo "idle proof $task: ${status:-no result} in $((SECONDS - start)) s"
}

for count in "${units[@]}"; do
  run_proof "u$count"
  [ "$status" = PASS ] || fail "idle proof at MAC_UNITS $count ended ${status:-without a result} (see $out/idle_u$count.log)"
  grep -q 'successful proof by k-induction' "$out/idle_u$count.log" \
    || fail "idle proof at MAC_UNITS $count passed without k-induction (see $out/idle_u$count.log)"
done

run_proof without_busy
[ "$status" = FAIL ] || fail "the idle property without the MAC-busy term did not fail (see $out/idle_without_busy.log)"
grep 'failed assertion' "$out/idle_without_busy.log" | head -n 1

# ENGINE COPIES
# The changed engines are made from the RTL here, so that they follow it. The
# open gate is the surviving mutant (test enable of u_mac_gate tied high), and
# the late gate is the deliberate fault that the bench must catch.
lockstep=$out/lockstep
mkdir -p "$lockstep"
sed 's/parameter VERBOSE = 1\b/parameter VERBOSE = 0/' "$sram" > "$lockstep/sram_model.v"

sed -e 's/^module ntx_engine #(/module ntx_engine_open_gate #(/' \
    -e "s/^    \.test_enable (scan_enable),/    .test_enable (1'b1),/" rtl/ntx_engine.sv > "$lockstep/ntx_engine_open_gate.sv"
[ "$(diff rtl/ntx_engine.sv "$lockstep/ntx_engine_open_gate.sv" | grep -c '^>')" -eq 2 ] \
  || fail "the open gate copy does not differ from rtl/ntx_engine.sv in exactly the module name and one test enable"
grep -A 3 'ntx_clock_gate u_mac_gate' "$lockstep/ntx_engine_open_gate.sv" | grep -q "test_enable (1'b1)" \
  || fail "the tied test enable is not on u_mac_gate"

sed -e 's/^module ntx_engine #(/module ntx_engine_late_gate #(/' \
    -e 's/assign mac_enable = issue_active || /assign mac_enable = /' rtl/ntx_engine.sv > "$lockstep/ntx_engine_late_gate.sv"
[ "$(diff rtl/ntx_engine.sv "$lockstep/ntx_engine_late_gate.sv" | grep -c '^>')" -eq 2 ] \
  || fail "the late gate copy does not differ from rtl/ntx_engine.sv in exactly the module name and the gate enable"

# LOCKSTEP SIMULATION
build_bench() {
  local folder=$1
  local count=$2
  shift 2
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module ntx_engine_lockstep_tb -GMAC_UNITS="$count" "$@" -Mdir "$folder" -o Vlockstep \
    "$lockstep/sram_model.v" tb/models/sky130_fd_sc_hd__sdlclkp_4.v "${engine[@]}" formal/ntx_engine_lockstep_tb.sv \
    > "$folder.build.log" 2>&1 || fail "verilator failed (see $folder.build.log)"
}

run_bench() {
  local folder=$1
  local status=0
  timeout "${LOCKSTEP_TIMEOUT:-900}" "$folder/Vlockstep" +frames="$frames" +seed="$seed" > "$folder.log" 2>&1 || status=$?
  [ "$status" -eq 0 ] || fail "$folder/Vlockstep exited with status $status (see $folder.log)"
  grep '^lockstep: ' "$folder.log" | tail -n 2
  grep -q '^lockstep: .* cycles' "$folder.log" || fail "no summary line (see $folder.log)"
}

for count in "${units[@]}"; do
  start=$SECONDS
  build_bench "$lockstep/u$count" "$count" "$lockstep/ntx_engine_open_gate.sv"
  run_bench "$lockstep/u$count"
  grep -q '^LOCKSTEP PASS$' "$lockstep/u$count.log" || fail "lockstep at MAC_UNITS $count (see $lockstep/u$count.log)"
  echo "lockstep at MAC_UNITS $count: no difference in $((SECONDS - start)) s"
done

start=$SECONDS
build_bench "$lockstep/late_gate" 2 +define+LOCKSTEP_FAULT "$lockstep/ntx_engine_late_gate.sv"
run_bench "$lockstep/late_gate"
grep -q '^LOCKSTEP FAIL: [0-9]* differences$' "$lockstep/late_gate.log" \
  || fail "the lockstep bench did not catch the late gate (see $lockstep/late_gate.log)"
grep -m 1 '^LOCKSTEP DIFFERENCE' "$lockstep/late_gate.log"
echo "lockstep with the late gate at MAC_UNITS 2: caught, as it must be, in $((SECONDS - start)) s"

echo "MUTANT PROOFS PASS"
