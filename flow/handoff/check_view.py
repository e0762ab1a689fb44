"""Checks that a hand-off view is of the design and corner that it is named for,
and that a Liberty view times every signal pin that it does not declare untimed.

usage: check_view.py lef FILE --design NAME --netlist V --supply-layer LAYER
       check_view.py lib FILE --design NAME --corner ss|tt|ff [--untimed PATTERN]
       check_view.py gds FILE --design NAME [--block NAME=LEF]
"""
import argparse
import fnmatch
import gzip
import re
import sys

# nominal voltage and temperature of the kit's corners
CORNERS = {"ss": (0.63, 100.0), "tt": (0.70, 25.0), "ff": (0.77, 0.0)}


def fail(message):
    sys.exit(f"check_view.py: {message}")


def lef_macro(path, design):
    with open(path) as stream:
        text = stream.read()
    match = re.search(rf"^MACRO {re.escape(design)}\n(.*?)^END {re.escape(design)}", text, re.M | re.S)
    if not match:
        fail(f"{path} has no macro {design}")
    return match.group(1)


def lef_size(path, design):
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", lef_macro(path, design))
    if not size:
        fail(f"{path} gives {design} no size")
    return float(size.group(1)), float(size.group(2))


def netlist_ports(path, design):
    with open(path) as stream:
        text = stream.read()
    match = re.search(rf"^module {re.escape(design)}\b.*?^endmodule", text, re.M | re.S)
    if not match:
        fail(f"{path} has no module {design}")
    ports = set()
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);",
                                               match.group(0), re.M):
        for name in (name.strip() for name in names.split(",")):
            if width:
                high, low = (int(bit) for bit in width[1:-1].split(":"))
                ports.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
            else:
                ports.add(name)
    if not ports:
        fail(f"{path} gives {design} no ports")
    return ports


def check_lef(args):
    body = lef_macro(args.file, args.design)
    pins = {}
    for name, pin in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.M | re.S):
        use = re.search(r"USE (\w+)", pin)
        pins[name] = (use.group(1) if use else "SIGNAL", set(re.findall(r"LAYER (\S+) ;", pin)))
    signals = {name for name, (use, _) in pins.items() if use not in ("POWER", "GROUND")}
    ports = netlist_ports(args.netlist, args.design)
    if signals != ports:
        missing = sorted(ports - signals)[:5]
        extra = sorted(signals - ports)[:5]
        fail(f"{args.file} and {args.netlist} differ in pins: missing {missing}, not in the netlist {extra}")
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        if name not in pins or pins[name][0] != use:
            fail(f"{args.file} has no {use} pin {name}")
        if pins[name][1] != {args.supply_layer}:
            fail(f"{args.file}: {name} is on {' '.join(sorted(pins[name][1]))}, not on {args.supply_layer} alone")
    if not re.search(r"^  OBS\n", body, re.M):
        fail(f"{args.file} has no obstructions")
    width, height = lef_size(args.file, args.design)
    print(f"{args.file}: {args.design} {width} x {height} um, {len(signals)} signal pins, "
          f"supplies on {args.supply_layer}, obstructions")


# Liberty groups, closing braces and simple attributes. Strings and comments
# are matched whole to skip the braces inside them.
LIBERTY_TOKEN = re.compile(
    r'/\*.*?\*/|"(?:[^"\\]|\\.)*"'
    r'|(?<!\w)(\w+)\s*\(([^(){};"]*(?:"(?:[^"\\]|\\.)*"[^(){};"]*)*)\)\s*\{'
    r'|(\})'
    r'|(?<!\w)(\w+)\s*:\s*("(?:[^"\\]|\\.)*"|[^;\n{}"]*)', re.S)

CONSTRAINT_TYPES = ("setup_", "hold_", "recovery_", "removal_", "skew_", "non_seq_", "nochange_")

# write_timing_model writes the supply ports as plain input pins
SUPPLY_PINS = {"VDD", "VSS"}


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.children = []

    def first(self, name, default=None):
        return self.attributes.get(name, [default])[0]

    def groups(self, kind):
        return [child for child in self.children if child.kind == kind]


def liberty_names(text):
    return [name.strip().strip('"').replace("\\", "") for name in text.split(",") if name.strip()]


def parse_liberty(text, path):
    root = Group("file", [])
    stack = [root]
    for match in LIBERTY_TOKEN.finditer(text):
        kind, names, close, attribute, value = match.groups()
        if kind:
            group = Group(kind, liberty_names(names))
            stack[-1].children.append(group)
            stack.append(group)
        elif close:
            if len(stack) == 1:
                fail(f"{path} closes a group it never opened at offset {match.start()}")
            stack.pop()
        elif attribute:
            stack[-1].attributes.setdefault(attribute, []).append(value.strip().strip('"').replace("\\", ""))
    if len(stack) != 1:
        fail(f"{path} ends inside group {stack[-1].kind} ({', '.join(stack[-1].names)})")
    return root


def expand_bits(name):
    match = re.fullmatch(r"(.*)\[(\d+):(\d+)\]", name)
    if not match:
        return [name]
    first, last = int(match.group(2)), int(match.group(3))
    step = 1 if last >= first else -1
    return [f"{match.group(1)}[{bit}]" for bit in range(first, last + step, step)]


def bit_range(bus_types, bus, path):
    type_name = bus.first("bus_type")
    if type_name not in bus_types:
        fail(f"{path}: bus {bus.names[0]} has no type {type_name}")
    start, end = (int(bus_types[type_name].first(key, 0)) for key in ("bit_from", "bit_to"))
    step = 1 if end >= start else -1
    return [f"{bus.names[0]}[{bit}]" for bit in range(start, end + step, step)]


def cell_pins(library, cell, path):
    bus_types = {group.names[0]: group for owner in (library, cell) for group in owner.groups("type") if group.names}
    pins = {}

    def add(name, direction, bus, timing):
        entry = pins.setdefault(name, {"direction": direction, "bus": bus, "timing": []})
        entry["direction"] = direction or entry["direction"]
        entry["timing"].extend(timing)

    for group in cell.children:
        if group.kind == "pin" and not group.first("pg_type") and not set(group.names) & SUPPLY_PINS:
            for name in group.names:
                for bit in expand_bits(name):
                    add(bit, group.first("direction"), None, group.groups("timing"))
        elif group.kind == "bus":
            name = group.names[0]
            members = bit_range(bus_types, group, path)
            for bit in members:
                add(bit, group.first("direction"), name, group.groups("timing"))
            for member in group.groups("pin"):
                for member_name in member.names:
                    for bit in expand_bits(member_name):
                        if bit not in members:
                            fail(f"{path}: pin {bit} lies outside bus {name}")
                        add(bit, member.first("direction"), name, member.groups("timing"))
        elif group.kind == "bundle":
            fail(f"{path}: {cell.names[0]} has bundle {group.names[0]}, which this check does not read")
    for name, entry in pins.items():
        if entry["direction"] not in ("input", "output", "inout", "internal"):
            fail(f"{path}: pin {name} has direction {entry['direction']}")
    return {name: entry for name, entry in pins.items() if entry["direction"] != "internal"}


def related_pins(timing, bits_of):
    named = set()
    for key in ("related_pin", "related_bus_pins"):
        for value in timing.attributes.get(key, []):
            for name in value.split():
                named |= bits_of.get(name, set())
    return named


# a bus with every bit listed is named once
def pin_list(names, pins):
    names = set(names)
    buses = {}
    for name, entry in pins.items():
        if entry["bus"]:
            buses.setdefault(entry["bus"], set()).add(name)
    shown = []
    for bus, bits in sorted(buses.items()):
        if bits <= names:
            shown.append(f"{bus}[*]")
            names -= bits
    return ", ".join(sorted(shown + sorted(names)))


def check_arcs(args, library, cell):
    pins = cell_pins(library, cell, args.file)
    inputs = {name for name, entry in pins.items() if entry["direction"] in ("input", "inout")}
    outputs = {name for name, entry in pins.items() if entry["direction"] in ("output", "inout")}
    bits_of = {name: {name} for name in pins}
    for name, entry in pins.items():
        if entry["bus"]:
            bits_of.setdefault(entry["bus"], set()).add(name)
    constrained, launched, clocks, starts, unrelated = set(), set(), set(), set(), set()

    for name, entry in pins.items():
        for timing in entry["timing"]:
            kinds = timing.attributes.get("timing_type", ["combinational"])
            related = related_pins(timing, bits_of) & inputs - {name}
            if name in inputs and related and any(kind.startswith(CONSTRAINT_TYPES) for kind in kinds):
                constrained.add(name)
                clocks |= related
            elif name in outputs and not any(kind.startswith(CONSTRAINT_TYPES) for kind in kinds):
                if not related:
                    unrelated.add(name)
                    continue
                launched.add(name)
                if any(kind in ("rising_edge", "falling_edge") for kind in kinds):
                    clocks |= related
                else:
                    starts |= related

    timed = constrained | launched | clocks | starts
    matched = set()
    for pattern in args.untimed:
        found = {name for name, entry in pins.items() if name == pattern or fnmatch.fnmatchcase(name, pattern)
                 or fnmatch.fnmatchcase(entry["bus"] or "", pattern)}
        if not found:
            fail(f"{args.file}: --untimed {pattern} matches no signal pin of {args.design}")
        matched |= found

    missing = set(pins) - timed - matched
    if missing:
        # an arc related to the pin itself or to an output launches from no input
        note = f" (arcs relate to no input pin: {pin_list(unrelated & missing, pins)})" if unrelated & missing else ""
        fail(f"{args.file}: {len(missing)} of {len(pins)} signal pins of {args.design} carry no timing arc: "
             f"{pin_list(missing, pins)}{note}")
    exempt = matched - timed
    print(f"{args.file}: {len(timed)} of {len(pins)} signal pins timed (clock inputs {len(clocks)}, "
          f"inputs with setup or hold {len(constrained)}, other inputs with arcs to outputs "
          f"{len(starts - clocks - constrained)}, outputs {len(launched)})")
    if matched:
        print(f"{args.file}: {len(exempt)} pins exempt as untimed: {pin_list(exempt, pins) or 'none'}")
    if matched & timed:
        print(f"{args.file}: {len(matched & timed)} pins declared untimed carry arcs: "
              f"{pin_list(matched & timed, pins)}")


def check_lib(args):
    opener = gzip.open if args.file.endswith(".gz") else open
    with opener(args.file, "rt") as stream:
        text = stream.read()
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
    temperature = re.search(r"nom_temperature\s*:\s*(-?[\d.]+)", text)
    if not voltage or not temperature:
        fail(f"{args.file} gives no nominal voltage or temperature")
    expected = CORNERS[args.corner]
    found = (float(voltage.group(1)), float(temperature.group(1)))
    if found != expected:
        fail(f"{args.file} is at {found[0]} V and {found[1]} C, the {args.corner} corner at {expected[0]} V "
             f"and {expected[1]} C")
    libraries = parse_liberty(text, args.file).groups("library")
    if len(libraries) != 1:
        fail(f"{args.file} holds {len(libraries)} libraries, 1 expected")
    cells = [cell for cell in libraries[0].groups("cell") if cell.names == [args.design]]
    if not cells:
        fail(f"{args.file} has no cell {args.design}")
    print(f"{args.file}: {args.design} at {found[0]} V, {found[1]} C")
    check_arcs(args, libraries[0], cells[0])


def check_gds(args):
    import klayout.db

    layout = klayout.db.Layout()
    layout.read(args.file)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.design]:
        fail(f"{args.file} has top cells {tops}, not {args.design} alone")
    for block in args.block:
        name, _, lef = block.partition("=")
        cell = layout.cell(name)
        if cell is None or cell.is_empty():
            fail(f"{args.file} holds no layout of {name}")
        box = cell.dbbox()
        width, height = lef_size(lef, name)
        # the drawing may stop short of the outline, never pass it
        if box.width() > width + 0.001 or box.height() > height + 0.001 or box.width() < 0.9 * width:
            fail(f"{name} in {args.file} is {box.width():.3f} x {box.height():.3f} um, its LEF {width} x {height}")
        print(f"{args.file}: {name} merged, {box.width():.3f} x {box.height():.3f} um")
    print(f"{args.file}: top cell {args.design}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["lef", "lib", "gds"])
    parser.add_argument("file")
    parser.add_argument("--design", required=True)
    parser.add_argument("--netlist")
    parser.add_argument("--supply-layer")
    parser.add_argument("--corner", choices=sorted(CORNERS))
    parser.add_argument("--block", action="append", default=[])
    parser.add_argument("--untimed", action="append", default=[], metavar="PATTERN")
    args = parser.parse_args()
    if args.kind == "lef":
        if not args.netlist or not args.supply_layer:
            fail("lef needs --netlist and --supply-layer")
        check_lef(args)
    elif args.kind == "lib":
        if not args.corner:
            fail("lib needs --corner")
        check_lib(args)
    else:
        check_gds(args)


if __name__ == "__main__":
    main()
