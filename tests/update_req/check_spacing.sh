#!/usr/bin/env bash
# Request spacing check of the update request unit

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

build=build/update_req

while [ $# -gt 0 ]; do
  case "$1" in
    --build) build=$2; shift 2 ;;
    *)
      echo "usage: check_spacing.sh [--build DIR]" >&2
      echo "  runs tests/update_req/update_req_tb.sv, which writes UPDATE_SPACING in a request cycle, on the unit" >&2
      echo "  with the live compare of release 1.0 (its spacing check must fail), on the current unit (it must" >&2
      echo "  pass) and on the current unit with requests one cycle early (its spacing check must fail)" >&2
      exit 2 ;;
  esac
done

bench=tests/update_req/update_req_tb.sv
unit=rtl/wleq_update_req.sv
message="cycles after the previous grant"
failed=0

rm -rf "$build"
mkdir -p "$build/old" "$build/early"
for file in "$bench" "$unit"; do
  [ -f "$file" ] || { echo "check_spacing: FAIL, missing $file"; exit 1; }
done

# Make the unit with the old check, which compared with the live UPDATE_SPACING
old_from='(elapsed >= $past(cfg_update_spacing, 2))'
old_to='(elapsed >= cfg_update_spacing)'
grep -qF "$old_from" "$unit" || { echo "check_spacing: FAIL, no spacing check in $unit to take back"; exit 1; }
python3 -c 'import sys; text = open(sys.argv[1]).read(); open(sys.argv[2], "w").write(text.replace(sys.argv[3], sys.argv[4]))' \
  "$unit" "$build/old/wleq_update_req.sv" "$old_from" "$old_to"
echo "check_spacing: old unit made with the live compare of release 1.0"

# Make a current unit that raises requests one cycle early
early_from="assign spacing_met = elapsed >= spacing_minus_one;"
early_to="assign spacing_met = elapsed >= spacing_minus_one - 16'd1;"
grep -qF "$early_from" "$unit" || { echo "check_spacing: FAIL, no spacing compare in $unit to move"; exit 1; }
python3 -c 'import sys; text = open(sys.argv[1]).read(); open(sys.argv[2], "w").write(text.replace(sys.argv[3], sys.argv[4]))' \
  "$unit" "$build/early/wleq_update_req.sv" "$early_from" "$early_to"

# Run the testbench on one unit and judge the result
run_unit() {
  local name=$1 source=$2 expect=$3
  local log="$build/$name.log"
  local status=0
  printf '%s\n' "$source" "$bench" > "$build/$name.f"
  echo "check_spacing: $name unit, $source"
  bash tools/netlist_sim.sh "$build/$name.f" update_req_tb "$log" || status=$?
  grep '^update_req_tb:' "$log" || true
  local fired
  fired=$(grep -c "$message" "$log" || true)
  case "$expect" in
    pass)
      if [ "$status" -eq 0 ] && [ "$fired" -eq 0 ] && grep -q '^update_req_tb: PASS' "$log"; then
        echo "check_spacing: $name unit passed, as it must"
      else
        grep -m 3 -E '^ERROR|rror' "$log" || true
        echo "check_spacing: FAIL, $name unit did not pass (exit $status), see $log"
        failed=$((failed + 1))
      fi ;;
    spacing)
      if [ "$status" -ne 0 ] && [ "$fired" -gt 0 ]; then
        grep -m 1 "$message" "$log"
        echo "check_spacing: $name unit failed the spacing check, as it must"
      else
        echo "check_spacing: FAIL, $name unit did not fail the spacing check (exit $status), see $log"
        failed=$((failed + 1))
      fi ;;
  esac
}

run_unit old "$build/old/wleq_update_req.sv" spacing
run_unit current "$unit" pass
run_unit early "$build/early/wleq_update_req.sv" spacing

# The old unit must fail on its check alone, with the requests as the testbench expects them
if ! grep -q '^update_req_tb: PASS' "$build/old.log"; then
  echo "check_spacing: FAIL, the testbench's own checks failed on the old unit"
  failed=$((failed + 1))
fi

if [ "$failed" -ne 0 ]; then
  echo "check_spacing: FAIL, $failed of 4 expectations unmet"
  exit 1
fi
echo "check_spacing: PASS, the old check fails on a write in the request cycle and the current one passes"
