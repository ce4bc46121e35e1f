.. ===========================================================================
.. 010_review_fixes_and_closure.rst : review fixes, rebuilt levels
.. ===========================================================================

==========================================================
Run 010: review fixes R13 to R20 and both levels rebuilt
==========================================================

Run 010 rebuilds both levels from the RTL with the two fixes of design
review R13 and R14, with the engine's clock tree by macro region (R20), the
engine's views with the delivered clock edge and the top's clock buffers
beside the engine pins (R19), the top's grid derived again from the measured
maps (R18), port buffers at the top and the routed repair stage.

RTL
===

The RTL freeze is declared again at commit ``f7d28e3``, which adds the two
fixes to the frozen RTL of ``87a701b``.

================  ==========================================================
Change            Detail
================  ==========================================================
R13 beat hold     each slot keeps the 128-byte block of its oldest capture
                  start, and a beat waits while it would overwrite a block
                  that a slot of its region has still to read
R14 port order    the top launches a candidate two cycles or more after
                  every beat accepted with or before it, and the engine
                  allocates it only when those beats have left the merge
                  step (``eng_order``)
================  ==========================================================

Synthesis gives 36,194 engine cells and 10,229 um2 with the macros, against
31,588 cells and 9,736 um2 before. Nothing was padded or cut.

The bench gained two phases of ``+test=streams``. The R14 phase (candidates
0 to 40 cycles after a first beat that waits for reads in flight, and after
one that takes a free region) failed on the RTL before the fixes (commit ``9ce9406``) at delays 0
and 1 (``gave EVICTED/0, allowed: MATCH/0``) and passes on the fixed RTL.
The R13 phase (one stream bursting 256 beats into engine 4 behind a
backlog of every slot with four alternatives) failed on the same RTL with ``gave WINDOW/0, allowed: MATCH/3``. On the fixed RTL it
gives 163 of 163 held captures matched once the backlog is filled before
the burst (the candidate order of R14 no longer lets candidates pass the
beats of the burst), at most 36 candidates pending and a
longest gap of 307 cycles at the payload port. The peak run now fails below
6.9 compares a cycle (R17) and reads 6.971.

Flow
====

The flow changes of this run are listed in the following table.

==================  ========================================================
Change              Detail
==================  ========================================================
engine outline      core 178.524 x 117.45 um, die 22,265 um2 (at most
                    22,300); window copy B and the capture row moved with it
engine tree (R20)   one subtree for each region between the window banks
                    and the capture row, fed by a trunk north of the window
                    banks, regions balanced at their taps
engine views (R19)  25 ps at ``clk``, extraction read back as SPEF (the
                    views of earlier runs were timed on ideal wires)
top clock (R19)     a clock buffer beside each engine ``clk`` pin, moved
                    along its branch to balance the engine's flops (pin
                    arrival plus the view's insertion) to the top's flops;
                    register branches delayed first; flops on upper nets
                    moved to a leaf of their own
top grid (R18)      M7 over the engines at 1.28 um, M8 2.0 um at 6.0 um,
                    M9 1.4 um at 4.8 um, M8 offset 0.5 um
top electrical      port buffers at the top, ``scan_mode`` freed for slew
                    repair
repair stage        ``make fix``: slew and hold repair by mode on the
                    extracted database, then a full reroute if any cell
                    changed
==================  ========================================================

Engine
======

At the clock tree (placement estimate, SS) the region tree gives the
following figures against run 008 (``make figures`` on ``5_cts.odb``).

========================  ================  ================
Figure                    Run 008           Run 010
========================  ================  ================
flops' clock arrival      177.0 to 318.7    214.0 to 240.4
clock gates' arrival      121.3 to 159.5    146.2 to 159.1
skew at registers         197.4 (routed)    94.2
utilization               54.4% (routed)    53.2%
cells with taps           34,765            37,362
========================  ================  ================

Global route ended at setup +40.2 ps and hold +12.0 ps, and detailed
routing took 56 minutes to 0 violations. The extracted database after the
threshold-voltage swaps reads setup +37.4 ps and hold +6.0 ps. The routed
views carry a clock insertion of 168.2 to 216.0 ps at SS
(``min_clock_tree_path`` and ``max_clock_tree_path``).

The first pass of the repair stage found 4 slew violations and changed one
cell, so its route pass would have routed every net again. That pass was
stopped for lack of time, and the sign-off figures below come from a final
database made from the routed database before the repair stage (final
stage and GDS on ``6_eco.odb``).

Top
===

The top was built on the engine views of the clock-tree stage. The clock
balance at the clock tree put every engine's flops within -4.5 to +8.8 ps of
the top's flop mean (772.0 ps, placement estimate). After routing, the
top's flops arrive from 666.6 to 764.2 ps (mean 709.2 ps, SS) and the engine
pins from 466.7 to 484.2 ps, which with the routed view's insertion puts the
engines' flops at about 683 to 700 ps.

Global route ended at setup -53.0 ps (TNS -3,373 ps) and detailed routing
took 57 minutes to 0 violations. The extracted top misses setup by
57.4 ps on candidate port inputs into the candidate credit counters:

::

  Startpoint: cand_data[59] (input port clocked by clk)
  Endpoint: u_steer.u_cand_port.credit[2]_reg
                        723.0  723.0   clock network delay (propagated)
                        400.0 1123.0 v input external delay
                             1705.8   data arrival time
                        584.7 1695.7   clock network delay (propagated)
                              -57.4   slack (VIOLATED)

The input budget counts from the flops' mean arrival (723.0 ps), while the
capturing flop's clock arrives at 675.7 ps late and 584.7 ps early with the
5% derates, so about 140 ps of the cycle go to the derate spread and the
flop's place in a tree of 700 ps. The tree is
that deep because the engines at both ends of the spine are 470 ps from
the clock port, and the top's flops were delayed to meet them. The path
itself is the candidate's stream hash and the credit update, which the
port order of R14 lengthened. The tree's depth, not the path, is the cause
to fix: a faster trunk to the far engines (wider wire, fewer repeaters)
would let the top's own flops run about 150 ps earlier.

Sign-off on the routed databases
================================

Both levels were signed off from a checkout of commit ``3f6d87b`` on final
databases made from ``6_eco.odb`` (final stage and GDS), the top with the
engine views written from that engine. The engine's run
(``signoff run -j 4 signoff/brv_engine.toml``) and the top's run of every
check but bench, coverage, mutants, gatesim and drc (``-j 5 --only``) gave
the following results. The CI groups (bench, coverage, mutants) passed on
both levels at commit ``5097c1c``.

===========  ==================================  ==================================
Check        Engine                              Top
===========  ==================================  ==================================
slack        setup +37.4 ps, hold +4.7 ps        setup -43.5 ps at SS (27
                                                 endpoints, ``cand_data[59]`` to
                                                 the candidate credit counters),
                                                 hold -6.4 ps at FF (8, engine
                                                 ``vrd_data`` to merge queues)
electrical   pass                                1 pin at 0.328 ns against 0.32
                                                 (``wire6195/A``); the
                                                 ``scan_mode`` net and the port
                                                 buffers pass
clocks       pass, every clock pin within 60 ps  pass, every clock pin within 60 ps
ir           VDD 0.41%, VSS 0.39% (0.8%)         not run: the parasitics name
                                                 ``port_buffer_scan_out\[3\]360``,
                                                 which sign-off could not find
                                                 in the layout (power as well)
parasitics   pass                                32 of 17,462 nets without
                                                 parasitics, ``scan_out[*]``
                                                 among them
macros       pass                                the engine LEF of the clock-tree
                                                 stage differs from the routed
                                                 engine's in obstruction layers
routing      pass                                the rules check of one tile
                                                 ended with openroad exiting
                                                 on signal 9, so it is not
                                                 judged
drc, lvs     pass (drc on 50 of 247 windows)     lvs pass, drc not run
gatesim      24 of 24 pass                       not run
passed       size, structure, design, equiv,     size, structure, design, equiv,
             rtl, crossings, placement, grid,    rtl, crossings, placement,
             macros, power, corners, sdc,        corners, sdc, grid, lvs
             constrained, exceptions
===========  ==================================  ==================================

The engine's own figures on its final database with the sign-off SPEF
(``make figures``) are skew at registers 98.4 ps (at most 111.1 ps), flops
from 199.3 to 236.5 ps, clock gates from 138.1 to 153.4 ps, utilization
53.8% and SLVT 3.46%.

Flat timing
===========

Flat timing of the two sign-off netlists with both SPEFs, six sessions
side by side (``flow/flat_timing.tcl``), gave the following slack in ps.

=====  ======  =============  ============  =============  ============
Mode   Corner  Setup WNS      Failing       Hold WNS       Failing
=====  ======  =============  ============  =============  ============
func   SS      -84.7          53            +18.3          0
func   FF      +183.3         0             -15.5          26
bist   SS      -54.0          47            +18.3          0
bist   FF      +183.3         0             -15.5          26
shift  SS      +558.3         0             +5.1           0
shift  FF      +731.8         0             -15.5          34
=====  ======  =============  ============  =============  ============

Paths inside the engines give setup +37.4 ps and hold +28.9 ps flat in
func at SS, as in the engine alone. The setup misses run from the top's
candidate port registers into the far engines' slot tracker
(``u_steer.u_cand_port.out_data[60]_reg`` to
``u_eng_3/u_slots.region_held_reg``, -84.7 ps), and the hold misses from
``u_eng_6``'s verdict registers into the merge queues (-15.5 ps), the same
paths that the top's own sign-off reads at -43.5 and -6.4 ps. Flat timing
is worse by about 40 and 9 ps because the top's tree was balanced to the
clock-tree views of the engine, whose insertion was about 14 ps longer
than the routed engine's (229.8 against 216.0 ps at SS,
``max_clock_tree_path``), and the far engines lie at the ends of the top's
700 ps tree. The run-009 misses (-56.0 ps and -47.0 ps) came from the
engine's root buffer behind a slow edge. The top now places a clock buffer
beside every engine pin, and the top's clocks check finds every clock pin
within 60 ps at TT.

Not done in this run
====================

The repair stage's route pass on either level, final reports and views of
the final databases, the top's drc, gatesim, power and IR, the scan shift
and four-state simulations on the new netlists, the hand-off views of run
010, and the release. The port buffers of bus ports are now named without
brackets, which the next top run must confirm in sign-off's power and IR.
