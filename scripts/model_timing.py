#!/usr/bin/env python3
# AXI4-Lite timing of the cluster's model against flat timing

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
PARTITIONS = {"wleq_lane": ["u_lane0", "u_lane1", "u_lane2", "u_lane3"], "wleq_update": ["u_update"]}
CHANNELS = ["aw", "w", "b", "ar", "r"]
PORT = re.compile(r"^model_timing: port (\S+) (input|output) setup (\S+) hold (\S+)$", re.M)
ARCS = re.compile(r"^model_timing: arcs (\S+) forwarded (\d+) core (\d+)$", re.M)
FORWARDED_ARC = re.compile(r"^model_timing: arcs clk axi_clk_out (\d+)$", re.M)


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


def slack(value):
    return math.inf if value in ("INF", "-INF") else float(value)


def group(port, direction):
    match = re.match(r"s_axi_(aw|ar|w|b|r)", port)
    if not match:
        raise MissingInput(f"port {port} belongs to no AXI4-Lite channel")
    return f"{match.group(1).upper()} {'in' if direction == 'input' else 'out'}"


def port_slacks(text):
    return {name: (direction, slack(setup), slack(hold)) for name, direction, setup, hold in PORT.findall(text)}


def group_slacks(ports):
    groups = {}
    for name, (direction, setup, hold) in ports.items():
        worst = groups.setdefault(group(name, direction), [math.inf, math.inf])
        worst[0] = min(worst[0], setup)
        worst[1] = min(worst[1], hold)
    order = [f"{channel.upper()} {side}" for channel in CHANNELS for side in ("in", "out")]
    return {name: groups[name] for name in order if name in groups}


def main():
    parser = argparse.ArgumentParser(description="Time the AXI4-Lite ports on the cluster's model and flat")
    parser.add_argument("--views", required=True, help="views folder of one revision")
    parser.add_argument("--out", required=True, help="folder of the logs")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--rounding", type=float, default=0.01,
                        help="largest slack that the model may read over flat timing, ps")
    parser.add_argument("--pessimism", type=float, default=2.0,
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
    faults = []
    table = []
    differences = []
    try:
        for corner in args.corners:
            if corner not in CORNERS:
                raise MissingInput(f"unknown corner {corner}")
            model = views / "lib" / f"wleq_cluster_{corner}.lib"
            if not model.is_file():
                raise MissingInput(f"no model of the {corner} corner ({model})")
            kit = libraries(corner)

            # Die on the model
            log = folder / f"model_{corner}.log"
            print(f"model_timing: {corner} corner on the model {model}, log in {log}")
            start = time.time()
            text = run(pnr, log, {
                "MODEL_MODE": "model", "MODEL_CORNER": corner, "MODEL_CELL_LIBS": " ".join(kit),
                "MODEL_LIBERTY": str(model), "MODEL_DIE": str(ROOT / "scripts/model_die.v"),
                "MODEL_SDC": str(ROOT / "scripts/model_die.sdc")})
            print(f"  done in {time.time() - start:.0f} s")
            forwarded = FORWARDED_ARC.search(text)
            if not forwarded or int(forwarded.group(1)) == 0:
                faults.append(f"{corner}: the model has no arc from clk to axi_clk_out")
            arcs = ARCS.findall(text)
            if not arcs:
                faults.append(f"{corner}: no AXI4-Lite pin found on the model")
            on_core = [name for name, _, core in arcs if int(core)]
            if on_core:
                faults.append(f"{corner}: {len(on_core)} AXI4-Lite pins still on clk ({', '.join(on_core[:3])})")
            model_ports = port_slacks(text)

            # Cluster flat, from the same views
            log = folder / f"flat_{corner}.log"
            print(f"model_timing: {corner} corner flat, log in {log}")
            start = time.time()
            spefs = [".", existing(views / "spef" / f"wleq_cluster_{corner}.spef")]
            for level, instances in PARTITIONS.items():
                for instance in instances:
                    spefs += [instance, existing(views / "spef" / f"{level}_{corner}.spef")]
            netlists = [existing(views / "verilog" / f"{level}.v") for level in ["wleq_cluster", *PARTITIONS]]
            macros = os.environ.get("MACRO_LIB_FILES", "").split()
            if not macros:
                raise MissingInput("register file Liberty not given (MACRO_LIB_FILES)")
            text = run(pnr, log, {
                "MODEL_MODE": "flat", "MODEL_CORNER": corner, "FLAT_CORNER": corner, "FLAT_ROUTED": "1",
                "FLAT_LIBS": " ".join(kit + macros), "FLAT_NETLISTS": " ".join(netlists),
                "FLAT_SDC": str(ROOT / "constraints/wleq_cluster.func.sdc"), "FLAT_SPEF": " ".join(spefs)})
            print(f"  done in {time.time() - start:.0f} s")
            flat_ports = port_slacks(text)

            # Ports timed in one run and not in the other
            if not flat_ports:
                raise MissingInput(f"no AXI4-Lite port reported flat at the {corner} corner")
            for name, (_, setup, hold) in flat_ports.items():
                timed = [math.isfinite(value) for value in (setup, hold)]
                if name not in model_ports:
                    faults.append(f"{corner}: {name} missing on the model")
                    continue
                on_model = [math.isfinite(value) for value in model_ports[name][1:]]
                if timed != on_model:
                    faults.append(f"{corner}: {name} timed {'flat only' if any(timed) else 'on the model only'}")
            if not any(math.isfinite(values[1]) for values in model_ports.values()):
                faults.append(f"{corner}: no AXI4-Lite port is timed on the model")

            # Model less flat slack of each port, so that a positive one is the
            # model's optimism
            for name, (_, setup, hold) in flat_ports.items():
                if name not in model_ports:
                    continue
                _, model_setup, model_hold = model_ports[name]
                for check, model_value, flat_value in (("setup", model_setup, setup), ("hold", model_hold, hold)):
                    if math.isfinite(model_value) and math.isfinite(flat_value):
                        differences.append((corner, name, check, model_value - flat_value))

            # Worst slack of each port group
            flat_groups = group_slacks(flat_ports)
            for name, (setup, hold) in group_slacks(model_ports).items():
                flat_setup, flat_hold = flat_groups.get(name, (math.inf, math.inf))
                table.append((corner, name, setup, flat_setup, hold, flat_hold))
    except MissingInput as error:
        print(f"  cannot run: {error}")
        print("FAIL model_timing: cannot run")
        return 1

    # Each port's difference against the limits
    optimism = max((difference for *_, difference in differences), default=math.nan)
    pessimism = max((-difference for *_, difference in differences), default=math.nan)
    if not differences:
        faults.append("no port timed both on the model and flat")
    for corner, name, check, difference in differences:
        if difference > args.rounding:
            faults.append(f"{corner}: {name} {check} {difference:+.2f} ps on the model, optimistic "
                          f"beyond the rounding of {args.rounding:.2f}")
        elif -difference > args.pessimism:
            faults.append(f"{corner}: {name} {check} {difference:+.2f} ps on the model, pessimistic "
                          f"beyond {args.pessimism:.1f}")

    # Table of the groups, the difference being the model's slack less the
    # flat one
    print(f"  {'corner':<8} {'ports':<7} {'setup model':>11} {'flat':>7} {'diff':>6} "
          f"{'hold model':>10} {'flat':>7} {'diff':>6}  (ps)")
    worst = math.inf
    for corner, name, setup, flat_setup, hold, flat_hold in table:
        cells = []
        for model_value, flat_value in ((setup, flat_setup), (hold, flat_hold)):
            timed = math.isfinite(model_value) and math.isfinite(flat_value)
            difference = model_value - flat_value if timed else math.nan
            worst = min(worst, model_value, flat_value)
            if model_value < 0 or flat_value < 0:
                faults.append(f"{corner}: {name} negative slack")
            cells.append((model_value, flat_value, difference))
        (setup, flat_setup, setup_diff), (hold, flat_hold, hold_diff) = cells
        print(f"  {corner:<8} {name:<7} {setup:>11.1f} {flat_setup:>7.1f} {setup_diff:>+6.2f} "
              f"{hold:>10.1f} {flat_hold:>7.1f} {hold_diff:>+6.2f}")
    figures = (f"worst_slack_ps {worst:.1f} ports {len(differences)} largest_optimism_ps {optimism:+.2f} "
               f"largest_pessimism_ps {pessimism:+.2f}")
    limits = f"(rounding {args.rounding:.2f}, pessimism bound {args.pessimism:.1f})"
    if faults:
        for fault in sorted(set(faults)):
            print(f"  {fault}")
        print(f"FAIL model_timing: {figures} {limits}")
        return 1
    print(f"PASS model_timing: {figures} {limits}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
