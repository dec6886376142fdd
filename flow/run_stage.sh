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

# The stage's inputs are those listed (results of earlier stages, settings,
# configuration) and every file that its command and scripts read, which
# flow/stage_inputs.py derives from the command, the flow's steps that it
# runs and the scripts that those source, so that no list is kept by hand.
# The deriving script counts as an input too.
here=$(dirname "${BASH_SOURCE[0]}")
derived=$(python3 "$here/stage_inputs.py" "${inputs[@]}" -- "$@") || {
  echo "run_stage: the inputs of $(basename "$stamp") could not be derived" >&2
  exit 1
}
while IFS= read -r input; do
  [ -n "$input" ] && inputs+=("$input")
done <<< "$derived"
inputs+=("$here/stage_inputs.py")

# Hash the inputs' contents, with their names so that a swap counts too, and
# the command. An input written NAME=VALUE is a setting (such as the thread
# count), hashed as it stands.
for input in "${inputs[@]}"; do
  case "$input" in
    *=*) continue ;;
  esac
  if [ ! -f "$input" ]; then
    echo "run_stage: missing input $input" >&2
    exit 1
  fi
done
hash=$({
  for input in "${inputs[@]}"; do
    echo "$input"
    case "$input" in
      *=*) ;;
      *) cat "$input" ;;
    esac
  done
  # The command itself, so that a changed recipe redoes the stage too
  printf '%s\n' "$@"
} | sha256sum | cut -d' ' -f1)

# Run only on a new hash. The stamp holds the hash of the last good run and
# is itself an input of the next stage, so a change ripples down the flow.
# Beside it, the list of what was hashed.
name=$(basename "$stamp")
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  echo "Stage $name: inputs unchanged, kept"
  exit 0
fi

echo "Stage $name: running"
mkdir -p "$(dirname "$stamp")"
rm -f "$stamp"
printf '%s\n' "${inputs[@]}" > "$stamp.inputs"
"$@"
echo "$hash" > "$stamp"
echo "Stage $name: done"
