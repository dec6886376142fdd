#!/usr/bin/env python3
# Cluster power by threshold flavor

import argparse
import csv
import json
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
COPIES = {"wleq_lane": 4, "wleq_update": 1, "wleq_cluster": 1}
FLAVORS = {"_ASAP7_75t_R": "RVT", "_ASAP7_75t_L": "LVT", "_ASAP7_75t_SL": "SLVT"}
KINDS = ["internal", "switching", "leakage"]


class Failure(Exception):
    pass


def flavor(cell):
    for suffix, name in FLAVORS.items():
        if cell.endswith(suffix):
            return name
    if cell.startswith("fakeregfile_"):
        return "register files"
    if cell in COPIES:
        return None
    raise Failure(f"cell {cell} has no threshold flavor")


def macro_mw(level):
    limits = ROOT / "signoff" / f"{level}.limits.toml"
    with open(limits, "rb") as handle:
        return tomllib.load(handle).get("power", {}).get("macro_mw", {})


def level_power(folder, level):
    """Power of one level's own cells by flavor and kind, in mW, checked against sign-off's figure."""
    table = folder / level / "power" / "instances.tsv"
    report = folder / level / "report.json"
    for path in (table, report):
        if not path.is_file():
            raise Failure(f"no {path}")
    figures = json.loads(report.read_text()).get("figures", {})
    if "power_mw" not in figures:
        raise Failure(f"{report} has no power_mw")
    sums = {}
    fixed = 0.0
    fixed_per_macro = macro_mw(level)
    with open(table, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        if next(reader, None) != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Failure(f"{table}: unexpected header")
        for number, row in enumerate(reader, start=2):
            if len(row) != 6:
                raise Failure(f"{table}:{number}: unparsed line")
            try:
                values = [float(value) * 1000.0 for value in row[2:6]]
            except ValueError:
                raise Failure(f"{table}:{number}: unparsed line") from None
            name = flavor(row[1])
            if name is None:
                continue
            entry = sums.setdefault(name, [0.0, 0.0, 0.0])
            for index in range(3):
                entry[index] += values[index]
            if abs(sum(values[:3]) - values[3]) > 1e-6:
                raise Failure(f"{table}:{number}: kinds do not add up to the total")
            fixed += fixed_per_macro.get(row[1], 0.0)
    own = sum(sum(entry) for entry in sums.values()) + fixed
    expected = figures["power_mw"]
    if level == "wleq_cluster":
        expected -= sum(copies * json.loads((folder / part / "report.json").read_text())["figures"]["power_mw"]
                        for part, copies in COPIES.items() if part != level)
    if abs(own - expected) > 0.01:
        raise Failure(f"{level}: {own:.3f} mW from {table} and the fixed macro figures, "
                      f"sign-off gives {expected:.3f} mW")
    sums.setdefault("register files, fixed", [0.0, 0.0, 0.0])[0] += fixed
    return sums, figures["power_mw"]


def cluster_power(folder):
    total = {}
    for level, copies in COPIES.items():
        print(f"power_flavors: {folder}: reading {level}")
        sums, power = level_power(folder, level)
        for name, values in sums.items():
            entry = total.setdefault(name, [0.0, 0.0, 0.0])
            for index in range(3):
                entry[index] += copies * values[index]
    return total, power


def main():
    parser = argparse.ArgumentParser(description="Split the cluster's sign-off power by threshold flavor")
    parser.add_argument("folders", nargs="+", help="sign-off folders, each holding wleq_lane, wleq_update and "
                                                   "wleq_cluster; with two, the second is compared with the first")
    args = parser.parse_args()
    if len(args.folders) > 2:
        parser.error("at most two folders")
    try:
        results = [cluster_power(Path(folder)) for folder in args.folders]
    except (Failure, OSError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"power_flavors: FAIL, {error}")
        return 1

    names = sorted({name for total, _ in results for name in total},
                   key=lambda name: list(FLAVORS.values()).index(name) if name in FLAVORS.values() else 9)
    for (total, power), folder in zip(results, args.folders):
        print(f"power_flavors: {folder}, cluster {power:.2f} mW")
        print(f"  {'part':<22} {'internal':>9} {'switching':>10} {'leakage':>8} {'total':>8}  (mW)")
        for name in names:
            values = total.get(name, [0.0, 0.0, 0.0])
            print(f"  {name:<22} {values[0]:>9.2f} {values[1]:>10.2f} {values[2]:>8.2f} {sum(values):>8.2f}")
    if len(results) == 2:
        (before, power_before), (after, power_after) = results
        print(f"power_flavors: change from the first to the second, cluster {power_after - power_before:+.2f} mW")
        for name in names:
            old = before.get(name, [0.0, 0.0, 0.0])
            new = after.get(name, [0.0, 0.0, 0.0])
            print(f"  {name:<22} " + " ".join(f"{new[i] - old[i]:>+9.2f}" for i in range(3))
                  + f" {sum(new) - sum(old):>+8.2f}")
    print("power_flavors: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
