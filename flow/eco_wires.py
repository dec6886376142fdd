# Wiring difference of an ECO

import argparse
import re
import sys
from collections import Counter

ROUTING = ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW")
KEYWORDS = {"(", ")", "*", "+", "RECT", "POLYGON", "MASK", "VIRTUAL", "SHAPE", "STYLE", "TAPER", "TAPERRULE",
            "RING", "PADRING", "BLOCKRING", "STRIPE", "FOLLOWPIN", "IOWIRE", "COREWIRE", "BLOCKWIRE",
            "BLOCKAGEWIRE", "FILLWIRE", "FILLWIREOPC", "DRCFILL", "N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def fail(message):
    print(f"eco_wires: FAIL, {message}")
    sys.exit(1)


def sections(path):
    """Statements of the sections that hold cells, pins, vias and wires, and the track layers."""
    parts = {"COMPONENTS": {}, "PINS": {}, "VIAS": {}, "NETS": {}, "SPECIALNETS": {}}
    seen = set()
    layers = set()
    current = None
    statement = []
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if current is None and words[0] == "TRACKS" and "LAYER" in words:
            layers.update(words[words.index("LAYER") + 1:-1])
            continue
        if words[0] in parts and len(words) >= 2 and words[-1] == ";":
            current = parts[words[0]]
            seen.add(words[0])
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
            current[statement[1]] = statement[2:-1]
        statement = []
    for name in ("COMPONENTS", "NETS"):
        if name not in seen or not parts[name]:
            fail(f"{path} has no {name} section")
    return parts, layers


def via_layers(vias, name):
    """Layers of a via: from the DEF's own VIAS section, else the kit's VIAab."""
    if name in vias:
        words = vias[name]
        if "LAYERS" in words:
            index = words.index("LAYERS")
            return words[index + 1:index + 4]
        return sorted({words[index + 1] for index, word in enumerate(words) if word in ("RECT", "POLYGON")})
    found = re.fullmatch(r"VIA(\d)(\d)", name)
    if found:
        low, high = found.groups()
        return [f"M{low}", f"V{low}", f"M{high}"]
    return None


def statements(words):
    """Routing statements of a net, each a tuple of its words. The keyword that
    opens a statement (ROUTED for the first, NEW for the rest) says nothing of
    its shapes, so a mere change of order is not counted."""
    result = []
    current = None
    for word in words:
        if word in ROUTING:
            current = [word if word == "SHIELD" else "NEW"]
            result.append(current)
        elif current is not None:
            current.append(word)
    return [tuple(statement) for statement in result]


def statement_layers(statement, vias, known):
    """Mask layers that one routing statement draws on."""
    body = list(statement[1:])
    if statement[0] == "SHIELD":
        body = body[1:]
    if not body or body[0] not in known:
        fail(f"cannot read the layer of '{' '.join(statement)}'")
    layer = body[0]
    points = body.count("(") - body.count("RECT")
    drawn = set()
    if points >= 2 or "RECT" in body or "POLYGON" in body:
        drawn.add(layer)
    for word in body[1:]:
        if word in KEYWORDS or re.fullmatch(r"-?\d+", word):
            continue
        layers = via_layers(vias, word)
        if layers is None:
            fail(f"unknown via {word} in '{' '.join(statement)}'")
        drawn.update(layers)
    if not drawn and points == 1:
        drawn.add(layer)
    return drawn


def layer_map(path):
    """GDS layer of each metal and via layer, from the drawing entries of a KLayout layer file."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    found = {name: (int(number), int(datatype)) for number, datatype, name
             in re.findall(r"<name>\s*(\d+)\s*/\s*(\d+)\s+([MV]\d+)\s+drawing\s*</name>", text)}
    if not found:
        fail(f"{path} names no metal or via drawing layer")
    return found


def gds_masks(start_gds, final_gds, layers, threads):
    """Layers whose merged shapes differ between two GDS files, with the area of the difference."""
    try:
        import klayout.db as db
    except ImportError:
        fail("the klayout module is missing, so the GDS files cannot be compared")
    layouts = []
    for path in (start_gds, final_gds):
        layout = db.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            fail(f"cannot read {path}: {error}")
        if len(layout.top_cells()) != 1:
            fail(f"{path} has {len(layout.top_cells())} top cells")
        layouts.append(layout)
    store = db.DeepShapeStore()
    store.threads = threads
    differ = {}
    for name in sorted(layers, key=mask_order):
        regions = []
        for layout in layouts:
            index = layout.find_layer(*layers[name])
            top = layout.top_cells()[0]
            regions.append(db.Region(top.begin_shapes_rec(index), store) if index is not None else db.Region())
        difference = regions[0] ^ regions[1]
        if not difference.is_empty():
            differ[name] = difference.area() * layouts[0].dbu ** 2
        print(f"eco_wires: GDS {name}: {difference.count()} shapes differ")
    return differ


def mask_order(layer):
    """Metal and via masks bottom up: M1, V1, M2 and so on."""
    found = re.fullmatch(r"([MV])(\d+)", layer)
    if not found:
        return (99, 0, layer)
    return (int(found.group(2)), found.group(1) == "V", layer)


def main():
    parser = argparse.ArgumentParser(description="Wiring and mask difference between two DEFs of one design")
    parser.add_argument("start_def")
    parser.add_argument("final_def")
    parser.add_argument("report")
    parser.add_argument("--nets", help="nets that the ECO rewired, one a line; any other net must keep its wires")
    parser.add_argument("--top-layer", help="highest metal layer on which the ECO may draw new shapes")
    parser.add_argument("--gds", nargs=2, metavar=("START_GDS", "FINAL_GDS"), help="GDS files whose masks are compared")
    parser.add_argument("--layer-map", help="KLayout layer file that gives the GDS layer of each metal and via layer")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()
    if arguments.gds and not arguments.layer_map:
        fail("--gds needs --layer-map")

    print(f"eco_wires: comparing {arguments.start_def} with {arguments.final_def}")
    start, start_layers = sections(arguments.start_def)
    final, final_layers = sections(arguments.final_def)
    vias = dict(start["VIAS"])
    for name, words in final["VIAS"].items():
        if name in vias and vias[name] != words:
            fail(f"via {name} has two definitions")
        vias[name] = words
    known = start_layers | final_layers
    for name in vias:
        known.update(via_layers(vias, name))

    # Cells: placement, master and orientation of every instance
    added = sorted(set(final["COMPONENTS"]) - set(start["COMPONENTS"]))
    removed = sorted(set(start["COMPONENTS"]) - set(final["COMPONENTS"]))
    changed = sorted(name for name in set(start["COMPONENTS"]) & set(final["COMPONENTS"])
                     if start["COMPONENTS"][name] != final["COMPONENTS"][name])

    # Wiring by net, and the layers of every statement that differs
    drawn = Counter()
    cleared = Counter()
    by_layer = Counter()
    rerouted = []
    for name in sorted(set(start["NETS"]) | set(final["NETS"])):
        before = Counter(statements(start["NETS"].get(name, [])))
        after = Counter(statements(final["NETS"].get(name, [])))
        if before == after:
            continue
        rerouted.append(name)
        for shapes, statement_list in ((cleared, before - after), (drawn, after - before)):
            for statement in statement_list:
                by_layer[statement[1] if statement[0] != "SHIELD" else statement[2]] += 1
                shapes.update(statement_layers(statement, vias, known))
    supply = []
    for name in sorted(set(start["SPECIALNETS"]) | set(final["SPECIALNETS"])):
        before = Counter(statements(start["SPECIALNETS"].get(name, [])))
        after = Counter(statements(final["SPECIALNETS"].get(name, [])))
        if before != after or start["SPECIALNETS"].get(name) != final["SPECIALNETS"].get(name):
            supply.append(name)
        for shapes, statement_list in ((cleared, before - after), (drawn, after - before)):
            for statement in statement_list:
                shapes.update(statement_layers(statement, vias, known))

    # Pin shapes of the ports
    pins = sorted(name for name in set(start["PINS"]) | set(final["PINS"])
                  if start["PINS"].get(name) != final["PINS"].get(name))
    for name in pins:
        for shapes, words in ((cleared, start["PINS"].get(name, [])), (drawn, final["PINS"].get(name, []))):
            shapes.update(words[index + 1] for index, word in enumerate(words) if word == "LAYER")

    # Nets that the ECO did not name
    held = []
    if arguments.nets:
        try:
            with open(arguments.nets) as handle:
                named = {line.split()[0] for line in handle if line.strip()}
        except OSError as error:
            fail(f"cannot read {arguments.nets}: {error.strerror}")
        if not named:
            fail(f"{arguments.nets} names no net")
        held = [name for name in rerouted if name not in named]

    def counted(layers):
        metal = [layer for layer in layers if not layer.startswith("V")]
        return f"{len(layers)} (metal {len(metal)}, via {len(layers) - len(metal)}): {' '.join(layers)}".rstrip()

    def_layers = sorted(set(drawn) | set(cleared), key=mask_order)
    lines = [
        f"cells added {len(added)}, removed {len(removed)}, moved or resized {len(changed)}",
        f"signal nets rerouted {len(rerouted)} of {len(final['NETS'])}",
        f"held nets changed {len(held) if arguments.nets else 'not checked'} {' '.join(held)}".rstrip(),
        "statements changed by layer: " + ", ".join(f"{layer} {count}" for layer, count in sorted(by_layer.items())),
        f"DEF layers changed {counted(def_layers)}",
        f"metal layers touched: {' '.join(layer for layer in def_layers if not layer.startswith('V'))}",
        f"DEF layers with new shapes: {' '.join(sorted(drawn, key=mask_order))}",
        f"DEF layers with shapes taken away only: {' '.join(sorted(set(cleared) - set(drawn), key=mask_order))}",
        f"port pins changed {len(pins)} {' '.join(pins)}".rstrip(),
        f"supply nets changed {len(supply)} {' '.join(supply)}".rstrip(),
    ]

    # Masks: merged shapes of each layer in the GDS files
    unexplained = []
    if arguments.gds:
        layers = layer_map(arguments.layer_map)
        differ = gds_masks(*arguments.gds, layers, arguments.threads)
        masks = sorted(differ, key=mask_order)
        unexplained = [layer for layer in masks if layer not in def_layers]
        lines += [
            f"masks changed {counted(masks)}",
            "GDS area changed by layer (um2): " + ", ".join(f"{layer} {differ[layer]:.3f}" for layer in masks),
            f"DEF changes that leave the mask as it was: {' '.join(l for l in def_layers if l not in differ)}".rstrip(),
        ]
    lines.append("nets rerouted: " + " ".join(rerouted))
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in lines[:-1]:
        print(f"eco_wires: {line}")

    # Verdict
    if added or removed or changed or supply or pins:
        fail("the change is not metal-only on the signal nets")
    if held:
        fail(f"{len(held)} nets outside the ECO's list changed their wires")
    if unexplained:
        fail(f"the GDS differs on {' '.join(unexplained)}, where the DEF does not")
    if arguments.top_layer:
        top = re.fullmatch(r"M(\d+)", arguments.top_layer)
        if not top:
            fail(f"top layer {arguments.top_layer} is no metal layer")
        above = [layer for layer in sorted(drawn, key=mask_order)
                 if re.fullmatch(r"[MV]\d+", layer) and int(layer[1:]) >= int(top.group(1)) + (layer[0] == "M")]
        if above:
            fail(f"new shapes above {arguments.top_layer} on {' '.join(above)}")
    print(f"eco_wires: PASS, report in {arguments.report}")


if __name__ == "__main__":
    main()
