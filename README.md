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

![Routed top with its eight engines (run 015)](runs/brv_top_final.png)

![Routed engine partition (run 018, release run)](runs/brv_engine_final.png)

**Status: both levels are signed off (engine run 011, top run 015); flat timing of that pair misses setup by 1.5 ps at one endpoint and misses the flat skew. Run 017 meets flat timing in every mode at SS and FF, on a pair that is not signed off; the release run that rebuilds both levels with its changes (run 018) is in progress.**
The engine's final database of run 011 ends in SIGNOFF PASS (28 checks),
and so does the engine of the release run 018, rebuilt from a clean clone
with the SRAM clock lag (setup +43.5 ps, hold +5.4 ps, skew 45.3 ps at SS).
The top of run 015 ends in SIGNOFF PASS (29 checks): it is the top of run
013c, synthesized against engine views whose setup and hold checks carry
the engine's derates and follow the edge at the pin (design review R23),
with the grid pieces that pdngen clipped too narrow removed in the final
stage (R25) and the routed repair's clock leaf reach cut to 55 um (R24).
Its sign-off reads setup +1.8 ps at SS (at `u_eng_7/cand_valid`), hold
+8.2 ps at FF, clock slew at most 51.3 ps, IR 1.37% and 1.47%, and passes
drc, LVS, routing, gate-level simulation and mutants. Flat timing of both
final netlists misses setup by 1.5 ps at one endpoint in func at SS (the
candidate valid bit into `u_eng_7`, 3.3 ps worse than the top's sign-off
through the views) and misses the flat skew (175.4 ps at SS, 117.0 ps at
FF, against 111.1 ps); hold is met at SS and FF. Run 017 paired the
engine of run 016 (SRAM clock gates aimed 40 ps after the registers' mean)
with run 015's top repaired again against that engine's views, with far
registers' clock buffers beside their leaf instead of below it (R24) and an
early derate of 0.89 on the views' clock-to-output arcs (R27): flat timing
meets setup (+23.2 ps at SS), hold (+6.4 ps at FF) and skew (97.2 ps at SS,
73.2 ps at FF) in every mode, but neither level of that pair is signed off
and its top misses its own setup by 0.7 ps at `vrd_ready` (runs/017).
Every miss is listed in `signoff/pending` and below. Figures come from run 011 for the engine (RTL
`2b4eba0`, flow `e961b5f`) and run 015 for the top (flow `cda7e65`, RTL
`2b4eba0`) unless a row names another run.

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
| Setup at SS with OCV, every mode | slack >= 0 | engine +37.6 ps (sign-off, run 011), +43.5 ps (sign-off, run 018); top +1.8 ps at SS in func and bist, at `u_eng_7/cand_valid` through the derated views (sign-off, run 015); flat -1.5 ps at SS in func, 1 endpoint, `u_steer.u_cand_port.out_valid[7]_reg` to `u_eng_7/u_slots.region_held_reg` (miss); flat of run 017b's pair (not signed off) +23.2 ps in func and bist, top alone -0.7 ps | runs/011, runs/014, runs/017 |
| Hold at SS and FF, every mode | slack >= 0 | engine +5.5 ps at FF in shift (sign-off, run 011), +5.4 ps at FF in bist and shift (sign-off, run 018); top +8.2 ps at FF in every mode, +28.8 ps at SS (sign-off, run 015); flat +3.6 ps at FF; flat of run 017b's pair +6.4 ps at FF (inside the engines) | runs/011, runs/014, runs/017 |
| Static IR drop per rail at 1.25 x peak | 3% (0.8% engine, 1.6% top at peak) | engine 0.41% VDD, 0.39% VSS at peak, 0.52% and 0.49% at 1.25 x; top 1.37% VDD, 1.47% VSS at peak (limit 1.6%, sign-off run 015), 1.72% and 1.84% at 1.25 x (run 011); sums at 1.25 x 2.23% and 2.33% | runs/011, runs/014, grid note |
| Candidate to verdict, span up to 16 bytes | at most 12 cycles | 11 | bench `+test=latency` |
| Mismatch cancels the slot's next read in the following cycle | assertion | holds in every bench run and in gate-level simulation (`cancel_gate` in `eng_sched`) | sign-off bench, gatesim |
| SLVT share | at most 32% | engine 3.46% (run 011), 3.07% (run 018), top 5.41% | runs/011, runs/014, runs/018, `make figures` |
| Memory BIST, parallel march | under 50,000 cycles | 10,432 | bench `+test=bist` |
| Sustained throughput | at least 6.0 compares a cycle | 6.264 | bench `+test=sustained` |
| Peak workload compare rate | at least 6.9 a cycle (ceiling 7.0) | 6.971 | bench `+test=peak` |
| Engine utilization | 52% +/- 5 (floorplan) | 53.8% routed, in the largest 3:2 outline within the die limit | runs/011, `make figures` |
| Engine die area | at most 22,300 um2 | 22,265 um2 | floorplan note section 1 |
| Top die area | at most 236,000 um2 | 234,866 um2 (775.98 x 302.67 um) | runs/011 |
| Clock skew at registers | at most 111.1 ps (10% of the period) | engine 98.4 ps at SS (run 011: flops 198.5 to 236.7 ps, SRAM clock gates 138.2 to 153.6 ps), 45.3 ps at SS and 31.5 ps at FF (run 018: flops 201.0 to 229.8 ps, gates 184.5 to 198.1 ps); top 94.7 ps at SS (flops 645.8 to 740.5 ps), 78.2 ps at FF (run 015); flat 175.4 ps at SS (flops 625.3 to 740.5 ps, clock gates 565.1 to 603.9 ps, miss), 117.0 ps at FF (miss); flat of run 017b's pair 97.2 ps at SS (flops 626.0 to 710.4 ps, gates 613.3 to 644.2 ps) and 73.2 ps at FF, met | runs/011, runs/014, runs/017, flat timing |
| Clock pin slew at TT | at most 60 ps | met at both levels (sign-off clocks; top at most 51.3 ps, run 015) | sign-off |
| Engine size | about 31,500 instances | 38,402 routed cells and 4,211 taps at SLOTS 32, 36,186 synthesized (over plan at the low end of the range) | runs/011 |
| Top size | about 15,000 own instances | 19,540 routed cells and 12,337 taps (the routed repair of run 015 added 280 hold buffers in func and 103 in shift, and 5 clock leaf buffers) | runs/014 |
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
and `scan_mode` tree, the top's grid derived from measured maps (R18, grid
note) with the clipped pieces removed (R25), the top's SIGNOFF PASS (run
015), flat hold at SS and FF in every mode, the hand-off views of the final
databases (engine run 011, top run 015) with their read-back checks and
manifest, the integration notes, the scan shift and four-state
simulations on the final netlists of run 015 and gate-level BIST with the
bench that checks the march order at each SRAM, coverage and mutants in
CI.

Open:

* Flat timing of the signed-off pair (engine run 011, top run 015) misses
  setup by 1.5 ps at one endpoint in func at SS (the candidate valid bit
  into `u_eng_7`, behind a 35.6 ps hold buffer at the engine's pin, design
  review R26) and misses the flat skew (175.4 ps at SS, 117.0 ps at FF,
  against 111.1 ps). Run 017b's pair meets flat timing in every mode at SS
  and FF (setup +23.2 ps, hold +6.4 ps, skew 97.2 and 73.2 ps), with the
  engine's SRAM clock lag, far registers' clock buffers beside their leaf
  (R24) and the views' early derate of 0.89 (R27), but its engine (run
  016, built at four threads) and top (-0.7 ps of its own setup at
  `vrd_ready`, since the full reroute cost those paths 12.7 ps; the func
  pass's setup margin is now 20 ps) are not signed off. The release run
  (run 018) rebuilds both levels from the checkout with these changes.
  Listed in `signoff/pending`.
* The engine's timing views give each clock-to-output arc as its late path,
  so the top reads hold through them up to 10% late; the early derate of
  0.89 stands in for views of the early arcs (R27).
* The engine's hold repair puts hold buffers at its input pins, on the long
  paths too (151 pins in run 011; R26); buffering the short branches
  behind the port buffer is not built.
* Global route reads the spine paths into the far engines 70 to 90 ps worse
  than the routed database (run 013), and a repeater limit on all nets
  slows the east ports, so the spine needs its own repeater rule.
* Release 1.0 is not made. The release run (run 018) started from a clean
  clone of `983dcc9` with an empty build folder and follows main's commits
  stage by stage, each stage redone where its inputs' content changed. Its
  engine ends in SIGNOFF PASS, also under `signoff run --release` (setup
  +43.5 ps, hold +5.4 ps, skew 45.3 ps at SS), after its first sign-off found two flow faults, both fixed: the
  routed repair wrote a database without the router's patches when it
  changed no cell (sign-off routing: 15,772 Min_Area markers), and KLayout
  drew 8 wire stubs of that database short in the GDS (lvs gds/wires). Its
  top missed setup by 46.6 ps at SS in the routed repair, on the candidate
  port into `u_eng_7` and `u_eng_3`, because the top's tree balanced the
  engines by the views' latest clock sink, which the SRAM clock lag made an
  SRAM pin 64 ps after the registers (design review R28); the tree now
  balances by the registers' mean insertion written beside each view, and
  the top is being rebuilt from synthesis. The top's sign-off, flat timing,
  `signoff run --release` and the `v1.0` tag are still to do (runs/018).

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
    make handoff HANDOFF_RUN=015          # views of both levels for the chip, read back, runs/handoff_manifest.csv
    make handoff-check-bad                # the read-back refuses a moved pin, a changed outline, a missing pin
    signoff run signoff/brv_top.toml      # sign-off of a level

The test command is `make ci` (run by `.ci/run`): lock, design, bench, coverage and
mutants at both levels (the goals group needs the layout's die area, so it
is judged by the full sign-off, and the bench fails the peak run below 6.9
itself), the engine through global placement with its
constraint and supply checks, the floorplan check, and `signoff run --early`
on both levels.
