#!/usr/bin/env python3
# Final pins against the pin plans

import argparse
import re
import sys
from decimal import Decimal, InvalidOperation
from pathlib import Path

NUMBER = r"-?\d+"
PIN_START = re.compile(r"^- (\S+) \+ NET (\S+)((?: \+ (?:SPECIAL|DIRECTION \w+|USE \w+))*)( ;)?$")
PORT = re.compile(r"^\+ PORT( ;)?$")
LAYER = re.compile(rf"^\+ LAYER (\S+) \( ({NUMBER}) ({NUMBER}) \) \( ({NUMBER}) ({NUMBER}) \)( ;)?$")
PLACE = re.compile(rf"^\+ (PLACED|FIXED|COVER) \( ({NUMBER}) ({NUMBER}) \) (N|S|E|W|FN|FS|FE|FW)( ;)?$")
PLAN_NUMBER = re.compile(r"^-?\d+(\.\d+)?$")


class Unreadable(Exception):
    pass


def read_def(path):
    """Units and the pins of a DEF, each with its ports' shapes and placements"""
    if not path.is_file():
        raise Unreadable(f"no DEF {path}")
    units = None
    declared = None
    pins = {}
    supply = 0
    pin = None
    with path.open() as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            where = f"{path}:{number}"
            if declared is None:
                match = re.match(r"^UNITS DISTANCE MICRONS (\d+) ;$", line)
                if match:
                    units = int(match.group(1))
                match = re.match(r"^PINS (\d+) ;$", line)
                if match:
                    declared = int(match.group(1))
                continue
            if line == "END PINS":
                if pin is not None:
                    raise Unreadable(f"{where}: pin {pin['name']} has no closing ;")
                break
            if not line:
                continue

            # Start a pin, or add a port, shape or placement to it
            match = PIN_START.match(line)
            if match and pin is None:
                pin = {"name": match.group(1), "special": "+ SPECIAL" in match.group(3), "ports": [],
                       "line": number}
                if match.group(1) in pins:
                    raise Unreadable(f"{where}: pin {match.group(1)} appears twice")
                closed = match.group(4)
            elif pin is not None and PORT.match(line):
                pin["ports"].append({"shapes": [], "places": []})
                closed = PORT.match(line).group(1)
            elif pin is not None and pin["ports"] and LAYER.match(line):
                match = LAYER.match(line)
                pin["ports"][-1]["shapes"].append((match.group(1), *map(int, match.group(2, 3, 4, 5))))
                closed = match.group(6)
            elif pin is not None and pin["ports"] and PLACE.match(line):
                match = PLACE.match(line)
                pin["ports"][-1]["places"].append((match.group(1), int(match.group(2)), int(match.group(3)),
                                                   match.group(4)))
                closed = match.group(5)
            else:
                raise Unreadable(f"{where}: unreadable line in PINS: {line}")

            if closed:
                if pin["special"]:
                    supply += 1
                else:
                    pins[pin["name"]] = pin
                pin = None
        else:
            if declared is None:
                raise Unreadable(f"{path}: no PINS section")
            raise Unreadable(f"{path}: PINS section has no END PINS")
    if units is None:
        raise Unreadable(f"{path}: no UNITS DISTANCE MICRONS line before PINS")
    if declared == 0 or len(pins) + supply == 0:
        raise Unreadable(f"{path}: empty PINS section")
    if len(pins) + supply != declared:
        raise Unreadable(f"{path}: PINS declares {declared} pins, {len(pins) + supply} read")
    return units, pins, supply


def read_plan(path, units):
    """Planned pins in database units, centres doubled so that they stay whole"""
    if not path.is_file():
        raise Unreadable(f"no pin plan {path}")
    plan = {}
    for number, raw in enumerate(path.read_text().splitlines(), 1):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 6 or not all(PLAN_NUMBER.match(field) for field in fields[2:]):
            raise Unreadable(f"{path}:{number}: unreadable line: {line}")
        name, layer = fields[:2]
        if name in plan:
            raise Unreadable(f"{path}:{number}: pin {name} planned twice")
        values = []
        for field, scale in zip(fields[2:], (2, 2, 1, 1)):
            value = Decimal(field) * units * scale
            if value != value.to_integral_value():
                raise Unreadable(f"{path}:{number}: {field} um is off the {units} per um grid")
            values.append(int(value))
        plan[name] = (layer, *values)
    if not plan:
        raise Unreadable(f"{path}: no planned pin")
    return plan


def final_place(pin):
    """Layer, doubled centre, size, status and orientation of a pin with one shape, or why not"""
    shapes = [shape for port in pin["ports"] for shape in port["shapes"]]
    places = [place for port in pin["ports"] for place in port["places"]]
    if len(pin["ports"]) != 1 or len(shapes) != 1 or len(places) != 1:
        return None, f"{len(pin['ports'])} ports, {len(shapes)} shapes, {len(places)} placements, planned 1 each"
    layer, x0, y0, x1, y1 = shapes[0]
    status, x, y, orientation = places[0]
    return (layer, 2 * x + x0 + x1, 2 * y + y0 + y1, x1 - x0, y1 - y0, status, orientation), None


def microns(value, units, doubled=False):
    text = f"{Decimal(value) / (units * (2 if doubled else 1)):.4f}"
    return text[:-1] if text.endswith("0") else text


def describe(layer, x2, y2, width, height, units):
    return (f"{layer} at ({microns(x2, units, True)}, {microns(y2, units, True)}) "
            f"size {microns(width, units)} x {microns(height, units)}")


def compare(def_path, plan_path):
    """Mismatch lines of one level, and its counts"""
    units, pins, supply = read_def(def_path)
    plan = read_plan(plan_path, units)
    mismatches = []
    for name in sorted(set(plan) - set(pins)):
        mismatches.append(f"{name} is planned but not in the DEF")
    for name in sorted(set(pins) - set(plan)):
        mismatches.append(f"{name} is in the DEF (line {pins[name]['line']}) but not in the plan")
    for name in sorted(set(plan) & set(pins)):
        placed, problem = final_place(pins[name])
        if problem:
            mismatches.append(f"{name} has {problem}")
            continue
        layer, x2, y2, width, height, status, orientation = placed
        if (layer, x2, y2, width, height) != plan[name]:
            mismatches.append(f"{name} is {describe(*placed[:5], units)}, planned {describe(*plan[name], units)}")
        if status != "FIXED" or orientation != "N":
            mismatches.append(f"{name} is {status} {orientation}, planned FIXED N")
    return mismatches, len(plan), len(pins), supply


def main():
    parser = argparse.ArgumentParser(description="Compare every signal pin of final DEFs with the pin plans")
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("LEVEL", "DEF", "PLAN"),
                        help="level name, its final DEF and its pin plan")
    args = parser.parse_args()

    failed = []
    for level, def_file, plan_file in args.level:
        print(f"pin-plans: checking {level}, {def_file} against {plan_file}")
        try:
            mismatches, planned, signal, supply = compare(Path(def_file), Path(plan_file))
        except (Unreadable, OSError, UnicodeDecodeError) as error:
            print(f"pin-plans: {level} cannot run: {error}")
            print(f"FAIL pin-plans {level}: cannot run")
            failed.append(level)
            continue
        for mismatch in mismatches:
            print(f"pin-plans: {level}: {mismatch}")
        verdict = "FAIL" if mismatches else "PASS"
        print(f"{verdict} pin-plans {level}: {planned} planned pins, {signal} signal pins in the DEF, "
              f"{len(mismatches)} mismatches ({supply} supply pins not compared)")
        if mismatches:
            failed.append(level)

    if failed:
        print(f"FAIL pin-plans: {' '.join(failed)}")
        return 1
    print(f"PASS pin-plans: {len(args.level)} levels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
