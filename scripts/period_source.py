#!/usr/bin/env python3
# Core period from one file

import argparse
import json
import re
import sys
from decimal import Decimal
from pathlib import Path

CORE_CLOCK = "clk"
SET_PERIOD = re.compile(r"^set core_period (\d+(?:\.\d+)?)$")
PERIOD_USE = re.compile(r"\$\{?core_period\}?")
OPTION = r"(\{[^}]*\}|\"[^\"]*\"|\S+)"


class Unreadable(Exception):
    pass


def commands(path):
    """Line number and text of each command, continuation lines joined and comments left out"""
    if not path.is_file():
        raise Unreadable(f"no file {path}")
    result = []
    pending, start = "", 0
    for number, raw in enumerate(path.read_text().splitlines(), 1):
        if not pending:
            start = number
        if raw.endswith("\\"):
            pending += raw[:-1] + " "
            continue
        line = (pending + raw).strip()
        pending = ""
        if line and not line.startswith("#"):
            result.append((start, line))
    if pending:
        raise Unreadable(f"{path}: last line ends in a continuation")
    return result


def bare(word):
    return word.strip("{}\"")


def read_period(path):
    """core_period of the period file, which must hold nothing else"""
    values = []
    for number, line in commands(path):
        match = SET_PERIOD.match(line)
        if not match:
            raise Unreadable(f"{path}:{number}: unparsed line: {line}")
        values.append(match.group(1))
    if len(values) != 1:
        raise Unreadable(f"{path}: {len(values)} settings of core_period, expected exactly 1")
    return Decimal(values[0])


def design_errors(path, period_ns):
    """Core clock entries of a design file whose period or target is not the period file's"""
    if not path.is_file():
        raise Unreadable(f"no design file {path}")
    try:
        design = json.loads(path.read_text(), parse_float=Decimal, parse_int=Decimal)
        clocks = [clock for clock in design["clocks"] if clock.get("port") == CORE_CLOCK]
    except (ValueError, KeyError, TypeError, AttributeError) as error:
        raise Unreadable(f"{path}: no readable clocks list ({error})")
    if not clocks:
        raise Unreadable(f"{path}: no clock on port {CORE_CLOCK}")
    errors = []
    for clock in clocks:
        for key in ("period_ns", "target_ns"):
            if key not in clock:
                errors.append(f"{path}: {CORE_CLOCK} has no {key}")
            elif not isinstance(clock[key], Decimal):
                errors.append(f"{path}: {key} of {CORE_CLOCK} is not a number: {json.dumps(clock[key])}")
            elif clock[key] != period_ns:
                errors.append(f"{path}: {key} of {CORE_CLOCK} is {clock[key]}, the period file gives {period_ns}")
    return errors, len(clocks)


def literal_errors(path, clock_file):
    """Core clocks whose period is not $core_period, and settings of core_period outside the period file"""
    errors = []
    clocks = 0
    for number, line in commands(path):
        words = line.split()
        if path.resolve() != clock_file.resolve() and words[:2] == ["set", "core_period"]:
            errors.append(f"{path}:{number}: sets core_period itself: {line}")
        if words[0] != "create_clock":
            continue
        name = re.search(rf"\s-name\s+{OPTION}", line)
        port = re.search(r"\[get_ports\s+" + OPTION + r"\s*\]", line)
        clock = bare(name.group(1)) if name else bare(port.group(1)) if port else None
        if clock is None:
            raise Unreadable(f"{path}:{number}: clock with neither -name nor a port: {line}")
        if clock != CORE_CLOCK:
            continue
        clocks += 1
        period = re.search(rf"\s-period\s+{OPTION}", line)
        if not period:
            raise Unreadable(f"{path}:{number}: {CORE_CLOCK} without -period: {line}")
        if not re.fullmatch(PERIOD_USE, bare(period.group(1))):
            errors.append(f"{path}:{number}: literal period for {CORE_CLOCK}: {line}")
    return errors, clocks


def source_errors(path, clock_file):
    """A reader must source the period file, with the line that the flow's copies replace, before any use"""
    wanted = f"source [file join [file dirname [info script]] {clock_file.name}]"
    lines = commands(path)
    sourced = [number for number, line in lines if line == wanted]
    used = [number for number, line in lines if PERIOD_USE.search(line)]
    if not sourced:
        return [f"{path}: does not source {clock_file.name} (no line '{wanted}')"]
    if used and used[0] < sourced[0]:
        return [f"{path}:{used[0]}: uses core_period before line {sourced[0]} sources {clock_file.name}"]
    return []


def main():
    parser = argparse.ArgumentParser(description="Check that the core period has one source")
    parser.add_argument("--clock", type=Path, required=True, help="the period file")
    parser.add_argument("--design", type=Path, nargs="*", default=[], help="design files with clock entries")
    parser.add_argument("--constraints", type=Path, nargs="*", default=[], help="every SDC file")
    parser.add_argument("--readers", type=Path, nargs="*", default=[], help="SDC files that must source the period")
    args = parser.parse_args()

    errors = []
    try:
        for kind, files in (("design", args.design), ("constraints", args.constraints), ("readers", args.readers)):
            if not files:
                raise Unreadable(f"no {kind} files given")
        period = read_period(args.clock)
        period_ns = period / 1000
        print(f"period-source: {args.clock} sets core_period {period} ps ({period_ns} ns)")

        for path in args.design:
            found, clocks = design_errors(path, period_ns)
            print(f"period-source: {path}: {clocks} {CORE_CLOCK} entries, {len(found)} errors")
            errors += found
        for path in args.constraints:
            found, clocks = literal_errors(path, args.clock)
            print(f"period-source: {path}: {clocks} {CORE_CLOCK} clocks, {len(found)} errors")
            errors += found
        for path in args.readers:
            found = source_errors(path, args.clock)
            print(f"period-source: {path}: {'sources' if not found else 'does not source'} {args.clock.name}")
            errors += found
    except (Unreadable, OSError, UnicodeDecodeError) as error:
        print(f"period-source: cannot run: {error}")
        print("FAIL period-source: cannot run")
        return 1

    for error in errors:
        print(f"period-source: error: {error}")
    if errors:
        print(f"FAIL period-source: {len(errors)} errors against core_period {period} ps")
        return 1
    print(f"PASS period-source: core_period {period} ps in {len(args.design)} design files, "
          f"{len(args.constraints)} constraint files checked, {len(args.readers)} of them source it")
    return 0


if __name__ == "__main__":
    sys.exit(main())
