# Wiring difference of an ECO

import re
import sys
from collections import Counter

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def sections(path):
    """Components, and the routing statements of each net and special net."""
    parts = {"COMPONENTS": {}, "NETS": {}, "SPECIALNETS": {}}
    current = None
    name = None
    statement = []
    with open(path) as handle:
        text = handle.read()
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] in parts and len(words) >= 2 and words[-1] == ";":
            current = parts[words[0]]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] in parts:
            current = None
            continue
        if current is None:
            continue
        statement.extend(words)
        if statement[-1] != ";":
            continue
        if statement[0] == "-":
            name = statement[1]
            current[name] = statement[2:-1]
        statement = []
    return parts


def segments(words):
    """Routing statements of a net as (layer, shape) pairs, points resolved."""
    result = []
    index = 0
    while index < len(words):
        if words[index] in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD"):
            start = index + 1
            if words[index] == "SHIELD":
                start += 1
            end = start
            while end < len(words) and words[end] not in ("NEW", "+", "ROUTED", "FIXED", "COVER"):
                end += 1
            statement = words[start:end]
            layer = statement[0] if statement else "?"
            text = " ".join(statement)
            points = []
            last = None
            for x, y in POINT.findall(text):
                x = last[0] if x == "*" and last else x
                y = last[1] if y == "*" and last else y
                last = (x, y)
                points.append(last)
            tail = [word for word in re.sub(r"\([^)]*\)", "", text).split()[1:] if word != "RECT"]
            result.append((layer, tuple(points), tuple(tail)))
            index = end
        else:
            index += 1
    return result


def via_layers(name):
    """Metal layers that a via joins, such as M1 and M2 for VIA12."""
    found = re.match(r"VIA(\d)(\d)", name)
    if found:
        return [f"M{found.group(1)}", f"M{found.group(2)}"]
    return []


def main():
    start_def, final_def, report = sys.argv[1:4]
    print(f"eco_wires: comparing {start_def} with {final_def}")
    start = sections(start_def)
    final = sections(final_def)

    # Cells: placement, master and orientation of every instance
    added = sorted(set(final["COMPONENTS"]) - set(start["COMPONENTS"]))
    removed = sorted(set(start["COMPONENTS"]) - set(final["COMPONENTS"]))
    changed = sorted(name for name in set(start["COMPONENTS"]) & set(final["COMPONENTS"])
                     if start["COMPONENTS"][name] != final["COMPONENTS"][name])

    # Signal wiring, by net and by layer
    layers = Counter()
    rerouted = []
    for name in sorted(set(start["NETS"]) | set(final["NETS"])):
        before = Counter(segments(start["NETS"].get(name, [])))
        after = Counter(segments(final["NETS"].get(name, [])))
        if before == after:
            continue
        rerouted.append(name)
        for layer, points, tail in (before - after) + (after - before):
            layers[layer] += 1
            for via in tail:
                for level in via_layers(via):
                    layers[f"{level} (via)"] += 1
    supply = [name for name in set(start["SPECIALNETS"]) | set(final["SPECIALNETS"])
              if start["SPECIALNETS"].get(name) != final["SPECIALNETS"].get(name)]

    lines = [
        f"cells added {len(added)}, removed {len(removed)}, moved or resized {len(changed)}",
        f"signal nets rerouted {len(rerouted)} of {len(final['NETS'])}",
        "segments changed by layer: " + ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items())),
        f"metal layers touched: {' '.join(sorted({layer.split()[0] for layer in layers}))}",
        f"supply nets changed {len(supply)} {' '.join(sorted(supply))}",
        "nets rerouted: " + " ".join(rerouted),
    ]
    with open(report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in lines[:-1]:
        print(f"eco_wires: {line}")
    if not final["NETS"] or not start["NETS"]:
        print("eco_wires: FAIL, a DEF has no NETS section")
        sys.exit(1)
    if added or removed or changed or supply:
        print("eco_wires: FAIL, the change is not metal-only on the signal nets")
        sys.exit(1)
    print(f"eco_wires: PASS, report in {report}")


if __name__ == "__main__":
    main()
