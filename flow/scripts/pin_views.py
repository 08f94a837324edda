#!/usr/bin/env python3
"""Antenna figures and Liberty limits of a level's pins, from the cells on each pin's net.

usage: openroad -python -exit pin_views.py antenna ODB LEF
       openroad -python -exit pin_views.py limits ODB MODEL LIBERTY...
       openroad -python -exit pin_views.py check-lef TECH_LEF LEF PORTS
       python3 pin_views.py check-lib MODEL PORTS LIBPINS
"""
import re
import sys


def fail(message):
    print(f"MISS {message}")
    sys.exit(1)


# Nets of the level's own pins

def read_block(path):
    import odb
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    if block is None:
        fail(f"{path} holds no block")
    return block


def signal_terms(block):
    return [term for term in block.getBTerms() if term.getSigType() not in ("POWER", "GROUND")]


def cell_pins(term, io_type):
    """The cell pins of the given direction on the term's net, as (master, mterm)."""
    net = term.getNet()
    if net is None:
        return []
    return [(iterm.getInst().getMaster(), iterm.getMTerm()) for iterm in net.getITerms()
            if iterm.getIoType() == io_type]


# Antenna figures
# A cell pin with several layer figures counts with the largest, as the
# antenna checker does. The router's diodes (sg13g2_antennanp) sit on the
# inputs' nets with a diffusion area and no gate, so an input carries both.

def largest(figures):
    return max((area for area, _ in figures), default=None)


def gate_area(mterm):
    if not mterm.hasDefaultAntennaModel():
        return None
    return largest(mterm.getDefaultAntennaModel().getGateArea())


def antenna_figures(block):
    figures = {}
    missing = []
    for term in signal_terms(block):
        name = term.getName()
        if term.getIoType() == "INPUT":
            gates = []
            diodes = []
            for _, mterm in cell_pins(term, "INPUT"):
                if gate_area(mterm) is not None:
                    gates.append(gate_area(mterm))
                elif largest(mterm.getDiffArea()) is not None:
                    diodes.append(largest(mterm.getDiffArea()))
                else:
                    missing.append(f"{name} (input, {mterm.getMaster().getName()}/{mterm.getName()} has no antenna figure)")
            if not gates:
                missing.append(f"{name} (input, no gate on its net)")
                continue
            figures[name] = [f"    ANTENNADIFFAREA {sum(diodes):.4f} ;"] if diodes else []
            figures[name] += ["    ANTENNAMODEL OXIDE1 ;", f"      ANTENNAGATEAREA {sum(gates):.4f} ;"]
        elif term.getIoType() == "OUTPUT":
            drivers = cell_pins(term, "OUTPUT")
            areas = [largest(mterm.getDiffArea()) for _, mterm in drivers]
            if len(drivers) != 1 or None in areas:
                missing.append(f"{name} (output, {len(drivers)} drivers, {areas.count(None)} without a diffusion area)")
                continue
            figures[name] = [f"    ANTENNADIFFAREA {areas[0]:.4f} ;"]
        else:
            missing.append(f"{name} ({term.getIoType().lower()})")
    return figures, missing


def annotate_lef(odb_path, lef_path):
    figures, missing = antenna_figures(read_block(odb_path))
    if missing:
        fail(f"antenna: {len(missing)} signal pins without a figure, first {missing[0]}")
    with open(lef_path) as lef:
        lines = lef.read().split("\n")
    written = []
    pin = None
    for line in lines:
        written.append(line)
        match = re.match(r"\s*PIN\s+(\S+)", line)
        if match:
            pin = match.group(1)
        elif pin is not None and re.match(r"\s*USE\s+SIGNAL\s*;", line):
            if pin not in figures:
                fail(f"antenna: LEF pin {pin} is not a signal pin of the database")
            written.extend(figures.pop(pin))
            pin = None
        elif re.match(r"\s*END\s", line):
            pin = None
    if figures:
        fail(f"antenna: {len(figures)} signal pins of the database have no signal pin in {lef_path}, "
             f"first {sorted(figures)[0]}")
    with open(lef_path, "w") as lef:
        lef.write("\n".join(written))
    print(f"antenna: {lef_path}")


# Liberty reading
# Groups, simple and complex attributes; anything else stops the reading.

TOKEN = re.compile(r"""
    (?P<group>(?P<group_type>[A-Za-z_][\w.]*)\s*\((?P<group_names>[^)]*)\)\s*\{)
  | (?P<close>\}\s*;?)
  | (?P<simple>(?P<attribute>[A-Za-z_][\w.]*)\s*:\s*(?P<value>"[^"]*"|[^;\n]*?)\s*(;|\n))
  | (?P<complex>[A-Za-z_][\w.]*\s*\([^)]*\)\s*;?)
""", re.VERBOSE)


def pin_names(names):
    expanded = []
    for name in names.split(","):
        name = name.strip().strip('"')
        match = re.fullmatch(r"(.+)\[(\d+):(\d+)\]", name)
        if match:
            low, high = sorted((int(match.group(2)), int(match.group(3))))
            expanded += [f"{match.group(1)}[{bit}]" for bit in range(low, high + 1)]
        elif name:
            expanded.append(name)
    return expanded


def read_liberty(path):
    """{cell: {pin or bus: {attribute: value}}} and the library's defaults."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL).replace("\\\n", " ")
    cells = {}
    defaults = {}
    stack = []
    position = 0
    while True:
        space = re.compile(r"\s*").match(text, position)
        position = space.end()
        if position >= len(text):
            break
        token = TOKEN.match(text, position)
        if not token:
            line = text.count("\n", 0, position) + 1
            fail(f"liberty: cannot read {path} at line {line}: {text[position:position + 40]!r}")
        position = token.end()
        if token.group("group"):
            kind = token.group("group_type")
            names = pin_names(token.group("group_names"))
            stack.append((kind, names))
            if kind == "cell":
                cells.setdefault(names[0], {})
        elif token.group("close"):
            if not stack:
                fail(f"liberty: {path} closes a group that was not opened")
            stack.pop()
        elif token.group("simple"):
            attribute = token.group("attribute")
            value = token.group("value").strip().strip('"')
            if len(stack) == 1 and attribute.startswith("default_max_"):
                defaults[attribute[len("default_"):]] = value
            elif len(stack) >= 3 and stack[1][0] == "cell" and stack[-1][0] in ("pin", "bus"):
                for name in stack[-1][1]:
                    cells[stack[1][1][0]].setdefault(name, {})[attribute] = value
    if stack:
        fail(f"liberty: {path} ends inside {stack[-1][0]}")
    return cells, defaults


def limit_table(paths):
    table = {}
    for path in paths:
        cells, defaults = read_liberty(path)
        for cell, pins in cells.items():
            table[cell] = (pins, defaults)
    return table


def pin_limit(table, master, mterm, attribute):
    """The pin's own limit, else its bus's, else the library's default."""
    if master not in table:
        fail(f"limits: no Liberty cell {master}")
    pins, defaults = table[master]
    bus = re.sub(r"\[\d+\]$", "", mterm)
    for source in (pins.get(mterm, {}), pins.get(bus, {}), defaults):
        if attribute in source:
            return float(source[attribute])
    fail(f"limits: {master}/{mterm} has no {attribute} and its library no default")


# Liberty limits of the model
# An output takes the limit of the cell that drives it, an input the
# smallest of the cells that it drives.

def model_limits(odb_path, library_paths):
    table = limit_table(library_paths)
    block = read_block(odb_path)
    supplies = {term.getName() for term in block.getBTerms() if term.getSigType() in ("POWER", "GROUND")}
    limits = {}
    missing = []
    for term in signal_terms(block):
        name = term.getName()
        if term.getIoType() == "OUTPUT":
            drivers = cell_pins(term, "OUTPUT")
            if len(drivers) != 1:
                missing.append(f"{name} (output, {len(drivers)} drivers)")
                continue
            master, mterm = drivers[0]
            limits[name] = ("max_capacitance", pin_limit(table, master.getName(), mterm.getName(), "max_capacitance"))
        else:
            loads = cell_pins(term, "INPUT")
            if not loads:
                missing.append(f"{name} ({term.getIoType().lower()}, no cell input)")
                continue
            limits[name] = ("max_transition", min(pin_limit(table, master.getName(), mterm.getName(), "max_transition")
                                                  for master, mterm in loads))
    if missing:
        fail(f"limits: {len(missing)} signal pins without a limit, first {missing[0]}")
    return limits, supplies


# write_timing_model lists the supply pins as inputs. They keep no limit.
def annotate_model(odb_path, model_path, library_paths):
    limits, supplies = model_limits(odb_path, library_paths)
    with open(model_path) as model:
        lines = model.read().split("\n")
    written = []
    pin = None
    for line in lines:
        written.append(line)
        match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', line)
        if match:
            pin = match.group(1)
        elif pin in supplies:
            pin = None
        elif pin is not None and re.match(r"\s*direction\s*:", line):
            if pin not in limits:
                fail(f"limits: model pin {pin} is not a signal pin of the database")
            attribute, value = limits.pop(pin)
            indent = re.match(r"\s*", line).group(0)
            written.append(f"{indent}{attribute} : {value:.4f};")
            pin = None
    if limits:
        fail(f"limits: {len(limits)} signal pins of the database are not in {model_path}, first {sorted(limits)[0]}")
    with open(model_path, "w") as model:
        model.write("\n".join(written))
    print(f"limits: {model_path}")


# Read-back checks

# The ports file gives each netlist port as NAME input|output, and each
# supply pin of the database as NAME supply.
def read_ports(path):
    with open(path) as handle:
        ports = [line.split() for line in handle if line.strip()]
    if not ports:
        fail(f"ports: {path} lists no port")
    return {name: direction for name, direction in ports}


def netlist_ports(ports):
    return sum(1 for direction in ports.values() if direction != "supply")


def check_lef(tech_path, lef_path, ports_path):
    import odb
    ports = read_ports(ports_path)
    db = odb.dbDatabase.create()
    odb.read_lef(db, tech_path)
    library = odb.read_lef(db, lef_path)
    masters = list(library.getMasters()) if library else []
    if len(masters) != 1:
        fail(f"lef: {lef_path} holds {len(masters)} macros")
    master = masters[0]
    pins = {mterm.getName(): mterm for mterm in master.getMTerms()}
    misses = []
    for name in sorted(set(ports) - set(pins)):
        misses.append(f"port {name} has no LEF pin")
    for name in sorted(set(pins) - set(ports)):
        misses.append(f"LEF pin {name} is no port of the netlist")
    supplies = {name for name, mterm in pins.items() if mterm.getSigType() in ("POWER", "GROUND")}
    for name in sorted(supplies ^ {name for name, direction in ports.items() if direction == "supply"}):
        misses.append(f"{name} is a supply in only one of the LEF and the database")
    signals = {name: mterm for name, mterm in pins.items() if name not in supplies}
    gates = diffusions = 0
    for name, mterm in sorted(signals.items()):
        direction = mterm.getIoType()
        if name in ports and direction.lower() != ports[name]:
            misses.append(f"{name} is {direction.lower()} in the LEF and {ports[name]} in the netlist")
        if direction == "INPUT":
            area = gate_area(mterm)
            if area is None or area <= 0:
                misses.append(f"input {name} has no ANTENNAGATEAREA")
            else:
                gates += 1
        elif direction == "OUTPUT":
            area = largest(mterm.getDiffArea())
            if area is None or area <= 0:
                misses.append(f"output {name} has no ANTENNADIFFAREA")
            else:
                diffusions += 1
        else:
            misses.append(f"{name} is {direction.lower()}")
    print(f"lef {lef_path}: {master.getName()}, {len(signals)} signal pins and {len(supplies)} supply pins, "
          f"{netlist_ports(ports)} netlist ports, {gates} inputs with a gate area, {diffusions} outputs with a diffusion area")
    for miss in misses[:10]:
        print(f"MISS lef: {miss}")
    if misses:
        fail(f"lef: {len(misses)} faults in {lef_path}")


def check_lib(model_path, ports_path, library_pins_path):
    ports = read_ports(ports_path)
    cells, _ = read_liberty(model_path)
    if len(cells) != 1:
        fail(f"lib: {model_path} holds {len(cells)} cells")
    cell, pins = next(iter(cells.items()))
    buses = {name for name in pins if any(other.startswith(name + "[") for other in pins)}
    bits = {name: attributes for name, attributes in pins.items() if name not in buses}
    with open(library_pins_path) as handle:
        read_back = {line.split()[0] for line in handle if line.strip()}
    misses = []
    for name in sorted(set(ports) - set(bits)):
        misses.append(f"port {name} has no Liberty pin")
    for name in sorted(set(bits) - set(ports)):
        misses.append(f"Liberty pin {name} is no port of the netlist")
    for name in sorted(set(bits) - read_back):
        misses.append(f"Liberty pin {name} was not found by OpenSTA")
    counts = {"max_transition": 0, "max_capacitance": 0}
    for name, attributes in sorted(bits.items()):
        if ports.get(name) == "supply":
            continue
        direction = attributes.get("direction")
        if direction is None:
            bus = re.sub(r"\[\d+\]$", "", name)
            direction = pins.get(bus, {}).get("direction")
        attribute = {"input": "max_transition", "output": "max_capacitance"}.get(direction)
        if attribute is None:
            misses.append(f"{name} has direction {direction}")
        elif attribute not in attributes:
            misses.append(f"{direction} {name} has no {attribute}")
        else:
            counts[attribute] += 1
    print(f"lib {model_path}: {cell}, {len(bits)} pins, {netlist_ports(ports)} netlist ports and {len(ports) - netlist_ports(ports)} supplies, "
          f"{len(read_back)} pin and bus names read back, "
          f"{counts['max_transition']} inputs with max_transition, {counts['max_capacitance']} outputs with max_capacitance")
    for miss in misses[:10]:
        print(f"MISS lib: {miss}")
    if misses:
        fail(f"lib: {len(misses)} faults in {model_path}")


def main():
    action, arguments = sys.argv[1], sys.argv[2:]
    if action == "antenna":
        annotate_lef(*arguments)
    elif action == "limits":
        annotate_model(arguments[0], arguments[1], arguments[2:])
    elif action == "check-lef":
        check_lef(*arguments)
    elif action == "check-lib":
        check_lib(*arguments)
    else:
        fail(f"pin_views: no action {action}")


if __name__ == "__main__":
    main()
