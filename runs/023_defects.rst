.. ===========================================================================
.. 023_defects.rst : both levels rebuilt with the four RTL mends
.. ===========================================================================

========================================================
Run 023: both levels rebuilt with the four RTL mends
========================================================

Run 023 builds both levels from a clean clone with an empty build folder
after four RTL defects were mended (design review R41 to R44, ``d1dd123``):

* the window check fails a capture behind ``W - HELD`` before it looks at
  the payload (``eng_sched``);
* the BIST drain leaves a parked slot with a compare in flight to that
  compare (``eng_slots``);
* the core side of the AHB link takes a request only out of reset and once
  the request synchronizer has shown the level that the reset left
  (``top_ahb``);
* ``ahb_hreadyout`` masks the kept address phase flag with hresetn
  (``top_ahb``).

The same commit enables recovery and removal checks in the routed repair
and gives the engines' ``rst_n`` pins a hold margin of their own in its
shift pass (R40). The run was started as ``make signoff
SIGNOFF_FLAGS=--record`` at ``d1dd123``. It is not a release run: the
testbench and documents were brought to ``f13c3c8`` before the top's
sign-off, the top's route pass failed and was finished by hand (section
2), and each level's sign-off was run again by hand at the later commits.

1. Engine
=========

The engine took 56 minutes from synthesis to views at 12 threads: 24 s
(synthesis), 175 + 63 s (placement), 150 + 49 + 42 + 52 s (clock tree and
its mode passes), 318 + 58 + 64 + 85 s (global route), 1,393 s (detailed
route), 65 s (ECO), 117 + 102 + 110 s (routed repair passes, no cell
changed, so the route pass kept the ECO database), 40 s (final) and
61 + 56 + 59 s (the three views). Synthesis gave 36,146 cells (36,186 in
run 022).

Its sign-off in the graph (``signoff run -j 4 --record``, at ``d1dd123``)
ended in SIGNOFF PASS with 27 checks. A second one into the same folder,
started at ``a32ea1f``, also passed, but the checkout moved to ``f13c3c8``
while it ran, so only its layout checks and parasitics are quoted; the
top's levels check and flat timing read that folder. The one at
``c317645`` with the testbench of ``f13c3c8`` (``--out
build/signoff/brv_engine_final``) ended in SIGNOFF PASS with 27 checks (``signoff run -j 3 --record``, 59 min
beside the top's route). Its mutant check caught 29 of 30, the one
survivor proved equivalent (design review section 3).

==================================  ==========================  ==================
Figure                              Run 023                     Run 022
==================================  ==========================  ==================
Setup at SS, every mode             +26.5 ps                    +14.2 ps
Hold at FF                          +5.7 ps (func and shift)    +4.1 ps
Placed cells, utilization           39,050, 54.0%               39,436, 54.2%
SLVT share                          3.94%                       3.21%
Skew at registers                   46.4 ps at FF               46.9 ps at FF
IR drop at peak                     0.50% VDD                   0.48% VDD
==================================  ==========================  ==================

The scan shift simulation on the final database and the four-state
simulation passed.

2. Top
======

The top's stages up to the routed repair ran in the graph: 9 s
(synthesis), 256 + 35 s (placement), 444 + 41 + 42 + 52 s (clock tree),
1,232 + 73 + 70 + 550 s (global route), 1,435 s (detailed route), 62 s
(ECO), and 92 + 72 + 58 s (repair passes: 421 cells added or resized in
func, with four far leaves of the clock tree, none in bist and 250 in
shift). The ECO stage read -38.4 ps with the engine's budget view before
its swaps and -21.8 ps after them.

The route pass replayed the repair ("fix state: 589 cells and 589 nets
added, 0 cells and 0 nets removed, 82 resized, 22 moved, 1881 pins
reconnected; 1276 nets to route again") and its detailed route stopped
7 min 40 s in::

    [ERROR DRT-1231] Pin u_merge.g_queue\[6\].u_queue.entry\[92\]_reg/SE does not have access point

That register was neither moved nor resized. A first mend (``987861a``)
destroyed the wires of the pin's net and routed again in the same session.
The router then went from 7,823 violations after its first iteration to
2,126, where 60 further iterations left it. The mend of ``c317645`` writes
such pins to a file and stops, and the stage runs the pass again in a new
session, which destroys those nets' wires inside its incremental global
route. Run by hand that way, the second attempt read 2,472, 182, 178, 3
and 0 violations after its iterations (19 min 43 s). The second
flavour-swap round then swapped one cell and took setup from +2.8 ps to
+10.4 ps; the final stage and reports were made with the repair stage
held (``make -o build/brv_top/6_fix.odb final final-reports``).

In the shift pass the rst_n margin read no constrained path at the
engines' ``rst_n`` pins ("pin hold margin u_eng_0/rst_n: 0 delay cells,
slack inf ps against 33 ps", the same for all eight). The engine's views
are written under its func constraints, whose hold exception from
``rst_n`` leaves that pin with a setup arc only (``brv_engine_FF.lib``),
so no repair or sign-off of the top times the removal checks behind it.

The final reports read:

====================  ========  ========  ========
Figure                func      bist      shift
====================  ========  ========  ========
Setup at SS           +10.4 ps  +10.4 ps  +533.1 ps
Hold at SS            +35.0 ps  +35.0 ps  +12.9 ps
Hold at FF            +13.8 ps  +13.8 ps  +3.6 ps
====================  ========  ========  ========

The top's sign-off at ``c317645``, with the testbench of ``f13c3c8``
(``signoff run -j 10 --record``, 62 min), ended in SIGNOFF OPEN: 27 checks
passed, and the goals check is open on its pending row, the sustained
throughput (4.002 compares a cycle against 6.0, R45)::

    OPEN  goals        4 of 5 items passed, 0 s
    SIGNOFF OPEN brv_top (not signed off): 27 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, faults, record

==================================  ==============================  ==================
Figure                              Run 023                         Run 022
==================================  ==============================  ==================
Setup at SS                         +7.8 ps (func and bist)         +17.0 ps
Hold at FF                          +5.8 ps (shift), +14.6 (func)   +13.7 ps
IR drop at peak                     1.38% VDD, 1.48% VSS            1.50%, 1.48%
Placed cells                        18,430                          18,543
SLVT share                          23.10%                          24.45%
Skew at registers, SS               44.3 ps, 109.4 with engines     34.0 ps, 98.0
Clock pin slew at TT                at most 55.5 ps                 39.8 ps
Mutants                             30 of 30, 19 of 20 in control   the same
==================================  ==============================  ==================

The top's mutant draw left ``active_first`` of ``u_eng_5`` as its one
survivor (design review section 3). An earlier draw on the same RTL, in
the CI checks at ``6c15c79``, had also left ``resume_ready`` stuck at 0 in
the ``standby_d`` logic of ``u_eng_3.u_sched``; the bench phase
``resume_beside_alloc`` (``f13c3c8``) fails on that mutant, applied by
hand, and passes on the RTL.

At 1.25 times peak, as the grid note scales a static solution, the drops
are 0.60% and 0.63% in the engine and 1.72% and 1.85% at the top, 2.32%
and 2.48% summed, within 3%. Every spine group meets its budget at both
sign-off databases (``make figures`` at the top): the top's part at most
414.0 ps (payload in), 398.7 ps (candidates in) and 391.8 ps (BIST out),
the engine's at most 537.4 ps (``cand_valid``). The scan shift simulation
(16 chains, 512 bits each) and the four-state simulation passed.

3. Flat timing
==============

Flat timing (``make flat-timing``, both sign-off netlists and their
parasitics, the engine's from its sign-off at ``a32ea1f``) is not met:

=====  ======  ==========  ==========  =====================================
Mode   Corner  Setup (ps)  Hold (ps)   Worst path
=====  ======  ==========  ==========  =====================================
func   SS      -5.9        +28.8       ``pay_valid`` to ``held_data[60]``
bist   SS      -5.9        +28.8       the same
shift  SS      +507.6      +24.0
func   FF      +197.2      +5.7
bist   FF      +197.2      +8.9
shift  FF      +696.2      -10.8       ``rst_n`` to ``u_eng_0`` reset sync
=====  ======  ==========  ==========  =====================================

The setup misses are two west port paths (``pay_valid`` and
``pay_data[83]`` to the beat port registers, -5.9 and -3.2 ps). Flat, the
port budgets count from the mean of every register of both levels, and the
engines' registers arrive up to 26.8 ps after the top's mean, so that mean
lies about 14 ps after the top's own, where the top's sign-off read
+7.8 ps. The shift hold misses are the removal checks of
``u_eng_0/u_reset_sync.stage1_reg`` and ``stage2_reg`` from ``rst_n``
(-10.8 and -10.7 ps) and three outputs to the tester, ``ahb_hrdata[22]``,
``ahb_hrdata[30]`` and ``ahb_hreadyout`` (-4.5, -2.6 and -1.4 ps), whose
output delays count from the same later mean of ``tck``. Every spine budget
is met flat (top at most 423.6 ps, engine at most 558.3 ps) and the skew
at registers is 106.1 ps at SS against 111.1 ps.

4. Bench
========

The bench at ``f13c3c8`` (17 of 17 items, 21.3 s of simulation) measures
the sustained workload of the requirement and the engine alone on short
candidates:

=========================================  ==================  ===================
Workload                                   Compares a cycle    Candidates a cycle
=========================================  ==================  ===================
Sustained, no beat                         5.988               0.9987
Sustained, 0.125 beats a cycle             5.394               0.8985
Sustained, 0.5 beats a cycle               4.509               0.7517
Sustained, 1.0 beats a cycle               4.002               0.6667
Engine 0 alone, one-chunk candidates       0.667               n/a
Engine 0 alone, three-chunk candidates     1.001               n/a
Peak workload, candidates in turn          6.971               n/a
=========================================  ==================  ===================

The sustained workload offers one candidate every cycle with one matching
96-byte alternative (six compares) to one of 32 streams chosen at random,
four to an engine, with 16-byte beats to random streams. The goal of 6.0
is missed at every rate (R45). The four tests of the mended defects fail
on the RTL of ``0e4b362`` and pass on that of ``d1dd123``.

5. Hand-off
===========

``make handoff HANDOFF_RUN=023`` (6 threads, 11 min) wrote both levels'
views from the final databases and read them back ("handoff check: every
view read back"). Both GDS outlines and pins match their LEF (engine 282
of 282 pins, top 377 of 377), and runs/handoff_manifest.csv was
regenerated (32 views of 2 levels, run 023).

6. Not checked
==============

The 1.25 x peak IR figures of the grid note are the sign-off figures at
peak multiplied by 1.25, which the grid note allows for a static solution;
no map was drawn for this run.
