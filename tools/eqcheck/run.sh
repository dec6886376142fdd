#!/usr/bin/env bash
# Equivalence of a netlist with the RTL
set -euo pipefail

for name in EQ_EXE SYNTH_EXE EQ_TOP EQ_NETLIST EQ_FILES EQ_LIBS EQ_CLOCKS EQ_WORK; do
    if [ -z "${!name:-}" ]; then
        echo "eqcheck: $name is not set" >&2
        exit 5
    fi
done
if [ ! -s "$EQ_NETLIST" ]; then
    echo "eqcheck: no netlist at $EQ_NETLIST" >&2
    exit 5
fi
template=$(realpath "$(dirname "$0")/job.yaml")

# Work in the real folder, since the checker refuses paths through a link
work=$(realpath -m "$EQ_WORK")
rm -rf "$work"
mkdir -p "$work/in"
echo "eqcheck of $EQ_TOP: $EQ_NETLIST against the RTL, in $work"

# Write the reference without the scan outputs, which only layout drives
libs=()
for lib in $EQ_LIBS; do
    libs+=(--lib "$lib")
done
boxes=()
for box in ${EQ_BLACKBOXES:-}; do
    boxes+=(--blackbox "$box")
done
removed=()
for port in ${EQ_SCAN_OUTPUTS:-}; do
    removed+=(--remove-port "$port")
done
echo "writing the reference"
"$SYNTH_EXE" ref --top "$EQ_TOP" --ignore-assertions "${libs[@]}" "${boxes[@]}" "${removed[@]}" \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" $EQ_FILES > "$work/ref.log" 2>&1 \
    || { tail -20 "$work/ref.log"; echo "eqcheck: the reference could not be written"; exit 4; }

# Copy the netlist, with the scan outputs made inner wires and the held
# instance pins (EQ_HELD_PINS, INSTANCE/PIN with * in INSTANCE) tied low
echo "copying the netlist"
EQ_HELD_PINS="${EQ_HELD_PINS:-}" python3 - "$EQ_NETLIST" "$work/in/netlist.v" "$EQ_TOP" ${EQ_SCAN_OUTPUTS:-} <<'PYTHON'
import fnmatch
import os
import re
import sys

source, target, top, *ports = sys.argv[1:]
text = open(source).read()
start = re.search(r"\bmodule\s+\\?%s\s*\(" % re.escape(top), text)
if not start:
    sys.exit(f"eqcheck: module {top} not found in {source}")
end = text.index("endmodule", start.start())
body = text[start.start():end]
for port in ports:
    header_end = body.index(";")
    header = re.sub(r"\s*\b%s\b\s*,?" % re.escape(port), " ", body[:header_end])
    header = re.sub(r",\s*\)", ")", header)
    rest, count = re.subn(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port),
                          r"wire\1%s;" % port, body[header_end:])
    if count != 1:
        sys.exit(f"eqcheck: output {port} not found in {top}")
    body = header + rest


def tie_low(match):
    value = match.group(2).strip()
    width = len(value[1:-1].split(",")) if value.startswith("{") else 1
    return "%s{%d{1'b0}})" % (match.group(1), width)


for held in os.environ["EQ_HELD_PINS"].split():
    instance_glob, pin = held.rsplit("/", 1)
    tied = 0
    for instance in re.finditer(r"^\s*\w+\s+(\\?\S+)\s*\((.*?)\);", body, re.M | re.S):
        if not fnmatch.fnmatchcase(instance.group(1), instance_glob):
            continue
        pins, count = re.subn(r"(\.%s\s*\()\s*(\{[^}]*\}|[^()]*)\)" % re.escape(pin), tie_low, instance.group(2))
        if count:
            body = body.replace(instance.group(2), pins, 1)
            tied += count
    if tied == 0:
        sys.exit(f"eqcheck: no pin {held} in {top}")
    print(f"tied {tied} pins {held} low")

# Give registers that a metal-only ECO built from spare flops the names that
# synthesis gives them in the netlist of the hints (EQ_RENAME_MAP lines hold
# the RTL name and the instance name), so that the checker can pair them
rename_map = os.environ.get("EQ_RENAME_MAP", "")
if rename_map:
    synthesized = open(os.environ["EQ_RENAME_NETLIST"]).read()
    for line in open(rename_map):
        if not line.strip():
            continue
        register, instance = line.split()
        names = sorted(set(re.findall(r"\\(%s\$\S*)\s" % re.escape(register), synthesized)))
        if len(names) != 1:
            sys.exit(f"eqcheck: {len(names)} registers named {register} in the synthesized netlist")
        escaped = instance if re.fullmatch(r"[A-Za-z_]\w*", instance) else "\\" + instance + " "
        body, count = re.subn(r"(^\s*\w+\s+)" + re.escape(escaped.rstrip()) + r"(\s*\()",
                              lambda match: match.group(1) + "\\" + names[0] + " " + match.group(2), body,
                              flags=re.M)
        if count != 1:
            sys.exit(f"eqcheck: instance {instance} found {count} times in {top}")
        print(f"renamed {instance} to {names[0]}")
open(target, "w").write(text[:start.start()] + body + text[end:])
PYTHON

# Let an x of the reference take any value where the RTL leaves values open
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.findings"; then
    golden_x=dont_care
fi

# Hints from the synthesis stages
hints=""
if [ -d "${EQ_STAGES:-}" ]; then
    cp -r "$EQ_STAGES" "$work/in/stages"
    hints="'in/stages'"
fi

# Fill in the job
quote() { local list="" item; for item in "$@"; do list="$list${list:+, }'$item'"; done; echo "$list"; }
constants=""
for name in ${EQ_CONSTANTS:-}; do
    constants="$constants${constants:+, }'$name': 0"
done
sed -e "s|@TOP@|$EQ_TOP|" -e "s|@LIBS@|$(quote $EQ_LIBS)|" -e "s|@GOLDEN_X@|$golden_x|" \
    -e "s|@CLOCKS@|$(quote $EQ_CLOCKS)|" -e "s|@CONSTANTS@|$constants|" -e "s|@HINTS@|$hints|" \
    -e "s|@EXTRA@|${EQ_EXTRA:-}|" -e "s|@THREADS@|${EQ_THREADS:-8}|" -e "s|@WALL_S@|${EQ_WALL_S:-1800}|" \
    "$template" > "$work/job.yaml"

# Prove
echo "proving, at most ${EQ_WALL_S:-1800} s"
cd "$work"
start=$(date +%s)
set +e
"$EQ_EXE" --config job.yaml > run.log 2>&1
status=$?
set -e
seconds=$(( $(date +%s) - start ))
tail -5 run.log
case $status in
    0) echo "eqcheck PASS: $EQ_TOP netlist equals the RTL ($seconds s)" ;;
    1) echo "eqcheck FAIL: $EQ_TOP netlist differs from the RTL ($seconds s)" ;;
    2) echo "eqcheck FAIL: no answer within the budget ($seconds s)" ;;
    *) echo "eqcheck FAIL: exit $status, the job or its inputs were refused ($seconds s)" ;;
esac
exit $status
