#!/usr/bin/env python3
# ============================================================================
# flat_timing_missing_net.py : flat timing on an engine SPEF with nets removed
# ============================================================================

import os
import re
import subprocess
import sys

BUILD = "build"
SETTINGS = {
    "FLAT_TOP_NETLIST": f"{BUILD}/signoff/brv_top/layout/final.v",
    "FLAT_ENGINE_NETLIST": f"{BUILD}/signoff/brv_engine/layout/final.v",
    "FLAT_TOP_SPEF": f"{BUILD}/signoff/brv_top/parasitics/CORNER.spef",
    "FLAT_ENGINE_SPEF": f"{BUILD}/signoff/brv_engine/parasitics/CORNER.spef",
}
for argument in sys.argv[1:]:
    name, _, value = argument.partition("=")
    if name not in SETTINGS:
        sys.exit(f"flat timing missing net: unknown setting {argument}")
    SETTINGS[name] = value

CORNER = "SS"
MODE = "func"
WORK = os.path.join(BUILD, "flat_missing_net")
ENGINES = [f"u_eng_{index}" for index in range(8)]

# ---------------------------------------------------------------------------
# Engine SPEF without two nets
# ---------------------------------------------------------------------------

# One net runs from the engine's scan_mode pin, so the top's network of that
# net loses its engine piece. The other is the first net whose pins are all
# on cells, one output and some inputs, so its driver is left with none.
boundary_net = "scan_mode"
source = SETTINGS["FLAT_ENGINE_SPEF"].replace("CORNER", CORNER)
with open(source) as handle:
    lines = handle.read().split("\n")

names = {}
for line in lines[lines.index("*NAME_MAP") + 1:lines.index("*PORTS")]:
    if line:
        index, name = line.split()
        names[index] = name.replace("\\", "")

blocks = []
index = 0
while index < len(lines):
    if lines[index].startswith("*D_NET "):
        end = lines.index("*END", index)
        blocks.append((index, end))
        index = end
    index += 1


def connections(start, end):
    conn = lines.index("*CONN", start, end)
    found = []
    for line in lines[conn + 1:end]:
        if not line.startswith(("*P ", "*I ")):
            break
        kind, node, direction = line.split()[:3]
        found.append((kind, node, direction))
    return found


def real_name(token):
    net, _, rest = token.partition(":")
    name = names.get(net, net)
    return f"{name}:{rest}" if rest else name


removed = {}
for start, end in blocks:
    net = real_name(lines[start].split()[1])
    pins = connections(start, end)
    if net == boundary_net:
        removed["boundary"] = (start, end, net, None)
    elif "internal" not in removed and pins and all(kind == "*I" for kind, _, _ in pins):
        outputs = [node for _, node, direction in pins if direction == "O"]
        inputs = [node for _, node, direction in pins if direction == "I"]
        if len(outputs) == 1 and inputs:
            removed["internal"] = (start, end, net, real_name(outputs[0]).replace(":", "/"))
if set(removed) != {"boundary", "internal"}:
    print(f"flat timing missing net: FAIL: nets to remove not found in {source} ({sorted(removed)})")
    sys.exit(1)

os.makedirs(WORK, exist_ok=True)
spef = os.path.join(WORK, f"{CORNER}.spef")
cut = sorted((start, end) for start, end, _, _ in removed.values())
with open(spef, "w") as handle:
    position = 0
    for start, end in cut:
        handle.write("\n".join(lines[position:start]) + "\n")
        position = end + 1
    handle.write("\n".join(lines[position:]))
internal_driver = removed["internal"][3]
print(f"flat timing missing net: removed {boundary_net} and {removed['internal'][2]} "
      f"(driven by {internal_driver}) from {spef}")

# ---------------------------------------------------------------------------
# Flat timing must stop and name both
# ---------------------------------------------------------------------------

settings = dict(SETTINGS, FLAT_ENGINE_SPEF=os.path.join(WORK, "CORNER.spef"))
command = ["make", "--no-print-directory", "flat-timing", f"FLAT_CORNERS={CORNER}",
           f"FLAT_MODES={MODE}", f"FLAT_OUT={WORK}"]
command += [f"{name}={value}" for name, value in settings.items()]
result = subprocess.run(command, capture_output=True, text=True)
sys.stdout.write(result.stdout)

report = os.path.join(WORK, f"{MODE}.{CORNER}.annotation.rpt")
listing = open(report).read() if os.path.exists(report) else ""
stray = re.search(r"^drivers with loads and no parasitics: \d+\n((?:  \S+\n)*)", listing, re.M)
partial = re.search(r"^partially annotated drivers, [^\n]*: \d+\n((?:  .*\n?)*)", listing, re.M)
stray_names = set(stray.group(1).split()) if stray else set()
partial_drivers = set(re.findall(r"^  (\S+)$", partial.group(1), re.M)) if partial else set()
partial_loads = set(re.findall(r"^    (\S+)$", partial.group(1), re.M)) if partial else set()

expected = {f"{engine}/{internal_driver}" for engine in ENGINES}
checks = [
    ("the run failed", result.returncode != 0),
    ("the run stopped at the parasitics",
     bool(re.search(r"drivers with loads have no parasitics", result.stdout))),
    ("every engine's copy of the internal driver is unexplained", stray_names == expected),
    (f"{boundary_net} is partially annotated", partial_drivers == {boundary_net}),
    ("its missing loads lie in every engine",
     {load.split("/")[0] for load in partial_loads} == set(ENGINES)),
]
failed = [label for label, passed in checks if not passed]
if failed:
    print(f"flat timing missing net: FAIL: not seen: {'; '.join(failed)}")
    sys.exit(1)
print(f"flat timing missing net: PASS: the check stopped on {len(stray_names)} drivers without "
      f"parasitics and on {boundary_net} with {len(partial_loads)} loads outside its network")
