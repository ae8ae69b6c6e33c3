#!/usr/bin/env bash
# Clock layer repair passes on the routed database
#
# Each blocked pass routes again every non-leaf clock net that still has wire
# below M5. A net can still drop into another net's opening from M5, so the
# later passes take what the earlier ones left. Nets that a blocked pass
# leaves with a routing violation are skipped from then on. They are routed
# blocked again with the signal nets in their way sitting out, which are then
# routed after them without blockages; what still fails is routed once more
# at the end without the blockages. That router does not judge corner
# spacing against held wiring, so the result is checked as plain routing at
# the end and any violation it added is routed again, in the same way.
# The passes that take nets out of the way run with CLOCK_LAYER_CLEAR=1: on
# run AA's route they did not converge (runs AD and AE), and without them
# the stage is that of release 1.6.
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
: > "$work/rerouted.txt"
: > "$work/trunks.txt"

hold() { "${openroad[@]}" -python scripts/clock_layers_hold.py "$@"; }
splice() { "${openroad[@]}" -python scripts/clock_layers_splice.py "$@"; }
route() { CLOCK_LAYER_WORK=$1 "${openroad[@]}" flow/clock_layers.tcl > "$1/route.log" 2>&1; }

# Route the nets listed in $2 blocked again, with the signal nets in their
# way sitting out: those listed in $3 and those with M4 or M5 wiring beside
# a box listed in $4, where a net met a blockage. The openings reach the
# check's allowance. The nets that sat out are routed next, without
# blockages. Further arguments (keep-outs) go to both passes.
clear_pass() {
  local dir=$1 nets=$2 partners=$3 obstructed=$4
  shift 4
  mkdir -p "$dir/free"
  cp "$nets" "$dir/retried.txt"
  sort -u "$partners" > "$dir/clear.txt"
  cp "$obstructed" "$dir/clear_near.txt"
  hold "$current" "$dir" --nets "$dir/retried.txt" --clear "$dir/clear.txt" \
    --clear-near "$dir/clear_near.txt" --opening "$CLOCK_LAYER_CLEAR_OPENING" "$@"
  route "$dir"
  splice "$current" "$dir" "$dir/spliced.odb" "$dir/failed.txt"
  current=$dir/spliced.odb
  cat "$dir/retried.txt" "$dir/cleared.txt" >> "$work/rerouted.txt"
  if [ -s "$dir/cleared.txt" ]; then
    hold "$current" "$dir/free" --free "$dir/cleared.txt" "$@"
    route "$dir/free"
    splice "$current" "$dir/free" "$dir/free/spliced.odb" "$dir/free/failed.txt"
    current=$dir/free/spliced.odb
  fi
}

# The input's own check runs beside the first pass
CLOCK_LAYER_DRC_DB=$input CLOCK_LAYER_DRC_REPORT=$work/input_drc.rpt \
  openroad -no_init -no_splash -exit -threads 4 flow/clock_layers_drc.tcl > "$work/input_drc.log" 2>&1 &
input_check=$!
current=$input
for pass in $(seq 1 "$CLOCK_LAYER_PASSES"); do
  dir=$work/pass$pass
  mkdir -p "$dir"
  hold "$current" "$dir" --skip "$work/failed.txt"
  if [ ! -s "$dir/nets.txt" ]; then
    break
  fi
  route "$dir"
  splice "$current" "$dir" "$dir/spliced.odb" "$dir/failed.txt"
  cat "$dir/nets.txt" >> "$work/rerouted.txt"
  cat "$dir/nets.txt" >> "$work/trunks.txt"
  cat "$dir/failed.txt" >> "$work/failed.txt"
  cat "$dir/partners.txt" >> "$work/partners.txt"
  cat "$dir/obstructed.txt" >> "$work/obstructed.txt"
  current=$dir/spliced.odb
done

# Nets that failed blocked, with the nets in their way sitting out
# (CLOCK_LAYER_CLEAR=1 only)
for round in $(seq 1 "$CLOCK_LAYER_CLEAR_ROUNDS"); do
  if [ "$CLOCK_LAYER_CLEAR" != 1 ] || [ ! -s "$work/failed.txt" ]; then
    break
  fi
  dir=$work/clear$round
  clear_pass "$dir" "$work/failed.txt" "$work/partners.txt" "$work/obstructed.txt"
  cp "$dir/failed.txt" "$work/failed.txt"
  cp "$dir/partners.txt" "$work/partners.txt"
  cp "$dir/obstructed.txt" "$work/obstructed.txt"
done

if [ -s "$work/failed.txt" ]; then
  dir=$work/free
  mkdir -p "$dir"
  hold "$current" "$dir" --free "$work/failed.txt"
  route "$dir"
  splice "$current" "$dir" "$dir/spliced.odb"
  cat "$dir/nets.txt" >> "$work/rerouted.txt"
  current=$dir/spliced.odb
fi

# Violations the repair added, against the input's own check. Each round
# routes the nets involved again with the violation's box blocked: clock nets
# in the openings, signal nets that sat out earlier without blockages and
# together with the other signal nets of their violations.
wait "$input_check"
sort -u -o "$work/rerouted.txt" "$work/rerouted.txt"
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

    cat "$dir/keepout.txt" >> "$work/keepout.txt"
    if [ "$CLOCK_LAYER_CLEAR" != 1 ]; then
      # Without clearing, every net of the round is routed blocked with the
      # keep-outs, and a net that cannot keep out goes unblocked together with
      # the other nets of its violations
      hold "$current" "$dir" --nets "$dir/retry.txt" --keepout "$work/keepout.txt"
      route "$dir"
      splice "$current" "$dir" "$dir/spliced.odb" "$dir/failed.txt"
      current=$dir/spliced.odb
      if [ -s "$dir/failed.txt" ]; then
        mkdir -p "$dir/free"
        { grep -F -w -f "$dir/failed.txt" "$dir/pairs.txt" || true; } | tr ' ' '\n' | sort -u > "$dir/free.txt"
        cat "$dir/free.txt" >> "$work/rerouted.txt"
        hold "$current" "$dir/free" --free "$dir/free.txt"
        route "$dir/free"
        splice "$current" "$dir/free" "$dir/free/spliced.odb"
        current=$dir/free/spliced.odb
      fi
      continue
    fi

    # With clearing, the clock nets are routed blocked while the signal nets
    # of the round sit out, and the signal nets then go unblocked
    { grep -v -x -F -f "$work/trunks.txt" "$dir/retry.txt" || true; } > "$dir/retry_signals.txt"
    { grep -x -F -f "$work/trunks.txt" "$dir/retry.txt" || true; } > "$dir/retry_clocks.txt"
    : > "$dir/failed.txt"
    if [ -s "$dir/retry_clocks.txt" ]; then
      hold "$current" "$dir" --nets "$dir/retry_clocks.txt" --clear "$dir/retry_signals.txt" \
        --keepout "$work/keepout.txt"
      route "$dir"
      splice "$current" "$dir" "$dir/spliced.odb" "$dir/failed.txt"
      current=$dir/spliced.odb
    fi
    if [ -s "$dir/retry_signals.txt" ]; then
      mkdir -p "$dir/signals"
      { grep -F -w -f "$dir/retry_signals.txt" "$dir/pairs.txt" || true; } | tr ' ' '\n' > "$dir/signal_pairs.txt"
      hold "$current" "$dir/signals" --free "$dir/retry_signals.txt" --also "$dir/signal_pairs.txt" \
        --keepout "$work/keepout.txt"
      route "$dir/signals"
      splice "$current" "$dir/signals" "$dir/signals/spliced.odb" "$dir/signals/failed.txt"
      cat "$dir/signals/nets.txt" >> "$work/rerouted.txt"
      current=$dir/signals/spliced.odb
    fi

    # A net that cannot keep out tries again with the nets in its way sitting
    # out, the other nets of its added violations among them
    if [ -s "$dir/failed.txt" ]; then
      { cat "$dir/partners.txt"; { grep -F -w -f "$dir/failed.txt" "$dir/pairs.txt" || true; } | tr ' ' '\n'; } \
        > "$dir/in_way.txt"
      clear_pass "$dir/clear" "$dir/failed.txt" "$dir/in_way.txt" "$dir/obstructed.txt" \
        --keepout "$work/keepout.txt"
    fi

    # What still fails goes unblocked, together with the other nets of its
    # violations, so that the router judges the pair itself
    if [ -s "$dir/failed.txt" ] && [ -s "$dir/clear/failed.txt" ]; then
      mkdir -p "$dir/free"
      { cat "$dir/clear/failed.txt"; { grep -F -w -f "$dir/clear/failed.txt" "$dir/pairs.txt" || true; } | tr ' ' '\n'; } \
        | sort -u > "$dir/free.txt"
      cat "$dir/free.txt" >> "$work/rerouted.txt"
      hold "$current" "$dir/free" --free "$dir/free.txt"
      route "$dir/free"
      splice "$current" "$dir/free" "$dir/free/spliced.odb"
      current=$dir/free/spliced.odb
    fi
    sort -u -o "$work/rerouted.txt" "$work/rerouted.txt"
  done
fi
cp "$current" "$output"
