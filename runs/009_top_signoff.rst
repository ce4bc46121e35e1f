.. ===========================================================================
.. 009_top_signoff.rst : sign-off of the top of run 008, flat timing
.. ===========================================================================

==============================================================
Run 009: sign-off of the top of run 008 and flat timing on it
==============================================================

Run 009 is the full sign-off run of the top built in run 008 (RTL commit
``61299ac``, flow commit ``12c506a``), on the routed engine of run 008 and
its sign-off report, followed by flat timing of both levels' final netlists.
No layout was changed. A routed repair stage was also tried on the engine,
and is not part of the flow.

Top sign-off
============

``signoff run -j 6 --record signoff/brv_top.toml`` took 1 h 50 min, of which
drc took the last 52 minutes, and ended in SIGNOFF FAIL. Its results are
given in the following table.

===========  ===============================================================
Check        Result
===========  ===============================================================
slack        setup +20.5 ps at SS; hold -7.7 ps at FF in shift at one of
             6,512 endpoints, ``u_ahb.ahb_hrdata[23]_reg/QN`` to
             ``u_tap.u_status_acknowledge_sync.stage2_reg/SI``
electrical   7 pins over the 0.32 ns slew limit at SS, worst 1.423 ns at
             ``_11122_/A``, all on the ``scan_mode`` net; 37 ports reach
             logic without a buffer
clocks       5 of 2,436 clock pins over 60 ps at TT, worst 85.1 ps at
             ``u_tap.tdo_reg/CLK``
ir           VDD 2.42% (16.9 mV at ``u_eng_0``), VSS 2.57% (18.0 mV at
             ``u_eng_4``) against 1.6%
levels       the engine's own report is OPEN (one clock pin's slew)
goals        peak compare rate 6.978 against 7
constrained  failed only on the pending row for the scan input bound, which
exceptions   now has nothing under it; the same for the unused exceptions
drc          and for drc, whose 456 windows passed
passed       lock, size, structure, design, equiv, rtl, bench, coverage,
             gatesim, placement, lvs, power (403.5 mW), mutants, parasitics,
             corners, grid, crossings, macros, sdc, routing
===========  ===============================================================

The three pending rows with nothing under them are removed. Against the
run 007 flow on the routed views (run 008), slew fell from 65 pins to 7,
clock slew from 13 pins (118.6 ps) to 5 (85.1 ps), and IR drop from 3.18%
and 3.14% to 2.42% and 2.57% with the M7 straps over the engines doubled.

The ``scan_mode`` port drives the eight engines' ``scan_mode`` pins and four
gates on one net. The top's repair_design keeps it under case analysis, so
it is never buffered. The slow clock pin ``u_tap.tdo_reg/CLK`` hangs with
other TAP registers and two dummy loads directly on ``clknet_4_1_0_tck_regs``,
a level-4 net of the tck register tree, and not on a leaf.

Flat timing
===========

``make flat-timing`` linked the top's and the engines' final netlists from
the two sign-off runs, with each engine's SPEF read by its instance path
(the six mode and corner sessions were run side by side, 390 to 485 s
each). Every annotation class was as expected (269 output pins with no
net, 6 nets with no load). The results are given in the following table,
with the top's own sign-off figure in parentheses.

======  ===================  =================  ===================  ====================
Mode    Setup at SS (ps)     Hold at SS (ps)    Setup at FF (ps)     Hold at FF (ps)
======  ===================  =================  ===================  ====================
func    -56.0, 220 (+20.5)   +7.0 (+7.0)        +224.7 (+240.9)      -39.6, 227 (+2.1)
bist    -56.0, 220 (+20.5)   +7.0 (+7.0)        +224.7 (+240.9)      -39.6, 227 (+2.1)
shift   +333.4 (+426.0)      -33.6, 2 (+23.2)   +579.2 (+639.1)      -47.0, 271 (-7.7)
======  ===================  =================  ===================  ====================

Paths inside the engines agree with the engine alone (setup +29.5 ps,
hold +5.1 and +26.2 ps). The misses are between the levels, and the worst paths at both corners
show one cause. Flat, the engine's root buffer ``u_eng_0/clkbuf_0_clk`` takes
65.7 ps at FF behind the top's 48.9 ps wire buffer ``wire7132``, because the
top's wire gives the engine's clock pin a slow edge, while the engine's view
is written with an ideal edge at ``clk``, and its arcs are tables of the
output load alone (``total_output_net_capacitance``), so the edge at ``clk``
never enters them. The engines' registers are then clocked later than the
views say. At FF a top register clocked at 296.4 ps
feeds ``u_eng_0/u_slots.queue_count[0]_reg``, clocked at 462.2 ps, and hold
misses by 39.6 ps. At SS the input budgets count from an engine register's
arrival (622.9 ps flat), so the top's input paths lose setup. The top's
tree is balanced against the views' latency, so this miss stays until the
views carry the edge that the top's clock wire gives (a driving cell on the
view's clock of the top's buffer and wire, or a top clock net to each engine
short enough to give a sharp edge).

Routed repair trial
===================

A repair stage on the routed engine (``6_eco.odb``) was written to move
clock sinks that a macro separates from their leaf buffer to a leaf on their
own side, repair slew with the case-held ports freed, and repair hold, then
route only the nets that changed. On the engine of run 008 it moved 25
registers (``u_sched.read_stage[7]_reg`` to ``clknet_leaf_303_clk``, 4.1 um
away) and added 41 slew and hold buffers. In both tries detailed routing
then reported pins not visited on about 5,700 nets that the repair left
alone, and broken connectivity::

    Error: _21605_ 2 pin not visited #guides = 14
    Error: checkConnectivity break, net scan_in[0]

The first try started the incremental global route on the loaded database,
the second after a full global route. A third try routed every signal net
again on the new guides, and detailed routing then ended with 0 violations
in 42 minutes. By the stage's own extraction the engine's func mode then had
setup +11.5 ps and hold -2.1 ps, against +29.5 ps and +5.1 ps before, with
no slew or load violation at SS or FF. Its bist and shift passes and a
sign-off run of the result were not made, so the stage is not in the flow,
and the engine's clock slew and the top's slew, clock slew and shift hold
stay open.

Not run
=======

Sign-off of a changed engine or top, the scan shift and four-state
simulations (unchanged layouts since run 008), and ``make figures`` on the
top.
