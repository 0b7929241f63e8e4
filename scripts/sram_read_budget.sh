#!/usr/bin/env bash
# Usage: scripts/sram_read_budget.sh
#   DATABASE (build/final/final.odb), SPEF (build/views/cluny_ntx_slow.spef), BUILD (build),
#   OUT (BUILD/sram_read_budget), BUDGET in ns (3.3)
set -euo pipefail

caller=$PWD
cd "$(dirname "$0")/.."

fail() { echo "SRAM READ BUDGET CHECK FAIL: $*"; exit 1; }
resolve() { if [[ $1 == /* ]]; then echo "$1"; else echo "$caller/$1"; fi; }

build=$(resolve "${BUILD:-$PWD/build}")
database=$(resolve "${DATABASE:-$build/final/final.odb}")
spef=$(resolve "${SPEF:-$build/views/cluny_ntx_slow.spef}")
out=$(resolve "${OUT:-$build/sram_read_budget}")
budget=${BUDGET:-3.3}
memory_cell=sky130_sram_1kbyte_1rw1r_32x256_8
modes=(func shift)

# TOOLS AND FILES
command -v openroad > /dev/null || fail "openroad not found"
[[ $budget =~ ^[0-9]*\.?[0-9]+$ ]] && awk -v budget="$budget" 'BEGIN { exit !(budget > 0) }' \
  || fail "BUDGET must be a positive number of ns, not '$budget'"
[ -s "$database" ] || fail "$database missing or empty"
[ -s "$spef" ] || fail "$spef missing or empty"
[ -s "$build/memories/${memory_cell}_TT_1p8V_25C.lib" ] || fail "$build/memories/${memory_cell}_TT_1p8V_25C.lib missing or empty"
mkdir -p "$out"
rm -f "$out"/{func,shift}.{log,status}

# SESSIONS
# OpenSTA cannot unload an SDC, so each mode has a session of its own.
pids=()
for mode in "${modes[@]}"; do
  MODE=$mode BUILD=$build DATABASE=$database SPEF=$spef \
    openroad -no_splash -exit -threads 1 scripts/sram_read_budget.tcl > "$out/$mode.log" 2>&1 &
  pids+=($!)
done
for index in "${!modes[@]}"; do
  status=0
  wait "${pids[$index]}" || status=$?
  echo "$status" > "$out/${modes[$index]}.status"
done

# READING THE LOGS
# Every line of a log must be one of these, so that a warning of the tool
# stops the check as well.
number='-?[0-9]+\.[0-9]{3}'
port_line="^port ([^[:space:]]+)/(dout[01]) bit ([0-9]+) endpoint ([^[:space:]]+) slack ($number) ns arc ($number) ns$"
idle_line="^port ([^[:space:]]+)/(dout[01]) drives no register$"
untimed_line="^port ([^[:space:]]+)/(dout[01]) no timed path$"
macros_line="^([0-9]+) macros of $memory_cell$"
failed=0
no_verdict=()
over=()
untimed=()
idle=()
declare -A worst worst_port
echo "Budget slack is the setup slack as timed less ($budget ns - the macro's derated fall-to-dout arc), the"
echo "slack that the read would keep if the macro took the whole budget. Slow corner, propagated clocks,"
echo "parasitics from $spef."
echo
printf '%-5s %-36s %-5s %-52s %8s %7s %8s\n' mode macro port endpoint slack arc budget
for mode in "${modes[@]}"; do
  log=$out/$mode.log
  status=$(cat "$out/$mode.status")
  unparsable=()
  macros=""
  done_seen=0
  declare -A ports=() reading=()

  while IFS= read -r line; do
    body=${line#"$mode: "}
    if [[ $body == "$line" ]]; then
      unparsable+=("$line")
    elif [[ $body =~ $port_line ]]; then
      macro=${BASH_REMATCH[1]}
      port=${BASH_REMATCH[2]}
      endpoint=${BASH_REMATCH[4]}
      slack=${BASH_REMATCH[5]}
      arc=${BASH_REMATCH[6]}
      margin=$(awk -v slack="$slack" -v arc="$arc" -v budget="$budget" 'BEGIN { printf "%.3f", slack - (budget - arc) }')
      ports[$macro/$port]=1
      reading[$macro]=1
      printf '%-5s %-36s %-5s %-52s %8s %7s %8s\n' "$mode" "$macro" "$port" "$endpoint" "$slack" "$arc" "$margin"
      if [[ -z ${worst[$mode]:-} ]] || awk -v a="$margin" -v b="${worst[$mode]}" 'BEGIN { exit !(a < b) }'; then
        worst[$mode]=$margin
        worst_port[$mode]=$macro/$port
      fi
      if awk -v margin="$margin" 'BEGIN { exit !(margin < 0) }'; then
        over+=("$mode $macro/$port misses the $budget ns read budget by ${margin#-} ns")
      fi
    elif [[ $body =~ $idle_line ]]; then
      ports[${BASH_REMATCH[1]}/${BASH_REMATCH[2]}]=1
      [[ $mode != "${modes[0]}" ]] || idle+=("${BASH_REMATCH[1]}/${BASH_REMATCH[2]}")
    elif [[ $body =~ $untimed_line ]]; then
      ports[${BASH_REMATCH[1]}/${BASH_REMATCH[2]}]=1
      reading[${BASH_REMATCH[1]}]=1
      printf '%-5s %-36s %-5s no timed path\n' "$mode" "${BASH_REMATCH[1]}" "${BASH_REMATCH[2]}"
      untimed+=("$mode ${BASH_REMATCH[1]}/${BASH_REMATCH[2]}")
    elif [[ $body =~ $macros_line ]]; then
      macros=${BASH_REMATCH[1]}
    elif [[ $body == "parasitics from $spef" ]]; then
      :
    elif [[ $body == done ]]; then
      done_seen=1
    else
      unparsable+=("$line")
    fi
  done < "$log"

  # Every macro must report both read ports, and at least one of them must
  # drive a register.
  complete=1
  if [[ -z $macros || ${#ports[@]} -ne $((2 * ${macros:-0})) || ${#reading[@]} -ne ${macros:-0} || $done_seen == 0 ]]; then
    complete=0
  fi
  if [[ $status != 0 || ${#unparsable[@]} -gt 0 || $complete == 0 ]]; then
    echo "$mode: no verdict (exit status $status, see $log)"
    for line in "${unparsable[@]:0:3}"; do echo "  unexpected line: $line"; done
    [[ $complete == 1 ]] || echo "  ${#ports[@]} read ports of ${macros:-no} macros reported, ${#reading[@]} macros with a port that drives a register"
    no_verdict+=("$mode")
    failed=1
  fi
  unset ports reading
done

# SUMMARY
echo
[[ ${#idle[@]} -eq 0 ]] || echo "Read ports that drive no register: ${idle[*]}"
for mode in "${modes[@]}"; do
  if [[ -n ${worst[$mode]:-} ]]; then
    echo "$mode: worst budget slack ${worst[$mode]} ns at ${worst_port[$mode]}"
  else
    echo "$mode: no budget slack"
  fi
done

[[ ${#over[@]} -eq 0 ]] || failed=1
[[ ${#untimed[@]} -eq 0 ]] || failed=1
if [[ $failed != 0 ]]; then
  reasons=()
  [[ ${#over[@]} -eq 0 ]] || reasons+=("$(IFS=,; echo "${over[*]}" | sed 's/,/, /g')")
  [[ ${#untimed[@]} -eq 0 ]] || reasons+=("no timed read path at $(IFS=,; echo "${untimed[*]}" | sed 's/,/, /g')")
  [[ ${#no_verdict[@]} -eq 0 ]] || reasons+=("no verdict in ${no_verdict[*]}")
  echo "SRAM READ BUDGET CHECK FAIL: $(IFS=';'; echo "${reasons[*]}" | sed 's/;/; /g') (logs in $out)"
  exit 1
fi
echo "SRAM READ BUDGET CHECK PASS"
