.. ===========================================================================
.. integration.rst : Singleton-BRV notes for chip integration
.. ===========================================================================

===============================
Singleton-BRV integration notes
===============================

1. Block
========

Singleton-BRV is delivered as one hard block, ``brv_top``, with an outline
of 775.98 by 302.67 um. It contains eight placements of the hardened engine
partition ``brv_engine`` and the logic between them, with 64 SRAM macros in
all. Each engine holds 39,211 routed cells and 4,211 taps and the
top 19,550 cells and 12,337 taps of its own (run 018). A chip holds four copies, one for each regex
cluster. The copies are identical, including their ID register and IDCODE,
so the chip tells them apart by their AHB-Lite base addresses and their
places in its own TAP arrangement.

Each copy faces four neighbours. Its west edge faces the adjacent prefilter
of its cluster, and its east edge faces the match reporter, which is placed
at a distance. The north edge connects to the AHB-Lite fabric and the south
edge to the chip's test controller.

The figures in these notes name the run they come from. The hand-off views
were written from the final databases of the release run, run 018, whose
engine and top each end in SIGNOFF PASS at their own level and whose flat
timing has no negative slack in any mode at SS and FF.

2. Views
========

2.1 Delivered files
-------------------

The views of both levels are listed in the following table, in which LEVEL
stands for ``brv_engine`` or ``brv_top``, CORNER for SS, TT or FF and MODE
for func, bist or shift. The SRAM macros are the kit's own
``fakeram_256x128`` and ``fakeram7_64x28``, and their views are read from
the ASAP7 platform in place.

======================  ==========  ==================================================
File                    View        Use
======================  ==========  ==================================================
LEVEL.gds               GDS         assembly, the top's GDS with the engines merged
LEVEL.lef               LEF         placement and routing of the level above
LEVEL_CORNER.lib        Liberty     timing of the level above, one model per corner
LEVEL_CORNER_early.lib  Liberty     early arcs of the same model, read as the
                                    minimum library beside LEVEL_CORNER.lib
LEVEL_CORNER.spef       SPEF        flat timing, with the netlist of the level
LEVEL.v                 netlist     timing and simulation, without fill and tap cells
LEVEL.phys.v            netlist     LVS, with fill and tap cells and supply connections
LEVEL.MODE.sdc          SDC         the level's own constraints, with propagated clocks
======================  ==========  ==================================================

The hand-off manifest in the run folder lists every view with its size, its
SHA-256, the database it was written from and the flow commit. It is
written again whenever the views are.

2.2 Conditions of the views
---------------------------

The GDS is the stream of the final stage, drawn with the kit's LEF/DEF layer
map (M1 to M9 on layers 19, 20, 30 to 90, pins on datatype 251, labels on
datatype 2, outline on 235/0). It contains the fill cells of every row. The
Liberty models are written under the conditions in the following table.

==========================  =========================================================
Item                        Condition
==========================  =========================================================
modes                       ``scan_mode``, ``scan_en`` and the BIST select are free,
                            so one model per corner serves func, bist and shift
clock ports                 no driving cell, an edge of 25 ps set at every clock port
other inputs                no driving cell; each check is a table over the edge at
                            the pin (5 to 80 ps), and each pin carries a
                            ``max_transition`` of 80 ps, which the placing level
                            must hold
derates                     the level's own (5% early and late) in every setup and
                            hold check
clock trees                 propagated, from the routed database
resets                      recovery and removal checked, and the func hold waiver
                            from ``rst_n`` lifted, so that the engine's ``rst_n``
                            keeps its removal arc for shift
SRAM macros                 typical view at every corner, with twice the derate
engines in the top's model  the engine's hand-off model of the same corner
parasitics                  extracted from the routed database and read back
==========================  =========================================================

A driving cell on a clock port would be counted into every arc of a model,
and the arcs of these models depend on the output load alone. An edge at a
clock pin that is slower than 25 ps therefore adds delay that the models do
not show (section 4.2).

OpenSTA's ``write_timing_model`` leaves out ``set_timing_derate`` and gives
each input check as one value at one edge. Each setup and hold check is
therefore written again as a table over the edge at the constrained pin,
at 5, 20, 40 and 80 ps. Each point is the model's own value raised by what
the level's timer finds at that edge with the level's derates, against the
same timer without derates at the 20 ps edge that the model is written at.
At SS the derates raise the engine's setup checks by up to 40.7 ps and its
hold checks by up to 19.5 ps. The placing level must keep every input but
the clocks within the 80 ps of the tables' last point, which each model
gives as a ``max_transition``. Without the limit, the routed top of run 010
reached 1,331 engine input pins with more than 80 ps and up to 1.13 ns.
With single-value checks and no derates, the routed top of run 011 timed a
spine path into ``u_eng_7`` at +41.1 ps through the models and at -2.2 ps
flat. Timed with the tables, the same database reads +1.2 ps there, and the
signed-off top of run 015 reads +1.8 ps through them and -1.5 ps flat. The
signed-off top of run 018 reads +5.3 ps through the models on its worst
path, into ``u_eng_7``, and +1.4 ps flat.

Each clock-to-output and combinational arc of a model is the latest path
through its level, without derates. Each level is therefore also delivered
with an early model at each corner (``LEVEL_CORNER_early.lib``, library
``LEVEL_CORNER_early``, cell ``LEVEL``), written in the session of the late
model from the same database and SPEF. Its output arcs are those of the late
model moved by the earliest arrival at the pin less the latest, both without
derates, and its pins, checks, limits, slews and clock tree paths are those
of the late model. At FF the early arcs are 0.94 to 0.96 of the late ones in
the engine and 0.65 to 0.97 in the top, where ``pay_ready`` and
``cand_ready`` have the widest spread of paths (hand-off models of run 018,
at the smallest load). No single early derate on the late model can
therefore stand in for the top's early arcs.

The level that places a model reads the late model as the maximum library
and the early model as the minimum library of each corner, and applies its
own derates to both, since neither carries the block's. The timer then takes
the hold and removal checks from the early model, and these already include
the block's derates. The chip must read hold through the top's early model
in this way. The top's worst hold at FF in func mode on paths from the
engines' outputs into its registers is given in the following table, read
for these notes on the sign-off databases of run 018. Each worst path ends
in a merge queue (``u_merge.g_queue[*].u_queue.entry[*]_reg``).

==========================================  =========  ==========================
Engines read as                             Hold (ps)  Worst path from
==========================================  =========  ==========================
late models, early derate 0.89              +14.9      ``u_eng_5/vrd_data[15]``
late and early models, early derate 0.95    +17.4      ``u_eng_5/vrd_data[15]``
netlists, flat                              +17.7      ``u_eng_2/vrd_data[2]``
==========================================  =========  ==========================

The first row is the read of the top's sign-off, whose own report gives the
same +14.9 ps. Over the 1,176 top registers reached in all three reads, the
early models read hold between 14.8 ps below and 3.1 ps above flat (0.4 ps
above at the median), and the late models with the derate of 0.89 between
18.1 ps below and 1.9 ps above. The bist and shift modes give the same
figures through the models, and flat timing of those modes was not read for
these paths.

The top's own sign-off still reads the engines through their late models
with the early derate of 0.89 (Singleton-BRV design review, R27). Sign-off
reads one library per corner for a hardened block, whose macro entry names
only a slow, a typical and a fast library, and the top's flow repairs hold
to what sign-off judges.

The hand-off read-back links each early model as the minimum library at SS,
TT and FF and holds it to its late model. Pins, timing groups, checks and
slews must agree, no output delay may be later than the late one, and the
timer must read the macros' output arcs below the late ones on early paths.
It refuses an early model that is a copy of the late one and one with an
arc 20 ps after the late one.

A model's ``max_clock_tree_path`` is its latest clock sink. In the engine,
with its SRAM clock gates aimed 40 ps after the registers' mean, that is an
SRAM clock pin, 52 to 68 ps after the registers at SS. The flow therefore
writes each engine model's registers' mean arrival from ``clk`` beside it
(``brv_engine_CORNER.insertion``), and the top's tree balances by that
(design review R28). The top's own models give their clock tree path the
same way, and no such file is written for them; which sink that path ends
on has not been read, so a chip that balances ``brv_top`` by it should
check it first.

The kit's extraction rules hold one process corner, so the three SPEF files
of a level hold the same network. The top's model contains no path inside an
engine. Flat timing reads the netlists of both levels and each engine's SPEF
under its instance path. The top's SPEF must be read first, because reading
it replaces the whole network of each of its nets, including the engine side
of a net that crosses the boundary. The modes are defined in the
Singleton-BRV block specification, section 7.3.

2.3 Read-back
-------------

Every view is read back by a tool that uses it before it is handed off. The
LEF and Liberty models are linked with a few cells of the kit in a small
netlist that places both macros between flops, and one path into and one
out of each macro is timed for setup and for hold. Each GDS is held
to its LEF for the outline, the name, layer and shape of every pin, and the
fill. The results on the final databases of run 018 are given in the
following table.

============================  ========  ==============================================
Check                         Tool      Result (run 018)
============================  ========  ==============================================
LEF and Liberty at SS         OpenROAD  pins of LEF, model and netlist agree, 8 paths
Liberty at SS, TT and FF      OpenSTA   pins of model and netlist agree, 8 paths each
engine GDS against its LEF    KLayout   outline 182.844 x 121.770 um, 282 pins,
                                        270,422 fill cells
top GDS against its LEF       KLayout   outline 775.980 x 302.670 um, 377 pins,
                                        1,322,068 fill cells
============================  ========  ==============================================

The read-back was also shown to refuse three wrong views. These were an
engine LEF with its ``clk`` pin moved by 0.096 um, an engine LEF one site
wider than its GDS, and a top model at SS without ``pay_ready``.

3. Engine partition
===================

3.1 Abstract
------------

The engine's abstract has an outline of 182.844 by 121.77 um. Every signal
pin lies on the north edge on M5 and is 0.024 um wide and 0.084 um deep,
on an M5 track. The floorplan places the pins by the rules in the
following table. Each span is a fraction of the edge from its west end, and
the first rule that matches a port applies.

==============  =============
Ports           Span
==============  =============
``clk``         0.40 to 0.60
``vrd_*``       0.50 to 1.00
other outputs   0.50 to 1.00
other inputs    0.00 to 0.50
==============  =============

Within those spans the pins are packed about the centre of the edge. Their
places in the abstract of run 018 (the same as in run 011) are given in the following table, with x
measured from the west edge.

==================  ====  =========================================================
x (um)              Pins  Ports
==================  ====  =========================================================
69.360 to 83.088    144   ``pay_*`` except ``pay_bytes``, ``rst_n``, ``scan_in``,
                          ``scan_mode``, ``scan_en``
83.184 to 89.808    70    ``pay_bytes``, ``cand_valid``, ``cand_data``
89.904 to 91.344    16    ``bist_*`` inputs
91.440              1     ``clk``
91.536 to 96.144    49    ``bist_fail``, ``pay_credit``, ``cand_credit``, ``idle``,
                          ``err_*``, ``scan_out``, ``vrd_*``
==================  ====  =========================================================

The engines of the south row are placed in orientation R0 and those of the
north row in MX, so that every engine's pins face the spine. The abstract
obstructs M1 to M6 and the threshold-voltage layers from 2.160 to 180.684 um
in x and from 0.133 to 121.77 um in y.

3.2 Supply pins
---------------

The engine's supply pins are its horizontal M6 straps, which are given in
the following table.

=====  =====  ======  ==========  ==========  ==================  ================
Net    Layer  Straps  Width (um)  Pitch (um)  First strap y (um)  x (um)
=====  =====  ======  ==========  ==========  ==================  ================
VDD    M6     21      0.288       5.760       3.296 to 3.584      2.160 to 180.684
VSS    M6     21      0.288       5.760       3.680 to 3.968      2.160 to 180.684
=====  =====  ======  ==========  ==========  ==================  ================

The top lands its vertical M7 straps on them. Over an engine the M7 straps
are 0.544 um wide at a pitch of 5.12 um, twice as dense as over the spine,
because sign-off applies each engine's whole current at one node of its M6
pins. Every M7 strap crosses all M6 straps of its net and connects at each
crossing through eight V6 cuts (Singleton-BRV power grid, section 9).

3.3 Spine budgets
-----------------

The engine is built to the port budgets in the following table. A spine
transfer has one 1,111 ps cycle, and the top takes 450 ps of it on each
side, for about 60 ps of clock to output or setup at its register and up
to 390 ps of repeated wire over 650 um of spine. The engine keeps
1,111 - 450 - 30 = 631 ps between its pin and its register.

==========  ==========  ================  ========  ======  =====
Modes       Ports       External delay    Engine    Driver  Load
==========  ==========  ================  ========  ======  =====
func, bist  inputs      450 ps            631 ps    BUFx4
func, bist  outputs     450 ps            631 ps            4 fF
func, bist  ``rst_n``   bounded, 500 ps             BUFx4
shift       every port  4,000 ps          5,970 ps  BUFx4   4 fF
==========  ==========  ================  ========  ======  =====

The inputs are ``pay_*``, ``cand_*``, ``vrd_credit``, ``bist_*`` and
``scan_*``. ``rst_n`` is released through the engine's own synchronizer
beside the pin, so it is bounded from the pin rather than timed to ``clk``.

The smallest external delay is 0 ps at every port, so the engine meets hold
at its pins with no delay of the top counted. The budgets count from the
mean arrival of the engine's clock at its registers (section 4.2).

4. Clocks
=========

4.1 Clocks of the block
-----------------------

The chip provides the clocks in the following table. The block's budgets
include the uncertainty given, so the chip's own jitter and skew must stay
within it.

=======  ==============================  ============================================
Port     Provided as                     Uncertainty
=======  ==============================  ============================================
clk      1.111 ns (900 MHz)              30 ps setup, 8 ps hold
hclk     2.222 ns (450 MHz)              asynchronous to clk, 60 ps setup, 8 ps hold
tck      10.0 ns (100 MHz)               asynchronous, 30 ps setup, 8 ps hold
=======  ==============================  ============================================

``clk`` and ``hclk`` each pass a clock multiplexer that selects ``tck``
while ``scan_mode`` is high. Inside the block the top's core tree drives its
own registers and the eight engine clock pins from the spine.

4.2 Clock edge and insertion delay
----------------------------------

The block's models assume an edge of 25 ps at each of its clock pins, and
the engine's models an edge of 25 ps at each engine's ``clk`` pin. The chip
must deliver an edge of at most 25 ps at ``clk``, ``hclk`` and ``tck``, and
the top must drive every engine's ``clk`` pin from a clock buffer placed
beside that pin.

The insertion delays are given in the following table (``make figures`` on
each final database with sign-off's SPEF; that report is written at SS and
FF). The engine's tree spreads from 184.5 to 229.8 ps over its flops and
SRAM clock gates at SS, and its SRAM clock pins stand 51.7 to 67.8 ps after
the registers' mean (run 018). The top's figures count only its own
registers.

======  ====================  ========================  ======================
Corner  Engine, mean at its   Engine model, clk tree    Top ``clk``, mean at
        registers (run 018)   path (top, run 018)       its registers (run 018)
======  ====================  ========================  ======================
SS      213.7 ps              169.8 to 258.5 ps         673.2 ps
FF      126.3 ps              101.3 to 149.4 ps         438.3 ps
======  ====================  ========================  ======================

At SS the mean arrival at the top's registers is 208.4 ps for ``hclk`` and
809.5 ps for ``tck`` in func (run 018). The chip's clock tree must treat
each clock pin of the block as a sink with these delays.

The top drives each engine's ``clk`` pin from a BUFx12f beside it. The
edges and arrivals at the pins are given in the following table (hand-off
reports of run 018, with 25 ps at the top's ``clk`` pin).

==================  ============  ============  ============  ============
Engines             Edge SS (ps)  Arrival SS    Arrival TT    Arrival FF
==================  ============  ============  ============  ============
u_eng_0, u_eng_4    11.2, 11.1    435.7, 435.6  349.7, 349.5  300.2, 300.1
u_eng_1, u_eng_5    11.1, 11.1    436.6, 436.7  343.9, 344.0  290.8, 290.8
u_eng_2, u_eng_6    11.2, 11.1    445.6, 445.4  350.9, 350.6  296.5, 296.2
u_eng_3, u_eng_7    11.1, 11.5    448.3, 448.6  359.6, 359.8  308.8, 309.0
==================  ============  ============  ============  ============

Every edge is within the 25 ps that the engine's model assumes.

5. Resets
=========

The chip provides the resets in the following table. Each is asserted
asynchronously and released through a two-stage synchronizer in every
domain that it clears, and every engine synchronizes its own ``rst_n``.

=======  ==================  ==================================
Port     Active              Clears
=======  ==================  ==================================
rst_n    low, asynchronous   core, every engine
hresetn  low, asynchronous   AHB-Lite slave
trst_n   low, asynchronous   TAP
=======  ==================  ==================================

Each reset must be held low for at least 40 ns, four ``tck`` periods, with
``clk``, ``hclk`` and ``tck`` all running, so that its synchronized copies
reach every domain that it clears. While ``scan_mode`` is high the
synchronizers are bypassed and every reset acts straight from its port. The
effect of one reset asserted alone is given in the following table.

=======  =========================================================================
Reset    Effect when asserted alone
=======  =========================================================================
rst_n    The engines, steering, merge and BIST sequencer are cleared. Streams,
         slots and queued beats, candidates and verdicts are lost, and
         ``pay_ready``, ``cand_ready`` and ``vrd_valid`` fall at once. The core
         side of every AHB-Lite and TAP handshake is cleared, CORE_STATUS bit 0
         and bit 67 of the TAP's BIST_STATUS read 0, and core registers answer
         ERROR. SCRATCH is kept.
hresetn  The AHB-Lite slave, SCRATCH and both sides of its handshakes are
         cleared, and ``ahb_hreadyout`` is high while the reset is low. Traffic
         is not affected, and a BIST request that the core has taken runs on.
         An address phase in the two ``hclk`` cycles after the release is kept,
         and its data phase waits until the slave is out of reset.
trst_n   The TAP enters Test-Logic-Reset with IDCODE selected, and both sides
         of its handshakes are cleared. Traffic and the AHB-Lite slave are not
         affected.
=======  =========================================================================

After ``rst_n`` releases, the west readies rise within a few cycles, and
CORE_STATUS bit 0 rises once the release has crossed into ``hclk``.

6. Power
========

6.1 Supply pins of the block
----------------------------

Power enters the block only through a bump array placed over it, and the
block has no supply pins on its edges. The supply pins of its abstract are
its vertical M9 mesh straps, which are given in the following table. The M8
mesh below them is horizontal, 1.0 um wide at a pitch of 4.0 um for each
net.

=====  =====  ======  ==========  ==========  ===============  ================
Net    Layer  Straps  Width (um)  Pitch (um)  First x (um)     y (um)
=====  =====  ======  ==========  ==========  ===============  ================
VDD    M9     186     1.000       4.000       3.5 to 4.5       4.500 to 293.500
VSS    M9     186     1.000       4.000       5.5 to 6.5       2.826 to 295.500
=====  =====  ======  ==========  ==========  ===============  ================

M8 and M9 carry the power mesh and nothing else. The top routes its signals
on M2 to M7 and the engines on M2 to M6, and the top's abstract obstructs M1
to M9 over the whole outline, so the chip must route no signal across the
block.

6.2 Bump map
------------

The bumps are placed over the block as given in the following table, with
VDD and VSS alternating in both directions.

==========================  ======================================
Item                        Value
==========================  ======================================
pitch                       50.0 um in both directions
first VDD bump centre       15.0, 20.0 um from the block's origin
pad                         16.0 um
sites                       15 columns by 6 rows, 90 in all
VDD and VSS bumps           45 each
==========================  ======================================

Sign-off feeds each bump at the 16 nodes of the M9 straps of its net under
its pad.

6.3 Power at peak
-----------------

Peak load is seven engines comparing in every cycle and one writing, with
the west payload port taking a beat every cycle. The power of one copy and
of the four copies of a chip is given in the following table, from the
sign-off of run 018, with the current at the nominal 0.70 V. The eight
engines with their SRAM macros draw 402.5 mW of one copy's peak, 50.3 mW
each (the engine's sign-off), and the top's own logic 13.6 mW.

===================  ==========  ===========  ============
Load                 Copies      Power (mW)   Current (A)
===================  ==========  ===========  ============
peak                 1           416.1        0.59
peak                 4           1,664.3      2.38
1.25 times peak      1           520.1        0.74
1.25 times peak      4           2,080.4      2.97
===================  ==========  ===========  ============

The IR-drop budget inside the block is 3% of the supply per rail at 1.25
times peak (Singleton-BRV floorplan and clocking, section 7).

7. Pins
=======

The top's pins lie on its edges as given in the following table, in the
abstract of run 018 (the same as in run 015). The spine is the band of about 45 um that runs from
west to east between the two rows of engines. The pins on M4 are 0.084 um
deep and 0.024 um wide, and those on M5 0.024 um wide and 0.084 um deep.

=====  =========================================  =====  ====  =================
Edge   Ports                                      Layer  Pins  Span (um)
=====  =========================================  =====  ====  =================
west   ``pay_*``, ``cand_*``, ``clk``, ``rst_n``  M4     213   y 145.104 to 173.856
east   ``vrd_*``                                  M4     34    y 150.528 to 152.112
north  ``hclk``, ``hresetn``, ``ahb_*``           M5     88    x 386.016 to 393.072
south  ``tck``, ``trst_n``, ``tms``, ``tdi``,     M5     40    x 382.848 to 393.072
       ``tdo``, ``tdo_en``, ``scan_*``
=====  =========================================  =====  ====  =================

8. Port budgets
===============

The block is built to the budgets in the following table. The external delay
is the neighbour's share of the period. The internal share is what remains
for the block after the uncertainty, from an input pin to its first register
or from the clock pin through the last register to an output pin.

==============================  ===========  ===================  =========  ========  ======
Ports                           Neighbour    External delay       Internal   Load      Driver
==============================  ===========  ===================  =========  ========  ======
``pay_*``, ``cand_*``           prefilter    400 ps               681 ps     4 fF      BUFx4
``vrd_*``                       reporter     550 ps               531 ps     10 fF     BUFx4
``ahb_*``                       fabric       1,000 ps             1,162 ps   4 fF      BUFx4
TAP and ``scan_*``              test         40% of 10.0 ns       5,970 ps   4 fF      BUFx4
==============================  ===========  ===================  =========  ========  ======

The smallest external delay is 0 ps at every port, so the neighbours must
meet hold with no delay of their own counted. The driver is
``BUFx4_ASAP7_75t_R`` in every row, and it also drives the reset inputs. The
east budget leaves the larger share outside, because the reporter is at a
distance. In shift mode every functional port is held to the budget of the
TAP row, as the tester drives it.

9. Test
=======

9.1 Scan chains
---------------

The block has 16 scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]``.
They shift on the rising edge of ``tck`` at up to 100 MHz, with
``scan_mode`` and ``scan_en`` high, and every port is timed at 40% of the
10 ns period in shift. Chain j enters at ``scan_in[j]``, runs through chain
j % 2 of engine ``u_eng_<j / 2>`` and then through a segment of the top's
own flops to ``scan_out[j]``. Engine chain 0 holds the engine's west half
and chain 1 its east half, and the top's segments are cut from one
serpentine along the spine. ``scan_out`` is gated low while ``scan_mode``
is low, so the chip can join the outputs of copies that are tested one at a
time.

Every flop takes its scan input from the inverted output of the flop before
it, so each flop inverts the shifted data, and a chain of odd length
delivers the complement of what it was loaded with. The chains of run 018
(the same as in runs 011 and 015) are given in the following table (``4_scan.chains`` of both levels).

=====  ======  =======  =====  ======
Chain  Engine  Engine   Top    Total
               flops    flops
=====  ======  =======  =====  ======
0      0       2,423    142    2,565
1      0       2,423    142    2,565
2      1       2,423    142    2,565
3      1       2,423    142    2,565
4      2       2,423    141    2,564
5      2       2,423    141    2,564
6      3       2,423    141    2,564
7      3       2,423    141    2,564
8      4       2,423    142    2,565
9      4       2,423    142    2,565
10     5       2,423    142    2,565
11     5       2,423    142    2,565
12     6       2,423    141    2,564
13     6       2,423    141    2,564
14     7       2,423    141    2,564
15     7       2,423    141    2,564
=====  ======  =======  =====  ======

The chains hold 41,032 flops, 2,264 of them the top's. The chains of odd
length (0 to 3 and 8 to 11) invert. A full load takes 2,565 shift cycles,
25.65 us at 100 MHz. The shift simulation of run 018's final databases
flushed every chain with 512 pseudo-random bits. The patterns must be
generated from the delivered netlist, because the order of the flops
follows placement.

9.2 Memory BIST
---------------

The memory BIST runs a March C- on all 64 macros in parallel at the core
clock. It is started and read over AHB-Lite through the registers in the
following table.

======  ===========  ======  ==================================================
Offset  Register     Access  Content
======  ===========  ======  ==================================================
0x010   BIST_CTRL    WO      a 1 written to bit 0 requests a run, reads 0
0x014   BIST_STATUS  mixed   bit 0 busy, bit 1 done, bit 2 start ignored
                             (sticky, write 1 to clear), bit 3 any fail
0x018   BIST_FAIL0   RO      fail flags 31:0
0x01C   BIST_FAIL1   RO      fail flags 63:32
======  ===========  ======  ==================================================

The TAP gives the same access through the instructions in the following
table.

====  ===========  ====  ======================================================
Code  Instruction  Bits  Data register
====  ===========  ====  ======================================================
0x8   BIST_START   1     an Update-DR of 1 requests a run
0x9   BIST_STATUS  68    bits 63:0 fail flags, 64 done, 65 busy, 66 start
                         ignored, 67 core out of reset
====  ===========  ====  ======================================================

The fail flag of macro m in engine e is bit 8 e + m, with the window banks
as macros 0 to 3 and the capture banks as 4 to 7. A run proceeds in the
following steps:

1. A request from either side sets busy and clears the fail flags. A
   request while busy is ignored and sets the start-ignored flag.
2. ``pay_ready`` and ``cand_ready`` fall, and the candidates already
   accepted are decided and leave on the east port, so the drain needs
   ``vrd_ready``.
3. When every engine is idle the march runs, with the west ports still not
   ready.
4. At the end every region of every engine is freed, the fail flags hold the
   result, done rises, busy falls and the west readies rise again.

A run took 10,432 core cycles from the request to done in the bench
(``+test=bist``, sign-off of run 018), against a limit of 50,000. Every
stream is gone after a run. The TAP's status is captured from a copy that the core
refreshes, so it can be up to 8 ``tck`` cycles old. The registers and the
sequence are defined in Singleton-BRV interface, sections 4 to 6.

10. Requirements on the neighbours
==================================

The block relies on its neighbours for the rules in the following table.

=============  ===================================================================
Neighbour      Requirement
=============  ===================================================================
prefilter      holds ``pay_valid`` and the beat until ``pay_ready``, and
               ``cand_valid`` and the record until ``cand_ready``
prefilter      raises valid without waiting for ready
prefilter      drives ``pay_bytes`` from 0 to 16 only
prefilter      starts every stream with ``pay_first`` and keeps sending beats of
               open streams while ``cand_ready`` is low
prefilter      avoids more than four open streams on one engine, because a fifth
               evicts one of them
reporter       none, ``vrd_ready`` can be low at any time, which stalls the
               block but loses nothing
fabric         makes word accesses at addresses that are multiples of 4
fabric         waits for CORE_STATUS bit 0 after a core reset before it uses a
               core register, which answers ERROR until then
test           holds ``scan_mode`` steady during a test and drives the resets as
               given in section 5
test           holds ``tms`` at 1 for the first three rising edges of ``tck``
               after ``trst_n`` rises, because the TAP's reset is released
               through a two-stage synchronizer
=============  ===================================================================

The stream hash that maps a stream to its engine is published in the
Singleton-BRV block specification, section 2.4. A prefilter that spreads its
open streams evenly over the engines gets the block's full throughput.

11. Open items
==============

The views of run 018 fall short of these notes in the points in the
following table.

=================================  ==========================================================
Item                               State
=================================  ==========================================================
flat setup margin                  +1.4 ps at SS in func, the candidate port into
                                   ``u_eng_7`` (run 018), which the top's model times at
                                   +5.3 ps
spine budget                       the top's part of that path is 499.6 ps against the
                                   450 ps of section 3.3; the engines' ``clk`` pins stand
                                   193 to 206 ps before the top's register mean
supply ports of the top            the top's netlist has no VDD or VSS port (run 018); at
                                   run 008 its GDS had no supply pin shapes or labels, not
                                   checked since, so chip LVS must take the supplies from
                                   the M9 pins of the abstract
scan order                         each chain runs through its engine before the top's
                                   segment, while the Singleton-BRV block specification,
                                   section 9, and Singleton-BRV interface, section 7,
                                   place the segment ahead of the engine chain
engine model's supply pins         the engine's model carries VDD and VSS as signal inputs
                                   without arcs rather than as supply pins
early arcs of the engines          the top's sign-off reads the engines' late models with
                                   an early derate of 0.89 in place of their early models
                                   (section 2.2, design review R27)
=================================  ==========================================================

Since run 008 the following have been closed: flat timing of both levels
in every mode at SS and FF, with the flat skew at registers within 111.1 ps
(101.1 ps at SS, run 018), the edge at the engines'
``clk`` pins (11.1 to 11.5 ps at SS, run 018), the top model's clock tree
path (minimum below maximum at SS and TT for ``clk``, ``hclk`` and ``tck``),
the flow's engine views (written with the SPEF read back), the top's hold
in shift (+9.9 ps at FF, sign-off of run 018) and the top's IR drop at peak
(1.38% and 1.47%, sign-off of run 018).
