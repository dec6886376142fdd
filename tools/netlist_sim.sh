#!/usr/bin/env bash
# Netlist simulation in Poppy

set -euo pipefail

if [ $# -lt 3 ]; then
  echo "usage: netlist_sim.sh FILES.f TOP LOG [SEED]" >&2
  exit 2
fi
files=$1
top=$2
log=$3
seed=${4:-1}

command -v poppy > /dev/null || { echo "netlist_sim: poppy is not on PATH" | tee "$log"; exit 1; }

# Four states from X, no timing: kit models without specify blocks
poppy sim -nospecify -f "$files" --top "$top" --seed "$seed" \
  --threads 4 --build-threads 4 --cache "$(dirname "$log")/cache" > "$log" 2>&1
