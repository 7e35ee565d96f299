#!/usr/bin/env python3
"""Scan shift through every chain of a layout netlist, in the simulator."""

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow"))
from check_targets import read_lef  # noqa: E402

CHAINS = 9
RING_CHAIN = 8
SCAN_FLOP = "sg13g2_sdfrbpq_"
SPARE = "spare_"
BENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_shift_tb.sv")


def stop(text):
    print(f"FAIL {text}")
    print("scan-shift: could not run")
    sys.exit(1)


# Netlist
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{}.,;:=]")


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    modules = [tokens[index + 1] for index, token in enumerate(tokens) if token == "module"]
    if len(modules) != 1:
        stop(f"{path} holds {len(modules)} modules, not one flat top")

    def net_at(index):
        name = tokens[index].lstrip("\\")
        if index + 3 < len(tokens) and tokens[index + 1] == "[" and tokens[index + 3] == "]":
            return f"{name}[{tokens[index + 2]}]", index + 4
        return name, index + 1

    # index of the next semicolon at or after each token
    ends = [len(tokens)] * len(tokens)
    following = len(tokens)
    for position in range(len(tokens) - 1, -1, -1):
        if tokens[position] == ";":
            following = position
        ends[position] = following

    instances, aliases, directions = {}, {}, {}
    index = tokens.index(";") + 1
    while index < len(tokens):
        word = tokens[index]
        end = ends[index] if index < len(ends) else len(tokens)
        if word in ("input", "output", "inout"):
            bits = [None]
            first = index + 1
            if tokens[first] == "[":
                high, low = int(tokens[first + 1]), int(tokens[first + 3])
                bits = range(min(high, low), max(high, low) + 1)
                first += 5
            for name in tokens[first:end]:
                if name != ",":
                    for bit in bits:
                        directions[name.lstrip("\\") + ("" if bit is None else f"[{bit}]")] = word
        elif word == "assign":
            target, after = net_at(index + 1)
            if tokens[after] == "=" and after + 1 < end:
                source, _ = net_at(after + 1)
                aliases[target] = source
        elif word not in ("wire", "endmodule", "supply0", "supply1", "tri"):
            master, name = word, tokens[index + 1].lstrip("\\")
            pins = {}
            position = index + 3
            while position < end:
                if tokens[position] == "." and tokens[position + 2] == "(":
                    pin = tokens[position + 1]
                    if tokens[position + 3] == "{":
                        pins[pin] = None
                        position = tokens.index(")", tokens.index("}", position)) + 1
                        continue
                    if tokens[position + 3] == ")":
                        position += 4
                        continue
                    net, position = net_at(position + 3)
                    pins[pin] = net
                position += 1
            instances[name] = (master, pins)
        index = end + 1
    return instances, aliases, directions


# Chains, traced from each scan output back to its scan input
def trace(instances, aliases, directions, masters):
    drivers = {}
    for name, (master, pins) in instances.items():
        if master not in masters:
            stop(f"no LEF view of {master}")
        for pin, net in pins.items():
            if net is not None and masters[master]["pins"].get(pin, {}).get("direction") == "OUTPUT":
                drivers[net] = (name, pin)
    for port, direction in directions.items():
        if direction == "input":
            drivers.setdefault(port, (None, port))

    single = {}
    for name, master in masters.items():
        signals = [(view["direction"], pin) for pin, view in master["pins"].items() if view["use"] == "SIGNAL"]
        if sorted(direction for direction, _ in signals) == ["INPUT", "OUTPUT"]:
            single[name] = dict(signals)

    # Buffers pass the data, inverters flip it
    def source(net):
        inverted = False
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            if net in aliases:
                net = aliases[net]
                continue
            if net not in drivers:
                return None, inverted
            inst, pin = drivers[net]
            if inst is None:
                return (None, pin), inverted
            master = instances[inst][0]
            if master in single:
                inverted ^= "inv" in master
                net = instances[inst][1].get(single[master]["INPUT"])
                continue
            return (inst, pin), inverted
        return None, inverted

    flops = {name for name, (master, _) in instances.items() if master.startswith(SCAN_FLOP)}
    chains, problems = [], []
    for index in range(CHAINS):
        chain, inversions = [], 0
        end, inverted = source(f"scan_out[{index}]")
        inversions += inverted
        while end and end[0] in flops and end[1] == "Q" and end[0] not in chain:
            chain.append(end[0])
            end, inverted = source(instances[end[0]][1].get("SCD"))
            inversions += inverted
        if end != (None, f"scan_in[{index}]"):
            seen = "an undriven net" if end is None else f"port {end[1]}" if end[0] is None \
                else f"{end[0]}/{end[1]} ({instances[end[0]][0]})"
            problems.append(f"chain {index} meets {seen} {len(chain)} flops back from scan_out[{index}]")
        if inversions % 2:
            problems.append(f"chain {index} inverts its data ({inversions} inverters)")
        chains.append(chain[::-1])

    counted = {}
    for chain in chains:
        for flop in chain:
            counted[flop] = counted.get(flop, 0) + 1
    # A spare flop whose output is open waits outside the chains for an ECO
    spares = {name for name in flops if name.startswith(SPARE) and instances[name][1].get("Q") is None}
    missing = sorted(flops - spares - set(counted))
    repeated = sorted(flop for flop, count in counted.items() if count > 1)
    if missing:
        problems.append(f"{len(missing)} scan flops are in no chain, such as {', '.join(missing[:3])}")
    if repeated:
        problems.append(f"{len(repeated)} scan flops are in several chains, such as {', '.join(repeated[:3])}")
    return chains, len(flops), problems


def main():
    parser = argparse.ArgumentParser(description="Shift patterns through every scan chain of a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--simulate", required=True, help="simulator command line, run from the project root")
    parser.add_argument("--files", required=True, help="file list that the simulator command reads")
    parser.add_argument("--log", required=True)
    parser.add_argument("--kit", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=float, default=300, help="seconds")
    args = parser.parse_args()

    if not os.path.isfile(args.netlist):
        stop(f"{args.netlist} is missing (make place writes it)")
    started = time.time()
    print(f"netlist        {args.netlist}, written {time.strftime('%Y-%m-%d %H:%M', time.localtime(os.path.getmtime(args.netlist)))}")

    instances, aliases, directions = read_netlist(args.netlist)
    cell_lef = os.path.join(args.kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")
    macros = sorted({master for master, _ in instances.values() if master.startswith("RM_")})
    lefs = [cell_lef] + [os.path.join(args.kit, "sg13g2_sram", "lef", f"{master}.lef") for master in macros]
    models = [os.path.join(args.kit, "sg13g2_stdcell", "verilog", name) for name in ("sg13g2_udp.v", "sg13g2_stdcell.v")]
    models += [os.path.join(args.kit, "sg13g2_sram", "verilog", f"{master}.v") for master in macros]
    models += [os.path.join(args.kit, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
    for path in lefs + models:
        if not os.path.isfile(path):
            stop(f"{path} is missing")
    masters, vias, layers, sites = {}, {}, [], {}
    for path in lefs:
        read_lef(path, masters, vias, layers, sites)

    chains, flop_count, problems = trace(instances, aliases, directions, masters)
    lengths = [len(chain) for chain in chains]
    print(f"cells          {len(instances)}, {flop_count} scan flops, macros {', '.join(macros) or 'none'}")
    print(f"chain lengths  {' '.join(map(str, lengths[:RING_CHAIN]))} on core_clk, "
          f"{' '.join(map(str, lengths[RING_CHAIN:]))} on ring_clk, {sum(lengths)} in all")
    print(f"trace          {time.time() - started:.1f} s")

    # Broken chains still run, so that the bench shows what the break does
    os.makedirs(os.path.dirname(os.path.abspath(args.files)), exist_ok=True)
    with open(args.files, "w") as listing:
        listing.write("\n".join(models + [args.netlist, BENCH]) + "\n")
    command = shlex.split(args.simulate) + [f"+length{index}={length}" for index, length in enumerate(lengths)]
    command += [f"+seed={args.seed}"]
    simulated = time.time()
    with open(args.log, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = None
        except OSError as error:
            stop(f"the simulator did not start: {error}")
    seconds = time.time() - simulated
    lines = open(args.log).read().splitlines()
    report = [line for line in lines if line.startswith(("SCAN", "chain"))]
    for line in report:
        print(line)

    if code is None:
        problems.append(f"the simulator ran past {args.timeout:g} s")
    elif code != 0:
        problems.append(f"the simulator exited with {code}, see {args.log}")
    if not any(line.startswith("SCAN SHIFT PASS") for line in report):
        problems.append(f"the bench did not pass, see {args.log}")
    print(f"simulation     {seconds:.1f} s, whole check {time.time() - started:.1f} s")
    for line in problems:
        print(f"FAIL {line}")
    print(f"scan-shift: {len(problems)} failed" if problems else "scan-shift: every chain shifts")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
