#!/usr/bin/env python3
# ============================================================================
# handoff_wrong_views.py : read-back of hand-off views made wrong on purpose
# ============================================================================

import argparse
import os
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--handoff", required=True, help="folder of the good views, as made by make handoff")
parser.add_argument("--tech", required=True)
args = parser.parse_args()

PYTHON = os.environ.get("PYTHON_EXE", sys.executable)
LEVELS = ("brv_engine", "brv_top")
WORK = os.path.join(args.handoff, "wrong")
os.makedirs(WORK, exist_ok=True)


def read(path):
    with open(path) as handle:
        return handle.read()


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)


# ---------------------------------------------------------------------------
# Wrong views
# ---------------------------------------------------------------------------

engine_lef = read(os.path.join(args.handoff, "brv_engine", "brv_engine.lef"))


# The clk pin moves east by one pin pitch (0.096 um), off its place in the GDS.
def move_clk(match):
    left, bottom, right, top = (float(value) for value in match.group(2).split())
    return f"{match.group(1)}{left + 0.096:.3f} {bottom:.3f} {right + 0.096:.3f} {top:.3f}"


moved, count = re.subn(r"(PIN clk\n(?:.*\n)*?\s+RECT\s+)([-\d. ]+?)(?= ;)", move_clk, engine_lef, count=1)
if count != 1:
    sys.exit("handoff wrong views: no clk pin in the engine's LEF")
write(os.path.join(WORK, "brv_engine_moved_pin.lef"), moved)

# The outline grows by one site column.
wider, count = re.subn(r"SIZE ([\d.]+) BY", lambda match: f"SIZE {float(match.group(1)) + 0.054:.3f} BY", engine_lef, count=1)
if count != 1:
    sys.exit("handoff wrong views: no SIZE in the engine's LEF")
write(os.path.join(WORK, "brv_engine_wider.lef"), wider)

# The top's SS model loses its pay_ready pin. The other views are linked in.
link_dir = os.path.join(WORK, "link")
for level in LEVELS:
    folder = os.path.join(link_dir, level)
    os.makedirs(folder, exist_ok=True)
    for name in os.listdir(os.path.join(args.handoff, level)):
        target = os.path.join(folder, name)
        if os.path.lexists(target):
            os.remove(target)
        os.symlink(os.path.abspath(os.path.join(args.handoff, level, name)), target)

liberty_path = os.path.join(link_dir, "brv_top", "brv_top_SS.lib")
liberty = read(liberty_path)
start = liberty.index('    pin("pay_ready") {')
depth = 0
for end in range(start, len(liberty)):
    if liberty[end] == "{":
        depth += 1
    elif liberty[end] == "}":
        depth -= 1
        if depth == 0:
            break
os.remove(liberty_path)
write(liberty_path, liberty[:start] + liberty[liberty.index("\n", end) + 1:])

# ---------------------------------------------------------------------------
# Read-back, which must refuse each of them
# ---------------------------------------------------------------------------

engine_gds = os.path.join(args.handoff, "brv_engine", "brv_engine.gds")
environment = dict(os.environ, FLOW_DIR="flow", HANDOFF_DIR=link_dir, CORNER="SS")
cases = [
    ("pin moved", [PYTHON, "scripts/gds_check.py", "--gds", engine_gds, "--tech", args.tech,
                   "--lef", os.path.join(WORK, "brv_engine_moved_pin.lef")], "FAIL clk on M5"),
    ("outline changed", [PYTHON, "scripts/gds_check.py", "--gds", engine_gds, "--tech", args.tech,
                         "--lef", os.path.join(WORK, "brv_engine_wider.lef")], "FAIL die area"),
    ("Liberty pin missing", ["sta", "-threads", "2", "-no_splash", "-exit", "flow/handoff_check.tcl"],
     "FAIL brv_top Liberty against its netlist: 1 missing, first pay_ready"),
]

passed = 0
failed = 0
for name, command, expected in cases:
    result = subprocess.run(command, capture_output=True, text=True, env=environment)
    output = result.stdout + result.stderr
    found = [line for line in output.splitlines() if line.startswith(("FAIL", "gds check", "handoff link"))]
    for line in found:
        print(f"  {line}")
    if result.returncode != 0 and expected in output:
        print(f"refused: {name}")
        passed += 1
    else:
        print(f"accepted: {name} (exit {result.returncode}, expected '{expected}')")
        failed += 1

print(f"handoff wrong views: {passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
