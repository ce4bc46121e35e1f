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
