#!/usr/bin/env bash
# Usage: scripts/clock_slew_check.sh
#   DATABASE (build/final/final.odb), SPEF_DIR (build/views), BUILD (build), OUT (BUILD/clock_slew),
#   ESTIMATE=1 to estimate parasitics from placement instead of reading SPEF
set -euo pipefail

caller=$PWD
cd "$(dirname "$0")/.."

fail() { echo "CLOCK SLEW CHECK FAIL: $*" >&2; exit 1; }
resolve() { if [[ $1 == /* ]]; then echo "$1"; else echo "$caller/$1"; fi; }

build=$(resolve "${BUILD:-$PWD/build}")
database=$(resolve "${DATABASE:-$build/final/final.odb}")
spef_dir=$(resolve "${SPEF_DIR:-$build/views}")
out=$(resolve "${OUT:-$build/clock_slew}")
estimate=${ESTIMATE:-0}
corners=(slow typ fast)
modes=(func shift)

# TOOLS AND FILES
command -v openroad > /dev/null || fail "openroad not found"
[[ $estimate == 0 || $estimate == 1 ]] || fail "ESTIMATE must be 0 or 1, not $estimate"
[ -s "$database" ] || fail "$database missing or empty"
if [ "$estimate" = 0 ]; then
  for corner in "${corners[@]}"; do
    [ -s "$spef_dir/cluny_ntx_$corner.spef" ] || fail "$spef_dir/cluny_ntx_$corner.spef missing or empty"
  done
fi
mkdir -p "$out"
rm -f "$out"/{slow,typ,fast}_{func,shift}.{log,status}

# SESSIONS
# OpenSTA cannot unload an SDC, so each corner and mode has a session of its
# own, three at a time.
for mode in "${modes[@]}"; do
  pids=()
  for corner in "${corners[@]}"; do
    CORNER=$corner MODE=$mode BUILD=$build DATABASE=$database SPEF_DIR=$spef_dir ESTIMATE=$estimate \
      openroad -no_splash -exit -threads 1 scripts/clock_slew_check.tcl > "$out/${corner}_$mode.log" 2>&1 &
    pids+=($!)
  done
  for index in "${!corners[@]}"; do
    status=0
    wait "${pids[$index]}" || status=$?
    echo "$status" > "$out/${corners[$index]}_$mode.status"
  done
done

# VERDICTS
failed=0
failures=()
printf '%-6s %-6s %10s %10s  %-8s %-5s %s\n' corner mode "limit ns" "worst ns" pins over "worst pin"
for mode in "${modes[@]}"; do
  for corner in "${corners[@]}"; do
    log=$out/${corner}_$mode.log
    status=$(cat "$out/${corner}_$mode.status")
    limit=""
    worst=()
    unparsable=0
    while IFS= read -r line; do
      case $line in
        "$corner $mode: parasitics "*) ;;
        "$corner $mode: limit "*)
          if [[ $line =~ ^"$corner $mode: limit "([0-9.]+( to [0-9.]+)?)" ns"$ ]]; then
            limit=${BASH_REMATCH[1]}
          else
            unparsable=1
          fi
          ;;
        "$corner $mode: worst "*)
          if [[ ${#worst[@]} -eq 0 && $line =~ ^"$corner $mode: worst "([0-9]+\.[0-9]+)" ns at "([^[:space:]]+)", "([0-9]+)" clock-tree pins read, "([0-9]+)" over the limit"$ ]]; then
            worst=("${BASH_REMATCH[@]:1}")
          else
            unparsable=1
          fi
          ;;
        "FAIL $corner $mode "*)
          [[ $line =~ ^"FAIL $corner $mode "[^[:space:]]+" slew "[0-9.]+" ns over "[0-9.]+" ns"$ ]] || unparsable=1
          failures+=("$line")
          ;;
        "$corner $mode:"* | "FAIL "*) unparsable=1 ;;
      esac
    done < "$log"

    if [[ $unparsable != 0 || ${#worst[@]} -ne 4 || -z $limit ]]; then
      printf '%-6s %-6s no verdict (exit status %s, see %s)\n' "$corner" "$mode" "$status" "$log"
      [[ $unparsable == 0 ]] || echo "  unparsable line in $log"
      grep -m 3 -E '^Error|^\[ERROR' "$log" | sed 's/^/  /' || true
      failed=1
      continue
    fi
    lines=$(grep -c "^FAIL $corner $mode " "$log" || true)
    printf '%-6s %-6s %10s %10s  %-8s %-5s %s\n' "$corner" "$mode" "$limit" "${worst[0]}" "${worst[2]}" "${worst[3]}" "${worst[1]}"
    if [[ $status != 0 || ${worst[2]} -eq 0 || ${worst[3]} -ne 0 || $lines -ne ${worst[3]} ]]; then
      failed=1
    fi
    [[ ${worst[2]} -ne 0 ]] || echo "  no clock-tree pins read"
    [[ $lines -eq ${worst[3]} ]] || echo "  $lines FAIL lines for ${worst[3]} pins over the limit"
    [[ $status == 0 || ${worst[3]} -ne 0 ]] || echo "  exit status $status with no pin over the limit, see $log"
  done
done

if [ "$estimate" = 1 ]; then
  echo "Parasitics were estimated from placement (ESTIMATE=1), not read from SPEF."
fi
for line in "${failures[@]}"; do echo "$line"; done
if [ "$failed" != 0 ]; then
  echo "CLOCK SLEW CHECK FAIL (logs in $out)"
  exit 1
fi
echo "CLOCK SLEW CHECK PASS"
