#!/usr/bin/env python3
"""Power breakdown of a sign-off run."""

import argparse
import collections
import json
import math
import re
import statistics
import sys
import textwrap
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TOLERANCE_MW = 0.1
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "rd_out", "rdata_out"}
SRAM_ENABLES = {"clk": "ce_in", "wclk": "wen_in", "rclk": "ren_in"}
RATE_MATCH = 0.005
GATE_GROUP = 128
RARE = 1 / 50
SELDOM = 1 / 4
QUIET_GATE = 0.01

# Units in table order, each with path prefixes or a pattern of the whole name
SAMPLE_PATH = [
    ("Down-mixer", ["u_smp/u_mix"]),
    ("Jammer filter", ["u_smp/u_filter"]),
    ("Canceller", ["u_smp/u_cancel"]),
    ("NCO", ["u_smp/u_nco"]),
    ("FLL", ["u_smp/u_fll"]),
    ("Envelope line", ["u_smp/u_env"]),
    ("Receive delay", ["u_smp/u_delay"]),
    ("Slot timer", ["u_smp/u_timer"]),
    ("Estimator feed", ["u_smp/u_feed"]),
    ("Transmit history, logic", ["u_smp/u_hist"]),
    ("Sample path, other", ["u_smp"]),
]
ESTIMATOR = [
    ("FIFO, logic", ["u_fifo"]),
    ("Pre-products", ["u_est/u_pre"]),
    ("MAC lanes", ["u_est/u_lanes"]),
    ("Constant-term lanes", ["u_est/u_const"]),
    ("Window and ring, logic", ["u_est/u_window"]),
    ("Hold register", ["u_est/u_hold"]),
    ("Sequencer and estimator top", ["u_est"]),
    ("Solver, logic", ["u_solver"]),
    ("Coefficient handshake", ["u_coef_tx", "u_coef_rx"]),
]
CONTROL = [
    ("Registers", ["u_regs"]),
    ("Configuration ports", ["u_smp_cfg", "u_est_cfg"]),
    ("OCCs, resets, status synchronizers", ["u_occ_est", "u_occ_smp", "u_pclk_mux", "u_rst_est", "u_rst_smp",
                                            "u_rst_apb", re.compile(r"u_(apb|est|smp)_status_(apb|est|smp)/.*")]),
]
CLOCK_TREE = [
    ("Trunk", re.compile(r"clock_(root|branch|port|repeater)_.*")),
    ("Taps", re.compile(r"clock_(gate_)?tap_.*")),
    ("Builder's leaf buffers", re.compile(r"clkbuf_leaf_.*")),
    ("Builder's other buffers", re.compile(r"clkbuf_.*")),
    ("Delay pads", re.compile(r"clock_pad.*")),
    ("Dummy loads", re.compile(r"clkload.*")),
    ("SRAM clock buffers", re.compile(r"clock_sram_.*")),
]
CLOCK_GATES = "Clock gates"
OTHER = [
    ("Hold buffers", re.compile(r"hold\w*")),
    ("Port buffers", re.compile(r"(input|output)\d+|input_scan_in_\w+|scan_out_buffer_\w+")),
    ("Repair cells, top level", re.compile(r"(place|wire|load_slew|rebuffer|max_length|clone|split)\d+")),
    ("Taps, fill and decap", re.compile(r"(PHY_EDGE_ROW|TAP_TAPCELL_ROW|FILLER)_\w+")),
]
UNITS = SAMPLE_PATH + ESTIMATOR + CONTROL + CLOCK_TREE + [(CLOCK_GATES, None)] + OTHER
BUILDER = ("Builder's leaf buffers", "Builder's other buffers")

# Registers that must take every edge of their clock
EVERY_EDGE = re.compile(r"(^|/)u_\w*sync/|^u_occ_|^u_rst_|_status_")

# MAC lanes, whose sums rotate through a ring
RING_UNITS = ("u_est/u_lanes", "u_est/u_const")
HOLD_UNIT = "u_est/u_hold"


def say(message):
    print(f"power_breakdown: {message}", file=sys.stderr, flush=True)


def fail(message):
    say(f"FAIL, {message}")
    sys.exit(1)


def read_text(path):
    if not path.is_file():
        fail(f"{path} is missing")
    return path.read_text()


def read_json(path):
    try:
        return json.loads(read_text(path))
    except json.JSONDecodeError as error:
        fail(f"{path}: {error}")


# Read the inputs

def read_report(folder):
    report = read_json(folder / "report.json")
    figures = report.get("figures", {})
    wanted = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
              "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "pad_power_mw", "workload_ns"]
    missing = [name for name in wanted if not isinstance(figures.get(name), (int, float))]
    if missing:
        fail(f"report.json has no figure {', '.join(missing)}")
    return report.get("name"), figures


def read_instances(folder):
    path = folder / "power/instances.tsv"
    lines = read_text(path).splitlines()
    if not lines or lines[0] != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
        fail(f"{path}: the first line is not the expected header")
    instances = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            values = tuple(float(field) for field in fields[2:])
        except ValueError:
            fail(f"{path}:{number}: unparsed line: {line[:120]}")
        if abs(sum(values[:3]) - values[3]) > 1e-12 + 1e-6 * abs(values[3]):
            fail(f"{path}:{number}: the total is not the sum of its parts")
        if fields[0] in instances:
            fail(f"{path}:{number}: {fields[0]} is listed twice")
        instances[fields[0]] = (fields[1],) + values
    say(f"{len(instances)} instances in {path}")
    return instances


def read_activity(folder):
    path = folder / "activity/activity.tcl"
    entry = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    # The table ends in the loop that applies it to every pin and port
    loop = [re.compile(pattern) for pattern in (
        r"foreach \{objects setter\} \[list \[get_pins -hierarchical \*\] sta::set_power_pin_activity "
        r"\[get_ports \*\] sta::set_power_input_port_activity\] \{$",
        r"\s+foreach object \$objects \{$",
        r"\s+set name \[string map \{\\\\ \{\} / \.\} \[get_full_name \$object\]\]$",
        r"\s+if \{\[info exists ::so::activity\(\$name\)\]\} \{ \$setter \$object \{\*\}\$::so::activity\(\$name\) \}$",
        r"\s+\}$",
        r"\}$")]
    activity = {}
    trailer = 0
    for number, line in enumerate(read_text(path).splitlines(), 1):
        match = entry.match(line)
        if match and not trailer:
            try:
                activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                fail(f"{path}:{number}: unparsed line: {line[:120]}")
        elif trailer < len(loop) and loop[trailer].match(line):
            trailer += 1
        else:
            fail(f"{path}:{number}: unparsed line: {line[:120]}")
    if trailer != len(loop):
        fail(f"{path}: the loop that applies the activity is incomplete")
    say(f"{len(activity)} pins and ports in {path}")
    return activity


def read_netlist(folder):
    path = folder / "layout/final.v"
    text = read_text(path)
    header = re.match(r"\s*module\s+(\w+)\s*\((.*?)\);", text, re.S)
    if not header:
        fail(f"{path}: no module header")
    statement = re.compile(r"(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
    connection = re.compile(r"\.(\w+)\(([^()]*)\)")
    cells = {}
    pins = {}
    for raw in text[header.end():].split(";"):
        line = raw.strip()
        if not line or line == "endmodule" or re.match(r"(input|output|wire)\s", line):
            continue
        match = statement.match(line)
        if not match:
            fail(f"{path}: unparsed statement: {line[:120]}")
        name = match.group(2).lstrip("\\")
        body = match.group(3)
        if connection.sub("", body).strip(" \n,"):
            fail(f"{path}: unparsed pins of {name}")
        cells[name] = match.group(1)
        pins[name] = {found.group(1): found.group(2).strip().lstrip("\\").strip()
                      for found in connection.finditer(body)}
    say(f"{len(pins)} instances in {path}")
    return cells, pins


def read_macro_energy(folder):
    """Rise plus fall energy of each SRAM clock pin in its Liberty view, pJ."""
    paths = sorted((folder / "power").glob("macro*.lib"))
    if not paths:
        fail(f"{folder / 'power'} holds no SRAM Liberty")
    energy = {}
    for path in paths:
        text = read_text(path)
        library = re.search(r"library\s*\(\s*(\w+)\s*\)", text)
        if not library:
            fail(f"{path}: no library name")
        if not re.search(r'voltage_unit\s*:\s*"1V"', text) or \
                not re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)", text):
            fail(f"{path}: energy is not in 1 V times 1 pF")
        for clock in SRAM_ENABLES:
            block = re.search(r"pin\s*\(\s*%s\s*\)\s*\{(.*?)\n    \}" % clock, text, re.S)
            if not block:
                continue
            total = 0.0
            for edge in ("rise_power", "fall_power"):
                found = re.search(edge + r"\s*\([^)]*\)\s*\{.*?values\s*\(\s*\"([^\"]+)\"", block.group(1), re.S)
                if not found:
                    fail(f"{path}: pin {clock} has no {edge}")
                total += statistics.mean(float(value) for value in found.group(1).split(","))
            energy[(library.group(1), clock)] = total
    return energy


def read_adders(name, limits):
    path = Path(limits) if limits else ROOT / f"signoff/{name}.limits.toml"
    try:
        settings = tomllib.loads(read_text(path))
    except tomllib.TOMLDecodeError as error:
        fail(f"{path}: {error}")
    adders = settings.get("power", {}).get("macro_mw")
    if not isinstance(adders, dict):
        fail(f"{path} has no [power] macro_mw")
    return adders


# Write the tables

def literal(name):
    return f"``{name}``"


def table(title, header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "   " + " ".join("=" * width for width in widths)
    lines = [f".. table:: {title}", "", rule, "   " + " ".join(str(cell).ljust(width)
                                                          for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("   " + " ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    print("\n".join(lines) + "\n")


def mw(watts):
    return f"{watts * 1e3:.3f}"


def uw(watts):
    return f"{watts * 1e6:.3f}"


def count(number):
    return f"{number:,}"


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def register_name(flop):
    return re.sub(r"(\[\d+\])*\$_\w+$", "", flop)


def generic(register):
    return re.sub(r"\[\d+\]", "[*]", register)


def rtl_enable(flop):
    kind = re.search(r"\$_(\w+?)_", flop)
    return bool(kind) and "E" in kind.group(1)


def gate_name(gate):
    name = re.sub(r"/u_icg$", "", gate)
    clone = re.match(r"clone_\d+_(.*)", name)
    return f"{clone.group(1)} (clone)" if clone else name


def check(label, ours_mw, report_mw):
    if abs(ours_mw - report_mw) > TOLERANCE_MW:
        fail(f"{label}: {ours_mw:.3f} mW here against {report_mw:.3f} mW in the report")


class Run:
    def __init__(self, folder, limits):
        self.name, self.figures = read_report(folder)
        self.power = read_instances(folder)
        self.activity = read_activity(folder)
        self.cells, self.pins = read_netlist(folder)
        self.energy = read_macro_energy(folder)
        self.adders = read_adders(self.name, limits)
        self.macros = {library for library, _ in self.energy}
        clock_ports = [clock["port"] for clock in read_json(ROOT / "design.json").get("clocks", [])]

        # Build the nets
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        for name, pins in self.pins.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.drivers[net] = (name, pin)
                elif not net.startswith("{"):
                    self.loads[net].append((name, pin))

        # Find the clocks that run in the workload
        self.clock_ports = clock_ports
        self.rates = {}
        for port in clock_ports:
            if port not in self.activity:
                fail(f"the activity has no clock port {port}")
            if self.activity[port][0] > 0:
                self.rates[port] = self.activity[port][0]
        self.edges = {clock: rate / 2 for clock, rate in self.rates.items()}
        self.climbed = {}

    def pin(self, name, pin):
        key = name.replace("/", ".") + "." + pin
        if key not in self.activity:
            fail(f"the activity has no pin {name}/{pin}")
        return self.activity[key]

    def toggles(self, name, pin):
        return self.pin(name, pin)[0]

    def clock_of(self, toggles):
        for port, rate in self.rates.items():
            if abs(toggles - rate) <= RATE_MATCH * rate:
                return port
        return None

    def is_flop(self, name):
        pins = self.pins[name]
        return "CLK" in pins and ("QN" in pins or "Q" in pins) and not self.is_gate(name)

    def is_gate(self, name):
        return self.cells[name].startswith("ICG")

    def is_buffer(self, name):
        return "A" in self.pins[name] and set(self.pins[name]) <= {"A", "Y"}

    def climb(self, net):
        """Clock gates above a net, nearest first, and the port at the top."""
        if net not in self.climbed:
            driver = self.drivers.get(net)
            if driver is None:
                self.climbed[net] = ([], net)
            elif self.is_gate(driver[0]):
                above, port = self.climb(self.pins[driver[0]]["CLK"])
                self.climbed[net] = ([driver[0]] + above, port)
            elif self.is_buffer(driver[0]):
                self.climbed[net] = self.climb(self.pins[driver[0]]["A"])
            else:
                # A mux passes the clock on the input that toggles as its output does
                name, output = driver
                toggles = self.toggles(name, output)
                inputs = [pin for pin in self.pins[name] if pin not in OUTPUT_PINS
                          and abs(self.toggles(name, pin) - toggles) <= RATE_MATCH * toggles]
                self.climbed[net] = self.climb(self.pins[name][inputs[0]]) if toggles and len(inputs) == 1 \
                    else ([], None)
        return self.climbed[net]

    def clock_network(self):
        """Cells that a clock port reaches through combinational cells and the clock pins of gates."""
        reached = set()
        pending = list(self.clock_ports)
        seen = set(pending)
        while pending:
            for name, pin in self.loads.get(pending.pop(), []):
                if name in reached or self.cells[name] in self.macros or self.is_flop(name):
                    continue
                if self.is_gate(name) and pin != "CLK":
                    continue
                reached.add(name)
                for output, net in self.pins[name].items():
                    if output in OUTPUT_PINS and net not in seen:
                        seen.add(net)
                        pending.append(net)
        return reached

    def unit_of(self, name, cell):
        if cell in self.macros:
            return "SRAM"
        if cell.startswith("ICG"):
            return CLOCK_GATES
        for label, pattern in CLOCK_TREE + OTHER:
            if pattern.fullmatch(name):
                return label
        for label, prefixes in SAMPLE_PATH + ESTIMATOR + CONTROL:
            for prefix in prefixes:
                if name.startswith(prefix + "/") if isinstance(prefix, str) else prefix.fullmatch(name):
                    return label
        fail(f"{name} ({cell}) falls in no unit of the table")


def match_tables(run):
    """Hold the netlist and the power table to each other and the table to the report."""
    missing = set(run.pins) - set(run.power)
    if missing:
        fail(f"{len(missing)} netlist instances have no power, first {sorted(missing)[0]}")
    for name in set(run.power) - set(run.pins):
        if run.power[name][4] != 0:
            fail(f"{name} draws power and is not in the netlist")
    for name, cell in run.cells.items():
        if run.power[name][0] != cell:
            fail(f"{name} is {cell} in the netlist and {run.power[name][0]} in the power table")

    run.sums = [sum(values[index] for values in run.power.values()) for index in range(1, 5)]
    run.srams = sorted(name for name, values in run.power.items() if values[0] in run.macros)
    for name in run.srams:
        if run.power[name][0] not in run.adders:
            fail(f"the limits give no macro_mw for {run.power[name][0]}")
    run.adder = sum(run.adders[run.power[name][0]] for name in run.srams) / 1e3
    check("total with the SRAM adders", (run.sums[3] + run.adder) * 1e3, run.figures["power_mw"])
    check("internal power", run.sums[0] * 1e3, run.figures["internal_power_mw"])
    check("switching power", run.sums[1] * 1e3, run.figures["switching_power_mw"])
    check("leakage power", run.sums[2] * 1e3, run.figures["leakage_power_mw"])
    say(f"table {run.sums[3] * 1e3:.3f} mW plus {run.adder * 1e3:.3f} mW of SRAM adders against "
        f"{run.figures['power_mw']:.3f} mW in the report")


def add(row, values):
    row[0] += 1
    for index in range(4):
        row[index + 1] += values[index + 1]


def unit_tables(run):
    run.unit = {name: run.unit_of(name, values[0]) for name, values in run.power.items()}
    units = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, values in run.power.items():
        add(units[run.unit[name]], values)
    total_mw = run.figures["power_mw"]

    def row(label, values):
        return [label, count(values[0]), mw(values[1]), mw(values[2]), mw(values[3]), mw(values[4]),
                f"{values[4] * 1e3 / total_mw * 100:.1f}"]

    rows = [row(label, units[label]) for label, _ in UNITS]
    rows.append(row(f"SRAMs, Liberty views ({len(run.srams)})", units["SRAM"]))
    rows.append(["SRAMs, specification's adder", "", "", "", "", mw(run.adder), f"{run.adder * 1e5 / total_mw:.1f}"])
    rows.append(["Total", count(sum(values[0] for values in units.values())), mw(run.sums[0]), mw(run.sums[1]),
                 mw(run.sums[2]), mw(run.sums[3] + run.adder), "100.0"])
    rows.append(["Report", "", f"{run.figures['internal_power_mw']:.3f}", f"{run.figures['switching_power_mw']:.3f}",
                 f"{run.figures['leakage_power_mw']:.3f}", f"{total_mw:.3f}", ""])
    table(f"Power per unit, mW, over the {run.figures['workload_ns']:,.0f} ns workload",
          ["Unit", "Cells", "Internal", "Switching", "Leakage", "Total", "Share %"], rows)

    # List the instances of each unit
    rows = [["SRAMs", "cells of the SRAM Liberty views"], [CLOCK_GATES, "cells ICG*, wherever they sit"]]
    for label, names in CLOCK_TREE + OTHER + SAMPLE_PATH + ESTIMATOR + CONTROL:
        if isinstance(names, list):
            rows.append([label, ", ".join(literal(name + "/") if isinstance(name, str) else literal(name.pattern)
                                          for name in names)])
        elif names is not None:
            rows.append([label, literal(names.pattern)])
    table("Instances of each unit, first match from the top (a path prefix, or a regular expression of the "
          "whole name)", ["Unit", "Instances"], rows)

    # Show the SRAMs apart
    rows = []
    for name in run.srams:
        cell, internal, switching, leakage, total = run.power[name]
        rows.append([literal(name), cell, mw(internal), mw(switching), mw(leakage), mw(total),
                     f"{run.adders[cell]:.3f}", mw(total + run.adders[cell] / 1e3)])
    sram = units["SRAM"]
    rows.append(["Total", "", mw(sram[1]), mw(sram[2]), mw(sram[3]), mw(sram[4]), mw(run.adder),
                 mw(sram[4] + run.adder)])
    table("SRAMs, mW, Liberty figures and the specification's adder",
          ["SRAM", "Macro", "Internal", "Switching", "Leakage", "Liberty total", "Adder", "Total"], rows)

    # Split the clock network by the clock at each cell's input
    run.network = run.clock_network()
    run.rate_of = {}
    for name in run.network:
        pins = run.pins[name]
        pin = "CLK" if "CLK" in pins else "A" if "A" in pins else next(pin for pin in pins if pin in OUTPUT_PINS)
        toggles = run.toggles(name, pin)
        run.rate_of[name] = run.clock_of(toggles) or ("below a gate" if toggles > 0 else "still")
    columns = list(run.rates) + ["below a gate", "still"]
    cells = collections.defaultdict(lambda: [0, 0.0])
    for name in run.network:
        cells[(run.unit[name], run.rate_of[name])][0] += 1
        cells[(run.unit[name], run.rate_of[name])][1] += run.power[name][4]
    order = [label for label, _ in UNITS]
    rows = []
    for kind in sorted({kind for kind, _ in cells}, key=order.index):
        rows.append([kind] + [f"{mw(cells[(kind, rate)][1])} ({cells[(kind, rate)][0]})"
                              if (kind, rate) in cells else "" for rate in columns])
    table("Clock network by the clock at each cell's input, mW (cells)", ["Kind"] + columns, rows)


def class_table(run):
    classes = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, values in run.power.items():
        if values[0] in run.macros:
            group = "macro"
        elif values[0].startswith("PAD"):
            group = "pad"
        elif name in run.network:
            group = "clock"
        elif name in run.pins and run.is_flop(name):
            group = "sequential"
        else:
            group = "combinational"
        add(classes[group], values)
    classes["macro"][4] += run.adder
    rules = {
        "sequential": "flops (a CLK pin and a Q or QN pin)",
        "combinational": "every other cell, hold and repair buffers, fill",
        "clock": "cells that a clock port reaches through buffers, muxes and gates' CLK pins",
        "macro": "SRAMs, Liberty plus the specification's adder",
        "pad": "cells named PAD*",
    }
    rows = []
    for group in ("sequential", "combinational", "clock", "macro", "pad"):
        values = classes[group]
        reported = run.figures[f"{group}_power_mw"]
        check(f"{group} power", values[4] * 1e3, reported)
        rows.append([group, rules[group], count(values[0]), mw(values[1]), mw(values[2]), mw(values[3]),
                     mw(values[4]), f"{reported:.3f}", f"{values[4] * 1e3 - reported:+.3f}"])
    table("Power by class, mW, against the report (first match: macro, pad, clock, sequential)",
          ["Class", "Rule", "Cells", "Internal", "Switching", "Leakage", "Total", "Report", "Difference"], rows)


def sram_table(run):
    run.sram_pins = []
    rows = []
    for name in run.srams:
        cell, internal = run.power[name][:2]
        clocks = [pin for pin in SRAM_ENABLES if pin in run.pins[name]]
        edges = {pin: run.toggles(name, pin) / 2 for pin in clocks}
        if not sum(edges.values()):
            fail(f"{name} has no clock edge in the workload")
        per_edge = internal / sum(edges.values())
        for pin in clocks:
            if (cell, pin) not in run.energy:
                fail(f"the Liberty view of {cell} gives no energy on {pin}")
            enable = SRAM_ENABLES[pin]
            duty = run.pin(name, enable)[1]
            clock = run.clock_of(run.toggles(name, pin)) or "below a gate"
            share = per_edge * edges[pin]
            run.sram_pins.append({"sram": re.sub(r"/u_macro$", "", name), "pin": pin, "clock": clock,
                                  "internal": share, "duty": duty, "idle": share * (1 - duty), "edges": edges[pin]})
            rows.append([literal(re.sub(r"/u_macro$", "", name)), pin, clock, f"{edges[pin] / 1e6:.1f}", enable,
                         f"{duty:.4f}", f"{edges[pin] * duty / 1e6:.1f}", mw(share), f"{per_edge * 1e12:.3f}",
                         f"{run.energy[(cell, pin)]:.3f}", mw(share * (1 - duty))])
    rows.append(["Total", "", "", "", "", "", "", mw(sum(pin["internal"] for pin in run.sram_pins)), "", "",
                 mw(sum(pin["idle"] for pin in run.sram_pins))])
    table("SRAM clock edges against accesses (an access is an edge with the enable high, counted from its duty)",
          ["SRAM", "Pin", "Clock", "Edges M/s", "Enable", "Duty", "Accesses M/s", "Internal mW",
           "Charged pJ/edge", "Liberty pJ", "Idle edges mW"], rows)


def gate_table(run):
    run.flops = [name for name in run.pins if run.is_flop(name)]
    run.gates = [name for name in run.pins if run.is_gate(name)]
    run.nearest = {}
    run.domain = {}
    for flop in run.flops:
        above, port = run.climb(run.pins[flop]["CLK"])
        if port not in run.rates:
            fail(f"no running clock reaches {flop}")
        run.nearest[flop] = above[0] if above else None
        run.domain[flop] = port
    run.below = collections.defaultdict(list)
    for flop in run.flops:
        run.below[run.nearest[flop]].append(flop)

    def subtree(gate):
        found = []
        pending = [run.pins[gate]["GCLK"]]
        while pending:
            for load, _ in run.loads.get(pending.pop(), []):
                if load in run.network and not run.is_gate(load):
                    found.append(load)
                    pending += [net for pin, net in run.pins[load].items() if pin in OUTPUT_PINS]
        return found

    run.gate_duty = {}
    run.gate_clock = {}
    rows = []
    for gate in sorted(run.gates, key=lambda gate: (run.clock_of(run.toggles(gate, "CLK")) or "",
                                                    natural(gate_name(gate)))):
        clock_toggles = run.toggles(gate, "CLK")
        duty = run.toggles(gate, "GCLK") / clock_toggles if clock_toggles else 0.0
        run.gate_duty[gate] = duty
        run.gate_clock[gate] = run.clock_of(clock_toggles)
        tree = subtree(gate)
        flops = run.below.get(gate, [])
        rows.append([literal(gate_name(gate)), run.gate_clock[gate] or "below a gate", f"{duty:.5f}",
                     count(len(flops)), mw(sum(run.power[flop][4] for flop in flops)), count(len(tree)),
                     mw(sum(run.power[cell][4] for cell in tree)), uw(run.power[gate][4])])
    table("Clock gates, enable duty (GCLK over CLK rising edges) and what lies below each gate before the next one",
          ["Clock gate", "Clock", "Duty", "Flops", "Flops mW", "Tree cells", "Tree mW", "Gate uW"], rows)


def register_tables(run, options):
    run.full = {flop: run.clock_of(run.toggles(flop, "CLK")) for flop in run.flops}
    run.full = {flop: clock for flop, clock in run.full.items() if clock}

    def changes(flop):
        return run.toggles(flop, "QN" if "QN" in run.pins[flop] else "Q") / run.edges[run.domain[flop]]

    run.changes = changes

    # Find idle flops on every edge and below quiet gates
    idle_full = collections.defaultdict(list)
    idle_gated = collections.defaultdict(list)
    for flop in run.flops:
        if not run.power[flop][0].startswith("SDFH") or changes(flop) >= RARE:
            continue
        if flop in run.full:
            idle_full[run.full[flop]].append(run.power[flop])
        elif run.nearest[flop] and run.gate_duty[run.nearest[flop]] < QUIET_GATE \
                and run.toggles(flop, "D") / run.edges[run.domain[flop]] < RARE:
            idle_gated[run.domain[flop]].append(run.power[flop])

    def median(values, index):
        return statistics.median(value[index] for value in values) if values else 0.0

    # Find the builder's buffers that drive flops
    run.leaves = collections.defaultdict(lambda: collections.defaultdict(list))
    for name in run.network:
        if run.unit[name] not in BUILDER:
            continue
        sinks = run.loads.get(run.pins[name]["Y"], [])
        if any(pin == "CLK" and run.is_flop(load) for load, pin in sinks):
            run.leaves[run.rate_of[name]][run.power[name][0]].append((name, len(sinks)))
    run.leaf_share = {}
    for clock in run.edges:
        drivers = [entry for entries in run.leaves[clock].values() for entry in entries]
        sinks = sum(entry[1] for entry in drivers)
        run.leaf_share[clock] = sum(run.power[entry[0]][4] for entry in drivers) / sinks if sinks else 0.0

    # The clock pin of an idle flop draws its internal power less what it draws below a closed gate
    run.pin_power = {clock: median(idle_full[clock], 1) - median(idle_gated[clock], 1) for clock in run.edges}
    rows = []
    for clock in run.edges:
        flops = [flop for flop in run.flops if run.domain[flop] == clock]
        ungated = [flop for flop in flops if run.full.get(flop) == clock]
        gated = [flop for flop in flops if run.full.get(flop) != clock]
        rows.append([clock, count(len(flops)), count(len(ungated)), mw(sum(run.power[flop][4] for flop in ungated)),
                     count(len(gated)), mw(sum(run.power[flop][4] for flop in gated)),
                     uw(median(idle_full[clock], 4)) if idle_full[clock] else "",
                     uw(median(idle_gated[clock], 4)) if idle_gated[clock] else "",
                     uw(run.pin_power[clock]), uw(run.leaf_share[clock])])
    table("Flops by clock, and one idle SDFHx1 flop (median of those whose data change under once in 50 edges, "
          "below a gate open on under 1% of edges with a quiet data pin as well)",
          ["Clock", "Flops", "Every edge", "mW", "Below a gate", "mW", "Idle, every edge uW",
           "Idle, below a gate uW", "Clock pin uW", "Leaf share uW"], rows)

    # Group the registers on every edge
    groups = collections.defaultdict(list)
    for flop, clock in run.full.items():
        groups[(clock, generic(register_name(flop)))].append(flop)
    run.registers = []
    for (clock, register), flops in groups.items():
        run.registers.append({
            "clock": clock, "register": register, "flops": len(flops),
            "power": sum(run.power[flop][4] for flop in flops),
            "rate": statistics.mean(changes(flop) for flop in flops),
            "enable": all(rtl_enable(flop) for flop in flops),
            "pins": len(flops) * run.pin_power[clock],
            "leaf": len(flops) * run.leaf_share[clock],
            "every_edge": bool(EVERY_EDGE.search(register))})
    run.registers.sort(key=lambda entry: -entry["power"])
    rows = [[literal(entry["register"]), entry["clock"], count(entry["flops"]), "yes" if entry["enable"] else "no",
             mw(entry["power"]), f"{entry['rate']:.4f}"] for entry in run.registers[:options.registers]]
    rows.append([f"All {len(run.registers)} registers", "", count(sum(entry["flops"] for entry in run.registers)), "",
                 mw(sum(entry["power"] for entry in run.registers)), ""])
    table(f"The {options.registers} registers on every edge that draw most (generate indices as [*], changes are QN "
          "toggles per clock edge)", ["Register", "Clock", "Flops", "RTL enable", "mW", "Changes"], rows)

    for title, low, high in (("under once in 50 edges", 0.0, RARE), ("once in 4 to 50 edges", RARE, SELDOM)):
        chosen = [entry for entry in run.registers if low <= entry["rate"] < high]
        listed = sorted((entry for entry in chosen if entry["flops"] >= options.least_flops),
                        key=lambda entry: -entry["pins"])
        rest = [entry for entry in chosen if entry["flops"] < options.least_flops]
        rows = [[literal(entry["register"]), entry["clock"], count(entry["flops"]), "yes" if entry["enable"] else "no",
                 mw(entry["power"]), f"{entry['rate']:.4f}", mw(entry["pins"]), mw(entry["leaf"])] for entry in listed]
        for label, entries in ((f"{len(rest)} registers of fewer than {options.least_flops} flops", rest),
                               ("Total", chosen)):
            rows.append([label, "", count(sum(entry["flops"] for entry in entries)), "",
                         mw(sum(entry["power"] for entry in entries)), "",
                         mw(sum(entry["pins"] for entry in entries)), mw(sum(entry["leaf"] for entry in entries))])
        table(f"Registers on every edge whose data change {title}",
              ["Register", "Clock", "Flops", "RTL enable", "mW", "Changes", "Clock pins mW", "Leaf share mW"], rows)


def candidate_tables(run, options):
    gate_cost = {}
    for clock in run.edges:
        quiet = [run.power[gate][4] for gate in run.gates if run.gate_clock[gate] == clock
                 and run.below.get(gate) and run.gate_duty[gate] < 0.5]
        gate_cost[clock] = statistics.median(quiet) if quiet else 0.0
    candidates = []

    # Estimate gating the SRAM clocks
    saving = sum(pin["idle"] - gate_cost.get(pin["clock"], 0.0) for pin in run.sram_pins)
    per_edge = sum(pin["internal"] for pin in run.sram_pins) / sum(pin["edges"] for pin in run.sram_pins)
    duties = ", ".join(f"{pin['sram']} {pin['pin']} {pin['duty']:.3f}" for pin in run.sram_pins)
    candidates.append((
        "SRAM clocks while idle", saving,
        f"The {len(run.sram_pins)} SRAM clock pins take every edge of their clocks, and the typical views charge "
        f"{per_edge * 1e12:.2f} pJ for each, while the enables are high on a small share of the edges "
        f"({duties}).",
        "the internal power of each clock pin times the share of its edges with the enable low, less one clock gate "
        "for each pin at the median power of the level's gates on that clock"))

    # Estimate keeping the ring sums in place
    ring = [flop for flop in run.full if register_name(flop).startswith(RING_UNITS)
            and register_name(flop).endswith("/ring")]
    head = [flop for flop in run.full if register_name(flop).startswith(RING_UNITS)
            and register_name(flop).endswith("/head")]
    rings = {generic(register_name(flop)) for flop in ring + head}
    if ring and head:
        lanes = len({register_name(flop) for flop in ring})
        if len(ring) % len(head) or len({register_name(flop) for flop in head}) != lanes:
            fail(f"the rings hold {len(ring)} flops against {len(head)} head flops")
        depth = len(ring) // len(head)
        clock = run.full[ring[0]]
        ring_power = sum(run.power[flop][4] for flop in ring)
        hold_internal = sum(run.power[flop][1] for flop in run.flops if flop.startswith(HOLD_UNIT + "/"))
        saving = (ring_power + len(ring) * run.leaf_share[clock] + hold_internal) * (depth - 1) / depth \
            - lanes * depth * gate_cost[clock]
        candidates.append((
            "MAC accumulator rings shift on every edge", saving,
            f"The {lanes} lanes keep their {depth} sums each in a ring of {count(len(ring))} flops in all, which "
            f"shifts on every {clock} edge ({mw(ring_power)} mW, data changing "
            f"{statistics.mean(run.changes(flop) for flop in ring):.2f} times an edge). The hold register's data "
            f"pins follow the ring ({mw(hold_internal)} mW of internal power). Sums kept in place, each written in its "
            f"own cycle under a gate of its own, would take one edge in {depth}.",
            f"the ring flops' power, their leaf share and the hold register's internal power times "
            f"{depth - 1}/{depth}, less {lanes * depth} gates. The read multiplexer that such a store needs is not "
            f"counted"))

    # Estimate gating quiet registers
    def gating(entries):
        return sum(entry["flops"] * (run.pin_power[entry["clock"]] + run.leaf_share[entry["clock"]])
                   * (1 - entry["rate"]) - math.ceil(entry["flops"] / GATE_GROUP) * gate_cost[entry["clock"]]
                   for entry in entries)

    def names(entries):
        top = sorted(entries, key=lambda entry: -entry["pins"])[:4]
        return ", ".join(f"{entry['register']} ({entry['flops']})" for entry in top)

    eligible = [entry for entry in run.registers if not entry["every_edge"] and entry["register"] not in rings
                and entry["flops"] >= options.least_flops]
    method = (f"the flops times the clock pin's and the leaf's share of an idle flop on every edge, times the share "
              f"of edges with no change, less one gate for every {GATE_GROUP} flops. It is an upper bound, because an "
              f"enable can be high on edges where the data stay the same")
    for label, entries, why in (
            ("Quiet registers with an RTL enable",
             [entry for entry in eligible if entry["rate"] < RARE and entry["enable"]],
             "have an enable in the RTL, which synthesis made a multiplexer on the data pin, and their data change "
             "under once in 50 edges"),
            ("Quiet registers loaded on every edge",
             [entry for entry in eligible if entry["rate"] < RARE and not entry["enable"]],
             "load on every edge with no enable, and their data change under once in 50 edges, so a gate needs an "
             "enable from the unit's own state"),
            ("Registers with an RTL enable changing once in 4 to 50 edges",
             [entry for entry in eligible if RARE <= entry["rate"] < SELDOM and entry["enable"]],
             "have an enable in the RTL, and their data change once in 4 to 50 edges")):
        if entries:
            candidates.append((
                label, gating(entries),
                f"Among the registers on every edge, {len(entries)} of at least {options.least_flops} flops "
                f"({count(sum(entry['flops'] for entry in entries))} flops) {why}. The largest are {names(entries)}.",
                method))

    # Estimate fewer and smaller leaf buffers
    fewer = 0.0
    fewer_text = []
    slopes = []
    smaller = 0.0
    smaller_text = []
    for clock in run.edges:
        sizes = {cell: entries for cell, entries in run.leaves[clock].items() if len(entries) >= 10}
        for cell, entries in sorted(sizes.items(), key=lambda item: -len(item[1])):
            sinks = [entry[1] for entry in entries]
            internal = [run.power[entry[0]][1] for entry in entries]
            if len(set(sinks)) > 1:
                slopes.append(abs(statistics.linear_regression(sinks, internal).slope))
            wanted = math.ceil(sum(sinks) / options.leaf_sinks)
            if wanted < len(entries):
                fewer += (len(entries) - wanted) * statistics.mean(internal)
                fewer_text.append(f"{len(entries)} {cell.split('_')[0]} on {clock} drive {statistics.mean(sinks):.1f} "
                                  f"sinks and draw {uw(statistics.mean(internal))} uW of internal power each")
        if len(sizes) > 1:
            mean = {cell: (statistics.mean(run.power[entry[0]][1] for entry in entries),
                           statistics.mean(entry[1] for entry in entries)) for cell, entries in sizes.items()}
            ranked = sorted(sizes, key=lambda cell: mean[cell][0])
            small, large = ranked[0], ranked[-1]
            if mean[large][1] <= 1.25 * mean[small][1]:
                smaller += len(sizes[large]) * (mean[large][0] - mean[small][0])
                smaller_text.append(f"On {clock}, {len(sizes[large])} {large.split('_')[0]} leaves with "
                                    f"{mean[large][1]:.1f} sinks draw {uw(mean[large][0])} uW of internal power each, "
                                    f"and {len(sizes[small])} {small.split('_')[0]} leaves with {mean[small][1]:.1f} "
                                    f"sinks draw {uw(mean[small][0])} uW.")
    if fewer_text:
        candidates.append((
            "Leaf buffer count", fewer,
            "The builder's leaf buffers drive few sinks: " + ", ".join(fewer_text[:-1])
            + (" and " if len(fewer_text) > 1 else "") + fewer_text[-1] + ".",
            f"the leaf buffers that {options.leaf_sinks} sinks a leaf would remove, times their mean internal power, "
            f"which changes by at most {uw(max(slopes, default=0.0))} uW a sink across these leaves (least-squares "
            f"slope). The sinks' own switching power stays"))
    if smaller_text:
        candidates.append((
            "Leaf buffer size", smaller, " ".join(smaller_text),
            "the larger leaves times the difference in mean internal power at about the same fanout"))

    # Estimate the dummy loads and delay pads
    for label, kind, why in (
            ("Dummy loads", "Dummy loads", "balance the leaf loads and drive nothing"),
            ("Delay pads on running clocks", "Delay pads", "pad the shallow subtrees to the latest arrival")):
        members = [name for name in run.network if run.unit[name] == kind]
        running = [name for name in members if run.rate_of[name] in run.edges]
        power = sum(run.power[name][4] for name in running)
        candidates.append((
            label, power,
            f"The tree holds {count(len(members))} {kind.lower()}, which {why}. Of these, {count(len(running))} sit on "
            f"clocks that run on every edge "
            f"and draw {mw(power)} mW, the rest {mw(sum(run.power[name][4] for name in members) - power)} mW.",
            "the power of those on running clocks. It is an upper bound, because a tree built without them "
            "still needs some load or delay to meet its skew, and the drivers' switching power for their pins is "
            "not counted"))

    # Estimate the hold buffers
    members = [name for name, unit in run.unit.items() if unit == "Hold buffers"]
    power = sum(run.power[name][4] for name in members)
    candidates.append((
        "Hold buffers", power,
        f"The design holds {count(len(members))} hold buffers, which repair hold at the fast corner and draw "
        f"{mw(power)} mW with the data they carry.",
        "their own power, an upper bound, since a smaller hold margin or less skew between the ends of short paths "
        "would remove only some of them"))

    candidates.sort(key=lambda candidate: -candidate[1])
    table("Candidates ranked by the power they could save at the workload, mW", ["Rank", "Candidate", "Saving"],
          [[str(rank), label, mw(saving)] for rank, (label, saving, _, _) in enumerate(candidates, 1)])
    for rank, (label, saving, why, method) in enumerate(candidates, 1):
        heading = f"Candidate {rank}: {label}"
        text = textwrap.fill(f"{why} The estimate of {mw(saving)} mW is {method}.", width=78, break_on_hyphens=False)
        print(f"{heading}\n{'~' * len(heading)}\n\n{text}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", nargs="?", default="build/signoff/wrangel_tlc", help="sign-off folder of the level")
    parser.add_argument("--limits", help="limits with [power] macro_mw, by default the level's in signoff/")
    parser.add_argument("--registers", type=int, default=20, help="largest registers on every edge to list")
    parser.add_argument("--least-flops", type=int, default=16,
                        help="smallest register listed by name and counted as a candidate")
    parser.add_argument("--leaf-sinks", type=int, default=16, help="sinks a leaf buffer in the leaf estimate")
    options = parser.parse_args()
    folder = Path(options.folder)
    if not folder.is_dir():
        fail(f"{folder} is not a folder")

    run = Run(folder, options.limits)
    match_tables(run)
    unit_tables(run)
    class_table(run)
    sram_table(run)
    gate_table(run)
    register_tables(run, options)
    candidate_tables(run, options)
    say("PASS, every total matches the report within 0.1 mW")


if __name__ == "__main__":
    main()
