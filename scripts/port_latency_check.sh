#!/usr/bin/env bash
# Usage: scripts/port_latency_check.sh
#   BUILD_A reference (build), BUILD_B compared (build/lp), OUT (BUILD_B/port_latency),
#   ARC_LIMIT (0.3) and ARRIVAL_LIMIT (0.2) in ns, JOBS openroad sessions at once (3)
set -euo pipefail

caller=$PWD
cd "$(dirname "$0")/.."
start=$SECONDS

fail() { echo "PORT LATENCY CHECK FAIL: $*"; exit 1; }
resolve() { if [[ $1 == /* ]]; then echo "$1"; else echo "$caller/$1"; fi; }
is_positive() { [[ $1 =~ ^[0-9]*\.?[0-9]+$ ]] && awk -v value="$1" 'BEGIN { exit !(value > 0) }'; }

build_a=$(resolve "${BUILD_A:-build}")
build_b=$(resolve "${BUILD_B:-build/lp}")
out=$(resolve "${OUT:-$build_b/port_latency}")
arc_limit=${ARC_LIMIT:-0.3}
arrival_limit=${ARRIVAL_LIMIT:-0.2}
jobs=${JOBS:-3}
corners=(slow typ fast)
clocks=(clk_core clk_ring)
declare -A libraries=([slow]=ss_100C_1v60 [typ]=tt_025C_1v80 [fast]=ff_n40C_1v95)

# TOOLS AND FILES
command -v openroad > /dev/null || fail "openroad not found"
command -v python3 > /dev/null || fail "python3 not found"
is_positive "$arc_limit" || fail "ARC_LIMIT must be a positive number of ns, not '$arc_limit'"
is_positive "$arrival_limit" || fail "ARRIVAL_LIMIT must be a positive number of ns, not '$arrival_limit'"
[[ $jobs =~ ^[1-9][0-9]*$ ]] || fail "JOBS must be a positive count, not '$jobs'"
[[ $build_a != "$build_b" ]] || fail "BUILD_A and BUILD_B are both $build_a"
missing=()
for build in "$build_a" "$build_b"; do
  memory=$build/memories/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C
  for file in "$build/final/final.odb" "$memory.lib" "${memory}_fast.lib" \
    "$build"/views/cluny_ntx_{slow,typ,fast}.{lib,spef}; do
    [ -s "$file" ] || missing+=("$file")
  done
done
[[ ${#missing[@]} -eq 0 ]] || fail "missing or empty: ${missing[*]}"
mkdir -p "$out"
rm -f "$out"/{arcs,a,b}_{slow,typ,fast}.{log,status}

echo "Reference (A): $build_a"
echo "Compared (B):  $build_b"

# PORT ARCS OF THE TIMING MODELS
echo
echo "Port arcs of the timing models, every table value of B against A, limit $arc_limit ns"
arc_failures=()
for corner in "${corners[@]}"; do
  log=$out/arcs_$corner.log
  status=0
  python3 scripts/compare_port_arcs.py --limit "$arc_limit" "$corner" \
    "$build_a/views/cluny_ntx_$corner.lib" "$build_b/views/cluny_ntx_$corner.lib" > "$log" 2>&1 || status=$?
  summary=$(grep -E "^$corner: [0-9]+ pins, [0-9]+ arcs, [0-9]+ values, [0-9]+ arcs over " "$log" || true)
  worst=$(grep -E "^$corner: worst [-+][0-9]+\.[0-9]+ ns at " "$log" || true)
  problems=$(grep -cE "^$corner: (over|mismatch): " "$log" || true)
  lines=$(wc -l < "$log")
  if [[ -n $summary ]]; then echo "$summary"; fi
  if [[ -n $worst ]]; then echo "$worst"; fi
  grep -E "^$corner: (over|mismatch): " "$log" | head -n 10 || true
  [[ $problems -le 10 ]] || echo "$corner: $((problems - 10)) more in $log"
  if [[ $status -gt 1 || -z $summary || -z $worst || $lines -ne $((problems + 2)) ]]; then
    echo "$corner: no verdict on the timing models (exit status $status)"
    grep -vE "^$corner: ([0-9]+ pins|worst|over:|mismatch:)" "$log" | head -n 3 | sed 's/^/  /' || true
    arc_failures+=("$corner: no verdict on the timing models, see $log")
  elif [[ $status -ne 0 || $problems -ne 0 ]]; then
    arc_failures+=("$corner: $problems port arcs over $arc_limit ns or unmatched between the timing models, see $log")
  fi
done

# SESSIONS
# Six sessions, one build and corner each, JOBS at a time with one thread
# each.
running=0
for build_label in a b; do
  build=$build_a
  [[ $build_label == a ]] || build=$build_b
  for corner in "${corners[@]}"; do
    if [[ $running -ge $jobs ]]; then
      wait -n || true
      running=$((running - 1))
    fi
    (
      status=0
      CORNER=$corner BUILD=$build openroad -no_splash -exit -threads 1 scripts/port_latency_check.tcl \
        > "$out/${build_label}_$corner.log" 2>&1 || status=$?
      echo "$status" > "$out/${build_label}_$corner.status"
    ) &
    running=$((running + 1))
  done
done
wait

# READING THE LOGS
number='[0-9]+\.[0-9]{4}'
register_line="^([a-z]+): register (clk_core|clk_ring) (capture|launch|both) ([^[:space:]]+) ($number)$"
mean_line="^([a-z]+): mean (clk_core|clk_ring) ([0-9]+) registers \(([0-9]+) capture, ([0-9]+) launch, ([0-9]+) both\) ($number) ns$"
declare -A mean count
no_verdict=()
for build_label in a b; do
  for corner in "${corners[@]}"; do
    log=$out/${build_label}_$corner.log
    status=$(cat "$out/${build_label}_$corner.status" 2> /dev/null || echo none)
    unparsable=0
    registers=0
    : > "$out/${build_label}_$corner.registers"
    while IFS= read -r line; do
      [[ $line == "$corner: "* ]] || continue
      if [[ $line =~ $register_line ]]; then
        registers=$((registers + 1))
        echo "${BASH_REMATCH[2]} ${BASH_REMATCH[4]}" >> "$out/${build_label}_$corner.registers"
      elif [[ $line =~ $mean_line ]]; then
        mean[$build_label,$corner,${BASH_REMATCH[2]}]=${BASH_REMATCH[7]}
        count[$build_label,$corner,${BASH_REMATCH[2]}]=${BASH_REMATCH[3]}
      elif [[ $line =~ ^"$corner: "(/|inputs\ [0-9]+,|outputs\ [0-9]+,|[0-9]+\ clock\ nets\ above) ]]; then
        :
      else
        unparsable=1
      fi
    done < "$log"

    complete=1
    total=0
    for clock in "${clocks[@]}"; do
      if [[ -z ${mean[$build_label,$corner,$clock]:-} ]]; then
        complete=0
      else
        total=$((total + count[$build_label,$corner,$clock]))
      fi
    done
    [[ $total -eq $registers ]] || complete=0
    if [[ $status != 0 || $unparsable != 0 || $complete == 0 ]]; then
      echo "${build_label^^} $corner: no verdict (exit status $status, see $log)"
      [[ $unparsable == 0 ]] || echo "  unparsable line in $log"
      [[ $complete == 1 ]] || echo "  mean or register lines missing from $log"
      grep -m 3 -E '^Error|^\[ERROR' "$log" | sed 's/^/  /' || true
      no_verdict+=("${build_label^^} $corner")
      for clock in "${clocks[@]}"; do unset "mean[$build_label,$corner,$clock]"; done
    fi
  done
done

# PORT REGISTER ARRIVALS
echo
echo "Port registers' mean clock arrival in ns, the middle of the early and late rise at each"
echo "register's clock pin, limit $arrival_limit ns. Registers capture from an input port or"
echo "launch to an output port. Common is the number of port registers of A also found in B."
printf '%-6s %-13s %-9s %11s %11s %7s %8s %8s %11s\n' corner library clock "registers A" "registers B" common \
  "mean A" "mean B" difference
arrival_failures=()
for corner in "${corners[@]}"; do
  for clock in "${clocks[@]}"; do
    if [[ -z ${mean[a,$corner,$clock]:-} || -z ${mean[b,$corner,$clock]:-} ]]; then
      printf '%-6s %-13s %-9s no verdict\n' "$corner" "${libraries[$corner]}" "$clock"
      continue
    fi
    common=$(comm -12 <(grep "^$clock " "$out/a_$corner.registers" | sort) \
      <(grep "^$clock " "$out/b_$corner.registers" | sort) | wc -l)
    difference=$(awk -v a="${mean[a,$corner,$clock]}" -v b="${mean[b,$corner,$clock]}" 'BEGIN { printf "%+.4f", b - a }')
    printf '%-6s %-13s %-9s %11s %11s %7s %8s %8s %11s\n' "$corner" "${libraries[$corner]}" "$clock" \
      "${count[a,$corner,$clock]}" "${count[b,$corner,$clock]}" "$common" \
      "${mean[a,$corner,$clock]}" "${mean[b,$corner,$clock]}" "$difference"
    if awk -v difference="$difference" -v limit="$arrival_limit" 'BEGIN { exit !(difference > limit || -difference > limit) }'; then
      arrival_failures+=("$corner $clock: port registers' mean arrival moved $difference ns, over $arrival_limit ns")
    fi
  done
done
echo "Each register's arrival is in $out/{a,b}_CORNER.log."
echo "Run time $((SECONDS - start)) s"

if [[ ${#arc_failures[@]} -ne 0 || ${#arrival_failures[@]} -ne 0 || ${#no_verdict[@]} -ne 0 ]]; then
  for reason in "${arc_failures[@]}" "${arrival_failures[@]}"; do
    echo "PORT LATENCY CHECK FAIL: $reason"
  done
  [[ ${#no_verdict[@]} -eq 0 ]] || echo "PORT LATENCY CHECK FAIL: no arrival at ${no_verdict[*]} (logs in $out)"
  exit 1
fi
echo "PORT LATENCY CHECK PASS"
