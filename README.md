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

![Routed top of run 024 (release 1.1 design, not released), cells coloured by module](runs/brv_top_024_final.png)

![Routed engine of runs 023 and 024 (the same database), cells coloured by module](runs/brv_engine_023_final.png)

**Status: release 1.0 (commit `5206e62`) is signed off at both levels and
flat. Release 1.1 is not released: its release run has not been made, its
top ends in SIGNOFF FAIL on one pin's slew and flat timing is not met.**
Release 1.0 is the design of run 018: the engine and the top end in
SIGNOFF PASS (28 and 29 checks, also under `signoff run --release`), and
flat timing of both sign-off netlists meets setup, hold and the skew at
registers in every mode at SS and FF (section Release 1.0).

Release 1.1 holds four RTL mends (design review R41 to R44), the
sustained-workload bench of the requirement, spare cells, the fenced SL
spine launch registers, early views, engine views with a removal arc at
`rst_n`, the spine budget report and an incremental routed repair with a
trim of hold buffers (section Release 1.1). Run 024 (runs/024) was started
as `make signoff` from a clean clone of `1180069`; the top's fix and final
stages were run again by hand at `839d69c`. The engine ends in SIGNOFF
PASS (27 checks, at `1180069`, its database byte for byte that of run
023). The top ends in SIGNOFF FAIL: 26 checks passed, the sustained
throughput goal is open (R45), and the electrical check fails on the slew
at `u_eng_0/rst_n` (117 ps against 80 ps), where the routed repair had put
a hold buffer at the engine's origin; `80496d1` places it at the pin, in a
layout not yet built. Flat timing meets hold in every mode, the removal
checks behind `rst_n` included (R40), and misses setup at SS by 5.7 ps on
four paths from `pay_valid` to the beat port and the skew at registers by
0.8 ps (R46). Figures in the targets table are run 024's where a row names
it, else release 1.0's (run 018).

**RTL freeze:** the RTL was frozen at `2b4eba0` and changed since only at
`d1dd123`, which mends the four defects of design review R41 to R44, each
with a bench test that fails on the RTL before it. Later RTL changes need a
reason from a report, a review or a failing test. The engine synthesizes
to 36,146 cells at SLOTS 32 (runs 023 and 024).

## Targets

The targets of the specification are given against the measured figures in
the following table. Run 023 (release 1.1's design, runs/023) was built
from the RTL of `d1dd123`; run 018 (release 1.0) built its engine at
`983dcc9` (from the routed repair on at `f81f56d`) and its top at
`e95a1ea` (the last stages at `7312d97`), from the RTL of `2b4eba0`. A row
names its run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS with OCV, every mode | slack >= 0 | run 024: engine +26.5 ps, `u_sched.active[125]_reg` to `u_sched.standby[10]_reg` (sign-off); top +4.6 ps in func and bist (sign-off); **flat -5.7 ps in func and bist** at SS, `pay_valid` to `u_steer.u_beat_port.out_data[61]_reg` and three more beat port registers, not met (R46). Run 018: engine +43.5 ps, top +5.3 ps, flat +1.4 ps | runs/024, runs/018 |
| Hold at SS and FF, every mode | slack >= 0 | run 024: engine +5.7 ps at FF in func and shift (sign-off); top +9.4 ps at FF (sign-off), +15.3 ps at SS; flat +28.8 ps at SS, +5.7 ps at FF in func, +8.9 ps in bist and shift, with the removal checks behind `rst_n` timed through the views (R40). Run 018: engine +5.4 ps, top +9.9 ps, flat +7.8 ps at FF | runs/024, runs/018 |
| Static IR drop per rail at 1.25 x peak | 3% (0.8% engine, 1.6% top at peak) | run 024 at peak (sign-off ir): engine 0.48% VDD, 0.50% VSS; top 1.50% VDD, 1.48% VSS; at 1.25 x (the peak figures times 1.25, grid note section 6) engine 0.60% and 0.63%, top 1.87% and 1.85%, sums 2.47% and 2.47%. Run 018: sums at 1.25 x 2.23% and 2.33% | runs/024, runs/018, grid note |
| Candidate to verdict, span up to 16 bytes | at most 12 cycles | 11 | bench `+test=latency` |
| Mismatch cancels the slot's next read in the following cycle | assertion | holds in every bench run and in gate-level simulation (`cancel_gate` in `eng_sched`) | sign-off bench, gatesim |
| SLVT share | at most 32% | run 024: engine 3.94%, top 25.17% (the SL spine launch registers and the two ECO rounds); run 018: engine 3.07%, top 5.28% | runs/024, `make figures` |
| Memory BIST, parallel march | under 50,000 cycles | 10,432 | bench `+test=bist` |
| Sustained throughput: six compares a candidate (one matching 96-byte alternative), a candidate offered every cycle to one of 32 streams at random (four to an engine by the stream hash), 16-byte beats to random streams | at least 6.0 compares a cycle | **not met**: 5.984 with no beat, 5.389 at 0.125 beats a cycle, 4.482 at 0.5 and 2.998 at 1.0, the lowest over six (`sustained`) or twelve (`sustained_random`) stream draws of 8,000-cycle windows; the bench's own draw gives 5.986, 5.400, 4.495 and 2.999 (0.9989 to 0.5001 candidates a cycle). An engine's four candidate credits return over a loop of about six cycles, a candidate whose engine has no credit holds the single candidate port, and the candidate port waits for every earlier beat, whatever its engine. At one beat a cycle the beat port stays one beat behind once a beat has waited in its hold, so each candidate waits for two beats and the port takes two candidates in four cycles (R45) | bench `+test=sustained`, `+test=sustained_random`, runs/025 |
| Engine compare rate while ingress leaves its banks free | one compare a cycle | **not met on one-chunk candidates**: engine 0 alone makes 0.667 compares a cycle on candidates of one 16-byte alternative (the same credit loop), 1.001 on three-chunk candidates | bench `+test=sustained` |
| Peak workload compare rate, candidates sent to the engines in turn | at least 6.9 a cycle (ceiling 7.0) | 6.971 | bench `+test=peak` |
| Engine utilization | 52% +/- 5 (floorplan) | runs 023 and 024: 54.0% routed (run 018: 54.1%), in the largest 3:2 outline within the die limit | runs/023, `make figures` |
| Engine die area | at most 22,300 um2 | 22,265 um2 | floorplan note section 1, sign-off goals |
| Top die area | at most 236,000 um2 | 234,866 um2 (775.98 x 302.67 um) | sign-off goals, runs 018 and 024 |
| Clock skew at registers | at most 111.1 ps (10% of the period) | run 024: engine 77.3 ps at SS, 46.4 ps at FF; top 55.0 ps at SS (flops 653.5 to 708.5 ps), 42.4 ps at FF, and **115.2 ps at SS with the engines' registers from their views**; **flat 111.9 ps at SS**, not met (R46). Run 018: engine 45.3 ps, top 99.0 ps, flat 101.1 ps at SS | runs/024, runs/018, flat timing |
| Clock pin slew at TT | at most 60 ps | run 024: engine at most 17.3 ps, top at most 47.3 ps (sign-off clocks); run 018: 16.1 ps and 23.8 ps | runs/024, runs/018 |
| Engine size | about 39,200 placed cells (plan corrected from 31,500, R35) | runs 023 and 024: 39,050 placed cells and 4,211 taps at SLOTS 32, 36,146 synthesized; run 018: 39,211 | runs/023, runs/024 |
| Top size | about 15,000 own instances | run 024: 18,874 placed cells and 12,337 taps, with 70 spare cells; run 018: 19,550 placed cells | runs/024, runs/018 |
| Spine budget, each group and direction at SS | top's part at most 450 ps, engine's at most 631 ps, from each level's register mean | run 024, sign-off databases: top at most 410.9 ps (`vrd_valid` out), 406.2 ps (payload in), 391.2 ps (candidates in), every group met; engine at most 537.4 ps (`cand_valid`); flat at most 420.6 ps (top) and 536.1 ps (engine). Run 018: top 797.3 ps (candidates in), six of ten groups over | runs/024, `make budget` |
| Mutants caught (bench) | 26 of 30, 14 of 20 in control | sign-off of run 024: engine 96.7% and 100% in control (one survivor proved equivalent), top 100% and 95% in control; the survivors are answered in the design review | runs/023, runs/024, sign-off mutants |
| Coverage | 90% of lines and branches | engine 100% and 99.6%, top 99.7% and 97.0% (sign-off of run 023) | sign-off coverage |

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
levels and flat, and in run 024 the engine views' removal arc at `rst_n`
(R40), with every hold check met flat.

Open:

* Release 1.1 is not released. Its release run, one uninterrupted
  `make signoff` from a clean checkout of the release commit with an empty
  build folder, has not been made. Run 024's `make signoff` at `1180069`
  was stopped when the top's flow read -18.4 ps (R47), and the top's fix
  and final stages were run again by hand at `839d69c`. Its engine flow
  took 46 min and its top flow 71 min at 12 threads, the top's sign-off
  40 min and flat timing 12.5 min with the corners side by side.
  `make handoff HANDOFF_RUN=024` wrote and read back every view of run
  024's databases (runs/handoff_manifest.csv, 32 views).
* The top of run 024 fails the electrical check on one pin: the slew at
  `u_eng_0/rst_n` is 117 ps at SS and 85 ps at TT against the view's
  80 ps, because the routed repair moved that pin's hold buffer to the
  engine's origin, 72.6 um away. The repair of `80496d1` places it at the
  pin. Run under one make on a copy of run 024's top, that fix stage read
  +3.4 ps of setup, +9.4 ps of hold and no slew violation in the final
  reports (runs/024, section 5). It was not signed off.
* Flat timing of run 024 is not met (R46). Hold is met in every mode.
  Setup at SS in func and bist misses by 5.7, 3.3, 2.6 and 1.0 ps on paths
  from `pay_valid` to the beat port's output registers: the flat register
  mean lies about 11 ps after the top's own, and the top's repair does not
  reach its 16 ps port margin on these paths. The skew at registers is
  111.9 ps flat and 115.2 ps in the top's own figures with the engines'
  registers from their views, against 111.1 ps.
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
  -18.4 ps to +2.8 ps at the top's final reports), but none of them sizes
  cells after the route pass. The setup pass, the trim and the placement at
  the pin have not been run on the engine.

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

Release 1.1 is not released. What it holds, from the first commit after
`5206e62` on:

| Change | Where | State |
|---|---|---|
| Four RTL mends: an unheld capture fails at once (R41), the BIST drain leaves a compare in flight to it (R42), the AHB link takes no request across a reset of one side (R43), `ahb_hreadyout` high from the assertion of hresetn (R44) | `rtl/engine/eng_sched.sv`, `rtl/engine/eng_slots.sv`, `rtl/top/top_ahb.sv` | each bench test fails on `0e4b362` and passes on `d1dd123`; both levels rebuilt in runs 023 and 024 |
| Sustained workload of the requirement in the bench, and the engine alone on short candidates | `tb/brv_tb.sv` | measured, not met (R45) |
| Spare cells: 8 clusters in the engine (56 cells), 10 in the top (70 cells), the top's spare flops' clocks tied low (R36) | `flow/spares.tcl`, settings | runs 022 and 023 |
| Spine launch registers fenced at the middle of the engines' pin span, the fence released after global placement (R37), the fenced registers swapped to SL; budget view of the engine for the top's repair stages | `flow/place_global.tcl`, `flow/eco.tcl`, `flow/budget_view.py`, top settings | every spine group met at both levels and flat in runs 023 and 024 |
| Spine budget report, in `make figures` at the top and in flat timing | `flow/spine_budget.tcl`, `flow/budget.mk` | fails on run 018, passes on runs 022, 023 and 024 |
| Early timing views of each level and corner, read back as minimum library | `flow/view_limits.tcl`, `flow/abstract.tcl`, `flow/handoff*` | read back on run 024's databases (`make handoff HANDOFF_RUN=024`, manifest regenerated) |
| Routed repair: the passes' changes replayed on the routed ECO database and only the touched nets routed again, a new session after DRT-1231, then a second flavour-swap round | `flow/fix.tcl`, `flow/fix_state.tcl`, `flow/eco.tcl`, `Makefile` | run 023: engine without change, top 1,276 nets in 19 min 43 s on the second attempt |
| Recovery and removal checks in the routed repair, and a hold margin for the engines' `rst_n` pins in its shift pass | `flow/fix.tcl`, top settings | run 024: +22.0 ps to +379.0 ps at those pins after hold repair |
| Engine views and hand-off models with the func hold waiver from `rst_n` lifted, so that the pin carries a removal arc (R40) | `flow/abstract.tcl`, `flow/handoff.tcl` | run 024: the top's repair and sign-off time the engines' reset synchronizer removal in shift |
| Port budgets of the top's repair stages tightened by the assembled register mean's offset: 16 ps for `clk`, 24 ps for shift outputs (R46) | `constraints/brv_top.*.sdc`, top settings | run 024 |
| Routed repair: new hold buffers beside their one load, a last func pass for setup, and the trim, which names hold buffers to leave out of a second route pass where routed setup still misses (R47) | `flow/fix.tcl`, `flow/fix_state.tcl`, `flow/trim.tcl`, `Makefile` | run 024's top: -18.4 ps to +2.8 ps at its final reports |
| Engine flow at 12 threads; `make signoff` as a graph; `SIGNOFF_FLAGS=--release` | engine settings, `flow/release.mk` | run 023: engine 56 min to views |
| Pictures by module with fill hidden, LEF paths absolute | `flow/image.py` | `runs/brv_engine_023_final.png`, `runs/brv_top_023_final.png` |

Its release run has not been made (section Open). It is started as:

    make signoff SIGNOFF_FLAGS=--release     # with an empty pending list (signoff/pending)
    make handoff HANDOFF_RUN=<run>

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
    make handoff HANDOFF_RUN=024          # views of both levels for the chip, read back, runs/handoff_manifest.csv
    make handoff-check-bad                # the read-back refuses a moved pin, a changed outline, a missing pin
    signoff run signoff/brv_top.toml      # sign-off of a level

The test command is `make ci` (run by `.ci/run`): lock, design, bench, coverage and
mutants at both levels (the goals group needs the layout's die area, so it
is judged by the full sign-off, and the bench fails the peak run below 6.9
itself), the engine through global placement with its
constraint and supply checks, the floorplan check, and `signoff run --early`
on both levels.
