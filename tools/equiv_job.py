#!/usr/bin/env python3
"""Equivalence job for a layout's netlist, with the scan outputs taken off and scan held idle."""
import argparse
import re
import shutil
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--stages", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--lib", action="append", required=True)
parser.add_argument("--clock", action="append", required=True)
parser.add_argument("--folder", required=True)
arguments = parser.parse_args()

folder = Path(arguments.folder)
text = Path(arguments.netlist).read_text()
header_end = text.index(");")
header = re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", text[:header_end])
body = re.sub(r"\boutput\s*(\[\d+:\d+\])\s*scan_out;", r"wire \1 scan_out;", text[header_end:], count=1)
(folder / "in" / "net.v").write_text(header + body)
shutil.copytree(arguments.stages, folder / "in" / "stages", dirs_exist_ok=True)

quoted = lambda names: "[" + ", ".join(f"'{name}'" for name in names) + "]"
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
threads: 8
budget_wall_s: 3600
""")
