.. ===========================================================================
.. 018_release.rst : release run from a clean checkout
.. ===========================================================================

=========================================
Run 018: release run from a clean checkout
=========================================

Run 018 is the release run: a clean clone of the repository with an empty
build folder, built by ``make all`` and then signed off at each level. It
started from ``983dcc9`` (the engine's SRAM clock lag as a setting) and
follows main: at each later commit the clone was brought up to date
between stages, and make redid each stage whose inputs' content had
changed. Thread counts are those of the settings (8 at the engine, 12 at
the top). 

1. Engine to GDS
================

The engine's stages took 47 s (synthesis), 14 s (floorplan), 377 s and
90 s (placement), 279 + 74 + 73 + 72 s (clock tree and its mode passes),
842 + 137 s and more (global route), 3,180 s (detailed route), 117 s (ECO)
and 167 + 150 + 146 s (routed repair, which changed no cell). The final
reports read:

======  ===================  ===================
Mode    Setup at SS (ps)     Hold at FF (ps)
======  ===================  ===================
func    +43.5                +7.8
bist    +43.5                +8.0
shift   +5,170.1             +10.1
======  ===================  ===================

Like run 016's engine, this engine has no hold buffer at ``cand_valid``:
the pin's first cell is the port buffer ``_63689_``.

2. The engine's first sign-off: two flow faults
===============================================

``signoff run -j 4 signoff/brv_engine.toml`` on this database passed size,
structure, design, placement, equiv, grid and crossings, and failed two
checks before it was stopped:

* routing, with 15,772 Min_Area markers on M2, 1,349 on M3, 1,173 on M4
  and 366 on M5, 4,785 Corner_Spacing markers on M2 to M5 and 4
  end-of-line markers on M4, and the note that no wire had a patch. The routed repair extracts parasitics in each
  of its passes, which drops the router's patch wires from the database
  that the pass writes; when no pass changes a cell, the route pass wrote
  the shift pass's database as the stage's output. With no cell changed,
  the stage's output is now the ECO database itself (``flow/fix.tcl``).
* lvs, gds/wires: 8 wires of the database missing from the GDS, on M2. The
  router ends some wires with a stub shorter than half a width and an
  extension of 0 (``( 152760 * ) ( 152757 * 0 )``); the database's boxes
  give the segment before it its full extension, while KLayout's DEF reader
  joins the stub to that segment and ends the joined path at the stub's
  point, 6 nm short. The GDS is now streamed from a copy of the DEF in
  which each such end stub is folded into the point before it, with the
  extension that gives the database's reach (``flow/def_stream.py``: 9
  stubs on this engine). Streamed so, the same database passes sign-off's
  lvs (7 of 7, ``--only lvs``). One path that KLayout still joins, where a
  stub follows a via mid-path, lies under the via's metal and is not
  reported.

The engine's stages from the routed repair on were then run again. The
stage's output is now the ECO database, and its DEF writes each routed
segment as the router left it: the copy for streaming found no stub in it,
and KLayout joined no path. The stubs were thus a trait of the wires that
the repair passes had written back, as in run 016's engine (7 joined
paths); the fold stays in the stream as a guard.

3. The engine's sign-off
========================

``signoff run -j 4 signoff/brv_engine.toml`` on the engine rebuilt from
the routed repair on (flow of ``f81f56d``) ends in SIGNOFF PASS, 28 checks
(lock is N/A in a clone outside the project's folder; ``signoff lock`` in
the project passes on the same files). Its figures, with ``make figures``
on the final database and sign-off's SPEF:

============================  ==============================================
Figure                        Run 018's engine
============================  ==============================================
setup at SS                   +43.5 ps (func and bist)
hold                          +5.4 ps at FF (bist and shift), +7.8 ps in func
skew at registers (SS)        45.3 ps: flops 201.0 to 229.8 ps, SRAM clock
                              gates 184.5 to 198.1 ps (run 011: 98.4 ps)
skew at registers (FF)        31.5 ps
SRAM clock pins (SS)          265.3 to 281.4 ps, 51.7 to 67.8 ps after the
                              register mean
IR drop at peak               0.41% (2.9 mV)
power at peak                 50.3 mW (36.5 mW in the SRAMs)
cells                         39,211 placed and 4,211 taps; 36,186 synthesized
utilization                   54.1% (cells and macros)
SLVT share                    3.07%
wire length                   311,785 um; 0 router violations, drc 0
coverage                      100% of lines, 99.6% of branches
mutants                       96.7%, 100% in control logic
============================  ==============================================

On the same final database, ``make LEVEL=brv_engine scan-sim
SIM_STAGE=6_final`` passes (2 chains of 2,423 flops, 512 pseudo-random bits
flushed through each) and ``make LEVEL=brv_engine fourstate`` passes on
the synthesized netlist (no control output unknown after reset); the same
simulation on sign-off's final netlist is in section 7.

4. The top
==========

The top's stages to the clock tree were run at ``c4d12df`` (setup margin of
the routed repair 20 ps) and again from global placement at ``7cb38cc``
(the constraints' early derate on the engine views, in the SDC that the
stages from placement on read);
the engine's views written again at ``f81f56d`` came out the same, so the
top's keys stood and it went on from its clock tree. Global route took
984 + 108 + 96 + 180 s and detailed routing 2,735 s.

The routed repair's func pass read setup -46.6 ps at SS before and after
its repair (hold -6.8 ps before, +16.1 ps after). The worst paths are the
candidate port into the far engines: ``u_eng_7/cand_data[62]`` -46.6 ps,
``u_eng_3/cand_data[62]`` -41.4 ps, ``u_eng_7/cand_valid`` -8.6 ps,
``u_eng_7/cand_data[58]`` -6.7 ps and ``u_eng_3/cand_data[58]`` -0.8 ps.
On the worst, the launch register ``u_steer.u_cand_port.out_data[62]_reg``
is clocked at 684.5 ps and the engine's ``clk`` pin at 387.4 ps (1,498.4
less the period); the top's part of the path is 558.6 ps, against its
450 ps spine budget, in six repeaters of 71 to 103 ps each. The top's own
register tree carries nine delay buffers (``delaybuf_0_clk`` to ``_8``)
and the engine's pin buffer none, where run 015's top had seven, and four
before ``u_eng_5``'s pin (run 017's flat path). The repair pass adds no cell that helps: the
path is wire, not logic. The setup margin of 20 ps therefore did not act
on these paths, and the top of this run cannot pass its sign-off as it
stands; the route pass was still running when this record was written.

The cause is the top's clock tree, not the spine: it balanced each
engine's ``clk`` pin by the view's ``max_clock_tree_path``, which since the
SRAM clock lag is an SRAM clock pin (258.5 ps at SS), while the engine's
registers arrive at 194.1 ps on average from the pin. The tree counted the
engines' registers at 781.9 to 792.8 ps against the top's 789.3 ps, so
they stood about 64 ps early (design review R28). Each view session now
writes the registers' mean arrival beside the model, and the tree balances
against it; the models themselves came out the same. Run on this run's
placed top (``5_cts`` func pass, in a copy), the tree then puts the
engines' registers at 734.1 to 748.0 ps against the top's 739.1 ps, with
one to four delay buffers before each engine's pin and none on the top's
register branch.

The top was stopped in its routed repair's route pass and started again at
``e95a1ea``. The change to the tree script also changed the engine's clock
tree key, although the changed code runs only where a level places hardened
blocks, which the engine doesn't (``clock_pin_masters`` is empty in its
settings); the engine's stage outputs, unchanged since ``983dcc9``, were
stamped again in stage order, so that the engine's final database and its
sign-off stand. Its views were written again with the new files beside
them, and the top runs again from synthesis.

``signoff run -j 4 --release signoff/brv_engine.toml`` on the engine's
final database (clone at ``ad5b100``, after its GDS was streamed again
with the commented stream script) ends in SIGNOFF PASS, 28 checks, under
the release bars.

The restarted top's tree reads as on the copy: the engines' registers at
734.1 to 748.0 ps against the top's 739.1 ps. After the tree, with
placement parasitics, setup reads -22.6 ps at SS and hold +6.1 ps.

The session stopped the top in detailed routing; ``make all`` in the clone
at ``7312d97`` (text changes only since ``e95a1ea``) found the engine up to
date and went on with the top from detailed routing. Its stages took
2,599 s (detailed route), 71 s (ECO), 94 + 81 + 70 s (routed repair passes)
and 2,176 s (the repair's route pass), 69 s (final) and 40 s (GDS).

The routed repair's func pass read setup +9.5 ps at SS before and after
its repair (13 endpoints under its 20 ps margin, which the repair could not
raise: the paths are wire) and hold -12.1 ps before, +16.0 ps after 307
hold buffers; the shift pass added 134 hold buffers (-13.0 ps before). The
final reports read:

======  ===================  ===================
Mode    Setup at SS (ps)     Hold at FF (ps)
======  ===================  ===================
func    +5.3                 +9.9
bist    +5.3                 +9.9
shift   +468.3               +4.5
======  ===================  ===================

The worst setup path is the candidate port into the far engine:
``u_steer.u_cand_port.out_data[63]_reg`` clocked at 647.9 ps, its top part
499.6 ps in ten buffers to ``u_eng_7/cand_data[63]``, and the engine's
``clk`` pin at 417.8 ps after the next edge, with the view's setup of
300.6 ps. The top's register branch still carries nine delay buffers
(``delaybuf_0_clk`` to ``_8``) ahead of its tree, and each engine's pin one
to four.

5. The top's sign-off
=====================

``signoff run -j 12 signoff/brv_top.toml`` on the final database (clone at
``7312d97``, with the engine's sign-off of section 3 beside it) ends in
SIGNOFF PASS, 29 checks (lock N/A in the clone; ``signoff lock`` in the
project passes), in 4,122 s. The first attempt stopped at once, when the
machine's disk filled (old build folders, since removed); the run was
started again on the same files. Its figures, with ``make figures`` on the
final database and sign-off's SPEF:

============================  ==============================================
Figure                        Run 018's top
============================  ==============================================
setup at SS                   +5.3 ps (func and bist), at
                              ``u_eng_7/cand_data[63]`` through the views
hold                          +9.9 ps at FF (every mode), +28.2 ps at SS
clock slew at TT              at most 23.8 ps (``u_bist.idle[3]_reg``)
port skew                     clk 29.6 ps at SS (limit 55.6 ps)
skew at registers             99.0 ps at SS (flops 640.0 to 739.0 ps),
                              81.0 ps at FF
engines' clk pins (SS)        467.2 to 480.2 ps
IR drop at peak               1.38% VDD, 1.47% VSS (limit 1.6%)
IR drop at 1.25 x peak        1.72% VDD, 1.84% VSS (``scripts/ir_map.py``)
power at peak                 416.1 mW (402.5 mW in the eight engines)
cells                         19,550 placed and 12,337 taps; 10,879
                              synthesized
utilization                   78.8% (cells and macros)
SLVT share                    5.28%
wire length                   366,243 um; 0 router violations, drc 0
coverage                      99.7% of lines, 97.0% of branches
mutants                       100%, 95% in control logic
gatesim                       24 of 24 bench runs on the final netlist
============================  ==============================================

6. Flat timing
==============

Flat timing of both sign-off netlists, with each level's sign-off SPEF per
corner and the eight engine copies, in every mode at SS and FF
(``flow/flat_timing.tcl``, the sessions of ``make flat-timing`` run two at
a time by a script in the build folder, with both sign-off reports for
comparison):

======  ======  ==========  ==========  ===========  =================================
Mode    Corner  Setup (ps)  Hold (ps)   clk skew     Verdict
======  ======  ==========  ==========  ===========  =================================
func    SS      +1.4        +28.2       101.1 ps     met
func    FF      +203.4      +7.8        84.5 ps      met
bist    SS      +26.9       +28.2       101.1 ps     met
bist    FF      +203.4      +8.0        84.5 ps      met
shift   SS      +442.1      +28.2       n/a          met
shift   FF      +690.5      +9.9        n/a          met
======  ======  ==========  ==========  ===========  =================================

The worst setup path is ``u_steer.u_cand_port.out_data[63]_reg`` into
``u_eng_7/u_slots.region_held_reg`` (+1.4 ps; into ``u_eng_3`` +6.3 ps),
3.9 ps below the top's own sign-off through the views (+5.3 ps), within
the 30 ps of uncertainty. The worst hold path at FF lies inside the
engines (``u_sched.launch_stage_slot[4]_reg`` to an SRAM address pin,
+7.8 ps), the top's own +9.9 ps. The flat skew at registers of both levels
is 101.1 ps at SS (flops 640.0 to 739.0 ps, the engines' SRAM clock gates
637.9 to 664.6 ps) and 84.5 ps at FF, within 111.1 ps. A first read on the
flow's own final netlists and SPEF gave the same slacks.

7. Own checks and hand-off views
================================

On the top's final database: ``make LEVEL=brv_top scan-sim
SIM_STAGE=6_final`` passes (16 chains of 2,564 and 2,565 flops, 512
pseudo-random bits flushed through each). The four-state simulation after
reset (``scripts/fourstate_sim.py``, 1,000 cycles) passes on sign-off's
final netlists: the engine's alone, and the top's with the engine's linked
(no control output unknown after reset); ``make fourstate`` passes on the
synthesized netlists of both levels.

Sign-off's gatesim ran every bench run on the synthesized and on the final
netlist of the top, each from three random starts and from all ones, 24 of
24 passing. On the final netlist the BIST run (seed 1) was requested from
AHB in mid-traffic and took 10,432 core cycles to done, and slots waiting
through it still gave their verdicts. The fault-injection run (seed 1)
planted stuck bits in two macros of every engine (``u_eng_0``:
``u_bank_b_even`` and ``u_bank_alt3``; ``u_eng_1``: ``u_bank_a_odd`` and
``u_bank_alt1``; ``u_eng_2`` and ``u_eng_3``: ``u_bank_a_odd`` and
``u_bank_alt3``; ``u_eng_4``: ``u_bank_b_odd`` and ``u_bank_alt2``;
``u_eng_5``: ``u_bank_b_odd`` and ``u_bank_alt3``; ``u_eng_6``:
``u_bank_b_even`` and ``u_bank_alt3``; ``u_eng_7``: ``u_bank_a_even`` and
``u_bank_alt0``); its bench compares both fail registers with the planted
macros, reads the same flags through the TAP and expects none after a
clean run started from the TAP, and passed.

``make handoff HANDOFF_RUN=018`` wrote the views of both final databases,
one corner a session, and read them back: LEF and Liberty link and time in
OpenROAD at SS and in OpenSTA at SS, TT and FF (8 paths each), the
engine's GDS matches its LEF (282 of 282 pins) and the top's its own (377
of 377). ``make handoff-check-bad`` sees each of its three wrong views
refused (a pin moved, an outline changed, a Liberty pin missing).
``runs/handoff_manifest.csv`` lists the 26 views. The clock-to-output arcs
of the engine's hand-off Liberty follow the corner (the first arc's table
starts at 321.7 ps at SS, 231.0 ps at TT and 179.4 ps at FF).

The IR maps of run 018 at 1.25 times peak are in ``runs/ir/018`` (grid
note).

8. Release sign-off
===================

``signoff run -j 12 --release signoff/brv_top.toml --out
build/signoff/brv_top_release`` on the top's final database (clone at
``1ecba26``, whose only change after ``7312d97`` empties the pending list,
since flat timing is met) ends in SIGNOFF PASS, 29 checks, in 4,301 s, with
the same figures as section 5 (setup +5.3 ps, hold +9.9 ps). The engine's
release run is in section 4: SIGNOFF PASS, 28 checks.

``runs/signoff.csv``, the figures that sign-off's record check compares
with, was renewed from run 018 by ``signoff run --only
size,placement,routing,power,parasitics,slack,constrained,exceptions
--record`` at each level (8 checks passing at each, out folders of their
own): cell area, wire length, power, setup and hold slack and the bounded
delays changed, by at most 5.9 ps of slack and 1.1% of area; the release
runs' record check had passed against the earlier figures of runs 011 and
015.

9. Release 1.0
==============

Both levels of run 018 end in SIGNOFF PASS, also under the release bars,
and flat timing of the pair is met in every mode at SS and FF, so the
commit that records this run is release 1.0, tagged ``v1.0``. The run
reached its databases stage by stage through the commits named above, not
by one uninterrupted ``make signoff`` at that commit; the steps of ``make
signoff`` were run one by one (sections 3 and 5 to 7). The README's figures
are this run's. Open items are listed in the README.
