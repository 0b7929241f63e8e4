#!/usr/bin/env bash
# Usage: scripts/clock_skew_check.sh
#   DATABASE (build/final/final.odb), SPEF_DIR (build/views), BUILD (build), OUT (BUILD/clock_skew),
#   SKEW_LIMIT in ns (0.5)
set -euo pipefail

caller=$PWD
cd "$(dirname "$0")/.."

fail() { echo "CLOCK SKEW CHECK FAIL: $*"; exit 1; }
resolve() { if [[ $1 == /* ]]; then echo "$1"; else echo "$caller/$1"; fi; }

build=$(resolve "${BUILD:-$PWD/build}")
database=$(resolve "${DATABASE:-$build/final/final.odb}")
spef_dir=$(resolve "${SPEF_DIR:-$build/views}")
out=$(resolve "${OUT:-$build/clock_skew}")
limit=${SKEW_LIMIT:-0.5}
corners=(slow typ fast)
declare -A libraries=([slow]=ss_100C_1v60 [typ]=tt_025C_1v80 [fast]=ff_n40C_1v95)

# TOOLS AND FILES
command -v openroad > /dev/null || fail "openroad not found"
[[ $limit =~ ^[0-9]*\.?[0-9]+$ ]] && awk -v limit="$limit" 'BEGIN { exit !(limit > 0) }' \
  || fail "SKEW_LIMIT must be a positive number of ns, not '$limit'"
[ -s "$database" ] || fail "$database missing or empty"
for corner in "${corners[@]}"; do
  [ -s "$spef_dir/cluny_ntx_$corner.spef" ] || fail "$spef_dir/cluny_ntx_$corner.spef missing or empty"
done
mkdir -p "$out"
rm -f "$out"/{slow,typ,fast}.{log,status}

# SESSIONS
# One corner per session, all three at once.
pids=()
for corner in "${corners[@]}"; do
  CORNER=$corner BUILD=$build DATABASE=$database SPEF_DIR=$spef_dir \
    openroad -no_splash -exit -threads 1 scripts/clock_skew_check.tcl > "$out/$corner.log" 2>&1 &
  pids+=($!)
done
for index in "${!corners[@]}"; do
  status=0
  wait "${pids[$index]}" || status=$?
  echo "$status" > "$out/${corners[$index]}.status"
done

# READING THE LOGS
number='[0-9]+\.[0-9]{3}'
group_line="^([a-z]+): group ([a-z]+|gate:[^[:space:]]+) ([0-9]+) pins(, earliest ($number) ns at ([^[:space:]]+), latest ($number) ns at ([^[:space:]]+), spread ($number) ns)?$"
offset_line="^([a-z]+): offset ([^[:space:]]+) arrival ($number) ns, mean ($number) ns of ([0-9]+) registers \([0-9]+ launch, [0-9]+ capture\), offset ([-+]$number) ns$"
worst_line="^([a-z]+): worst offset ([-+]$number) ns at ([^[:space:]]+)$"
declare -A spread count worst worst_pin
failed=0
no_verdict=()
over=()
off=()
echo "Arrival: latest (max) rise of clk_core at each clock pin, propagated through the tree, with the SPEF"
echo "of the corner and the SDC's late derate. Spread is the latest minus the earliest arrival."
for corner in "${corners[@]}"; do
  log=$out/$corner.log
  status=$(cat "$out/$corner.status")
  unparsable=0
  offsets=0
  for group in registers ungated gated sram all; do unset "spread[$corner,$group]" "count[$corner,$group]"; done
  unset "worst[$corner]" "worst_pin[$corner]"

  while IFS= read -r line; do
    [[ $line == "$corner: "* ]] || continue
    if [[ $line =~ $group_line ]]; then
      group=${BASH_REMATCH[2]}
      count[$corner,$group]=${BASH_REMATCH[3]}
      spread[$corner,$group]=${BASH_REMATCH[9]:--}
      echo "$line"
    elif [[ $line =~ $offset_line ]]; then
      offsets=$((offsets + 1))
    elif [[ $line =~ $worst_line ]]; then
      worst[$corner]=${BASH_REMATCH[2]}
      worst_pin[$corner]=${BASH_REMATCH[3]}
    elif [[ $line =~ ^"$corner: "(parasitics\ from|arrival\ is|[0-9]+\ registers) ]]; then
      :
    else
      unparsable=1
    fi
  done < "$log"

  complete=1
  for group in registers ungated gated sram all; do
    [[ -n ${count[$corner,$group]:-} ]] || complete=0
  done
  if [[ $complete == 1 ]]; then
    for group in registers sram all; do
      [[ ${count[$corner,$group]} -gt 0 ]] || complete=0
    done
    [[ ${count[$corner,all]} -eq $((count[$corner,registers] + count[$corner,sram])) ]] || complete=0
    [[ $offsets -eq ${count[$corner,sram]} && -n ${worst[$corner]:-} ]] || complete=0
  fi
  if [[ $status != 0 || $unparsable != 0 || $complete == 0 ]]; then
    echo "$corner: no verdict (exit status $status, see $log)"
    [[ $unparsable == 0 ]] || echo "  unparsable line in $log"
    [[ $complete == 1 ]] || echo "  sinks, groups or SRAM offsets missing from $log"
    grep -m 3 -E '^Error|^\[ERROR' "$log" | sed 's/^/  /' || true
    no_verdict+=("$corner")
    failed=1
    continue
  fi
  if awk -v spread="${spread[$corner,all]}" -v limit="$limit" 'BEGIN { exit !(spread > limit) }'; then
    over+=("$corner ${spread[$corner,all]} ns")
    failed=1
  fi
  # The offset is never larger than the spread, so this only names the pin.
  if awk -v offset="${worst[$corner]}" -v limit="$limit" 'BEGIN { exit !(offset > limit || -offset > limit) }'; then
    off+=("$corner ${worst_pin[$corner]} ${worst[$corner]} ns")
  fi
done

# SUMMARY
echo
printf 'Spread in ns, target %s ns over all sinks at every corner\n' "$limit"
printf '%-6s %-13s %9s %8s %8s %8s %8s  %s\n' corner library registers ungated gated sram all "worst SRAM offset"
for corner in "${corners[@]}"; do
  [[ " ${no_verdict[*]} " != *" $corner "* ]] || { printf '%-6s %-13s no verdict\n' "$corner" "${libraries[$corner]}"; continue; }
  printf '%-6s %-13s %9s %8s %8s %8s %8s  %s at %s\n' "$corner" "${libraries[$corner]}" \
    "${spread[$corner,registers]}" "${spread[$corner,ungated]}" "${spread[$corner,gated]}" \
    "${spread[$corner,sram]}" "${spread[$corner,all]}" "${worst[$corner]}" "${worst_pin[$corner]}"
done
echo "SRAM offsets are the arrival at the SRAM clock pin minus the mean arrival at the registers that"
echo "launch into or capture from that port. Every offset is in $out/CORNER.log."

if [[ $failed != 0 ]]; then
  reasons=()
  [[ ${#over[@]} -eq 0 ]] || reasons+=("spread over the $limit ns target at $(IFS=,; echo "${over[*]}" | sed 's/,/, /g')")
  [[ ${#off[@]} -eq 0 ]] || reasons+=("SRAM clock off its registers by more than the target at $(IFS=,; echo "${off[*]}" | sed 's/,/, /g')")
  [[ ${#no_verdict[@]} -eq 0 ]] || reasons+=("no verdict at ${no_verdict[*]}")
  echo "CLOCK SKEW CHECK FAIL: $(IFS=';'; echo "${reasons[*]}" | sed 's/;/; /g') (logs in $out)"
  exit 1
fi
echo "CLOCK SKEW CHECK PASS"
