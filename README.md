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

![Routed top of run 026 (release 1.2), cells coloured by module](runs/brv_top_026_final.png)

![Routed engine of runs 023 to 026 (the same database, releases 1.1 and 1.2), cells coloured by module](runs/brv_engine_023_final.png)

**Status: release 1.4 is commit `610b4c5`, which changes documents only
and had no release run of its own; its figures are run 027's (section
Release 1.4). Release 1.3 is commit `b469526`, built by its release run (run
027). Its engine is in SIGNOFF PASS; its top is in SIGNOFF OPEN, open only
on the sustained throughput goal (R45); flat timing is met in every mode
at SS and FF. Release 1.2 is commit `ad0b7fa` (run 026, the same
databases), release 1.1 commit `0b476bb` (run 025, flat setup short by
6.5 ps) and release 1.0 commit `5206e62` (run 018, both levels signed off
and flat timing met).** Figures in this file are run 026's unless a row
names another run; run 027 rebuilt both levels to the same final
databases (the same sha256) and its sign-off wrote the same figures.

Run 027 (runs/027) was one uninterrupted `make signoff
SIGNOFF_FLAGS=--record` from a clean clone of `b469526` with an empty build
folder, 3 h 57 min on 15 cores. Release 1.3 changes the bench and section
4.1 of the interface, not the design, which is that of release 1.2: the
registers test drives the bus cycles that the AHB-Lite slave must not
take as an address phase (other slaves' transfers, IDLE and BUSY, and an
address phase waited by another slave's data phase), and fails on each of
three faults of the slave's address-phase term (runs/027, section 1).

Run 026 (runs/026) was the same command from a clean clone of `ad0b7fa`,
2 h 57 min. The engine ends in SIGNOFF PASS (27
checks), its database byte for byte that of runs 023 to 025. The top ends
in SIGNOFF OPEN: 27 checks passed, and the goals check is open on the
throughput row of signoff/pending, which its bench measures at 2.999
compares a cycle at one beat a cycle. Flat timing of both sign-off
netlists meets setup and hold in every mode at SS and FF (setup +15.7 ps at SS, hold +5.7 ps at FF), the
skew at registers (96.2 ps) and every spine budget. The top's own
figures, which take the engines' registers from the views, read a skew of
99.5 ps against 111.1 ps. The one change from release 1.1 is in the
top's placement: each fenced spine register's own input gate joins the
fence (R46). Release 1.0 is the design of run 018: both levels in SIGNOFF
PASS (28 and 29 checks, also under `signoff run --release`) and flat
timing met in every mode at SS and FF (section Release 1.0).

**RTL freeze:** the RTL was frozen at `2b4eba0` and changed since only at
`d1dd123`, which mends the four defects of design review R41 to R44, each
with a bench test that fails on the RTL before it. Later RTL changes need a
reason from a report, a review or a failing test. The engine synthesizes
to 36,146 cells at SLOTS 32 (runs 023 to 026).

## Targets

The targets of the specification are given against the measured figures in
the following table. Run 026 (release 1.2, runs/026) was built from a
clean clone of `ad0b7fa`, and run 025 (release 1.1, runs/025) from one of
`0b476bb`, both with the RTL of `d1dd123`; run 018 (release 1.0) built its engine at
`983dcc9` (from the routed repair on at `f81f56d`) and its top at
`e95a1ea` (the last stages at `7312d97`), from the RTL of `2b4eba0`. A row
names its run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS with OCV, every mode | slack >= 0 | run 026: engine +26.5 ps, `u_sched.active[125]_reg` to `u_sched.standby[10]_reg` (sign-off); top +17.7 ps in func and bist, `cand_data[63]` to `u_steer.u_cand_port.credit[22]_reg` (sign-off); flat +15.7 ps in func and bist at SS, `cand_data[63]` to `u_steer.u_cand_port.credit[22]_reg`, and +200.1 ps at FF. Run 025: top +5.3 ps, flat -6.5 ps at SS from `pay_valid` to the beat port (R46). Run 018: engine +43.5 ps, top +5.3 ps, flat +1.4 ps | runs/026, runs/025, runs/018 |
| Hold at SS and FF, every mode | slack >= 0 | run 026: engine +5.7 ps at FF (sign-off); top +13.0 ps at FF (sign-off), `u_clkrst.u_ahb_reset.stage1_reg` to `stage2_reg`; flat +28.8 ps at SS, +5.7 ps at FF in func, +8.9 ps in bist and shift, with the removal checks behind `rst_n` timed through the views (R40). Run 025: top +9.4 ps, flat +5.7 ps at FF. Run 018: engine +5.4 ps, top +9.9 ps, flat +7.8 ps at FF | runs/026, runs/025, runs/018 |
| Static IR drop per rail at 1.25 x peak | 3% (0.8% engine, 1.6% top at peak) | run 026 at peak (sign-off ir): engine 0.48% VDD, 0.50% VSS; top 1.58% VDD, 1.59% VSS (run 025: 1.49% and 1.48%); at 1.25 x (the peak figures times 1.25, grid note section 6) engine 0.60% and 0.63%, top 1.98% and 1.99%, sums 2.58% and 2.62%. Run 018: sums at 1.25 x 2.23% and 2.33% | runs/026, runs/018, grid note |
| Candidate to verdict, span up to 16 bytes | at most 12 cycles | 11 | bench `+test=latency` |
| Mismatch cancels the slot's next read in the following cycle | assertion | holds in every bench run and in gate-level simulation (`cancel_gate` in `eng_sched`) | sign-off bench, gatesim |
| SLVT share | at most 32% | run 026: engine 3.94%, top 22.55% (the SL spine launch registers and the ECO rounds; run 025: 25.17%); run 018: engine 3.07%, top 5.28% | runs/026, `make figures` |
| Memory BIST, parallel march | under 50,000 cycles | 10,432 | bench `+test=bist` |
| Sustained throughput: six compares a candidate (one matching 96-byte alternative), a candidate offered every cycle to one of 32 streams at random (four to an engine by the stream hash), 16-byte beats to random streams | at least 6.0 compares a cycle | **not met**: 5.984 with no beat, 5.389 at 0.125 beats a cycle, 4.482 at 0.5 and 2.998 at 1.0, the lowest over six (`sustained`) or twelve (`sustained_random`) stream draws of 8,000-cycle windows; the bench's own draw gives 5.986, 5.400, 4.495 and 2.999 (0.9989 to 0.5001 candidates a cycle). An engine's four candidate credits return over a loop of about six cycles, a candidate whose engine has no credit holds the single candidate port, and the candidate port waits for every earlier beat, whatever its engine. At one beat a cycle the beat port stays one beat behind once a beat has waited in its hold, so each candidate waits for two beats and the port takes two candidates in four cycles (R45) | bench `+test=sustained`, `+test=sustained_random`, runs/025 |
| Engine compare rate while ingress leaves its banks free | one compare a cycle | **not met on one-chunk candidates**: engine 0 alone makes 0.667 compares a cycle on candidates of one 16-byte alternative (the same credit loop), 1.001 on three-chunk candidates | bench `+test=sustained` |
| Peak workload compare rate, candidates sent to the engines in turn | at least 6.9 a cycle (ceiling 7.0) | 6.971 | bench `+test=peak` |
| Engine utilization | 52% +/- 5 (floorplan) | runs 023 to 026: 54.0% routed (run 018: 54.1%), in the largest 3:2 outline within the die limit | runs/023, `make figures` |
| Engine die area | at most 22,300 um2 | 22,265 um2 | floorplan note section 1, sign-off goals |
| Top die area | at most 236,000 um2 | 234,866 um2 (775.98 x 302.67 um) | sign-off goals, runs 018 and 026 |
| Clock skew at registers | at most 111.1 ps (10% of the period) | run 026: engine 77.3 ps at SS, 46.4 ps at FF; top 51.3 ps at SS, 40.9 ps at FF, and 99.5 ps at SS with the engines' registers from their views; flat 96.2 ps at SS. Run 025: top with the views 113.6 ps, missed; flat 110.2 ps. Run 018: engine 45.3 ps, top 99.0 ps, flat 101.1 ps at SS | runs/026, runs/025, runs/018, flat timing |
| Clock pin slew at TT | at most 60 ps | run 026: engine at most 17.3 ps, top at most 38.1 ps (sign-off clocks); run 018: 16.1 ps and 23.8 ps | runs/026, runs/018 |
| Engine size | about 39,200 placed cells (plan corrected from 31,500, R35) | runs 023 to 026: 39,050 placed cells and 4,211 taps at SLOTS 32, 36,146 synthesized; run 018: 39,211 | runs/023, runs/026 |
| Top size | about 15,000 own instances | run 026: 18,598 placed cells and 12,337 taps, with 70 spare cells (run 025: 18,874); run 018: 19,550 placed cells | runs/026, runs/018 |
| Spine budget, each group and direction at SS | top's part at most 450 ps, engine's at most 631 ps, from each level's register mean | run 026, sign-off databases: top at most 423.4 ps (payload in), 396.7 ps (`vrd_valid` out), 382.9 ps (candidates in), every group met; engine at most 537.4 ps (`cand_valid`); flat at most 436.6 ps (top, payload in) and 529.0 ps (engine, `cand_valid`). Run 018: top 797.3 ps (candidates in), six of ten groups over | runs/026, `make budget` |
| Mutants caught (bench) | 26 of 30, 14 of 20 in control | sign-off of runs 026 and 027: engine 96.7% and 100% in control (one survivor proved equivalent), top 100% and 95% in control; the survivors are answered in the design review | runs/026, sign-off mutants |
| Coverage | 90% of lines and branches | engine 100% and 99.6%, top 99.7% and 97.0% (sign-off of runs 026 and 027) | sign-off coverage |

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
measured in settled windows, independent of the stream draw (R45). For
release 1.2: each fenced spine register's own input gate in the fence
(R46), and in run 026 its release run from a clean clone, with the engine
in SIGNOFF PASS, flat setup and hold met in every mode, the top's skew
with the engines' views met (99.5 ps) and the hand-off views read back.
For release 1.3: the bench's test of the bus cycles that are not an
address phase of the AHB-Lite slave, and in run 027 its release run from
a clean clone, with the databases and sign-off figures of run 026. For
release 1.4: section 4.1 of the interface on address phases presented
while `ahb_hready` is low.

Open:

* The top of release 1.3 is in SIGNOFF OPEN, not PASS: its goals check is
  open on the sustained throughput row of signoff/pending (below), at
  2.999 compares a cycle at one beat a cycle in the sign-off of runs 026
  and 027.
* The top's IR drop at peak is 1.58% on VDD and 1.59% on VSS in run 026
  against 1.6% (run 025: 1.49% and 1.48%), met with 0.01 point to spare;
  the 207 gates that joined the spine fence stand beside its registers.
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
  changed no cell in runs 025 and 026.
* The routed repair's clock edits (`flow/fix_clock.tcl`: an engine
  clock-pin rebalance and a clock lag for registers) are enabled in no
  level since release 1.2 no longer needs them; they run as of `6cf185b`
  through their settings in a level's settings file, and were tried only
  on a copy of run 024's top (runs/025, section 5).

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

## Release 1.2

Release 1.2 is commit `ad0b7fa`. Its design is the RTL of `d1dd123`, as in
release 1.1, built by the flow of `ad0b7fa`. It is rebuilt from a clean
checkout of that commit with an empty build folder, in a new clone of this
repository:

    git checkout ad0b7fa
    make signoff SIGNOFF_FLAGS=--record   # 2 h 57 min on 15 cores (run 026)
    make handoff HANDOFF_RUN=026

Run 026 is its release run: the engine in SIGNOFF PASS, the top in SIGNOFF
OPEN on the throughput goal only, flat timing met in every mode at SS and
FF, and the top's own figures met. `signoff run --release` would fail on
the top, whose pending list is not empty. The commits after `ad0b7fa` up
to `ed2cbb2` change records only. What release 1.2 holds beyond release
1.1:

| Change | Where | State |
|---|---|---|
| Sustained beat rates measured over settled 8,000-cycle windows, a window whose 2,000-cycle parts differ by more than 2% failing the bench (R45) | `tb/brv_tb.sv` | `3cc7a46`; run 026's sign-off: 2.999 compares a cycle at one beat a cycle |
| Clock edits of the routed repair's func pass (engine clock-pin rebalance, clock lag for registers), enabled in no level | `flow/fix_clock.tcl`, `flow/fix.tcl` | `6cf185b`; tried on a copy of run 024's top only (runs/025, section 5), not adopted |
| Each fenced spine register's own input gate (the one cell that drives its D pin and nothing else) joins the fence through global placement (R46) | `flow/place_global.tcl`, top settings | `ad0b7fa`; run 026: the top's final reports +28.0 ps of setup at SS (run 025: +3.4 ps), sign-off +17.7 ps, flat timing met in every mode |

## Release 1.4

Release 1.4 is commit `610b4c5`. It holds the same design, bench and flow
as release 1.3 and changes section 4.1 of the interface, which states the
address-phase rule of the AHB-Lite slave, and this file. Nothing that the
build reads differs (`git diff --stat b469526 610b4c5` lists only this
file, `doc/interface.rst` and the run 027 records), so release 1.4 is
rebuilt with the commands of release 1.3 at `610b4c5`, and no release run
was made for it.

## Release 1.3

Release 1.3 is commit `b469526`. Its design is that of release 1.2: the
RTL of `d1dd123` built by the flow of `ad0b7fa`. It is rebuilt from a clean
checkout of that commit with an empty build folder, in a new clone of this
repository:

    git checkout b469526
    make signoff SIGNOFF_FLAGS=--record   # 3 h 57 min on 15 cores (run 027)

Run 027 is its release run: both levels' final databases have the sha256
of run 026's, the engine is in SIGNOFF PASS, the top in SIGNOFF OPEN on the
throughput goal only, with every figure of run 026, and flat timing is met
in every mode at SS and FF. The hand-off views were not made again: runs/handoff_manifest.csv is run 026's, from final databases of the same sha256 (runs/027, section 5). What release 1.3 holds beyond
release 1.2:

| Change | Where | State |
|---|---|---|
| The registers test drives other slaves' NONSEQ and SEQ transfers and IDLE and BUSY cycles with `ahb_hsel` high, each of which must leave the slave idle with `ahb_hreadyout` high and OKAY and SCRATCH unchanged, and address phases held while another slave's data phase keeps `ahb_hready` low, in which the slave must stay idle until `ahb_hready` is high and then take the transfer once, with its own data. Section 4.1 of the interface states the address-phase rule | `tb/brv_tb.sv`, `doc/interface.rst` | `b469526`; fails on three faults of the address-phase term of `top_ahb`, each in its own way, and passes without them (runs/027, section 1); gate-level simulation of run 027 passes it on both netlists |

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
