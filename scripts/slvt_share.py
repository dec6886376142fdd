#!/usr/bin/env python3
# SLVT share over all levels

import argparse
import re
import sys
from collections import Counter

import levels

# The specification's limit
LIMIT_PCT = 32.0
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def count(netlist, level):
    """Standard cells by threshold flavor, without the cells that have no logic function"""
    flavors = Counter()
    others = Counter()
    for cell, _ in INSTANCE.findall(netlist.read_text()):
        if cell in KEYWORDS:
            continue
        match = KIT_CELL.search(cell)
        if match:
            if not PHYSICAL.match(cell):
                flavors[match.group(1)] += 1
        elif cell.startswith("fakeregfile_") or cell in levels.PARTITIONS:
            others[cell] += 1
        else:
            raise levels.MissingInput(f"{netlist}: cell {cell} is neither a kit cell, a macro nor a partition")
    if not flavors:
        raise levels.MissingInput(f"{netlist}: no standard cells found in {level}")
    return flavors, others


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells over the die, every copy counted")
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=FILE",
                        help="netlist to use in place of the level's own")
    args = parser.parse_args()
    overrides = levels.parse_overrides(args.netlist)

    total = Counter()
    placed = False
    print(f"slvt_share: {'level':<14} {'kind':<7} {'copies':>6} {'cells':>7} {'RVT':>7} {'LVT':>7} {'SLVT':>7} {'share':>7}")
    for level in levels.LEVELS:
        try:
            netlist, kind = levels.netlist(level, overrides)
            flavors, _ = count(netlist, level)
        except levels.MissingInput as error:
            print(f"  cannot run: {error}")
            print("FAIL slvt_share_pct: cannot run")
            return 1
        placed = placed or kind != "routed"
        copies = levels.COPIES[level]
        cells = sum(flavors.values())
        print(f"slvt_share: {level:<14} {kind:<7} {copies:>6} {cells:>7} {flavors['R']:>7} {flavors['L']:>7} "
              f"{flavors['SL']:>7} {100.0 * flavors['SL'] / cells:>6.1f}%")
        for flavor, number in flavors.items():
            total[flavor] += copies * number
    cells = sum(total.values())
    share = 100.0 * total["SL"] / cells
    print(f"slvt_share: {'die':<14} {'':<7} {'':>6} {cells:>7} {total['R']:>7} {total['L']:>7} {total['SL']:>7} "
          f"{share:>6.1f}%")
    note = " (placed netlists)" if placed else ""
    verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
    print(f"{verdict} slvt_share_pct {share:.1f} of {cells} cells{note} (limit {LIMIT_PCT:.0f})")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
