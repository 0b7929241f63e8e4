#!/usr/bin/env bash
# Usage: scripts/setup_memories.sh [OUTPUT_DIR]   (default build/memories)
set -euo pipefail

kit="${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_sram_macros"
out="${1:-build/memories}"
withdrawn="sky130_sram_2kbyte_1rw1r_32x512_8"

mkdir -p "$out"
rm -f "$out"/*.lef "$out"/*.lib "$out"/list.tsv

# SHAPES OF THE RELEASE
# Every sky130_sram_* shape that the kit installs, less the withdrawn 512x32.
# The older sram_1rw1r_32_256_8_sky130 is not part of the release.
shapes=()
for lef in "$kit"/lef/sky130_sram_*.lef; do
  shape="$(basename "$lef" .lef)"
  [ "$shape" = "$withdrawn" ] && continue
  shapes+=("$shape")
done
[ "${#shapes[@]}" -gt 0 ] || { echo "no SRAM shapes found in $kit" >&2; exit 1; }

printf 'shape\tlef\tliberty\tgds\tverilog\n' > "$out/list.tsv"
for shape in "${shapes[@]}"; do
  liberty="$kit/lib/${shape}_TT_1p8V_25C.lib"
  for file in "$kit/lef/$shape.lef" "$liberty" "$kit/gds/$shape.gds" "$kit/verilog/$shape.v"; do
    [ -s "$file" ] || { echo "missing $file" >&2; exit 1; }
  done

  # RUN-TIME LEF
  # The kit's LEF has no antenna values, so nets into the macro could break
  # the antenna rule unseen. Each input pin gets a gate area, so that the
  # flow repairs them.
  awk '
    /^VERSION 5\.4 ;/ { print "VERSION 5.7 ;"; next }
    /^NAMESCASESENSITIVE/ { next }
    { print }
    /DIRECTION INPUT ;/ { print "      ANTENNAGATEAREA 0.06 ;" }
  ' "$kit/lef/$shape.lef" > "$out/$shape.lef"

  # RUN-TIME LIBERTY
  # The 0.04 ns transition limit on address and mask pins is met by no cell
  # and stops repair_design. The SDC sets the bound instead.
  sed '/max_transition *: *0\.04 *;/d' "$liberty" > "$out/${shape}_TT_1p8V_25C.lib"

  # OpenSTA reads a library once, so the fast corner gets a renamed copy.
  sed 's/^library *(\(.*\)_lib)/library (\1_fast_lib)/' "$out/${shape}_TT_1p8V_25C.lib" \
    > "$out/${shape}_TT_1p8V_25C_fast.lib"

  printf '%s\t%s\t%s\t%s\t%s\n' "$shape" "$out/$shape.lef" "$out/${shape}_TT_1p8V_25C.lib" \
    "$kit/gds/$shape.gds" "$kit/verilog/$shape.v" >> "$out/list.tsv"
done

# CHECKS
if grep -q "32x512" "$out/list.tsv"; then
  echo "the withdrawn 512x32 shape is in the memory list" >&2
  exit 1
fi
for shape in "${shapes[@]}"; do
  inputs=$(grep -c "DIRECTION INPUT ;" "$out/$shape.lef")
  areas=$(grep -c "ANTENNAGATEAREA" "$out/$shape.lef")
  [ "$inputs" -eq "$areas" ] || { echo "$shape: $areas antenna areas for $inputs inputs" >&2; exit 1; }
  if grep -q "max_transition *: *0\.04" "$out/${shape}_TT_1p8V_25C.lib"; then
    echo "$shape: the 0.04 ns limit is still in the run-time Liberty" >&2
    exit 1
  fi
done
echo "memory list: ${shapes[*]}"
