#!/usr/bin/env python3
"""Writes an ECO plan as Tcl lists for the layout stage."""

import argparse
import json


def source(connection):
    kind, value = next((key, connection[key]) for key in ("net", "gate", "register", "constant") if key in connection)
    return [kind, str(value)]


def tcl_list(items):
    words = []
    for item in items:
        if isinstance(item, list):
            words.append("{" + tcl_list(item) + "}")
        else:
            words.append("{" + item + "}")
    return " ".join(words)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("plan")
    parser.add_argument("out")
    args = parser.parse_args()
    plan = json.load(open(args.plan))

    # Gates: id master output {pin {kind value} ...}
    gates = [[gate["id"], gate["master"], gate["output"],
              [part for pin, connection in gate["inputs"].items() for part in (pin, source(connection))]]
             for gate in plan["new_gates"]]
    # Registers: name master output {pin {kind value} ...} {registers it talks to}
    registers = [[register["register"], register["master"], register["output"],
                  [part for pin, connection in register["inputs"].items() for part in (pin, source(connection))],
                  register["clock"]["talks_to"]]
                 for register in plan["new_registers"]]
    # Connections: instance pin released-net {kind value}
    connections = [[connection["instance"], connection["pin"], connection["disconnect"], source(connection["connect"])]
                   for connection in plan["connections"]]

    with open(args.out, "w") as file:
        file.write(f"# Written by flow/eco_plan_tcl.py from {args.plan}\n")
        file.write(f"set eco_gates {{{tcl_list(gates)}}}\n")
        file.write(f"set eco_registers {{{tcl_list(registers)}}}\n")
        file.write(f"set eco_connections {{{tcl_list(connections)}}}\n")


if __name__ == "__main__":
    main()
