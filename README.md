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

![Routed top with its eight engines, cells coloured by module (run 018, release 1.0)](runs/brv_top_final.png)

![Routed engine partition, cells coloured by module (run 018, release 1.0)](runs/brv_engine_final.png)

![Routed top of run 025 (release 1.1), cells coloured by module](runs/brv_top_025_final.png)

![Routed engine of runs 023 to 025 (the same database, release 1.1), cells coloured by module](runs/brv_engine_023_final.png)

**Status: release 1.1 is commit `0b476bb`, built by its release run (run
025). Its engine is in SIGNOFF PASS; its top is in SIGNOFF OPEN, open only
on the sustained throughput goal (R45), and flat timing misses setup by
6.5 ps. Release 1.0 (commit `5206e62`) is signed off at both levels and
flat.** Figures in this file are run 025's unless a row names another run;
the sustained throughput figures come from the bench of `3cc7a46`.

Run 025 (runs/025) was one uninterrupted `make signoff
SIGNOFF_FLAGS=--record` from a clean clone of `0b476bb` with an empty build
folder, 3 h 08 min on 15 cores. The engine ends in SIGNOFF PASS (27
checks), its database byte for byte that of runs 023 and 024. The top ends
in SIGNOFF OPEN: 27 checks passed, the electrical check among them, and
the goals check is open on the throughput row of signoff/pending. Flat
timing of both sign-off netlists meets hold in every mode and the skew at
registers (110.2 ps), and misses setup at SS by 6.5 ps on four paths from
`pay_valid` to the beat port (R46). The top's own figures, which take the
engines' registers from the views, read a skew of 113.6 ps against 111.1
ps. Release 1.0 is the design of run 018: both levels in SIGNOFF PASS (28
and 29 checks, also under `signoff run --release`) and flat timing met in
every mode at SS and FF (section Release 1.0).

**RTL freeze:** the RTL was frozen at `2b4eba0` and changed since only at
`d1dd123`, which mends the four defects of design review R41 to R44, each
with a bench test that fails on the RTL before it. Later RTL changes need a
reason from a report, a review or a failing test. The engine synthesizes
to 36,146 cells at SLOTS 32 (runs 023 to 025).

## Targets

The targets of the specification are given against the measured figures in
the following table. Run 025 (release 1.1, runs/025) was built from a
clean clone of `0b476bb`, with the RTL of `d1dd123`; run 018 (release 1.0) built its engine at
`983dcc9` (from the routed repair on at `f81f56d`) and its top at
`e95a1ea` (the last stages at `7312d97`), from the RTL of `2b4eba0`. A row
names its run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS with OCV, every mode | slack >= 0 | run 025: engine +26.5 ps, `u_sched.active[125]_reg` to `u_sched.standby[10]_reg` (sign-off); top +5.3 ps in func and bist (sign-off); **flat -6.5 ps in func and bist** at SS, `pay_valid` to `u_steer.u_beat_port.out_data[61]_reg` and three more beat port registers, not met (R46). Run 018: engine +43.5 ps, top +5.3 ps, flat +1.4 ps | runs/025, runs/018 |
| Hold at SS and FF, every mode | slack >= 0 | run 025: engine +5.7 ps at FF (sign-off); top +9.4 ps at FF (sign-off); flat +28.8 ps at SS, +5.7 ps at FF in func, +8.9 ps in bist and shift, with the removal checks behind `rst_n` timed through the views (R40). Run 018: engine +5.4 ps, top +9.9 ps, flat +7.8 ps at FF | runs/025, runs/018 |
| Static IR drop per rail at 1.25 x peak | 3% (0.8% engine, 1.6% top at peak) | run 025 at peak (sign-off ir): engine 0.48% VDD, 0.50% VSS; top 1.49% VDD, 1.48% VSS; at 1.25 x (the peak figures times 1.25, grid note section 6) engine 0.60% and 0.63%, top 1.87% and 1.85%, sums 2.47% and 2.48%. Run 018: sums at 1.25 x 2.23% and 2.33% | runs/025, runs/018, grid note |
| Candidate to verdict, span up to 16 bytes | at most 12 cycles | 11 | bench `+test=latency` |
| Mismatch cancels the slot's next read in the following cycle | assertion | holds in every bench run and in gate-level simulation (`cancel_gate` in `eng_sched`) | sign-off bench, gatesim |
| SLVT share | at most 32% | run 025: engine 3.94%, top 25.17% (the SL spine launch registers and the two ECO rounds); run 018: engine 3.07%, top 5.28% | runs/025, `make figures` |
| Memory BIST, parallel march | under 50,000 cycles | 10,432 | bench `+test=bist` |
| Sustained throughput: six compares a candidate (one matching 96-byte alternative), a candidate offered every cycle to one of 32 streams at random (four to an engine by the stream hash), 16-byte beats to random streams | at least 6.0 compares a cycle | **not met**: 5.984 with no beat, 5.389 at 0.125 beats a cycle, 4.482 at 0.5 and 2.998 at 1.0, the lowest over six (`sustained`) or twelve (`sustained_random`) stream draws of 8,000-cycle windows; the bench's own draw gives 5.986, 5.400, 4.495 and 2.999 (0.9989 to 0.5001 candidates a cycle). An engine's four candidate credits return over a loop of about six cycles, a candidate whose engine has no credit holds the single candidate port, and the candidate port waits for every earlier beat, whatever its engine. At one beat a cycle the beat port stays one beat behind once a beat has waited in its hold, so each candidate waits for two beats and the port takes two candidates in four cycles (R45) | bench `+test=sustained`, `+test=sustained_random`, runs/025 |
| Engine compare rate while ingress leaves its banks free | one compare a cycle | **not met on one-chunk candidates**: engine 0 alone makes 0.667 compares a cycle on candidates of one 16-byte alternative (the same credit loop), 1.001 on three-chunk candidates | bench `+test=sustained` |
| Peak workload compare rate, candidates sent to the engines in turn | at least 6.9 a cycle (ceiling 7.0) | 6.971 | bench `+test=peak` |
| Engine utilization | 52% +/- 5 (floorplan) | runs 023 to 025: 54.0% routed (run 018: 54.1%), in the largest 3:2 outline within the die limit | runs/023, `make figures` |
| Engine die area | at most 22,300 um2 | 22,265 um2 | floorplan note section 1, sign-off goals |
| Top die area | at most 236,000 um2 | 234,866 um2 (775.98 x 302.67 um) | sign-off goals, runs 018 and 025 |
| Clock skew at registers | at most 111.1 ps (10% of the period) | run 025: engine 77.3 ps at SS, 46.4 ps at FF; top 54.9 ps at SS (flops 653.5 to 708.4 ps), 42.4 ps at FF; flat 110.2 ps at SS, met; **113.6 ps at SS in the top's own figures with the engines' registers from their views**, not met (signoff/pending). Run 018: engine 45.3 ps, top 99.0 ps, flat 101.1 ps at SS | runs/025, runs/018, flat timing |
| Clock pin slew at TT | at most 60 ps | run 025: engine at most 17.3 ps, top at most 47.3 ps (sign-off clocks); run 018: 16.1 ps and 23.8 ps | runs/025, runs/018 |
| Engine size | about 39,200 placed cells (plan corrected from 31,500, R35) | runs 023 to 025: 39,050 placed cells and 4,211 taps at SLOTS 32, 36,146 synthesized; run 018: 39,211 | runs/023, runs/025 |
| Top size | about 15,000 own instances | run 025: 18,874 placed cells and 12,337 taps, with 70 spare cells; run 018: 19,550 placed cells | runs/025, runs/018 |
| Spine budget, each group and direction at SS | top's part at most 450 ps, engine's at most 631 ps, from each level's register mean | run 025, sign-off databases: top at most 406.5 ps (payload in), 405.6 ps (`vrd_valid` out), 391.3 ps (candidates in), every group met; engine at most 537.4 ps (`cand_valid`); flat at most 415.3 ps (top) and 536.0 ps (engine). Run 018: top 797.3 ps (candidates in), six of ten groups over | runs/025, `make budget` |
| Mutants caught (bench) | 26 of 30, 14 of 20 in control | sign-off of run 025: engine 96.7% and 100% in control (one survivor proved equivalent), top 100% and 95% in control; the survivors are answered in the design review | runs/025, sign-off mutants |
| Coverage | 90% of lines and branches | engine 100% and 99.6%, top 99.7% and 97.0% (sign-off of run 025) | sign-off coverage |

Closed: the specification and three reviews of the plan, the RTL with the
fixes of design review R13, R14, R22 and R41 to R44 and its testbench (12
runs, with phases that fail on the RTL before each fix, and checks that
catch every survivor of the mutant draws but those answered in writing),
the peak figure of 6.9 (R17), both levels through scan, clock trees,
routing, the routed repair stage and GDS, the engine's outline within its
die limit, the engine's clock tree by macro region with skew within 10% of
the period (R20) and its SRAM clock gates aimed 40 ps after the registers'
mean, the engine's views with the delivered clock edge, one corner a
session, their extraction read back, an 80 ps slew limit at every input
(R19, R21), checks that carry the engine's derates over the edge at the
pin (R23) and the registers' mean insertion beside each view (R28), the
top's clock buffers beside the engine pins and beside far registers'
leaves (R24), its tree balanced by the engines' register insertion, its
port buffers and `scan_mode` tree, the top's grid derived from measured
maps (R18, grid note) with the clipped pieces removed (R25), SIGNOFF PASS
at both levels in the release run of release 1.0 (run 018), flat timing
met in every mode at SS and FF on that pair, the hand-off views of its
final databases with their read-back checks and manifest, the integration
notes, the scan shift simulations on both final databases, the four-state
simulations on both final netlists and gate-level BIST with the bench that
checks the march order at each SRAM (sign-off gatesim), coverage and
mutants in CI. For release 1.1: spare cell clusters in both levels, early
timing views of both levels with their read-back (R30), the spine budget
report at both levels and flat (R29), pictures by module (R34), the plan's
size (R35), `make signoff` as a graph (R33), the top's spare clocks tied
(R36), the fence released after global placement (R37), the SL spine
launch registers, the incremental route pass of the routed repair (R39)
and its second attempt in a new session after DRT-1231, the four RTL mends
with their bench tests (R41 to R44), the sustained workload of the
requirement in the bench, in run 023 both levels rebuilt from a clean
clone, the engine in SIGNOFF PASS and every spine budget met at both
levels and flat, in run 024 the engine views' removal arc at `rst_n`
(R40), with every hold check met flat, and in run 025 the release run of
release 1.1 from a clean clone, with the engine in SIGNOFF PASS, the top's
electrical check passed (hold buffers at their load's pin), the flat skew
at registers met and the hand-off views read back; the sustained figures
measured in settled windows, independent of the stream draw (R45).

Open:

* The top of release 1.1 is in SIGNOFF OPEN, not PASS: its goals check is
  open on the sustained throughput row of signoff/pending (below). Run
  025's sign-off read the bench of `0b476bb` (4.002 at one beat a cycle);
  the bench of `3cc7a46` gives the design's figure, 2.999.
* Flat timing of release 1.1 misses setup (R46). Hold is met in every
  mode and the skew at registers is 110.2 ps flat. Setup at SS in func and
  bist misses by 6.5, 3.5, 3.3 and 1.5 ps on paths from `pay_valid` to
  the beat port's output registers: the flat register mean lies about
  11 ps after the top's own, and the top's repair does not reach its
  16 ps port margin on these paths, since its passes cannot buffer routed
  nets. A later clock for such registers and a rebalance of the engines'
  clock pins in the routed repair (`flow/fix_clock.tcl`, enabled in no
  level) were tried on a copy of run 024's top and did not gain: +2.6 ps
  of setup at the top, and a hold miss at `u_eng_0/rst_n` (runs/025,
  section 5). This is the third attempt on these paths after runs 023
  and 024.
* The top's own figures, which take the engines' registers from the
  views' tree arcs, read a skew of 113.6 ps against 111.1 ps: the engines'
  registers arrive from 13.4 ps before to 19.5 ps after the top's mean on
  the routed wires, where the tree stage balanced them within 8 ps on
  estimated ones.
* Sustained throughput is not met (R45): 5.984 to 2.998 compares a cycle
  as the beat rate rises from 0 to 1.0 a cycle, against 6.0, and 0.667 for
  one engine on one-chunk candidates. Candidate credits that cover the
  engine's credit loop, and an order of each candidate against the beats
  of its own engine only, are not built. The top's sign-off stays open on
  this goal (signoff/pending).
* The engine's hold repair puts hold buffers at its input pins (R26, R31);
  buffering the short branches behind the port buffer is not built.
* The top's sign-off reads the engines' late views with an early derate
  of 0.89, since sign-off takes one library per corner for a hardened
  block; the early views serve the hand-off and the chip (R30).
* The routed repair's passes are not mode-aware. A last func pass, hold
  buffers at their loads' pins, the second flavour-swap round and the trim
  recover the setup that the other modes' hold buffers cost (run 024:
  -18.4 ps to +2.8 ps at the top's final reports; run 025: +3.4 ps), but
  none of them sizes cells after the route pass. On the engine they
  changed no cell in run 025.

## Release 1.0

Release 1.0 is commit `5206e62`. Its design is the RTL frozen at `2b4eba0`
built by the flow of `e95a1ea`; the commits after that change records,
notes and the pending list only. It is rebuilt from a clean checkout of
that commit with an empty build folder, in a new clone of this repository:

    git checkout 5206e62
    make signoff              # about 5 h 20 min on 15 cores, both levels in SIGNOFF PASS
    signoff run --release signoff/brv_engine.toml
    signoff run --release signoff/brv_top.toml
    make handoff HANDOFF_RUN=018

Its figures are those of run 018 (runs/018), whose databases were reached
stage by stage through the commits `983dcc9` to `7312d97` in one clean
clone, with the steps of `make signoff` run one by one. An uninterrupted
`make signoff` of `5206e62` from a clean checkout with an empty build
folder was run once since: it ended in every check passed after 5 h 19 min
on 15 cores, with both levels in SIGNOFF PASS and the figures of run 018.

## Release 1.1

Release 1.1 is commit `0b476bb`. Its design is the RTL of `d1dd123` built
by the flow of `80496d1`; the commits after that up to `0b476bb` change
records only. It is rebuilt from a clean checkout of that commit with an
empty build folder, in a new clone of this repository:

    git checkout 0b476bb
    make signoff SIGNOFF_FLAGS=--record   # about 3 h 10 min on 15 cores (run 025)
    make handoff HANDOFF_RUN=025

Run 025 is its release run: the engine in SIGNOFF PASS, the top in SIGNOFF
OPEN on the throughput goal, flat timing short of setup by 6.5 ps, and the
top's own skew figure with the engines' views at 113.6 ps (section Open).
`signoff run --release` would fail on the top, whose pending list is not
empty. The commits after `0b476bb` change the bench's sustained windows
(`3cc7a46`), add the routed repair's clock edits enabled in no level, and
records. What release 1.1 holds, from the first commit after `5206e62` on:

| Change | Where | State |
|---|---|---|
| Four RTL mends: an unheld capture fails at once (R41), the BIST drain leaves a compare in flight to it (R42), the AHB link takes no request across a reset of one side (R43), `ahb_hreadyout` high from the assertion of hresetn (R44) | `rtl/engine/eng_sched.sv`, `rtl/engine/eng_slots.sv`, `rtl/top/top_ahb.sv` | each bench test fails on `0e4b362` and passes on `d1dd123`; both levels rebuilt in runs 023 to 025 |
| Sustained workload of the requirement in the bench, and the engine alone on short candidates | `tb/brv_tb.sv` | measured, not met (R45); settled windows after release 1.1 (`3cc7a46`) |
| Spare cells: 8 clusters in the engine (56 cells), 10 in the top (70 cells), the top's spare flops' clocks tied low (R36) | `flow/spares.tcl`, settings | runs 022 and 023 |
| Spine launch registers fenced at the middle of the engines' pin span, the fence released after global placement (R37), the fenced registers swapped to SL; budget view of the engine for the top's repair stages | `flow/place_global.tcl`, `flow/eco.tcl`, `flow/budget_view.py`, top settings | every spine group met at both levels and flat in runs 023 to 025 |
| Spine budget report, in `make figures` at the top and in flat timing | `flow/spine_budget.tcl`, `flow/budget.mk` | fails on run 018, passes on runs 022, 023 and 024 |
| Early timing views of each level and corner, read back as minimum library | `flow/view_limits.tcl`, `flow/abstract.tcl`, `flow/handoff*` | read back on run 025's databases (`make handoff HANDOFF_RUN=025`, manifest regenerated) |
| Routed repair: the passes' changes replayed on the routed ECO database and only the touched nets routed again, a new session after DRT-1231, then a second flavour-swap round | `flow/fix.tcl`, `flow/fix_state.tcl`, `flow/eco.tcl`, `Makefile` | run 023: engine without change, top 1,276 nets in 19 min 43 s on the second attempt |
| Recovery and removal checks in the routed repair, and a hold margin for the engines' `rst_n` pins in its shift pass | `flow/fix.tcl`, top settings | run 024: +22.0 ps to +379.0 ps at those pins after hold repair |
| Engine views and hand-off models with the func hold waiver from `rst_n` lifted, so that the pin carries a removal arc (R40) | `flow/abstract.tcl`, `flow/handoff.tcl` | run 024: the top's repair and sign-off time the engines' reset synchronizer removal in shift |
| Port budgets of the top's repair stages tightened by the assembled register mean's offset: 16 ps for `clk`, 24 ps for shift outputs (R46) | `constraints/brv_top.*.sdc`, top settings | run 024 |
| Routed repair: new hold buffers beside their one load, a last func pass for setup, and the trim, which names hold buffers to leave out of a second route pass where routed setup still misses (R47) | `flow/fix.tcl`, `flow/fix_state.tcl`, `flow/trim.tcl`, `Makefile` | run 024's top: -18.4 ps to +2.8 ps at its final reports; run 025: +3.4 ps, no slew violation |
| Engine flow at 12 threads; `make signoff` as a graph; `SIGNOFF_FLAGS=--release` | engine settings, `flow/release.mk` | run 023: engine 56 min to views |
| Pictures by module with fill hidden, LEF paths absolute | `flow/image.py` | `runs/brv_engine_023_final.png`, `runs/brv_top_023_final.png` |

A later release run is started the same way, or with
`SIGNOFF_FLAGS=--release` once the pending list (signoff/pending) is empty.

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
    make fix LEVEL=brv_engine             # routed repair by mode and for setup, touched nets routed again, then the trim
    make abstract                         # engine LEF and Liberty, one corner a session
    make signoff                          # every level from the checkout, sign-off and own checks (flow/release.mk, -j 6)
    make floorplan-check LEVEL=brv_engine # floorplan targets on the placed database
    make scan scan-sim LEVEL=brv_engine   # scan stitching and the shift simulation
    make fourstate LEVEL=brv_top          # four-state simulation after reset (Icarus), synthesized netlists
    python3 scripts/fourstate_sim.py --level brv_top --netlist brv_top=build/signoff/brv_top/layout/final.v \
      --netlist brv_engine=build/signoff/brv_engine/layout/final.v   # the same on the final netlists
    make figures LEVEL=brv_engine FIGURES_ODB=build/brv_engine/6_final.odb   # utilization, SLVT, skew
    make flat-timing                      # both levels flat in OpenSTA, after sign-off, with the spine budgets
    make budget                           # spine budget of both sign-off databases (also run by make figures at the top)
    make handoff HANDOFF_RUN=025          # views of both levels for the chip, read back, runs/handoff_manifest.csv
    make handoff-check-bad                # the read-back refuses a moved pin, a changed outline, a missing pin
    signoff run signoff/brv_top.toml      # sign-off of a level

The test command is `make ci` (run by `.ci/run`): lock, design, bench, coverage and
mutants at both levels (the goals group needs the layout's die area, so it
is judged by the full sign-off, and the bench fails the peak run below 6.9
itself), the engine through global placement with its
constraint and supply checks, the floorplan check, and `signoff run --early`
on both levels.
