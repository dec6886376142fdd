#!/usr/bin/env python3
"""Register file clock and power sweep counts of the gate check's runs"""

import argparse
import pathlib
import re
import sys

CLOCK_LINE = re.compile(
    r"^clock_check: (\S+) gated ([01]) read (\d+) enabled (\d+) idle "
    r"write (\d+) enabled (\d+) idle unchecked (\d+)$")
SWEEP_LINE = re.compile(r"^sweep_check: (\S+) sweeps (\d+) cut (\d+) first_cycle_writes (\d+)$")
PORT_FIELDS = ("read_enabled", "read_idle", "write_enabled", "write_idle", "unchecked")


def read_log(path):
    clocks = {}
    sweeps = {}
    problems = []
    for line in path.read_text(errors="replace").splitlines():
        if line.startswith("clock_check:"):
            match = CLOCK_LINE.match(line)
            if not match:
                problems.append(f"unparsed line: {line}")
                continue
            name = match.group(1)
            if name in clocks:
                problems.append(f"{name} reported twice")
            values = [int(value) for value in match.groups()[2:]]
            clocks[name] = {"gated": match.group(2) == "1", **dict(zip(PORT_FIELDS, values))}
        elif line.startswith("sweep_check:"):
            match = SWEEP_LINE.match(line)
            if not match:
                problems.append(f"unparsed line: {line}")
                continue
            sweeps[match.group(1)] = [int(value) for value in match.groups()[1:]]
    return clocks, sweeps, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("logs", type=pathlib.Path, help="folder of the run logs")
    parser.add_argument("--register-files", type=int, required=True)
    parser.add_argument("--gated", type=int, required=True)
    parser.add_argument("--sweeps", type=int, required=True, help="power memories with a sweep")
    args = parser.parse_args()

    logs = sorted(args.logs.glob("*.log"))
    if not logs:
        print(f"gate_counts: FAIL, no run log in {args.logs}")
        return 1

    failures = []
    totals = {}
    sweep_totals = {}
    for log in logs:
        clocks, sweeps, problems = read_log(log)
        failures += [f"{log.name}: {problem}" for problem in problems]

        # Check that every register file and power memory reported
        gated = sum(1 for counts in clocks.values() if counts["gated"])
        if len(clocks) != args.register_files or gated != args.gated:
            failures.append(f"{log.name}: {len(clocks)} register files reported, {gated} of them gated, "
                            f"not {args.register_files} with {args.gated} gated")
        if len(sweeps) != args.sweeps:
            failures.append(f"{log.name}: {len(sweeps)} power sweep checks reported, not {args.sweeps}")

        # Add up the cycles of each port
        for name, counts in clocks.items():
            total = totals.setdefault(name, {"gated": counts["gated"], **{field: 0 for field in PORT_FIELDS}})
            for field in PORT_FIELDS:
                total[field] += counts[field]
            if counts["read_enabled"] + counts["read_idle"] == 0:
                failures.append(f"{log.name}: {name} checked in no cycle")
        for name, values in sweeps.items():
            total = sweep_totals.setdefault(name, [0, 0, 0])
            for index, value in enumerate(values):
                total[index] += value
            if values[0] == 0:
                failures.append(f"{log.name}: {name} saw no whole sweep")
        print(f"gate_counts: {log.name}: {len(clocks)} register files, "
              f"{sum(values[0] for values in sweeps.values())} sweeps")

    # Require both enable values at every gated port over all runs
    print(f"{'register file':62} {'read on':>9} {'idle':>9} {'write on':>9} {'idle':>9}")
    for name, total in sorted(totals.items()):
        short = name.split(".dut.", 1)[-1].removesuffix(".u_clock_check")
        kind = "" if total["gated"] else " (free clock)"
        print(f"{short + kind:62} {total['read_enabled']:9} {total['read_idle']:9} "
              f"{total['write_enabled']:9} {total['write_idle']:9}")
        if total["gated"] and 0 in (total["read_enabled"], total["read_idle"],
                                    total["write_enabled"], total["write_idle"]):
            failures.append(f"{short}: a gated port never saw both enable values")
        if total["unchecked"]:
            print(f"gate_counts: {short}: {total['unchecked']} cycles outside the functional mode, not checked")
    for name, (sweeps, cut, first_cycle_writes) in sorted(sweep_totals.items()):
        short = name.split(".dut.", 1)[-1].removesuffix(".u_sweep_check")
        print(f"gate_counts: {short}: {sweeps} whole sweeps, {cut} cut by a reset, "
              f"{first_cycle_writes} pair writes in a first reset cycle")

    for failure in failures:
        print(f"gate_counts: {failure}")
    if failures:
        print(f"gate_counts: FAIL, {len(failures)} of the counts above wrong in {len(logs)} runs")
        return 1
    print(f"gate_counts: PASS, {len(totals)} register files and {len(sweep_totals)} power sweep in {len(logs)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
