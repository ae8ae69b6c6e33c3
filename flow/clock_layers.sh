#!/usr/bin/env bash
# Clock layer repair passes on the routed database
#
# Each blocked pass routes again every non-leaf clock net that still has wire
# below M5. A net can still drop into another net's opening from M5, so the
# later passes take what the earlier ones left. Nets that a blocked pass
# leaves with a routing violation are skipped from then on. They are routed
# blocked again with the signal nets of their violations sitting out, which
# are then routed after them without blockages; what still fails is routed
# once more at the end without the blockages. That router does not judge corner
# spacing against held wiring, so the result is checked as plain routing at
# the end and any violation it added is routed again.
set -euo pipefail
input=$1
output=$2
work=$3
openroad=(openroad -no_init -no_splash -exit -threads "$THREADS")

rm -rf "$work"
mkdir -p "$work"
: > "$work/failed.txt"
: > "$work/partners.txt"
: > "$work/obstructed.txt"

# The input's own check runs beside the first pass
CLOCK_LAYER_DRC_DB=$input CLOCK_LAYER_DRC_REPORT=$work/input_drc.rpt \
  openroad -no_init -no_splash -exit -threads 4 flow/clock_layers_drc.tcl > "$work/input_drc.log" 2>&1 &
input_check=$!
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
  cat "$dir/partners.txt" >> "$work/partners.txt"
  cat "$dir/obstructed.txt" >> "$work/obstructed.txt"
  current=$dir/spliced.odb
done

# Failed nets again, blocked, with the signal nets of their violations, and
# those with M4 or M5 wiring beside a violation against a blockage, sitting
# out, and openings as wide as the check allows; those signal nets are routed
# next, without blockages
for round in $(seq 1 "$CLOCK_LAYER_CLEAR_ROUNDS"); do
  if [ ! -s "$work/failed.txt" ]; then
    break
  fi
  dir=$work/clear$round
  mkdir -p "$dir/free"
  cp "$work/failed.txt" "$dir/retried.txt"
  sort -u "$work/partners.txt" > "$dir/clear.txt"
  cp "$work/obstructed.txt" "$dir/clear_near.txt"
  "${openroad[@]}" -python scripts/clock_layers_hold.py "$current" "$dir" --nets "$dir/retried.txt" \
    --clear "$dir/clear.txt" --clear-near "$dir/clear_near.txt" --opening "$CLOCK_LAYER_CLEAR_OPENING"
  CLOCK_LAYER_WORK=$dir "${openroad[@]}" flow/clock_layers.tcl > "$dir/route.log" 2>&1
  "${openroad[@]}" -python scripts/clock_layers_splice.py "$current" "$dir" "$dir/spliced.odb" "$dir/failed.txt"
  current=$dir/spliced.odb
  if [ -s "$dir/cleared.txt" ]; then
    "${openroad[@]}" -python scripts/clock_layers_hold.py "$current" "$dir/free" --free "$dir/cleared.txt"
    CLOCK_LAYER_WORK=$dir/free "${openroad[@]}" flow/clock_layers.tcl > "$dir/free/route.log" 2>&1
    "${openroad[@]}" -python scripts/clock_layers_splice.py "$current" "$dir/free" "$dir/free/spliced.odb" \
      "$dir/free/failed.txt"
    current=$dir/free/spliced.odb
  fi
  cp "$dir/failed.txt" "$work/failed.txt"
  cp "$dir/partners.txt" "$work/partners.txt"
  cp "$dir/obstructed.txt" "$work/obstructed.txt"
done

if [ -s "$work/failed.txt" ]; then
  dir=$work/free
  mkdir -p "$dir"
  "${openroad[@]}" -python scripts/clock_layers_hold.py "$current" "$dir" --free "$work/failed.txt"
  CLOCK_LAYER_WORK=$dir "${openroad[@]}" flow/clock_layers.tcl > "$dir/route.log" 2>&1
  "${openroad[@]}" -python scripts/clock_layers_splice.py "$current" "$dir" "$dir/spliced.odb"
  current=$dir/spliced.odb
fi

# Violations the repair added, against the input's own check. Each round
# routes the nets involved again with the violation's box blocked.
cat "$work"/pass*/nets.txt > "$work/rerouted.txt"
for dir in "$work"/clear*; do
  if [ -d "$dir" ]; then
    cat "$dir/retried.txt" >> "$work/rerouted.txt"
    if [ -f "$dir/cleared.txt" ]; then
      cat "$dir/cleared.txt" >> "$work/rerouted.txt"
    fi
  fi
done
if [ -f "$work/free/nets.txt" ]; then
  cat "$work/free/nets.txt" >> "$work/rerouted.txt"
fi
wait "$input_check"
if [ -s "$work/rerouted.txt" ]; then
  : > "$work/keepout.txt"
  for round in $(seq 1 "$CLOCK_LAYER_DRC_ROUNDS") last; do
    dir=$work/drc$round
    mkdir -p "$dir"
    CLOCK_LAYER_DRC_DB=$current CLOCK_LAYER_DRC_REPORT=$dir/check.rpt \
      "${openroad[@]}" flow/clock_layers_drc.tcl > "$dir/check.log" 2>&1
    status=0
    python3 scripts/clock_layers_drc.py "$work/input_drc.rpt" "$dir/check.rpt" "$work/rerouted.txt" \
      "$dir/retry.txt" "$dir/keepout.txt" "$dir/pairs.txt" || status=$?
    if [ "$status" -eq 0 ]; then
      break
    fi
    if [ "$status" -ne 1 ] || [ "$round" = last ]; then
      echo "clock layer repair: routing violations added and not mended"
      exit 1
    fi

    # The rerouted nets again, blocked, with the violations' boxes kept out
    cat "$dir/keepout.txt" >> "$work/keepout.txt"
    "${openroad[@]}" -python scripts/clock_layers_hold.py "$current" "$dir" --nets "$dir/retry.txt" \
      --keepout "$work/keepout.txt"
    CLOCK_LAYER_WORK=$dir "${openroad[@]}" flow/clock_layers.tcl > "$dir/route.log" 2>&1
    "${openroad[@]}" -python scripts/clock_layers_splice.py "$current" "$dir" "$dir/spliced.odb" "$dir/failed.txt"
    current=$dir/spliced.odb

    # A net that cannot keep out goes unblocked, together with the other
    # nets of its violations, so that the router judges the pair itself
    if [ -s "$dir/failed.txt" ]; then
      mkdir -p "$dir/free"
      grep -F -w -f "$dir/failed.txt" "$dir/pairs.txt" | tr ' ' '\n' | sort -u > "$dir/free.txt"
      cat "$dir/free.txt" >> "$work/rerouted.txt"
      "${openroad[@]}" -python scripts/clock_layers_hold.py "$current" "$dir/free" --free "$dir/free.txt"
      CLOCK_LAYER_WORK=$dir/free "${openroad[@]}" flow/clock_layers.tcl > "$dir/free/route.log" 2>&1
      "${openroad[@]}" -python scripts/clock_layers_splice.py "$current" "$dir/free" "$dir/free/spliced.odb"
      current=$dir/free/spliced.odb
    fi
  done
fi
cp "$current" "$output"
