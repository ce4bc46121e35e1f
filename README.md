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

![Routed top of run 022 (release 1.1 design, not released), cells coloured by module](runs/brv_top_022_final.png)

![Routed engine of run 022, cells coloured by module](runs/brv_engine_022_final.png)

**Status: release 1.0 (commit `5206e62`) is signed off at both levels and
flat; release 1.1 is built and signed off at both levels in run 022 and is
not released, since its release run has not been made.** Release 1.0 is the
design of run 018: the engine and the top end in SIGNOFF PASS (28 and 29
checks, also under `signoff run --release`), and flat timing of both
sign-off netlists meets setup, hold and the skew at registers in every mode
at SS and FF (section Release 1.0). Its spine paths meet timing only
because the engines' `clk` pins stand about 200 ps ahead of the top's
registers: the spine budget report fails the top's part in six of ten
groups (candidate inputs 797.3 ps against 450 ps; design review R29).

Release 1.1 (section Release 1.1) adds spare cells in both levels, the
spine's launch registers fenced at the middle of the engines' pin span and
swapped to SL, a budget view of the engine for the top's repair, the spine
budget report in `make figures` and flat timing, early timing views of both
levels, layout pictures by module, the top's spare clocks tied (R36), the
fence released after global placement (R37), a routed repair that routes
only the nets that it touches, and `make signoff` as a graph. Run 022
built both levels from a clean clone at `a77419e` to `1d1a353` (the
commits changed only the stages after the engine's ECO; runs/022): the
engine and the top end in SIGNOFF PASS (27 and 28 checks), and every spine
group meets its budget on both sides (top at most 442.4 ps in and 399.9 ps
out, engine at most 552.2 ps); flat timing is met in every mode and
corner but shift at FF, where two reset removal checks in `u_eng_0` miss
by 6.7 ps. Figures in the targets table are run 022's
where a row names it, else release 1.0's (run 018).

**RTL freeze:** the RTL is frozen again at commit `2b4eba0`, which changes
only the west port's steering logic (design review R22) of the RTL frozen
at `f7d28e3`; the change is proved equivalent by Yosys. Later RTL changes
need a reason from a report, a review or a failing test. The engine
synthesizes to 36,186 cells at SLOTS 32 (36,194 in run 019).

## Targets

The targets of the specification are given against the measured figures in
the following table. Run 022 (release 1.1's design, runs/022) was built
at `a77419e` to `1d1a353`; run 018 (release 1.0) built its engine at
`983dcc9` (from the routed repair on at `f81f56d`) and its top at
`e95a1ea` (the last stages at `7312d97`). Both are from the RTL of
`2b4eba0`. A row names its run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS with OCV, every mode | slack >= 0 | run 022: engine +14.2 ps, `u_sched.standby[127]_reg` to `u_sched.active[123]_reg` (sign-off); top +17.0 ps in func and bist, `pay_valid` to `u_steer.u_beat_port.held_data[67]_reg` (sign-off); flat +13.0 ps in func, the same path. Run 018: engine +43.5 ps, top +5.3 ps, flat +1.4 ps | runs/022, runs/018 |
| Hold at SS and FF, every mode | slack >= 0 | run 022: engine +4.1 ps at FF in func and shift (sign-off); top +13.7 ps at FF in every mode, +25.4 ps at SS (sign-off); flat +30.9 ps at SS, +4.1 ps at FF in func and +8.0 ps in bist, and **-6.7 ps at FF in shift** (removal of `u_eng_0/u_reset_sync` from `rst_n`, not met). Run 018: engine +5.4 ps, top +9.9 ps, flat +7.8 ps at FF | runs/022, runs/018 |
| Static IR drop per rail at 1.25 x peak | 3% (0.8% engine, 1.6% top at peak) | run 022 at peak (sign-off ir): engine 0.48% VDD, 0.44% VSS; top 1.50% VDD, 1.48% VSS; its 1.25 x figures are not computed. Run 018: engine 0.41% VDD, 0.39% VSS at peak, 0.52% and 0.49% at 1.25 x; top 1.38% VDD, 1.47% VSS at peak, 1.72% and 1.84% at 1.25 x; sums at 1.25 x 2.23% and 2.33% | runs/022, runs/018, grid note |
| Candidate to verdict, span up to 16 bytes | at most 12 cycles | 11 | bench `+test=latency` |
| Mismatch cancels the slot's next read in the following cycle | assertion | holds in every bench run and in gate-level simulation (`cancel_gate` in `eng_sched`) | sign-off bench, gatesim |
| SLVT share | at most 32% | run 022: engine 3.21%, top 24.45% (the SL spine launch registers and the two ECO rounds); run 018: engine 3.07%, top 5.28% | runs/022, `make figures` |
| Memory BIST, parallel march | under 50,000 cycles | 10,432 | bench `+test=bist` |
| Sustained throughput | at least 6.0 compares a cycle | 6.264 | bench `+test=sustained` |
| Peak workload compare rate | at least 6.9 a cycle (ceiling 7.0) | 6.971 | bench `+test=peak` |
| Engine utilization | 52% +/- 5 (floorplan) | run 022: 54.2% routed (run 018: 54.1%), in the largest 3:2 outline within the die limit | runs/022, `make figures` |
| Engine die area | at most 22,300 um2 | 22,265 um2 | floorplan note section 1, sign-off goals |
| Top die area | at most 236,000 um2 | 234,866 um2 (775.98 x 302.67 um) | sign-off goals, runs 018 and 022 |
| Clock skew at registers | at most 111.1 ps (10% of the period) | run 022: engine 53.6 ps at SS, 46.9 ps at FF; top 34.0 ps at SS (flops 676.7 to 710.7 ps), 24.3 ps at FF, and 98.0 ps at SS with the engines' registers from their views. Run 018: engine 45.3 ps, top 99.0 ps, flat 101.1 ps at SS | runs/022, runs/018, flat timing |
| Clock pin slew at TT | at most 60 ps | run 022: engine at most 21.0 ps, top at most 39.8 ps (sign-off clocks); run 018: 16.1 ps and 23.8 ps | runs/022, runs/018 |
| Engine size | about 39,200 placed cells (plan corrected from 31,500, R35) | run 022: 39,436 placed cells and 4,211 taps at SLOTS 32, 36,186 synthesized, with 56 spare cells (6.07 um2); run 018: 39,211 | runs/022, runs/018 |
| Top size | about 15,000 own instances | run 022: 18,543 placed cells and 12,337 taps, 10,879 synthesized, with 70 spare cells (the routed repair added or resized 391 cells in func and 140 in shift); run 018: 19,550 placed cells | runs/022, runs/018 |
| Spine budget, each group and direction at SS | top's part at most 450 ps, engine's at most 631 ps, from each level's register mean | run 022, sign-off databases: top at most 442.4 ps (payload in, `u_eng_0/pay_data[69]`), 386.0 ps (candidates in), 399.9 ps (verdicts out), every group met; engine at most 552.2 ps (`cand_valid`). Run 018: top 797.3 ps (candidates in), 838.3 ps (payload in), six of ten groups over | runs/022, `make budget` |
| Mutants caught (bench) | 26 of 30, 14 of 20 in control | sign-off of run 022: engine 96.7% and 100% in control, top 100% and 95% in control (run 018 the same); the survivors of earlier draws are answered in the design review | runs/022, sign-off mutants |
| Coverage | 90% of lines and branches | engine 100% and 99.6%, top 99.7% and 97.0% (sign-off of run 022; run 018 the same) | sign-off coverage |

Closed: the specification and three reviews of the plan, the RTL with the
fixes of design review R13, R14 and R22 and its testbench (12 runs, with
phases for R13 and R14 that fail on the RTL before them, and checks that
catch every survivor of the mutant draws but one answered in writing at
each level), the peak figure of 6.9 (R17), both levels through scan, clock
trees, routing, the routed repair stage and GDS, the engine's outline
within its die limit, the engine's clock tree by macro region with skew
within 10% of the period (R20) and its SRAM clock gates aimed 40 ps after
the registers' mean, the engine's views with the delivered clock edge,
one corner a session, their extraction read back, an 80 ps slew limit at
every input (R19, R21), checks that carry the engine's derates over the
edge at the pin (R23) and the registers' mean insertion beside each view
(R28), the top's clock buffers beside the engine pins and beside far
registers' leaves (R24), its tree balanced by the engines' register
insertion, its port buffers and `scan_mode` tree, the top's grid derived
from measured maps (R18, grid note) with the clipped pieces removed (R25),
SIGNOFF PASS at both levels in the release run (run 018), flat timing met
in every mode at SS and FF on that pair, the hand-off views of its final
databases with their read-back checks and manifest, the integration notes,
the scan shift simulations on both final databases, the four-state
simulations on both final netlists and gate-level BIST with the bench
that checks the march order at each SRAM (sign-off gatesim), coverage and
mutants in CI. For release 1.1: spare cell clusters in both levels, placed
FIRM before global placement, and the engine with them routed and signed
off (run 019); early timing views of both levels with their read-back,
which refuses a late view given as the early one (R30); the spine budget
report at both levels and flat, which fails on run 018 (R29); the reading
of the top's clock trunk (R32, not rebuilt); pictures by module (R34); the
plan's size (R35); `make signoff` as a graph (R33); and in run 022 both
levels rebuilt from a clean clone and signed off (SIGNOFF PASS, 27 and 28
checks), with the top's spare clocks tied (R36), the fence released after
global placement (R37), the SL spine launch registers, every spine budget
met at both levels' sign-off databases, and the routed repair's route pass
made incremental (8 min in the engine, 25 min at the top, against 48 and
45 min for a full reroute).

Open:

* Release 1.1 is not released. Its release run, one uninterrupted
  `make signoff` from a clean checkout of the release commit with an empty
  build folder, has not been run, and neither has `make handoff` of its
  databases. Run 022 reached both sign-offs by the steps of `make signoff`,
  but across four commits and with two stages run by hand (runs/022); its
  engine flow took 68 min and its top flow about 100 min at 12 threads.
* Flat timing of run 022 misses hold at FF in shift mode by 6.7 ps at two
  endpoints: the removal checks of `u_eng_0/u_reset_sync.stage1_reg` and
  `stage2_reg` from `rst_n`, which the top drives to `u_eng_0` from its
  input buffer alone, while the engine's reset synchronizer hangs on a
  delayed clock branch. The top's sign-off, through the engine's view,
  reads +13.7 ps. Every other mode and corner is met flat (runs/022,
  section 4).
* The figures of the 1.25 x peak IR drop (grid note) are not computed for
  run 022.
* The engine's hold repair puts hold buffers at its input pins (R26, R31);
  buffering the short branches behind the port buffer is not built.
* The top's sign-off reads the engines' late views with an early derate
  of 0.89, since sign-off takes one library per corner for a hardened
  block; the early views serve the hand-off and the chip (R30).
* The routed repair's shift pass can add hold buffers on func paths whose
  setup it does not see; the second flavour-swap round after the route
  pass recovers them (run 022: -6.2 ps to +19.2 ps at the top), but the
  passes are not mode-aware.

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

Release 1.1 is built from the same RTL (`2b4eba0`) and is not released.
What it holds, from the first commit after `5206e62` on:

| Change | Where | State |
|---|---|---|
| Spare cells: 8 clusters in the engine (56 cells, 6.07 um2), 10 in the top (70 cells, 7.58 um2), each of two inverters, NAND2, NOR2, AO22 as multiplexer, a scan-less flop and a tie cell | `flow/spares.tcl`, settings | both levels signed off in run 022 (engine 39,436 placed cells, 54.2%) |
| The top's spare flops' clocks tied low (R36) | `flow/spares.tcl`, top settings | sign-off electrical passes in run 022 (run 020d: 361.7 ps at a far leaf) |
| Spine launch registers fenced at the middle of the engines' pin span, the fence released after global placement (R37), the fenced registers swapped to SL in the ECO stage; budget view of the engine for the top's repair stages | `flow/place_global.tcl`, `flow/eco.tcl`, `flow/budget_view.py`, top settings | every spine group met at both levels in run 022 (top at most 442.4 ps, engine at most 552.2 ps); sign-off ir 1.50% VDD, 1.48% VSS (run 020d: 1.656% VSS) |
| Spine budget report, in `make figures` at the top and in flat timing | `flow/spine_budget.tcl`, `flow/budget.mk` | fails on run 018, passes on run 022 |
| Early timing views of each level and corner, in the engine's flow views and the hand-off, read back as minimum library | `flow/view_limits.tcl`, `flow/abstract.tcl`, `flow/handoff*` | read back on run 022's databases (`make handoff HANDOFF_RUN=022`, manifest regenerated) |
| Routed repair: the passes' changes replayed on the routed ECO database and only the touched nets routed again, then a second flavour-swap round | `flow/fix.tcl`, `flow/fix_state.tcl`, `flow/eco.tcl`, `flow/eco_apply.tcl` | run 022: engine 8 min, top 25 min (1,024 nets); the top's second round took -6.2 ps to +19.2 ps |
| Engine flow at 12 threads | engine settings | run 022: 68 min from synthesis to views |
| `make signoff` as a graph (engine checks beside the top's flow); `SIGNOFF_FLAGS=--release` holds both sign-offs to the release bars in the same run | `flow/release.mk` | the engine's part ran in runs 019 and 022 |
| Pictures by module with fill hidden, LEF paths absolute | `flow/image.py` | run 022's pictures, `runs/brv_engine_022_final.png`, `runs/brv_top_022_final.png` |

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
    make fix LEVEL=brv_engine             # routed repair by mode, the touched nets routed again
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
    make handoff HANDOFF_RUN=018          # views of both levels for the chip, read back, runs/handoff_manifest.csv
    make handoff-check-bad                # the read-back refuses a moved pin, a changed outline, a missing pin
    signoff run signoff/brv_top.toml      # sign-off of a level

The test command is `make ci` (run by `.ci/run`): lock, design, bench, coverage and
mutants at both levels (the goals group needs the layout's die area, so it
is judged by the full sign-off, and the bench fails the peak run below 6.9
itself), the engine through global placement with its
constraint and supply checks, the floorplan check, and `signoff run --early`
on both levels.
