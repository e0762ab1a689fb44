#!/usr/bin/env python3
import argparse
import re
import sys

HEADER = ("*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW", "*DIVIDER", "*DELIMITER",
          "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT")
SHARED = ("*DESIGN_FLOW", "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT")
KEYWORD = re.compile(r"\*[A-Z_]+")
MAPPED = re.compile(r"\*(\d+)(.*)")


class Net:
    def __init__(self, name, total, line):
        self.name = name
        self.total = total
        self.line = line
        self.connections = []
        self.capacitors = []
        self.resistors = []


class Spef:
    def __init__(self, path):
        self.path = path
        self.header = {}
        self.header_lines = []
        self.names = {}
        self.ports = {}
        self.nets = []

    def fail(self, number, message):
        sys.exit(f"{self.path}:{number}: {message}")

    def number(self, token, number):
        try:
            return float(token)
        except ValueError:
            self.fail(number, f"value {token} is not a single number")

    def resolve(self, token, number):
        match = MAPPED.fullmatch(token)
        if not match:
            return token
        index = int(match.group(1))
        if index not in self.names:
            self.fail(number, f"no name map entry for *{index}")
        suffix = match.group(2)
        if suffix and not suffix.startswith(self.header["*DELIMITER"]):
            self.fail(number, f"name {token} cannot be parsed")
        return self.names[index] + suffix

    def read(self, keep):
        section = "header"
        net = None
        with open(self.path) as stream:
            for number, line in enumerate(stream, 1):
                fields = line.split()
                if not fields or fields[0].startswith("//"):
                    continue
                word = fields[0]
                keyword = KEYWORD.fullmatch(word) is not None

                if keyword and word in HEADER:
                    if section != "header":
                        self.fail(number, f"{word} after the header")
                    self.header[word] = " ".join(fields[1:])
                    self.header_lines.append(line.rstrip("\n"))
                elif word == "*NAME_MAP" and section == "header":
                    section = "names"
                elif word == "*PORTS" and section in ("header", "names"):
                    section = "ports"
                elif word == "*D_NET" and section in ("header", "names", "ports", "between"):
                    if len(fields) != 3:
                        self.fail(number, "*D_NET line cannot be parsed")
                    net = Net(self.resolve(fields[1], number), self.number(fields[2], number), number)
                    section = "net"
                elif word == "*CONN" and section == "net":
                    section = "connections"
                elif word == "*CAP" and section == "connections":
                    section = "capacitors"
                elif word == "*RES" and section in ("connections", "capacitors"):
                    section = "resistors"
                elif word == "*END" and section in ("connections", "capacitors", "resistors"):
                    if keep(net):
                        self.nets.append(net)
                    net = None
                    section = "between"
                elif word in ("*P", "*I") and section == "connections":
                    if len(fields) < 3 or fields[2] not in ("I", "O", "B"):
                        self.fail(number, f"connection cannot be parsed: {line.strip()}")
                    net.connections.append((word, self.resolve(fields[1], number), fields[2], fields[3:]))
                elif keyword or word.startswith("*") and section in ("header", "between"):
                    self.fail(number, f"unknown or misplaced section {word}")
                elif section == "names":
                    if len(fields) != 2 or not re.fullmatch(r"\*\d+", word):
                        self.fail(number, f"name map entry cannot be parsed: {line.strip()}")
                    self.names[int(word[1:])] = fields[1]
                elif section == "ports":
                    if len(fields) < 2 or fields[1] not in ("I", "O", "B"):
                        self.fail(number, f"port cannot be parsed: {line.strip()}")
                    self.ports[self.resolve(word, number)] = fields[1]
                elif section == "capacitors" and len(fields) in (3, 4) and word.isdigit():
                    nodes = [self.resolve(token, number) for token in fields[1:-1]]
                    net.capacitors.append((nodes, self.number(fields[-1], number), number))
                elif section == "resistors" and len(fields) == 4 and word.isdigit():
                    nodes = [self.resolve(token, number) for token in fields[1:3]]
                    net.resistors.append((nodes, self.number(fields[3], number), number))
                else:
                    self.fail(number, f"line cannot be parsed: {line.strip()}")
        if section != "between":
            sys.exit(f"{self.path}: ends inside a {section} section")
        for word in SHARED:
            if word not in self.header:
                sys.exit(f"{self.path}: no {word}")


class Nodes:
    def __init__(self, spef, net):
        self.spef = spef
        self.net = net
        self.delimiter = spef.header["*DELIMITER"]
        self.pins = {name for kind, name, _, _ in net.connections if kind == "*I"}
        self.ports = {name for kind, name, _, _ in net.connections if kind == "*P"}

    def kind(self, node):
        if node in self.pins:
            return "pin"
        if node in self.ports:
            return "port"
        head, _, tail = node.rpartition(self.delimiter)
        if head == self.net.name and tail.isdigit():
            return "internal"
        return None

    def own(self, node, number):
        kind = self.kind(node)
        if kind is None:
            self.spef.fail(number, f"node {node} does not belong to net {self.net.name}")
        return kind


def merge(top, slice_spef, net, copies, port_nets, pin_nets):
    divider = top.header["*DIVIDER"]
    delimiter = top.header["*DELIMITER"]
    nodes = Nodes(top, net)
    identifiers = [0]
    for names, _, _ in net.capacitors + net.resistors:
        for name in names:
            if nodes.kind(name) == "internal":
                identifiers.append(int(name.rpartition(delimiter)[2]))
    next_identifier = max(identifiers) + 1

    def internal():
        nonlocal next_identifier
        next_identifier += 1
        return f"{net.name}{delimiter}{next_identifier - 1}"

    # each slice pin becomes one internal node, shared with the slice's port
    joined = {}
    connections = []
    for kind, name, direction, rest in net.connections:
        if kind == "*I" and name.rpartition(delimiter)[0] in copies:
            joined[name] = internal()
        else:
            connections.append(" ".join([kind, name, direction] + rest))
    capacitance = {}
    resistors = []

    # coupling capacitors become grounded capacitance on this net's own node,
    # as OpenSTA's read_spef treats them by default
    def add(spef, local, rename, source):
        for names, value, number in source.capacitors:
            if len(names) == 1:
                local.own(names[0], number)
                own = names
            else:
                own = [name for name in names if local.kind(name)]
                if not own:
                    spef.fail(number, f"coupling capacitor touches no node of net {source.name}")
            for name in own:
                key = rename(name)
                capacitance[key] = capacitance.get(key, 0.0) + value
        for names, value, number in source.resistors:
            for name in names:
                local.own(name, number)
            resistors.append((rename(names[0]), rename(names[1]), value))

    add(top, nodes, lambda name: joined.get(name, name), net)
    total = net.total

    copy_nets = []
    for name in joined:
        copy, _, port = name.rpartition(delimiter)
        if (copy, port_nets[port]) not in copy_nets:
            copy_nets.append((copy, port_nets[port]))
    for copy, slice_net in copy_nets:
        local = Nodes(slice_spef, slice_net)
        renamed = {}
        for port in local.ports:
            other = pin_nets.get((copy, port), net.name)
            if other != net.name:
                sys.exit(f"slice net {slice_net.name} joins the top nets {net.name} and {other} in {copy}")
            renamed[port] = joined.get(f"{copy}{delimiter}{port}") or internal()

        def rename(name):
            if name not in renamed:
                if local.kind(name) == "pin":
                    renamed[name] = f"{copy}{divider}{name}"
                else:
                    renamed[name] = internal()
            return renamed[name]

        for kind, name, direction, rest in slice_net.connections:
            if kind == "*I":
                connections.append(" ".join([kind, rename(name), direction] + rest))
        add(slice_spef, local, rename, slice_net)
        total += slice_net.total

    lines = [f"*D_NET {net.name} {total:.9g}", "*CONN"] + connections + ["*CAP"]
    for index, (name, value) in enumerate(capacitance.items(), 1):
        lines.append(f"{index} {name} {value:.9g}")
    lines.append("*RES")
    for index, (first, second, value) in enumerate(resistors, 1):
        lines.append(f"{index} {first} {second} {value:.9g}")
    lines.append("*END")
    return lines, len(joined)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top")
    parser.add_argument("slice")
    parser.add_argument("output")
    parser.add_argument("--copies", nargs="+", required=True)
    arguments = parser.parse_args()

    top = Spef(arguments.top)
    slice_spef = Spef(arguments.slice)
    slice_spef.read(lambda net: any(kind == "*P" for kind, _, _, _ in net.connections))
    design = slice_spef.header.get("*DESIGN", "").strip('"')

    # top nets that touch a pin of a slice copy
    copies = set(arguments.copies)

    def boundary(net):
        delimiter = top.header["*DELIMITER"]
        return any(kind == "*I" and name.rpartition(delimiter)[0] in copies
                   for kind, name, _, _ in net.connections)

    top.read(boundary)
    for word in SHARED:
        if top.header[word] != slice_spef.header[word]:
            sys.exit(f"{word} differs: {top.header[word]} in {top.path}, "
                     f"{slice_spef.header[word]} in {slice_spef.path}")
    delimiter = top.header["*DELIMITER"]
    missing = copies - set(top.names.values())
    if missing:
        sys.exit(f"{top.path}: no instance {' '.join(sorted(missing))} in the name map")

    # port nets of the slice
    port_nets = {}
    for net in slice_spef.nets:
        for kind, name, direction, _ in net.connections:
            if kind != "*P":
                continue
            if name in port_nets:
                slice_spef.fail(net.line, f"port {name} on two nets")
            if slice_spef.ports.get(name) != direction:
                slice_spef.fail(net.line, f"port {name} ({direction}) is not in *PORTS as such")
            port_nets[name] = net

    # the top net at each slice pin
    pin_nets = {}
    for net in top.nets:
        for kind, name, direction, rest in net.connections:
            copy, _, port = name.rpartition(delimiter)
            if kind != "*I" or copy not in copies:
                continue
            if rest[:1] == ["*D"] and rest[1:2] != [design]:
                top.fail(net.line, f"{name} is a {rest[1]}, not the slice {design}")
            if port not in port_nets:
                top.fail(net.line, f"slice pin {name} has no port D_NET in {slice_spef.path}")
            if slice_spef.ports[port] != direction:
                top.fail(net.line, f"slice pin {name} is {direction} at the top, {slice_spef.ports[port]} in the slice")
            pin_nets[copy, port] = net.name
    for copy in sorted(copies):
        if not any(key[0] == copy for key in pin_nets):
            sys.exit(f"{top.path}: no net touches a pin of {copy}")
    for name in slice_spef.ports:
        if name not in port_nets:
            sys.exit(f"{slice_spef.path}: port {name} has no *P entry in any D_NET")

    output = open(arguments.output, "w")
    for line in top.header_lines:
        output.write(line + "\n")
    output.write("\n")
    joined_ports = 0
    for net in top.nets:
        lines, joined = merge(top, slice_spef, net, copies, port_nets, pin_nets)
        output.write("\n".join(lines) + "\n\n")
        joined_ports += joined
    output.close()
    print(f"stitch_spef: {len(top.nets)} top nets merged with {joined_ports} slice ports of "
          f"{len(copies)} copies into {arguments.output}")

if __name__ == "__main__":
    main()
