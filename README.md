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

![Routed top with its eight engines (run 018, release run)](runs/brv_top_final.png)

![Routed engine partition (run 018, release run)](runs/brv_engine_final.png)

**Status: both levels are signed off in the release run (run 018): the engine and the top end in SIGNOFF PASS, and flat timing of both final netlists has no negative slack in any mode at SS and FF.**
Run 018 built both levels from a clean clone with an empty build folder
(`make all`) and signed them off. The engine's final database ends in
SIGNOFF PASS (28 checks), also under `signoff run --release`: setup
+43.5 ps at SS, hold +5.4 ps at FF, skew 45.3 ps at SS. The top's ends in
SIGNOFF PASS (29 checks): setup +5.3 ps at SS (at `u_eng_7/cand_data[63]`
through the engine's views), hold +9.9 ps at FF, clock slew at most
23.8 ps, IR 1.38% and 1.47% at peak. Flat timing of both sign-off netlists
with their SPEF at SS and FF meets setup (+1.4 ps at SS in func, 3.9 ps
below the top's own figure), hold (+7.8 ps at FF, inside the engines) and
the skew at registers (101.1 ps at SS, 84.5 ps at FF, against 111.1 ps) in
every mode. Both levels also pass `signoff run --release`, and this is
release 1.0 (tag `v1.0`, section Release 1.0). Figures come from run 018 (engine
built at `983dcc9`, from its routed repair on at `f81f56d`; top built
at `e95a1ea`, its last stages run at `7312d97`; RTL `2b4eba0`) unless a row names another
run; runs/018 gives each stage and the commit it ran at.

**RTL freeze:** the RTL is frozen again at commit `2b4eba0`, which changes
only the west port's steering logic (design review R22) of the RTL frozen
at `f7d28e3`; the change is proved equivalent by Yosys. Later RTL changes
need a reason from a report, a review or a failing test. The engine
synthesizes to 36,186 cells at SLOTS 32.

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
| Engine size | about 31,500 instances | 39,211 placed cells and 4,211 taps at SLOTS 32, 36,186 synthesized (over plan at the low end of the range) | runs/018 |
| Top size | about 15,000 own instances | 19,550 placed cells and 12,337 taps, 10,879 synthesized (the routed repair added 307 hold buffers in func and 134 in shift) | runs/018 |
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
mutants in CI.

Open:

* The engine's timing views give each clock-to-output arc as its late path,
  so the top reads hold through them up to 10% late; the early derate of
  0.89 in the top's SDC stands in for views of the early arcs (R27).
* The engine's hold repair puts hold buffers at its input pins, on the long
  paths too (151 pins in run 011; R26); buffering the short branches
  behind the port buffer is not built.
* The top's part of the candidate port into the far engines is 499.6 ps in
  run 018 against its 450 ps spine budget; the path meets timing because
  the engines' `clk` pins stand 193 to 206 ps before the top's register
  mean (the engines' own trees make up the rest), which the views count. Global route reads the spine paths 70 to 90 ps
  worse than the routed database (run 013), and a repeater limit on all
  nets slows the east ports, so the spine needs its own repeater rule.
* The flat setup margin is thin: +1.4 ps at SS in func on the candidate
  port into `u_eng_7` (run 018).

## Release 1.0

Release 1.0 is the commit tagged `v1.0`. Its design is the RTL frozen at
`2b4eba0` built by the flow of `e95a1ea`; the commits after it change
records, notes and the pending list only. Its figures are those of run 018,
the release run (runs/018):

* The run began from a clean clone of `983dcc9` with an empty build folder
  and followed main's commits: at each commit the clone was brought up to
  date between stages, and make redid each stage whose inputs' content had
  changed. The engine's stages from its routed repair on ran again at
  `f81f56d`, after its first sign-off found two flow faults (a routed
  repair that changed no cell wrote a database without the router's
  patches; KLayout drew wire end stubs short). The engine's stage keys were
  stamped again once, at `e95a1ea`, for a change to the tree script whose
  code runs only at a level that places hardened blocks. The top ran from
  synthesis at `e95a1ea`.
* The steps of `make signoff` ran one by one, so that one level's sign-off
  could run beside the other's flow: `make all`; `signoff run` on each
  level (engine SIGNOFF PASS, 28 checks; top SIGNOFF PASS, 29 checks);
  `make scan-sim SIM_STAGE=6_final` on both final databases; the four-state
  simulation on both final netlists; `make figures` on both; and the six
  sessions of `make flat-timing` (met in every mode at SS and FF).
* `signoff run --release` at each level: engine SIGNOFF PASS (28 checks), top
  SIGNOFF PASS (29 checks, 4,301 s), each with the release bars.
* `make handoff HANDOFF_RUN=018`: 26 views of both levels, each read back,
  listed in `runs/handoff_manifest.csv`.
* Not done: one uninterrupted `make signoff` at the tagged commit from an
  empty build folder. The run above reached its databases stage by stage
  through the commits named.
* Open: the items listed above.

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
    make handoff HANDOFF_RUN=018          # views of both levels for the chip, read back, runs/handoff_manifest.csv
    make handoff-check-bad                # the read-back refuses a moved pin, a changed outline, a missing pin
    signoff run signoff/brv_top.toml      # sign-off of a level

The test command is `make ci` (run by `.ci/run`): lock, design, bench, coverage and
mutants at both levels (the goals group needs the layout's die area, so it
is judged by the full sign-off, and the bench fails the peak run below 6.9
itself), the engine through global placement with its
constraint and supply checks, the floorplan check, and `signoff run --early`
on both levels.
