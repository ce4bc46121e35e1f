# Singleton-BRV

Singleton-BRV is the backreference verification subsystem of a network
security processor's regex cluster. An automaton prefilter flags backreference
candidates, and the block confirms each one by comparing the captured
substring with the payload at the candidate's offset, then reports a verdict.
It is built in ASAP7 for a 900 MHz core clock as two levels: eight placements
of the hardened engine partition `brv_engine` (a 8 KB payload window held
twice, capture tables and a slot tracker, eight SRAM macros each) and the top
`brv_top` (steering, verdict merge, AHB-Lite registers, memory BIST, IEEE
1149.1 TAP), 64 SRAM macros in all.

![Routed top with its eight engines (run 010)](runs/brv_top_final.png)

![Routed engine partition (run 010)](runs/brv_engine_final.png)

**Status: not signed off.** Both levels were rebuilt in run 010 on the RTL
with the fixes of design review R13 (a beat waits while it would overwrite
a line that a slot has still to read) and R14 (a candidate is looked up
only after every beat accepted with or before it), with the engine's clock
tree by macro region, views that carry the delivered clock edge, the
top's clock buffers beside the engine pins, the top's grid derived again
from measured maps and port buffers at the top. Both levels routed with
0 violations. The routed repair stage of the flow (`make fix`) found 4 slew
violations on the engine and would have routed every net again, which did
not fit the run, so the run-010 sign-off figures come from final databases
made from the routed databases before that stage. The engine's sign-off on
that database passes slack, electrical, clocks (slew within 60 ps now),
LVS, equivalence and the rest that had finished when this was written
(runs/010). The top misses setup by 43.5 ps at candidate port inputs (sign-off),
because its clock tree is 700 ps deep. Every miss is listed in
`signoff/pending` and below. Figures come from run 010 (RTL `f7d28e3`, engine flow `b99c91c` through
the clock tree and `9a1a3a6` from global routing on, top flow `806855a`
with `9a1a3a6` from global routing on) unless a row names another run.

**RTL freeze:** the RTL is frozen again at commit `f7d28e3`, which adds the
fixes of design review R13 and R14 to the RTL frozen at `87a701b`. Later
RTL changes need a reason from a report, a review or a failing test. The
engine synthesizes to 36,194 cells (31,588 before the fixes) at SLOTS 32.

## Targets

The targets of the specification are given against the measured figures in
the following table.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS with OCV, every mode | slack >= 0 | engine +37.4 ps (sign-off); top -43.5 ps at SS in func and bist, 27 endpoints from `cand_data` to the candidate credit counters (miss); flat -84.7 ps at SS in func, 53 endpoints (miss) | runs/010 |
| Hold at SS and FF, every mode | slack >= 0 | engine +4.7 ps at FF in shift, +6.0 ps in func (sign-off); top -6.4 ps at FF in func, 8 endpoints from engine `vrd_data` to the merge queues (miss); flat -15.5 ps at FF, 26 endpoints in func (miss) | runs/010 |
| Static IR drop per rail at 1.25 x peak | 3% (0.8% engine, 1.6% top at peak) | engine 0.41% VDD, 0.39% VSS at peak (run 010); top 2.42% VDD, 2.57% VSS (run 009, miss); R18 grid on the routed top of run 008, 1.39% VDD, 1.42% VSS (sign-off ir check only) | runs/009, 010, grid note |
| Candidate to verdict, span up to 16 bytes | at most 12 cycles | 11 | bench `+test=latency` |
| Mismatch cancels the slot's next read in the following cycle | assertion | holds in every bench run and in gate-level simulation (`cancel_gate` in `eng_sched`) | sign-off bench, gatesim |
| SLVT share | at most 32% | engine 3.46% (run 010), top 2.9% (run 007) | runs/007, 010 |
| Memory BIST, parallel march | under 50,000 cycles | 10,432 | bench `+test=bist` |
| Sustained throughput | at least 6.0 compares a cycle | 6.264 | bench `+test=sustained` |
| Peak workload compare rate | at least 6.9 a cycle (ceiling 7.0) | 6.971 | bench `+test=peak` |
| Engine utilization | 52% +/- 5 (floorplan) | 53.8% routed, in the largest 3:2 outline within the die limit | runs/010, `make figures` |
| Engine die area | at most 22,300 um2 | 22,265 um2 | floorplan note section 1 |
| Top die area | at most 236,000 um2 | 234,866 um2 (775.98 x 302.67 um) | runs/010 |
| Clock skew at registers, engine | at most 111.1 ps | 98.4 ps routed at SS, flops 199.3 to 236.5 ps (197.4 ps in run 008) | runs/010, `make figures` |
| Engine size | about 31,500 instances | 38,401 routed cells and 4,211 taps at SLOTS 32, 36,194 synthesized (over plan at the low end of the range) | runs/010 |
| Top size | about 15,000 own instances | 15,967 routed cells | runs/007 |
| Mutants caught (bench) | 26 of 30, 14 of 20 in control | both pass sign-off's bars; engine 25 of 31 caught with one hung and one equivalent (18 of 21 in control, one equivalent), top 26 of 30 (19 of 20); survivors listed in the design review | sign-off mutants at `5097c1c` |
| Coverage | 90% of lines and branches | engine 100% and 100%, top 99.7% and 96.9% | sign-off coverage |

Closed: the specification and three reviews of the plan, the RTL with the
fixes of design review R13 and R14 and its testbench (12 runs, with phases
for both fixes that fail on the RTL before them), the peak figure of 6.9
(R17), both levels through scan, clock trees, routing and GDS on that RTL
(run 010), the engine's outline within its die limit, the engine's clock
tree by macro region with skew within 10% of the period and every clock
pin within 60 ps (R20), the engine's views with the delivered clock edge
and their extraction read back (R19), the top's clock buffers beside the
engine pins with the engines' flops balanced to the top's within 9 ps at
the clock tree and every clock pin of both levels within 60 ps, the top's port buffers and the `scan_mode` tree, the
top's grid derived from measured maps with its model matching sign-off
within 4% (R18, grid note), the routed repair stage as a flow stage, the
hand-off stage with its read-back checks (`make handoff`), the integration
notes, coverage and mutants in CI.

Open:

* The top misses setup by 43.5 ps at 27 candidate-port endpoints and hold
  by 6.4 ps at 8 engine-to-merge endpoints (run 010). Its clock tree is
  about 700 ps deep, because the engines at both ends of the spine are
  470 ps from the clock port and the top's flops were delayed to meet them,
  and the derates on that depth take about 140 ps from the input budget.
  A faster trunk to the far engines is the next fix.
* The top of run 010 was built on the engine views of the clock-tree stage
  to start early, and its sign-off reports the LEF difference. Its port
  buffers on the bus ports `scan_out[*]` had bracketed net names that
  sign-off could not match between parasitics and layout, so 32 nets have
  no parasitics and the top's power and IR did not run; the names are
  fixed in the flow but not yet rebuilt.
* The routed repair stage's route pass (a full reroute for one resized cell
  of the engine) did not fit run 010, so the sign-off figures come from the
  routed databases before that stage, and neither level has a full
  sign-off run of its final database.
* The top's IR drop with the R18 grid on the rebuilt top (1.39% and 1.42%
  on the routed top of run 008, grid note), drc and gatesim of the top,
  flat timing (setup -84.7 ps at SS, hold -15.5 ps at FF, run 010), and the
  hand-off views of run 010 (the manifest holds run 008).
* Surviving mutants of the new logic (design review, section 3), and the
  candidate accepted before a region-taking beat, which keeps its band of
  free outcomes (decided or EVICTED), as the specification states.
* Release 1.0 is not made.

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, floorplan and clocking, grid note, design review |
| `rtl/` | SystemVerilog RTL: `engine/`, `top/`, wrappers in `lib/` |
| `tb/` | self-checking testbench, reference model, SRAM models with a fault plan |
| `constraints/` | SDC of both levels by mode (func, bist, shift) |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `scripts/` | grid budget, scan shift and four-state simulations |
| `runs/` | run table, run records, layout pictures |

## Tools

The flow needs Yosys (with `read_slang`), OpenROAD, OpenSTA, KLayout,
Verilator, Icarus Verilog and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`). The
machine's `signoff` command is the project's sign-off; only SIGNOFF PASS is
signed off.

## Use

    make all                              # both levels to GDS, with reports, pictures and engine views
    make final LEVEL=brv_engine           # one level to GDS (route, ECO, routed repair, fill, hand-off files)
    make fix LEVEL=brv_engine             # routed repair by mode, full reroute if a cell changed
    make abstract                         # engine LEF and Liberty, one corner a session
    make signoff                          # every level from the checkout, sign-off and own checks
    make floorplan-check LEVEL=brv_engine # floorplan targets on the placed database
    make scan scan-sim LEVEL=brv_engine   # scan stitching and the shift simulation
    make fourstate LEVEL=brv_top          # four-state simulation after reset (Icarus)
    make figures LEVEL=brv_engine FIGURES_ODB=build/brv_engine/6_final.odb   # utilization, SLVT, skew
    make flat-timing                      # both levels flat in OpenSTA, after sign-off
    make handoff HANDOFF_RUN=008          # views of both levels for the chip, read back, runs/handoff_manifest.csv
    make handoff-check-bad                # the read-back refuses a moved pin, a changed outline, a missing pin
    signoff run signoff/brv_top.toml      # sign-off of a level

The test command is `make ci` (run by `.ci/run`): lock, design, bench, coverage and
mutants at both levels (the goals group needs the layout's die area, so it
is judged by the full sign-off, and the bench fails the peak run below 6.9
itself), the engine through global placement with its
constraint and supply checks, the floorplan check, and `signoff run --early`
on both levels.
