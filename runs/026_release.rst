.. ===========================================================================
.. 026_release.rst : release run of release 1.2
.. ===========================================================================

==========================================
Run 026: release run of release 1.2
==========================================

Run 026 is one uninterrupted ``make signoff SIGNOFF_FLAGS=--record`` from
a clean clone of ``ad0b7fa`` with an empty build folder, started at
03:23 UTC and ended at 06:20 UTC (2 h 57 min on 15 cores, 12 flow
threads). It is the release run of release 1.2. The RTL is that of
``d1dd123``, as in release 1.1; the flow differs from release 1.1 only in
the spine fence (section 1). ``make handoff HANDOFF_RUN=026`` followed it.

The last lines of ``make signoff``::

    engine_signoff     0
    engine_scan        0
    engine_fourstate   0
    engine_figures     0
    top_signoff        0
    top_scan           0
    top_fourstate      0
    top_figures        0
    flat_timing        0
    make signoff: every check passed

1. The change
=============

Run 025's flat misses lay on one structure. ``accept`` of the beat port
(``pay_valid`` with the port's ready register) selects, in each of the 143
output multiplexers, the pins' beat over the held one. The fence held the
output registers at x 366 to 390 um, but not their multiplexers, and global
placement put those at about x 203 um, between the west pins and the held
data, while ``accept`` came from the port's control at about x 305 um. On
run 025's final database the path from the pin at x 0 crossed about 580 um
of wire: 305 um to the AND3 of ``accept``, 100 um back west through its
buffer tree to the multiplexer ``_14340_`` at x 203.5 um, and 175 um east
through two repeaters (83.8 ps for the last one alone) to
``out_data[61]_reg``.

From ``ad0b7fa`` the one cell that drives a fenced register's D pin and
nothing else joins that register's fence through global placement
(``fence_input_gates`` in the top's settings, ``flow/place_global.tcl``):
207 gates at the top: the beat port's 143 AO222 multiplexers and the
candidate port's 64 AO21 gates. In this run the beat port's 143 stand at
x 366 to 378 um, beside their registers, so that the select goes east
once, and the pins' data crosses the same length of wire as before.

A scratch build ran the top's whole flow with the change against run 025's
engine views; its placement, tree and final databases have the MD5 of
this run's. The worst setup of the paths from ``pay_valid`` to the ports'
output registers at SS, func mode, read by one script with the func
constraints and no repair margin at each stage:

=============================  ========  ===========
Stage (wires)                  Run 025   With change
=============================  ========  ===========
placement (estimated, ideal)   +34.4     +95.5
clock tree (estimated)         +36.0     +16.1
global route (estimated)       -32.4     +38.7
final (flow's extraction)      +3.4      +63.7
=============================  ========  ===========

After the tree the repair works each path only to its margin, so the tree
stage reads lower; the gain shows once the wires are routed.

2. Engine
=========

Synthesis to views took 45 min. The final database is byte for byte that
of runs 023 to 025 (the same MD5), so its figures are theirs. Its sign-off
ended in SIGNOFF PASS with 27 checks: setup +26.5 ps at SS
(``u_sched.active[125]_reg`` to ``u_sched.standby[10]_reg``), hold
+5.7 ps at FF, IR drop 0.50% at peak on the worse rail, mutants 29 of 30
(one proved equivalent) and 20 of 20 in control, coverage 100% of lines
and 99.6% of branches. The scan shift simulation, the four-state
simulation and ``make figures`` passed. Its sign-off read the bench of
``3cc7a46``: 2.999 compares a cycle at one beat a cycle, 5.986 with no
beat (runs/signoff.csv).

3. Top flow
===========

The top took 66 min from synthesis to its final reports (04:08 to 05:14
UTC). Its databases from the clock tree on have the MD5 of the scratch
build of section 1. The routed repair's func pass added or resized 413
cells and its shift pass 107, the bist and setup passes none; the route
pass routed 999 nets again, and the trim named no hold buffer. Final
reports: setup +28.0 ps at SS in func and bist, hold +13.0 ps at FF, no
slew, capacitance or fanout violation (empty ``report_check_types``
in every mode). 18,598 placed cells (run 025: 18,874) and 12,337 taps;
SLVT 22.55% (run 025: 25.17%).

4. Top sign-off
===============

``signoff run --record`` ended in **SIGNOFF OPEN**: 27 checks passed, and
the goals check is open on one pending row, the sustained throughput
(R45)::

    SIGNOFF OPEN brv_top (not signed off): 27 passed; open: goals;
    not applicable: lock, frozen, antenna, rebuilt, faults, record

=========================  =====================================================
Item                       Run 026 (run 025)
=========================  =====================================================
setup, func and bist, SS   +17.7 ps, ``cand_data[63]`` to ``u_steer.u_cand_port.credit[22]_reg`` (+5.3 ps)
hold, every mode, FF       +13.0 ps, ``u_clkrst.u_ahb_reset.stage1_reg`` to ``stage2_reg`` (+9.4 ps)
electrical                 passed, 19 of 19 items
clock pin slew, TT         38.1 ps, at most 60 (47.3 ps)
IR drop at peak            1.58% VDD, 1.59% VSS, at most 1.6% (1.49%, 1.48%)
cells                      18,598 placed, 12,337 taps; SLVT 22.55%
mutants                    30 of 30, 19 of 20 in control
coverage                   99.7% of lines, 97.0% of branches
goals                      open: ``bench_min_compares_per_cycle`` 2.999 against 6.0
=========================  =====================================================

The drop rose by about 0.1 point on both rails and stands 0.01 point under its
limit. The scan shift simulation (16 chains of 2,564 or 2,565
flops, 512 pseudo-random bits each) and the four-state simulation passed.

5. Figures and flat timing
==========================

``make figures`` at the top passed. The skew at the top's registers is
51.3 ps at SS, and with the engines' registers taken from the views' tree
arcs 99.5 ps against 111.1 ps (run 025: 113.6 ps, missed). Every spine
budget is met at both levels.

Flat timing of both sign-off netlists with their parasitics passed in
every mode and corner:

=====  ======  ==========  ==========
Mode   Corner  Setup (ps)  Hold (ps)
=====  ======  ==========  ==========
func   SS      +15.7       +28.8
bist   SS      +15.7       +28.8
shift  SS      +391.8      +28.8
func   FF      +200.1      +5.7
bist   FF      +200.1      +8.9
shift  FF      +604.7      +8.9
=====  ======  ==========  ==========

The worst setup path at SS runs from ``cand_data[63]`` to
``u_steer.u_cand_port.credit[22]_reg``; the paths from ``pay_valid`` that
missed in run 025 are not among the worst five. The worst hold at FF, in
func, lies inside the engines (``u_ingress.write_odd_data[22]_reg`` to the
SRAM's ``wd_in[22]``), as in run 025. The skew at registers of both levels
is 96.2 ps at SS against 111.1 ps (run 025: 110.2 ps), flops from 645.6 to
706.9 ps; the engines' register means lie from 9.2 ps before to 9.7 ps
after the top's (run 025: 7.1 ps before to 25.8 ps after). Every spine
budget is met flat: the top's part at most 436.6 ps (payload in), the
engine's at most 529.0 ps (``cand_valid``).

``make handoff HANDOFF_RUN=026`` wrote and read back the views of both
levels (runs/handoff_manifest.csv).

6. Not checked
==============

The scratch build of section 1 read its flat timing with the flow's own
extraction of the top; this run's flat timing reads sign-off's. Both
levels' sign-off lock checks found no locked limits in the clean clone
and compared nothing; ``signoff lock`` passes in the working tree.
