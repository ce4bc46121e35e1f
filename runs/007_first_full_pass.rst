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
the top's segment and one engine chain) on the final netlists. Flat timing
is given in the next section.

Flat timing
===========

Flat timing links both final netlists in OpenSTA, reads the top's SPEF and
each engine's SPEF under its instance path, and times every mode at SS and
FF with the top's constraints. Its first version stopped on 262 drivers
without parasitics. None of them is on a net that crosses the engine
boundary, and none has a wire. They fall into the two classes in the
following table.

=========================  =====  =====================================================
Class                      Count  Drivers
=========================  =====  =====================================================
output pin with no net     240    the clock trees' dummy loads (``clkload*/Y``), 32 in
                                  the top and 26 in each engine
net with no load           22     the six unread bus inputs (``ahb_haddr[1:0]``,
                                  ``ahb_hsize[2:0]``, ``ahb_htrans[0]``) and 16 of the
                                  top's wire buffers (``wire2603`` to ``wire2638``,
                                  ``wire6212``, ``wire6213``), one on each ``scan_in``
                                  input, whose outputs are left open
=========================  =====  =====================================================

The nets that do cross the boundary were counted on the report's second
line, as 1,473 partially annotated drivers, which the first version did not
read. The engines' SPEFs were read before the top's, and ``read_spef`` at
the top level replaces the whole parasitic network of a net, so the engine
side of every boundary net was dropped. The top's SPEF is now read first,
and each engine's SPEF adds its side to the network of the top's net. The
net ``scan_mode`` then carries 177.75 fF of wire, which is the top's
139.58 fF and 4.77 fF in each engine. No driver is partially annotated, and
the run stops on any driver without parasitics outside the two classes.
An engine SPEF without ``scan_mode`` and one internal net
(``tests/cases/flat_timing_missing_net.py``) stops it on the eight copies of
the internal net's driver and on ``scan_mode`` with 40 engine loads outside
its network.

The flat results are compared with the top's own sign-off timing in the
following table, in ps, with the number of failing endpoints in
parentheses. Bist gives the same figures as func.

==========  ==============  ==============  ===========  ===========
Mode        Flat setup      Flat hold       Top setup    Top hold
==========  ==============  ==============  ===========  ===========
func, SS    -59.1 (14)      -24.4 (22)      +34.3        -106.1
func, FF    +197.6 (0)      -33.4 (275)     +211.2       -92.6
shift, SS   +597.8 (0)      -43.3 (32)      +582.0       -106.1
shift, FF   +726.9 (0)      -34.4 (292)     +723.8       -92.6
==========  ==============  ==============  ===========  ===========

The top's own worst hold, on the engines' outputs, is 59 to 82 ps better
flat. On the worst path at SS, from ``u_eng_1/idle_reg`` to
``u_bist.idle[1]_reg``, the capture side is the same in both (606.8 ps
required), while the data arrives at 582.3 ps flat and at 500.6 ps in the
top's own timing::

    flat        470.1  u_eng_1/idle_reg/CLK
                549.1  u_eng_1/_48497_/Y (idle)
    top alone   291.4  u_eng_1/clk (brv_engine)
                469.2  u_eng_1/idle (brv_engine)

The engine view's arc from ``clk`` to ``idle`` is 177.8 ps, about the
engine's tree alone, while flat the tree, the flop and the output inverter
take about 258 ps. Most of the top's hold miss of about 100 ps therefore
comes from the view, and the real miss on these paths is 24 to 34 ps. The
view's arcs were not examined in this run.

Setup at SS misses flat on the payload from ``u_steer.u_beat_port`` into
the engines' ingress queues, worst ``out_data[30]_reg`` to
``u_eng_7/u_ingress.queue_data[30]_reg``. The top's own timing ends this
path at ``u_eng_7/pay_data[30]`` with a slew of 352 ps, over the 320 ps
limit. Flat, the engine's input hold buffer ``hold6790`` then takes 274.0 ps
with the wire before it, and the top's buffers see the engines' side of the
net (43.0 fF at ``place7314/Y`` against 34.2 fF).

In shift the worst hold is on ``scan_in[6]`` at a verdict queue's SI pin.
The port budgets count from the mean register arrival, and flat that mean
includes the engines' registers, so the reference moves to an engine flop
(``u_eng_0/u_slots.slot_pos[487]_reg``). The same path is -28.0 ps in the
top's own timing. The removal of ``trst_n`` at ``u_clkrst.u_tap_reset_core``
misses by 31.8 ps at SS (16.5 ps in the top's own timing), and a removal
path of ``rst_n`` into ``u_eng_0``'s reset synchronizer misses by 0.2 ps at
FF, both against budgets that count from engine flops.

On the paths that start and end inside an engine, flat timing and the
engine's own timing agree to 0.1 ps in func and bist (setup +9.8 against
+9.9 ps at SS, hold +23.0 ps at SS and +1.6 ps at FF in func). In shift at
FF the flat hold inside is +3.4 ps against +1.6 ps, which was not looked
into. The engine's own worst setup at FF and in shift is a port path timed
to its budgets, which has no flat counterpart.
