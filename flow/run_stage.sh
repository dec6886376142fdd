#!/usr/bin/env bash
# Stage runner by content hash
set -euo pipefail

stamp=$1
shift
inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
shift

# Hash the inputs' contents, with their names so that a swap counts too. An
# input written NAME=VALUE is a setting (such as the thread count), hashed as
# it stands.
for input in "${inputs[@]}"; do
  case "$input" in
    *=*) continue ;;
  esac
  if [ ! -f "$input" ]; then
    echo "run_stage: missing input $input" >&2
    exit 1
  fi
done
hash=$(for input in "${inputs[@]}"; do
  echo "$input"
  case "$input" in
    *=*) ;;
    *) cat "$input" ;;
  esac
done | sha256sum | cut -d' ' -f1)

# Run only on a new hash. The stamp holds the hash of the last good run and
# is itself an input of the next stage, so a change ripples down the flow.
name=$(basename "$stamp")
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  echo "Stage $name: inputs unchanged, kept"
  exit 0
fi

echo "Stage $name: running"
mkdir -p "$(dirname "$stamp")"
rm -f "$stamp"
"$@"
echo "$hash" > "$stamp"
echo "Stage $name: done"
