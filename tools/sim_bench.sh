#!/usr/bin/env bash
# Testbench runs in Poppy

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

design=design.json
seed=1
build=build/bench/poppy
threads=
runs=()
while [ $# -gt 0 ]; do
  case "$1" in
    --design) design=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    --build) build=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    -*)
      echo "usage: sim_bench.sh [--design design.json] [--seed N] [--build DIR] [--threads N] [+test=NAME ...]" >&2
      echo "  with no run given, every plusargs entry of the bench in design.json runs" >&2
      exit 2 ;;
    *) runs+=("$1"); shift ;;
  esac
done

mkdir -p "$build/logs"
[ -f "$design" ] || { echo "sim_bench: FAIL, no $design"; exit 1; }

# Sources, clock period and runs from the design file
python3 - "$design" "$build" <<'EOF'
import glob, json, os, sys
design = json.load(open(sys.argv[1]))
build = sys.argv[2]
bench = design["bench"]
files = list(design["files"])
for model in sorted(glob.glob("sim/*.v")):
    if model not in files and model not in bench["files"]:
        files.append(model)
files += [f for f in bench["files"] if f not in files]
with open(os.path.join(build, "files.f"), "w") as out:
    out.write("\n".join(files) + "\n")
with open(os.path.join(build, "top"), "w") as out:
    out.write(bench["top"] + "\n")
with open(os.path.join(build, "period"), "w") as out:
    out.write(str(design["clocks"][0]["period_ns"]) + "\n")
with open(os.path.join(build, "runs"), "w") as out:
    out.write("\n".join(bench["plusargs"]) + "\n")
EOF

top=$(cat "$build/top")
period=$(cat "$build/period")
if [ ${#runs[@]} -eq 0 ]; then
  mapfile -t runs < "$build/runs"
fi

passed=0
failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' =' ',=' | tr -c 'A-Za-z0-9_,=\n' '_')
  log="$build/logs/$name.log"
  echo "sim_bench: $run"
  start=$(date +%s)
  # shellcheck disable=SC2086
  # A run passes only on a clean exit, the bench's pass line and no error
  # line, since a failed RTL assertion prints ERROR and leaves the bench's
  # own verdict alone
  status=0
  poppy sim -f "$build/files.f" --top "$top" --seed "$seed" --cache "$build/cache" \
    ${threads:+--threads "$threads" --build-threads "$threads"} \
    $run +period_ns="$period" > "$log" 2>&1 || status=$?
  seconds=$(( $(date +%s) - start ))
  last=$(grep -E 'BENCH (PASS|FAIL)' "$log" | tail -1 || true)
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log" \
      && ! grep -q '^ERROR' "$log"; then
    passed=$((passed + 1))
    echo "sim_bench: $run passed in $seconds s"
  else
    failed=$((failed + 1))
    echo "sim_bench: $run FAILED in $seconds s (exit code $status), see $log"
    grep -E '^ERROR|BENCH FAIL|rror' "$log" | head -5 || true
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
