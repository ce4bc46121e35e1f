.. ===========================================================================
.. 011_closure.rst : port logic, view slew limits, routed repair
.. ===========================================================================

==============================================================
Run 011: west port logic, view slew limits and routed repair
==============================================================

Run 011 rebuilds the top from the RTL with the fix of design review R22 and
the engine views with an input slew limit (R21), and takes both levels
through the routed repair stage to their final databases and full
sign-off runs.

RTL
===

The RTL freeze is declared again at commit ``2b4eba0``. It changes only
``top_steer_port``: each engine's spend now takes the terms from the pins
(the stream hash of ``cand_data`` or ``pay_sid``, the handshake, the other
port's order flag) through its own compare and one gate, and both next
values of each credit counter come from registers. Yosys proves the new
module equivalent to the old one (``equiv_simple -seq 3`` and
``equiv_induct -seq 3``, 355 and 663 equivalence cells at the two
parameter sets), and the same proof fails with 24 unproven cells on a
variant that drops the returned credit. The bench passes with the figures
of run 010 (17 of 17).

The bench gained checks for four survivors of the mutant draws (design
review, section 3). The top's mutant check now catches 29 of 30 and 19 of
20 in control logic.

Flow
====

The flow changes of this run are listed in the following table.

====================  ======================================================
Change                Detail
====================  ======================================================
view input limit      every input pin of the engine's views but ``clk``
                      carries an 80 ps ``max_transition`` (R21)
routed repair         hold margin by level, 16 ps at the top; an optional
                      setup repair in the func pass, 10 ps at the top
flat skew             flat timing reports the spread of arrivals at the
                      flops and clock gates of both levels, by clock
====================  ======================================================

Without the limit, the routed top of run 010 reached 1,331 engine input
pins with more than 80 ps of slew, up to 1.13 ns at ``u_eng_7/pay_sid[7]``.
With it, the top's placement repaired 813 slew violations with 1,620
buffers.

Engine
======

The engine is the database of run 010 from its routed repair stage on.
Its repair found one cell to resize for slew, and the route pass routed
all 39,217 signal nets again in 67 minutes with 0 violations and 0
antenna violations. An earlier attempt at that route pass finished routing
but failed at its last lines, because its script was edited while the run
was still reading it.

``signoff run -j 6 --record signoff/brv_engine.toml`` on the final
database ended in SIGNOFF PASS (28 checks passed; frozen, antenna,
rebuilt, levels, faults and record not applicable). Its main figures are
given in the following table.

===========  ===============================================================
Check        Result
===========  ===============================================================
slack        setup +37.6 ps at SS (func, ``u_sched.pick[13]_reg`` to
             ``u_slots.slot_done[31]_reg``); hold +5.5 ps at FF in shift
             (``bist_sel`` to a capture bank's address)
electrical   0 pins over; worst slew 0.295 ns against 0.32 ns
clocks       clock pin slew at most 16.0 ps at TT; port registers within
             19.8 ps of the mean at SS
ir           VDD 0.41%, VSS 0.39% at peak against 0.8%
power        50.3 mW on ``+test=peak`` at TT
mutants      26 of 31 and 18 of 21 in control logic, with the new checks
drc, lvs     pass
===========  ===============================================================

``make figures`` on the final database and sign-off's SPEF gives skew at
registers of 98.4 ps at SS (flops 198.5 to 236.7 ps, clock gates 138.2 to
153.6 ps), 53.8% utilization and 3.46% SLVT cells, with 38,402 cells and
4,211 taps. The scan shift simulation of the final netlist passes (two
chains of 2,423 flops, 512 bits each), and so does the four-state
simulation of sign-off's final netlist (no control output unknown in 1,000
cycles after reset).

Top
===

The top was built from synthesis on the engine views of the routed
database before the repair stage, which differ from the final views by
under 1 ps in the clock tree arcs and by at most 9.1 ps in one setup
constraint (``cand_data[13]`` at SS). The following table gives its
timing by stage, in func mode at SS for setup and the worst of SS and FF
for hold.

==============  ==========  =========  ===================================
Stage           Setup (ps)  Hold (ps)  Note
==============  ==========  =========  ===================================
placement       +1.0        n/a        -86.7 before repair
clock tree      +0.2        +6.0       estimated wires
global route    -29.1       +12.1      ``u_eng_7/cand_data[60]``
routed          +39.6       -9.9       extracted
routed repair   +39.6       +16.0      429 hold buffers in three modes
==============  ==========  =========  ===================================

The top's final reports read setup +41.1 ps at SS and hold +14.0 ps at FF
in func and bist, and +10.2 ps at FF in shift. ``make figures`` on the
final database and sign-off's SPEF gives 2,180 flops from 641.8 to 703.9 ps
at SS (62.1 ps of skew), the engine pins at 444.1 to 461.4 ps and 92.1 ps
with the engines' registers from their views, 5.60% SLVT cells and 19,717
cells with 12,337 taps. The figures script counted the engines' clock pins
as flops until this run (259.8 ps), which is corrected.

Top sign-off
============

The first sign-off run of the top read the pending list of run 010 and
failed macros on a row with nothing under it, so it was stopped and run
again with the top's rows of run 010 removed. ``signoff run -j 6 --record
signoff/brv_top.toml`` then gave the results in the following table.

===========  ===============================================================
Check        Result
===========  ===============================================================
slack        setup +40.2 ps at SS in func and bist (``pay_valid`` to
             ``u_steer.u_beat_port.held_data[35]_reg``); hold +14.0 ps at
             FF (``u_steer.u_cand_port.held_data[24]_reg`` to
             ``out_data[14]_reg/SI``)
electrical   pass, with the 80 ps limit at every engine input
clocks       FAIL at 1 of 2,441 clock pins, 131.4 ps of slew at TT against
             60 ps at ``u_tap.tdo_en_reg/CLK`` in every mode
ir           VDD 1.375% (9.62 mV at ``u_eng_6``), VSS 1.472% (10.30 mV at
             ``u_eng_1``) against 1.6%
lvs          pass
unfinished   routing, drc, mutants, goals, levels and record were still
             running when this record was written (70 minutes into the
             run), so the run has no verdict here
passed       lock, size, structure, design, equiv, rtl, crossings, bench
             (17 of 17), coverage, gatesim (24 of 24), placement, grid,
             power, macros, parasitics, corners, constrained, exceptions,
             sdc
===========  ===============================================================

The two falling-edge TAP output registers ``u_tap.tdo_reg`` and
``u_tap.tdo_en_reg`` hang on ``net14073``, which the max-length buffer
``max_length14073`` drives from the level-4 net ``clknet_4_8_0_tck_regs``
of the ``tck`` register tree. They have no leaf buffer beside them, and
the long net gives their clock pins the slow edge. A leaf buffer beside
them on the routed database, routed and signed off again, is the fix; it
did not fit this run.

Flat timing
===========

Flat timing linked both levels' final netlists from the two sign-off runs,
with each engine's SPEF under its instance path, one sta session a mode and
corner. Its results are given in the following table.

=====  ======  ===========  =========  ==========  ================================
Mode   Corner  Setup (ps)   Hold (ps)  Skew (ps)   Result
=====  ======  ===========  =========  ==========  ================================
func   SS      -2.2 (1)     +30.0      134.3       setup and skew missed
func   FF      +215.3       +6.2       94.7        met
bist   SS      +1.7         +30.0      134.3       skew missed
bist   FF      +215.3       +6.2       94.7        met
shift  SS      +425.4       +30.0      381.7 tck   met (limit 1,000 ps)
shift  FF      +681.1       +6.2       255.2 tck   met
=====  ======  ===========  =========  ==========  ================================

Against run 010 (setup -84.7 ps at 53 endpoints, hold -15.5 ps at FF) the
view limit took the spine paths into the far engines from -84.7 to -2.2 ps,
and the top's hold margin the merge-queue paths from -15.5 to +6.2 ps.
Paths inside the engines agree with the engine alone (+37.6 and +30.5 ps).
The one setup miss runs from ``u_steer.u_cand_port.out_valid[7]_reg``
through the top's last spine buffer ``wire16342`` (109 ps with its net) and
the engine's input hold buffer (52 ps) to ``u_eng_7/u_slots.region_held_reg``.

The flat skew counts flops and clock gates as each level does alone. At SS
the flops of both levels lie within 629.8 to 703.9 ps (74.1 ps), and the
engines' SRAM clock gates from 569.6 to 601.5 ps, because each gate stands
ahead of its SRAM's clock by its own delay and the engine's clock tree puts
it there. The skew check of flat timing is new in this run. On the run 010
netlists it read 173.7 ps and failed, as it does here.

Test on the final netlists
==========================

Sign-off's gatesim runs every bench run on the synthesized and the final
netlist of the top, each from three random starts and from all ones (24 of
24 items pass). Among them the BIST
run takes 10,432 cycles with a request from AHB in mid-traffic and the
fault-injection run plants stuck bits in two macros of every engine (for
example ``u_eng_0.u_bank_b_even`` and ``u_eng_0.u_bank_alt3``); the bench
compares both 32-bit fail registers with the planted macros, reads the same
flags through the TAP, and then expects zero flags after a clean run
started from the TAP. The scan shift simulation of the top's final database
flushes 16 chains of 2,564 or 2,565 flops with 512 pseudo-random bits each
and passes, and the four-state simulation of both final netlists finds no
control output unknown after reset.

Hand-off
========

``make handoff HANDOFF_RUN=011`` wrote 26 views of both levels from the
final databases and read each back: the Liberty models in a small top-level
link at SS, TT and FF, and the GDS of each level against its LEF (engine
182.844 x 121.770 um with 282 of 282 pins, top 775.980 x 302.670 um with
377 of 377 pins). The manifest is ``runs/handoff_manifest.csv``.
