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

**Status: release 1.0 (commit `5206e62`) is signed off at both levels and
flat; release 1.1 is in progress and not released.** Release 1.0 is the
design of run 018: the engine and the top end in SIGNOFF PASS (28 and 29
checks, also under `signoff run --release`), and flat timing of both
sign-off netlists meets setup, hold and the skew at registers in every mode
at SS and FF (section Release 1.0). Its spine paths meet timing only
because the engines' `clk` pins stand about 200 ps ahead of the top's
registers: the spine budget report fails the top's part in six of ten
groups (candidate inputs 797.3 ps against 450 ps; design review R29).

Release 1.1 so far (section Release 1.1): spare cells in both levels, the
spine's data registers fenced at the middle of the engines' pin span with a
budget view of the engine for the top's repair, the spine budget report in
`make figures` and flat timing, early timing views of both levels, layout
pictures by module, and `make signoff` as a graph that runs the engine's
sign-off beside the top's flow. The engine with its spare cells (run 019)
is routed and signed off; the top with the spine changes (run 020d) is
built to its final database against run 018's engine views, with setup
+6.6 ps and every spine budget met, and is not signed off. Figures in the targets table are release 1.0's (run 018) unless a row
names run 019 or 020; runs/018 and runs/019 give each stage and the commit
it ran at.

**RTL freeze:** the RTL is frozen again at commit `2b4eba0`, which changes
only the west port's steering logic (design review R22) of the RTL frozen
at `f7d28e3`; the change is proved equivalent by Yosys. Later RTL changes
need a reason from a report, a review or a failing test. The engine
synthesizes to 36,186 cells at SLOTS 32 (36,194 in run 019).

## Targets

The targets of the specification are given against the measured figures in
the following table. Each figure is from run 018 unless its row names
another source: its engine was built at `983dcc9` (from the routed repair
on at `f81f56d`) and its top at `e95a1ea` (the last stages at `7312d97`),
both from the RTL of `2b4eba0`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS with OCV, every mode | slack >= 0 | engine +43.5 ps (sign-off); top +5.3 ps in func and bist, at `u_eng_7/cand_data[63]` through the views (sign-off); flat +1.4 ps in func, `u_steer.u_cand_port.out_data[63]_reg` to `u_eng_7/u_slots.region_held_reg` | runs/018 |
| Hold at SS and FF, every mode | slack >= 0 | engine +5.4 ps at FF in bist and shift (sign-off); top +9.9 ps at FF in every mode, +28.2 ps at SS (sign-off); flat +7.8 ps at FF (inside the engines) | runs/018 |
| Static IR drop per rail at 1.25 x peak | 3% (0.8% engine, 1.6% top at peak) | engine 0.41% VDD, 0.39% VSS at peak, 0.52% and 0.49% at 1.25 x; top 1.38% VDD, 1.47% VSS at peak, 1.72% and 1.84% at 1.25 x; sums at 1.25 x 2.23% and 2.33% | runs/018, grid note |
| Candidate to verdict, span up to 16 bytes | at most 12 cycles | 11 | bench `+test=latency` |
| Mismatch cancels the slot's next read in the following cycle | assertion | holds in every bench run and in gate-level simulation (`cancel_gate` in `eng_sched`) | sign-off bench, gatesim |
| SLVT share | at most 32% | engine 3.07%, top 5.28% | runs/018, `make figures` |
| Memory BIST, parallel march | under 50,000 cycles | 10,432 | bench `+test=bist` |
| Sustained throughput | at least 6.0 compares a cycle | 6.264 | bench `+test=sustained` |
| Peak workload compare rate | at least 6.9 a cycle (ceiling 7.0) | 6.971 | bench `+test=peak` |
| Engine utilization | 52% +/- 5 (floorplan) | 54.1% routed, in the largest 3:2 outline within the die limit | runs/018, `make figures` |
| Engine die area | at most 22,300 um2 | 22,265 um2 | floorplan note section 1, sign-off goals |
| Top die area | at most 236,000 um2 | 234,866 um2 (775.98 x 302.67 um) | sign-off goals, run 018 |
| Clock skew at registers | at most 111.1 ps (10% of the period) | engine 45.3 ps at SS (flops 201.0 to 229.8 ps, SRAM clock gates 184.5 to 198.1 ps), 31.5 ps at FF; top 99.0 ps at SS (flops 640.0 to 739.0 ps), 81.0 ps at FF; flat 101.1 ps at SS (flops 640.0 to 739.0 ps, the engines' clock gates 637.9 to 664.6 ps), 84.5 ps at FF | runs/018, flat timing |
| Clock pin slew at TT | at most 60 ps | engine at most 16.1 ps, top at most 23.8 ps (sign-off clocks) | runs/018 |
| Engine size | about 39,200 placed cells (plan corrected from 31,500, R35) | 39,211 placed cells and 4,211 taps at SLOTS 32, 36,186 synthesized; run 019 adds 56 spare cells (6.07 um2) | runs/018, runs/019 |
| Top size | about 15,000 own instances | 19,550 placed cells and 12,337 taps, 10,879 synthesized (the routed repair added 307 hold buffers in func and 134 in shift) | runs/018 |
| Spine budget, each group and direction at SS | top's part at most 450 ps, engine's at most 631 ps, from each level's register mean | run 018: top 797.3 ps (candidates in), 838.3 ps (payload in), 671.0 ps (verdicts out), six of ten groups over; engine at most 571.2 ps; run 020d final database (not signed off): top at most 441.1 ps in and 415.1 ps out, every group met | runs/019, `make budget` |
| Mutants caught (bench) | 26 of 30, 14 of 20 in control | sign-off of run 018: engine 96.7% and 100% in control, top 100% and 95% in control; the survivors of earlier draws are answered in the design review | runs/018, sign-off mutants |
| Coverage | 90% of lines and branches | engine 100% and 99.6%, top 99.7% and 97.0% | sign-off coverage, run 018 |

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
plan's size (R35); and `make signoff` as a graph (R33).

Open:

* Release 1.1 is not released. Its release run, one uninterrupted
  `make signoff` from a clean checkout followed by `signoff run --release`
  at each level (R33), has not been run, and neither has `make handoff` of
  its databases.
* The spine budget (R29) is not met in a signed-off top. The top of run
  020d, built to its final database against run 018's engine views, meets
  every group (top parts at most 441.1 ps in and 415.1 ps out) with setup
  +6.6 ps at SS and hold +5.3 ps at FF in its final reports, but it was
  not signed off. Fencing each verdict queue by its engine put -179 ps into
  the merge's arbiter path, and fencing the valid registers put -59 ps into
  the west ports' control (runs/019, section 3).
* The top with spare cells and the spine changes has not been signed off,
  and flat timing of the new pair has not been run.
* The engine's hold repair puts hold buffers at its input pins (R26, R31);
  buffering the short branches behind the port buffer is not built.
* The top's sign-off reads the engines' late views with an early derate
  of 0.89, since sign-off takes one library per corner for a hardened
  block; the early views serve the hand-off and the chip (R30).
* The routed repair routes every net again when it changes any cell: 2
  cells cost the engine of run 019 2,900 s.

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
What it holds so far, from the first commit after `5206e62` on:

| Change | Where | State |
|---|---|---|
| Spare cells: 8 clusters in the engine (56 cells, 6.07 um2), 10 in the top (70 cells, 7.58 um2), each of two inverters, NAND2, NOR2, AO22 as multiplexer, a scan-less flop and a tie cell | `flow/spares.tcl`, settings | engine routed and signed off in run 019 (SIGNOFF PASS, 29 checks; setup +24.0 ps at SS, hold +3.9 ps at FF, skew 49.6 ps, 39,436 placed cells, 54.2%); top to its final database in run 020d, not signed off |
| Spine data registers fenced at the middle of the engines' pin span; budget view of the engine for the top's repair stages | `flow/place_global.tcl`, `flow/budget_view.py`, top settings | final database of run 020d against run 018's engine: setup +6.6 ps, every spine budget met, not signed off |
| Spine budget report, in `make figures` at the top and in flat timing | `flow/spine_budget.tcl`, `flow/budget.mk` | fails on run 018 as expected |
| Early timing views of each level and corner, in the engine's flow views and the hand-off, read back as minimum library | `flow/view_limits.tcl`, `flow/abstract.tcl`, `flow/handoff*` | read back on run 018's databases |
| `make signoff` as a graph (engine checks beside the top's flow) | `flow/release.mk` | the engine's part ran in run 019 (sign-off, scan, four-state and figures in 64 min beside the top's trials) |
| Pictures by module with fill hidden | `flow/image.py` | run 018's pictures redrawn |

Its release run has not been made (section Open).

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
