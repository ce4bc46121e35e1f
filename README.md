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

![Routed top with its eight engines (run 012)](runs/brv_top_final.png)

![Routed engine partition (run 011)](runs/brv_engine_final.png)

**Status: the engine is signed off; the top fails sign-off at two DRC markers; flat timing misses by 2.1 ps and misses the flat skew.**
The engine's final database of run 011 ends in SIGNOFF PASS (28 checks).
Run 012 took the top of run 011 through the routed repair stage again with
a clock buffer beside the far TAP register (design review R24) and signed
it off against engine views whose setup and hold checks carry the engine's
derates and follow the edge at the pin (R23). Its sign-off passes 28 checks,
among them slack (setup +1.2 ps, hold +14.5 ps), clocks, electrical, IR,
LVS, routing and mutants, and fails drc at two V7.M7.EN.1 markers, where
the grid leaves a VDD M7 strap clipped to 32 nm at the core's east edge. Flat timing of
both final netlists misses setup by 2.1 ps at two endpoints in func at SS
(the candidate valid bits into `u_eng_7` and `u_eng_3`, which the top times
at +1.2 ps through the views) and misses the flat skew at SS (134.2 ps
against 111.1 ps); hold is met at SS and FF. Run 013 rebuilt the top on
the derated views in three attempts; the last reached a final database
with setup +0.2 ps and flat -1.1 ps at one endpoint, and is not signed off. Every miss is listed in
`signoff/pending` and below. Figures come from run 011 for the engine (RTL
`2b4eba0`, flow `e961b5f`) and run 012 for the top (flow `cdf3372` for the
routed repair stage and the views, run 011's flow before it) unless a row
names another run.

**RTL freeze:** the RTL is frozen again at commit `2b4eba0`, which changes
only the west port's steering logic (design review R22) of the RTL frozen
at `f7d28e3`; the change is proved equivalent by Yosys. Later RTL changes
need a reason from a report, a review or a failing test. The engine
synthesizes to 36,186 cells at SLOTS 32.

## Targets

The targets of the specification are given against the measured figures in
the following table.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS with OCV, every mode | slack >= 0 | engine +37.6 ps (sign-off, run 011); top +1.2 ps at SS in func and bist, at `u_eng_7/cand_valid` through the derated views (sign-off, run 012); flat -2.1 ps at SS in func, 2 endpoints, `u_steer.u_cand_port.out_valid[7]_reg` to `u_eng_7/u_slots.region_held_reg` (miss) | runs/011, runs/012 |
| Hold at SS and FF, every mode | slack >= 0 | engine +5.5 ps at FF in shift (sign-off); top +14.5 ps at FF in shift, +14.9 ps in func (sign-off, run 012); flat +5.6 ps at FF in func | runs/011, runs/012 |
| Static IR drop per rail at 1.25 x peak | 3% (0.8% engine, 1.6% top at peak) | engine 0.41% VDD, 0.39% VSS at peak, 0.52% and 0.49% at 1.25 x; top 1.37% VDD, 1.47% VSS at peak (limit 1.6%), 1.72% and 1.84% at 1.25 x; sums at 1.25 x 2.23% and 2.33% | runs/011, grid note |
| Candidate to verdict, span up to 16 bytes | at most 12 cycles | 11 | bench `+test=latency` |
| Mismatch cancels the slot's next read in the following cycle | assertion | holds in every bench run and in gate-level simulation (`cancel_gate` in `eng_sched`) | sign-off bench, gatesim |
| SLVT share | at most 32% | engine 3.46%, top 5.61% | runs/011, runs/012, `make figures` |
| Memory BIST, parallel march | under 50,000 cycles | 10,432 | bench `+test=bist` |
| Sustained throughput | at least 6.0 compares a cycle | 6.264 | bench `+test=sustained` |
| Peak workload compare rate | at least 6.9 a cycle (ceiling 7.0) | 6.971 | bench `+test=peak` |
| Engine utilization | 52% +/- 5 (floorplan) | 53.8% routed, in the largest 3:2 outline within the die limit | runs/011, `make figures` |
| Engine die area | at most 22,300 um2 | 22,265 um2 | floorplan note section 1 |
| Top die area | at most 236,000 um2 | 234,866 um2 (775.98 x 302.67 um) | runs/011 |
| Clock skew at registers | at most 111.1 ps (10% of the period) | engine 98.4 ps at SS (flops 198.5 to 236.7 ps, SRAM clock gates 138.2 to 153.6 ps); top 61.6 ps at SS (flops 642.6 to 704.3 ps), 91.9 ps with the engines' registers from their views; flat 134.2 ps at SS (flops 630.3 to 704.3 ps, clock gates 570.1 to 602.1 ps, miss), 96.0 ps at FF | runs/011, runs/012, flat timing |
| Clock pin slew at TT | at most 60 ps | met at both levels (sign-off clocks, runs 011 and 012) | sign-off |
| Engine size | about 31,500 instances | 38,402 routed cells and 4,211 taps at SLOTS 32, 36,186 synthesized (over plan at the low end of the range) | runs/011 |
| Top size | about 15,000 own instances | 19,704 routed cells and 12,337 taps (15,551 after placement, of which 1,620 buffers hold the engine inputs to 80 ps of slew; the routed repair added 416 cells) | runs/012 |
| Mutants caught (bench) | 26 of 30, 14 of 20 in control | both pass sign-off's bars. With the bench of `142541d`: top 30 of 30 and 19 of 20 in control, engine 29 of 30 and 20 of 20 (one equivalent in each); the survivors are answered in the design review | sign-off mutants with `--only` |
| Coverage | 90% of lines and branches | engine 100% and 100%, top 99.7% and 96.9% | sign-off coverage |

Closed: the specification and three reviews of the plan, the RTL with the
fixes of design review R13, R14 and R22 and its testbench (12 runs, with
phases for R13 and R14 that fail on the RTL before them, and checks that
catch every survivor of the mutant draws but one answered in writing at
each level), the peak figure of 6.9 (R17), both levels through scan, clock
trees, routing, the routed repair stage and GDS, the engine's outline
within its die limit, the engine's clock tree by macro region with skew
within 10% of the period (R20), the engine's views with the delivered
clock edge, their extraction read back, an 80 ps slew limit at every input
(R19, R21) and checks that carry the engine's derates over the edge at the
pin (R23), the engine's SIGNOFF PASS (run 011), the top's clock buffers
beside the engine pins and beside far registers (R24), its port buffers
and `scan_mode` tree, the top's grid derived
from measured maps (R18, grid note), flat hold at SS and FF in every mode,
the hand-off views of run 011 with their read-back checks and manifest,
the integration notes, the scan shift and four-state simulations and
gate-level BIST on the final netlists of run 011, coverage and mutants in
CI.

Open:

* The top's sign-off fails drc at two V7.M7.EN.1 markers at (771.73, 2.36)
  and (771.79, 2.92): the grid leaves a VDD M7 strap 32 nm wide at the
  core's east edge, whose V7 to the M8 rail cannot be enclosed. The fix is
  in the top's floorplan and needs a new top run. It is in
  `signoff/pending`.
* Flat timing misses setup by 2.1 ps at two endpoints in func at SS (the
  candidate valid bits into `u_eng_7` and `u_eng_3`; bist meets them by
  1.8 ps) and misses the flat skew at SS, 134.2 ps against 111.1 ps. The
  skew is bound inside the engines: their SRAM clock gates stand about
  60 ps ahead of the flops, and the engine pins arrive within 17 ps of each
  other. A trial of the engine's tree with the SRAM clocks aimed 40 ps
  later brought the engine's skew from 94.2 to 39.2 ps after the tree
  (runs/012, section 6); it needs an engine run and a top run. Both misses
  are in `signoff/pending`.
* Run 013 rebuilt the top on the derated views (runs/012, section 4). Its
  final database meets setup by 0.2 ps and hold by 2.7 ps in its own
  reports, and flat timing misses by 1.1 ps at one endpoint; it has not
  been signed off. Global route reads the spine paths into the far engines
  70 to 90 ps worse than the routed database, and a repeater limit on all
  nets slows the east ports, so the spine needs its own repeater rule.
* The hand-off views and their manifest are those of run 011; the views of
  the final databases with the derated check tables are still to be made
  (`make handoff`), and the gate-level BIST, scan shift and four-state
  simulations are still to be run on the top's netlist of run 012 and with
  the bench of `142541d`, whose SRAM models now check the march order.
* Release 1.0 is not made. A release run from a clean checkout rebuilds
  both levels (about three hours each on this machine at the pinned thread
  counts) and signs them off (about two more hours at the top), which is
  longer than one working session here, so it must run in stages that the
  content keys resume. The `v1.0` tag is still to do.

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
    make fourstate LEVEL=brv_top          # four-state simulation after reset (Icarus), synthesized netlists
    python3 scripts/fourstate_sim.py --level brv_top --netlist brv_top=build/signoff/brv_top/layout/final.v \
      --netlist brv_engine=build/signoff/brv_engine/layout/final.v   # the same on the final netlists
    make figures LEVEL=brv_engine FIGURES_ODB=build/brv_engine/6_final.odb   # utilization, SLVT, skew
    make flat-timing                      # both levels flat in OpenSTA, after sign-off
    make handoff HANDOFF_RUN=011          # views of both levels for the chip, read back, runs/handoff_manifest.csv
    make handoff-check-bad                # the read-back refuses a moved pin, a changed outline, a missing pin
    signoff run signoff/brv_top.toml      # sign-off of a level

The test command is `make ci` (run by `.ci/run`): lock, design, bench, coverage and
mutants at both levels (the goals group needs the layout's die area, so it
is judged by the full sign-off, and the bench fails the peak run below 6.9
itself), the engine through global placement with its
constraint and supply checks, the floorplan check, and `signoff run --early`
on both levels.
