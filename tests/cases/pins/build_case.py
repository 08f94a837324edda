#!/usr/bin/env python3
"""Writes a top-level DEF with every skathi_bcr port as a pin, whole or with one fault."""

import argparse
import os

LANES = 16
WEST = [("ts_edge_mask", 8), ("ts_fine_time", 64)]
EAST = [("rec_phase", 11), ("rec_period", 12), ("rec_edge_mask", 8), ("rec_lock", 2)]
NORTH = [("clk", 0, "INPUT"), ("rst_n", 0, "INPUT"), ("ring_clk", 0, "INPUT"), ("ring_rst_n", 0, "INPUT"),
         ("seq_valid", 0, "INPUT"), ("seq_slot", 10, "INPUT"), ("seq_length", 4, "INPUT"),
         ("seq_first", 0, "INPUT"), ("log_data", 64, "OUTPUT"), ("log_valid", 0, "OUTPUT"),
         ("log_ready", 0, "INPUT"), ("ring_in", 0, "INPUT"), ("ring_out", 0, "OUTPUT"),
         ("scan_en", 0, "INPUT"), ("test_mode", 0, "INPUT"), ("scan_in", 20, "INPUT"),
         ("scan_out", 20, "OUTPUT")]

WIDTH = 300000
HEIGHT = 300000
ACROSS = "( -500 -150 ) ( 500 150 )"
ALONG = "( -150 -500 ) ( 150 500 )"

CASES = {
    "good": "every port on its edge",
    "north": "ts_edge_mask[1] moved to the north edge",
    "south": "scan_in[0] on the south edge",
    "inside": "log_valid placed off the die's edge",
    "shapeless": "rec_lock[3] without a shape",
    "unparsed": "clk with an unknown attribute",
    "missing": "rec_phase[12] left out",
    "nopins": "no PINS section",
}


def pin_entry(name, direction, layer, shape, x, y):
    return (f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL\n"
            f"      + PORT\n"
            f"        + LAYER {layer} {shape}\n"
            f"        + PLACED ( {x} {y} ) N ;\n")


def pins(case):
    entries = {}

    # west and east: two layers on each track, 400 apart
    for edge, buses, direction, x in (("west", WEST, "INPUT", 500), ("east", EAST, "OUTPUT", WIDTH - 500)):
        names = [f"{bus}[{bit}]" for bus, width in buses for bit in range(LANES * width)]
        for index, name in enumerate(names):
            layer = "Metal3" if index % 2 == 0 else "Metal5"
            entries[name] = pin_entry(name, direction, layer, ACROSS, x, 10000 + 400 * (index // 2))

    # north: one pin every 1920
    names = [(f"{port}[{bit}]" if width else port, direction)
             for port, width, direction in NORTH for bit in range(max(width, 1))]
    for index, (name, direction) in enumerate(names):
        layer = "Metal2" if index % 2 == 0 else "Metal4"
        entries[name] = pin_entry(name, direction, layer, ALONG, 20000 + 1920 * index, HEIGHT - 500)

    if case == "north":
        entries["ts_edge_mask[1]"] = pin_entry("ts_edge_mask[1]", "INPUT", "Metal2", ALONG, 280000, HEIGHT - 500)
    elif case == "south":
        entries["scan_in[0]"] = pin_entry("scan_in[0]", "INPUT", "Metal2", ALONG, 20000, 500)
    elif case == "inside":
        entries["log_valid"] = pin_entry("log_valid", "OUTPUT", "Metal2", ALONG, 150000, 150000)
    elif case == "shapeless":
        entries["rec_lock[3]"] = ("    - rec_lock[3] + NET rec_lock[3] + DIRECTION OUTPUT + USE SIGNAL\n"
                                  "      + PORT\n"
                                  "        + PLACED ( 299500 50000 ) N ;\n")
    elif case == "unparsed":
        entries["clk"] = entries["clk"].replace("+ USE SIGNAL", "+ USE SIGNAL + WEIGHT 4")
    elif case == "missing":
        del entries["rec_phase[12]"]

    supply = ("    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER\n"
              "      + PORT\n"
              "        + LAYER TopMetal2 ( -140000 -2500 ) ( 140000 2500 )\n"
              "        + FIXED ( 150000 150000 ) N ;\n")
    return [supply] + [entries[name] for name in sorted(entries)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", choices=sorted(CASES))
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    entries = pins(arguments.case)
    text = ("VERSION 5.8 ;\n"
            "DIVIDERCHAR \"/\" ;\n"
            "BUSBITCHARS \"[]\" ;\n"
            "DESIGN skathi_bcr ;\n"
            "UNITS DISTANCE MICRONS 1000 ;\n"
            f"DIEAREA ( 0 0 ) ( {WIDTH} {HEIGHT} ) ;\n")
    if arguments.case != "nopins":
        text += f"PINS {len(entries)} ;\n" + "".join(entries) + "END PINS\n"
    text += "END DESIGN\n"

    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, f"{arguments.case}.def"), "w") as handle:
        handle.write(text)
    print(f"build_case: {arguments.case}.def, {CASES[arguments.case]}")


if __name__ == "__main__":
    main()
