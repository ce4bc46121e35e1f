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

![Routed top with its eight engines (run 007)](runs/brv_top_final.png)

![Routed engine partition (run 007)](runs/brv_engine_final.png)

**Status: not signed off.** Both levels have been taken to GDS at 900 MHz and
through a full sign-off run (run 007). The engine meets setup and hold in
every mode at SS and FF and passes 24 of the sign-off checks, and misses
slew, clock slew and IR drop. The top misses hold on the paths from the
engines into the verdict queues, because its tree was balanced against the
engine's pre-route views. Every miss is listed in `signoff/pending` with its
figure and cause. Figures below come from the databases built from RTL
commit `87a701b` with the flow of commits `512974a` to `7e761b5` (run 007)
unless a row says otherwise.

**RTL freeze:** the RTL is frozen at commit `87a701b`. Later RTL changes need
a reason from a report, a review or a failing test, and coverage runs in CI.

## Targets

The targets of the specification are given against the measured figures in
the following table.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS with OCV, every mode | slack >= 0 | engine +9.9 ps (sign-off); top +34.3 ps func and bist, +557 ps shift (own report, extracted) | runs/007 |
| Hold at SS and FF, every mode | slack >= 0 | engine +1.6 ps (sign-off); top -106.1 ps at SS, -92.6 ps at FF (sign-off; miss, engine outputs into the top's registers) | runs/007 |
| Static IR drop per rail at 1.25 x peak | 3% (0.8% engine, 1.6% top at peak) | engine 1.24% VDD, 1.27% VSS at 48.3 mW (miss); top 3.18% VDD, 3.14% VSS (miss) | runs/007 |
| Candidate to verdict, span up to 16 bytes | at most 12 cycles | 11 | bench `+test=latency` |
| Mismatch cancels the slot's next read in the following cycle | assertion | holds in every bench run and in gate-level simulation (`cancel_gate` in `eng_sched`) | sign-off bench, gatesim |
| SLVT share | at most 32% | engine 1.9%, top 2.9% | runs/007 |
| Memory BIST, parallel march | under 50,000 cycles | 10,512 | bench `+test=bist` |
| Sustained throughput | at least 6.0 compares a cycle | 6.264 | bench `+test=sustained` |
| Peak workload compare rate | at least 7 a cycle | 6.978 (miss; 7.0 is the ceiling with a beat every cycle) | bench `+test=peak` |
| Engine utilization | 52% (floorplan) | 53.6% routed | runs/007, `make figures` |
| Engine size | about 27,000 instances | 33,391 routed cells at SLOTS 32 (over plan at the low end of the range) | runs/007 |
| Top size | about 15,000 own instances | 15,967 routed cells | runs/007 |
| Mutants caught (bench) | 26 of 30, 14 of 20 in control | engine 27 of 30, top 28 of 30 (19 of 20 in control) | CI |
| Coverage | 90% of lines and branches | engine 100% and 100%, top 99.7% and 96.9% | sign-off coverage |

Closed: the specification and two reviews of the plan, the RTL and its
testbench (12 runs with phases for every review case), both levels through
scan, clock trees, routing, ECO and GDS, the engine's views from its routed
database, the top's grid from the bump array with its feed points for
sign-off (`signoff/brv_top.bumps.toml`), the scan shift simulation and the
four-state simulation on the final netlists, the own figure scripts, and
coverage in CI.

Open: the engine's slew, port buffers, clock slew and IR drop; the top's
hold after the engine's routed views, slew, clock slew, IR drop, the
equivalence item for the engines' scan inputs, the RTL comparison (registers
whose names synthesis dropped), unbounded scan paths and two unused
exceptions; flat timing across both levels, which misses setup by 59.1 ps
at SS on a payload path into u_eng_7 and hold by up to 43.3 ps; and design
review R13 (a slot waiting behind a deep backlog can see its capture
overwritten). The measured figures of the top's sign-off run and of flat
timing are in run 007.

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
    signoff run signoff/brv_top.toml      # sign-off of a level

The test command is `make ci` (run by `.ci/run`): lock, design, bench, coverage and
mutants at both levels, the engine through global placement with its
constraint and supply checks, the floorplan check, and `signoff run --early`
on both levels.
