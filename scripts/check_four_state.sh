#!/usr/bin/env bash
# Four-state reset simulation of the RTL in Icarus Verilog
#   scripts/check_four_state.sh [--order minimum|together] [RTL_PATCH]
set -uo pipefail
cd "$(dirname "$0")/.."

orders="minimum together"
if [ "${1:-}" = "--order" ]; then
  orders=$2
  shift 2
fi
patch_file=${1:-}
work=build/own_checks/four_state${patch_file:+_$(basename "$patch_file" .patch)}

fail() {
  echo "FAIL  four-state reset: $*"
  exit 1
}

command -v iverilog > /dev/null || fail "iverilog is not on PATH"
rm -rf "$work"
mkdir -p "$work"

# RTL copy, with the bad input applied when one is given
mapfile -t rtl < <(python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["files"]]')
[ ${#rtl[@]} -gt 0 ] || fail "no RTL files in design.json"
cp --parents "${rtl[@]}" "$work/" || fail "cannot copy the RTL"
if [ -n "$patch_file" ]; then
  patch -d "$work" -p1 --no-backup-if-mismatch < "$patch_file" > "$work/patch.log" 2>&1 \
    || { cat "$work/patch.log"; fail "$patch_file does not apply"; }
fi

# The bench's own macro and clock-gate models, never the kit's
iverilog -g2012 -o "$work/four_state.vvp" -s four_state_tb \
  tb/models/*.v "${rtl[@]/#/$work/}" scripts/four_state_tb.sv > "$work/build.log" 2>&1 \
  || { grep -v 'sorry: constant selects' "$work/build.log" | tail -20; fail "iverilog could not build the bench"; }

# One run per reset release order
failed=""
for order in $orders; do
  echo "release order $order"
  timeout 300 vvp -n "$work/four_state.vvp" +release="$order" > "$work/run_$order.log" 2>&1
  status=$?
  grep -E '^(X |FIGURE)' "$work/run_$order.log"
  verdict=$(grep -E '^FOUR-STATE (PASS|FAIL)$' "$work/run_$order.log" | tail -1)
  [ $status -eq 0 ] || fail "vvp ended with status $status in release order $order"
  [ -n "$verdict" ] || fail "the bench gave no verdict in release order $order"
  [ "$verdict" = "FOUR-STATE PASS" ] || failed="$failed $order"
done
[ -z "$failed" ] || fail "a control output or root gate is unknown or wrong in release order${failed}"
echo "PASS  four-state reset: control outputs known and root gates open in reset, in release order${orders/#/ }"
