#!/usr/bin/env python3
"""Supply feed points of a partition where the top's straps cross its pins.

Usage: feed_points.py TOP_DEF BLOCK_DEF INSTANCE TOP_LAYER BLOCK_LAYER [--check CONFIG]

Prints the [power] sources of the partition's sign-off configuration. With
--check, compares them with those of CONFIG instead and fails on any
difference, so that a change of the top's grid cannot leave a partition's
sign-off fed where the top no longer feeds it.
"""
import re
import sys
import tomllib


def die_and_units(text):
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    x0, y0, x1, y1 = map(int, re.search(r'DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text).groups())
    return units, (x0, y0, x1, y1)


def stripes(text, net, layer):
    specials = text[text.index('\nSPECIALNETS'):]
    match = re.search(r'\n\s*- %s .*?;\s*\n(?=\s*- |END)' % net, specials, re.S)
    if not match:
        sys.exit(f'feed_points: no special net {net}')
    found = []
    for width, x, y, x_end, y_end in re.findall(
            r'%s (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)' % layer, match.group(0)):
        x, y = int(x), int(y)
        x_end = x if x_end == '*' else int(x_end)
        y_end = y if y_end == '*' else int(y_end)
        found.append((int(width), x, y, x_end, y_end))
    if not found:
        sys.exit(f'feed_points: net {net} has no stripes on {layer}')
    return found


def main():
    args = sys.argv[1:]
    config = None
    if '--check' in args:
        at = args.index('--check')
        config = args[at + 1]
        del args[at:at + 2]
    top_def, block_def, instance, top_layer, block_layer = args[:5]
    top = open(top_def).read()
    block = open(block_def).read()
    units, _ = die_and_units(block)
    _, (bx0, by0, bx1, by1) = die_and_units(block)
    width, height = bx1 - bx0, by1 - by0
    match = re.search(r'- %s \S+ \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)' % re.escape(instance), top)
    if not match:
        sys.exit(f'feed_points: no instance {instance} in {top_def}')
    ox, oy, orient = int(match.group(1)), int(match.group(2)), match.group(3)

    # Top straps run across the block, the block's pins along it
    lines = []
    computed = {}
    for net in ('VDD', 'VSS'):
        points = []
        for _, x, _, _, _ in stripes(top, net, top_layer):
            local_x = x - ox
            if orient in ('FN', 'S'):
                local_x = width - local_x
            for pin_width, px0, py, px1, _ in stripes(block, net, block_layer):
                if min(px0, px1) + pin_width <= local_x <= max(px0, px1) - pin_width:
                    points.append((local_x, py if orient in ('N', 'FN') else height - py))
        if not points:
            sys.exit(f'feed_points: no {top_layer} strap of {net} crosses {instance}')
        computed[net] = sorted((block_layer, round(x / units, 3), round(y / units, 3)) for x, y in points)
        entries = [f'["{block_layer}", {x / units:.3f}, {y / units:.3f}]' for x, y in sorted(points)]
        rows = [', '.join(entries[i:i + 4]) for i in range(0, len(entries), 4)]
        lines.append(f'sources.{net} = [\n  ' + ',\n  '.join(rows) + ',\n]')
        print(f'feed_points: {net} {len(points)} points', file=sys.stderr)
    if config is None:
        print('\n'.join(lines))
        return
    with open(config, 'rb') as handle:
        sources = tomllib.load(handle).get('power', {}).get('sources', {})
    failed = False
    for net, points in computed.items():
        listed = sorted((layer, round(x, 3), round(y, 3)) for layer, x, y in sources.get(net, []))
        if listed != points:
            missing = [p for p in points if p not in listed]
            extra = [p for p in listed if p not in points]
            print(f'feed_points: {config} {net}: {len(listed)} points listed, {len(points)} where the top\'s '
                  f'{top_layer} straps cross {instance}; not listed {missing[:3]}, not fed {extra[:3]}')
            failed = True
        else:
            print(f'feed_points: {config} {net}: the {len(points)} points match the top\'s straps over {instance}')
    if failed:
        print(f'FAIL feed_points: {config} differs from the top\'s grid; write its [power] sources again '
              f'with this script')
        sys.exit(1)


if __name__ == '__main__':
    main()
