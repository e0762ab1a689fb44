#!/usr/bin/env python3
"""Wires of the routed regular nets of a DEF, as wire-encoder steps for
flow/eco/splice_wires.tcl: path LAYER TYPE RULE, point X Y, point_ext X Y EXT,
via NAME and rect DX1 DY1 DX2 DY2, in the order that the DEF gives them."""

import argparse
import re
import sys

TOKEN = re.compile(r"\(|\)|;|[^\s();]+")


def net_entries(text):
    start = re.search(r"^NETS\s+\d+\s*;", text, re.M)
    end = re.search(r"^END NETS", text, re.M)
    if not start or not end:
        raise ValueError("no NETS section")
    body = text[start.end():end.start()]
    for entry in re.split(r"(?m)^\s*-\s+", body):
        if entry.strip():
            yield entry


def wire_steps(entry):
    tokens = TOKEN.findall(entry)
    name = tokens[0]
    rule = ""
    steps = []
    index = 1
    while index < len(tokens):
        token = tokens[index]
        if token == "+" and index + 1 < len(tokens) and tokens[index + 1] == "NONDEFAULTRULE":
            rule = tokens[index + 2]
            index += 3
            continue
        if token == "+" and index + 1 < len(tokens) and tokens[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            index = routing(tokens, index + 1, rule, steps)
            continue
        index += 1
    return name, steps


def routing(tokens, index, rule, steps):
    """steps of one ROUTED statement and its NEW parts; returns the index
    after them"""
    wire_type = tokens[index]
    index += 1
    while True:
        layer = tokens[index]
        index += 1
        path_rule = rule
        while tokens[index] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
            if tokens[index] == "TAPER":
                path_rule = ""
                index += 1
            elif tokens[index] == "TAPERRULE":
                path_rule = tokens[index + 1]
                index += 2
            else:
                raise ValueError(f"{tokens[index]} is not handled")
        steps.append(["path", layer, wire_type, path_rule])
        x = y = None
        while index < len(tokens) and tokens[index] not in ("NEW", "+", ";"):
            token = tokens[index]
            if token == "(":
                values = []
                index += 1
                while tokens[index] != ")":
                    values.append(tokens[index])
                    index += 1
                index += 1
                x = x if values[0] == "*" else int(values[0])
                y = y if values[1] == "*" else int(values[1])
                if len(values) == 3:
                    steps.append(["point_ext", x, y, int(values[2])])
                else:
                    steps.append(["point", x, y])
            elif token == "RECT":
                values = [int(tokens[index + 2 + offset]) for offset in range(4)]
                if tokens[index + 1] != "(" or tokens[index + 6] != ")":
                    raise ValueError("unreadable RECT")
                steps.append(["rect"] + values)
                index += 7
            elif token in ("VIRTUAL", "MASK"):
                raise ValueError(f"{token} is not handled")
            else:
                steps.append(["via", token])
                index += 1
        if index >= len(tokens) or tokens[index] != "NEW":
            return index
        index += 1


def tcl_word(value):
    text = str(value)
    return "{" + text + "}" if text == "" or re.search(r"[\s\[\]$\\{}]", text) else text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    with open(arguments.def_file) as source:
        text = source.read()
    count = 0
    with open(arguments.out, "w") as out:
        for entry in net_entries(text):
            name, steps = wire_steps(entry)
            if not steps:
                continue
            words = " ".join("{" + " ".join(tcl_word(value) for value in step) + "}" for step in steps)
            out.write(f"{{{name}}} {{{words}}}\n")
            count += 1
    print(f"def_wires: wires of {count} nets from {arguments.def_file}")


if __name__ == "__main__":
    try:
        main()
    except (ValueError, IndexError) as error:
        print(f"def_wires: {error}", file=sys.stderr)
        sys.exit(1)
