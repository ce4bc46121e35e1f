#!/usr/bin/env python3
# ============================================================================
# ir_map_bad_input.py : IR map script on cut and missing voltage files
# ============================================================================

import os
import shutil
import subprocess
import sys

BUILD = sys.argv[1] if len(sys.argv) > 1 else "build"
WORK = os.path.join(BUILD, "ir_map_bad_input")

LOG = """########## IR report #################
Net              : VDD
Supply voltage   : 7.00e-01 V
Worstcase IR drop: 1.20e-02 V
######################################
"""
ROWS = ["Instance,Terminal,Layer,X location,Y location,Voltage"]
for index in range(400):
    volts = 0.688 if index == 399 else 0.699 - 0.00001 * index
    ROWS.append(f"cell_{index},VDD,M1,{index % 20 * 2.0:.4f},{index // 20 * 2.0:.4f},{volts:.6f}")


def make_folder(name, text):
    folder = os.path.join(WORK, name)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    with open(os.path.join(folder, "VDD.log"), "w") as handle:
        handle.write(LOG)
    if text is not None:
        with open(os.path.join(folder, "VDD.voltage.csv"), "w") as handle:
            handle.write(text)
    return folder


def run(folder):
    result = subprocess.run(
        [sys.executable, "scripts/ir_map.py", folder, "--run", "test", "--level", "case",
         "--nets", "VDD", "--no-currents", "--out", os.path.join(folder, "maps")],
        capture_output=True, text=True)
    sys.stdout.write(result.stdout + result.stderr)
    return result.returncode, result.stdout


whole = "\n".join(ROWS) + "\n"
cases = [
    ("whole", whole, 0, "12.00 mV"),
    ("cut_in_a_line", whole[:len(whole) - 9], 1, "cut short"),
    ("cut_at_a_line", "\n".join(ROWS[:-1]) + "\n", 1, "worst drop"),
    ("missing", None, 1, "is missing"),
]
failed = 0
for name, text, expected, phrase in cases:
    code, output = run(make_folder(name, text))
    if code == expected and phrase in output:
        print(f"ir_map bad input: {name}: PASS (exit {code})")
    else:
        print(f"ir_map bad input: {name}: FAIL: exit {code}, expected {expected} with '{phrase}'")
        failed += 1
sys.exit(1 if failed else 0)
