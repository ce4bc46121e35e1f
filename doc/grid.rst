.. ===========================================================================
.. grid.rst : Singleton-BRV power grid straps and drop budget
.. ===========================================================================

========================
Singleton-BRV power grid
========================

1. Grid
=======

Supply enters Singleton-BRV only at a checkerboard of VDD and VSS bumps of
50 um pitch over the top. Each rail runs from the bumps through an M9 and M8
mesh over the whole top to M7 straps. Over an engine the M7 straps land on the
engine's M6 straps, which are its supply pins, and the engine carries the
current down through M5 straps to the M1 and M2 rails of its rows and to the M4
rails of its SRAM macros. The top's cells in the spine sit under the same M7
straps on separate M5 and M6 straps. The use of each layer is given in the
following table.

======  ==========  ======  ===========================================================
Layer   Direction   Level   Use
======  ==========  ======  ===========================================================
M1, M2  horizontal  both    followpin rails on the row edges
M5      vertical    both    straps over the cells, and a denser grid over the macros
                            that crosses their M4 rails
M6      horizontal  both    straps, which are the engine's supply pins
M7      vertical    top     straps over the whole top, landing on M6
M8      horizontal  top     mesh
M9      vertical    top     mesh, fed at the bumps
======  ==========  ======  ===========================================================

The load, resistance, strap and drop tables of this note are printed by
``scripts/grid_budget.py``, which needs Python with NumPy. It is run from the
repository root as ``python3 scripts/grid_budget.py`` and takes about 35 s,
most of it in the network solution of section 4.2. The option
``--no-network`` skips that solution. The IR maps and strap currents of
sections 10 and 11 are drawn from a sign-off ir folder by
``scripts/ir_map.py``, which needs only the standard library.

2. Load
=======

The grid is designed for the peak workload of Singleton-BRV floorplan and
clocking, section 7, in which seven engines compare in each cycle and one
writes, with the west payload port taking a beat in each cycle. At peak all
four window banks (``fakeram_256x128``) of an engine are clocked in each
cycle, because a compare reads a 16-byte chunk from both banks of both copies
and a write stores a beat in all four banks. The writing engine is taken at
the power of a comparing engine.

The power of a macro is the specification's estimate added to the power of the
kit model, which is 1.345 pJ of clock energy on each edge (2.42 mW at 900 MHz)
and 0.13 mW of leakage. A capture bank (``fakeram7_64x28``) is clocked only
when a slot is allocated or resumed, which is assumed for a quarter of the
cycles. Logic power is an estimate until the power run of the peak workload.
The engine logic is taken at 0.46 uW for each of its 27,000 instances, and the
top logic includes the drivers of the spine's long wires. The load is given in
the following table.

============================  ========  =====  =======  =====  =====
Item                          Estimate  Clock  Leakage  Each   Block
============================  ========  =====  =======  =====  =====
fakeram_256x128, 4 an engine  5.00      2.42   0.13     7.55   241.6
fakeram7_64x28, 4 an engine   0.80      0.61   0.13     1.53   49.1
engine logic (estimate)                                 12.50  100.0
top logic (estimate)                                    14.00  14.0
block                                                          404.7
============================  ========  =====  =======  =====  =====

All figures are in mW at peak. The engine is 172.15 by 114.75 um and the top
730 by 290 um (Singleton-BRV floorplan and clocking, sections 1 and 3). The
current density of each region is given in the following table. The engine
logic is taken at twice its average density at its worst spot, to cover the
aligner channels, where the 256-bit read buses switch on random payload in
each cycle.

======================  =============  ====================
Region                  W/mm2 at peak  A/mm2 at 1.25 x peak
======================  =============  ====================
engine, average         2.47           4.41
fakeram_256x128         5.38           9.60
engine logic, average   0.91           1.62
engine logic, hot spot  1.81           3.24
spine and edge bands    0.26           0.47
block, average          1.91           3.41
======================  =============  ====================

The engines hold about 97% of the load, so the mesh over them carries nearly
30% more current per bump than the block average. The supply current is given in
the following table.

===================================================  =====
Item                                                 Value
===================================================  =====
block power at peak, mW                              405
block power at 1.25 x peak, mW                       506
supply current at 1.25 x peak, A                     0.723
area fed by one VDD bump, um2                        5000
VDD bump current at 1.25 x peak, block average, mA   17.1
VDD bump current at 1.25 x peak, over an engine, mA  22.1
===================================================  =====

3. Layers and resistance
========================

The technology LEF gives the geometry in the following table. Widths and
spacings are in um, and the manufacturing grid is 0.001 um. The LEF states no
resistance for any layer.

=====  ==========  ===========  =========  ============================  ===================================
Layer  Direction   Track pitch  Min width  Strap widths                  Spacing of wide straps
=====  ==========  ===========  =========  ============================  ===================================
M1     vertical    0.036        0.018      0.018 (rails run horizontal)  0.018
M2     horizontal  0.036        0.018      0.018 to 0.378                0.018
M5     vertical    0.048        0.024      0.12 to 0.984 by 0.096        0.072 above 0.025
M6     horizontal  0.064        0.032      0.16, 0.288, 0.416, 0.544     0.072 above 0.033
M7     vertical    0.064        0.032      0.16, 0.288, 0.416, 0.544     0.072 above 0.033
M8     horizontal  0.080        0.040      at most 2.0                   0.5 from 0.5 wide, 1.0 from 1.0 wide
M9     vertical    0.080        0.040      no upper limit                as M8
=====  ==========  ===========  =========  ============================  ===================================

The sheet resistance of each layer is given in the following table. The flow
column is the platform's setRC.tcl for M1 to M7 and the flow's set_layer_rc
for M8 and M9, both per um of a minimum-width wire and converted here to ohm a
square. The extraction rules are lower on M1, M2 and M4. The sign-off tool
reads the kit's values whatever set_layer_rc says, and it takes 0.401 ohm a
square for M8 and M9, which the kit leaves without a value, so sign-off reads
those layers 13 to 19% higher than the flow does. The grid is designed with
the highest value of each layer.

=====  =======  ================  ========  ======
Layer  Flow RC  Extraction rules  Sign-off  Design
=====  =======  ================  ========  ======
M1     1.268    0.563             1.268     1.268
M2     0.832    0.535             0.832     0.832
M4     0.487    0.433             0.487     0.487
M5     0.463    0.456             0.463     0.463
M6     0.380    0.380             0.380     0.380
M7     0.401    0.400             0.401     0.401
M8     0.336    0.338             0.401     0.401
M9     0.356    0.356             0.401     0.401
=====  =======  ================  ========  ======

A cut is 17.2 ohm on V1 to V3, 11.8 ohm on V4 and V5, 8.2 ohm on V6 and V7 and
6.3 ohm on V8, in setRC.tcl and at sign-off alike. A bar cut of the kit's
wide-power via rules is counted as one cut.

4. Drop budget and model
========================

4.1 Budget
----------

The IR-drop limit is 3% of the supply per rail at 1.25 times peak, of which
1.0% is the engine's and 2.0% the top's (Singleton-BRV floorplan and clocking,
section 7). Each level is designed to 80% of its share, which leaves a margin
of 20% for the estimates of section 2. Sign-off measures the drop at the peak
workload at the typical corner (0.70 V), so the percentages here are of 0.70 V.
The limits and design targets are given in the following table.

======  ===============  =============  ================  ==============  =====================
Level   Limit at 1.25 x  Limit at peak  Target at 1.25 x  Target at peak  Target at 1.25 x (mV)
======  ===============  =============  ================  ==============  =====================
engine  1.00             0.80           0.80              0.64            5.60
top     2.00             1.60           1.60              1.28            11.20
======  ===============  =============  ================  ==============  =====================

4.2 Model
---------

A static solution is linear in the current, so each figure at 1.25 times
peak is the figure at peak multiplied by 1.25, and every map of section 10
is the solved map at peak scaled by 1.25.

The engine is modelled one layer at a time, and the worst drop of each layer
is added. This is conservative, because the worst spots of the layers need
not coincide. A strap of resistance r per um, loaded by a current i per um
and fed at both ends of a span L by the layer above, drops i r L\ :sup:`2` / 8
at the middle of the span. The load of a strap is the current density times
the pitch of its rail. A via at a crossing carries the current of the area
that the crossing serves, through the resistance of one cut divided by the
number of cuts. Followpin rails are M1 and M2 in parallel.

The top is modelled as sign-off solves it. Sign-off sees an engine through
its LEF, whose supply pins are twenty M6 straps for each rail across the
whole engine, and it joins the engine's whole current to one node tied to
the middle of every pin of the rail (88.18 um from the engine's origin in
run 009, 91.42 um in the wider engine of run 010). The
current therefore runs along each pin to the nearest M7 straps and then
sideways through M8 to the bumps. Spreading the engines' load over their
area, as this note did until run 009, predicted 1.16% where sign-off read
2.42% and 2.57%.

``scripts/grid_budget.py`` builds a network of one rail with a node at every
crossing of the engines' M6 pins, the M7 straps, the M8 straps and the M9
straps, with the cut resistance of each crossing divided by its number of
cuts. The top's own cells (10.0 mW) load the M8 nodes over the spine. Each
feed point of section 7.4 is held at the supply, and the network is solved
by conjugate gradients. A strap segment runs from the centre of one crossing
to the next. Where the crossing strap is wider than the strap itself, its
cut array takes the current out over the whole overlap, on average half-way
in, so a quarter of the crossing strap's width is taken off at that end. That
rule was set after the R18 grid was measured. Without it the network read
run 009 4% high on both rails and the R18 grid 14% (VDD) and 12% (VSS) high.

5. Straps
=========

The straps of both levels are given in the following table. Widths, pitches
and offsets are in um. Each pitch is per rail, with the VSS strap beside each
VDD strap, and each pitch is a whole number of routing tracks. The sheet
resistance is that of one rail along its straps. The track share is the part
of the layer's signal tracks that the straps take, counted with the spacing of
wide metal and the worst alignment, and the tracks left are those of one
pitch. M8 and M9 are counted with the 1.0 um spacing of the DRC deck.

======  =====  ==========  =====  ======  ======  ======  =======  ========  ===========  ========
Grid    Layer  Direction   Width  Pitch   Offset  Ohm/sq  Metal %  Tracks %  Tracks left  On track
======  =====  ==========  =====  ======  ======  ======  =======  ========  ===========  ========
core    M2     horizontal  0.018  0.540   0.000   24.96   6.7                             yes
core    M5     vertical    0.120  5.280   2.592   20.38   4.5      9.1       100          yes
sram    M5     vertical    0.120  2.160   0.528   8.34    11.1     22.2      35           yes
core    M6     horizontal  0.288  5.760   1.280   7.60    10.0     15.6      76           yes
spine   M5     vertical    0.120  10.560  2.592   40.76   2.3      4.5       210          yes
spine   M6     horizontal  0.288  11.520  2.560   15.21   5.0      7.8       166          yes
top     M7     vertical    0.544  10.240  2.560   7.55    10.6     14.4      137          yes
engine  M7     vertical    0.544  1.280   0.512   0.94    85.0     100.0     0            yes
top     M8     horizontal  2.000  6.000   0.500   1.20    66.7     100.0     0            yes
top     M9     vertical    1.400  4.800   4.000   1.37    58.3     100.0     0            yes
======  =====  ==========  =====  ======  ======  ======  =======  ========  ===========  ========

The engine's rails are the cells' rail width on M1 and M2. They are fed
from the M5 straps by stacks of single V2, V3 and V4 cuts, as the 18 nm rail
holds no more. The M5 pitch of 5.28 um leaves over 90% of the M5 tracks for
the engine's pins and signals. It was halved from 10.56 um after the first
routed engines, because a rail that ends at a window bank's halo is fed from
one strap only, up to a pitch away. The M6 pitch of 5.76 um is set by the
logic hot spot. The SRAM grid puts an M5 strap pair across the 110 VDD rails
of each ``fakeram_256x128`` (M4, 0.096 um wide at 0.768 um pitch) every
2.16 um, where the macro leaves M5 free. In the spine the load is a tenth of
the engine's, so its M6 pitch is doubled to leave more M6 tracks for the
spine buses.

The top routes signals on M7 only in the spine, at its west edge and at two
pins in the centre channel (48 segments, 199 um in the routed top of run
008), and never over
an engine. Over the engines M7 therefore takes every track pair (85% metal),
and one VDD strap lies on the middle of the engines' pins, 10 nm from it on
the track grid. In the spine and the channels M7 keeps its pitch of
10.24 um, which leaves 137 of 160 tracks a pitch. M8 and M9 carry only
power. M8 is the only layer above the engines that runs sideways, so it takes
the widest strap of the kit (2.0 um, LEF MAXWIDTH and deck rule M8.W.5) at
the 1.0 um spacing that the deck asks of every long strap (M8.S.8). M9 is
1.4 um at 4.8 um, which puts two or three straps of each rail under every pad.

6. Engine drop
==============

6.1 Drop
--------

The engine's drop at its worst logic spot is given in the following table.

===================================  ============  ===========  ==========  =========
Component                            mV at 1.25 x  % at 1.25 x  mV at peak  % at peak
===================================  ============  ===========  ==========  =========
M1, M2 rails from the last M5 strap  0.68          0.097        0.54        0.078
V2 to V4 stack at a rail             0.43          0.061        0.34        0.049
M5 between M6 straps                 0.27          0.039        0.22        0.031
V5 at an M6 strap                    0.58          0.083        0.46        0.066
M6 between M7 straps                 0.01          0.001        0.00        0.001
total                                1.97          0.281        1.57        0.225
===================================  ============  ===========  ==========  =========

The drop over a window bank is given in the following table. Its current is
taken as drawn evenly from the macro's M4 rails.

================================  ============  ===========  ==========  =========
Component                         mV at 1.25 x  % at 1.25 x  mV at peak  % at peak
================================  ============  ===========  ==========  =========
M4 macro rails between M5 straps  0.02          0.003        0.02        0.002
V4 at a macro rail                0.19          0.027        0.15        0.021
M5 between M6 straps              0.33          0.047        0.27        0.038
V5 at an M6 strap                 0.70          0.101        0.56        0.081
M6 between M7 straps              0.01          0.002        0.01        0.002
total                             1.26          0.180        1.01        0.144
================================  ============  ===========  ==========  =========

The engine's sign-off run feeds its M6 pins along their whole length, so
it does not see the M6 part and should read about 0.22% at peak. That part is
still counted in the engine's share, because it lies inside the engine.

6.2 Aligner channels
--------------------

The aligner of each copy lies in the channel between the two banks of its
pair, about 23.9 um wide and 84 um tall. The 128 read pins of a
``fakeram_256x128`` lie on M4 at a pitch of 0.288 um, in a band of 36.9 um at
the lower end of its pin edge, so the 256-bit read bus of a copy enters its
channel from both sides within that band. The channel carries the core grid's
straps and no others. The tracks that they leave there are given in the
following table.

=====  =====================  ======  ===========  ============  ===========
Layer  Across                 Tracks  Strap pairs  Tracks taken  Tracks left
=====  =====================  ======  ===========  ============  ===========
M5     channel width 23.9 um  497     5            50            447
M6     read-pin band 36.9 um  576     7            98            478
=====  =====================  ======  ===========  ============  ===========

Both layers keep more than 440 tracks free for the 256 read bits that cross
into each channel.

7. Top drop
===========

7.1 Where the drop lies
-----------------------

The drop of the top at peak over the worst engine is split by part in the
following table, as the network gives it. The first part runs from the middle
of the pins through the M6 pins and the V6 cuts to the M7 straps, and the last
part is the M8 and M9 mesh from the feed points.

============  ====  ================  ========  ========================  =====
Grid          Rail  Pin middle to M7  M7 to M8  M8 and M9 from the bumps  Total
============  ====  ================  ========  ========================  =====
run 009 grid  VDD   4.61              0.74      11.55                     16.90
run 009 grid  VSS   5.78              0.59      11.76                     18.13
R18 grid      VDD   1.16              0.57      8.45                      10.18
R18 grid      VSS   1.56              0.60      7.92                      10.08
============  ====  ================  ========  ========================  =====

With the run-009 grid the nearest VDD strap lay 1.42 um east and 3.70 um west
of the middle of the pins, and the 0.288 um pin (1.32 ohm/um) between them
took 4.6 to 5.8 mV. The M7 strap on the middle removes most of that part. The
mesh part is the current of each engine (70.3 mA at peak) carried sideways
by M8 from bump columns 20 to 30 um away to the middle of the engine. It fell
from 11.6 to 8.5 mV with M8 at 67% metal instead of 50%. Both rails now
reach their worst node at the engines of the west and centre columns.

7.2 Derivation from the budget
------------------------------

The top's limit at peak is 1.6% (11.2 mV), and the grid aims at about 1.3%
(9.1 mV) to leave a margin for the estimates of section 2. The pin part is
set by the V6 array, whose cut pitch of 0.34 by 0.08 um admits 8 cuts on a
0.288 um pin under a 0.544 um strap (1.0 ohm), and by the M6 run to the next
strap. With a strap on the middle and the next ones 1.28 um away, it is
1.2 to 1.6 mV. The M7 to M8 part is about 0.6 mV with an M8 strap of each
rail every 6 um. That leaves about 7 mV for the mesh, against the 8 to 8.5 mV
that M8 at the kit's widest strap gives. The widths and pitches of M8 and M9
tried in the network within the deck's rules (M8 1.6 to 2.0 um, M9 1.0 to
2.0 um, several offsets against the bump map) gave no lower figure, because
M8 cannot exceed two thirds of the area. The grid therefore reaches 1.39% and 1.42%, within the limit but
above the aim of 1.3%.

7.3 Cuts at each crossing
-------------------------

The cuts at each crossing of the top's grid are given in the following table.
The V6 and V8 cut pitches are needed to meet the deck's spacing, and the V7
array follows the LEF's cut spacing.

==========================  =========  =====  ======================  ====  =====
Crossing                    Cut layer  Width  Cut pitch (um)          Cuts  Ohm
==========================  =========  =====  ======================  ====  =====
engine M6 pin and M7        V6         0.288  0.34 by 0.08            8     1.03
spine M6 and M7             V6         0.288  0.34 by 0.08            8     1.03
M7 and M8                   V7         0.544  0.078                   182   0.045
M8 and M9                   V8         1.400  0.114                   216   0.029
==========================  =========  =====  ======================  ====  =====

The width column is that of the narrower strap of the crossing. Cuts of the
run-009 grid were 8, 91 and 81.

7.4 Bump map
------------

The bump map is given in the following table. Every feed point is a crossing
of an M9 strap with an M8 strap of the same rail under a pad of that rail,
written to ``signoff/brv_top.bumps.toml`` by ``make bump-sources``.

=========================  =====================================
Item                       Value
=========================  =====================================
bump pitch                 50 um in x and y
pad                        16 um
first VDD bump             x = 15 um, y = 20 um from the die's origin
bump centres               x = 15 + 50 i (i = 0 to 14), y = 20 + 50 j (j = 0 to 5)
VDD bumps                  i + j even, 45
VSS bumps                  i + j odd, 45
feed points, VDD           392 (run 009 grid: 720)
feed points, VSS           450 (run 009 grid: 720)
=========================  =====================================

The block must be placed on the chip's bump array within 5 um of that map.
With 2.0 um M8 straps at 6.0 um, two or three straps of a rail pass under
each pad, so a pad has four to nine feed points.

8. Predicted and measured drop
==============================

The network's prediction is given against sign-off's ir check at peak
(403.5 mW) in the following table. The run-009 grid was measured on run 009.
Run 011 is the whole sign-off of the top rebuilt with the R18 grid (its
prediction is the same, since the network model does not see the new
placement). The R18 grid was first measured on the routed top of run 008 with its M1 to M9 grid
rebuilt by the floorplan's grid commands and its signal routing kept, by
``signoff run signoff/brv_top.toml --only ir`` with the feed points of the
new grid.

============  ====  ===========  ============  ===========  =======  ===========  ==========  =======  =====
Grid          Rail  Feed points  Predicted mV  Predicted %  At       Measured mV  Measured %  At       Ratio
============  ====  ===========  ============  ===========  =======  ===========  ==========  =======  =====
run 009 grid  VDD   720          16.90         2.414        u_eng_0  16.92        2.417       u_eng_0  1.00
run 009 grid  VSS   720          18.13         2.590        u_eng_4  17.96        2.566       u_eng_4  1.01
R18 grid      VDD   392          10.18         1.454        u_eng_0  9.76         1.394       u_eng_0  1.04
R18 grid      VSS   450          10.08         1.440        u_eng_1  9.97         1.424       u_eng_1  1.01
R18, run 011  VDD   392          10.18         1.454        u_eng_0  9.62         1.375       u_eng_6  1.06
R18, run 011  VSS   450          10.08         1.440        u_eng_1  10.30        1.472       u_eng_1  0.98
R18, run 018  VDD   392          10.18         1.454        u_eng_0  9.63         1.375       u_eng_6  1.06
R18, run 018  VSS   450          10.08         1.440        u_eng_1  10.30        1.472       u_eng_1  0.98
============  ====  ===========  ============  ===========  =======  ===========  ==========  =======  =====

The drop of each level and rail is given against the 3% budget in the
following table. The engine's figures are its own sign-off of run 008, fed
at its M6 pins. The engine's layer model predicts 0.225% at peak and so
reads its own figure low, which section 12 explains.

======  ====  =====================  =========  ============  ==================
Level   Rail  Grid                   % at peak  % at 1.25 x   Limit at 1.25 x
======  ====  =====================  =========  ============  ==================
engine  VDD   run 008                0.450      0.562         1.0
engine  VSS   run 008                0.713      0.891         1.0
top     VDD   run 009 grid           2.417      3.022         2.0
top     VSS   run 009 grid           2.566      3.207         2.0
top     VDD   R18 grid               1.394      1.743         2.0
top     VSS   R18 grid               1.424      1.780         2.0
sum     VDD   run 008 and R18 grid   1.844      2.305         3.0
sum     VSS   run 008 and R18 grid   2.137      2.671         3.0
engine  VDD   run 011                0.412      0.515         1.0
engine  VSS   run 011                0.389      0.486         1.0
top     VDD   R18 grid, run 011      1.375      1.718         2.0
top     VSS   R18 grid, run 011      1.472      1.839         2.0
sum     VDD   run 011                1.787      2.233         3.0
sum     VSS   run 011                1.861      2.325         3.0
engine  VDD   run 018                0.412      0.515         1.0
engine  VSS   run 018                0.389      0.486         1.0
top     VDD   R18 grid, run 018      1.375      1.719         2.0
top     VSS   R18 grid, run 018      1.472      1.840         2.0
sum     VDD   run 018                1.787      2.234         3.0
sum     VSS   run 018                1.861      2.326         3.0
======  ====  =====================  =========  ============  ==================

With the run-009 grid the sums at 1.25 times peak were 3.58% and 4.10%.
Run 018, the release run, rebuilt both levels with the same grids: its
drops equal run 011's to the stated digits (top at 416.1 mW of peak
power, engine at 50.3 mW).

9. Values for the grid scripts
==============================

The pdn scripts of both levels take the values in the following table. Widths,
spacings, pitches and offsets are in um, and each pitch is per rail. The
offset runs from the lower left corner of the grid to the centre line of the
first VDD strap, as pdngen reads ``-offset``, and the VSS strap follows at the
width plus the spacing. The core and spine grids start at the corner of the
core area, the SRAM grid at the corner of each macro and the engine's M7 grid
at each engine's origin. The top's M7 to M9 start at the corner of the die,
because M8 and M9 are placed against the bump map. The start is the net of the
first strap (``-starts_with``).

======  =====  =====  =======  ======  ======  ==========
Grid    Layer  Width  Spacing  Pitch   Offset  Start
======  =====  =====  =======  ======  ======  ==========
core    M1     0.018           0.540   0.000   followpins
core    M2     0.018           0.540   0.000   followpins
core    M5     0.120  0.072    5.280   2.592   POWER
core    M6     0.288  0.096    5.760   1.280   POWER
sram    M5     0.120  0.072    2.160   0.528   POWER
spine   M5     0.120  0.072    10.560  2.592   POWER
spine   M6     0.288  0.096    11.520  2.560   POWER
top     M7     0.544  0.160    10.240  2.560   POWER
engine  M7     0.544  0.096    1.280   0.512   POWER
top     M8     2.000  1.000    6.000   0.500   POWER
top     M9     1.400  1.000    4.800   4.000   POWER
======  =====  =====  =======  ======  ======  ==========

Where no grid covers a channel, pdngen fills it with straps of its own, and a
channel narrower than one strap gets a piece clipped to what is left. On the
top this happens once, between the south-east engine's M7 grid and the core's
east edge (a VDD and a VSS M7 piece 32 nm wide, 14 um long). Their cuts cannot
be enclosed, so the final stage removes each strap piece narrower than two
minimum-width wires of its layer with the vias that land only on it
(``flow/pdn_trim.tcl``; design review R25). The full-width straps beside them
carry the current.

10. IR maps
===========

The maps give each rail's drop at 1.25 times peak. They are drawn by
``scripts/ir_map.py`` from sign-off's ``NET.voltage.csv``, which holds the
voltage of every instance's supply pin, and the worst point is ringed. At the
top an engine is one node, drawn as a square. The script checks each file
against the solver's log and fails on a cut or missing file. The case
``tests/cases/ir_map_bad_input.py`` runs it on a file cut inside a line, a
file cut at a line boundary and a missing file, and passes only when each of
them fails and a whole file passes. The script is rerun on a later sign-off
as follows.

::

    python3 scripts/ir_map.py build/signoff/brv_top/ir --run 018 --level brv_top --out runs/ir/018

.. figure:: ../runs/ir/018/ir_brv_top_VDD.png

   Top, VDD, run 018 (release run)

.. figure:: ../runs/ir/018/ir_brv_top_VSS.png

   Top, VSS, run 018 (release run)

.. figure:: ../runs/ir/018/ir_brv_engine_VDD.png

   Engine, VDD, run 018 (release run)

.. figure:: ../runs/ir/018/ir_brv_engine_VSS.png

   Engine, VSS, run 018 (release run)

.. figure:: ../runs/ir/011/ir_brv_top_VDD.png

   Top, VDD, run 011 (R18 grid)

.. figure:: ../runs/ir/011/ir_brv_top_VSS.png

   Top, VSS, run 011 (R18 grid)

.. figure:: ../runs/ir/011/ir_brv_engine_VDD.png

   Engine, VDD, run 011

.. figure:: ../runs/ir/011/ir_brv_engine_VSS.png

   Engine, VSS, run 011

.. figure:: ../runs/ir/009/ir_brv_top_VDD.png

   Top, VDD, run 009

.. figure:: ../runs/ir/009/ir_brv_top_VSS.png

   Top, VSS, run 009

.. figure:: ../runs/ir/r18/ir_brv_top_VDD.png

   Top, VDD, routed top of run 008 with the R18 grid

.. figure:: ../runs/ir/r18/ir_brv_top_VSS.png

   Top, VSS, routed top of run 008 with the R18 grid

.. figure:: ../runs/ir/008/ir_brv_engine_VDD.png

   Engine, VDD, run 008

.. figure:: ../runs/ir/008/ir_brv_engine_VSS.png

   Engine, VSS, run 008

11. Current density
===================

The technology LEF of the kit (``asap7_tech_1x_201209.lef``) gives no
DCCURRENTDENSITY for any layer or cut, so current density is not judged. The
largest current of one solver segment at 1.25 times peak is given in the
following table from sign-off's ``NET.current.csv`` for reference. The solver
splits a wide strap into parallel segments, so a segment's current over the
strap's width understates the density where the current crowds to one edge.

======  ========================  ===================  ===================  ==========================
Layer   R18 grid, VDD (mA)        R18 grid, VSS (mA)   Run 009, VDD (mA)    R18 grid, mA/um of width
======  ========================  ===================  ===================  ==========================
M6 pin  2.56                      4.59                 4.62                 15.9 (0.288 um)
V6      4.12                      2.91                 3.88
M7      2.88                      2.58                 3.46                 5.3 (0.544 um)
V7      1.66                      1.46                 1.24
M8      6.51                      6.93                 4.24                 3.5 (2.0 um)
V8      1.25                      1.52                 1.00
M9      2.38                      2.31                 3.15                 1.7 (1.4 um)
======  ========================  ===================  ===================  ==========================

The engine's largest segments at 1.25 times peak are 0.37 mA (VDD) and 0.42
mA (VSS) on its 0.12 um M5 straps over the window banks (3.1 and 3.5 mA/um).

12. Status of the figures
=========================

The first sign-off runs at the peak workload (run 007) read 1.24% in the
engine and 3.18% at the top, against 0.37% and 1.16% predicted. The engine's
M5 pitch was halved and the M7 straps over the engines doubled for run 008.
The engine's layer model still reads its own sign-off about half as high,
because the local load at the worst spot is well above the twice-average
that the model takes.

The R18 grid is built by the flow from run 010 on. Run 011's whole
sign-off of the top measures it at 1.375% (VDD) and 1.472% (VSS) at peak,
within 6% of the model, and its ir check passes.

The figures rest on the estimates in the following table.

===================================  =================  =================================================
Estimate                             Value              Effect
===================================  =================  =================================================
engine logic power                   12.5 mW an engine  sets the engine's drop at the logic hot spot
top logic power                      10.0 mW, run 009   sets the drop in the spine, 2.5% of the load
capture bank clock                   a quarter of the   each bank clocked in each cycle adds 58 mW,
                                     cycles             within the top's margin
logic hot spot                       twice the average  sets the engine's logic path
bump map                             centred, within    a shift moves the feed points under each pad
                                     5 um
engine current at sign-off           at the middle of   sets the pin part and most of the mesh part of
                                     its M6 pins        the top's drop (section 7.1)
===================================  =================  =================================================
