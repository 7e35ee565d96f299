"""Run-time copy of a macro's LEF whose input pins all state a gate area on their own layer."""

import argparse
import re
import sys

GATE = re.compile(r"^(\s*)ANTENNAGATEAREA\s+(\S+)(?:\s+LAYER\s+(\S+))?\s*;")
PORT_LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;")


def pins(lines):
    """Yields (name, first line, line after END) of each PIN."""
    start = name = None
    for number, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["PIN"] and len(words) == 2:
            start, name = number, words[1]
        elif start is not None and words == ["END", name]:
            yield name, start, number + 1
            start = name = None


def gate_areas(body):
    """[(line index, indent, area, layer or None)] and the pin's port layers."""
    areas, layers, in_port = [], set(), False
    for number, line in enumerate(body):
        words = line.split()
        if match := GATE.match(line):
            areas.append((number, match[1], match[2], match[3]))
        elif words[:1] == ["PORT"]:
            in_port = True
        elif in_port and words == ["END"]:
            in_port = False
        elif in_port and (match := PORT_LAYER.match(line)):
            layers.add(match[1])
    return areas, layers


def lacking(areas, layers):
    """True where the pin has gate areas and none of them applies on a port layer."""
    return bool(areas) and all(layer is not None and layer not in layers for _, _, _, layer in areas)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="the kit's LEF of the macro")
    parser.add_argument("copy", help="LEF to write")
    args = parser.parse_args()

    with open(args.source) as file:
        lines = file.readlines()

    # Pins whose gate joins only through a higher layer
    # The router's check honours the layer of ANTENNAGATEAREA and so charges no
    # wire on the pin's own layer to that gate, while sign-off's check applies
    # the gate area on every layer. The smallest stated area is added again on
    # the port layer, so the router counts at least what sign-off counts.
    added = {}
    names = []
    gated = 0
    for name, start, end in pins(lines):
        areas, layers = gate_areas(lines[start:end])
        if not areas:
            continue
        gated += 1
        if not layers:
            sys.exit(f"{args.source}: pin {name} has a gate area but no port layer")
        if lacking(areas, layers):
            if len(layers) > 1:
                sys.exit(f"{args.source}: pin {name} has ports on {', '.join(sorted(layers))}, expected one layer")
            _, indent, area, _ = min(areas, key=lambda entry: float(entry[2]))
            added[start + areas[0][0]] = f"{indent}ANTENNAGATEAREA {area} LAYER {next(iter(layers))} ;\n"
            names.append(name)
    if not gated:
        sys.exit(f"{args.source}: no pin has an ANTENNAGATEAREA")

    copy = []
    for number, line in enumerate(lines):
        if number in added:
            copy.append(added[number])
        copy.append(line)

    # Read back
    for name, start, end in pins(copy):
        if lacking(*gate_areas(copy[start:end])):
            sys.exit(f"{args.copy}: pin {name} still has no gate area on its port layer")

    with open(args.copy, "w") as file:
        file.writelines(copy)
    print(f"{args.copy}: gate area added on the port layer of {len(added)} of {gated} pins: {' '.join(names)}")


if __name__ == "__main__":
    main()
