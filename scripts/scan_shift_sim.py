#!/usr/bin/env python3
"""Scan shift simulation of a gate-level netlist.

We hold scan_en and test_mode high, pulse the resets and shift through every
chain a filler of zeros as long as the chain, then a marker that carries the
chain number, then the pattern 0011 repeated. Each scan output must show the
filler and the pattern exactly the chain's flop count later; lockup latches
add no cycle. The netlist must also link the elements in the order of the
chain description. The bench is written into the work folder for the
netlist's own ports and run in Icarus on the kit's cell models.
"""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PERIOD_NS = 50.0
RESET_CYCLES = 4
REPEATS = 16
LATCH_CELLS = "sg13g2_dl"
PARTITION_CHAINS = 4


class CannotRun(Exception):
    pass


def read_chains(path):
    if not os.path.isfile(path):
        raise CannotRun(f"no chain description {path}")
    chains = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) < 4:
                raise CannotRun(f"{path}: chain {fields[0]} has no elements")
            chains.append({"name": fields[0], "in": fields[1], "out": fields[2], "elements": fields[3:]})
    if not chains:
        raise CannotRun(f"{path} describes no chain")
    return chains


def read_netlist(path):
    """Top module, its ports and the cell of every instance."""
    if not os.path.isfile(path):
        raise CannotRun(f"no netlist {path}")
    with open(path) as handle:
        text = handle.read()
    modules = re.findall(r"^\s*module\s+(\S+)", text, re.M)
    if not modules:
        raise CannotRun(f"{path} holds no module")
    top = modules[0]
    body = text[text.index("module " + top):]
    body = body[:body.index("endmodule")]
    ports = []
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        size = 1
        if width:
            high, low = (int(value) for value in width[1:-1].split(":"))
            size = abs(high - low) + 1
        for name in names.split(","):
            ports.append((direction, name.strip(), size, width))
    cells = {}
    pins = {}
    drivers = {}
    for cell, name, connections in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        name = name.lstrip("\\")
        cells[name] = cell
        pins[name] = {pin: net_name(net) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", connections)}
        for pin in ("Q", "X"):
            if pin in pins[name]:
                drivers[pins[name][pin]] = name
    for target, source in re.findall(r"^\s*assign\s+(\S+)\s*=\s*([^;]+);", body, re.M):
        drivers[net_name(target)] = net_name(source)
    return {"top": top, "text": text, "ports": ports, "cells": cells, "pins": pins, "drivers": drivers}


def net_name(text):
    # An escaped name such as \rec_phase[0] is a net of its own, not bit 0 of
    # the port rec_phase, so the backslash stays.
    return text.strip()


def scan_source(netlist, net):
    """The flop, latch or port that drives a scan net, through buffers."""
    for _ in range(100):
        driver = netlist["drivers"].get(net)
        if driver is None:
            return net
        if driver not in netlist["cells"]:
            net = driver
        elif netlist["cells"][driver].startswith(("sg13g2_buf", "sg13g2_dlygate")):
            net = netlist["pins"][driver].get("A")
        else:
            return driver
    return net


def check_order(chain, netlist):
    """Whether the netlist links the chain's elements in the order of the description."""
    source = chain["in"]
    for element in chain["elements"]:
        pin = "D" if netlist["cells"][element].startswith(LATCH_CELLS) else "SCD"
        found = scan_source(netlist, netlist["pins"][element].get(pin))
        if found != source:
            return f"the netlist feeds {element}/{pin} from {found}, not from {source}"
        source = element
    found = scan_source(netlist, chain["out"])
    if found != source:
        return f"the netlist drives {chain['out']} from {found}, not from {source}"
    return None


def flop_count(chain, cells, path):
    flops = 0
    for element in chain["elements"]:
        if element not in cells:
            raise CannotRun(f"{chain['name']}: {element} is not in {path}")
        if not cells[element].startswith(LATCH_CELLS):
            flops += 1
    return flops


def port_bit(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    if not match:
        return name, None
    return match.group(1), int(match.group(2))


def cut_scan_input(netlist, case_path, chains):
    """Ties low the scan input of the flop that the case names."""
    settings = {}
    with open(case_path) as handle:
        for line in handle:
            fields = line.split("#")[0].split()
            if len(fields) == 2:
                settings[fields[0]] = fields[1]
    for key in ("level", "chain", "flop"):
        if key not in settings:
            raise CannotRun(f"{case_path} names no {key}")
    if settings["level"] != netlist["top"]:
        raise CannotRun(f"{case_path} is for {settings['level']}, the netlist is {netlist['top']}")
    chain = next((chain for chain in chains if chain["name"] == settings["chain"]), None)
    if chain is None or "elements" not in chain:
        raise CannotRun(f"{case_path}: {netlist['top']} has no own chain {settings['chain']}")
    flops = [element for element in chain["elements"] if not netlist["cells"][element].startswith(LATCH_CELLS)]
    position = int(settings["flop"])
    if not 1 <= position <= len(flops):
        raise CannotRun(f"{case_path}: {chain['name']} has no flop {position}")
    name = flops[position - 1]
    escaped = re.escape("\\" + name + " ") if re.search(r"[^\w]", name) else re.escape(name) + r"\b"
    pattern = re.compile(r"(^\s*\w+\s+" + escaped + r"\s*\((?:[^;]*?))\.SCD\([^)]*\)", re.M | re.S)
    text, count = pattern.subn(r"\1.SCD(1'b0)", netlist["text"], count=1)
    if count != 1:
        raise CannotRun(f"{case_path}: no SCD pin on {name}")
    print(f"break: {chain['name']} flop {position} ({name}) has its scan input tied low")
    return text


def stream(index, length):
    """Filler, marker with the chain number, pattern, and a tail of zeros."""
    marker = [1, 1, 1, 0] + [(index >> bit) & 1 for bit in range(5)] + [0]
    pattern = marker + [0, 0, 1, 1] * REPEATS + [1]
    return [0] * length + pattern, len(pattern)


def write_bench(path, netlist, chains, cycles):
    width = len(chains)
    lines = ["`timescale 1ns/10ps", "", "module scan_shift_tb;", ""]
    lines.append(f"  localparam int CYCLES = {cycles};")
    lines.append(f"  localparam real HALF = {PERIOD_NS / 2};")
    lines.append("")
    drivers = {}
    for chain_index, chain in enumerate(chains):
        bus, bit = port_bit(chain["in"])
        drivers.setdefault(bus, {})[bit] = chain_index

    clocks = []
    resets = []
    for direction, name, size, range_text in netlist["ports"]:
        declaration = f" {range_text}" if range_text else ""
        if direction == "output":
            lines.append(f"  wire{declaration} {name};")
        elif name in drivers:
            lines.append(f"  wire{declaration} {name};")
        else:
            lines.append(f"  logic{declaration} {name};")
            if name == "clk" or name.endswith("_clk"):
                clocks.append(name)
            elif name.endswith("rst_n"):
                resets.append(name)
    if not clocks:
        raise CannotRun(f"{netlist['top']} has no clock port")
    lines.append(f"  logic [{width - 1}:0] word;")
    lines.append(f"  logic [{width - 1}:0] stimulus [CYCLES];")
    lines.append("")

    # scan inputs from the stimulus, other bits of the bus low
    sizes = {name: size for _, name, size, _ in netlist["ports"]}
    for bus, bits in drivers.items():
        if None in bits:
            lines.append(f"  assign {bus} = word[{bits[None]}];")
            continue
        parts = [f"word[{bits[bit]}]" if bit in bits else "1'b0" for bit in reversed(range(sizes[bus]))]
        lines.append(f"  assign {bus} = {{{', '.join(parts)}}};")
    outputs = []
    for chain in chains:
        bus, bit = port_bit(chain["out"])
        outputs.append(bus if bit is None else f"{bus}[{bit}]")
    lines.append("")
    lines.append(f"  {netlist['top']} dut (")
    connections = [f"    .{name}({name})" for _, name, _, _ in netlist["ports"]]
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")

    # both clocks in phase at the shift period
    for clock in clocks:
        lines.append(f"  initial {clock} = 1'b0;")
        lines.append(f"  always #(HALF) {clock} = ~{clock};")
    lines.append("")
    lines.append("  initial begin")
    for direction, name, size, _ in netlist["ports"]:
        if direction == "input" and name not in drivers and name not in clocks + resets:
            value = "'1" if name in ("scan_en", "test_mode") else "'0"
            lines.append(f"    {name} = {value};")
    for reset in resets:
        lines.append(f"    {reset} = 1'b0;")
    lines.append("    word = '0;")
    lines.append('    $readmemb("stimulus.mem", stimulus);')
    lines.append(f"    repeat ({RESET_CYCLES}) @(negedge {clocks[0]});")
    for reset in resets:
        lines.append(f"    {reset} = 1'b1;")
    lines.append("")
    lines.append("    // a new bit after each falling edge, the outputs just before the rising one")
    lines.append("    for (int cycle = 0; cycle < CYCLES; cycle++) begin")
    lines.append("      word = stimulus[cycle];")
    lines.append("      #(HALF - 1.0);")
    lines.append(f"      $display(\"S %b\", {{{', '.join(outputs)}}});")
    lines.append(f"      @(negedge {clocks[0]});")
    lines.append("    end")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def simulation_cells(work):
    """The kit's cell models for a zero-delay run.

    The timing checks' delayed copies of the pins are replaced by the pins.
    Every flop and latch output gets 10 ps, so that a flop behind a deeper
    clock branch still takes the old bit of its neighbour.
    """
    kit = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref")
    cells = os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v")
    primitives = os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_udp.v")
    srams = [os.path.join(kit, "sg13g2_sram", "verilog", name)
             for name in ("RM_IHPSG13_1P_512x64_c2_bm_bist.v", "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
    for path in [cells, primitives] + srams:
        if not os.path.isfile(path):
            raise CannotRun(f"no kit model {path} (is PDK_ROOT set?)")
    with open(cells) as handle:
        text = handle.read()
    text = re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", text, flags=re.M | re.S)
    text = re.sub(r"^\s*wire\s+delayed_[^;]*;\s*$", "", text, flags=re.M)
    text = re.sub(r"\bdelayed_(\w+)", r"\1", text)
    text = re.sub(r"^(\s*)buf \((Q|Q_N), (int_fwire_IQN?)\);", r"\1buf #(0.01) (\2, \3);", text, flags=re.M)
    generated = os.path.join(work, "sg13g2_stdcell_sim.v")
    with open(generated, "w") as handle:
        handle.write("// generated by scripts/scan_shift_sim.py from the kit's sg13g2_stdcell.v\n")
        handle.write(text)
    return [generated, primitives] + srams


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="gate-level netlist of the level")
    parser.add_argument("chains", help="its scan_chains.txt")
    parser.add_argument("--partition-netlist", help="netlist of the hardened partition, linked into the top")
    parser.add_argument("--partition-chains", help="scan_chains.txt of the partition")
    parser.add_argument("--break", dest="break_case", help="case file naming a scan input to cut")
    parser.add_argument("--work", help="build folder (default build/scan_sim/<level>)")
    args = parser.parse_args()

    start = time.time()
    netlist = read_netlist(args.netlist)
    chains = read_chains(args.chains)
    for chain in chains:
        chain["flops"] = flop_count(chain, netlist["cells"], args.netlist)
        chain["latches"] = len(chain["elements"]) - chain["flops"]
    sources = []

    # top chains 0 to 15 are the partitions' own, chain i being chain i mod 4 of one of them
    if args.partition_netlist or args.partition_chains:
        if not (args.partition_netlist and args.partition_chains):
            raise CannotRun("--partition-netlist and --partition-chains go together")
        partition = read_netlist(args.partition_netlist)
        partition_chains = read_chains(args.partition_chains)
        if len(partition_chains) != PARTITION_CHAINS:
            raise CannotRun(f"{args.partition_chains} has {len(partition_chains)} chains, not {PARTITION_CHAINS}")
        if partition["top"] not in netlist["cells"].values():
            raise CannotRun(f"{args.netlist} has no instance of {partition['top']}")
        in_bus, _ = port_bit(chains[0]["in"])
        out_bus, _ = port_bit(chains[0]["out"])
        own = {port_bit(chain["in"])[1] for chain in chains}
        passed_on = []
        for index in range(min(own)):
            model = partition_chains[index % PARTITION_CHAINS]
            flops = flop_count(model, partition["cells"], args.partition_netlist)
            passed_on.append({"name": f"chain{index}", "in": f"{in_bus}[{index}]", "out": f"{out_bus}[{index}]",
                              "flops": flops, "latches": len(model["elements"]) - flops})
        chains = passed_on + chains
        sources.append(os.path.abspath(args.partition_netlist))

    work = os.path.abspath(args.work or os.path.join(ROOT, "build", "scan_sim",
                                                     netlist["top"] + ("_break" if args.break_case else "")))
    os.makedirs(work, exist_ok=True)
    netlist_path = os.path.abspath(args.netlist)
    if args.break_case:
        if not os.path.isfile(args.break_case):
            raise CannotRun(f"no case file {args.break_case}")
        netlist_path = os.path.join(work, "broken.v")
        with open(netlist_path, "w") as handle:
            handle.write(cut_scan_input(netlist, args.break_case, chains))

    # stimulus, one word per cycle with chain i in bit i
    streams = []
    for index, chain in enumerate(chains):
        bits, pattern_length = stream(index, chain["flops"])
        streams.append(bits)
        chain["window"] = chain["flops"] + pattern_length
    cycles = max(len(bits) + chain["flops"] for bits, chain in zip(streams, chains)) + 2
    with open(os.path.join(work, "stimulus.mem"), "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(bits[cycle]) if cycle < len(bits) else "0" for bits in reversed(streams)) + "\n")
    bench = os.path.join(work, "scan_shift_tb.sv")
    write_bench(bench, netlist, chains, cycles)

    # build and run
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise CannotRun(f"{tool} is not on PATH")
    image = os.path.join(work, "scan_shift.vvp")
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "scan_shift_tb", "-o", image] \
        + simulation_cells(work) + sources + [netlist_path, bench]
    with open(os.path.join(work, "build.log"), "w") as log:
        built = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=work)
    if built.returncode != 0:
        raise CannotRun(f"Icarus cannot build the bench, see {work}/build.log")
    build_time = time.time() - start
    run = subprocess.run(["vvp", "-n", image], capture_output=True, text=True, cwd=work)
    with open(os.path.join(work, "sim.log"), "w") as log:
        log.write(run.stdout + run.stderr)
    samples = [line.split()[1] for line in run.stdout.splitlines() if line.startswith("S ")]
    if run.returncode != 0 or len(samples) != cycles:
        raise CannotRun(f"the simulation stopped after {len(samples)} of {cycles} cycles, see {work}/sim.log")

    # outputs by chain, chain 0 first in each sample
    passed = 0
    failed = 0
    for index, (chain, bits) in enumerate(zip(chains, streams)):
        seen = "".join(sample[index] for sample in samples)
        wanted = "".join(str(bit) for bit in bits)
        delay = chain["flops"]
        label = (f"{chain['name']}: {chain['in']} to {chain['out']}, "
                 f"{chain['flops']} flops, {chain['latches']} lockup latches")
        mismatch = check_order(chain, netlist) if "elements" in chain else None
        if mismatch:
            failed += 1
            print(f"{label}: FAIL, {mismatch}")
            continue
        if seen[delay:delay + chain["window"]] == wanted[:chain["window"]]:
            passed += 1
            print(f"{label}: pass, the pattern came out after {delay} cycles")
            continue
        failed += 1
        head = wanted[delay:chain["window"]]
        found = seen.find(head)
        if found >= 0:
            print(f"{label}: FAIL, the pattern came out after {found - delay} cycles, not {delay}")
        else:
            print(f"{label}: FAIL, the pattern never came out")
    elapsed = time.time() - start
    print(f"scan-shift: {cycles} cycles, built in {build_time:.0f} s, {elapsed:.0f} s in all, work in {work}")
    print(f"scan-shift: {passed} chains passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as problem:
        print(f"scan-shift: cannot run: {problem}")
        sys.exit(2)
