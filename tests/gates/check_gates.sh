#!/usr/bin/env bash
# Register file clock gate and power sweep check

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

design=design.json
build=build/checks/bench_gates
threads=4
faults=0
while [ $# -gt 0 ]; do
  case "$1" in
    --design) design=$2; shift 2 ;;
    --build) build=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    --faults) faults=1; shift ;;
    *)
      echo "usage: check_gates.sh [--design design.json] [--build DIR] [--threads N] [--faults]" >&2
      echo "  runs every bench run with the register file clock check and the power sweep check bound" >&2
      echo "  into the design; with --faults, on a copy of the RTL for each fault patch, each of which" >&2
      echo "  must fail the check" >&2
      exit 2 ;;
  esac
done

checks=(tests/gates/ram_clock_check.sv tests/gates/power_sweep_check.sv)
register_files=23
gated=21
sweeps=1

# Faults and the message that each must raise, besides the count of the
# errors that a check leaves unprinted
more="\.u_(clock|sweep)_check: [0-9]+ more (clock|sweep) errors not shown"
fault_list=(
  "tests/cases/gate_held_read_64x64.patch|\.u_bank\.u_clock_check: read_clk rose"
  "tests/cases/gate_held_write_128x64.patch|\.u_ram[a-z_]*\.u_clock_check: write_clk rose"
  "tests/cases/power_sweep_in_reset.patch|\.u_sweep_check: power entry 0 written in reset cycle"
)

for file in "$design" "${checks[@]}"; do
  [ -f "$file" ] || { echo "check_gates: FAIL, missing $file"; exit 1; }
done

# Write a design file whose bench also reads the checks, with the RTL
# copied into a folder when one is given
write_design() {
  python3 - "$design" "$1" "$2" "${checks[@]}" <<'PY'
import json, os, shutil, sys
design = json.load(open(sys.argv[1]))
copy, out, checks = sys.argv[2], sys.argv[3], sys.argv[4:]
if copy:
    os.makedirs(os.path.join(copy, "rtl"), exist_ok=True)
    files = []
    for source in design["files"]:
        target = os.path.join(copy, "rtl", os.path.basename(source))
        shutil.copyfile(source, target)
        files.append(target)
    design["files"] = files
design["bench"]["files"] += [check for check in checks if check not in design["bench"]["files"]]
json.dump(design, open(out, "w"), indent=2)
PY
}

rm -rf "$build"
mkdir -p "$build"

# Check the design as it is
if [ "$faults" -eq 0 ]; then
  write_design "" "$build/design.json"
  echo "check_gates: every bench run of $design with the checks bound, $threads threads"
  status=0
  bash tools/sim_bench.sh --design "$build/design.json" --build "$build" --threads "$threads" || status=$?
  counts=0
  python3 tests/gates/gate_counts.py "$build/logs" --register-files "$register_files" --gated "$gated" \
    --sweeps "$sweeps" || counts=$?
  if [ "$status" -ne 0 ] || [ "$counts" -ne 0 ]; then
    echo "check_gates: FAIL (runs exit code $status, counts exit code $counts)"
    exit 1
  fi
  echo "check_gates: PASS"
  exit 0
fi

# Each fault on its own copy must fail the runs on its message alone
failed=0
for entry in "${fault_list[@]}"; do
  patch_file=${entry%%|*}
  message=${entry#*|}
  name=$(basename "$patch_file" .patch)
  work=$build/$name
  echo "check_gates: fault $name"
  mkdir -p "$work/src"
  write_design "$work/src" "$work/design.json"
  if ! patch -d "$work/src" -p1 --fuzz=0 --no-backup-if-mismatch --quiet < "$patch_file"; then
    echo "check_gates: $name FAILED, the patch does not apply"
    failed=$((failed + 1))
    continue
  fi

  status=0
  bash tools/sim_bench.sh --design "$work/design.json" --build "$work" --threads "$threads" > "$work/runs.txt" || status=$?
  failed_runs=$(grep -c 'FAILED in' "$work/runs.txt" || true)
  fired=$(cat "$work"/logs/*.log | grep -E "^ERROR.*$message" -c || true)
  other=$(cat "$work"/logs/*.log | grep '^ERROR' | grep -Ev "$message|$more" -c || true)
  bench_failed=$(cat "$work"/logs/*.log | grep -c 'BENCH FAIL' || true)
  if [ "$status" -eq 0 ]; then
    echo "check_gates: $name FAILED, every run passed with the fault"
    failed=$((failed + 1))
  elif [ "$fired" -eq 0 ] || [ "$other" -ne 0 ] || [ "$bench_failed" -ne 0 ]; then
    echo "check_gates: $name FAILED, the runs failed on something else too ($fired expected errors," \
      "$other other errors, $bench_failed bench failures), see $work/logs"
    grep -h '^ERROR' "$work"/logs/*.log | grep -Ev "$message|$more" | head -3 || true
    failed=$((failed + 1))
  else
    grep -h -m 1 '^ERROR' "$work"/logs/*.log | head -1
    hidden=$(cat "$work"/logs/*.log | grep -E "^ERROR.*$more" | grep -Eo '[0-9]+ more' | awk '{ sum += $1 } END { print sum + 0 }')
    echo "check_gates: $name caught, $failed_runs runs failed with $fired errors shown and $hidden more," \
      "all of them expected"
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "check_gates: FAIL, $failed of ${#fault_list[@]} faults not caught as expected"
  exit 1
fi
echo "check_gates: PASS, all ${#fault_list[@]} faults caught"
