.. ===========================================================================
.. 007_first_full_pass.rst : both levels to GDS and their sign-off runs
.. ===========================================================================

=====================================================
Run 007: both levels to GDS and their sign-off runs
=====================================================

Both levels were built from the RTL of commit 87a701b (review fixes for the
AHB reset release and the slot wake-up, assertions that wait for a reset) on
8 threads. The engine ran the whole flow in ``make final`` with the flow of
commit 512974a, then the split ECO of commit 7e761b5. The top was started
from the engine's views of its clock-tree database, so that it could run
beside the engine's detailed route, and went through the tree, global route,
detailed route, ECO and GDS with the flow of commit 43850e8. Its final
timing and its sign-off read the views of the routed engine. The figures
of both levels come from these databases.

Engine
======

The engine's stages are given in the following table, with WNS and hold at
SS in func mode.

==================  ========  =========  ===============================
Stage               WNS (ps)  Hold (ps)  Note
==================  ========  =========  ===============================
placement           +4.4      n/a        ideal clocks
clock tree          +1.0      +3.4       four passes, 1,249 hold buffers
global route        +40.8     +6.0       two rounds, 40 ps setup margin
detailed route      -10.8     +0.1       extracted, 0 violations, 40 min
ECO                 +9.9      +0.1       2 cells swapped to LVT
sign-off            +9.9      +1.6       every mode, SS and FF
==================  ========  =========  ===============================

The routed engine holds 33,391 cells (1.9% SLVT) at 53.6% utilization, with
no global-route overflow (23.0% usage). The full sign-off run took 33
minutes at 6 jobs and ended in SIGNOFF FAIL with 24 checks passed::

    FAIL  electrical   9 of 19 items passed
            fail slew/func/SS: 193 pins over; worst _52366_/B 0.4989 ns (at most 0.32)
            fail port_buffers: 10 ports meet logic with no buffer or pad between
    FAIL  clocks       12 of 15 items passed
            fail slew/func/TT: 88.976 ps (at most 60), u_slots.tail[4]_reg/CLK; 7 of 4461 pins over
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 1.2426 % (at most 0.8), 8.7 mV at clkbuf_5_20_0_clk (107.946, 67.77)
            fail drop/VSS: 1.2651 % (at most 0.8), 8.86 mV at u_ingress.pack_line[103]_reg (27.729, 87.48)
    OPEN  goals        0 of 1 items passed

Slack, crossings, equivalence, LVS, DRC, routing, gate-level simulation of
every run from random and all-ones starts, coverage and mutants pass. Power
at the peak workload is 48.3 mW. The drop is worst in the channels beside
the window banks, where the core grid's straps end at the macro halos.

The project's own checks on the routed engine gave the following results.
The scan shift simulation flushed both chains (2,230 and 2,229 flops) on the
final netlist, and the four-state simulation of the final netlist found no
control output unknown after reset. ``make figures`` gave 53.6%
utilization, 1.91% SLVT and 136.2 ps of clock skew at SS (clock gates 120
ps, flops 168 to 256 ps), over the project's bound of 111 ps.

Changes made during the run: the ECO was split in two sessions after the
first version left 8 open nets (closing the global router's incremental
mode dropped the wires of the swapped cells' nets, and routing them again
started a full detailed route).

Top
===

The top's stages are given in the following table, with WNS and hold at SS
in func mode.

==================  ========  =========  =================================
Stage               WNS (ps)  Hold (ps)  Note
==================  ========  =========  =================================
clock tree          +1.0      +6.0       TAP branch delayed by 35 buffers
global route        +8.0      +6.0       shift setup +443.8
detailed route      +34.3     -106.1     extracted, routed engine views
==================  ========  =========  =================================

The tree builder stopped in ``cloneClockGaters`` on the clock mux until
each mux got a root buffer. In shift every register runs on tck, and the
TAP's own registers sat about 700 ps ahead of the core tree, so the shift
budgets of ``trst_n`` and ``tms`` missed by 139 ps at the falling-edge
``tdo`` registers. A chain of 35 clock buffers on the TAP's branch brought
its registers to 698 ps against the core mean of 713 ps at SS.

Detailed routing took 47 minutes and ended with 0 violations, and the top
holds 15,967 own cells (2.9% SLVT). Hold then missed by 106.1 ps at SS and
92.6 ps at FF on the paths from the engines' verdict outputs into the
verdict queues::

    u_eng_6/clk (brv_engine)              198.9
    u_eng_6/vrd_data[2] (brv_engine)      311.3
    u_merge.g_queue[6].u_queue.entry[1][2]_reg/CLK   429.8
    slack (VIOLATED)                       -92.6

The top's tree and hold repair were built against the engine's views of its
clock-tree database, whose clock arcs used the platform's clock-wire
estimate. The routed engine is faster, so the engine's outputs now arrive
about 100 ps earlier against the top's registers. The top must be rebuilt
from its tree against the routed engine's views.

The top's full sign-off run (6 jobs) had not printed its verdict when this
record was written; the checks that had finished after 56 minutes are given
in the following table.

===========  ===========================================================
Check        Result
===========  ===========================================================
slack        hold -106.1 ps at SS, -92.6 ps at FF (374 to 515 endpoints);
             removal of trst_n in shift -16.5 ps; setup met in every mode
electrical   141 pins over the slew limit at SS, worst 2.0 ns; one 128 fF
             load against 46 fF
clocks       24 of 2,468 clock pins over 60 ps at TT, worst 133.5 ps
ir           VDD 3.18%, VSS 3.14% against 1.6%, worst over u_eng_0 and
             u_eng_4
crossings    411 crossings not listed; listed since from the drafts, and a
             run of ``--only crossings`` on the same database passes
structure    six unread bus inputs and three constant-output entries that
             match nothing at the top; mended, and ``--only structure``
             passes
equiv        the engines' scan inputs, rewired by the stitch
rtl          295 registers unmatched, because synthesis left 540 registers
             of the steering ports, verdict queues and AHB slave unnamed
macros       the engine LEF of the placed top differs from the routed one
constrained  scan paths from tck registers to SI pins without a bound
exceptions   2 of 21 exceptions match no path
passed       lock, size, design, bench, gatesim, coverage, grid, lvs,
             placement, power, parasitics, corners, mutants, sdc, routing
===========  ===========================================================

The four-state simulation of the top's final netlist, with the routed
engines linked, found no control output unknown after reset, and the scan
shift simulation flushed all 16 chains (2,371 to 2,372 flops, each through
the top's segment and one engine chain) on the final netlists. Flat timing did
not run to a result: the script stops when a driver has no parasitics, and
262 drivers on nets that cross the engine boundary or drive nothing have
none, because each level's SPEF stops at the engine's pins.
