#!/usr/bin/env python3
# Power tables of the sign-off runs

import argparse
import json
import os
import re
import subprocess
import sys
import tomllib
from collections import defaultdict
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CLOCK_PINS_TCL = ROOT / "scripts/power_clock_pins.tcl"
PARTITION_COPIES = {"wleq_lane": 4, "wleq_update": 1}
GROUPS = ["clock", "sequential", "combinational", "macro"]
KINDS = ["internal", "switching", "leakage"]
HOLD_SHARE = 0.1
HELD_ROWS = 15
SUMMARY_ROWS = ["register files' clock pins", "register files, rest of Liberty", "register files' fixed figure",
                "clock tree buffers", "clock gates (ICG)", "flops' clock pins", "flops, rest", "hold buffers",
                "repair buffers", "other logic"]
RECONCILE_MW = 0.05

KIT_CELL = re.compile(r"^([A-Z][A-Z0-9]*?)(?:x[p0-9]+f?)?_ASAP7_75t_(?:R|L|SL)$")
CELL_KINDS = [
    ("flop", re.compile(r"^(SDF[HL]|DFF[HL]QN?|DFFASRHQN|DHL|DLL)$")),
    ("clock gate", re.compile(r"^ICG$")),
    ("buffer", re.compile(r"^(BUF|HB\d|INV)$")),
    ("tie", re.compile(r"^TIE(HI|LO)$")),
    ("physical", re.compile(r"^(TAPCELL|FILLER|DECAP)$")),
    ("logic", re.compile(r"^(AND[2-5]|N?OR[2-5]|NAND[2-5]|X?NOR2|XOR2|AOI?\d+|OAI?\d+|MAJI?|FA|HA|"
                         r"A2O1A1O?1?I|O2A1O1I)$")),
]
REPAIR_BUFFER = re.compile(r"^(rebuffer|input|output|load_slew|wire|max_length|remap|split|portbuf_)")
GLUE = re.compile(r"^_\d+_$")
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
NOTE_PARTITION = re.compile(r"^each (\w+) counts with the ([\d.]+) mW of its own run$")
NOTE_KNOWN = [re.compile(r"^activity comes from a run without cell delays"),
              re.compile(r"^the power of (fakeregfile_\w+) is only what Liberty and power\.macro_mw state")]
STATEMENT = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)")


class Unusable(Exception):
    pass


def progress(text):
    print(f"power_tables: {text}", file=sys.stderr, flush=True)


def need_file(path):
    if not path.is_file():
        raise Unusable(f"no file {path}")
    return path


def kind_of(cell):
    if cell.startswith("fakeregfile_"):
        return "register file"
    if cell in PARTITION_COPIES:
        return "partition"
    match = KIT_CELL.match(cell)
    if match:
        for kind, pattern in CELL_KINDS:
            if pattern.match(match.group(1)):
                return kind
    raise Unusable(f"cell {cell} cannot be classified")


def unescape(name):
    return name.replace("\\", "").strip()


def stem(name):
    """Register name without bit indices and the synthesis suffix"""
    name = re.sub(r"\$_\w+$", "", name)
    name = re.sub(r"(\[\d+\])+$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def module_of(name):
    """First level of hierarchy, or two where the second is a generate copy"""
    parts = name.split(".")
    if len(parts) == 1:
        return "(glue)" if GLUE.match(name) else "(top module)"
    if len(parts) > 2 and re.fullmatch(r"\w+\[\d+\]", parts[1]):
        return re.sub(r"\[\d+\]", "[*]", ".".join(parts[:2]))
    return re.sub(r"\[\d+\]", "[*]", parts[0])


# Inputs of one level

def read_report(folder):
    report = json.loads(need_file(folder / "report.json").read_text())
    figures = report.get("figures", {})
    wanted = ["power_mw"] + [f"{kind}_power_mw" for kind in KINDS] + [f"{group}_power_mw" for group in GROUPS]
    missing = [name for name in wanted if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise Unusable(f"{folder / 'report.json'}: no figure {', '.join(missing)}")
    try:
        notes = report["checks"]["power"]["notes"]
    except KeyError:
        raise Unusable(f"{folder / 'report.json'}: no checks.power.notes")
    partitions = {}
    for note in notes:
        match = NOTE_PARTITION.match(note)
        if match:
            partitions[match.group(1)] = float(match.group(2))
        elif not any(pattern.match(note) for pattern in NOTE_KNOWN):
            raise Unusable(f"{folder / 'report.json'}: unparsed power note: {note}")
    return report, {name: figures[name] for name in wanted}, partitions


def read_instances(path):
    rows = {}
    lines = need_file(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise Unusable(f"{path}: unexpected header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            values = [float(value) for value in fields[2:]]
        except ValueError:
            values = []
        if len(fields) != 6 or len(values) != 4:
            raise Unusable(f"{path}:{number}: unparsed line: {line[:120]}")
        try:
            rows[fields[0]] = (fields[1], kind_of(fields[1]), values)
        except Unusable as error:
            raise Unusable(f"{path}:{number}: {error}")
    if not rows:
        raise Unusable(f"{path}: no instances")
    return rows


def read_activity(path):
    activity = {}
    lines = need_file(path).read_text().splitlines()
    for number, line in enumerate(lines, 1):
        if line.startswith("foreach "):
            if "set_power_pin_activity" not in "\n".join(lines[number - 1:]):
                raise Unusable(f"{path}:{number}: annotation loop without set_power_pin_activity")
            break
        match = ACTIVITY.match(line)
        if not match:
            raise Unusable(f"{path}:{number}: unparsed line: {line[:120]}")
        try:
            activity[unescape(match.group(1))] = (float(match.group(2)), float(match.group(3)))
        except ValueError:
            raise Unusable(f"{path}:{number}: unparsed figures: {line[:120]}")
    else:
        raise Unusable(f"{path}: no annotation loop at the end")
    if "clk" not in activity:
        raise Unusable(f"{path}: no activity of clk")
    return activity


def read_netlist(path):
    """Single-bit connections of each instance of a flat netlist"""
    text = need_file(path).read_text()
    instances = {}
    for cell, name, body in STATEMENT.findall(text):
        if cell in ("module", "input", "output", "inout", "wire", "assign", "endmodule"):
            continue
        pins = {}
        for pin, net in CONNECTION.findall(body):
            if not net.startswith("{"):
                pins[pin] = unescape(net)
        instances[unescape(name)] = (cell, pins)
    if not instances:
        raise Unusable(f"{path}: no instances")
    return instances


def read_clock_pins(path):
    rows = {}
    lines = need_file(path).read_text().splitlines()
    if not lines or not lines[0].startswith("instance\tcell\tinternal_w"):
        raise Unusable(f"{path}: unexpected header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            rows[fields[0]] = [float(value) for value in fields[2:10]]
        except (ValueError, IndexError):
            raise Unusable(f"{path}:{number}: unparsed line: {line[:120]}")
        if len(rows[fields[0]]) != 8:
            raise Unusable(f"{path}:{number}: unparsed line: {line[:120]}")
    return rows


def signoff_libs(folder):
    """Liberty files of sign-off's power run, the macro views taken from the copied folder"""
    text = need_file(folder / "power/power.tcl").read_text()
    match = re.search(r"^set ::so::libs \[list (.*)\]$", text, re.M)
    if not match:
        raise Unusable(f"{folder / 'power/power.tcl'}: no Liberty list")
    libs = []
    for lib in re.findall(r'"([^"]+)"', match.group(1)):
        local = folder / "power" / Path(lib).name
        lib = local if Path(lib).name.startswith("macro") else Path(lib)
        libs.append(str(need_file(lib).resolve()))
    return libs


def run_clock_pins(name, folder, table, pnr_exe):
    """Sign-off's power again, then with the clock nets alone toggling"""
    table.parent.mkdir(parents=True, exist_ok=True)
    log = table.with_suffix(".log")
    env = dict(os.environ, POWER_LEVEL_DIR=str(folder.resolve()), POWER_TABLE=str(table.resolve()),
               POWER_LIBS=" ".join(signoff_libs(folder)))
    progress(f"{name}: clock-pin power run, log in {log}")
    with open(log, "w") as output:
        result = subprocess.run([pnr_exe, "-no_splash", "-no_init", "-threads", "1", "-exit", str(CLOCK_PINS_TCL)],
                                cwd=table.parent, env=env, stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not table.is_file():
        raise Unusable(f"{name}: clock-pin power run failed (exit code {result.returncode}), see {log}")
    progress(f"{name}: clock-pin power run done")


# Clock network from the netlist

def trace_clocks(netlist, kinds):
    """Clock tree buffers and, for each flop, the clock gate nearest to it"""
    drivers = {}
    for name, (cell, pins) in netlist.items():
        kind = kinds.get(name)
        if kind == "buffer" and "Y" in pins and "A" in pins:
            drivers[pins["Y"]] = (name, pins["A"], False)
        elif kind == "clock gate":
            drivers[pins["GCLK"]] = (name, pins["CLK"], True)
    tree = set()
    gate_of = {}
    for name, (cell, pins) in netlist.items():
        kind = kinds.get(name)
        if kind == "flop" or kind == "clock gate":
            sinks = [pins.get("CLK")]
        elif kind in ("register file", "partition"):
            sinks = [net for pin, net in pins.items() if "clk" in pin]
        else:
            continue
        for net in sinks:
            gate = None
            seen = set()
            while net in drivers and net not in seen:
                seen.add(net)
                driver, source, is_gate = drivers[net]
                if is_gate:
                    gate = driver
                    break
                tree.add(driver)
                net = source
            if kind == "flop":
                gate_of[name] = gate
    return tree, gate_of


# Tables

def mw(value):
    return f"{value * 1e3:.3f}"


def table(headings, rows, title=None):
    cells = [headings] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headings))]
    rule = " ".join("=" * width for width in widths)
    lines = []
    if title:
        lines += [title, "~" * len(title), ""]
    lines.append(rule)
    lines.append(" ".join(cell.ljust(width) for cell, width in zip(headings, widths)).rstrip())
    lines.append(rule)
    for row in cells[1:]:
        lines.append(" ".join(cell.rjust(width) if column else cell.ljust(width)
                              for column, (cell, width) in enumerate(zip(row, widths))).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


class Level:
    def __init__(self, folder, netlist_path):
        self.folder = folder
        progress(f"reading {folder / 'report.json'}")
        self.report, self.figures, self.partitions = read_report(folder)
        self.name = self.report.get("name") or folder.name
        self.top = self.report.get("top") or self.name
        progress(f"{self.name}: reading {folder / 'power/instances.tsv'}")
        self.instances = read_instances(folder / "power/instances.tsv")
        progress(f"{self.name}: reading {folder / 'activity/activity.tcl'}")
        self.activity = read_activity(folder / "activity/activity.tcl")
        progress(f"{self.name}: reading {netlist_path}")
        self.netlist = read_netlist(netlist_path)
        self.check_netlist(netlist_path)
        self.kinds = {name: kind for name, (cell, kind, values) in self.instances.items()}
        self.tree, self.gate_of = trace_clocks(self.netlist, self.kinds)
        self.tree |= {name for name in self.instances if name.startswith("clkbuf_")}
        self.regfile_mw = self.macro_fixed()
        self.partition_mw()
        self.clock_pins = None

    def check_netlist(self, netlist_path):
        # Fill, tap and decap cells are in the layout only
        netlist_cells = {name: cell for name, (cell, pins) in self.netlist.items()}
        report_cells = {name: cell for name, (cell, kind, values) in self.instances.items() if kind != "physical"}
        if netlist_cells != report_cells:
            differ = sorted(set(netlist_cells.items()) ^ set(report_cells.items()))
            raise Unusable(f"{netlist_path}: instances differ from instances.tsv of {self.name} "
                           f"({len(differ)}, first {differ[0]})")

    def read_clock_pins(self, clock_pins_path):
        progress(f"{self.name}: reading {clock_pins_path}")
        self.clock_pins = read_clock_pins(clock_pins_path)
        if set(self.clock_pins) != set(self.instances):
            raise Unusable(f"{clock_pins_path}: instances differ from instances.tsv of {self.name}")
        ours = sum(row[3] for row in self.clock_pins.values())
        theirs = sum(values[3] for cell, kind, values in self.instances.values())
        if abs(ours - theirs) > 1e-3 * theirs:
            raise Unusable(f"{clock_pins_path}: total {ours * 1e3:.3f} mW, sign-off's instances "
                           f"{theirs * 1e3:.3f} mW")
        progress(f"{self.name}: repeated power {ours * 1e3:.3f} mW, sign-off's {theirs * 1e3:.3f} mW")

    def macro_fixed(self):
        """Sign-off's fixed figure per register file, from the level's limits"""
        regfiles = sorted({cell for cell, kind, values in self.instances.values() if kind == "register file"})
        if not regfiles:
            return 0.0
        limits = need_file(ROOT / "signoff" / f"{self.top}.limits.toml")
        stated = tomllib.loads(limits.read_text()).get("power", {}).get("macro_mw", {})
        missing = [cell for cell in regfiles if not isinstance(stated.get(cell), (int, float))]
        if missing or len(regfiles) > 1:
            raise Unusable(f"{limits}: no single power.macro_mw for {', '.join(regfiles)}")
        return float(stated[regfiles[0]])

    def regfile_count(self):
        return sum(1 for kind in self.kinds.values() if kind == "register file")

    def partition_mw(self):
        """What the macro group holds beyond the register files, checked against the notes"""
        liberty = sum(values[3] for cell, kind, values in self.instances.values() if kind == "register file")
        rest = self.figures["macro_power_mw"] - liberty * 1e3 - self.regfile_mw * self.regfile_count()
        cells = [cell for cell, kind, values in self.instances.values() if kind == "partition"]
        noted = 0.0
        for cell in set(cells):
            if cell not in self.partitions:
                raise Unusable(f"{self.name}: no power note for partition {cell}")
            noted += cells.count(cell) * self.partitions[cell]
        if abs(rest - noted) > RECONCILE_MW:
            raise Unusable(f"{self.name}: macro power leaves {rest:.3f} mW for the partitions, the notes give {noted:.3f}")
        return rest

    def category(self, name, cell, kind):
        if kind in ("register file", "partition", "physical", "tie"):
            return {"register file": "register files (Liberty)", "partition": "partitions",
                    "physical": "fill, tap and decap", "tie": "tie cells"}[kind]
        if name.startswith("spare_"):
            return "spares"
        if name in self.tree:
            return "clock tree buffers"
        if kind == "clock gate":
            return "clock gates (ICG)"
        if re.match(r"^hold\d+$", name):
            return "hold buffers"
        if REPAIR_BUFFER.match(name):
            return "repair buffers"
        return module_of(name)

    def rate(self, pin):
        if pin not in self.activity:
            raise Unusable(f"{self.name}: no activity for {pin}")
        return self.activity[pin][0]

    def flop_output(self, name):
        pins = self.netlist[name][1]
        for pin in ("QN", "Q"):
            if pin in pins:
                return f"{name}.{pin}"
        raise Unusable(f"{self.name}: flop {name} has no Q or QN")

    def changes_per_cycle(self, name):
        """Output toggles per cycle of the flop's own clock"""
        clock = self.rate(f"{name}.CLK")
        return self.rate(self.flop_output(name)) / (clock / 2) if clock > 0 else 0.0


def power_by_kind(levels):
    lines = []
    rows = []
    for group in GROUPS:
        rows.append([group] + [f"{level.figures[f'{group}_power_mw']:.3f}" for level in levels])
    rows.append(["total"] + [f"{level.figures['power_mw']:.3f}" for level in levels])
    lines.append(table(["group (mW)"] + [level.name for level in levels], rows,
                       "Power by group, as sign-off reports it"))
    rows = []
    for kind in KINDS:
        rows.append([kind] + [f"{level.figures[f'{kind}_power_mw']:.3f}" for level in levels])
    rows.append(["register files, fixed figure"] +
                [f"{level.regfile_mw * level.regfile_count():.3f}" for level in levels])
    rows.append(["partitions, their own runs"] + [f"{level.partition_mw():.3f}" for level in levels])
    rows.append(["total"] + [f"{level.figures['power_mw']:.3f}" for level in levels])
    lines.append(table(["kind (mW)"] + [level.name for level in levels], rows, "Power by kind"))
    for level in levels:
        total = sum(level.figures[f"{kind}_power_mw"] for kind in KINDS) + level.partition_mw() + \
            level.regfile_mw * level.regfile_count()
        if abs(total - level.figures["power_mw"]) > RECONCILE_MW:
            raise Unusable(f"{level.name}: kinds add up to {total:.3f} mW, power_mw is "
                           f"{level.figures['power_mw']:.3f}")
    return "\n".join(lines)


def split_level(level):
    """Logic and register files of one copy of a level, in mW"""
    regfiles = [values for cell, kind, values in level.instances.values() if kind == "register file"]
    liberty = sum(values[3] for values in regfiles) * 1e3
    fixed = level.regfile_mw * len(regfiles)
    logic = level.figures["power_mw"] - liberty - fixed - level.partition_mw()
    return logic, liberty, fixed


def cluster_total(levels):
    by_name = {level.name: level for level in levels}
    out = []
    for top in [level for level in levels if level.partitions]:
        rows = []
        total = 0.0
        parts = [(top.name, 1)] + [(name, PARTITION_COPIES[name]) for name in sorted(top.partitions)]
        for name, copies in parts:
            level = by_name.get(name)
            if level is None:
                raise Unusable(f"{top.name}: no sign-off folder of its partition {name} among the inputs")
            logic, liberty, fixed = split_level(level)
            own = logic + liberty + fixed
            if name != top.name and abs(own - top.partitions[name]) > 0.01:
                raise Unusable(f"{top.name}: counts {name} at {top.partitions[name]} mW, its run gives {own:.3f}")
            rows.append([name, copies, f"{logic:.3f}", f"{liberty:.3f}", f"{fixed:.3f}", f"{own:.3f}",
                         f"{copies * own:.3f}"])
            total += copies * own
        if abs(total - top.figures["power_mw"]) > RECONCILE_MW:
            raise Unusable(f"{top.name}: parts add up to {total:.3f} mW, power_mw is {top.figures['power_mw']:.3f}")
        rows.append(["cluster", "", "", "", "", "", f"{total:.3f}"])
        out.append(table(["level", "copies", "logic", "register files (Liberty)", "register files (fixed)",
                          "one copy", "all copies (mW)"], rows, f"Cluster total of {top.name}"))
    return "\n".join(out)


def breakdown(level):
    """One copy of a level in mW, the partitions left out"""
    parts = dict.fromkeys(SUMMARY_ROWS, 0.0)
    for name, (cell, kind, values) in level.instances.items():
        clock_only = level.clock_pins[name]
        category = level.category(name, cell, kind)
        if kind == "register file":
            parts["register files' clock pins"] += clock_only[4] * 1e3
            parts["register files, rest of Liberty"] += (values[3] - clock_only[4]) * 1e3
        elif kind == "flop":
            parts["flops' clock pins"] += clock_only[4] * 1e3
            parts["flops, rest"] += (values[3] - clock_only[4]) * 1e3
        elif category in ("clock tree buffers", "clock gates (ICG)", "hold buffers", "repair buffers"):
            parts[category] += values[3] * 1e3
        else:
            parts["other logic"] += values[3] * 1e3
    parts["register files' fixed figure"] = level.regfile_mw * level.regfile_count()
    return parts


def summary(levels):
    by_name = {level.name: level for level in levels}
    columns = [(level.name, {level.name: 1}) for level in levels]
    for top in [level for level in levels if level.partitions]:
        if all(name in by_name for name in top.partitions):
            columns.append((f"cluster ({top.name})", {top.name: 1, **{name: PARTITION_COPIES[name]
                                                                      for name in top.partitions}}))
    own = {level.name: breakdown(level) for level in levels}
    rows = []
    for row in SUMMARY_ROWS + ["total"]:
        cells = [row]
        for title, copies in columns:
            if row == "total":
                value = sum(copies[name] * sum(own[name].values()) for name in copies)
            else:
                value = sum(copies[name] * own[name][row] for name in copies)
            cells.append(f"{value:.3f}")
        rows.append(cells)
    for title, copies in columns:
        total = sum(copies[name] * sum(own[name].values()) for name in copies)
        expected = sum(copies[name] * (by_name[name].figures["power_mw"] - by_name[name].partition_mw())
                       for name in copies)
        if abs(total - expected) > RECONCILE_MW:
            raise Unusable(f"{title}: parts add up to {total:.3f} mW, sign-off gives {expected:.3f}")
    return table(["mW"] + [title for title, copies in columns], rows,
                 "Summary, one copy of each level and the cluster with every copy")


def by_module(level):
    sums = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, (cell, kind, values) in level.instances.items():
        row = sums[level.category(name, cell, kind)]
        row[0] += 1
        for index in range(4):
            row[index + 1] += values[index]
    rows = []
    for category, row in sorted(sums.items(), key=lambda item: -item[1][4]):
        rows.append([category, row[0]] + [mw(value) for value in row[1:]])
    count = sum(1 for kind in level.kinds.values() if kind == "register file")
    fixed = level.regfile_mw * count
    if fixed:
        rows.append(["register files (fixed figure)", count, "", "", "", f"{fixed:.3f}"])
    if level.partition_mw():
        rows.append(["partitions (their own runs)", "", "", "", "", f"{level.partition_mw():.3f}"])
    total = sum(row[4] for row in sums.values()) * 1e3 + fixed + level.partition_mw()
    rows.append(["total", len(level.instances), "", "", "", f"{total:.3f}"])
    if abs(total - level.figures["power_mw"]) > RECONCILE_MW:
        raise Unusable(f"{level.name}: instances add up to {total:.3f} mW, power_mw is {level.figures['power_mw']:.3f}")
    return table(["part of " + level.name, "instances", "internal", "switching", "leakage", "total (mW)"], rows,
                 f"{level.name} by module")


def clock_pins(levels):
    rows = []
    for level in levels:
        flops = [name for name, kind in level.kinds.items() if kind == "flop"]
        full = sum(level.clock_pins[name][3] for name in flops)
        pins = sum(level.clock_pins[name][4] for name in flops)
        tree = sum(level.clock_pins[name][3] for name in level.tree)
        tree_only = sum(level.clock_pins[name][7] for name in level.tree)
        gates = [name for name, kind in level.kinds.items() if kind == "clock gate"]
        gate_power = sum(level.clock_pins[name][3] for name in gates)
        regfiles = [name for name, kind in level.kinds.items() if kind == "register file"]
        regfile_pins = sum(level.clock_pins[name][4] for name in regfiles)
        gated = sum(1 for flop in flops if level.gate_of.get(flop))
        rows.append([level.name, len(flops), gated, mw(full), mw(pins), mw(full - pins), mw(tree), mw(tree_only),
                     mw(gate_power), mw(regfile_pins)])
    return table(["level", "flops", "gated", "flops' power", "flops' clock pins", "flops' rest", "clock tree",
                  "clock tree, clocks alone", "clock gates", "register files' clock pins (mW)"], rows,
                 "Clock pins")


def gated_groups(level):
    clk = level.activity["clk"][0]
    members = defaultdict(list)
    for flop, gate in level.gate_of.items():
        if gate:
            members[gate].append(flop)
    rows = []
    for gate in sorted(name for name, kind in level.kinds.items() if kind == "clock gate"):
        gclk = level.rate(f"{gate}.GCLK")
        flops = members.get(gate, [])
        shares = [level.changes_per_cycle(flop) for flop in flops]
        pins = sum(level.clock_pins[flop][4] for flop in flops)
        rows.append([re.sub(r"\.u_icg$", "", gate), len(flops), f"{gclk / clk:.3f}",
                     f"{sum(shares) / len(shares):.3f}" if shares else "", f"{max(shares):.3f}" if shares else "",
                     mw(pins)])
    if not rows:
        return f"{level.name} has no clock gates.\n"
    return table(["clock gate of " + level.name, "flops", "clock on", "changes, mean", "changes, max",
                  "clock pins (mW)"], rows, f"{level.name}: gated register groups")


def held_groups(level):
    groups = defaultdict(list)
    for flop, gate in level.gate_of.items():
        if not gate:
            groups[stem(flop)].append(flop)
    rows = []
    count = 0
    pins = 0.0
    for name, flops in groups.items():
        shares = [level.changes_per_cycle(flop) for flop in flops]
        mean = sum(shares) / len(shares)
        if mean >= HOLD_SHARE:
            continue
        power = sum(level.clock_pins[flop][4] for flop in flops)
        rows.append((power, [name, len(flops), f"{mean:.3f}", f"{max(shares):.3f}", mw(power)]))
        count += len(flops)
        pins += power
    rows = [row for power, row in sorted(rows, key=lambda item: -item[0])]
    if len(rows) > HELD_ROWS:
        others = rows[HELD_ROWS:]
        rows = rows[:HELD_ROWS] + [[f"{len(others)} other registers", sum(row[1] for row in others), "", "",
                                    mw(sum(float(row[4]) for row in others) / 1e3)]]
    rows.append(["all of them", count, "", "", mw(pins)])
    return table(["register of " + level.name, "flops", "changes, mean", "changes, max", "clock pins (mW)"],
                 rows, f"{level.name}: free-running registers that mostly hold")


def register_files(levels):
    rows = []
    for level in levels:
        for name in sorted(n for n, kind in level.kinds.items() if kind == "register file"):
            cell, kind, values = level.instances[name]
            ren = level.activity.get(f"{name}.ren_in")
            wen = level.activity.get(f"{name}.wen_in")
            if ren is None or wen is None:
                raise Unusable(f"{level.name}: no activity for {name}.ren_in or wen_in")
            rows.append([f"{level.name} {name}", cell, f"{ren[1]:.3f}", f"{wen[1]:.3f}", mw(level.clock_pins[name][4]),
                         mw(values[3]), f"{level.regfile_mw:.3f}"])
    return table(["register file", "cell", "ren_in duty", "wen_in duty", "clock pins", "Liberty",
                  "fixed figure (mW)"], rows, "Register files")


def main():
    parser = argparse.ArgumentParser(description="Power tables of sign-off runs in reStructuredText")
    parser.add_argument("names", nargs="+", help="sign-off run names or folders")
    parser.add_argument("--signoff-dir", default="build/signoff", help="folder of the sign-off runs")
    parser.add_argument("--netlist", action="append", default=[], metavar="NAME=FILE",
                        help="final netlist of a run (default BUILD/NAME/final/TOP.v)")
    parser.add_argument("--build", default=os.environ.get("BUILD", "build"))
    parser.add_argument("--clock-pins-dir", default="build/checks/power_tables",
                        help="where the clock-pin power runs are kept and reused")
    parser.add_argument("--rerun", action="store_true", help="redo the clock-pin power runs")
    parser.add_argument("--jobs", type=int, default=2, help="clock-pin power runs at once")
    args = parser.parse_args()

    netlists = {}
    for value in args.netlist:
        name, _, path = value.partition("=")
        if not path:
            print(f"power_tables: FAIL, bad --netlist {value}, give NAME=FILE", file=sys.stderr)
            return 2
        netlists[name] = Path(path)
    pnr_exe = os.environ.get("PNR_EXE") or "openroad"
    try:
        folders = []
        for name in args.names:
            folder = Path(name) if "/" in name else Path(args.signoff_dir) / name
            if not folder.is_dir():
                raise Unusable(f"no sign-off folder {folder}")
            report = json.loads(need_file(folder / "report.json").read_text())
            run, top = report.get("name", folder.name), report.get("top", folder.name)
            netlist = netlists.get(run, Path(args.build) / run / "final" / f"{top}.v")
            folders.append((run, folder, need_file(netlist), Path(args.clock_pins_dir) / f"{run}.tsv"))

        levels = [Level(folder, netlist) for run, folder, netlist, pins in folders]

        todo = [(run, folder, pins) for run, folder, netlist, pins in folders
                if args.rerun or not pins.is_file()
                or pins.stat().st_mtime < (folder / "power/instances.tsv").stat().st_mtime]
        with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
            for result in [pool.submit(run_clock_pins, run, folder, pins, pnr_exe) for run, folder, pins in todo]:
                result.result()
        for level, (run, folder, netlist, pins) in zip(levels, folders):
            level.read_clock_pins(pins)
        sections = [summary(levels), power_by_kind(levels), cluster_total(levels)]
        sections += [by_module(level) for level in levels]
        sections.append(clock_pins(levels))
        sections += [gated_groups(level) for level in levels]
        sections += [held_groups(level) for level in levels]
        sections.append(register_files(levels))
    except (Unusable, OSError, json.JSONDecodeError, tomllib.TOMLDecodeError) as error:
        print(f"power_tables: FAIL, {error}", file=sys.stderr)
        return 1
    print("\n".join(section for section in sections if section))
    progress(f"wrote tables of {len(levels)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
