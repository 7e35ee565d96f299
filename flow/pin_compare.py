#!/usr/bin/env python3
"""Pins of two revisions of the block, compared edge by edge."""

import argparse
import re
import sys

# A LEF shape may lie this far from the DEF's, because the LEF is written in um
LEF_TOLERANCE = 0.005

SIDES = ("west", "east", "north", "south")
SUPPLY_USES = ("POWER", "GROUND")
DIRECTIONS = ("INPUT", "OUTPUT", "INOUT", "FEEDTHRU")
USES = ("SIGNAL", "POWER", "GROUND", "CLOCK", "TIEOFF", "ANALOG", "SCAN", "RESET")
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (-y, -x),
    "FE": lambda x, y: (y, x),
}
LEF_PIN_STATEMENTS = ("DIRECTION", "USE", "SHAPE", "TAPERRULE", "MUSTJOIN", "NETEXPR",
                      "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "PROPERTY")
NUMBER = r"-?\d+(?:\.\d+)?"
POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")


class InputError(Exception):
    pass


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = ""
        self.use = "SIGNAL"
        self.shapes = []

    @property
    def supply(self):
        return self.use in SUPPLY_USES

    @property
    def layer(self):
        return "+".join(sorted({layer for layer, box in self.shapes}))

    def box(self):
        return (min(box[0] for layer, box in self.shapes), min(box[1] for layer, box in self.shapes),
                max(box[2] for layer, box in self.shapes), max(box[3] for layer, box in self.shapes))


# DEF
def read_def(path):
    units = die = design = None
    pins = {}
    declared = None
    pin = None
    pending = []
    with open_input(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words:
                continue
            where = f"{path}:{number}"
            if declared is None:
                if words[0] == "DESIGN" and len(words) > 1:
                    design = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    points = [(int(x), int(y)) for x, y in POINT.findall(line)]
                    if len(points) != 2:
                        raise InputError(f"{where}: the die area is not a rectangle")
                    die = (*points[0], *points[1])
                elif words[0] == "PINS":
                    declared = int(words[1])
                continue
            if words[:2] == ["END", "PINS"]:
                break
            if pin is None and words[0] != "-":
                raise InputError(f"{where}: a pin record should start here: {line.strip()}")
            if pin is not None and words[0] != "+":
                raise InputError(f"{where}: not understood inside pin {pin.name}: {line.strip()}")
            if words[0] == "-":
                if len(words) < 2:
                    raise InputError(f"{where}: pin without a name")
                pin = Pin(words[1])
                if pin.name in pins:
                    raise InputError(f"{where}: pin {pin.name} appears twice")
                pins[pin.name] = pin
                pending = []
                words = words[2:]
                if words and words[0] not in ("+", ";"):
                    raise InputError(f"{where}: not understood after pin {pin.name}: {line.strip()}")
            closed = words[-1:] == [";"] or (words and words[-1].endswith(";"))
            text = " ".join(words).rstrip(";").strip()
            for item in filter(None, (part.strip() for part in text.split("+"))):
                read_def_item(item, pin, pending, where)
            if closed:
                if pending:
                    raise InputError(f"{where}: pin {pin.name} has shapes without a location")
                if not pin.shapes:
                    raise InputError(f"{where}: pin {pin.name} has no shape")
                pin = None
        else:
            if declared is None:
                raise InputError(f"{path}: no PINS section")
            raise InputError(f"{path}: the PINS section does not end")
    if pin is not None:
        raise InputError(f"{path}: pin {pin.name} is not closed with a semicolon")
    if design is None or units is None or die is None:
        raise InputError(f"{path}: no DESIGN, UNITS or DIEAREA ahead of the pins")
    if not pins:
        raise InputError(f"{path}: the PINS section is empty")
    if len(pins) != declared:
        raise InputError(f"{path}: PINS {declared} declared, {len(pins)} found")
    return {"path": path, "design": design, "units": units, "die": die, "pins": pins}


def read_def_item(item, pin, pending, where):
    words = item.split()
    key = words[0]
    if key == "NET" and len(words) == 2 or key == "SPECIAL" and len(words) == 1:
        return
    if key == "PORT" and len(words) == 1:
        if pending:
            raise InputError(f"{where}: pin {pin.name} has shapes without a location")
        return
    if key == "DIRECTION" and len(words) == 2 and words[1] in DIRECTIONS:
        pin.direction = words[1]
        return
    if key == "USE" and len(words) == 2 and words[1] in USES:
        pin.use = words[1]
        return
    match = re.fullmatch(r"LAYER (\S+)(?: MASK \d+)?(?: (?:SPACING|DESIGNRULEWIDTH) \d+)? "
                         r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", " ".join(words))
    if match:
        x0, y0, x1, y1 = (int(value) for value in match.groups()[1:])
        pending.append((match[1], (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
        return
    match = re.fullmatch(r"(?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", " ".join(words))
    if match and match[3] in ORIENTATIONS:
        x, y = int(match[1]), int(match[2])
        turn = ORIENTATIONS[match[3]]
        for layer, (x0, y0, x1, y1) in pending:
            corners = [turn(x0, y0), turn(x1, y1)]
            xs = [x + corner[0] for corner in corners]
            ys = [y + corner[1] for corner in corners]
            pin.shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
        pending.clear()
        return
    raise InputError(f"{where}: not understood inside pin {pin.name}: + {item}")


# LEF abstract
def read_lef(path, design):
    macro = size = None
    origin = (0.0, 0.0)
    pins = {}
    pin = layer = None
    part = "outside"
    with open_input(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.replace(";", " ; ").split()
            if not words or words[0].startswith("#"):
                continue
            where = f"{path}:{number}"
            key = words[0]
            if part == "outside":
                if key == "MACRO" and words[1:2] == [design]:
                    macro, part = design, "macro"
                continue
            if part == "macro":
                if key == "SIZE" and re.fullmatch(rf"SIZE ({NUMBER}) BY ({NUMBER}) ;", " ".join(words)):
                    size = (float(words[1]), float(words[3]))
                elif key == "ORIGIN" and len(words) == 4:
                    origin = (float(words[1]), float(words[2]))
                elif key == "PIN" and len(words) == 2:
                    pin = Pin(words[1])
                    if pin.name in pins:
                        raise InputError(f"{where}: pin {pin.name} appears twice")
                    pins[pin.name] = pin
                    part = "pin"
                elif key == "OBS":
                    part = "obstruction"
                elif key == "END" and words[1:2] == [design]:
                    break
                continue
            if part == "obstruction":
                if words == ["END"]:
                    part = "macro"
                continue
            if part == "pin":
                if key == "PORT" and len(words) == 1:
                    part, layer = "port", None
                elif key == "END" and words[1:] == [pin.name]:
                    if not pin.shapes:
                        raise InputError(f"{where}: pin {pin.name} has no shape")
                    part = "macro"
                elif key == "DIRECTION" and len(words) > 2:
                    pin.direction = words[1]
                elif key == "USE" and len(words) > 2:
                    pin.use = words[1]
                elif key not in LEF_PIN_STATEMENTS and not key.startswith("ANTENNA"):
                    raise InputError(f"{where}: not understood inside pin {pin.name}: {line.strip()}")
                continue
            if key == "LAYER" and len(words) >= 3:
                layer = words[1]
            elif key == "RECT" and re.fullmatch(rf"RECT(?: MASK \d+)?(?: ({NUMBER})){{4}} ;", " ".join(words)):
                if layer is None:
                    raise InputError(f"{where}: pin {pin.name} has a shape before its layer")
                x0, y0, x1, y1 = (float(value) for value in words[-5:-1])
                pin.shapes.append((layer, (min(x0, x1) + origin[0], min(y0, y1) + origin[1],
                                           max(x0, x1) + origin[0], max(y0, y1) + origin[1])))
            elif key == "CLASS" and len(words) == 3:
                pass
            elif words == ["END"]:
                part = "pin"
            else:
                raise InputError(f"{where}: not understood inside pin {pin.name}: {line.strip()}")
        else:
            if macro is None:
                raise InputError(f"{path}: no MACRO {design}")
            raise InputError(f"{path}: MACRO {design} does not end")
    if size is None:
        raise InputError(f"{path}: MACRO {design} has no SIZE")
    if not pins:
        raise InputError(f"{path}: MACRO {design} has no pins")
    return {"path": path, "size": size, "pins": pins}


def open_input(path):
    try:
        return open(path)
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")


# Side and position
# Positions are kept doubled, in database units, so that the centre of a
# shape stays an integer and compares exactly.
def place(pin, die):
    if pin.supply:
        return {"side": "supply", "layer": pin.layer, "shapes": len(pin.shapes)}
    die_x0, die_y0, die_x1, die_y1 = die
    x0, y0, x1, y1 = pin.box()
    gaps = {"west": x0 - die_x0, "east": die_x1 - x1, "north": die_y1 - y1, "south": y0 - die_y0}
    nearest = min(gaps.values())
    sides = [side for side in SIDES if gaps[side] == nearest]
    side = sides[0] if len(sides) == 1 and nearest >= 0 else "/".join(sides) if nearest >= 0 else "outside"
    along = y0 + y1 - 2 * die_y0 if side in ("west", "east") else x0 + x1 - 2 * die_x0
    sizes = sorted((layer, box[2] - box[0], box[3] - box[1]) for layer, box in pin.shapes)
    return {"side": side, "layer": pin.layer, "along": along, "gap": 2 * gaps.get(side, 0),
            "width": x1 - x0, "height": y1 - y0, "sizes": sizes}


# East pins are ranked among those on the east edge in both revisions, so that
# a pin gone from one revision is reported once and does not shift the rest.
def rank_east(places):
    kept = [name for name in places["A"] if places["A"][name]["side"] == "east"
            and places["B"].get(name, {}).get("side") == "east"]
    for spots in places.values():
        heights = sorted({spots[name]["along"] for name in kept})
        order = {height: index for index, height in enumerate(heights, 1)}
        for name in kept:
            spots[name]["order"] = order[spots[name]["along"]]


# DEF against LEF
def check_lef(revision, view, spots, abstract, problems):
    units = view["units"]
    die_x0, die_y0, die_x1, die_y1 = view["die"]
    width, height = (die_x1 - die_x0) / units, (die_y1 - die_y0) / units
    if max(abs(width - abstract["size"][0]), abs(height - abstract["size"][1])) > LEF_TOLERANCE:
        problems.append(f"LEF {revision}: SIZE {abstract['size'][0]:.3f} by {abstract['size'][1]:.3f}, "
                        f"the DEF's die is {width:.3f} by {height:.3f}")
    lef_die = (0, 0, round(abstract["size"][0] * units), round(abstract["size"][1] * units))
    disagreeing = set()
    for name in sorted(set(view["pins"]) | set(abstract["pins"])):
        if name not in abstract["pins"] or name not in view["pins"]:
            where = "DEF" if name in view["pins"] else "LEF"
            problems.append(f"LEF {revision}: pin {name} is only in the {where}")
            disagreeing.add(name)
            continue
        pin, lef_pin = view["pins"][name], abstract["pins"][name]
        def_shapes = sorted((layer, tuple((value - offset) / units for value, offset in
                                          zip(box, (die_x0, die_y0, die_x0, die_y0))))
                            for layer, box in pin.shapes)
        lef_shapes = sorted(lef_pin.shapes)
        rounded = Pin(name)
        rounded.use = lef_pin.use
        rounded.shapes = [(layer, tuple(round(value * units) for value in box)) for layer, box in lef_pin.shapes]
        def_spot = spots[name]
        lef_spot = place(rounded, lef_die)
        reasons = []
        if def_spot["side"] != lef_spot["side"]:
            reasons.append(f"side {def_spot['side']} in the DEF, {lef_spot['side']} in the LEF")
        if pin.layer != lef_pin.layer:
            reasons.append(f"layer {pin.layer} in the DEF, {lef_pin.layer} in the LEF")
        if pin.direction != lef_pin.direction:
            reasons.append(f"direction {pin.direction} in the DEF, {lef_pin.direction} in the LEF")
        if len(def_shapes) != len(lef_shapes):
            reasons.append(f"{len(def_shapes)} shapes in the DEF, {len(lef_shapes)} in the LEF")
        else:
            offset = max(abs(a - b) for (_, def_box), (_, lef_box) in zip(def_shapes, lef_shapes)
                         for a, b in zip(def_box, lef_box))
            if offset > LEF_TOLERANCE:
                reasons.append(f"shape {offset:.3f} um away from the DEF's")
        if reasons:
            problems.append(f"LEF {revision}: pin {name}: " + ", ".join(reasons))
            disagreeing.add(name)
    return disagreeing


# Table
def describe(spot, units):
    if spot is None:
        return "absent"
    if spot["side"] == "supply":
        return f"{spot['shapes']} shape{'s' if spot['shapes'] > 1 else ''}"
    axis = "y" if spot["side"] in ("west", "east") else "x"
    text = (f"{axis} {spot['along'] / 2 / units:.3f} edge {spot['gap'] / 2 / units:.3f} "
            f"size {spot['width'] / units:.3f}x{spot['height'] / units:.3f}")
    return f"#{spot['order']} {text}" if "order" in spot else text


def differences(first, second, pin_first, pin_second):
    if first is None or second is None:
        return ["only in " + ("B" if first is None else "A")]
    found = []
    if first["side"] != second["side"]:
        found.append("side")
    if first["layer"] != second["layer"]:
        found.append("layer")
    if pin_first.direction != pin_second.direction:
        found.append("direction")
    if first["side"] == second["side"] and first["side"] in ("west", "north", "south"):
        if first["along"] != second["along"]:
            found.append("position")
        if first["gap"] != second["gap"]:
            found.append("edge distance")
    if first["side"] == second["side"] == "east":
        if first.get("order") != second.get("order"):
            found.append("order")
        if first["along"] != second["along"]:
            found.append("height")
        if first["gap"] != second["gap"]:
            found.append("edge distance")
    if "sizes" in first and "sizes" in second and first["sizes"] != second["sizes"]:
        found.append("size")
    if first["side"] == second["side"] and first["side"] not in SIDES + ("supply",):
        found.append("no single edge")
    return found


def merged(first, second):
    values = [value for value in (first, second) if value is not None]
    return values[0] if len(set(values)) == 1 else "/".join(values)


def table_order(places, name):
    spot = places["A"].get(name) or places["B"][name]
    side = SIDES.index(spot["side"]) if spot["side"] in SIDES else len(SIDES)
    return side, spot.get("along", 0), name


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--a", nargs=2, required=True, metavar=("DEF", "LEF"), help="revision A")
    parser.add_argument("--b", nargs=2, required=True, metavar=("DEF", "LEF"), help="revision B")
    arguments = parser.parse_args()

    # Inputs
    unreadable = []
    views, abstracts = {}, {}
    for revision, (def_path, lef_path) in (("A", arguments.a), ("B", arguments.b)):
        for kind, path in (("DEF", def_path), ("LEF", lef_path)):
            try:
                if kind == "DEF":
                    views[revision] = read_def(path)
                else:
                    abstracts[revision] = read_lef(path, views[revision]["design"])
            except InputError as error:
                unreadable.append(f"cannot read {kind} {revision}: {error}")
            except (ValueError, IndexError) as error:
                unreadable.append(f"cannot read {kind} {revision}: {path}: {error}")
            if revision not in views:
                break
    if len(views) == 2 and views["A"]["units"] != views["B"]["units"]:
        unreadable.append(f"DEF units differ: {views['A']['units']} and {views['B']['units']} per um")
    if unreadable:
        for problem in unreadable:
            print(problem)
        print(f"pin-compare: FAIL, {len(unreadable)} unreadable input{'s' if len(unreadable) > 1 else ''}")
        return 1

    # Positions
    units = views["A"]["units"]
    places, disagreeing = {}, {}
    lef_problems = []
    for revision, view in views.items():
        places[revision] = {name: place(pin, view["die"]) for name, pin in view["pins"].items()}
        disagreeing[revision] = check_lef(revision, view, places[revision], abstracts[revision], lef_problems)
        die_x0, die_y0, die_x1, die_y1 = view["die"]
        print(f"revision {revision}: {view['path']} and {abstracts[revision]['path']}, "
              f"die {(die_x1 - die_x0) / units:.3f} by {(die_y1 - die_y0) / units:.3f} um, {len(view['pins'])} pins")

    # Die edges
    # Only the east edge may move. The pins are placed against the die edges,
    # so a moved west, south or north edge would carry its pins along unnoticed.
    edges = {"west": 0, "south": 1, "north": 3}
    moved = [f"die {edge} edge moved from {views['A']['die'][index] / units:.3f} to "
             f"{views['B']['die'][index] / units:.3f} um" for edge, index in edges.items()
             if views["A"]["die"][index] != views["B"]["die"][index]]
    for line in moved:
        print(line)
    print()

    # Comparison
    rank_east(places)
    names = sorted(set(places["A"]) | set(places["B"]), key=lambda name: table_order(places, name))
    rows = [("pin", "side", "layer", "revision A", "revision B", "verdict")]
    count = len(lef_problems) + len(moved)
    for name in names:
        first, second = places["A"].get(name), places["B"].get(name)
        pins = [views[revision]["pins"].get(name) for revision in "AB"]
        found = differences(first, second, *pins)
        count += len(found)
        found += [f"LEF {revision}" for revision in "AB" if name in disagreeing[revision]]
        rows.append((name, merged(*[spot and spot["side"] for spot in (first, second)]),
                     merged(*[spot and spot["layer"] for spot in (first, second)]),
                     describe(first, units), describe(second, units), ", ".join(found) or "kept"))
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    for row in rows:
        print("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    print()
    print("Positions are in um from the die's lower left corner, followed by the shape's distance from its edge")
    print("and its size. Every shape of a pin is compared in layer, width and height.")
    print("East pins carry their order from the south among the east pins of both revisions.")
    print("Supply pins are compared on their layer only.")

    # Verdict
    if lef_problems:
        print()
        print("\n".join(lef_problems))
    if count:
        print(f"pin-compare: FAIL, {count} difference{'s' if count > 1 else ''}")
        return 1
    print(f"pin-compare: PASS, {len(names)} pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
