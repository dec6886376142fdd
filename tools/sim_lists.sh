#!/usr/bin/env bash
# Elaboration of each level from its own file lists in Poppy

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

build=${1:-build/sim_lists}
mkdir -p "$build"
designs=(design.json designs/*.json)

failed=0
for design in "${designs[@]}"; do
  name=$(basename "$design" .json)

  # Write the design's list and the bench's list, with the macro models and
  # no include or library path, so that only the listed files are read
  python3 - "$design" "$build/$name" <<'PY'
import glob, json, sys
design = json.load(open(sys.argv[1]))
prefix = sys.argv[2]
models = [m for m in sorted(glob.glob("sim/*.v")) if m not in design["files"]]
if design.get("inc") or design["bench"].get("inc"):
    sys.exit(f"{sys.argv[1]} gives an include path")
with open(prefix + ".design.f", "w") as out:
    out.write("\n".join(design["files"] + models) + "\n")
with open(prefix + ".bench.f", "w") as out:
    out.write("\n".join(design["files"] + models + [f for f in design["bench"]["files"] if f not in design["files"]]) + "\n")
with open(prefix + ".tops", "w") as out:
    out.write(f"design {design['top']}\nbench {design['bench']['top']}\n")
PY

  # Elaborate the level alone and inside its bench
  while read -r kind top; do
    log="$build/$name.$kind.log"
    if poppy elab -f "$build/$name.$kind.f" --top "$top" > "$log" 2>&1; then
      echo "sim_lists: $design $kind $top elaborates from its list"
    else
      failed=$((failed + 1))
      echo "sim_lists: $design $kind $top FAILED, see $log"
      grep -m 3 -i error "$log" || tail -3 "$log"
    fi
  done < "$build/$name.tops"
done

[ "$failed" -eq 0 ] || { echo "sim_lists: $failed FAILED"; exit 1; }
echo "sim_lists: every list elaborates"
