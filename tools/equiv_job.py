#!/usr/bin/env python3
"""Equivalence job for a layout's netlist, with the scan outputs taken off and scan held idle.

With --reference the netlist is proved against another netlist of the same
design instead, register by register, with scan free and its outputs compared.
"""
import argparse
import re
import shutil
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--stages")
parser.add_argument("--reference", help="netlist whose registers the netlist must keep, one to one")
parser.add_argument("--top", required=True)
parser.add_argument("--lib", action="append", required=True)
parser.add_argument("--clock", action="append", required=True)
parser.add_argument("--threads", type=int, default=8)
parser.add_argument("--folder", required=True)
arguments = parser.parse_args()
if not arguments.reference and not arguments.stages:
    parser.error("--stages is needed to prove a netlist against the RTL")

folder = Path(arguments.folder)
quoted = lambda names: "[" + ", ".join(f"'{name}'" for name in names) + "]"

if arguments.reference:
    shutil.copyfile(arguments.reference, folder / "in" / "ref.v")
    shutil.copyfile(arguments.netlist, folder / "in" / "net.v")
    (folder / "job.yaml").write_text(f"""input_paths: ['in/ref.v', 'in/net.v']
verilog_design1_top: '{arguments.top}'
verilog_design2_top: '{arguments.top}'
liberty_files: {quoted(arguments.lib)}
registers: paired
clock: {quoted(arguments.clock)}
control_rule: off
threads: {arguments.threads}
budget_wall_s: 3600
""")
else:
    text = Path(arguments.netlist).read_text()
    header_end = text.index(");")
    header = re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", text[:header_end])
    body = re.sub(r"\boutput\s*(\[\d+:\d+\])\s*scan_out;", r"wire \1 scan_out;", text[header_end:], count=1)
    (folder / "in" / "net.v").write_text(header + body)
    shutil.copytree(arguments.stages, folder / "in" / "stages", dirs_exist_ok=True)

    (folder / "job.yaml").write_text(f"""input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '{arguments.top}'
verilog_design2_top: '{arguments.top}'
liberty_files: {quoted(arguments.lib)}
mode: replace
golden_x: free
coarse_cells: true
clock: {quoted(arguments.clock)}
control_rule: off
constants: {{scan_en: 0, scan_mode: 0}}
hints: ['in/stages']
threads: {arguments.threads}
budget_wall_s: 3600
""")
