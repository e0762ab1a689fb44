#!/usr/bin/env python3
"""Functional patch between two synthesized netlists of one level.

Registers, latches, clock gates and macros cut both netlists into
combinational logic. Their inputs, and the level's outputs, are compared with
the registers matched by name. Each point that
differs, and each register that only the new netlist has, gets its fan-in cone
from the new netlist, written as a Tcl file that flow/eco/functional_eco.tcl
applies to the layout."""

import argparse
import gzip
import hashlib
import random
import subprocess
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "tests", "scan"))
from netlist import NetlistError, read_netlist  # noqa: E402

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC|ICG)")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
CELL_PORTS = {}
CELL_FUNCTIONS = {}


class PatchError(Exception):
    pass


def read_cells(paths):
    """pin directions and output functions of each library cell, from Liberty"""
    cells = {}
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as source:
            text = source.read()
        for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M):
            name = match.group(1)
            following = re.search(r"^\s*cell\s*\(", text[match.end():], re.M)
            body = text[match.end():match.end() + following.start()] if following else text[match.end():]
            pins = {}
            for pin_match in re.finditer(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body, re.M):
                rest = body[pin_match.end():]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", rest)
                if not direction:
                    raise PatchError(f"{path}: pin {pin_match.group(1)} of {name} has no direction")
                pins[pin_match.group(1)] = direction.group(1)
                if direction.group(1) == "output":
                    function = re.match(r"(?:(?!\bpin\s*\().)*?\bfunction\s*:\s*\"([^\"]*)\"", rest, re.S)
                    if function:
                        functions[(name, pin_match.group(1))] = function.group(1)
            cells[name] = pins
    if not cells:
        raise PatchError("no cell in the Liberty files")
    return cells, functions


def register_key(name):
    """a register's name without the cell type that synthesis appends"""
    return REGISTER_SUFFIX.sub("", name)


class Level:
    """one synthesized netlist cut at its registers and macros"""

    def __init__(self, path, top, cells, work):
        # the netlist without Yosys's attributes, which the reader does not take
        with open(path) as source:
            text = re.sub(r"\(\*.*?\*\)", "", source.read(), flags=re.S)
        plain = os.path.join(work, os.path.basename(os.path.dirname(os.path.abspath(path))) + "_" + os.path.basename(path))
        with open(plain, "w") as out:
            out.write(text)
        modules = read_netlist(plain)
        if top not in modules:
            raise PatchError(f"{path}: no module {top}")
        self.module = module = modules[top]
        self.path = path
        self.combinational = []
        self.boundary = {}
        self.drivers = {}
        self.points = {}
        self.keys = {}

        inputs = [bit for port, direction in module.ports.items() if direction == "input" for bit in module.bits(port)]
        outputs = [bit for port, direction in module.ports.items() if direction == "output" for bit in module.bits(port)]
        for bit in inputs:
            self.drivers[module.net(bit)] = ("port", bit)

        # cells of the library drive their outputs; a macro's pin is an
        # output where nothing else drives its net
        macros = []
        for instance in module.instances:
            pins = cells.get(instance.master)
            if pins is None:
                macros.append(instance)
                continue
            sequential = bool(SEQUENTIAL.match(instance.master))
            key = register_key(instance.name) if sequential else instance.name
            if sequential:
                if key in self.keys:
                    raise PatchError(f"{path}: registers {self.keys[key].name} and {instance.name} share a name")
                self.keys[key] = instance
            else:
                self.combinational.append(instance)
            for pin, bits in instance.pins.items():
                if pin not in pins:
                    raise PatchError(f"{path}: {instance.master} has no pin {pin} ({instance.name})")
                for bit in bits:
                    if pins[pin] == "output":
                        net = module.net(bit)
                        if net in self.drivers:
                            raise PatchError(f"{path}: net {net} has two drivers")
                        self.drivers[net] = ("cell", instance, pin) if not sequential else ("boundary", key, pin)
                    elif sequential:
                        self.points[(key, pin)] = module.net(bit)
        for instance in macros:
            if instance.name in self.keys:
                raise PatchError(f"{path}: macro {instance.name} shares a register's name")
            self.keys[instance.name] = instance
            for pin, bits in instance.pins.items():
                for index, bit in enumerate(bits):
                    pin_bit = f"{pin}[{len(bits) - 1 - index}]" if len(bits) > 1 else pin
                    net = module.net(bit)
                    if net in self.drivers or net.startswith("1'b"):
                        self.points[(instance.name, pin_bit)] = net
                    else:
                        self.drivers[net] = ("boundary", instance.name, pin_bit)
        for bit in outputs:
            self.points[("", bit)] = module.net(bit)

    def source(self, net):
        """what drives a net: ('port', bit), ('boundary', key, pin),
        ('cell', instance, pin) or ('const', value)"""
        if net in ("1'b0", "1'b1"):
            return ("const", net[-1])
        driver = self.drivers.get(net)
        if driver is None:
            raise PatchError(f"{self.path}: net {net} has no driver")
        return driver

    def rename(self, key, name):
        """gives a register the key of another"""
        self.keys[name] = self.keys.pop(key)
        self.points = {((name if point[0] == key else point[0]), point[1]): net for point, net in self.points.items()}
        for net, driver in self.drivers.items():
            if driver[0] == "boundary" and driver[1] == key:
                self.drivers[net] = ("boundary", name, driver[2])

    def boundary_inputs(self):
        return {driver[1:] if driver[0] == "boundary" else ("", driver[1])
                for driver in self.drivers.values() if driver[0] in ("boundary", "port")}


def structure(level, net, memo):
    """a hash of the logic behind a net, over cell types, pins and the
    boundary signals that it reads"""
    stack = [net]
    while stack:
        current = stack[-1]
        if current in memo:
            stack.pop()
            continue
        driver = level.source(current)
        if driver[0] == "const":
            memo[current] = "const" + driver[1]
        elif driver[0] == "port":
            memo[current] = "port:" + driver[1]
        elif driver[0] == "boundary":
            memo[current] = "boundary:" + driver[1] + "/" + driver[2]
        else:
            instance, output = driver[1], driver[2]
            pins = CELL_PORTS[instance.master]
            inputs = [(pin, level.module.net(bits[0])) for pin, bits in sorted(instance.pins.items())
                      if pins[pin] == "input"]
            waiting = [input_net for pin, input_net in inputs if input_net not in memo]
            if waiting:
                stack.extend(waiting)
                continue
            text = instance.master + "/" + output + "(" + ",".join(f"{pin}={memo[input_net]}"
                                                                   for pin, input_net in inputs) + ")"
            memo[current] = hashlib.sha1(text.encode()).hexdigest()
        stack.pop()
    return memo[net]


def compile_function(text):
    """a Liberty function as a Python expression over bit-parallel words"""
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"value['\1']", expression)
    expression = re.sub(r"(?<![\w'])1(?![\w'])", "mask", expression)
    return compile(f"({expression}) & mask", text, "eval")


def simulate(level, patterns, mask, nets):
    """values of some nets, with the boundary signals set from patterns"""
    values = {"1'b0": 0, "1'b1": mask}
    compiled = {}
    stack = list(nets)
    while stack:
        current = stack[-1]
        if current in values:
            stack.pop()
            continue
        driver = level.source(current)
        if driver[0] == "port":
            values[current] = patterns[("", driver[1])]
        elif driver[0] == "boundary":
            values[current] = patterns[driver[1:]]
        else:
            instance, output = driver[1], driver[2]
            pins = CELL_PORTS[instance.master]
            inputs = {pin: level.module.net(bits[0]) for pin, bits in instance.pins.items() if pins[pin] == "input"}
            waiting = [net for net in inputs.values() if net not in values]
            if waiting:
                stack.extend(waiting)
                continue
            key = (instance.master, output)
            if key not in CELL_FUNCTIONS:
                raise PatchError(f"{instance.master} has no function for {output} ({instance.name})")
            if key not in compiled:
                compiled[key] = compile_function(CELL_FUNCTIONS[key])
            value = {pin: values[net] for pin, net in inputs.items()}
            values[current] = eval(compiled[key], {"value": value, "mask": mask})
        stack.pop()
    return values


def identifier(point):
    text = "/".join(point)
    return "p_" + re.sub(r"\W", "_", text)[:60] + "_" + hashlib.sha1(text.encode()).hexdigest()[:8]


def write_cut(level, name, inputs, outputs, path, prefix):
    """the cones of some points as a module whose inputs are register and
    macro outputs and the level's inputs. Cells and wires take a prefix of
    their own in each netlist, so that only the ports match by name."""
    module = level.module
    names = {}
    for net, driver in level.drivers.items():
        if driver[0] == "boundary":
            names[net] = identifier(driver[1:])
        elif driver[0] == "port":
            names[net] = identifier(("", driver[1]))

    def wire(net):
        if net in ("1'b0", "1'b1"):
            return net
        if net not in names:
            names[net] = f"{prefix}w{len(names)}"
        return names[net]

    cells, reads = cone(level, [level.points[point] for point in outputs])
    ports = [identifier(point) for point in inputs] + [f"{identifier(point)}" for point in outputs]
    lines = [f"module {name} ({', '.join(ports)});"]
    lines += [f"  input {identifier(point)};" for point in inputs]
    lines += [f"  output {identifier(point)};" for point in outputs]
    body = []
    for cell_name in sorted(cells):
        instance = cells[cell_name]
        connections = []
        for pin, bits in instance.pins.items():
            connections.append(f".{pin}({wire(level.module.net(bits[0]))})")
        body.append(f"  {instance.master} {prefix}c{len(body)} ({', '.join(connections)});")
    for point in outputs:
        body.append(f"  assign {identifier(point)} = {wire(level.points[point])};")
    declared = set(ports)
    lines += [f"  wire {value};" for value in sorted(set(names.values())) if value not in declared]
    lines += body
    lines.append("endmodule")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def prove(old, new, points, models, work):
    """points among those given that ABC's SAT sweeping proves equal in both
    netlists, from a miter of their cones"""
    inputs = sorted(old.boundary_inputs() | new.boundary_inputs())
    write_cut(old, "old_cut", inputs, points, os.path.join(work, "old_cut.v"), "old_")
    write_cut(new, "new_cut", inputs, points, os.path.join(work, "new_cut.v"), "new_")
    script = os.path.join(work, "miter.ys")
    with open(script, "w") as out:
        for path in models:
            out.write(f"read_verilog -noblackbox {path}\n")
        out.write(f"read_verilog {os.path.join(work, 'old_cut.v')}\n")
        out.write(f"read_verilog {os.path.join(work, 'new_cut.v')}\n")
        out.write("flatten old_cut new_cut\n")
        out.write("miter -equiv -flatten -make_outcmp old_cut new_cut miter\n")
        out.write("hierarchy -top miter\n")
        out.write("techmap\nopt_clean\nsetundef -zero\naigmap\nopt_clean\n")
        out.write(f"write_aiger -map {os.path.join(work, 'miter.map')} {os.path.join(work, 'miter.aig')}\n")
    log = os.path.join(work, "miter.log")
    if subprocess.run(["yosys", "-q", "-l", log, "-s", script], stdout=subprocess.DEVNULL,
                      stderr=subprocess.STDOUT).returncode != 0:
        raise PatchError(f"yosys failed on {script}, see {log}")
    swept = os.path.join(work, "swept.aig")
    abc_log = os.path.join(work, "abc.log")
    with open(abc_log, "w") as out:
        if subprocess.run(["yosys-abc", "-c", f"read_aiger {os.path.join(work, 'miter.aig')}; strash; "
                           f"fraig -C 100000; write_aiger -s {swept}"],
                          stdout=out, stderr=subprocess.STDOUT).returncode != 0:
            raise PatchError(f"ABC failed, see {abc_log}")
    outputs = {}
    with open(os.path.join(work, "miter.map")) as source:
        for line in source:
            fields = line.split()
            if fields and fields[0] == "output":
                outputs[int(fields[1])] = fields[3]
    with open(swept, "rb") as source:
        header = source.readline().split()
        if header[0] != b"aig":
            raise PatchError(f"{swept}: not an AIGER file")
        latches, count = int(header[3]), int(header[4])
        for _ in range(latches):
            source.readline()
        literals = [int(source.readline()) for _ in range(count)]
    by_name = {f"cmp_{identifier(point)}": point for point in points}
    proven = set()
    for index, literal in enumerate(literals):
        name = outputs.get(index)
        if name in by_name and literal == 1:
            proven.add(by_name[name])
        elif name not in by_name and name != "trigger":
            raise PatchError(f"{swept}: output {index} ({name}) is no compared point")
    return proven


def match_merged(old, new):
    """Synthesis keeps one register of a group of equal ones, and which one
    it keeps can differ between the netlists. A register that only the old
    netlist has takes the place of the one register that only the new
    netlist has with the same cell and the same name apart from its indices,
    so that the layout keeps its register. The comparison that follows
    judges the pair like any other."""
    missing = [key for key in old.keys if key not in new.keys and SEQUENTIAL.match(old.keys[key].master)]
    extra = [key for key in new.keys if key not in old.keys and SEQUENTIAL.match(new.keys[key].master)]
    renamed = []
    for key in missing:
        shape = re.sub(r"\[\d+\]", "[]", key)
        candidates = [other for other in extra
                      if re.sub(r"\[\d+\]", "[]", other) == shape and new.keys[other].master == old.keys[key].master]
        if len(candidates) == 1:
            extra.remove(candidates[0])
            new.rename(candidates[0], key)
            renamed.append((candidates[0], key))
    return renamed


def changed_points(old, new, width, seed, models, work):
    """points whose function differs. Where the logic behind a point has the
    same structure in both netlists, it is equal. Elsewhere both netlists
    are simulated on the same random words, evenly weighted and sparse and
    dense ones (an address decode differs at one value), and a point that
    ever differs is changed. The rest are proven equal by SAT sweeping, and
    a point that the proof leaves open is taken as changed."""
    old_points = set(old.points)
    new_points = set(new.points)
    removed = sorted(old_points - new_points)
    if removed:
        raise PatchError(f"the new netlist lacks {len(removed)} points of the old one, the first {removed[0]}")
    common = sorted(old_points & new_points)
    old_memo = {}
    new_memo = {}
    residual = [point for point in common
                if structure(old, old.points[point], old_memo) != structure(new, new.points[point], new_memo)]
    print(f"cones: {len(common)} points compared, {len(common) - len(residual)} of the same structure, "
          f"{len(residual)} simulated on {width} words")
    if not residual:
        return [], len(common)
    generator = random.Random(seed)
    part = width // 3
    mask = (1 << (3 * part)) - 1
    patterns = {}
    for point in sorted(old.boundary_inputs() | new.boundary_inputs()):
        even = generator.getrandbits(part)
        sparse = even
        dense = generator.getrandbits(part)
        for _ in range(4):
            sparse &= generator.getrandbits(part)
            dense |= generator.getrandbits(part)
        patterns[point] = even | (sparse << part) | (dense << (2 * part))
    old_values = simulate(old, patterns, mask, [old.points[point] for point in residual])
    new_values = simulate(new, patterns, mask, [new.points[point] for point in residual])
    differing = [point for point in residual if old_values[old.points[point]] != new_values[new.points[point]]]
    alike = [point for point in residual if point not in set(differing)]
    proven = prove(old, new, alike, models, work) if alike else set()
    unproven = [point for point in alike if point not in proven]
    print(f"cones: {len(differing)} points differ in simulation, {len(proven)} of the rest proven equal, "
          f"{len(unproven)} unproven and taken as changed")
    return sorted(differing + unproven), len(common)


def outputs_of(level):
    """the output port bits of a level"""
    module = level.module
    return {bit for port, direction in module.ports.items() if direction == "output" for bit in module.bits(port)}


def cone(level, roots):
    """combinational cells of the new netlist behind the root nets, and the
    boundary points that they read"""
    cells = {}
    reads = set()
    pending = list(roots)
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = level.source(net)
        if driver[0] == "cell":
            instance = driver[1]
            if instance.name not in cells:
                cells[instance.name] = instance
                pins = CELL_PORTS[instance.master]
                for pin, bits in instance.pins.items():
                    if pins[pin] == "input":
                        pending.append(level.module.net(bits[0]))
        elif driver[0] in ("boundary", "port"):
            reads.add(driver)
    return cells, reads



def tcl_quote(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description="functional patch between two synthesized netlists")
    parser.add_argument("--old", required=True, help="netlist that the layout was built from")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of the cells")
    parser.add_argument("--models", nargs="+", required=True, help="cell models (Verilog) for the proof")
    parser.add_argument("--words", type=int, default=3 << 18, help="random words simulated")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True, help="Tcl patch for flow/eco/functional_eco.tcl")
    arguments = parser.parse_args()

    os.makedirs(arguments.work, exist_ok=True)
    cells, functions = read_cells(arguments.liberty)
    CELL_PORTS.update(cells)
    CELL_FUNCTIONS.update(functions)
    os.makedirs(os.path.join(arguments.work, "old"), exist_ok=True)
    os.makedirs(os.path.join(arguments.work, "new"), exist_ok=True)
    old = Level(arguments.old, arguments.top, CELL_PORTS, os.path.join(arguments.work, "old"))
    new = Level(arguments.new, arguments.top, CELL_PORTS, os.path.join(arguments.work, "new"))

    renamed = match_merged(old, new)
    for key, name in renamed:
        print(f"cones: register {key} of the new netlist stands for {name} of the old one")
    changed, compared = changed_points(old, new, arguments.words, arguments.seed, arguments.models, arguments.work)
    added = sorted(key for key in new.keys if key not in old.keys)
    for key, pin in changed:
        if key == "":
            if pin not in outputs_of(new):
                raise PatchError(f"changed point port {pin}: only a register's D input or an output port can be patched")
            continue
        if not SEQUENTIAL.match(new.keys[key].master) or pin != "D":
            raise PatchError(f"changed point {key} {pin}: only a register's D input or an output port can be patched")
    for key in added:
        master = new.keys[key].master
        if not re.match(r"^DFFHQNx\d+_ASAP7_75t_[A-Z]+$", master):
            raise PatchError(f"new cell {new.keys[key].name} is a {master}: only rising-edge flip-flops can be added")
        clock = new.module.net(new.keys[key].pins["CLK"][0])
        if new.source(clock) != ("port", "clk"):
            raise PatchError(f"new flip-flop {new.keys[key].name} is not clocked from the clk port")

    roots = [new.points[point] for point in changed]
    roots += [new.points[(key, "D")] for key in added]
    cells, reads = cone(new, roots)

    # names in the layout: eco_ for cells and eco_net_ for nets
    nets = {}

    def net_reference(net):
        driver = new.source(net)
        if driver[0] == "const":
            return f"const {driver[1]}"
        if driver[0] == "port":
            return f"port {tcl_quote(driver[1])}"
        if driver[0] == "boundary":
            key, pin = driver[1], driver[2]
            return f"pin {tcl_quote(key)} {pin}"
        if net not in nets:
            nets[net] = f"eco_net_{len(nets)}"
        return f"net {nets[net]}"

    lines = ["# written by flow/eco/cones.py from", f"#   {arguments.old}", f"#   {arguments.new}",
             f"# {compared} points compared, {len(changed)} changed, {len(added)} registers added, "
             f"{len(cells)} cells in their cones"]
    lines += [f"# register {key} of the new netlist stands for {name}" for key, name in renamed]
    lines.append("set eco_flops {")
    for key in added:
        instance = new.keys[key]
        lines.append(f"  {{{tcl_quote(instance.name)} {tcl_quote(key)} {instance.master}}}")
    lines.append("}")
    lines.append("set eco_cells {")
    connections = []
    for name in sorted(cells):
        instance = cells[name]
        cell_name = "eco_" + re.sub(r"[^A-Za-z0-9_]", "_", name).strip("_")
        lines.append(f"  {{{cell_name} {instance.master}}}")
        for pin, bits in sorted(instance.pins.items()):
            connections.append(f"  {{{cell_name} {pin} {{{net_reference(new.module.net(bits[0]))}}}}}")
    lines.append("}")
    for key in added:
        instance = new.keys[key]
        connections.append(f"  {{{tcl_quote(instance.name)} D {{{net_reference(new.module.net(instance.pins['D'][0]))}}}}}")
        connections.append(f"  {{{tcl_quote(instance.name)} QN {{pin {tcl_quote(key)} QN}}}}")
    lines.append("set eco_connections {")
    lines += connections
    lines.append("}")
    lines.append("set eco_points {")
    for key, pin in changed:
        if key != "":
            lines.append(f"  {{{tcl_quote(key)} {pin} {{{net_reference(new.points[(key, pin)])}}}}}")
    lines.append("}")
    lines.append("set eco_ports {")
    for key, pin in changed:
        if key == "":
            lines.append(f"  {{{tcl_quote(pin)} {{{net_reference(new.points[(key, pin)])}}}}}")
    lines.append("}")
    with open(arguments.out, "w") as out:
        out.write("\n".join(lines) + "\n")

    print(f"cones: {compared} points compared, {len(changed)} changed, {len(added)} registers added, "
          f"{len(cells)} cells in their cones, {len(reads)} boundary signals read")
    for key, pin in changed:
        print(f"  changed {key} {pin}")
    for key in added:
        print(f"  added {new.keys[key].name}")


if __name__ == "__main__":
    try:
        main()
    except (PatchError, NetlistError) as error:
        print(f"cones: {error}", file=sys.stderr)
        sys.exit(1)
