.. ===========================================================================
.. 024_views_and_trim.rst : rst_n removal arcs, port margins, routed trim
.. ===========================================================================

=================================================================
Run 024: rst_n removal arcs, port margins and the routed trim
=================================================================

Run 024 was started as ``make signoff SIGNOFF_FLAGS=--record`` from a clean
clone of ``1180069`` with an empty build folder, to close the flat timing
misses of run 023 (design review R40 and R46) on the RTL of ``d1dd123``:

* the engine's views are written with the func hold waiver from ``rst_n``
  lifted, so that the pin carries a removal arc;
* the top's repair stages tighten the port budgets of ``clk`` by 16 ps and
  the shift output hold budgets by 24 ps, the offsets by which the
  assembled register mean lay after the top's own in run 023.

The top's flow ended 18.4 ps short of setup, so ``make signoff`` was
stopped at the top's sign-off (section 2). The routed repair was extended
in three steps (``b332974``, ``ed50c3d``, ``839d69c``, design review R47)
and the top's fix stage was run again from the ECO database of the same
run. This is therefore not a release run.

1. Engine
=========

The engine took 46 minutes from synthesis to views at 12 threads. Its
final database is byte for byte that of run 023, and its FF view equals
the one written from run 023's engine by the new ``abstract.tcl`` before
the run. The view's ``rst_n`` pin now carries a ``hold_rising`` arc
(119.7 ps at SS and the 5 ps edge) beside its setup arc.

Its sign-off in the graph (``signoff run -j 4 --record``, at ``1180069``,
32 min) ended in SIGNOFF PASS with 27 checks, with the figures of run 023:
setup +26.5 ps at SS, hold +5.7 ps at FF, 39,050 placed cells. The scan
shift simulation, the four-state simulation and ``make figures`` passed.
The routed repair's later changes (setup pass, hold buffer placement,
trim) were not run on the engine, whose repair changed no cell in runs 023
and 024.

2. Top flow
===========

The top took 71 minutes to its final reports (6 s synthesis, 184 s
placement, 497 s clock tree, 1,291 s global route, 1,024 s detailed route,
then the ECO, the repair passes and a route pass of 12 min). Its final
reports read -18.4 ps at SS in func and bist on one endpoint::

    hold19100/Y (BUFx2_ASAP7_75t_SL)           56.2 ps, 14.2 fF
    u_steer.u_beat_port.out_data[99]_reg/D     slack -18.4 (VIOLATED)

The shift pass had put two hold buffers before that register.
``hold19100`` stood at x = 296.9 um, halfway along the 141 um from the
BUFx12f ``place10174`` (x = 225.7 um) to the register (x = 367.0 um). The
pass's extraction leaves new nets unrouted and charged the whole old wire
to ``place10174``, so the pass read the buffer at 28.7 ps and the path at
-2.5 ps with the port margin. Routed, the same path read -60.9 ps without
the margin, and the flavour swaps after routing recovered it to -18.4 ps.
Hold at that register reads +88.7 ps at FF in func and shift, so the
buffers were not needed once the wire was routed.

The fix stage was changed and run again three times on the same ECO
database:

=================================================  ==========  ==================
Fix stage                                          Commit      Final setup at SS
=================================================  ==========  ==================
func, bist, shift passes (as run)                  ``1180069`` -18.4 ps
and a func pass for setup after shift              ``b332974`` not routed
and new hold buffers beside their one load         ``ed50c3d`` -1.4 ps
and the trim with a second route pass              ``839d69c`` +2.8 ps
=================================================  ==========  ==================

With the buffers beside their loads (302 of 308 in the func pass, 226 of
239 in shift), ``hold19100`` stood beside the register and the path read
-1.4 ps, its long wire now driven by ``place10174``. The trim then named,
from the paths that missed with the port margin::

    trim: u_steer.u_beat_port.out_data[99]_reg/D misses by 17.4 ps, 1 hold buffers taken off (36.5 ps): hold19100
    trim: u_steer.u_beat_port.out_data[48]_reg/D misses by 8.6 ps, 1 hold buffers taken off (22.4 ps): hold19264

Removing them from the routed database stopped inside ``remove_buffers``
with GRT-0703 (``ba80d9d``), so the trim now only names them and the route
pass runs again from the ECO database without them ("2 hold buffers left
out", 1,252 nets routed again, 11 min 48 s). The second route pass and the
final stage were run by hand (``make fix-route``, then ``make -o
build/brv_top/6_fix.odb final final-reports``), because the settings of
``839d69c`` change the content stamp of every stage. In the shift pass the
engines' ``rst_n`` pins read from +22.0 ps (``u_eng_0``) to +379.0 ps after
hold repair, where run 023 read no path.

The final reports read:

====================  ========  ========  ========
Figure                func      bist      shift
====================  ========  ========  ========
Setup at SS           +2.8 ps   +2.8 ps   +534.6 ps
Hold at SS            +30.2 ps  +30.2 ps  +15.3 ps
Hold at FF            +9.4 ps   +9.4 ps   +9.4 ps
====================  ========  ========  ========

3. Top sign-off
===============

The top's sign-off at ``839d69c`` (``signoff run -j 10 --record``,
40 min) ended in SIGNOFF FAIL: 26 checks passed, the goals check is open
on its pending row (the sustained throughput, R45), and the electrical
check failed on one pin::

    fail slew/func/SS: 1 pins over; worst u_eng_0/rst_n 0.1168 ns (at most 0.08)
    fail slew/func/TT: 1 pins over; worst u_eng_0/rst_n 0.08549 ns (at most 0.08)

The shift pass's hold buffer of that pin, ``hold19081``, had been moved to
the engine's origin at (6.9, 171.45) um by the new placement of hold
buffers, 72.6 um from the pin at (77.05, 173.92) um. It is the only hold
buffer of the top whose load is an engine pin. ``80496d1`` places each
buffer at its load's pin: run again on this run's bist database, the shift
pass puts ``hold19081`` at (77.1, 171.45) um. That layout was not built.

==================================  ==============================  ==================
Figure                              Run 024                         Run 023
==================================  ==============================  ==================
Setup at SS                         +4.6 ps                         +7.8 ps
Hold at FF                          +9.4 ps                         +5.8 ps
IR drop at peak                     1.50% VDD, 1.48% VSS            1.38%, 1.48%
Placed cells                        18,874                          18,430
SLVT share                          25.17%                          23.10%
Clock pin slew at TT                at most 47.3 ps                 55.5 ps
Mutants                             30 of 30, 19 of 20 in control   the same
==================================  ==============================  ==================

``make figures`` at the top failed one item, the skew at the clock pins of
every register with the engines' registers taken from their views::

    FAIL   skew with engine registers 115.2 ps against at most 111.1 ps

Every spine budget was met on both sign-off databases (``make budget``)
and flat (top at most 420.6 ps, engine at most 536.1 ps). The scan shift
simulation (16 chains) and the four-state simulation passed. At 1.25 times
peak the drops are 0.60% and 0.63% in the engine and 1.87% and 1.85% at the
top, 2.47% summed on each rail, within 3%. ``make handoff HANDOFF_RUN=024``
(at ``839d69c``, 4 threads) wrote and read back every view of both levels,
and the engine's hand-off models carry the removal arc at ``rst_n``.

4. Flat timing
==============

Flat timing (``make flat-timing``, both sign-off netlists and their
parasitics, the two corners side by side, 12.5 min) meets hold in every
mode, shift included, and misses setup at SS in func and bist and the skew
at registers:

=====  ======  ==========  ==========  ===================================================
Mode   Corner  Setup (ps)  Hold (ps)   Worst path
=====  ======  ==========  ==========  ===================================================
func   SS      -5.7        +28.8       ``pay_valid`` to ``u_steer.u_beat_port.out_data[61]``
bist   SS      -5.7        +28.8       the same
shift  SS      +500.6      +28.8
func   FF      +181.0      +5.7
bist   FF      +181.0      +8.9
shift  FF      +688.1      +8.9
=====  ======  ==========  ==========  ===================================================

The removal checks behind ``rst_n`` and the AHB outputs, which missed in
run 023, are met. Four paths from ``pay_valid`` to the beat port's output
registers miss setup flat (-5.7, -3.3, -2.6 and -1.0 ps). The engines'
registers arrive from 7.5 ps before to 27.0 ps after the top's mean, which
puts the flat mean about 11 ps after the top's own. The top's repair does
not hold these paths to the 16 ps port margin. Before the second route
pass the trim read twelve beat port paths short of it, by 1.5 to 17.4 ps,
and found hold buffers to take off on two of them. After the route pass
only flavour swaps and the trim act on such paths. The skew at registers of both levels is 111.9 ps
against 111.1 ps.

5. Fix stage under one make
===========================

The whole fix stage of ``80496d1`` was then run under one make
(``make LEVEL=brv_top -o build/brv_top/6_eco.odb final final-reports`` at
``c48ce91``, on a copy of this run's top folder, 34 min), through the four
repair passes, the route pass, the trim (``hold19100`` and ``hold19264``
again) and the second route pass. Its final reports read +3.4 ps of setup
at SS, +9.4 ps of hold at FF and no slew violation, where this run's own
final check report had listed the one at ``u_eng_0/rst_n``::

    u_eng_0/rst_n                          80.00  116.77  -36.77 (VIOLATED)

``hold19081`` stands at (77.1, 171.45) um, beside the pin. That database
was not signed off and flat timing was not run on it.

6. Not checked
==============

No ``make signoff`` ran through from a clean checkout: the graph was
stopped at the top's sign-off, and the top's fix and final stages were run
again by hand at ``839d69c`` with the engine of ``1180069``. The trim and
the setup pass were not run on the engine. No map was drawn at 1.25 times
peak.
