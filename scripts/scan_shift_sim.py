#!/usr/bin/env python3
# ============================================================================
# scan_shift_sim.py : flush every scan chain of a netlist
# ============================================================================

import argparse
import os
import re
import subprocess
import sys

PATTERN_BITS = 512
CELL_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE")
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def fail(message):
    print(f"scan shift: FAIL: {message}")
    sys.exit(1)


def run(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        with open(log) as handle:
            tail = handle.readlines()[-20:]
        sys.stdout.write("".join(tail))
        fail(f"{command[0]} stopped, see {log}")


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

# Tap and fill cells have no signal pins and no model, so they are left out.
NETLIST_SCRIPT = """\
read_db {odb}
set taps {{}}
foreach lib [[ord::get_db] getLibs] {{
  foreach master [$lib getMasters] {{
    if {{[regexp {{^(TAPCELL|FILLER|DECAP)}} [$master getName]]}} {{
      lappend taps [$master getName]
    }}
  }}
}}
write_verilog -remove_cells $taps {verilog}
"""


# One database a session, because the engine is a master in the top's.
def write_netlist(odb, verilog, work):
    script = os.path.join(work, "write_netlist.tcl")
    with open(script, "w") as handle:
        handle.write(NETLIST_SCRIPT.format(odb=odb, verilog=verilog))
    name = os.path.splitext(os.path.basename(verilog))[0]
    run(["openroad", "-exit", "-no_splash", script], os.path.join(work, f"write_{name}.log"))
    return verilog


def write_netlists(args, work):
    netlists = [write_netlist(args.odb, os.path.join(work, f"{args.design}.v"), work)]
    if args.engine_odb:
        netlists.append(write_netlist(args.engine_odb, os.path.join(work, "brv_engine.v"), work))
    return netlists


def cell_types(netlists):
    found = set()
    pattern = re.compile(r"^\s*(\w+_ASAP7_75t_\w+)\s")
    for netlist in netlists:
        with open(netlist) as handle:
            for line in handle:
                match = pattern.match(line)
                if match:
                    found.add(match.group(1))
    return found


def top_ports(netlist, design):
    ports = []
    inside = False
    with open(netlist) as handle:
        for line in handle:
            if line.startswith(f"module {design}"):
                inside = True
                continue
            if inside and line.startswith("endmodule"):
                break
            match = re.match(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\w+);", line) if inside else None
            if match:
                width = int(match.group(3)) - int(match.group(4)) + 1 if match.group(2) else 1
                ports.append((match.group(1), match.group(5), width))
    return ports


# Reconnects one SI to the net ahead of its predecessor, so that the chain
# skips a flop: one flop shorter and of opposite parity.
def break_chain(netlist, work):
    with open(netlist) as handle:
        text = handle.read()
    flop = re.compile(r"SDFHx1_ASAP7_75t_\w+\s+(\S+)\s*\((.*?)\);", re.S)
    si_of = {}
    qn_owner = {}
    for match in flop.finditer(text):
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(2)))
        si_of[match.group(1)] = (pins.get("SI", "").strip(), match)
        qn_owner[pins.get("QN", "").strip()] = match.group(1)
    for name, (si_net, match) in si_of.items():
        previous = qn_owner.get(si_net)
        if previous is None:
            continue
        earlier_net = si_of[previous][0]
        if not earlier_net:
            continue
        body = re.sub(r"\.SI\([^()]*\)", f".SI({earlier_net})", match.group(0))
        text = text[:match.start()] + body + text[match.end():]
        broken = os.path.join(work, "broken_" + os.path.basename(netlist))
        with open(broken, "w") as handle:
            handle.write(text)
        print(f"scan shift: SI of {name} moved from {si_net} to {earlier_net}, skipping {previous}")
        return broken
    fail("no flop to reconnect")


# ---------------------------------------------------------------------------
# Cell models
# ---------------------------------------------------------------------------

# Yosys turns each cell's Liberty function into a model. The clock gate has
# none there, and the SRAMs come from the project's models.
def write_cell_models(cells, work):
    lib_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
    flavours = sorted({cell.rsplit("_", 1)[1] for cell in cells})
    script = []
    for flavour in flavours:
        vt = FLAVOURS[flavour]
        for group in CELL_GROUPS:
            stamp = "220122" if group == "INVBUF" else "211120"
            script.append(f"read_liberty -ignore_miss_func {lib_dir}/asap7sc7p5t_{group}_{vt}_TT_nldm_{stamp}.lib.gz")
        script.append(f"read_liberty -ignore_miss_func {lib_dir}/asap7sc7p5t_SEQ_{vt}_TT_nldm_220123.lib")
    modelled = sorted(cell for cell in cells if not cell.startswith("ICG"))
    models = os.path.join(work, "cells.v")
    script.append("select " + " ".join(modelled))
    script.append(f"write_verilog -noattr -selected {models}")
    with open(os.path.join(work, "cells.ys"), "w") as handle:
        handle.write("\n".join(script) + "\n")
    run(["yosys", "-q", "-s", os.path.join(work, "cells.ys")], os.path.join(work, "cells.log"))
    return models


# ---------------------------------------------------------------------------
# Testbench
# ---------------------------------------------------------------------------

def write_testbench(design, ports, clock, chain_count, cycles, trace, work):
    held_high = {"scan_mode", "scan_en", "rst_n", "hresetn", "trst_n"}
    lines = ["module scan_shift_tb;", ""]
    for direction, name, width in ports:
        range_text = f"[{width - 1}:0] " if width > 1 else ""
        lines.append(f"  logic {range_text}{name};")
    lines += ["", "  integer handle;", "  integer cycle;", ""]
    connections = ",\n".join(f"    .{name} ({name})" for _, name, _ in ports)
    lines += [f"  {design} dut (", connections, "  );", ""]
    lines += ["  initial begin"]
    for direction, name, width in ports:
        if direction != "input" or name == "scan_in":
            continue
        value = "1'b1" if name in held_high else "'0"
        lines.append(f"    {name} = {value};")
    lines += [
        f"    scan_in = '0;",
        f"    handle = $fopen(\"{trace}\", \"w\");",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        f"      scan_in = {chain_count}'($urandom);",
        "      #1;",
        "      $fwrite(handle, \"%b %b\\n\", scan_in, scan_out);",
        f"      #4 {clock} = 1'b1;",
        f"      #5 {clock} = 1'b0;",
        "    end",
        "",
        "    // scan_out must fall with scan_mode",
        "    scan_mode = 1'b0;",
        "    #1;",
        "    $fwrite(handle, \"mode_low %b\\n\", scan_out);",
        "    $fclose(handle);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    path = os.path.join(work, "scan_shift_tb.sv")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

def read_chains(path):
    chains = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 5 and fields[0].isdigit():
                chains.append((int(fields[0]), int(fields[3]), int(fields[4])))
    return chains


def best_fit(inputs, outputs, chain, limit):
    for delay in range(1, limit):
        for parity in (0, 1):
            if all(outputs[m][chain] == inputs[m - delay][chain] ^ parity for m in range(delay, len(outputs))):
                return delay, parity
    return None


def check_trace(trace, chains):
    inputs = []
    outputs = []
    mode_low = None
    with open(trace) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "mode_low":
                mode_low = fields[1]
                continue
            # bit strings are written MSB first
            inputs.append([int(bit) for bit in reversed(fields[0])])
            outputs.append([int(bit) for bit in reversed(fields[1])])
    misses = []
    for chain, length, parity in chains:
        wrong = sum(outputs[m][chain] != inputs[m - length][chain] ^ parity for m in range(length, len(outputs)))
        checked = len(outputs) - length
        if wrong == 0:
            print(f"scan shift: chain {chain:2d} passes, {length} flops, parity {parity}, {checked} bits compared")
            continue
        fit = best_fit(inputs, outputs, chain, len(outputs) - 64)
        if fit:
            found = f"output follows scan_in[{chain}] after {fit[0]} cycles with parity {fit[1]}"
        else:
            found = "output follows scan_in at no latency"
        misses.append(f"chain {chain} broken: {wrong} of {checked} bits wrong, expected {length} cycles with parity {parity}, {found}")
    if mode_low is None or "1" in mode_low or "x" in mode_low.lower():
        misses.append(f"scan_out is {mode_low} with scan_mode low")
    return misses


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Flush a pseudo-random pattern through every scan chain.")
    parser.add_argument("--design", required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--chains", required=True, help="chain table of the stitch stage")
    parser.add_argument("--engine-odb", help="engine database, for the top")
    parser.add_argument("--clock", default="clk", help="port that takes the shift clock")
    parser.add_argument("--work", required=True)
    parser.add_argument("--break-chain", action="store_true", help="reconnect one SI first; the run must then fail")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    repository = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)

    chains = read_chains(args.chains)
    if not chains:
        fail(f"no chains in {args.chains}")

    netlists = write_netlists(args, work)
    if args.break_chain:
        netlists[0] = break_chain(netlists[0], work)
    models = write_cell_models(cell_types(netlists), work)
    ports = top_ports(netlists[0], args.design)
    chain_width = next(width for direction, name, width in ports if name == "scan_in")
    if chain_width != len(chains):
        fail(f"{len(chains)} chains in the table, {chain_width} scan inputs")

    longest = max(length for _, length, _ in chains)
    cycles = longest + PATTERN_BITS
    trace = os.path.join(work, "scan_shift.trace")
    testbench = write_testbench(args.design, ports, args.clock, chain_width, cycles, trace, work)

    sources = [
        os.path.join(repository, "tb", "brv_fault_pkg.sv"),
        os.path.join(repository, "tb", "models", "fakeram_256x128.sv"),
        os.path.join(repository, "tb", "models", "fakeram7_64x28.sv"),
        os.path.join(repository, "tb", "models", "ICGx1_ASAP7_75t_R.sv"),
        models,
        *netlists,
        testbench,
    ]
    build = os.path.join(work, "obj")
    run(["verilator", "--binary", "--timing", "-O1", "--top-module", "scan_shift_tb",
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
         "--build-jobs", str(args.jobs), "-CFLAGS", "-O1", "--Mdir", build, *sources],
        os.path.join(work, "verilate.log"))
    run([os.path.join(build, "Vscan_shift_tb"), f"+verilator+seed+{args.seed}"], os.path.join(work, "simulate.log"))

    misses = check_trace(trace, chains)
    if misses:
        for miss in misses:
            print(f"scan shift: {miss}")
        fail(f"{len(misses)} of {len(chains)} chains or checks failed")
    print(f"scan shift: PASS, {len(chains)} chains flushed with {PATTERN_BITS} pseudo-random bits each")


if __name__ == "__main__":
    main()
