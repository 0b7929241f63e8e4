#!/usr/bin/env bash
# Usage: scripts/check_no_512.sh NETLIST...
set -euo pipefail

[ "$#" -gt 0 ] || { echo "usage: $0 NETLIST..." >&2; exit 2; }

status=0
for netlist in "$@"; do
  if [ ! -s "$netlist" ]; then
    echo "FAIL $netlist: missing or empty" >&2
    status=1
    continue
  fi
  # An instance line starts with its cell name, escaped or not.
  hits=$(grep -cE '^[[:space:]]*\\?[A-Za-z0-9_$]*32x512[A-Za-z0-9_$]*[[:space:]]+[^[:space:]]+' "$netlist" || true)
  if [ "$hits" -gt 0 ]; then
    echo "FAIL $netlist: $hits instance(s) of a 512x32 macro" >&2
    grep -nE '^[[:space:]]*\\?[A-Za-z0-9_$]*32x512' "$netlist" | head -5 >&2
    status=1
  else
    echo "PASS $netlist: no 512x32 macro"
  fi
done
exit $status
