#!/usr/bin/env python3
"""Moves a view's arcs by the port figures of the view check (see calibrate.tcl).

    calibrate_view.py MAX_LIB MIN_LIB MODEL_PORTS LAYOUT_PORTS SDC OUT_MAX OUT_MIN
"""

import re
import sys

SETUP_TYPES = {"setup_rising", "setup_falling", "recovery_rising", "recovery_falling"}
HOLD_TYPES = {"hold_rising", "hold_falling", "removal_rising", "removal_falling"}
EDGE_TYPES = {"rising_edge", "falling_edge"}
COMBINATIONAL_TYPES = {"combinational", "combinational_rise", "combinational_fall"}
DELAY_TABLES = {"cell_rise", "cell_fall"}
CHECK_TABLES = {"rise_constraint", "fall_constraint"}


def fail(text):
    sys.exit(f"calibrate_view: {text}")


def read_lines(path):
    with open(path) as handle:
        return handle.read().split("\n")


def timing_groups(lines):
    """Each timing group's pin, related pin, type and values lines."""
    groups = []
    pin = None
    group = None
    table = None
    depth = 0
    for index, line in enumerate(lines):
        match = re.match(r'\s*pin\("?([^")]+)"?\)\s*\{', line)
        if match:
            pin = match.group(1)
        if re.match(r"\s*timing\(\)\s*\{", line):
            group = {"pin": pin, "related": None, "type": None, "values": [], "depth": depth}
        elif group is not None:
            match = re.match(r'\s*related_pin\s*:\s*"?([^";]+)"?\s*;', line)
            if match:
                group["related"] = match.group(1)
            match = re.match(r"\s*timing_type\s*:\s*(\w+)\s*;", line)
            if match:
                group["type"] = match.group(1)
            match = re.match(r"\s*(\w+)\(.*\)\s*\{", line)
            if match:
                table = match.group(1)
            if re.match(r'\s*values\(', line) and table is not None:
                group["values"].append((index, table))
        depth += line.count("{") - line.count("}")
        if group is not None and depth == group["depth"]:
            if group["type"] is None:
                fail(f"timing group of pin {group['pin']} without timing_type")
            groups.append(group)
            group = None
            table = None
    if depth != 0:
        fail("braces do not balance")
    return groups


def read_ports(path):
    ports = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 6 or fields[0] not in ("input", "output", "clock"):
                fail(f"{path}: line not understood: {line.rstrip()}")
            ports[fields[1]] = fields
    return ports


def read_derates(path):
    derates = {}
    with open(path) as handle:
        for line in handle:
            if not line.startswith("set_timing_derate"):
                continue
            words = line.split()
            if "-cell_check" in words or "-net_delay" in words and "-cell_delay" not in words:
                continue
            for bound in ("early", "late"):
                if f"-{bound}" in words:
                    value = [word for word in words[1:] if re.fullmatch(r"[0-9.]+", word)]
                    if len(value) != 1:
                        fail(f"{path}: derate not understood: {line.rstrip()}")
                    derates[bound] = float(value[0])
    if set(derates) != {"early", "late"}:
        fail(f"{path}: no early and late cell derate")
    return derates


def shift_values(lines, index, amount):
    match = re.match(r'(\s*values\(")([^"]*)("\)\s*;?\s*)$', lines[index])
    if not match:
        fail(f"values line not understood: {lines[index]}")
    values = [float(value) for value in match.group(2).replace(" ", "").split(",")]
    shifted = ",".join(f"{value + amount:.5f}" for value in values)
    lines[index] = f"{match.group(1)}{shifted}{match.group(3)}"


def main():
    if len(sys.argv) != 8:
        fail("usage: MAX_LIB MIN_LIB MODEL_PORTS LAYOUT_PORTS SDC OUT_MAX OUT_MIN")
    max_lib, min_lib, model_path, layout_path, sdc_path, out_max, out_min = sys.argv[1:]
    libraries = {"max": read_lines(max_lib), "min": read_lines(min_lib)}
    groups = {bound: timing_groups(lines) for bound, lines in libraries.items()}
    if [(group["pin"], group["related"], group["type"]) for group in groups["max"]] != \
            [(group["pin"], group["related"], group["type"]) for group in groups["min"]]:
        fail(f"{max_lib} and {min_lib} differ in their arcs")
    model = read_ports(model_path)
    layout = read_ports(layout_path)
    derates = read_derates(sdc_path)

    # Shifts by library, pin, related pin and kind of arc. An output's own
    # figure decides a combinational arc that an input's figure also reaches.
    shifts = {}
    skipped = []

    def add(key, amount):
        if key not in shifts:
            shifts[key] = amount

    for direction in ("output", "input"):
        for port, fields in model.items():
            if fields[0] != direction or port not in layout:
                continue
            other = layout[port]
            for column, bound in ((2, "max"), (3, "min")):
                view, netlist, far = fields[column], other[column], fields[column + 2]
                if view == "INF" and netlist == "INF":
                    continue
                if "INF" in (view, netlist):
                    skipped.append(f"{port} {bound}")
                    continue
                view, netlist = float(view), float(netlist)
                derate = derates["late" if bound == "max" else "early"]
                if direction == "output":
                    amount = (netlist - view) / derate
                    if far == "register":
                        add((bound, port, None, "edge"), amount)
                    else:
                        add((bound, port, far, "combinational"), amount)
                elif far == "register":
                    add(("both", port, None, "setup" if bound == "max" else "hold"), view - netlist)
                else:
                    amount = (view - netlist) / derate
                    add((bound, far, port, "combinational"), amount if bound == "max" else -amount)

    # apply
    moved = {}
    for bound, lines in libraries.items():
        for group in groups[bound]:
            kind = None
            if group["type"] in SETUP_TYPES:
                kind, tables = "setup", CHECK_TABLES
            elif group["type"] in HOLD_TYPES:
                kind, tables = "hold", CHECK_TABLES
            elif group["type"] in EDGE_TYPES:
                kind, tables = "edge", DELAY_TABLES
            elif group["type"] in COMBINATIONAL_TYPES:
                kind, tables = "combinational", DELAY_TABLES
            if kind is None:
                continue
            related = group["related"] if kind == "combinational" else None
            key = ("both" if kind in ("setup", "hold") else bound, group["pin"], related, kind)
            if key not in shifts:
                continue
            for index, table in group["values"]:
                if table in tables:
                    shift_values(lines, index, shifts[key])
            moved[key] = shifts[key]

    unused = [key for key in shifts if key not in moved]
    for key in unused[:5]:
        print(f"calibrate_view: no arc for {key[3]} {key[1]} ({key[0]}), left as written")
    print(f"calibrate_view: {len(moved)} arcs moved, {len(unused)} without an arc,"
          f" {len(skipped)} figures timed on one side only")
    if moved:
        largest = max(moved.items(), key=lambda item: abs(item[1]))
        print(f"calibrate_view: largest move {largest[1]:+.3f} ns, {largest[0][3]} {largest[0][1]} ({largest[0][0]})")

    libraries["min"][0] = re.sub(r"library\s*\(\s*(\w+?)(_min)?\s*\)",
                                 lambda match: f"library ({match.group(1)}_min)", libraries["min"][0])
    for bound, path in (("max", out_max), ("min", out_min)):
        with open(path, "w") as handle:
            handle.write("\n".join(libraries[bound]))


if __name__ == "__main__":
    main()
