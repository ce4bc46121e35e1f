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

![Routed top with its eight engines (run 011)](runs/brv_top_final.png)

![Routed engine partition (run 011)](runs/brv_engine_final.png)

**Status: the engine is signed off; the top is not, because of one clock pin.** Run 011
rebuilt the top on the RTL with the fix of design review R22 (a candidate
launched from the pins reaches the credit counters through one compare and
one gate) and on engine views that hold every input to 80 ps of slew
(R21), and took both levels through the routed repair stage (a full
reroute, 0 violations at each level). The engine's final database ends in
SIGNOFF PASS (`signoff run --record`, 28 checks). The top's sign-off of its final database passes slack (setup +40.2 ps, hold +14.0 ps), electrical, parasitics, IR (1.37% and 1.47%), power, macros, LVS, gatesim and every other check that had finished, and fails clocks at one pin (`u_tap.tdo_en_reg/CLK`, 131.4 ps of slew at TT against 60 ps). Its routing, drc and mutant checks were still running when these figures were taken, so that run has no verdict here. Flat timing
of both final netlists misses setup by 2.2 ps at one endpoint in func at SS
and misses the flat skew at SS (134.3 ps against 111.1 ps, counting the
engines' SRAM clock gates); hold is met at SS and FF. Every miss is listed
in `signoff/pending` and below. Figures come from run 011 (RTL `2b4eba0`,
engine flow `e961b5f` from the routed repair stage on and run 010's flow
before it, top flow `e961b5f`) unless a row names another run.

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
| Setup at SS with OCV, every mode | slack >= 0 | engine +37.6 ps (sign-off); top +40.2 ps at SS in func and bist, `pay_valid` to the beat port (sign-off); flat -2.2 ps at SS in func, 1 endpoint, `u_steer.u_cand_port.out_valid[7]_reg` to `u_eng_7/u_slots.region_held_reg` (miss) | runs/011 |
| Hold at SS and FF, every mode | slack >= 0 | engine +5.5 ps at FF in shift (sign-off); top +14.0 ps at FF (sign-off); flat +6.2 ps at FF in func and bist | runs/011 |
| Static IR drop per rail at 1.25 x peak | 3% (0.8% engine, 1.6% top at peak) | engine 0.41% VDD, 0.39% VSS at peak, 0.52% and 0.49% at 1.25 x; top 1.37% VDD, 1.47% VSS at peak (limit 1.6%), 1.72% and 1.84% at 1.25 x; sums at 1.25 x 2.23% and 2.33% | runs/011, grid note |
| Candidate to verdict, span up to 16 bytes | at most 12 cycles | 11 | bench `+test=latency` |
| Mismatch cancels the slot's next read in the following cycle | assertion | holds in every bench run and in gate-level simulation (`cancel_gate` in `eng_sched`) | sign-off bench, gatesim |
| SLVT share | at most 32% | engine 3.46%, top 5.60% | runs/011, `make figures` |
| Memory BIST, parallel march | under 50,000 cycles | 10,432 | bench `+test=bist` |
| Sustained throughput | at least 6.0 compares a cycle | 6.264 | bench `+test=sustained` |
| Peak workload compare rate | at least 6.9 a cycle (ceiling 7.0) | 6.971 | bench `+test=peak` |
| Engine utilization | 52% +/- 5 (floorplan) | 53.8% routed, in the largest 3:2 outline within the die limit | runs/011, `make figures` |
| Engine die area | at most 22,300 um2 | 22,265 um2 | floorplan note section 1 |
| Top die area | at most 236,000 um2 | 234,866 um2 (775.98 x 302.67 um) | runs/011 |
| Clock skew at registers | at most 111.1 ps (10% of the period) | engine 98.4 ps at SS (flops 198.5 to 236.7 ps, SRAM clock gates 138.2 to 153.6 ps); top 62.1 ps at SS (flops 641.8 to 703.9 ps), 92.1 ps with the engines' registers from their views; flat 134.3 ps at SS (flops 629.8 to 703.9 ps, clock gates 569.6 to 601.5 ps, miss), 94.7 ps at FF | runs/011, `make figures`, flat timing |
| Engine size | about 31,500 instances | 38,402 routed cells and 4,211 taps at SLOTS 32, 36,186 synthesized (over plan at the low end of the range) | runs/011 |
| Top size | about 15,000 own instances | 19,717 routed cells and 12,337 taps (15,551 after placement, of which 1,620 buffers hold the engine inputs to 80 ps of slew; the routed repair added 429 hold buffers) | runs/011 |
| Mutants caught (bench) | 26 of 30, 14 of 20 in control | both pass sign-off's bars; engine 26 of 31 (one equivalent, one hung) and 18 of 21 in control; top 29 of 30 and 19 of 20; survivors answered or listed in the design review | sign-off mutants, run 011 |
| Coverage | 90% of lines and branches | engine 100% and 100%, top 99.7% and 96.9% | sign-off coverage |

Closed: the specification and three reviews of the plan, the RTL with the
fixes of design review R13, R14 and R22 and its testbench (12 runs, with
phases for R13 and R14 that fail on the RTL before them and checks that
catch four former survivors of the mutant draws), the peak figure of 6.9
(R17), both levels through scan, clock trees, routing, the routed repair
stage and GDS (run 011), the engine's outline within its die limit, the
engine's clock tree by macro region with skew within 10% of the period
(R20), the engine's views with the delivered clock edge, their extraction
read back and an 80 ps slew limit at every input (R19, R21), the engine's
SIGNOFF PASS on its final database, the top's clock buffers beside the
engine pins, its port buffers and `scan_mode` tree, the top's grid derived
from measured maps (R18, grid note), flat hold at SS and FF in every mode,
the hand-off views of both final databases with their read-back checks
and manifest (run 011), the integration notes, the scan shift and
four-state simulations and gate-level BIST on the final netlists, coverage
and mutants in CI.

Open:

* The top's clock pin `u_tap.tdo_en_reg/CLK` reads 131.4 ps of slew at TT
  against 60 ps (1 of 2,441 pins): the two falling-edge TAP output registers
  hang on a max-length buffer off a level-4 net of the `tck` register tree,
  with no leaf buffer beside them. A leaf buffer beside them on the routed
  database is the fix; it needs a reroute and a new sign-off run.
* Flat timing misses setup by 2.2 ps at one endpoint in func at SS
  (`u_steer.u_cand_port.out_valid[7]_reg` to `u_eng_7/u_slots.region_held_reg`,
  bist meets it by 1.7 ps) and misses the flat skew at SS, 134.3 ps against
  111.1 ps, because the engines' SRAM clock gates stand about 60 ps ahead of
  the flops (flops of both levels alone span 74.1 ps). Both are in
  `signoff/pending`.
* Surviving mutants not yet answered (design review, section 3.3), among
  them `slot_holds[11]` of the top draw, and the candidate accepted before
  a region-taking beat, which keeps its band of free outcomes (decided or
  EVICTED), as the specification states.
* Release 1.0 is not made: the release run from a clean checkout (both
  levels rebuilt, about five hours on this machine) and the `v1.0` tag are
  still to do. The engine database of run 011 was resumed from run 010's
  routed database (placed before commit `679a7f9`, which renamed only the
  top's port buffers), so a clean rebuild also checks that.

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
