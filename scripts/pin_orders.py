#!/usr/bin/env python3
"""Pin orders of skathi_bcr for the west and east neighbours and the north edge."""

import argparse
import csv
import os
import re
import sys
from fractions import Fraction

SCRIPT = "scripts/pin_orders.py"

# block lanes and bits per lane
LANES = 16
LANE_BUSES = {
    "ts_edge_mask": ("west", 8),
    "ts_fine_time": ("west", 64),
    "rec_phase": ("east", 11),
    "rec_period": ("east", 12),
    "rec_edge_mask": ("east", 8),
    "rec_lock": ("east", 2),
}

EDGES = ("west", "east", "north")

# database units per micron, taken from the DEF's UNITS line
UNITS = 1000

ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
PIN_KEYWORDS = ("NET", "SPECIAL", "DIRECTION", "USE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY")


class DefError(Exception):
    pass


def read_def(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise DefError(f"cannot read {path}: {error.strerror}")

    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise DefError(f"{path} has no UNITS DISTANCE MICRONS line")
    die = re.search(r"^\s*DIEAREA\s+([^;]*);", text, re.M)
    if not die:
        raise DefError(f"{path} has no DIEAREA")
    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))
    if len(points) != 2 or re.sub(r"\(\s*-?\d+\s+-?\d+\s*\)", "", die.group(1)).strip():
        raise DefError(f"DIEAREA of {path} is not a rectangle: {die.group(1).strip()}")
    (x0, y0), (x1, y1) = [(int(x), int(y)) for x, y in points]
    die_box = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))

    section = re.search(r"^\s*PINS\s+(\d+)\s*;(.*?)^\s*END\s+PINS\b", text, re.M | re.S)
    if not section:
        raise DefError(f"{path} has no PINS section")
    pins = [parse_pin(statement) for statement in split_statements(section.group(2))]
    if len(pins) != int(section.group(1)):
        raise DefError(f"PINS section declares {section.group(1)} pins but holds {len(pins)}")
    return int(units.group(1)), die_box, pins


def split_statements(body):
    statements = []
    tokens = []
    for token in body.split():
        if token == ";":
            statements.append(tokens)
            tokens = []
        elif token.endswith(";"):
            tokens.append(token[:-1])
            statements.append(tokens)
            tokens = []
        else:
            tokens.append(token)
    if tokens:
        raise DefError(f"unparsed PINS entry (no closing ';'): {' '.join(tokens[:12])}")
    return statements


def parse_pin(tokens):
    text = " ".join(tokens)
    if len(tokens) < 2 or tokens[0] != "-":
        raise DefError(f"unparsed PINS entry: {text[:120]}")
    pin = {"name": tokens[1], "direction": "", "use": "SIGNAL", "ports": []}
    port = None
    index = 2

    def take(count):
        nonlocal index
        if index + count > len(tokens):
            raise DefError(f"unparsed PINS entry for {pin['name']}: {text[:120]}")
        values = tokens[index:index + count]
        index += count
        return values

    def point():
        opening, x, y, closing = take(4)
        if opening != "(" or closing != ")" or not re.fullmatch(r"-?\d+", x) or not re.fullmatch(r"-?\d+", y):
            raise DefError(f"unparsed point in PINS entry for {pin['name']}: {opening} {x} {y} {closing}")
        return int(x), int(y)

    def new_port():
        nonlocal port
        port = {"shapes": [], "placement": None}
        pin["ports"].append(port)
        return port

    while index < len(tokens):
        plus, keyword = take(2)
        if plus != "+":
            raise DefError(f"unparsed PINS entry for {pin['name']} at '{plus}': {text[:120]}")

        if keyword in PIN_KEYWORDS:
            if keyword == "SPECIAL":
                continue
            value = take(1)[0]
            if keyword == "DIRECTION":
                pin["direction"] = value.lower()
            elif keyword == "USE":
                pin["use"] = value
        elif keyword.startswith("ANTENNA"):
            # antenna figures carry a value and an optional LAYER name
            take(1)
            if index + 1 < len(tokens) and tokens[index] == "LAYER":
                take(2)
        elif keyword == "PORT":
            new_port()
        elif keyword in ("LAYER", "POLYGON"):
            current = port or new_port()
            layer = take(1)[0]
            while index < len(tokens) and tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                take(2)
            corners = [point(), point()]
            if keyword == "POLYGON":
                while index < len(tokens) and tokens[index] == "(":
                    corners.append(point())
            xs = [x for x, _ in corners]
            ys = [y for _, y in corners]
            current["shapes"].append((layer, (min(xs), min(ys), max(xs), max(ys))))
        elif keyword == "VIA":
            raise DefError(f"{pin['name']} has a VIA shape, which this script does not place")
        elif keyword in ("PLACED", "FIXED", "COVER"):
            current = port or new_port()
            location = point()
            orientation = take(1)[0]
            if orientation not in ORIENTATIONS:
                raise DefError(f"unparsed orientation '{orientation}' for {pin['name']}")
            current["placement"] = (location, orientation)
        elif keyword == "UNPLACED":
            (port or new_port())["placement"] = None
        else:
            raise DefError(f"unparsed PINS entry for {pin['name']} at '+ {keyword}'")
    return pin


def transform(box, location, orientation):
    # DEF orientation turns the shape about the pin's origin
    x0, y0, x1, y1 = box
    corners = [(x0, y0), (x1, y1)]
    if orientation.startswith("F"):
        corners = [(-x, y) for x, y in corners]
        orientation = orientation[1:]
    turn = {"N": lambda x, y: (x, y), "W": lambda x, y: (-y, x),
            "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x)}[orientation]
    corners = [turn(x, y) for x, y in corners]
    xs = [x + location[0] for x, _ in corners]
    ys = [y + location[1] for _, y in corners]
    return min(xs), min(ys), max(xs), max(ys)


def group_of(name):
    base = name.split("[")[0]
    if base in LANE_BUSES:
        return LANE_BUSES[base][0]
    return "north"


def place(pin, die_box, errors):
    name = pin["name"]
    shapes = []
    for port in pin["ports"]:
        if port["shapes"] and port["placement"] is None:
            errors.append(f"{name} has a shape but no placement")
            return None
        for layer, box in port["shapes"]:
            shapes.append((layer, transform(box, *port["placement"])))
    if not shapes:
        errors.append(f"{name} has no shape")
        return None

    die_x0, die_y0, die_x1, die_y1 = die_box
    edges = set()
    for layer, (x0, y0, x1, y1) in shapes:
        touched = []
        if x0 <= die_x0:
            touched.append("west")
        if x1 >= die_x1:
            touched.append("east")
        if y0 <= die_y0:
            touched.append("south")
        if y1 >= die_y1:
            touched.append("north")
        if not touched:
            errors.append(f"{name} is not on the die's edge: {layer} shape at "
                          f"({microns(x0)}, {microns(y0)}) ({microns(x1)}, {microns(y1)}) um")
            return None
        if len(touched) > 1:
            errors.append(f"{name} touches more than one edge ({', '.join(touched)})")
            return None
        edges.add(touched[0])
    if len(edges) > 1:
        errors.append(f"{name} has shapes on more than one edge ({', '.join(sorted(edges))})")
        return None
    edge = edges.pop()
    if edge == "south":
        errors.append(f"{name} is on the south edge, where no pin may be")
        return None
    expected = group_of(name)
    if edge != expected:
        errors.append(f"{name} is on the {edge} edge but {expected}.csv wants the {expected} edge")
        return None

    low = min(box[1 if edge != "north" else 0] for _, box in shapes)
    high = max(box[3 if edge != "north" else 2] for _, box in shapes)
    origin = die_y0 if edge != "north" else die_x0
    layers = "+".join(sorted({layer for layer, _ in shapes}))
    return {"edge": edge, "layer": layers, "centre": Fraction(low + high, 2) - origin, "width": high - low}


def microns(dbu):
    # exact decimals, at least three, so that equal DEFs give equal bytes
    value = Fraction(dbu) / UNITS
    decimals = 3
    while (value * 10 ** decimals).denominator != 1 and decimals < 9:
        decimals += 1
    scaled = round(value * 10 ** decimals)
    whole, part = divmod(abs(scaled), 10 ** decimals)
    return f"{'-' if scaled < 0 else ''}{whole}.{part:0{decimals}d}"


def lane_and_bit(name, errors):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    if not match:
        errors.append(f"{name} is a lane bus pin without a bit index")
        return None
    width = LANE_BUSES[match.group(1)][1]
    bit = int(match.group(2))
    if bit >= LANES * width:
        errors.append(f"{name} is beyond the {LANES * width} bits of {match.group(1)}")
        return None
    return match.group(1), bit, bit // width, bit % width


def main():
    global UNITS
    parser = argparse.ArgumentParser(description="Pin orders of skathi_bcr from its routed DEF.")
    parser.add_argument("--def", dest="def_path", default="build/skathi_bcr/final.def")
    parser.add_argument("--out", default="build/pin_orders")
    arguments = parser.parse_args()

    # A failed run must leave no pin orders behind, because sign-off would
    # compare the committed files with those of an earlier run.
    for edge in EDGES:
        stale = os.path.join(arguments.out, f"{edge}.csv")
        if os.path.exists(stale):
            os.remove(stale)

    try:
        UNITS, die_box, pins = read_def(arguments.def_path)
    except DefError as error:
        print(f"pin_orders: ERROR {error}")
        print(f"pin_orders: FAIL, nothing written from {arguments.def_path}")
        return 1

    errors = []
    rows = {edge: [] for edge in EDGES}
    bits_seen = {bus: set() for bus in LANE_BUSES}
    supplies = []
    for pin in pins:
        # supply pins are the power grid's straps, not part of any pin order
        if pin["use"] in ("POWER", "GROUND"):
            supplies.append(pin["name"])
            continue
        placed = place(pin, die_box, errors)
        if placed is None:
            continue
        row = {"pin": pin["name"], "direction": pin["direction"], **placed}
        if placed["edge"] != "north":
            lane = lane_and_bit(pin["name"], errors)
            if lane is None:
                continue
            bus, index, row["lane"], row["bit"] = lane
            if index in bits_seen[bus]:
                errors.append(f"{pin['name']} appears twice")
            bits_seen[bus].add(index)
        rows[placed["edge"]].append(row)

    # complete lane buses
    for bus, (_, width) in LANE_BUSES.items():
        missing = sorted(set(range(LANES * width)) - bits_seen[bus])
        if missing:
            errors.append(f"{bus} has {LANES * width - len(missing)} of {LANES * width} bits, "
                          f"first missing {bus}[{missing[0]}]")

    if errors:
        for error in errors:
            print(f"pin_orders: ERROR {error}")
        print(f"pin_orders: FAIL, {len(errors)} {'error' if len(errors) == 1 else 'errors'} in {arguments.def_path}, "
              f"nothing written")
        return 1

    die_x0, die_y0, die_x1, die_y1 = die_box
    header = [
        f"# generated by {SCRIPT} from the routed {os.path.basename(arguments.def_path)}; not edited by hand",
        f"# die {microns(die_x1 - die_x0)} x {microns(die_y1 - die_y0)} um, "
        f"origin ({microns(die_x0)}, {microns(die_y0)})",
        f"# supply pins left out: {' '.join(sorted(supplies)) or 'none'}",
    ]
    os.makedirs(arguments.out, exist_ok=True)
    for edge, edge_rows in rows.items():
        edge_rows.sort(key=lambda row: (row["centre"], row["layer"], row["pin"]))
        path = os.path.join(arguments.out, f"{edge}.csv")
        columns = ["pin", "direction", "edge", "layer", "position_um", "width_um"]
        if edge != "north":
            columns += ["lane", "bit"]
        with open(path, "w", newline="") as handle:
            handle.write("\n".join(header) + "\n")
            writer = csv.writer(handle, lineterminator="\n")
            writer.writerow(columns)
            for row in edge_rows:
                values = [row["pin"], row["direction"], row["edge"], row["layer"],
                          microns(row["centre"]), microns(row["width"])]
                if edge != "north":
                    values += [row["lane"], row["bit"]]
                writer.writerow(values)

        positions = [row["centre"] for row in edge_rows]
        print(f"pin_orders: {edge}.csv {len(edge_rows)} pins, "
              f"{microns(positions[0]) if positions else '-'} to {microns(positions[-1]) if positions else '-'} um")
    print(f"pin_orders: PASS, {sum(len(edge_rows) for edge_rows in rows.values())} pins from {arguments.def_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
