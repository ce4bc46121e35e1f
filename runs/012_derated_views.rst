.. ===========================================================================
.. 012_derated_views.rst : derated engine views, far clock leaf
.. ===========================================================================

=====================================================================
Runs 012 and 013: derated engine views, far clock leaf and repeaters
=====================================================================

Run 012 takes the top of run 011 through the routed repair stage again with
a clock buffer beside the far TAP register, and signs it off against engine
views whose input checks carry the engine's derates. Run 013 rebuilds the
top from synthesis against those views. The engine is the final database of
run 011 in both runs.

1. Engine views
===============

Flat timing of run 011 read a spine path into ``u_eng_7`` 43 ps worse than
the top's sign-off did through the engine's views (-2.2 ps against
+41.1 ps). Two causes were found (design review R23).

* ``write_timing_model`` ignores ``set_timing_derate``. The engine's SS model
  came out the same with late derates of 1.00, 1.05 and 1.20, so every
  check of the views left out the engine's 5% on the data behind the pin and
  on its clock tree.
* Each input check was one value at the edge of the SDC's BUFx4. The top
  delivered 40.5 ps at ``u_eng_7/cand_valid``, and the engine's input hold
  buffer then took 52.5 ps against 28.4 ps at the BUFx4's 14.9 ps.

The views are now written without the SDC's driving cells, and every setup
and hold check is rewritten as a table over the edge at the constrained pin
(5, 20, 40 and 80 ps). Each point is the model's value raised by the
difference between the engine's worst slack at that pin without derates at
the 20 ps edge of the model and with derates at the point's edge. The input
delays of the checked pins are set to the ideal clock edge for this, and
paths to outputs are left out, so that neither the budgets nor the latency
of the SDC's reference register enter the difference. The raise at the
model's edge is given in the following table.

======  ===================  ===================
Corner  Setup raise (ps)     Hold raise (ps)
======  ===================  ===================
SS      up to 40.7           up to 19.5
TT      up to 28.8           up to 14.3
FF      up to 24.6           up to 11.2
======  ===================  ===================

At ``cand_valid`` the fall setup check reads 365.8 ps at 40 ps, against
325.97 ps in the old model and 369.3 ps from the flat path of run 011. The
run-011 top timed with the new views reads +1.2 ps at that pin in func at
SS and +14.0 ps of hold at FF. The hand-off Liberty of both levels gets the
same tables. For the top's own model the derates raise setup by up to
102.2 ps and hold by up to 56.2 ps at SS, on its long AHB and TAP paths.

2. Far clock register
=====================

``u_tap.tdo_en_reg`` sits by its pin at the south edge, 149 um from the
buffer that drives its clock, and read 131.4 ps of clock slew at TT in run
011 (design review R24). The routed repair stage now gives every register
more than 80 um from its clock driver a clock buffer beside it. On the top
of run 011 it found that register alone::

    clock far leaf 0 on net14073: u_tap.tdo_en_reg

The engine's registers lie within 23 um of their drivers, so the stage
adds nothing there.

3. Run 012: top
===============

The routed repair stage ran again from the routed database of run 011. It
added 293 cells in func (hold at 16 ps of margin, setup at 10 ps) and 123
in shift, and the full reroute ended with 0 violations and 0 antenna
violations. The final reports, still with the old views, read setup
+41.0 ps at SS and hold +14.9 ps at FF in func and bist and +9.3 ps in
shift.

``signoff run -j 4 --record signoff/brv_top.toml`` on the final database,
with the derated engine views of section 1, gave the results in the
following table. Its drc check took 3.9 hours at four jobs. The drc check
of run 011 had not finished, so the clipped strap, which the grid of
design review R18 brought in, was first seen here.

===========  ===============================================================
Check        Result
===========  ===============================================================
slack        setup +1.2 ps at SS in func and bist, at ``u_eng_7/cand_valid``;
             hold +14.5 ps at FF in shift and +14.9 ps in func
clocks       pass, 2,441 clock pins within 60 ps at TT (run 011 failed at
             ``u_tap.tdo_en_reg/CLK``)
ir           pass, as in run 011
mutants      pass, with the bench of run 011 (the survivors
             ``slot_holds[11]`` and ``active_first``)
passed       lock, size, structure, design, equiv, rtl, bench (17 of 17),
             coverage, crossings, gatesim (24 of 24), placement,
             parasitics, electrical, corners, grid, power, macros,
             exceptions, constrained, sdc, lvs, routing
drc          FAIL at 2 markers of V7.M7.EN.1 at (771.73, 2.36) and (771.79,
             2.92): a VDD M7 strap of the grid is clipped to 32 nm at the
             core's east edge (x 771.712 to 771.744 um), and its V7 to the
             M8 rail cannot be enclosed
verdict      SIGNOFF FAIL, 28 checks passed, failed drc
===========  ===============================================================

``make figures`` on the final database and sign-off's SPEF gives 2,180
flops from 642.6 to 704.3 ps at SS (61.6 ps of skew), 91.9 ps with the
engines' registers from their views, 5.61% SLVT cells and 19,704 cells with
12,337 taps. The ``tck`` registers span 809.9 to 920.1 ps, since the new
leaf puts ``u_tap.tdo_en_reg`` about 25 ps after the rest.

4. Run 013: top from synthesis
==============================

The top was rebuilt from synthesis against the derated views three times,
each judged at placement, clock tree and global route. The results are
given in the following table (func at SS; the clock tree column is after
its last setup pass).

=================  ==========  ==========  ============  ==========================
Repeater limit     Placement   Clock tree  Global route  Worst at global route
=================  ==========  ==========  ============  ==========================
none (013a)        -23.5       -58.7       -78.5         ``u_eng_7/cand_valid``
100 um (013b)      +0.5        -33.2       -75.2         ``u_merge.skid_data[1]``
150 um (013c)      -23.5       -58.7       -80.8         ``u_eng_7/cand_valid``
=================  ==========  ==========  ============  ==========================

Without a limit, placement repair left a spine segment of 177 um on the
candidate bit into ``u_eng_7``. At 100 um the candidate paths met at
placement, but repair split the east ports' wires into BUFx6f stages 50 to
60 um apart, and ``vrd_ready`` took 309 ps to its first gate in
``u_merge`` against 269 ps in run 011. At 150 um the candidate paths
missed as without a limit.

Global route reads these spine paths far worse than placement estimates do
on the same database: the path into ``u_eng_7/cand_valid`` reads +18.4 ps
with placement parasitics on the database of 013c, and run 011 gained
69 ps from global route to the routed database. Run 013c was therefore
routed, with the following result.

Global route then read -80.8 ps over 103 endpoints, the routed database
-8.5 ps before repair, and the routed repair's setup pass brought it to
+2.4 ps (282 cells in func, 103 in shift). The full reroute ended with 0
violations, and the final reports read setup +0.2 ps at SS in func and bist
(``u_eng_7/cand_valid``) and hold +14.4 ps at FF in func and +2.7 ps in
shift. The repair's setup margin of 10 ps was not reached. Run 013c has not
been signed off.

Flat timing of its final netlist and SPEF with the engine of run 011 reads
setup -1.1 ps at SS in func at one endpoint (``out_valid[7]_reg`` to
``u_eng_7/u_slots.region_held_reg``), 1.3 ps worse than the top's own
+0.2 ps, +2.8 ps in bist, and hold +4.1 ps at FF. Its flat skew at SS is
148.1 ps (flops 623.5 to 711.3 ps, clock gates 563.3 to 601.9 ps).

5. Flat timing
==============

Flat timing of the final netlists of run 012 and of the engine of run 011
gave the results in the following table.

=====  ======  ===========  =========  ==========  =============================
Mode   Corner  Setup (ps)   Hold (ps)  Skew (ps)   Result
=====  ======  ===========  =========  ==========  =============================
func   SS      -2.1 (2)     +30.0      134.2       setup and skew missed
func   FF      +214.1       +5.6       96.0        met
bist   SS      +1.8         +30.0      134.2       skew missed
bist   FF      +214.1       +5.6       96.0        met
shift  SS      +461.1       +30.0      426.4 tck   met
shift  FF      +696.6       +5.6       285.7 tck   met
=====  ======  ===========  =========  ==========  =============================

Against the top's own sign-off, flat timing reads setup 3.3 ps worse in
func at SS (-2.1 against +1.2 ps) and hold 9.3 ps worse at FF (+5.6 against
+14.9 ps), which the top's 16 ps hold margin of the routed repair covers.
Paths inside the engines agree with the engine alone (+37.6 and +30.5 ps).

The two setup misses are the candidate valid bits into ``u_eng_7`` and
``u_eng_3``, which the top times at +1 to +2 ps through the derated views.
The flat skew at SS is limited inside the engines. Each engine's SRAM clock
gates stand about 60 ps ahead of its flops (engine skew 98.4 ps of the
111.1 ps alone), and the eight engine pins arrive within 17 ps of each
other, so no tree at the top can bring the flat skew within the limit.

6. Engine SRAM clock lag trial
==============================

The engine's clock gates move up their branch until the SRAM clock behind
them arrives at the registers' mean. A trial of the engine's clock tree
pass with the SRAM clocks aimed 40 ps after that mean gave the results in
the following table (placement parasitics at SS).

================  =====================  ===========================
Figure            Stock target           40 ps later
================  =====================  ===========================
flops             214.0 to 240.4 ps      214.0 to 234.2 ps
clock gates       146.2 to 159.1 ps      195.0 to 202.5 ps
skew              94.2 ps                39.2 ps
setup after tree  -0.08 ps               +1.04 ps
hold after tree   +4.80 ps               +4.83 ps
================  =====================  ===========================

The gates then hang on the nets just above the leaf buffers and stay 9 to
17 ps short of the target. The SRAM read paths had 108.5 ps of setup and
their inputs 51.4 ps of hold at SS on the final engine, so the later SRAM
clock costs hold buffers at the SRAM inputs rather than setup. This needs
an engine run from the clock tree on, new views and a top run.
