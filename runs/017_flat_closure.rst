.. ===========================================================================
.. 017_flat_closure.rst : flat timing with the SRAM clock lag and the far leaves
.. ===========================================================================

=====================================================================
Run 017: flat timing with the engine's SRAM clock lag and far leaves
=====================================================================

Run 017 repeats the top's routed repair and final stage against the views
of run 016's engine (the engine with its SRAM clock gates aimed 40 ps after
the registers' mean, runs/014, section 6), with two changes that the flat
paths of runs 015 and 016 called for. It starts from the ECO database of
run 015's top (``6_eco.odb`` of run 013c), so the top's placement and
clock tree are those of run 015; the stages ran by their scripts from
``/work``'s flow files at 12 threads, outside make, because the views are
not those that the top's keys name. Neither level of this pair is signed
off: the release run (run 018) rebuilds both from the checkout with these
changes.

1. Views of run 016's engine
============================

The engine's SS, TT and FF views were written from run 016's final
database, one corner a session (``flow/abstract.tcl``), with the derated
check tables: at 20 ps the derates raise setup by up to 47.3, 33.8 and
26.5 ps and hold by up to 25.0, 17.4 and 13.2 ps at SS, TT and FF.

2. Far registers beside their leaf (run 017)
============================================

In run 015 the routed repair gave each register more than 55 um from its
clock driver a clock buffer beside it, hung below the leaf. Four
``u_bist.idle`` registers, 61 to 75 um from their leaf and with no other
clk leaf within 60 um, then arrived at 735.3 to 740.5 ps at SS, 22 to
27 ps after every other clk register of the top (713.6 ps at most), and
bound the flat skew. A rule by slew does not separate them: at SS the
stage reads 46 to 63 ps at those four and 61 to 64 ps at the hclk
synchronizers that failed at TT in run 014. The buffer now hangs on the
net above the leaf, beside the leaf buffer (``flow/fix.tcl``, design
review R24). The stage reports::

    clock far leaf 0 on clknet_4_3__leaf_core_clk_tree_regs (leaf clknet_leaf_84_core_clk_tree_regs): u_bist.idle\[1\]_reg
    clock far leaf 1 on clknet_4_3__leaf_core_clk_tree_regs (leaf clknet_leaf_180_core_clk_tree_regs): u_bist.idle\[5\]_reg
    clock far leaf 2 on clknet_4_3__leaf_core_clk_tree_regs (leaf clknet_leaf_181_core_clk_tree_regs): u_bist.idle\[4\]_reg u_bist.idle\[7\]_reg
    clock far leaf 3 on clknet_2_0_0_ahb_clk_tree (leaf clknet_3_0__leaf_ahb_clk_tree): u_clkrst.u_core_up_ahb.stage1_reg ...
    clock far leaf 4 on clknet_0_tck_regs (leaf clknet_4_5_0_tck_regs): u_tap.tdo_en_reg

The repair added or resized 313 cells in func, none in bist and 103 in
shift; the full reroute (2,203 s) ended with 0 violations. The final
reports read setup +0.9 ps at SS (``vrd_ready`` to the merge skid) and
hold +7.5 ps at FF in func and bist, +3.1 ps in shift.

Flat timing of this top with run 016's final netlist and SPEF
(``flow/flat_timing.tcl``, one sta session a mode and corner):

======  =======  ===========  ==========  =====================================
Mode    Corner   Setup (ps)   Hold (ps)   Skew at clk registers (ps)
======  =======  ===========  ==========  =====================================
func    SS       +20.0        +26.0       96.8 (flops 626.7 to 710.8, gates
                                          614.0 to 645.0), met
func    FF       +206.2       -1.6 (1)    73.6, met
bist    SS, FF   +20.0        -1.6 at FF  as func
shift   SS, FF   +386.7       -1.6 at FF  (tck) 376.0 against 1,000, met
======  =======  ===========  ==========  =====================================

The skew is met at both corners. The one hold miss is
``u_eng_5/u_bist.fail[3]_reg`` into ``u_bist.fail[43]_reg``: the top alone
reads it at +10.6 ps, with the engine's ``bist_fail[3]`` arc at 173.1 ps
through the view, while flat timing reads the same stretch at 159.8 ps.

3. The views' clock-to-output arcs (run 017b)
=============================================

``write_timing_model`` gives each of the engine's clock-to-output arcs one
table, from the late path and without the engine's derates, and the top
reads it for hold less its own 5% early derate. In the engine alone at FF
(run 016's final database and the view's extraction, 25 ps at ``clk``),
the derated early arrival at ``bist_fail[3]`` is 164.8 ps and the late
one 193.0 ps; without derates they are 173.5 and 183.8 ps, and the view's
arc is 181.5 to 183.4 ps. Over the 43 output pins that were timed
from ``clk`` (the two scan outputs aside), the derated early arrival reads 0.895
to 0.94 of the view's arc. The top's constraints now give the engine
views' arcs an early derate of 0.89 where the views are loaded; flat, the
engines are netlists and the line does not apply (design review R27).
Sign-off's sdc check passes on the changed constraints (31 of 31 items,
``--only sdc`` on run 015's top).

The routed repair was run again from the same ECO database with this
derate. Before repair, hold at FF read -2.9 ps (+0.5 ps in run 017); the
repair added or resized 425 cells in func, 1 in bist and 103 in shift, and
the full reroute (1,956 s) ended with 0 violations. The final reports:

======  ==================  ==================
Mode    Setup at SS (ps)    Hold at FF (ps)
======  ==================  ==================
func    -0.7 (2 endpoints)  +7.5
bist    -0.7                +7.5
shift   +405.9              +3.5
======  ==================  ==================

Sign-off's own extraction reads this database otherwise: ``signoff run -j 4
signoff/brv_top.toml --only clocks,slack,electrical`` passes all three
(clocks 27 of 27, slack 66 of 66 with setup +12.7 ps and hold +7.5 ps,
electrical 19 of 19), so the far-leaf buffers on the nets above the leaves
keep every clock pin within the slew limit at TT. The flow's own final
report reads the miss below.

The setup miss is the input port ``vrd_ready`` into
``u_merge.skid_data[24]_reg`` and ``[5]``, whose budget counts from the
mean register arrival: the func pass left +12.0 ps as the worst setup, and
the full reroute on new guides cost the long wires of these paths up to
12.7 ps. The top's setup margin of the func pass is now 20 ps (it was 10).

Flat timing of run 017b with run 016's engine:

======  =======  ===========  ==========  =====================================
Mode    Corner   Setup (ps)   Hold (ps)   Skew at clk registers (ps)
======  =======  ===========  ==========  =====================================
func    SS       +23.2        +26.0       97.2 (flops 626.0 to 710.4, gates
                                          613.3 to 644.2), met
func    FF       +204.1       +6.4        73.2 (flops 402.4 to 470.5, gates
                                          397.3 to 424.2), met
bist    SS       +23.2        +26.0       97.2, met
bist    FF       +204.1       +7.5        73.2, met
shift   SS       +393.0       +26.0       (tck) 376.1 against 1,000, met
shift   FF       +654.1       +7.5        (tck) 248.2 against 1,000, met
======  =======  ===========  ==========  =====================================

No mode has negative slack at either corner, and the flat skew is within
10% of the period at SS and FF. The worst setup path is
``u_steer.u_cand_port.out_data[0]_reg`` into
``u_eng_7/u_slots.alloc_first[1]_reg``; the worst hold paths lie inside
the engines (+6.4 ps at FF, as the engine alone). Each session took 517
to 553 s at two threads.

4. What this run does not show
==============================

* Neither level of this pair is signed off. Run 016's engine was built at
  four threads on the stages of run 011 up to scan stitching, and its
  routed repair changed no cell, so its final database came from the
  shift pass, whose extraction had dropped the router's patch wires; the
  same happened to run 018's engine, whose sign-off then failed routing
  (15,772 Min_Area markers on M2) and lvs (8 wire ends that KLayout drew
  short), both since fixed in the flow (runs/018). Flat timing reads the
  flow's SPEF, from which the extraction leaves patches out in any case.
  Run 017b's top misses the flow's own setup figure by 0.7 ps; the
  release run rebuilds
  both from the checkout with the SRAM clock lag, the far-leaf rule, the
  views' early derate and the 20 ps setup margin.
* The top's placement and clock tree are those of run 015, balanced
  against run 011's engine views; the release run builds the top's tree
  against its own engine's views.
