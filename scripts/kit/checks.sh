#!/bin/bash
# the kit update's own checks, each also run on its bad inputs
set -uo pipefail
cd "$(dirname "$0")/../.."
work=${1:-build/checks/kit}
logs=$work/logs
mkdir -p "$logs"
passed=0
failed=0

check() {
  local name=$1
  shift
  if "$@" >"$logs/$name.log" 2>&1; then
    echo "pass  $name"
    passed=$((passed + 1))
  else
    echo "FAIL  $name: $(tail -1 "$logs/$name.log")"
    failed=$((failed + 1))
  fi
}

# a bad input must make its check fail, and fail by judging, not by crashing
bad_case() {
  local name=$1
  shift
  if "$@" >"$logs/$name.log" 2>&1; then
    echo "FAIL  $name: the check passed on its bad input"
    failed=$((failed + 1))
  elif grep -q "^FAIL .*crashed" "$logs/$name.log"; then
    echo "FAIL  $name: the check crashed on its bad input"
    failed=$((failed + 1))
  else
    echo "pass  $name (failed as it should: $(tail -1 "$logs/$name.log"))"
    passed=$((passed + 1))
  fi
}

check banned_cells python3 scripts/kit/banned_cells.py
bad_case banned_cells_bad python3 scripts/kit/banned_cells.py --spec tests/cases/kit_ban_list_wrong.rst

check scale_rc python3 scripts/kit/scale_rc.py "$work/rc"
check kit_rc python3 scripts/kit/check_rc.py "$work/rc" --work "$work/kit_rc"
bad_case kit_rc_resistance python3 scripts/kit/check_rc.py "$work/rc" --edit tests/cases/kit_rc_resistance_scaled.sed \
  --work "$work/kit_rc_resistance"
bad_case kit_rc_layer python3 scripts/kit/check_rc.py "$work/rc" --edit tests/cases/kit_rc_layer_unscaled.sed \
  --work "$work/kit_rc_layer"

echo "kit checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
