#!/usr/bin/env bash
# Usage: [SOURCE="..."] scripts/check_release_netlists.sh [--write] NAME=NETLIST ...   (names as in flow/release_netlists.txt)
set -euo pipefail
cd "$(dirname "$0")/.."

fail() { echo "NETLIST CHECK FAIL: $*" >&2; exit 1; }

sums=flow/release_netlists.txt
write=0
if [ "${1:-}" = "--write" ]; then
  write=1
  shift
fi
[ "$#" -gt 0 ] || fail "no netlist given"
command -v sha256sum > /dev/null || fail "sha256sum not found"

# SOURCE PATHS
# Yosys writes each cell's source file into its src attribute. A patched
# copy's path depends on where the build folder lies, so it is cut back to
# rtl/ before the sum is taken. Line and column numbers are kept.
normalized_sum() {
  sed -E 's#\(\* src = "[^"]*/src/rtl/#(* src = "rtl/#' "$1" | sha256sum | cut -c1-64
}

# SUMS OF A RELEASE
if [ "$write" -eq 1 ]; then
  {
    echo "# Written by scripts/check_release_netlists.sh --write from the synthesized netlists of a release build."
    [ -z "${SOURCE:-}" ] || echo "# Sums of $SOURCE."
    for argument in "$@"; do
      netlist=${argument#*=}
      [ -s "$netlist" ] || fail "$netlist missing or empty"
      echo "${argument%%=*} $(normalized_sum "$netlist")"
    done
  } > "$sums"
  cat "$sums"
  exit 0
fi
[ -s "$sums" ] || fail "$sums missing"

failed=0
for argument in "$@"; do
  name=${argument%%=*}
  netlist=${argument#*=}
  [ "$name" != "$argument" ] || fail "$argument is not NAME=NETLIST"
  [ -s "$netlist" ] || fail "$netlist missing or empty"
  expected=$(awk -v name="$name" '$1 == name { print $2 }' "$sums")
  [ -n "$expected" ] || fail "$name has no sum in $sums"
  actual=$(normalized_sum "$netlist")
  if [ "$actual" = "$expected" ]; then
    echo "$name: $netlist equals the released netlist"
  else
    echo "NETLIST CHECK FAIL: $name: $netlist differs from the released netlist ($actual, released $expected)" >&2
    failed=1
  fi
done

[ "$failed" -eq 0 ] || exit 1
echo "NETLIST CHECK PASS"
