.. ===========================================================================
.. 025_release.rst : release run of release 1.1
.. ===========================================================================

==========================================
Run 025: release run of release 1.1
==========================================

Run 025 is one uninterrupted ``make signoff SIGNOFF_FLAGS=--record`` from
a clean clone of ``0b476bb`` with an empty build folder, started at
22:13 UTC and ended at 01:21 UTC (3 h 08 min on 15 cores, 12 flow
threads). It is the release run of release 1.1. The RTL is that of
``d1dd123``; the flow holds the routed repair of ``80496d1`` (hold buffers
at their load's pin). ``make handoff HANDOFF_RUN=025`` followed it.

The last lines of ``make signoff``::

    engine_signoff     0
    engine_scan        0
    engine_fourstate   0
    engine_figures     0
    top_signoff        0
    top_scan           0
    top_fourstate      0
    top_figures        2
    flat_timing        2
    make signoff: some checks failed

1. Engine
=========

Synthesis to views took 44 min. The final database is byte for byte that
of runs 023 and 024 (the same MD5), so its figures are theirs. Its
sign-off ended in SIGNOFF PASS with 27 checks: setup +26.5 ps at SS
(``u_sched.active[125]_reg`` to ``u_sched.standby[10]_reg``), hold
+28.8 ps at SS and +5.7 ps at FF, IR drop 0.48% VDD and 0.50% VSS at peak,
mutants 29 of 30 (one proved equivalent) and 20 of 20 in control,
coverage 100% of lines and 99.6% of branches. The scan shift simulation
(2 chains), the four-state simulation and ``make figures`` passed.

2. Top flow
===========

The top took 78 min from synthesis to its final reports, the fix stage
included: four repair passes, the route pass, the trim (two hold buffers,
``hold19100`` and ``hold19264``) and the second route pass. Final
reports: setup +3.4 ps at SS in func and bist, hold +9.4 ps at FF, no
slew, capacitance or fanout violation. The final database has the MD5 of
the one of runs/024 section 5, which ran the same fix stage on a copy of
run 024's top.

3. Top sign-off
===============

``signoff run --record`` ended in **SIGNOFF OPEN**: 27 checks passed, and
the goals check is open on one pending row, the sustained throughput
(R45)::

    SIGNOFF OPEN brv_top (not signed off): 27 passed; open: goals;
    not applicable: lock, frozen, antenna, rebuilt, faults, record

=========================  =====================================================
Item                       Run 025
=========================  =====================================================
setup, func and bist, SS   +5.3 ps, ``pay_valid`` to ``u_steer.u_beat_port.out_data[61]_reg``
hold, func and bist, FF    +9.4 ps, ``u_merge.g_queue[0].u_queue.entry[2]_reg`` to ``entry[30]_reg/SI``
electrical                 no pin over its limit; ``u_eng_0/rst_n`` no longer listed
clock pin slew, TT         47.3 ps (at most 60)
IR drop at peak            1.49% VDD, 1.48% VSS (at most 1.6%)
cells                      18,874 placed, 12,337 taps; SLVT 25.17%
mutants                    30 of 30, 19 of 20 in control
coverage                   99.7% of lines, 97.0% of branches
goals                      open: ``bench_min_compares_per_cycle`` 4.002 against 6.0
=========================  =====================================================

The bench of ``0b476bb`` measured 4.002 compares a cycle at one beat a
cycle. That figure came from a window before the beat port's change of
state and is not the design's; the bench of ``3cc7a46`` measures 2.999
(section 6). The scan shift simulation (16 chains) and the four-state
simulation passed.

4. Figures and flat timing
==========================

``make figures`` at the top fails on one figure: the skew with the
engines' registers, taken from the views' tree arcs, is 113.6 ps against
111.1 ps (top registers 653.5 to 708.4 ps at SS, mean 684.4 ps). With the
views' mean register insertion of 203.8 ps, the engines' registers
arrive from 13.4 ps before (``u_eng_7``) to 19.5 ps after (``u_eng_0``)
the top's mean, and ``u_eng_4`` 18.5 ps after it. Every spine budget
is met.

Flat timing of both sign-off netlists with their parasitics (236 s of
run time, corners side by side):

=====  ======  ==========  ==========
Mode   Corner  Setup (ps)  Hold (ps)
=====  ======  ==========  ==========
func   SS      -6.5        +28.8
bist   SS      -6.5        +28.8
shift  SS      +504.2      +28.8
func   FF      +181.7      +5.7
bist   FF      +181.7      +8.9
shift  FF      +689.0      +8.9
=====  ======  ==========  ==========

Hold is met in every mode. Setup misses at SS by 6.5, 3.5, 3.3 and 1.5 ps
on the paths from ``pay_valid`` to ``u_steer.u_beat_port.out_data[61]``,
``[81]``, ``[58]`` and ``[72]``, as in run 024 (R46). The skew at
registers of both levels is 110.2 ps against 111.1 ps, met flat, and
every spine budget is met flat.

``make handoff HANDOFF_RUN=025`` wrote and read back the views of both
levels (runs/handoff_manifest.csv).

5. Trial on a copy: clock edits in the routed repair
====================================================

Two clock edits in the func pass of the routed repair
(``flow/fix_clock.tcl``) were tried on a copy of run 024's top from its
ECO database, with the whole fix stage and the final reports under one
make at 3 threads, beside this run:

* **Engine balance.** Each engine's clock pin chain loses or gains whole
  delay buffers while that brings its registers nearer the top's mean on
  the routed wires. Before: ``u_eng_0`` +18.0 ps, ``u_eng_4`` +17.0 ps,
  ``u_eng_7`` -14.4 ps. ``u_eng_0`` and ``u_eng_4`` each lost a chain
  buffer that drove a long wire and gained one beside the pin buffer;
  ``u_eng_7`` gained one.
* **Clock lag.** A register whose input paths miss setup (port margins
  included) while its output paths keep their budget and its inputs the
  hold margin with 20 ps more clock takes its clock from a BUFx12f of its
  own: 85 registers (beat port output and held data, merge queue entries)
  on 22 buffers.

The repair passes read better (the setup pass ended at -8.8 ps with the
port margins, against -29.0 ps), but the final reports did not: setup
+2.6 ps at SS (against +3.4 ps), and hold -7.1 ps at FF in shift at
``u_eng_0/rst_n``. The new delay buffer of ``u_eng_0`` drove the routed
wire of the one it replaced and took 33.7 ps at FF, so that engine's
clock came later, not earlier. After the first route pass the beat port
paths still missed the port margin by up to 13.3 ps, at ``out_data[58]``,
whose output paths had no room for a lag once the engine balance had
moved ``u_eng_0``'s clock (-2.0 ps at the pass); ``out_data[61]`` took
one. Neither edit is enabled in any level.

6. Sustained throughput, seed sweep
===================================

The bench of ``3cc7a46`` measures each beat rate over an 8,000-cycle
window, at one beat a cycle after 24,000 cycles of the same load, and
fails a window whose 2,000-cycle parts differ by more than 2%. Runs of
the bench from ``signoff run --only bench`` with the plusargs changed in
a scratch copy of ``design.json`` (twelve draws of ``sustained_random``,
``+seed=1`` to ``12``, and six of ``sustained``):

==========================  =============  ========  ===================
Beats a cycle               Compares       Lowest    Bench's own draw
==========================  =============  ========  ===================
0 (six draws)               5.984 - 5.992  5.984     5.986
0.125 (six draws)           5.389 - 5.416  5.389     5.400
0.5 (twelve draws)          4.482 - 4.528  4.482     4.495
1.0 (twelve draws)          2.998 - 3.002  2.998     2.999
==========================  =============  ========  ===================

Over 80,000 cycles at one beat a cycle, twelve draws entered the
two-candidates-in-four state within 2,000 to 14,000 cycles and stayed in
it (2,000-cycle parts of 2.982 to 3.015). With the settling cut to 300
cycles the bench fails on ``+seed=3`` and ``+seed=12`` (parts from 2.997
to 3.207 and 3.003 to 3.471 compares a cycle) and passes on ``+seed=4``
and on its own draw at 3.999 and 4.000, whose windows lie wholly before
the first wait: the check finds a change of state inside the window, not
a window that ends before it. The settling of 24,000 cycles is what
guards against the latter.

``make ci`` on a clean clone of ``3cc7a46`` (empty HOME, 3 cores, 32 min)
passed, the top's mutants with the new bench included.

7. Not checked
==============

The top's sign-off in this run read the bench of ``0b476bb``; the new
bench was run by ``signoff run --only bench`` and by ``make ci``, not by
a full sign-off. The trial of section 5 was not signed off, and flat
timing was not run on it.
