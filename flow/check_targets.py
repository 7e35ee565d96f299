#!/usr/bin/env python3
"""Floorplan and scan targets, checked on a placed DEF."""

import argparse
import glob
import os
import re
import sys
from collections import Counter

# Targets of the specification
ASPECT = 1.6
ASPECT_TOLERANCE = 0.05
MACRO_COUNTS = {"ring_master": 8, "store_master": 5}
PIN_RULES = [
    (r"core_clk|ring_clk|core_rst_n|ring_rst_n|scan_.*", "south", "Metal4"),
    (r"s_axis_.*", "west", "Metal3"),
    (r"m_axis_.*", "east", "Metal3"),
    (r"ring_(in|out)_.*", "north", "Metal4"),
]
PIN_FREE_SHARE = 1 / 8
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
GRID_LAYERS = ["Metal1", "Metal5", "TopMetal1"]
CHIP_LAYER = "TopMetal2"
CHAINS = 9
RING_CHAIN = 8
SCAN_FLOP = "sg13g2_sdfrbpq_"
# A chain boundary moves by one flop to keep a synchronizer pair whole, so every
# core chain lies within a pair of the mean length.
SYNC_PAIR = 2

ORIENTATIONS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MYR90", "FE": "MXR90"}

failures = []


def fail(item, text):
    failures.append(f"FAIL {item}: {text}")


def stop(text):
    raise SystemExit(f"FAIL input: {text}\ncheck-targets: could not run")


def show(item, text):
    print(f"{item:<14} {text}")


def some(names, count=4):
    names = sorted(names)
    return ", ".join(names[:count]) + (" ..." if len(names) > count else "")


# Kit views
def read_lef(path, masters, vias, layers, sites):
    block = pin = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        key = words[0].upper()
        if block is None:
            if key in ("MACRO", "SITE", "VIA", "LAYER", "VIARULE", "NONDEFAULTRULE") and len(words) > 1:
                block = (key, words[1])
            elif key in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                block = (key, key)
            if key == "MACRO":
                masters[words[1]] = {"class": "", "size": (0.0, 0.0), "pins": {}}
            elif key == "VIA":
                vias[words[1]] = set()
            continue
        kind, name = block
        if key == "END" and words[1:2] == [name] and pin is None:
            block = None
        elif kind == "SITE" and key == "SIZE":
            sites[name] = (float(words[1]), float(words[3]))
        elif kind == "LAYER" and key == "TYPE" and words[1] == "ROUTING":
            layers.append(name)
        elif kind == "VIA" and key == "LAYER":
            vias[name].add(words[1])
        elif kind == "MACRO" and pin is not None:
            if key == "END" and words[1:2] == [pin]:
                pin = None
            elif key in ("DIRECTION", "USE"):
                masters[name]["pins"][pin][key.lower()] = words[1]
            elif key == "RECT":
                masters[name]["pins"][pin]["y"].append((float(words[2]) + float(words[4])) / 2)
        elif kind == "MACRO" and key == "PIN":
            pin = words[1]
            masters[name]["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL", "y": []}
        elif kind == "MACRO" and key == "CLASS":
            masters[name]["class"] = " ".join(words[1:])
        elif kind == "MACRO" and key == "SIZE":
            masters[name]["size"] = (float(words[1]), float(words[3]))


def read_settings(folder):
    values = {}
    for path in sorted(glob.glob(os.path.join(folder, "*.tcl"))):
        for line in open(path):
            found = re.match(r"\s*set\s+(\w+)\s+(\S.*?)\s*$", line)
            if found:
                values[found.group(1)] = found.group(2).strip("{}\"")
    return values


def setting(settings, name):
    if name not in settings:
        stop(f"the flow's settings give no {name}")
    return settings[name]


# Placed design
def read_def(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA (.*?);", text, re.M)
    if not units or not die:
        stop(f"{path} gives no units or die area")
    design = {"dbu": int(units.group(1)),
              "die": [tuple(map(int, point)) for point in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))],
              "rows": re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)}
    for section in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        body = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.M | re.S)
        if body is None and section != "VIAS":
            stop(f"{path} has no {section} section")
        design[section] = [statement.split() for statement in re.split(r"\s;(?=\s)", body.group(1) if body else "")
                           if statement.strip().startswith("-")]
    return design


def placement(tokens):
    for index, token in enumerate(tokens):
        if token in ("PLACED", "FIXED", "COVER"):
            return token, int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5]
    return "UNPLACED", 0, 0, "N"


def turn(orient, x0, y0, x1, y1):
    """Rectangle about its origin under a DEF orientation."""
    (ax, ay), (bx, by) = ({"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
                           "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orient]
                          for x, y in ((x0, y0), (x1, y1)))
    return min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def wiring(tokens):
    """Layer and remaining words of each wire or via of a net."""
    entries = []
    for index, token in enumerate(tokens):
        if token in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(tokens):
            entries.append((tokens[index + 1], []))
        elif entries:
            entries[-1][1].append(token)
    return entries


def components(design, masters):
    dbu = design["dbu"]
    found = []
    for tokens in design["COMPONENTS"]:
        master = masters[tokens[2]]
        status, x, y, orient = placement(tokens)
        width, height = (round(size * dbu) for size in master["size"])
        box = turn(orient, 0, 0, width, height)
        found.append({"name": tokens[1], "master": tokens[2], "status": status, "orient": orient,
                      "box": (x, y, x + box[2] - box[0], y + box[3] - box[1]),
                      "macro": master["class"].startswith("BLOCK")})
    return found


# Outline and utilization
def check_outline(design, sites, masters, cells, args):
    dbu = design["dbu"]
    die = design["die"]
    if len(die) != 2:
        fail("outline", f"the die is a polygon of {len(die)} points, not a rectangle")
    width = (max(x for x, _ in die) - min(x for x, _ in die)) / dbu
    height = (max(y for _, y in die) - min(y for _, y in die)) / dbu
    show("outline", f"die {width:.2f} x {height:.2f} um, {width / height:.3f}:1 against {args.aspect} +- {ASPECT_TOLERANCE}")
    if width <= height:
        fail("outline", "the long side runs north-south")
    if abs(width / height - args.aspect) > ASPECT_TOLERANCE:
        fail("outline", f"aspect {width / height:.3f}:1 is outside {args.aspect} +- {ASPECT_TOLERANCE}")

    # The core is the extent of the rows
    boxes = []
    for site, x, y, columns, rows, step_x, step_y in design["rows"]:
        site_width, site_height = (round(size * dbu) for size in sites[site])
        boxes.append((int(x), int(y), int(x) + (int(columns) - 1) * int(step_x) + site_width,
                      int(y) + (int(rows) - 1) * int(step_y) + site_height))
    if not boxes:
        stop("the DEF has no rows")
    core = tuple(function(box[index] for box in boxes) for index, function in enumerate((min, min, max, max)))
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu ** 2
    show("core", f"{(core[2] - core[0]) / dbu:.2f} x {(core[3] - core[1]) / dbu:.2f} um, {core_area:.0f} um2")

    cell_area = macro_area = 0.0
    counted = left_out = 0
    for cell in cells:
        master = masters[cell["master"]]
        area = master["size"][0] * master["size"][1]
        if cell["macro"]:
            macro_area += area
        elif master["class"] in ("CORE SPACER", "CORE WELLTAP") or re.search(r"fill|decap|tap", cell["master"]):
            left_out += 1
        else:
            counted += 1
            cell_area += area
    utilization = 100 * (cell_area + macro_area) / core_area
    window = f"{args.utilization:g} +- {args.utilization_window:g} %"
    show("utilization", f"{utilization:.1f} % against {window} (command line), {counted} cells of {cell_area:.0f} um2 "
         f"and macros of {macro_area:.0f} um2, {left_out} fill, tap and decap cells left out")
    if abs(utilization - args.utilization) > args.utilization_window:
        fail("utilization", f"{utilization:.1f} % is outside {window}")
    return core


# Macros and halos
def check_macros(design, masters, settings, cells, core):
    dbu = design["dbu"]
    halo = float(setting(settings, "macro_halo")) * dbu
    east_edge = core[2] - float(setting(settings, "revision_b_east_shift")) * dbu
    wanted = {setting(settings, name): count for name, count in MACRO_COUNTS.items()}
    macros = [cell for cell in cells if cell["macro"]]
    counts = Counter(macro["master"] for macro in macros)
    show("macros", ", ".join(f"{counts[master]} {master}" for master in sorted(set(counts) | set(wanted))))
    for master in set(counts) | set(wanted):
        if counts[master] != wanted.get(master, 0):
            fail("macros", f"{counts[master]} {master}, where the floorplan has {wanted.get(master, 0)}")

    # Side of the signal pins in the macro's own view
    for macro in macros:
        pin_y = [y for pin in masters[macro["master"]]["pins"].values() if pin["use"] == "SIGNAL" for y in pin["y"]]
        pins_low = bool(pin_y) and sum(pin_y) / len(pin_y) < masters[macro["master"]]["size"][1] / 2
        macro["faces"] = "down" if pins_low != (macro["orient"] in ("S", "FS")) else "up"

    pairs = singles = 0
    channels = []
    for macro in sorted(macros, key=lambda macro: macro["name"]):
        name, box, orient = macro["name"], macro["box"], ORIENTATIONS[macro["orient"]]
        if macro["status"] != "FIXED":
            fail("macro", f"{name} is {macro['status'].lower()}, not fixed")
        if orient not in ("R0", "MX"):
            fail("macro", f"{name} is {orient}, not R0 or MX")
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
            fail("macro", f"{name} lies outside the core")
        if box[2] > east_edge:
            fail("macro", f"{name} ends at {box[2] / dbu:.1f} um, "
                 f"east of revision B's edge at {east_edge / dbu:.1f} um")

        # Room ahead of the pin edge, up to the next macro of the column or the core edge
        column = [other for other in macros
                  if other is not macro and other["box"][0] < box[2] and box[0] < other["box"][2]]
        if macro["faces"] == "down":
            facing = max((other for other in column if other["box"][3] <= box[1]),
                         key=lambda other: other["box"][3], default=None)
            room = box[1] - (facing["box"][3] if facing else core[1])
        else:
            facing = min((other for other in column if other["box"][1] >= box[3]),
                         key=lambda other: other["box"][1], default=None)
            room = (facing["box"][1] if facing else core[3]) - box[3]
        channels.append(room / dbu)
        if room < 2 * halo:
            fail("macro", f"{name} ({orient}) faces its pins {macro['faces']} to a gap of {room / dbu:.1f} um, "
                 f"not a channel")
        elif facing and facing["faces"] != macro["faces"]:
            pairs += 1
        else:
            singles += 1
    show("macro rows", f"{pairs // 2} face-to-face pairs and {singles} single, narrowest channel "
         f"{min(channels, default=0):.1f} um, east end {max((m['box'][2] for m in macros), default=0) / dbu:.1f} um "
         f"against revision B's edge at {east_edge / dbu:.1f} um (settings)")

    halos = [(macro["name"], (macro["box"][0] - halo, macro["box"][1] - halo,
                              macro["box"][2] + halo, macro["box"][3] + halo)) for macro in macros]
    inside = {name: [] for name, _ in halos}
    loose = [cell["name"] for cell in cells if cell["status"] == "UNPLACED"]
    if loose:
        fail("placement", f"{len(loose)} cells are not placed, such as {some(loose)}")
    for cell in cells:
        if not cell["macro"] and cell["status"] != "UNPLACED":
            for name, box in halos:
                if overlaps(cell["box"], box):
                    inside[name].append(cell["name"])
    show("halos", f"{halo / dbu:g} um (settings), {sum(map(len, inside.values()))} standard cells inside")
    for name, names in sorted(inside.items()):
        if names:
            fail("halo", f"{len(names)} standard cells inside the halo of {name}, such as {some(names)}")


# Pins
def check_pins(design):
    dbu = design["dbu"]
    x0, y0 = (min(point[axis] for point in design["die"]) for axis in (0, 1))
    x1, y1 = (max(point[axis] for point in design["die"]) for axis in (0, 1))
    free_x = x0 + (1 - PIN_FREE_SHARE) * (x1 - x0)
    sides = Counter()
    supply_layers = set()
    for tokens in design["PINS"]:
        name = tokens[1]
        shapes = []
        for index, token in enumerate(tokens):
            if token == "LAYER":
                start = tokens.index("(", index)
                shapes.append((tokens[index + 1], *map(int, tokens[start + 1:start + 3] + tokens[start + 5:start + 7])))
        if "USE" in tokens and tokens[tokens.index("USE") + 1] in ("POWER", "GROUND"):
            supply_layers |= {shape[0] for shape in shapes}
            continue
        status, x, y, orient = placement(tokens)
        rule = next((rule for rule in PIN_RULES if re.fullmatch(rule[0], name)), None)
        if rule is None:
            fail("pin", f"{name} has no side in the floorplan")
            continue
        if status == "UNPLACED" or not shapes:
            fail("pin", f"{name} is not placed")
            continue
        boxes = [turn(orient, *shape[1:]) for shape in shapes]
        left, bottom = min(box[0] for box in boxes) + x, min(box[1] for box in boxes) + y
        right, top = max(box[2] for box in boxes) + x, max(box[3] for box in boxes) + y
        edges = [edge for edge, touches in (("west", left <= x0), ("east", right >= x1),
                                            ("south", bottom <= y0), ("north", top >= y1)) if touches]
        layers = sorted({shape[0] for shape in shapes})
        sides[" and ".join(edges) or "inside"] += 1
        if edges != [rule[1]] or layers != [rule[2]]:
            fail("pin", f"{name} is on {' and '.join(edges) or 'no edge'} in {'/'.join(layers)}, "
                 f"not {rule[1]} in {rule[2]}")
        if rule[1] in ("north", "south") and right > free_x:
            fail("pin", f"{name} reaches x = {right / dbu:.1f} um, in the east eighth kept free of pins")
    show("pins", ", ".join(f"{count} {side}" for side, count in sorted(sides.items()))
         + f", north and south edges free of pins from x = {free_x / dbu:.1f} um")
    return supply_layers


# Routing layers and power grid
def check_layers(design, vias, layers, settings, flow, supply_layers):
    for tokens in design["VIAS"]:
        vias[tokens[1]] = {word for word in tokens if word in layers}

    signal = setting(settings, "signal_layers")
    commands = []
    for path in sorted(glob.glob(os.path.join(flow, "*.tcl"))):
        for line in open(path):
            if line.strip().startswith("set_routing_layers"):
                commands += [(os.path.basename(path), value)
                             for value in re.findall(r"-(?:signal|clock)\s+(\S+)", line)]
    if not commands:
        fail("layers", "no script of the flow sets the routing layers")
    for script, value in commands:
        first, _, last = (settings.get(value[1:], value) if value.startswith("$") else value).partition("-")
        if first not in layers or (last or first) not in layers:
            fail("layers", f"{script} routes on {value}, which names no routing layers")
        elif any(layer not in SIGNAL_LAYERS for layer in layers[layers.index(first):layers.index(last or first) + 1]):
            fail("layers", f"{script} routes on {value}, beyond {SIGNAL_LAYERS[0]}-{SIGNAL_LAYERS[-1]}")

    routed = set()
    for tokens in design["NETS"]:
        for layer, words in wiring(tokens):
            routed |= {layer}.union(*(vias.get(word, set()) for word in words))
    named = sorted({f"{settings.get(v[1:], v) if v.startswith('$') else v} for {s}" for s, v in commands})
    show("layers", f"signals on {', '.join(named)} (signal_layers {signal}), "
         f"routed nets on {', '.join(sorted(routed)) or 'no layer yet'}")
    if routed - set(SIGNAL_LAYERS):
        fail("layers", f"signal nets are routed on {', '.join(sorted(routed - set(SIGNAL_LAYERS)))}")

    wires, via_layers = set(), set()
    for tokens in design["SPECIALNETS"]:
        for layer, words in wiring(tokens):
            named = [word for previous, word in zip(words, words[1:])
                     if previous == ")" and re.fullmatch(r"[A-Za-z_]\w*", word) and word != "MASK"]
            if named and named[-1] not in vias:
                fail("grid", f"via {named[-1]} is defined nowhere")
            elif named:
                via_layers |= vias[named[-1]]
            else:
                wires.add(layer if layer != "Metal1" or "FOLLOWPIN" in words else "Metal1 straps")
        if CHIP_LAYER in tokens:
            via_layers.add(CHIP_LAYER)
    script = "".join(line for line in open(os.path.join(flow, "pdn.tcl")) if not line.lstrip().startswith("#"))
    stripes = set(re.findall(r"add_pdn_stripe\s.*-layer\s+(\S+)", script))
    top_via = max(via_layers, key=layers.index, default="none")
    show("grid", f"wires on {', '.join(sorted(wires))}, vias up to {top_via}, "
         f"supply pins on {', '.join(sorted(supply_layers))}, pdn.tcl stripes on {', '.join(sorted(stripes))}")
    for layer in GRID_LAYERS[1:]:
        if layer not in wires:
            fail("grid", f"no straps on {layer}")
    if wires - set(GRID_LAYERS) or stripes - set(GRID_LAYERS):
        fail("grid", f"straps on {', '.join(sorted((wires | stripes) - set(GRID_LAYERS)))}")
    if CHIP_LAYER in wires | via_layers | supply_layers or CHIP_LAYER in script:
        fail("grid", f"the block uses {CHIP_LAYER}, which belongs to the chip")


# Scan chains
def check_scan(design, masters, settings):
    gate = setting(settings, "clock_gate_master")
    instances = {tokens[1]: tokens[2] for tokens in design["COMPONENTS"]}
    directions = {tokens[1]: tokens[tokens.index("DIRECTION") + 1]
                  for tokens in design["PINS"] if "DIRECTION" in tokens}
    pin_net, port_net, drivers, loads = {}, {}, {}, {}
    for tokens in design["NETS"]:
        net = tokens[1]
        index = 2
        while index < len(tokens) and tokens[index] == "(":
            inst, pin = tokens[index + 1], tokens[index + 2]
            index = tokens.index(")", index) + 1
            if inst == "PIN":
                port_net[pin] = net
                inst, output = None, directions.get(pin) == "INPUT"
            else:
                pin_net[inst, pin] = net
                output = masters[instances[inst]]["pins"][pin]["direction"] == "OUTPUT"
            if output:
                drivers[net] = (inst, pin)
            else:
                loads.setdefault(net, []).append((inst, pin))

    # Buffers and inverters pass scan data, scan enable and clocks through
    single = {}
    for name, master in masters.items():
        signals = [(view["direction"], pin) for pin, view in master["pins"].items() if view["use"] == "SIGNAL"]
        if sorted(direction for direction, _ in signals) == ["INPUT", "OUTPUT"]:
            single[name] = dict(signals)

    def source(net, clock=False):
        seen = set()
        while net in drivers and net not in seen:
            seen.add(net)
            inst, pin = drivers[net]
            if inst is not None and instances[inst] in single:
                net = pin_net.get((inst, single[instances[inst]]["INPUT"]))
            elif inst is not None and clock and instances[inst] == gate:
                net = pin_net.get((inst, "CLK"))
            else:
                return inst, pin
        return None

    def describe(end):
        if end is None:
            return "an undriven net"
        return f"port {end[1]}" if end[0] is None else f"{end[0]}/{end[1]} ({instances[end[0]]})"

    flops = sorted(name for name, master in instances.items() if master.startswith(SCAN_FLOP))
    plain = [name for name, master in instances.items()
             if "CLK" in masters[master]["pins"] and not master.startswith(SCAN_FLOP) and master != gate
             and not masters[master]["class"].startswith("BLOCK")]
    if plain:
        fail("scan", f"{len(plain)} registers are not scan flops, such as {some(plain)}")
    domain = {}
    for flop in flops:
        end = source(pin_net.get((flop, "CLK")), clock=True)
        domain[flop] = end[1] if end and end[0] is None else describe(end)
    show("scan flops", f"{len(flops)}, " + ", ".join(f"{count} on {clock}" for clock, count in
                                                      sorted(Counter(domain.values()).items())))

    # Chains, traced back from each scan output
    chains = []
    for index in range(CHAINS):
        chain = []
        end = source(port_net.get(f"scan_out[{index}]"))
        while end and end[0] in domain and end[1] == "Q" and end[0] not in chain:
            chain.append(end[0])
            end = source(pin_net.get((end[0], "SCD")))
        if end != (None, f"scan_in[{index}]"):
            fail("scan chain", f"chain {index} meets {describe(end)} {len(chain)} flops back from scan_out[{index}]")
        chains.append(chain[::-1])
    member = Counter(flop for chain in chains for flop in chain)
    missing = set(flops) - set(member)
    repeated = [flop for flop, count in member.items() if count > 1]
    if missing:
        fail("scan chains", f"{len(missing)} scan flops are in no chain, such as {some(missing)}")
    if repeated:
        fail("scan chains", f"{len(repeated)} scan flops are in several chains, such as {some(repeated)}")

    core = [len(chain) for chain in chains[:RING_CHAIN]]
    mean = sum(core) / len(core)
    show("scan chains", f"{' '.join(map(str, core))} flops on core_clk (mean {mean:.1f}, each within {SYNC_PAIR}), "
         f"{' '.join(str(len(chain)) for chain in chains[RING_CHAIN:])} on ring_clk")
    for index, chain in enumerate(chains):
        clock = "ring_clk" if index == RING_CHAIN else "core_clk"
        strangers = [flop for flop in chain if domain[flop] != clock]
        if strangers:
            fail("scan chain", f"chain {index} holds {len(strangers)} flops not on {clock}, such as {some(strangers)}")
        if index < RING_CHAIN and abs(len(chain) - mean) >= SYNC_PAIR:
            fail("scan chain", f"chain {index} holds {len(chain)} flops, {len(chain) - mean:+.1f} from the mean")

    # A first stage is a flop fed by no register of its own clock whose output
    # reaches one data pin. The scan path itself is left out of the count.
    def functional_loads(net):
        found = []
        for inst, pin in loads.get(net, []):
            if inst is None:
                found += [] if pin.startswith("scan_out") else [(inst, pin)]
            elif instances[inst] in single:
                found += functional_loads(pin_net.get((inst, single[instances[inst]]["OUTPUT"])))
            elif pin != "SCD":
                found.append((inst, pin))
        return found

    def first_stage(flop):
        found = functional_loads(pin_net.get((flop, "Q")))
        if len(found) != 1 or found[0][1] != "D" or domain.get(found[0][0]) != domain[flop]:
            return False
        stack, seen = [pin_net.get((flop, "D"))], set()
        while stack:
            net = stack.pop()
            if net in seen or net not in drivers or drivers[net][0] is None:
                continue
            seen.add(net)
            inst = drivers[net][0]
            master = masters[instances[inst]]
            if domain.get(inst) == domain[flop]:
                return False
            if inst in domain or "CLK" in master["pins"] or master["class"].startswith("BLOCK"):
                continue
            stack += [pin_net.get((inst, pin)) for pin, view in master["pins"].items()
                      if view["direction"] == "INPUT" and view["use"] == "SIGNAL"]
        return True

    stages = Counter(domain[flop] for flop in flops if first_stage(flop))
    show("synchronizers", ", ".join(f"{count} first stages on {clock}" for clock, count in sorted(stages.items()))
         + ", checked at every chain end")
    for index, chain in enumerate(chains):
        if chain and first_stage(chain[-1]):
            fail("scan chain", f"chain {index} ends on the synchronizer first stage {chain[-1]}")

    enabled = [flop for flop in flops if source(pin_net.get((flop, "SCE"))) == (None, "scan_en")]
    show("scan enable", f"scan_en reaches {len(enabled)} of {len(flops)} scan flops")
    if len(enabled) != len(flops):
        fail("scan enable", f"{len(flops) - len(enabled)} scan flops are not enabled by scan_en, "
             f"such as {some(set(flops) - set(enabled))}")


def main():
    parser = argparse.ArgumentParser(description="Check a placed DEF against the floorplan and scan targets.")
    parser.add_argument("def_file")
    parser.add_argument("--utilization", type=float, required=True, help="target utilization in percent")
    parser.add_argument("--utilization-window", type=float, required=True,
                        help="allowed distance from the target in percentage points")
    parser.add_argument("--aspect", type=float, default=ASPECT, help="target width over height of the die")
    parser.add_argument("--flow", default="flow", help="folder of the flow's scripts and settings")
    parser.add_argument("--settings", help="folder of a revision's own settings, read after the flow's")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref"))
    args = parser.parse_args()

    settings = read_settings(os.path.join(args.flow, "settings"))
    if args.settings:
        if not os.path.isdir(args.settings):
            stop(f"{args.settings} is missing")
        settings |= read_settings(args.settings)
    lefs = [os.path.join(args.kit, "sg13g2_stdcell", "lef", name) for name in ("sg13g2_tech.lef", "sg13g2_stdcell.lef")]
    lefs += [os.path.join(args.kit, "sg13g2_sram", "lef", setting(settings, name) + ".lef") for name in MACRO_COUNTS]
    for path in lefs + [args.def_file, os.path.join(args.flow, "pdn.tcl")]:
        if not os.path.isfile(path):
            stop(f"{path} is missing")
    masters, vias, layers, sites = {}, {}, [], {}
    for path in lefs:
        read_lef(path, masters, vias, layers, sites)
    design = read_def(args.def_file)
    unknown = {tokens[2] for tokens in design["COMPONENTS"] if tokens[2] not in masters}
    if unknown:
        stop(f"no LEF view of {some(unknown)}")
    cells = components(design, masters)

    show("design", args.def_file)
    core = check_outline(design, sites, masters, cells, args)
    check_macros(design, masters, settings, cells, core)
    supply_layers = check_pins(design)
    check_layers(design, vias, layers, settings, args.flow, supply_layers)
    check_scan(design, masters, settings)

    for line in failures:
        print(line)
    print(f"check-targets: {len(failures)} failed" if failures else "check-targets: every target met")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
