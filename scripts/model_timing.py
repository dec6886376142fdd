#!/usr/bin/env python3
# Port timing of the cluster's models against flat timing

import argparse
import math
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
MODES = ["func", "shift"]
PARTITIONS = {"wleq_lane": ["u_lane0", "u_lane1", "u_lane2", "u_lane3"], "wleq_update": ["u_update"]}
CHECKS = ["setup rise", "setup fall", "hold rise", "hold fall"]
PORT = re.compile(r"^model_timing: port (\S+) (input|output) (\S+) (\S+) (\S+) (\S+)$", re.M)
CLOCK = re.compile(r"^model_timing: clock (\S+) period (\S+) offset (\S+)$", re.M)
ARCS = re.compile(r"^model_timing: arcs (\S+) forwarded (\d+) core (\d+)$", re.M)
FORWARDED_ARC = re.compile(r"^model_timing: arcs clk axi_clk_out (\d+)$", re.M)
DELAY = re.compile(r"^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(max|min) -add_delay "
                   r"(-reference_pin \[get_pins \{[^}]+\}\] )?\[get_ports \{(\S+)\}\]$", re.M)
PERIOD = re.compile(r"^create_clock -name (\S+) -period (\S+) \[get_ports \{clk\}\]$", re.M)
CUT_OUTPUTS = re.compile(r"^set_false_path\\\n\s+-to \[list ((?:\[get_ports \{\S+\}\]\\?\s*)+)\]", re.M)
BOUND_INPUTS = re.compile(r"^set_max_delay -ignore_clock_latency\\\n\s+-from \[list ((?:\[get_ports \{\S+\}\]\\?\s*)+)\]", re.M)

# Port groups in the order of the table
GROUPS = [
    ("bin in", r"bin_"), ("err in", r"err_"), ("eq out", r"eq_"),
    ("AW in", r"s_axi_aw"), ("W in", r"s_axi_w"), ("B in", r"s_axi_b"), ("AR in", r"s_axi_ar"),
    ("R in", r"s_axi_r"), ("AW out", r"s_axi_aw"), ("W out", r"s_axi_w"), ("B out", r"s_axi_b"),
    ("AR out", r"s_axi_ar"), ("R out", r"s_axi_r"), ("resets", r"(axi_)?rst_n$"),
    ("scan in", r"scan_in\["), ("scan out", r"scan_out\["), ("scan control", r"scan_(en|mode)$"),
    ("axi_clk_out", r"axi_clk_out$")]

class MissingInput(Exception):
    pass


def libraries(corner):
    files = os.environ.get(f"{CORNERS[corner]}_LIB_FILES", "").split()
    missing = [path for path in files if not os.path.isfile(path)]
    if not files or missing:
        raise MissingInput(f"kit Liberty of the {corner} corner not given or missing ({CORNERS[corner]}_LIB_FILES)")
    return files


def existing(path):
    if not path.is_file():
        raise MissingInput(f"no {path}")
    return str(path)


def run(pnr, log, environment):
    with open(log, "w") as handle:
        result = subprocess.run([pnr, "-exit", "-no_splash", "-no_init", str(ROOT / "scripts/model_timing.tcl")],
                                stdout=handle, stderr=subprocess.STDOUT, env={**os.environ, **environment})
    text = log.read_text()
    if result.returncode != 0 or "model_timing: done" not in text:
        for line in text.splitlines()[-8:]:
            print(f"  | {line}")
        raise MissingInput(f"timing ended without its result (exit code {result.returncode}), see {log}")
    return text


def group(port, direction):
    for name, pattern in GROUPS:
        side = name.split()[-1]
        if side in ("in", "out") and side != ("in" if direction == "input" else "out"):
            continue
        if re.match(pattern, port):
            return name
    raise MissingInput(f"port {port} belongs to no port group")


def slack(value):
    if value in ("INF", "-INF", "{}", ""):
        return math.inf
    return float(value)


def port_slacks(text):
    ports = {}
    for name, direction, *values in PORT.findall(text):
        ports[name] = (direction, [slack(value) for value in values])
    return ports


def budgets(sdc, folder, mode):
    """Port budgets of a delivered SDC, one line a port: direction, port, clock, late, early, and whether
    they count from the registers' mean clock arrival."""
    text = Path(existing(sdc)).read_text()
    found = {}
    for direction, value, clock, side, reference, port in DELAY.findall(text):
        entry = found.setdefault(port, {"direction": direction, "clock": clock, "max": "-", "min": "-",
                                        "counted": "mean" if reference else "pin"})
        if entry["clock"] != clock or entry["counted"] != ("mean" if reference else "pin"):
            raise MissingInput(f"{sdc.name}: {port} has budgets against more than one clock or reference")
        entry[side] = value
    if not found:
        raise MissingInput(f"{sdc.name}: no port budget read")
    clocks = PERIOD.findall(text)
    if len(clocks) != 1:
        raise MissingInput(f"{sdc.name}: expected one clock on clk, found {len(clocks)}")

    # Inputs bounded by a plain delay (the resets) are timed on their own
    # checks, from the clock at the pin, as the model writer times them
    bound = []
    for block in BOUND_INPUTS.findall(text):
        bound += re.findall(r"\{(\S+)\}", block)
    for port in bound:
        if port in found:
            raise MissingInput(f"{sdc.name}: {port} has a budget and a bound")
        found[port] = {"direction": "input", "clock": clocks[0][0], "max": "0", "min": "-", "counted": "mean"}
    lines = [f"{entry['direction']} {port} {entry['clock']} {entry['max']} {entry['min']} {entry['counted']}"
             for port, entry in sorted(found.items())]
    path = folder / f"budgets_{mode}.txt"
    path.write_text("\n".join(lines) + "\n")
    cut = []
    for block in CUT_OUTPUTS.findall(text):
        cut += re.findall(r"\{(\S+)\}", block)
    return path, clocks[0], cut, bound


def main():
    parser = argparse.ArgumentParser(description="Time every port of the cluster's models and flat")
    parser.add_argument("--views", required=True, help="views folder of one revision")
    parser.add_argument("--out", required=True, help="folder of the logs")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    parser.add_argument("--modes", nargs="+", default=MODES)
    parser.add_argument("--rounding", type=float, default=0.01,
                        help="largest slack that the model may read over flat timing, ps")
    parser.add_argument("--pessimism", type=float, default=4.0,
                        help="largest slack that the model may read under flat timing, ps")
    args = parser.parse_args()
    views = Path(args.views).resolve()
    folder = Path(args.out).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    pnr = os.environ.get("PNR_EXE", "")
    if not pnr or not os.access(pnr, os.X_OK):
        print("model_timing: no timer given (PNR_EXE)")
        print("FAIL model_timing: cannot run")
        return 1

    print(f"model_timing: views {views}")
    started = time.time()
    faults = []
    rows = []
    differences = []
    try:
        macros = os.environ.get("MACRO_LIB_FILES", "").split()
        if not macros:
            raise MissingInput("register file Liberty not given (MACRO_LIB_FILES)")
        netlists = [existing(views / "verilog" / f"{level}.v") for level in ["wleq_cluster", *PARTITIONS]]
        for mode in args.modes:
            if mode not in MODES:
                raise MissingInput(f"unknown mode {mode}")
            budget_file, (clock_name, view_period), cut, bound = budgets(views / "sdc" / f"wleq_cluster.{mode}.sdc",
                                                                  folder, mode)
            for corner in args.corners:
                if corner not in CORNERS:
                    raise MissingInput(f"unknown corner {corner}")
                name = f"wleq_cluster_{corner}.lib" if mode == "func" else f"wleq_cluster_shift_{corner}.lib"
                model = views / "lib" / name
                if not model.is_file():
                    raise MissingInput(f"no {mode} model of the {corner} corner ({model})")
                kit = libraries(corner)

                # Cluster flat, from the same views
                log = folder / f"flat_{mode}_{corner}.log"
                print(f"model_timing: {mode} mode, {corner} corner flat, log in {log}")
                start = time.time()
                spefs = [".", existing(views / "spef" / f"wleq_cluster_{corner}.spef")]
                for level, instances in PARTITIONS.items():
                    for instance in instances:
                        spefs += [instance, existing(views / "spef" / f"{level}_{corner}.spef")]
                text = run(pnr, log, {
                    "MODEL_SIDE": "flat", "MODEL_MODE": mode, "MODEL_CORNER": corner,
                    "MODEL_BUDGETS": str(budget_file), "FLAT_LIBS": " ".join(kit + macros),
                    "FLAT_NETLISTS": " ".join(netlists), "FLAT_SPEF": " ".join(spefs),
                    "FLAT_UNCUT_OUTPUTS": " ".join(cut), "FLAT_UNBOUND_INPUTS": " ".join(bound),
                    "MODEL_SDC": str(ROOT / f"constraints/wleq_cluster.{mode}.sdc")})
                clock = CLOCK.search(text)
                if not clock:
                    raise MissingInput(f"no clock reported flat, see {log}")
                if clock.group(1) != clock_name or abs(float(clock.group(2)) - float(view_period)) > 1e-3:
                    raise MissingInput(f"the views' {mode} SDC has {clock_name} at {view_period} ps and the "
                                       f"constraints {clock.group(1)} at {clock.group(2)} ps; write the views again")
                flat_ports = port_slacks(text)
                print(f"  {clock.group(1)} {float(clock.group(2)):.1f} ps, registers' mean clock arrival "
                      f"{float(clock.group(3)):.1f} ps, {len(flat_ports)} ports, done in {time.time() - start:.0f} s")

                # Die on the model, with the flat session's clock and arrival
                log = folder / f"model_{mode}_{corner}.log"
                print(f"model_timing: {mode} mode, {corner} corner on the model {model}, log in {log}")
                start = time.time()
                text = run(pnr, log, {
                    "MODEL_SIDE": "model", "MODEL_MODE": mode, "MODEL_CORNER": corner,
                    "MODEL_CELL_LIBS": " ".join(kit), "MODEL_LIBERTY": str(model),
                    "MODEL_DIE": str(ROOT / "scripts/model_die.v"), "MODEL_BUDGETS": str(budget_file),
                    "MODEL_CLOCK": " ".join(clock.groups()),
                    "MODEL_SDC": str(ROOT / f"scripts/model_die.{mode}.sdc")})
                model_ports = port_slacks(text)
                print(f"  {len(model_ports)} ports, done in {time.time() - start:.0f} s")
                if mode == "func":
                    forwarded = FORWARDED_ARC.search(text)
                    if not forwarded or int(forwarded.group(1)) == 0:
                        faults.append(f"{corner}: the model has no arc from clk to axi_clk_out")
                    arcs = ARCS.findall(text)
                    if not arcs:
                        faults.append(f"{corner}: no AXI4-Lite pin found on the model")
                    on_core = [port for port, _, core in arcs if int(core)]
                    if on_core:
                        faults.append(f"{corner}: {len(on_core)} AXI4-Lite pins still on clk ({', '.join(on_core[:3])})")

                # Ports and checks timed on one side only
                if not flat_ports or not model_ports:
                    raise MissingInput(f"no port reported in the {mode} mode at the {corner} corner")
                for port in sorted(set(flat_ports) | set(model_ports)):
                    if port not in model_ports or port not in flat_ports:
                        faults.append(f"{mode} {corner}: {port} reported {'flat' if port in flat_ports else 'on the model'} only")
                        continue
                    direction, flat_values = flat_ports[port]
                    model_values = model_ports[port][1]
                    group_name = group(port, direction)
                    for check, model_value, flat_value in zip(CHECKS, model_values, flat_values):
                        if math.isfinite(model_value) != math.isfinite(flat_value):
                            faults.append(f"{mode} {corner}: {port} {check} timed "
                                          f"{'flat' if math.isfinite(flat_value) else 'on the model'} only")
                        elif math.isfinite(model_value):
                            differences.append((mode, corner, group_name, port, check, model_value, flat_value))
    except MissingInput as error:
        print(f"  cannot run: {error}")
        print("FAIL model_timing: cannot run")
        return 1

    # Each difference against the limits, the model's slack less the flat one
    if not differences:
        faults.append("no port timed both on the model and flat")
    beyond = []
    for mode, corner, group_name, port, check, model_value, flat_value in differences:
        difference = model_value - flat_value
        if difference > args.rounding:
            beyond.append(f"{mode} {corner}: {port} {check} {difference:+.2f} ps on the model, optimistic "
                          f"beyond the rounding of {args.rounding:.2f}")
        elif -difference > args.pessimism:
            beyond.append(f"{mode} {corner}: {port} {check} {difference:+.2f} ps on the model, pessimistic "
                          f"beyond {args.pessimism:.1f}")
        if model_value < 0 or flat_value < 0:
            faults.append(f"{mode} {corner}: {port} {check} negative slack")

    # Table of the groups: worst slack on each side, and the largest optimism
    # and pessimism of any port and check in the group
    order = [name for name, _ in GROUPS]
    table = {}
    for mode, corner, group_name, port, check, model_value, flat_value in differences:
        key = (args.modes.index(mode), args.corners.index(corner), order.index(group_name))
        entry = table.setdefault(key, {"ports": set(), "model": math.inf, "flat": math.inf,
                                       "optimism": -math.inf, "pessimism": -math.inf})
        entry["ports"].add(port)
        entry["model"] = min(entry["model"], model_value)
        entry["flat"] = min(entry["flat"], flat_value)
        if model_value - flat_value > entry["optimism"]:
            entry["optimism"] = model_value - flat_value
            entry["optimistic"] = f"{port} {check}"
        if flat_value - model_value > entry["pessimism"]:
            entry["pessimism"] = flat_value - model_value
            entry["pessimistic"] = f"{port} {check}"
    print(f"  {'mode':<6} {'corner':<8} {'ports':<12} {'count':>5} {'worst model':>11} {'flat':>8} "
          f"{'optimism':>8} {'pessimism':>9}  (ps, worst port and check of each)")
    for key in sorted(table):
        entry = table[key]
        mode, corner, group_name = args.modes[key[0]], args.corners[key[1]], order[key[2]]
        print(f"  {mode:<6} {corner:<8} {group_name:<12} {len(entry['ports']):>5} {entry['model']:>11.1f} "
              f"{entry['flat']:>8.1f} {entry['optimism']:>+8.2f} {entry['pessimism']:>+9.2f}  "
              f"{entry['optimistic']}; {entry['pessimistic']}")

    ports = len({(mode, port) for mode, _, _, port, *_ in differences})
    optimism = max((model_value - flat_value for *_, model_value, flat_value in differences), default=math.nan)
    pessimism = max((flat_value - model_value for *_, model_value, flat_value in differences), default=math.nan)
    worst = min((min(values[-2:]) for values in differences), default=math.nan)
    figures = (f"worst_slack_ps {worst:.1f} checks {len(differences)} ports {ports} "
               f"largest_optimism_ps {optimism:+.2f} largest_pessimism_ps {pessimism:+.2f}")
    limits = (f"(rounding {args.rounding:.2f}, pessimism bound {args.pessimism:.1f}; "
              f"{time.time() - started:.0f} s)")
    if faults or beyond:
        for fault in sorted(set(faults)):
            print(f"  {fault}")
        worst_first = sorted(beyond, key=lambda line: -abs(float(re.search(r" ([+-][0-9.]+) ps ", line).group(1))))
        for fault in worst_first[:20]:
            print(f"  {fault}")
        if len(beyond) > 20:
            print(f"  and {len(beyond) - 20} more checks beyond a limit")
        print(f"FAIL model_timing: {figures} {limits}")
        return 1
    print(f"PASS model_timing: {figures} {limits}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
