#!/bin/bash
# Builds and runs the top-level bench with MAC_UNITS set to each argument.
set -euo pipefail
cd "$(dirname "$0")/.."

units=("$@")
root=build/bench_units
mkdir -p "$root"

# KIT MODEL
# The kit's SRAM model prints every access; a run-time copy turns that off.
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
sed 's/parameter VERBOSE = 1\b/parameter VERBOSE = 0/' "$sram" > "$root/sram_model.v"

rtl=$(python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if f != "rtl/cluny_ntx.sv"))')
runs=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')

failed=0
for count in "${units[@]}"; do
  folder=$root/u$count
  mkdir -p "$folder"
  sed -E "s/parameter int MAC_UNITS = [0-9]+/parameter int MAC_UNITS = $count/" rtl/cluny_ntx.sv > "$folder/cluny_ntx.sv"
  if ! grep -q "MAC_UNITS = $count" "$folder/cluny_ntx.sv"; then
    echo "MAC_UNITS default not found in rtl/cluny_ntx.sv"
    exit 1
  fi
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module cluny_ntx_tb -Mdir "$folder/obj" -o Vtb \
    "$root/sram_model.v" tb/models/sky130_fd_sc_hd__sdlclkp_4.v $rtl "$folder/cluny_ntx.sv" tb/cluny_ntx_tb.sv \
    > "$folder/build.log" 2>&1

  while read -r plusargs; do
    name=$(echo "$plusargs" | tr -d '+' | tr ' =' '_-')
    log=$folder/$name.log
    # shellcheck disable=SC2086
    timeout 120 "$folder/obj/Vtb" $plusargs +period_ns=12.5 > "$log" 2>&1 || true
    if [ "$(tail -n 20 "$log" | grep -c '^BENCH PASS')" -eq 1 ] && ! grep -q 'BENCH FAIL' "$log"; then
      echo "MAC_UNITS=$count $plusargs: pass"
    else
      echo "MAC_UNITS=$count $plusargs: FAIL (see $log)"
      failed=1
    fi
  done <<< "$runs"
done

exit $failed
