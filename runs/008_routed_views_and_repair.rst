.. ===========================================================================
.. 008_routed_views_and_repair.rst : port buffers, slew repair, routed views
.. ===========================================================================

=========================================================
Run 008: port buffers, slew repair and the routed views
=========================================================

Run 008 takes up the misses of run 007. The engine RTL is unchanged since the
freeze. The engine was built from synthesis to GDS on 8 threads with the
flow of commits ``ef428e5`` to ``1337ca5``, and its final stage was run again
alone with commit ``19d0a11`` (supplies of dont_touch cells). Two tops were
built. The first is the flow of run 007 (commit ``43a690d``) on the routed
engine views of run 007, to show what the routed views alone change. The
second is the top of this run, from RTL commit ``61299ac`` with the flow of
commit ``fd14fec``, on the views of this run's engine.

Engine
======

The changes to the engine are given in the following table, each with the
run 007 report that asked for it.

=====================  ==============================================  ===========================
Change                 Detail                                          Run 007 report
=====================  ==============================================  ===========================
port buffers           a BUFx4f on every data port before placement,   port_buffers, 10 ports
                       dont_touch except during hold repair
slew repair            repair_design at global route with 25% slew     slew, 193 pins at SS
                       and load margins, case-held nets freed
clock clusters         12 sinks over 30 um, from 16 over 40 um         clock slew, 7 pins
core M5 straps         5.28 um pitch, from 10.56 um                    IR drop 1.24% and 1.27%
hold margin            12 ps at global route, from 6 ps                flat timing (inside an
                                                                       engine 4 to 6 ps worse)
=====================  ==============================================  ===========================

The engine's stages are given in the following table, with WNS and hold at
SS in func mode.

==================  ========  =========  =========================================
Stage               WNS (ps)  Hold (ps)  Note
==================  ========  =========  =========================================
placement           -1.4      n/a        ideal clocks, TNS -11.7 ps
clock tree          +3.3      +6.0       four passes
global route        +40.4     +12.0      -254.8 ps before repair, two rounds
detailed route      +29.5     +5.1       extracted, 0 violations, 61 minutes
ECO                 +29.5     +5.1       nothing to swap
sign-off            +29.5     +5.1       every mode, SS and FF
==================  ========  =========  =========================================

The first full sign-off run (6 jobs, 44 minutes) failed the grid check on
546 supply pins: hold repair had put 273 buffers ahead of the port buffers,
they took the port buffers' dont_touch, and global_connect leaves a
dont_touch cell off the supplies. The final stage now lifts the flag while
it connects the supplies, and was run again on the routed database. The
second run failed only on the pending rows that nothing failed under any
more, and the record of the figures::

    FAIL  electrical   19 of 21 items passed
            fail pending/slew/*: nothing fails under the pending row brv_engine:electrical:slew/*
            fail pending/port_buffers: nothing fails under the pending row brv_engine:electrical:port_buffers
    OPEN  clocks       12 of 15 items passed
            fail slew/func/TT: 158.09 ps (at most 60), u_sched.read_stage[7]_reg/CLK; 1 of 4461 pins over
    FAIL  ir           2 of 3 items passed
            drop/VDD: 0.44986 % (at most 0.8), 3.15 mV at hold6080 (46.521, 52.65)
            drop/VSS: 0.71314 % (at most 0.8), 4.99 mV at clkbuf_3_4_0_clk (107.946, 62.1)
            fail pending/drop/*: nothing fails under the pending row brv_engine:ir:drop/*
    FAIL  record       21 of 22 items passed
            fail cell_area_um2: 4677.9, recorded as 4525.2 (within 90.5)

The engine's results against run 007 are given in the following table.

==================  ======================  ======================
Item                Run 007                 Run 008
==================  ======================  ======================
setup, hold (SS)    +9.9 ps, +1.6 ps        +29.5 ps, +5.1 ps
slew over limit     193 pins at SS          none
ports unbuffered    10                      none
clock slew          7 pins, 89.0 ps         1 pin, 158.1 ps
IR drop, VDD, VSS   1.24%, 1.27%            0.45%, 0.71%
power (peak)        48.3 mW                 49.2 mW
cell area           4,525 um2               4,678 um2
==================  ======================  ======================

The one clock pin left is on a leaf net whose sinks lie on both sides of the
window bank ``u_bank_b_even`` (x from 99 to 130 um), so its wire crosses the
macro. The clustering does not see the macros.

Top on the routed views of run 007
==================================

The top of run 007's flow, rebuilt from synthesis on the routed engine's
views of run 007, met setup with +41.1 ps at SS and missed hold by 8.3 ps at
FF on one scan path inside a verdict queue, against 106.1 ps on 374 to 515
endpoints in run 007. Its full sign-off run (6 jobs, 2 h 15 min, most of it
in drc) ended in SIGNOFF FAIL with the results in the following table.

===========  ===========================================================
Check        Result
===========  ===========================================================
slack        hold -8.3 ps at FF (1 endpoint), shift hold -12.9 ps at SS
             (2 endpoints), removal of trst_n -0.6 ps at FF
electrical   65 pins over the slew limit at SS, worst 2.456 ns; one
             126 fF load against 46 fF, on the BIST select net
clocks       13 of 2,468 clock pins over 60 ps at TT, worst 118.6 ps at
             ``u_bist.fail[37]_reg/CLK``, behind a repair buffer that
             spans 130 um of a leaf net
equiv, rtl   the engines' scan inputs, rewired by the stitch, and 296
             registers whose names synthesis dropped
crossings    a scan path into an engine's scan_in that no entry matched
constrained  scan inputs to SI pins without a bound (setup false path)
exceptions   4 of 21 exceptions match no path
ir           2 of 3 items; not a valid figure, because that build had no
             sign-off run of the engine, so the engines drew no power
levels       the engine GDS of that build had no sign-off run of its own
record       no row for the top in ``runs/signoff.csv``
passed       lock, size, structure, design, bench, coverage, gatesim, lvs,
             grid, power, placement, parasitics, corners, sdc, mutants,
             routing, drc
===========  ===========================================================

DRC passed on the 456 windows that the deck drew (289,596 markers in the 18
rules that stock blocks also break are not judged).

The project's own checks on the routed engine gave the following results.
The scan shift simulation flushed both chains (2,230 and 2,229 flops) on the
final netlist, and the four-state simulation of the synthesized and of the
final netlist found no control output unknown after reset. ``make figures``
gave 54.4% utilization (34,765 cells), 1.96% SLVT and 197.4 ps of clock skew
at the registers at SS (flops 177.0 to 318.7 ps, clock gates 121.3 to
159.5 ps), further over the project's bound of 111.1 ps than in run 007.
The sign-off run with ``--record`` then ended in SIGNOFF OPEN, with 26
checks passed and clock slew and the peak compare rate open.

Top of this run
===============

The top's changes are given in the following table, each with the report
that asked for it.

=========================  =============================================  ===============================
Change                     Detail                                         Report
=========================  =============================================  ===============================
views                      the routed engine views of this run            slack, hold -106.1 ps (run 007)
scan segments              behind the engine chains, so the engines'      equiv macros (run 007)
                           scan_in pins stay on the top's ports
steering, queues, states   packed arrays, no FSM recoding                 rtl, 296 registers (run 007)
scan input bound           set_max_delay from the TAP budget, counted     constrained (run 007)
                           from the tck tree's mean arrival
tck and hclk exceptions    removed                                        exceptions (run 007)
M7 over the engines        5.12 um pitch, from 10.24 um                   IR drop 3.18% (run 007)
=========================  =============================================  ===============================

Port buffers were tried at the top as well and turned off again: the
timing-driven global placement stopped on a dont_touch port buffer
(RSZ-3006). The placement and global route used a fixed scan input bound
of 5111 ps, which left the scan inputs 124 ps short at global route; the
bound that counts from the tck tree was in place from the ECO on.

The top's own final reports give setup +28.7 ps at SS and hold +2.1 ps at
FF in func and bist, and in shift setup +433.3 ps and hold -8.2 ps at FF on
two endpoints. Detailed routing took 43 minutes and ended with 0
violations. A sign-off run of the equivalence, RTL and crossings checks on
this database passed equivalence and the RTL comparison, which failed in
run 007, and found the verdict queues' registers under their packed names,
for which the crossing list was renamed. The full sign-off run of this top
(over 2 hours with drc) was not made in this run, so its slack, electrical,
clocks, IR and drc stand as judged on the run 007 flow above.
