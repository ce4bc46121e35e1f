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

![Routed top with its eight engines (run 008)](runs/brv_top_final.png)

![Routed engine partition (run 008)](runs/brv_engine_final.png)

**Status: not signed off.** Both levels have been taken to GDS at 900 MHz
(run 008) and signed off in full in every mode. The engine's run ends in
SIGNOFF OPEN: 26 checks pass, among them slack, slew, port buffers, IR drop,
DRC and LVS, and one clock pin's slew and the peak compare rate are open.
The top's run (run 009) ends in SIGNOFF FAIL on three pending rows that
nothing failed under any more (since removed), with 20 checks passed,
among them LVS, equivalence and crossings, drc clean on its windows, and
open on hold in shift (-7.7 ps),
slew on the `scan_mode` net, port buffers, clock slew, IR drop and the
engine's open item. Flat timing misses setup and hold between the levels
(run 009). Every miss is listed in `signoff/pending` with its figure and
cause. Figures below come from runs 008 and 009 (engine flow commits
`ef428e5` to `19d0a11`, top RTL `61299ac` and flow `12c506a`; sign-off and
flat timing from commit `926e1e5`) unless a row says otherwise.

**RTL freeze:** the RTL was frozen at commit `87a701b`. Later RTL changes need
a reason from a report, a review or a failing test, and coverage runs in CI.
Since the freeze the top's steering ports, verdict queues and state
registers were changed in form only (commits `3b83899` and `61299ac`), for
sign-off's RTL comparison.

## Targets

The targets of the specification are given against the measured figures in
the following table.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS with OCV, every mode | slack >= 0 | engine +29.5 ps, top +20.5 ps (sign-off); flat -56.0 ps at SS in func and bist (miss) | runs/008, 009 |
| Hold at SS and FF, every mode | slack >= 0 | engine +5.1 ps, top -7.7 ps at FF in shift, 1 endpoint (sign-off; miss); flat -39.6 ps at FF in func, -47.0 ps in shift (miss) | runs/008, 009 |
| Static IR drop per rail at 1.25 x peak | 3% (0.8% engine, 1.6% top at peak) | engine 0.45% VDD, 0.71% VSS at 49.2 mW (run 008); top 2.42% VDD, 2.57% VSS at 403.5 mW (run 009, miss); R18 grid on the routed top of run 008, 1.39% VDD, 1.42% VSS (sign-off ir check only) | runs/008, 009, grid note section 8 |
| Candidate to verdict, span up to 16 bytes | at most 12 cycles | 11 | bench `+test=latency` |
| Mismatch cancels the slot's next read in the following cycle | assertion | holds in every bench run and in gate-level simulation (`cancel_gate` in `eng_sched`) | sign-off bench, gatesim |
| SLVT share | at most 32% | engine 1.96% (run 008), top 2.9% (run 007) | runs/007, 008 |
| Memory BIST, parallel march | under 50,000 cycles | 10,512 | bench `+test=bist` |
| Sustained throughput | at least 6.0 compares a cycle | 6.264 | bench `+test=sustained` |
| Peak workload compare rate | at least 7 a cycle | 6.978 (miss; 7.0 is the ceiling with a beat every cycle) | bench `+test=peak` |
| Engine utilization | 52% (floorplan) | 54.4% routed | runs/008, `make figures` |
| Engine size | about 27,000 instances | 34,765 routed cells with taps at SLOTS 32 (over plan at the low end of the range) | runs/008 |
| Top size | about 15,000 own instances | 15,967 routed cells | runs/007 |
| Mutants caught (bench) | 26 of 30, 14 of 20 in control | engine 27 of 30, top 28 of 30 (19 of 20 in control) | CI |
| Coverage | 90% of lines and branches | engine 100% and 100%, top 99.7% and 96.9% | sign-off coverage |

Closed: the specification and two reviews of the plan, the RTL and its
testbench (12 runs with phases for every review case), both levels through
scan, clock trees, routing, ECO and GDS, the engine's views from its routed
database, full sign-off runs of both levels in every mode (runs 008 and
009), the engine's slew, port buffers and IR drop, the top's drc, LVS,
equivalence, RTL comparison, crossings, constrained paths and exceptions,
the top's grid from the bump array with its feed points for sign-off
(`signoff/brv_top.bumps.toml`), the scan shift simulation and the
four-state simulation on the final netlists, flat timing on the final
netlists (run 009), the own figure scripts, and coverage in CI.

Open: the top's hold in shift (-7.7 ps), slew on the `scan_mode` net (7
pins, worst 1.423 ns), port buffers (37 ports), clock slew (5 pins, 85.1 ps)
and IR drop (2.42% and 2.57% against 1.6%); flat timing between the levels,
where the engine's root clock buffer sees a slower edge than its view
assumes (setup -56.0 ps, hold -47.0 ps); the engine's clock slew on one leaf
that crosses a window bank and its clock skew (197.4 ps against 111.1 ps),
for which a routed repair stage was tried twice and did not route (run
009); and design review R13 (a slot waiting behind a deep backlog can see
its capture overwritten). The peak compare rate of 6.978 stays below 7.0,
its ceiling.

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
    make final LEVEL=brv_engine           # one level to GDS (route, ECO, fill, hand-off files)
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
mutants at both levels, the engine through global placement with its
constraint and supply checks, the floorplan check, and `signoff run --early`
on both levels.
