#!/usr/bin/env python3
# Flat timing across the hierarchy

import argparse
import os
import re
import subprocess
import sys
import time

import levels

CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
# The specification's limit on the core clock skew over all levels
SKEW_LIMIT_PS = 100.0
ERR_END = re.compile(r"^flat_timing: err_end (\S+) setup (\S+) hold (\S+)$", re.M)
ERR_OWN = re.compile(r"^err_own: (\S+) setup (\S+) hold (\S+)$", re.M)
# Margin of the error-bin budget over what flat timing derives, in ps: the top's wire, buffers and tree,
# and the mean clock arrival of all levels, move a few ps from one layout to the next
ERR_MARGIN_PS = 3.0
ERR_FRAME = re.compile(r"^flat_timing: err_frame corner \S+ latest (\S+) at (\S+) earliest (\S+) at (\S+) "
                       r"update_mean_clock (\S+) registers \d+ loads \d+ ports latest (\S+) earliest (\S+)", re.M)
# The update partition's constraints hold the error bins' input delay in these two settings, in ps
ERR_SETTING = re.compile(r"^set err_input_(max|min) (-?[0-9.]+)\s*$", re.M)
RESULT = re.compile(r"flat_timing: corner (\S+) setup_wns (\S+) setup_tns (\S+) hold_wns (\S+) "
                    r"hold_tns (\S+) skew (\S+) registers (\d+)")


def run_tool(pnr, script, log, environment):
    with open(log, "w") as handle:
        result = subprocess.run([pnr, "-exit", "-no_splash", "-no_init", str(script)],
                                stdout=handle, stderr=subprocess.STDOUT, env={**os.environ, **environment})
    return result.returncode


def libraries(corner):
    files = os.environ.get(f"{CORNERS[corner]}_LIB_FILES", "").split()
    files += os.environ.get("MACRO_LIB_FILES", "").split()
    missing = [path for path in files if not os.path.isfile(path)]
    if not files or missing:
        raise levels.MissingInput(f"Liberty of the {corner} corner not given or missing "
                                  f"({CORNERS[corner]}_LIB_FILES, MACRO_LIB_FILES) {' '.join(missing[:2])}")
    return files


def level_inputs(pnr, folder):
    """Netlist and parasitics of each level: routed if layout has ended, else placed with estimates"""
    inputs = {}
    for level in levels.LEVELS:
        netlist = levels.final(level) / f"{level}.v"
        spef = levels.final(level) / f"{level}.spef"
        if netlist.is_file() and spef.is_file():
            print(f"  {level}: routed netlist {netlist} and extracted parasitics")
            inputs[level] = (netlist, spef, True)
            continue
        placed = levels.results(level)
        netlist = placed / "3_place.v"
        database = placed / "3_place.odb"
        if not netlist.is_file() or not database.is_file():
            raise levels.MissingInput(f"neither a routed nor a placed layout of {level}")
        spef = folder / f"{level}.estimated.spef"
        log = folder / f"{level}.estimate.log"
        print(f"  {level}: no routed layout, placed netlist {netlist} with parasitics estimated from placement")
        code = run_tool(pnr, levels.ROOT / "scripts/estimate_parasitics.tcl", log, {
            "FLAT_DB": str(database), "FLAT_LIBS": " ".join(libraries("typical")),
            "FLAT_RC": str(levels.FLOW_HOME / "platforms/asap7/setRC.tcl"), "FLAT_SPEF_OUT": str(spef)})
        if code != 0 or not spef.is_file():
            raise levels.MissingInput(f"parasitic estimate of {level} failed, see {log}")
        inputs[level] = (netlist, spef, False)
    return inputs


def err_budget(frames, results, ends, own):
    """The update partition's error-bin budget against flat timing.

    The partition times its err_ inputs from its own registers' mean clock
    arrival with the budget of its constraints (err_input_max, err_input_min),
    flat timing from the die's 520 ps and 0 ps at the top's mean clock arrival.
    Over the error-bin registers, the difference of the two worst slacks is
    what the budget misstates: setup at SS, hold at FF. The constraints must
    keep the partition's own worst no better than flat timing's, and a new
    setting keeps a margin beyond that. The frame of
    the arrivals (the latest at SS and the earliest at FF behind the err_ pins,
    against the partition's mean clock arrival) is printed for the record."""
    sdc = levels.ROOT / "constraints/wleq_update.func.sdc"
    settings = {side: float(value) for side, value in ERR_SETTING.findall(sdc.read_text())}
    ok = True
    if set(settings) != {"max", "min"}:
        print(f"  err_budget: {sdc} sets no err_input_max and err_input_min")
        return False
    shift_sdc = levels.ROOT / "constraints/wleq_update.shift.sdc"
    shift = {side: float(value) for side, value in ERR_SETTING.findall(shift_sdc.read_text())}
    if shift != {"min": settings["min"]}:
        print(f"  err_budget: {shift_sdc} sets err_input_min {shift.get('min')}, not the functional mode's "
              f"{settings['min']:.0f} ps")
        ok = False
    for corner, key in (("slow", "latest"), ("fast", "earliest")):
        frame = frames.get(corner)
        if frame is None:
            continue
        port = frame["port_" + key]
        print(f"  err_budget: {corner} {key} arrival {frame[key]:.1f} ps at {frame[key + '_pin']}, partition's mean "
              f"clock {frame['mean']:.1f} ps ({frame[key] - frame['mean']:.1f} ps after it); at the die's pins "
              f"{port:.1f} ps, {port - frame['mean']:+.1f} ps from the partition's mean clock, and "
              f"{frame[key] - port:.1f} ps in the top's buffers and wire")
    # Setup at SS bounds the maximum, hold at FF the minimum
    for corner, side, index in (("slow", "max", 0), ("fast", "min", 1)):
        if corner not in results:
            continue
        flat, mine = ends.get(corner, {}), own.get(corner, {})
        common = sorted(set(flat) & set(mine))
        if not common or len(common) != len(mine) or len(common) != len(flat):
            print(f"  err_budget: {corner}: error-bin registers timed {len(flat)} flat and {len(mine)} in the "
                  f"partition, {len(common)} in both")
            ok = False
            continue
        # The class's worst own slack less its worst flat slack, in ps. A larger maximum takes as much from
        # every own setup slack, and a larger minimum adds as much to every own hold slack. Register by
        # register the difference spreads over about 20 ps (the partition's clock reaches each register
        # through the top's tree in flat timing and from an ideal pin in its own) and moves with the top's
        # tree from one layout to the next, so the class's worst slacks are compared.
        own_worst = min((mine[name][index], name) for name in common)
        flat_worst = min((flat[name][index], name) for name in common)
        gap = own_worst[0] - flat_worst[0]
        name = f"{own_worst[1]} ({own_worst[0]:+.1f} ps), flat {flat_worst[1]} ({flat_worst[0]:+.1f} ps)"
        # The bound at which the partition's own timing equals flat timing's at that register: the
        # constraints must lie beyond it. A new setting takes the margin beyond it as well.
        if side == "max":
            bound = settings["max"] + gap
            spare = settings["max"] - bound
            setting = bound + ERR_MARGIN_PS
        else:
            bound = settings["min"] - gap
            spare = bound - settings["min"]
            setting = bound - ERR_MARGIN_PS
        check = "setup" if side == "max" else "hold"
        print(f"  err_budget: {corner} {check} of the {len(common)} error-bin registers: the partition's own worst "
              f"is {gap:+.1f} ps from flat timing's worst (own {name}), so its own worst equals flat timing's at a "
              f"{side} of {bound:.1f} ps; the constraints hold {settings[side]:.1f} ps, {spare:+.1f} ps to spare "
              f"(a new setting with the {ERR_MARGIN_PS:.0f} ps margin: {setting:.1f} ps)")
        if spare < 0:
            ok = False
    if not ok:
        print("  err_budget: the update partition's error-bin budget does not cover flat timing")
    return ok


def main():
    parser = argparse.ArgumentParser(description="Time all levels flat at every corner")
    parser.add_argument("--corners", nargs="*", default=list(CORNERS))
    args = parser.parse_args()
    folder = levels.CHECKS / "flat"
    folder.mkdir(parents=True, exist_ok=True)
    pnr = os.environ.get("PNR_EXE", "")
    if not pnr or not os.access(pnr, os.X_OK):
        print("flat_timing: no timer given (PNR_EXE)")
        print("FAIL flat_timing: cannot run")
        return 1

    print("flat_timing: inputs")
    try:
        inputs = level_inputs(pnr, folder)
        sdc = levels.ROOT / "constraints" / f"{levels.TOP}.func.sdc"
        if not sdc.is_file():
            raise levels.MissingInput(f"no {sdc}")
        routed = all(entry[2] for entry in inputs.values())
        spefs = [".", str(inputs[levels.TOP][1])]
        for level, instances in levels.PARTITIONS.items():
            for instance in instances:
                spefs += [instance, str(inputs[level][1])]
        netlists = [str(inputs[level][0]) for level in [levels.TOP] + list(levels.PARTITIONS)]

        # One session a corner
        results = {}
        err_frames = {}
        err_ends = {}
        err_own = {}
        for corner in args.corners:
            log = folder / f"{corner}.log"
            print(f"flat_timing: {corner} corner, log in {log}")
            start = time.time()
            code = run_tool(pnr, levels.ROOT / "scripts/flat_timing.tcl", log, {
                "FLAT_CORNER": corner, "FLAT_ROUTED": "1" if routed else "0", "FLAT_LIBS": " ".join(libraries(corner)),
                "FLAT_NETLISTS": " ".join(netlists), "FLAT_SDC": str(sdc), "FLAT_SPEF": " ".join(spefs)})
            text = log.read_text()
            match = RESULT.search(text)
            if code != 0 or not match:
                for line in text.splitlines()[-8:]:
                    print(f"  | {line}")
                raise levels.MissingInput(f"timing at the {corner} corner ended without its result (exit code {code})")
            results[corner] = [float(value) for value in match.groups()[1:6]] + [int(match.group(7))]
            if results[corner][5] == 0:
                raise levels.MissingInput(f"no register of the core clock found at the {corner} corner")
            for line in re.findall(r"^flat_timing: earliest.*$|^Found \d+ unannotated drivers.*$", text, re.M):
                if routed or "earliest" not in line:
                    print(f"  {line}")
            for line in re.findall(r"^flat_timing: (class .*)$", text, re.M):
                print(f"  {line}")
            # Every path falls in a class; the timer names any worst path outside them
            unclassified = re.findall(r"^flat_timing: (unclassified .*)$", text, re.M)
            for line in unclassified:
                print(f"  {line}")
            if unclassified:
                raise levels.MissingInput(f"a worst path at the {corner} corner falls in no class")
            err_ends[corner] = {name: (float(setup), float(hold)) for name, setup, hold in ERR_END.findall(text)}
            if corner in ("slow", "fast") and routed:
                own_log = folder / f"{corner}.err_own.log"
                code = run_tool(pnr, levels.ROOT / "scripts/err_own.tcl", own_log, {
                    "OWN_CORNER": corner, "OWN_LIBS": " ".join(libraries(corner)),
                    "OWN_NETLIST": str(inputs["wleq_update"][0]), "OWN_SPEF": str(inputs["wleq_update"][1]),
                    "OWN_SDC": str(levels.ROOT / "constraints/wleq_update.func.sdc")})
                own_text = own_log.read_text()
                if code != 0 or not re.search(r"^err_own: corner", own_text, re.M):
                    raise levels.MissingInput(f"the update partition's own timing at the {corner} corner ended "
                                              f"without its result (exit code {code}), see {own_log}")
                err_own[corner] = {name: (float(setup), float(hold)) for name, setup, hold in ERR_OWN.findall(own_text)}
            frame = ERR_FRAME.search(text)
            if frame:
                err_frames[corner] = {"latest": float(frame.group(1)), "latest_pin": frame.group(2),
                                      "earliest": float(frame.group(3)), "earliest_pin": frame.group(4),
                                      "mean": float(frame.group(5)), "port_latest": float(frame.group(6)),
                                      "port_earliest": float(frame.group(7))}
            paths = re.findall(r"^Startpoint: (\S+).*?^Endpoint: (\S+)", text, re.M | re.S)
            for check, (start_point, end_point) in zip(("setup", "hold"), paths):
                print(f"  worst {check} path from {start_point} to {end_point}")
            print(f"  done in {time.time() - start:.0f} s")
    except levels.MissingInput as error:
        print(f"  cannot run: {error}")
        print("FAIL flat_timing: cannot run")
        return 1

    # Table of the corners
    print(f"  {'corner':<8} {'setup WNS':>10} {'setup TNS':>11} {'hold WNS':>9} {'hold TNS':>10} {'skew':>7} {'registers':>9}  (ps)")
    for corner, (setup_wns, setup_tns, hold_wns, hold_tns, skew, registers) in results.items():
        print(f"  {corner:<8} {setup_wns:>10.1f} {setup_tns:>11.1f} {hold_wns:>9.1f} {hold_tns:>10.1f} "
              f"{skew if routed else float('nan'):>7.1f} {registers:>9}")
    setup = min(values[0] for values in results.values())
    hold = min(values[2] for values in results.values())
    skew = max(values[4] for values in results.values())
    figures = f"setup_wns_ps {setup:.1f} hold_wns_ps {hold:.1f}"
    if not routed:
        print("  placed netlists with parasitics estimated from placement and ideal clocks: the slacks are "
              "estimates, and the core skew cannot be measured before the clock trees are built")
        print(f"FAIL flat_timing: {figures} (placement estimate), core_skew_ps not measured")
        return 1
    figures += f" core_skew_ps {skew:.1f}"
    err_ok = err_budget(err_frames, results, err_ends, err_own)
    if setup < 0 or hold < 0 or skew > SKEW_LIMIT_PS or not err_ok:
        print(f"FAIL flat_timing: {figures} (skew limit {SKEW_LIMIT_PS:.0f})")
        return 1
    print(f"PASS flat_timing: {figures} (skew limit {SKEW_LIMIT_PS:.0f})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
