#!/usr/bin/env bash
# Clock layer repair passes on the routed database
#
# Each blocked pass routes again every non-leaf clock net that still has wire
# below M5. A net can still drop into another net's opening from M5, so the
# later passes take what the earlier ones left. Nets that a blocked pass
# leaves with a routing violation are skipped from then on and routed once
# more at the end without the blockages.
set -euo pipefail
input=$1
output=$2
work=$3
openroad=(openroad -no_init -no_splash -exit -threads "$THREADS")

rm -rf "$work"
mkdir -p "$work"
: > "$work/failed.txt"
current=$input
for pass in $(seq 1 "$CLOCK_LAYER_PASSES"); do
  dir=$work/pass$pass
  mkdir -p "$dir"
  "${openroad[@]}" -python scripts/clock_layers_hold.py "$current" "$dir" --skip "$work/failed.txt"
  if [ ! -s "$dir/nets.txt" ]; then
    break
  fi
  CLOCK_LAYER_WORK=$dir "${openroad[@]}" flow/clock_layers.tcl > "$dir/route.log" 2>&1
  "${openroad[@]}" -python scripts/clock_layers_splice.py "$current" "$dir" "$dir/spliced.odb" "$dir/failed.txt"
  cat "$dir/failed.txt" >> "$work/failed.txt"
  current=$dir/spliced.odb
done

if [ -s "$work/failed.txt" ]; then
  dir=$work/free
  mkdir -p "$dir"
  "${openroad[@]}" -python scripts/clock_layers_hold.py "$current" "$dir" --free "$work/failed.txt"
  CLOCK_LAYER_WORK=$dir "${openroad[@]}" flow/clock_layers.tcl > "$dir/route.log" 2>&1
  "${openroad[@]}" -python scripts/clock_layers_splice.py "$current" "$dir" "$output"
else
  cp "$current" "$output"
fi
