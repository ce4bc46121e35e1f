#!/usr/bin/env python3
# ============================================================================
# fourstate_tied_reset.py : four-state check on an engine never reset
# ============================================================================

import os
import re
import subprocess
import sys

BUILD = sys.argv[1] if len(sys.argv) > 1 else "build"
WORK = os.path.join(BUILD, "brv_engine", "fourstate_tied_reset")

# Tie the reset of both synchronizer flops high, so the engine never
# leaves its power-up state.
os.makedirs(WORK, exist_ok=True)
with open(os.path.join(BUILD, "brv_engine", "1_synth.v")) as handle:
    text = handle.read()
sync_flop = re.compile(r"(DFFASRHQNx1_ASAP7_75t_\w+ \\u_reset_sync\.stage[12]_reg  \([^;]*?\.RESETN\()rst_n\)")
text, count = sync_flop.subn(r"\g<1>1'b1)", text)
if count != 2:
    print(f"fourstate tied reset: FAIL: {count} synchronizer resets found, expected 2")
    sys.exit(1)
netlist = os.path.join(WORK, "brv_engine_tied_reset.v")
with open(netlist, "w") as handle:
    handle.write(text)

# The check must fail and name an unknown control output.
result = subprocess.run(
    [sys.executable, "scripts/fourstate_sim.py", "--level", "brv_engine", "--build", BUILD,
     "--netlist", f"brv_engine={netlist}", "--cycles", "100", "--work", WORK],
    capture_output=True, text=True)
sys.stdout.write(result.stdout)
verdict = re.search(r"^fourstate: FAIL brv_engine: unknown control outputs: (.+)$", result.stdout, re.M)
if result.returncode == 1 and verdict:
    print(f"fourstate tied reset: PASS: the check failed on {verdict.group(1)}")
    sys.exit(0)
print(f"fourstate tied reset: FAIL: the check exited with {result.returncode} on a netlist with no reset")
sys.exit(1)
