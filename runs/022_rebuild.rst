.. ===========================================================================
.. 022_rebuild.rst : both levels rebuilt with the incremental routed repair
.. ===========================================================================

=============================================================
Run 022: both levels rebuilt, with the incremental route pass
=============================================================

Run 022 builds both levels from a clean clone with an empty build folder,
after the machine that held runs 018 to 021 was replaced and their
databases with it. It is the first build of both levels with the fixes of
design review R36 and R37 and the SL launch registers of run 021, and the
first with two flow changes made for the length of the release run:

* the engine's flow runs at 12 threads in place of 8 (``a77419e``), since
  in ``make signoff`` nothing runs beside it;
* the routed repair's route pass makes the repair passes' changes on the
  routed ECO database and routes only the nets that they touch
  (``a410a27``, ``flow/fix_state.tcl``), in place of routing every signal
  net again. The last repair pass writes its netlist and placement as text;
  the route pass replays it, writes the edited database the same way and
  stops unless the two agree line for line. On a routed test block, one
  added buffer and one resized cell were routed again in 54 s with no
  violation left.

The engine's stages up to the ECO stage ran at ``a77419e``; the clone was
then brought to ``a410a27``, which changes only the routed repair and the
text. Everything after the ECO stage ran at ``a410a27``. The run is
therefore not a release run (one uninterrupted ``make signoff`` of one
commit); its steps are those of ``make signoff``.

1. Engine
=========

The engine's stages took 36 s (synthesis), 10 s (floorplan), 258 + 73 s
(placement), 161 + 48 + 53 + 49 s (clock tree and its mode passes),
476 + 64 + 65 + 115 s (global route), 1,402 s (detailed route), 66 s
(ECO), 88 + 89 + 86 s (routed repair passes) and 588 s (the route pass),
32 s (final) and 8 s (GDS); with the final reports, picture and the three
views, 68 minutes from synthesis to views, against about 2 h 50 min for
run 019's engine at 8 threads with a full reroute.

The routed repair added two hold buffers in its func pass and nothing in
the bist and shift passes. The route pass read "fix state: 2 cells and 2
nets added, 0 cells and 0 nets removed, 0 resized, 0 moved, 6 pins
reconnected; 4 nets to route again", and the detailed router left no
violation after its fifth iteration (8 min; run 019: 2,900 s).

The final reports read setup +14.2 ps at SS in func and bist, hold
+4.1 ps at FF in func and shift and +8.1 ps in bist.

The engine's sign-off in ``make signoff``'s graph (``signoff run -j 4``,
beside the top's flow) passed every check but record: the setup slack of
14.2 ps lay 29.3 ps from the 43.5 ps of run 018 in runs/signoff.csv, and
the record allows 2% of the period (22.2 ps). The engine's figures moved
with the spare cells, the 12 threads and the new routing; the sign-off was
run again with ``--record`` (``signoff run -j 3 --record
signoff/brv_engine.toml``, 54 min beside the top's flow), which renewed the
engine's rows of runs/signoff.csv and ended in **SIGNOFF PASS** (27
checks; lock, frozen, antenna, rebuilt, levels and faults N/A, record N/A
as it was written in that run). Its figures: 39,436 placed cells, cell
area 5,269.4 um2, utilization 54.2%, setup +14.2 ps at SS, hold +4.1 ps at
FF, power 50.38 mW, IR drop 0.48%, no router or DRC violation, mutants
96.7% (100% in control), coverage 100% of lines and 99.6% of branches.
``make figures``: skew at registers 53.6 ps at SS and 46.9 ps at FF, SLVT
share 3.21%, utilization 54.2%; the SRAM clock pins 51.0 to 58.1 ps after
the registers' mean at SS. The engine's scan shift simulation (2 chains of
2,423 flops, 512 bits each) and four-state simulation passed.

2. Top
======

The top's stages took 9 s (synthesis), 11 s (floorplan), 207 + 34 s
(placement), 364 + 35 + 38 + 54 s (clock tree), 1,139 + 56 + 60 + 206 s
(global route), 1,857 s (detailed route), 64 s (ECO), 78 + 66 + 67 s
(routed repair passes) and 1,492 s (route pass), 72 s (final) and 35 s
(GDS), at 12 threads beside the engine's sign-off. The setup slack read
with the budget view of the engine was +0.2 ps after placement, +0.02 ps
after the tree and -48.9 ps after global route.

The ECO stage swapped the 207 fenced spine registers to SL and 26 other
cells (233 swaps), which took the budget view's WNS from -55.3 ps to
-38.7 ps. The routed repair's func pass added or resized 391 cells,
including three far leaves of the clock tree (hclk synchronizer
registers), the bist pass none and the shift pass 140. Its first route
pass stopped with ODB-0368: the replay resized a port buffer, which is
dont_touch in the ECO database (``d026a25`` lifts the flags for the
edits). The second read "fix state: 448 cells and 448 nets added, 0 cells
and 0 nets removed, 83 resized, 36 moved, 1359 pins reconnected; 1024 nets
to route again", and the detailed router went from 2,003 violations after
its first iteration to none after its fifth (1,492 s; run 020d's full
reroute of 19,061 nets: 2,717 s).

The final reports then read -6.2 ps at SS in func and bist (TNS -17.0 ps,
three endpoints), on the path from ``pay_valid`` to
``u_steer.u_beat_port.held_data[67]_reg``: the shift pass's hold repair
had put a buffer (``hold19624``, 33.4 ps) ahead of the register's D pin,
where the func path already carried a 72-load net with 121.8 ps of slew.
``1d1a353`` adds a second flavour-swap round after the route pass, against
the engine's own views and with the port buffers freed for it. On the
routed database it chose two swaps, the input buffer ``input256`` (R to
SL) and the port buffer ``place14143`` (L to SL), and read +19.2 ps with
the worst hold unchanged at +13.7 ps. The round was run by hand on the
route pass's database (copied to ``6_fix_routed.odb``, then
``ECO_STAGE=fix`` through ``flow/eco.tcl`` and ``flow/eco_apply.tcl``, as
the stage now does), and the final stages were made with the repair stage
held (``make -o build/brv_top/6_fix.odb final final-reports``), so that
the repair's route pass did not run a third time.

The final reports read setup +19.2 ps at SS in func and bist (+503.3 ps
in shift), hold +13.7 ps at FF in every mode and +26.1 to +32.0 ps at SS.

3. Sign-off of the top
======================

``signoff run -j 12 --record signoff/brv_top.toml`` on the final top, with
the engine's sign-off of section 1 beside it, ran from 23:57 to 00:55 UTC
and ended in **SIGNOFF PASS** (28 checks; lock, frozen, antenna, rebuilt,
faults N/A, record N/A as it was written in that run, renewing the top's
rows of runs/signoff.csv: cell area 2,955.6 um2 against run 018's
2,857.0 um2, setup +17.0 ps against +5.3 ps, wire length 418,394 um
against 366,243 um). Without ``--record`` the record check would have
failed on those moves, as the engine's did. Its figures and items:

* slack 57 of 57: setup +17.0 ps at SS in func and bist, ``pay_valid`` to
  ``u_steer.u_beat_port.held_data[67]_reg/D``; hold +13.7 ps at FF in
  every mode (``u_ahb.ahb_hrdata[19]_reg`` to ``u_ahb.ahb_hrdata[18]_reg``
  on the scan path), +25.4 ps at SS in shift and +32.0 ps in func;
* electrical 19 of 19, with no far leaf over the slew limit (R36 closed);
* ir: VDD 1.50% (10.5 mV at ``place11698``), VSS 1.48% (10.4 mV at
  ``u_eng_1``), against 1.6% (R37 closed);
* clocks 27 of 27, clock pin slew at most 39.8 ps at TT; port skew at
  most 14.2 ps for clk at SS;
* 18,543 placed cells, 10,879 synthesized, die 234,866 um2, power
  419.1 mW, no router or DRC violation, mutants 100% (95% in control),
  coverage 99.7% of lines and 97.0% of branches.

The top's scan shift simulation and four-state simulation on the final
database passed (``make scan-sim SIM_STAGE=6_final``, ``make fourstate``).

4. Figures, spine budgets and flat timing
=========================================

``make figures`` at the top first stopped at ``spare_0_flop/CLK``, which
no clock reaches since the top's spare clocks are tied (R36); the figures
now count such flops apart, only where a tie cell drives the clock pin
(``f630ce1``), and read: 10 spare flops with tied clocks; clk skew at
registers 34.0 ps at SS (flops 676.7 to 710.7 ps) and 24.3 ps at FF, 98.0
ps at SS with the engines' registers from their views; the engines' clk
pins 195.8 to 212.5 ps ahead of the top's register mean at SS; SLVT share
24.45% (4,534 of 18,543 cells), against 32%.

``make budget`` on both sign-off databases: every group met. Top's part at
most 442.4 ps (payload inputs, ``u_eng_0/pay_data[69]``), 386.0 ps
(candidate inputs), 335.8 ps (verdict credit in), 399.9 ps (verdict
outputs, ``u_eng_3/vrd_valid``); the engine's part at most 552.2 ps
(``cand_valid``) against 631 ps. The engines' registers in the views stand
-11.6 to +5.1 ps from the top's register mean.

Flat timing (``make flat-timing`` on both sign-off netlists and
parasitics) at SS: func setup +13.0 ps (``pay_valid`` to
``u_steer.u_beat_port.held_data[67]_reg``) and hold +30.9 ps; bist
+13.0 ps and +30.9 ps; shift +485.3 ps and +22.2 ps. The spine budgets
flat: top's part at most 449.0 ps (``u_eng_0/pay_data[86]``), the
engine's at most 584.7 ps (``u_eng_3/cand_valid``), all 20 figures met.

At FF: func setup +197.0 ps and hold +4.1 ps (inside the engines,
``u_ingress.write_odd_data[116]_reg`` to the SRAM's ``wd_in[116]``); bist
+197.0 ps and +8.0 ps; shift +687.5 ps and **-6.7 ps**, two endpoints
(TNS -13.4 ps): the removal checks of ``u_eng_0/u_reset_sync.stage1_reg``
and ``stage2_reg`` from ``rst_n``. Flat timing is therefore not met, and
``make flat-timing`` ended with status 2. The path: in shift mode
``rst_n`` is timed against tck with no minimum input delay from the
register reference in ``u_eng_0`` (467.6 ps); ``u_eng_0`` stands beside
the west ports, so the top drives its ``rst_n`` pin from the input buffer
alone (499.6 ps at the pin), and inside the engine the reset
synchronizer's registers hang on the delayed ``clock_region_north_high``
branch (540.6 ps), 73 ps after the reference register. The top's sign-off
reads this path through the engine's view and met it (hold +13.7 ps at FF
in every mode). The other seven engines pass (+8.1 ps), their ``rst_n``
coming through the top's repeaters. Not fixed in this run: a hold margin
on the top's ``rst_n`` branches of the engines' own view-to-flat gap, or a
delay on the branch to ``u_eng_0``, would serve.

5. Hand-off
===========

``make handoff HANDOFF_RUN=022`` (6 threads) wrote both levels' views from
the final databases and read them back: the link passes at SS in OpenROAD
and at SS, TT and FF in OpenSTA (8 paths timed each), every early view
holds the late view's timing groups with all output delays earlier (engine
658 of 658, top 2,744 of 2,744), and both GDS outlines and pins match their
LEF (engine 282 of 282 pins, top 377 of 377). runs/handoff_manifest.csv
was regenerated (32 views of 2 levels, run 022).
