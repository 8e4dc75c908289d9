#!/usr/bin/env python3
"""Power of a sign-off run by group: clock network, register clock pins, other sequential, combinational, macros,
and leakage by threshold flavour.

usage: power_split.py SIGNOFF_OUT [MACRO_MW]

SIGNOFF_OUT is a sign-off run's folder (build/signoff/NAME) whose power check ran. MACRO_MW is the power that the
configuration adds to every macro instance ([power] macro_mw), as name=mW pairs separated by commas.
"""
import glob
import gzip
import json
import os
import re
import sys
from collections import defaultdict

CLOCK_CELLS = re.compile(r"^(BUF|INV|CKINV|HB|ICG)")
REGISTERS = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
CLOCK_INPUTS = {"A", "CLK"}
CLOCK_OUTPUTS = {"Y", "GCLK"}
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def fail(message):
    print(f"POWER SPLIT FAIL: {message}")
    sys.exit(2)


def read_instances(path):
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path} has the header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path} line {number} has {len(fields)} fields")
            rows[fields[0]] = (fields[1], *[float(value) for value in fields[2:]])
    return rows


def read_netlist(path):
    """Nets of each instance pin, and the pins on each net, from a flat Verilog netlist."""
    text = open(path).read()
    pins_of_net = defaultdict(list)
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        name = name.lstrip("\\")
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body):
            if net:
                pins_of_net[net.lstrip("\\").strip()].append((name, cell, pin))
    return pins_of_net


def output_nets_index(pins_of_net):
    index = defaultdict(list)
    for net, pins in pins_of_net.items():
        for name, cell, pin in pins:
            if pin in CLOCK_OUTPUTS:
                index[name].append(net)
    return index


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(path) as source:
        for line in source:
            match = pattern.match(line)
            if match:
                activity[match.group(1).replace("\\", "")] = float(match.group(2))
    return activity


def clock_pin_energy(cells):
    """Rise plus fall internal energy (fJ) of each cell's CLK pin at 30 ps of input transition, from TT Liberty."""
    energy = {}
    folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    wanted = set(cells)
    for path in sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_SEQ_*_TT_nldm_*.lib*"))):
        if "SRAM" in path:
            continue
        text = (gzip.open(path, "rt") if path.endswith(".gz") else open(path)).read()
        for match in re.finditer(r"\n  cell \((\w+)\)", text):
            cell = match.group(1)
            if cell not in wanted or cell in energy:
                continue
            end = text.find("\n  cell (", match.end())
            block = text[match.end(): end if end > 0 else len(text)]
            clock = re.search(r"pin \(CLK\)(.*?)\n    (pin|bus) \(", block, re.S)
            if not clock:
                fail(f"{cell} has no CLK pin in {path}")
            # The pin has one internal power group for each state of the other pins (when), and they are
            # averaged with equal weight.
            total = 0.0
            for kind in ("rise_power", "fall_power"):
                tables = re.findall(kind + r"\s*\(\w+\)\s*\{\s*index_1 \(\"([^\"]*)\"\);\s*values \(\s*\\?\s*\"([^\"]*)\"",
                                    clock.group(1), re.S)
                if not tables:
                    fail(f"{cell} has no one-dimensional {kind} on CLK in {path}")
                found = []
                for slews, values in tables:
                    found.append(interpolate([float(value) for value in slews.split(",")],
                                             [float(value) for value in values.split(",")], 30.0))
                total += sum(found) / len(found)
            energy[cell] = total
    missing = wanted - set(energy)
    if missing:
        fail(f"no Liberty CLK energy for {sorted(missing)[:5]}")
    return energy


def interpolate(points, values, at):
    for index in range(1, len(points)):
        if at <= points[index] or index == len(points) - 1:
            low, high = points[index - 1], points[index]
            share = (at - low) / (high - low)
            return values[index - 1] + share * (values[index] - values[index - 1])
    return values[0]


def main():
    if len(sys.argv) not in (2, 3):
        fail(__doc__.strip().splitlines()[2])
    out = sys.argv[1]
    macro_mw = {}
    if len(sys.argv) == 3:
        for pair in sys.argv[2].split(","):
            name, value = pair.split("=")
            macro_mw[name] = float(value)
    for needed in ("power/instances.tsv", "layout/final.v", "activity/activity.tcl", "report.json"):
        if not os.path.exists(os.path.join(out, needed)):
            fail(f"{out} has no {needed}")
    instances = read_instances(os.path.join(out, "power/instances.tsv"))
    pins_of_net = read_netlist(os.path.join(out, "layout/final.v"))
    activity = read_activity(os.path.join(out, "activity/activity.tcl"))
    figures = json.load(open(os.path.join(out, "report.json")))["figures"]

    outputs = output_nets_index(pins_of_net)
    network = set()
    pending = ["clk", "ring_clk"]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, cell, pin in pins_of_net.get(net, []):
            if CLOCK_CELLS.match(cell) and pin in CLOCK_INPUTS:
                network.add(name)
                pending.extend(outputs[name])
    if not network:
        fail("no clock buffer or gate found from clk and ring_clk")

    groups = defaultdict(float)
    leakage = defaultdict(float)
    counts = defaultdict(int)
    registers = []
    for name, (cell, internal, switching, leak, total) in instances.items():
        flavour = cell.rsplit("_", 1)[-1]
        if cell.startswith("fake"):
            groups["macros, Liberty"] += total
            counts["macros"] += 1
            continue
        if flavour not in FLAVOURS:
            fail(f"{name} has the cell {cell} of no known flavour")
        leakage[FLAVOURS[flavour]] += leak
        if name in network:
            group = "clock network"
            kind = "ICG" if cell.startswith("ICG") else "buffer"
            counts[f"clock {kind}"] += 1
        elif REGISTERS.match(cell):
            group = "registers"
            registers.append((name, cell, internal, switching, leak))
        else:
            group = "combinational"
        groups[group] += total
        counts[group] += 1

    energy = clock_pin_energy({cell for _, cell, *_ in registers})
    clock_pins = 0.0
    for name, cell, internal, switching, leak in registers:
        toggles = activity.get(f"{name}.CLK")
        if toggles is None:
            fail(f"no activity for {name}.CLK")
        clock_pins += min(internal, toggles / 2 * energy[cell] * 1e-15)
    groups["register clock pins"] = clock_pins
    groups["other sequential"] = groups.pop("registers") - clock_pins
    for name, value in macro_mw.items():
        instances_of = sum(1 for cell, *_ in instances.values() if cell == name)
        groups["macros, fixed"] += instances_of * value * 1e-3

    total = sum(groups.values())
    print(f"total {total * 1e3:.2f} mW, sign-off power_mw {figures['power_mw']:.2f}")
    for group in ("clock network", "register clock pins", "other sequential", "combinational", "macros, Liberty",
                  "macros, fixed"):
        print(f"{group}\t{groups[group] * 1e3:.2f}\t{100 * groups[group] / total:.1f}%")
    for flavour in ("LVT", "RVT", "SLVT"):
        print(f"leakage {flavour}\t{leakage[flavour] * 1e3:.3f}")
    print("counts\t" + ", ".join(f"{key} {value}" for key, value in sorted(counts.items())))
    print("sign-off groups\t" + ", ".join(f"{key} {figures[key]:.2f}" for key in
                                          ("clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                                           "macro_power_mw", "leakage_power_mw")))


if __name__ == "__main__":
    main()
