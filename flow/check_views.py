#!/usr/bin/env python3
"""Hand-off views of the routed block, read back as a user of them would."""

import argparse
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys

import klayout.db

from check_targets import PIN_FREE_SHARE, PIN_RULES

ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYER = "TopMetal1"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
# Outputs whose clock-to-output is compared across the corners
ARCS = [("core_clk", "m_axis_tvalid"), ("ring_clk", "ring_out_valid")]
# Output load of the constraints, in pF
LOAD = 0.02
# Timers that read the netlist back, and the path group of the output ports
TIMERS = ["layout", "open"]
OUTPUT_GROUP = "output_ports"

failures = []


def fail(item, text):
    failures.append(f"FAIL {item}: {text}")


def show(item, text):
    print(f"{item:<16} {text}")


def some(names, count=4):
    names = [str(name) for name in sorted(names)]
    return ", ".join(names[:count]) + (" ..." if len(names) > count else "")


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# Core of the routed design, the extent of its rows, which abut
def routed_core(path):
    dbu = None
    rows = []
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            dbu = int(line.split()[3])
        elif line.startswith("ROW "):
            words = line.split()
            rows.append((int(words[3]), int(words[4]), int(words[3]) + int(words[7]) * int(words[11])))
        elif line.startswith("COMPONENTS"):
            break
    if not dbu or len(rows) < 2:
        raise SystemExit(f"FAIL def: {path} gives no units or rows\ncheck-views: could not run")
    heights = sorted({y for x, y, end in rows})
    height = min(upper - lower for lower, upper in zip(heights, heights[1:]))
    box = (min(row[0] for row in rows), heights[0], max(row[2] for row in rows), heights[-1] + height)
    return [value / dbu for value in box]


# Ports of the RTL top, bit by bit
def rtl_ports(files, top):
    for path in files:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
        match = re.search(rf"\bmodule\s+{top}\b\s*(#\s*\(.*?\)\s*)?\((.*?)\);", text, flags=re.S)
        if match:
            break
    else:
        raise SystemExit(f"check-views: no module {top} in the RTL")
    ports = {}
    declaration = re.compile(r"(input|output|inout)\s+(?:logic|wire)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)")
    for direction, msb, lsb, name in declaration.findall(match.group(2)):
        if msb:
            for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    return ports


def start(command, log, env):
    return subprocess.Popen(command, stdout=open(log, "w"), stderr=subprocess.STDOUT, text=True,
                            env={**os.environ, **env}), log


def finish(job):
    process, log = job
    if process.wait():
        raise SystemExit(f"FAIL {process.args[-1]}: exit {process.returncode}, see {log}\ncheck-views: could not run")
    return open(log).read().splitlines()


def run(command, log, env):
    return finish(start(command, log, env))


def compare_ports(item, found, ports):
    missing = set(ports) - set(found)
    extra = set(found) - set(ports)
    turned = [name for name in set(ports) & set(found) if found[name] != ports[name]]
    if missing:
        fail(item, f"{len(missing)} ports of the RTL are missing, such as {some(missing)}")
    if extra:
        fail(item, f"{len(extra)} ports are not in the RTL, such as {some(extra)}")
    if turned:
        fail(item, f"{len(turned)} ports have another direction, such as {some(turned)}")
    return len(set(ports) & set(found)) - len(turned)


def check_abstract(lines, lef_text, ports, core):
    width = height = None
    pins = {}
    obstructions = {}
    for line in lines:
        words = line.split()
        if words[:1] == ["size"]:
            width, height = float(words[1]), float(words[2])
            if words[3] != "BLOCK":
                fail("lef", f"the macro's class is {words[3]}, not BLOCK")
        elif words[:1] == ["pin"]:
            pins.setdefault(words[1], {"direction": words[2].lower(), "use": words[3], "shapes": []})
            pins[words[1]]["shapes"].append((words[4], tuple(map(float, words[5:9]))))
        elif words[:1] == ["obstruction"]:
            obstructions.setdefault(words[1], []).append(tuple(map(float, words[2:6])))
    if width is None:
        raise SystemExit("FAIL lef: OpenROAD printed no size\ncheck-views: could not run")

    # Signal pins against the RTL, on their edges and layers
    signals = {name: pin["direction"] for name, pin in pins.items() if pin["use"] == "SIGNAL"}
    matched = compare_ports("lef pins", signals, ports)
    show("lef pins", f"{matched} of {len(ports)} RTL ports with their direction, {len(pins) - len(signals)} supply pins")
    placed = 0
    for name in signals:
        rule = next((rule for rule in PIN_RULES if re.fullmatch(rule[0], re.sub(r"\[\d+\]$", "", name))), None)
        shapes = pins[name]["shapes"]
        if rule is None or len(shapes) != 1:
            fail("lef edges", f"{name} has {len(shapes)} shapes" if rule else f"{name} has no edge in the plan")
            continue
        layer, (x0, y0, x1, y1) = shapes[0]
        edge = {x0 == 0: "west", x1 == width: "east", y0 == 0: "south", y1 == height: "north"}.get(True)
        if (edge, layer) != rule[1:]:
            fail("lef edges", f"{name} is on {layer} at the {edge or 'no'} edge, not on {rule[2]} at the {rule[1]}")
        elif edge in ("north", "south") and x1 > width * (1 - PIN_FREE_SHARE):
            fail("lef edges", f"{name} stands in the east eighth of the {edge} edge")
        else:
            placed += 1
    show("lef edges", f"{placed} signal pins on their planned edge and layer")

    # Antenna figures, which the top's router needs at the block's edge
    blocks = dict(re.findall(r"\n  PIN (\S+)\n(.*?)\n  END \1", lef_text, flags=re.S))
    bare = [name for name in signals
            if "ANTENNA" + ("GATE" if signals[name] == "input" else "DIFF") + "AREA" not in blocks.get(name, "")]
    if bare:
        fail("lef antenna", f"{len(bare)} pins give no gate or diffusion area, such as {some(bare)}")
    show("lef antenna", f"{len(signals) - len(bare)} of {len(signals)} signal pins with a gate or diffusion area")

    # Supply pins, the TopMetal1 straps over the whole core
    straps = []
    for name, use in SUPPLIES.items():
        pin = pins.get(name)
        if pin is None or pin["use"] != use:
            fail("lef supplies", f"{name} is {'missing' if pin is None else pin['use']}, not a {use} pin")
            continue
        layers = {layer for layer, box in pin["shapes"]}
        short = [box for layer, box in pin["shapes"] if box[1] > core[1] or box[3] < core[3]]
        if layers != {SUPPLY_LAYER}:
            fail("lef supplies", f"{name} has shapes on {some(layers)}, not on {SUPPLY_LAYER} alone")
        if short:
            fail("lef supplies", f"{len(short)} {name} straps do not span the core")
        straps += [(box[0], box[2] - box[0], name) for layer, box in pin["shapes"]]
    straps.sort()
    pitches = {round(b[0] - a[0], 3) for a, b in zip(straps, straps[1:])}
    widths = {round(strap[1], 3) for strap in straps}
    alternate = all(a[2] != b[2] for a, b in zip(straps, straps[1:]))
    if len(pitches) != 1 or not alternate:
        fail("lef supplies", f"the straps are not evenly spaced with VDD and VSS in turn (spacings {some(pitches)})")
    count = {name: sum(strap[2] == name for strap in straps) for name in SUPPLIES}
    show("lef supplies", f"{count['VDD']} VDD and {count['VSS']} VSS straps on {SUPPLY_LAYER}, "
         f"width {some(widths)} um, {some(pitches)} um apart, first at x = {straps[0][0] if straps else '-'} um")

    # Obstructions: the core blocked on every routing layer, the straps free
    covered = [layer for layer in ROUTING_LAYERS
               if any(box[0] <= core[0] and box[1] <= core[1] and box[2] >= core[2] and box[3] >= core[3]
                      for box in obstructions.get(layer, []))]
    if covered != ROUTING_LAYERS:
        fail("lef obstruct", f"the core is open on {some(set(ROUTING_LAYERS) - set(covered))}")
    hidden = [name for name, pin in pins.items() for layer, box in pin["shapes"]
              if any(overlaps(box, other) for other in obstructions.get(layer, []))]
    if hidden:
        fail("lef obstruct", f"{len(hidden)} pin shapes lie under an obstruction, such as {some(set(hidden))}")
    show("lef obstruct", f"core {' '.join(map(str, core))} blocked on {', '.join(covered) or 'no layer'}, "
         f"{sum(map(len, obstructions.values()))} rectangles on "
         f"{len(obstructions)} layers, {len(hidden)} pin shapes under them")
    return width, height


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", help="folder of the views")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--corners", nargs="+", required=True, help="corner names, slowest first")
    parser.add_argument("--modes", nargs="+", required=True, help="modes, each with its own SDC")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed DEF")
    parser.add_argument("--openroad", required=True, help="command line that runs an OpenROAD script")
    parser.add_argument("--layout-timer", required=True,
                        help="command line that runs the same script in the layout tool")
    parser.add_argument("--work", required=True, help="folder for the wrapper and the logs")
    parser.add_argument("--reference", required=True, help="the route stage's slack by mode and corner")
    parser.add_argument("--tolerance", type=float, default=0.01, help="slack difference allowed, in ns")
    parser.add_argument("--jobs", type=int, default=4, help="OpenROAD sessions at a time")
    args = parser.parse_args()

    design = json.load(open(args.design))
    top = design["top"]
    periods = {clock["port"]: clock["period_ns"] for clock in design["clocks"]}
    ports = rtl_ports(design["files"], top)
    views = args.views
    os.makedirs(args.work, exist_ok=True)
    openroad = shlex.split(args.openroad)
    env = {"DESIGN_TOP": top}
    missing = [name for name in [f"{top}.lef", f"{top}.v", f"{top}.gds"]
               + [f"{top}_{corner}.{kind}" for corner in args.corners for kind in ("lib", "spef")]
               + [f"{top}_{mode}.sdc" for mode in args.modes]
               if not os.path.isfile(os.path.join(views, name))]
    missing += [path for path in (args.def_file, args.reference) if not os.path.isfile(path)]
    if missing:
        raise SystemExit(f"FAIL views: missing {some(missing, 8)}\ncheck-views: could not run")
    show("RTL", f"{len(ports)} port bits of {top}")

    # LEF abstract
    lef = os.path.join(views, f"{top}.lef")
    lines = run(openroad + ["flow/read_abstract.tcl"], os.path.join(args.work, "read_abstract.log"),
                {**env, "VIEW_LEF": lef})
    width, height = check_abstract(lines, open(lef).read(), ports, routed_core(args.def_file))

    # Wrapper with the RTL's ports around one instance of the block
    wrapper = os.path.join(args.work, f"{top}_wrapper.v")
    buses = {}
    for name in ports:
        base, bit = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", name).groups()
        buses.setdefault(base, [ports[name], []])[1].append(int(bit) if bit else None)
    with open(wrapper, "w") as out:
        out.write(f"module {top}_wrapper ({', '.join(buses)});\n")
        for base, (direction, bits) in buses.items():
            out.write(f"  {direction} {f'[{max(bits)}:{min(bits)}] ' if bits[0] is not None else ''}{base};\n")
        out.write(f"  {top} u_block ({', '.join(f'.{base}({base})' for base in buses)});\nendmodule\n")

    # Trial top, which routes to every pin and joins the straps from above
    lines = run(openroad + ["flow/route_trial.tcl"], os.path.join(args.work, "route_trial.log"),
                {**env, "VIEW_LEF": lef, "VIEW_LIB": os.path.join(views, f"{top}_{args.corners[0]}.lib"),
                 "VIEW_WRAPPER": wrapper, "VIEW_WRAPPER_TOP": f"{top}_wrapper",
                 "VIEW_REPORT": os.path.join(args.work, "route_trial_drc.rpt")})
    trial = {}
    for line in lines:
        words = line.split()
        if words[:1] in (["supply"], ["violations"], ["antenna"]):
            trial[" ".join(words[:-1])] = int(words[-1])
        elif words[:1] == ["routed"]:
            trial["unrouted"] = int(words[2])
    if len(trial) != 5:
        raise SystemExit("FAIL trial top: the route printed no summary\ncheck-views: could not run")
    if trial["violations"] or trial["unrouted"]:
        fail("trial top", f"{trial['violations']} router violations and {trial['unrouted']} unrouted nets")
    for name in SUPPLIES:
        if not trial[f"supply {name}"]:
            fail("trial top", f"no via joins the {name} straps from TopMetal2")
    show("trial top", f"{len(ports)} pins routed with {trial['violations']} violations, "
         f"{trial['supply VDD']} VDD and {trial['supply VSS']} VSS via shapes onto the straps, "
         f"{trial['antenna']} nets over the antenna ratio")

    # Timing views, one session each
    arcs = " ".join(f"{clock} {periods[clock]} {output}" for clock, output in ARCS)
    figures = {}
    digests = {}
    for corner in args.corners:
        lib = os.path.join(views, f"{top}_{corner}.lib")
        text = open(lib, "rb").read()
        digests[corner] = hashlib.sha256(text).hexdigest()
        lines = run(openroad + ["flow/read_timing_view.tcl"], os.path.join(args.work, f"read_{corner}.log"),
                    {**env, "VIEW_LEF": lef, "VIEW_LIB": lib, "VIEW_WRAPPER": wrapper,
                     "VIEW_WRAPPER_TOP": f"{top}_wrapper", "VIEW_ARCS": arcs, "VIEW_LOAD": str(LOAD),
                     "VIEW_REPORT": os.path.join(args.work, f"arcs_{corner}.rpt")})
        found = {}
        for line in lines:
            words = line.split()
            if words[:1] == ["port"]:
                found[words[1]] = words[2]
            elif words[:1] == ["arc"]:
                figures[(corner, words[1], words[2], words[3])] = float(words[4])
        # A bus is listed whole and bit by bit
        found = {name: direction for name, direction in found.items()
                 if not any(other.startswith(name + "[") for other in found)}
        matched = compare_ports(f"lib {corner}", found, ports)
        voltage = re.search(rb"nom_voltage : ([\d.]+)", text)
        temperature = re.search(rb"nom_temperature : (-?[\d.]+)", text)
        named = re.fullmatch(r"\w+_(\d)p(\d+)V_(m?)(\d+)C", corner)
        if not (voltage and temperature and named
                and float(voltage.group(1)) == float(f"{named.group(1)}.{named.group(2)}")
                and float(temperature.group(1)) == float(("-" if named.group(3) else "") + named.group(4))):
            fail(f"lib {corner}", "the library's voltage and temperature are not those of its name")
        show(f"lib {corner}", f"{matched} of {len(ports)} RTL ports with their direction, "
             f"{float(voltage.group(1)) if voltage else '-'} V, {float(temperature.group(1)) if temperature else '-'} C")
    if len(set(digests.values())) != len(digests):
        fail("lib corners", "two corners' timing views are the same file")
    for clock, output in ARCS:
        for side in ("max", "min"):
            values = [figures.get((corner, clock, output, side)) for corner in args.corners]
            show(f"arc {side}", f"{clock} to {output}: " + ", ".join(
                f"{corner.split('_')[0]} {value:.4f} ns" for corner, value in zip(args.corners, values)))
            if any(a <= b for a, b in zip(values, values[1:])):
                fail("lib corners", f"{clock} to {output} ({side}) does not fall from the slow to the fast corner")

    # Netlist, constraints and parasitics, timed by the layout's timer as the
    # route stage timed them, and by the open timer group by group
    reference = {}
    for line in open(args.reference):
        match = re.match(r"(\w+)_(\w+)\s+setup\s+(-?[\d.]+) ns.*hold\s+(-?[\d.]+) ns", line)
        if match:
            reference[(match.group(1), match.group(2))] = (float(match.group(3)), float(match.group(4)))
    scenes = [(timer, mode, corner) for timer in TIMERS for mode in args.modes for corner in args.corners]
    commands = {"layout": shlex.split(args.layout_timer), "open": openroad}
    jobs = []
    for timer in TIMERS:
        batch_size = 1 if timer == "layout" else args.jobs
        chosen = [scene for scene in scenes if scene[0] == timer]
        for index in range(0, len(chosen), batch_size):
            batch = [(scene, start(commands[timer] + ["flow/read_netlist.tcl"],
                                   os.path.join(args.work, f"read_{timer}_{scene[1]}_{scene[2]}.log"),
                                   {**env, "VIEW_CORNER": scene[2].split("_")[0],
                                    "VIEW_NETLIST": os.path.join(views, f"{top}.v"),
                                    "VIEW_SDC": os.path.join(views, f"{top}_{scene[1]}.sdc"),
                                    "VIEW_SPEF": os.path.join(views, f"{top}_{scene[2]}.spef"),
                                    "VIEW_REPORT": os.path.join(args.work,
                                                                f"annotation_{timer}_{scene[1]}_{scene[2]}.rpt")}))
                     for scene in chosen[index:index + batch_size]]
            jobs += [(scene, finish(job)) for scene, job in batch]
    timed = {}
    for (timer, mode, corner), lines in jobs:
        found = {}
        dangling = loaded = 0
        slack = {}
        groups = {}
        for line in lines:
            words = line.split()
            if words[:1] == ["port"]:
                found[words[1]] = words[2]
            elif words[:1] == ["unannotated"]:
                loaded += int(words[2]) > 0
                dangling += int(words[2]) == 0
            elif words[:1] == ["slack"]:
                slack[words[1]] = float(words[2])
            elif words[:1] == ["group"]:
                groups[(words[1], words[2])] = float(words[3])
        short = corner.split("_")[0]
        item = f"{timer} timer {mode} {short}"
        if mode == args.modes[0] and corner == args.corners[0]:
            matched = compare_ports(f"netlist, {timer} timer", found, ports)
            show("netlist", f"{matched} of {len(ports)} RTL ports with their direction ({timer} timer)")
        if loaded:
            fail(f"spef {item}", f"{loaded} drivers with loads have no parasitics")
        if len(slack) != 2 or not groups:
            fail(f"timing {item}", "no slack was printed")
            continue
        if any((side, OUTPUT_GROUP) not in groups for side in ("max", "min")):
            fail(f"timing {item}", "no path ends at an output port")
        timed[(timer, mode, short)] = (slack, groups)
        text = f"setup {slack['max']:+.3f} ns, hold {slack['min']:+.3f} ns"
        known = reference.get((mode, short))
        if timer == "layout" and known:
            text += f" (route stage {known[0]:+.3f}, {known[1]:+.3f})"
            if abs(slack["max"] - known[0]) > args.tolerance or abs(slack["min"] - known[1]) > args.tolerance:
                fail(f"timing {item}", f"the hand-off views time more than {args.tolerance * 1000:.0f} ps "
                     "away from the route stage")
        show(f"timing {timer} {mode} {short}", f"{text}, {dangling} unloaded drivers without parasitics")
    if not any((mode, corner.split("_")[0]) in reference for mode, corner in
               [(mode, corner) for mode in args.modes for corner in args.corners]):
        fail("timing", f"{args.reference} gives no slack to compare with")

    # The two timers side by side: every endpoint but the output ports, where
    # the worst slack of the other path groups must agree (the timers file
    # some recovery checks under other groups), and the output ports. There
    # the open timer takes the reference pin's arrival on the side of the
    # data path (late for setup, early for hold) and the layout's timer on
    # the side of the capture, so the open timer may read them better, never
    # worse.
    for mode in args.modes:
        for corner in args.corners:
            short = corner.split("_")[0]
            both = [timed.get((timer, mode, short)) for timer in TIMERS]
            if None in both:
                continue
            figures = []
            for _, groups in both:
                inside = {side: min([value for (kind, group), value in groups.items()
                                     if kind == side and group != OUTPUT_GROUP], default=None)
                          for side in ("max", "min")}
                outside = {side: groups.get((side, OUTPUT_GROUP)) for side in ("max", "min")}
                figures.append((inside, outside))
            (layout_inside, layout_outside), (open_inside, open_outside) = figures
            if None in [*layout_inside.values(), *open_inside.values(), *layout_outside.values(),
                        *open_outside.values()]:
                fail(f"timers {mode} {short}", "a timer printed no slack inside the block or at the outputs")
                continue
            apart = [f"{name} {side} {layout[side]:+.3f}/{other[side]:+.3f}"
                     for name, layout, other, upper in (("inside", layout_inside, open_inside, args.tolerance),
                                                        ("outputs", layout_outside, open_outside, None))
                     for side in ("max", "min")
                     if other[side] < layout[side] - args.tolerance
                     or (upper is not None and other[side] > layout[side] + upper)]
            if apart:
                fail(f"timers {mode} {short}", f"the open timer reads {some(apart)} ns against the layout's timer")
            show(f"timers {mode} {short}", "inside setup {:+.3f}/{:+.3f}, hold {:+.3f}/{:+.3f} ns; outputs setup "
                 "{:+.3f}/{:+.3f}, hold {:+.3f}/{:+.3f} ns (layout/open)".format(
                     layout_inside["max"], open_inside["max"], layout_inside["min"], open_inside["min"],
                     layout_outside["max"], open_outside["max"], layout_outside["min"], open_outside["min"]))

    # GDS, with a label on every pin
    layout = klayout.db.Layout()
    layout.read(os.path.join(views, f"{top}.gds"))
    cells = [cell.name for cell in layout.top_cells()]
    if cells != [top]:
        fail("gds", f"the top cells are {some(cells)}, not {top} alone")
    else:
        cell = layout.top_cells()[0]
        box = cell.dbbox()
        outline = [round(value, 3) for value in (box.left, box.bottom, box.right, box.top)]
        if outline != [0, 0, width, height]:
            fail("gds", f"the outline {outline} is not the abstract's {width} x {height} um")
        labels = {shape.text_string for index in layout.layer_indexes()
                  for shape in cell.shapes(index).each(klayout.db.Shapes.STexts)}
        unlabelled = (set(ports) | set(SUPPLIES)) - labels
        if unlabelled:
            fail("gds", f"{len(unlabelled)} pins have no label, such as {some(unlabelled)}")
        show("gds", f"top cell {top}, {outline[2]} x {outline[3]} um, "
             f"{len(labels & (set(ports) | set(SUPPLIES)))} of {len(ports) + len(SUPPLIES)} pins labelled")


if __name__ == "__main__":
    main()
    for failure in failures:
        print(failure)
    print("check-views: " + ("FAIL" if failures else "PASS"))
    sys.exit(1 if failures else 0)
