.. ===========================================================================
.. 027_release.rst : release run of release 1.3
.. ===========================================================================

==========================================
Run 027: release run of release 1.3
==========================================

Run 027 is one uninterrupted ``make signoff SIGNOFF_FLAGS=--record`` from
a clean clone of ``b469526`` with an empty build folder on a new machine,
started at 16:14 UTC and ended at 20:11 UTC (3 h 57 min on 15 cores, 12
flow threads). It is the release run of release 1.3. The RTL is that of
``d1dd123`` and the flow that of ``ad0b7fa``, as in release 1.2; the one
change is in the bench (section 1).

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

The run took an hour longer than run 026 (2 h 57 min) for the same
databases, on a new machine; the cause was not examined. For about its
first 35 minutes it shared the cores with continuous integration on a
clean clone of ``b469526`` (1,733 s, passed) and one fault run of
section 1, both at a lower priority.

1. The change
=============

The registers test of the bench now drives the bus cycles that an AHB-Lite
slave must not take as an address phase (Singleton-BRV interface, section
4.1): other slaves' NONSEQ and SEQ transfers with ``ahb_hsel`` low,
pipelined as the bus runs them, at SCRATCH, ERR_STATUS, DROP_COUNT and an
unmapped offset; IDLE and BUSY cycles with ``ahb_hsel`` high; and
transfers to this slave whose address phase is held while another slave's
waited data phase keeps ``ahb_hready`` low, with that slave's write data
on ``ahb_hwdata``. In each such cycle ``ahb_hreadyout`` must be high with
an OKAY response, SCRATCH must keep its value, and a waited transfer must
complete once, with its own data.

Each of three faults in the address-phase term of ``top_ahb``, applied in
a scratch clone and run with ``signoff run --only bench``, fails
``test=registers``; without a fault the bench passes, 17 of 17 items:

============================================  =================================================
Fault (``bus_phase`` in ``top_ahb``)          First failure of ``test=registers``
============================================  =================================================
``ahb_hsel & ahb_hready | ahb_htrans[1]``     ``ahb_hreadyout`` 0 on another slave's core
                                              write; SCRATCH reads 0xdead0005 for 0x3c3c0f0f
``ahb_hsel & ahb_htrans[1]``                  ``ahb_hreadyout`` 0 in a waited address phase to
                                              DROP_COUNT
``ahb_hsel & ahb_hready``                     ``ahb_hreadyout`` 0 in IDLE core reads
============================================  =================================================

With the first fault, the bench of ``ed2cbb2`` passes every run (17 of
17 items).

2. Engine
=========

The engine's final database has the sha256 of runs 023 to 026 (``ca062d087591e6c6``, as in the hand-off manifest of run 026), and its
sign-off ended in SIGNOFF PASS with 27 checks and the figures of run 026:
setup +26.5 ps at SS, hold +5.7 ps at FF, mutants 29 of 30 (one proved
equivalent) and 20 of 20 in control, coverage 100% of lines and 99.6% of
branches. The scan shift simulation, the four-state simulation and
``make figures`` passed.

3. Top
======

The top's final database has the sha256 of run 026's (its sha256 begins
``4111aa601ecc429c``, as in the hand-off manifest of run 026), and its final
reports read the figures of run 026: setup +28.0 ps at SS in func and
bist, hold +13.0 ps at FF. Its sign-off ended in **SIGNOFF OPEN**, open
only on the sustained throughput goal (R45)::

    SIGNOFF OPEN brv_top (not signed off): 27 passed; open: goals;
    not applicable: lock, frozen, antenna, rebuilt, faults, record

Every figure that ``--record`` wrote to runs/signoff.csv equals run 026's,
so the file is unchanged. The sign-off's own lines:

=========================  =====================================================
Item                       Run 027
=========================  =====================================================
setup, func and bist, SS   +17.7 ps, ``cand_data[63]`` to ``u_steer.u_cand_port.credit[22]_reg``
hold, every mode, FF       +13.0 ps, ``u_clkrst.u_ahb_reset.stage1_reg`` to ``stage2_reg``
clock pin slew, TT         38.1 ps, at most 60
IR drop at peak            1.5821% VDD, 1.5913% VSS, at most 1.6%
mutants                    30 of 30, 19 of 20 in control
coverage                   99.7% of lines (1,170 of 1,173), 97.0% of branches (522 of 538)
gatesim                    every run, the new registers test with it, on the synthesized and the final netlist, from three random starts and all ones
goals                      open: ``bench_min_compares_per_cycle`` 2.999 against 6.0
=========================  =====================================================

The scan shift simulation (16 chains, 512 pseudo-random bits each), the
four-state simulation, ``make figures`` and ``make budget`` passed.

4. Flat timing
==============

Flat timing of both sign-off netlists with their parasitics passed in
every mode and corner, with the figures of run 026:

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

The skew at registers of both levels is 96.2 ps at SS against 111.1 ps,
and every spine budget is met flat.

5. Not checked
==============

Both levels' sign-off lock checks found no locked limits in the clean clone
and compared nothing; ``signoff lock`` passes in the working tree.
``make handoff`` was not run for this release: the hand-off views and
runs/handoff_manifest.csv are those of run 026, made from final databases
with the sha256 that this run's have (``ca062d087591e6c6`` for the engine,
``4111aa601ecc429c`` for the top). The GDS files are not the same bytes
as run 026's (engine sha256 ``4c0efd0b52e0c1f8`` against
``9236d74c7ed6046f``); the GDS streams were not compared further.
