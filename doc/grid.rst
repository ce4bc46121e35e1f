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
``scripts/grid_budget.py``, which needs only the Python standard library. It
is run from the repository root as ``python3 scripts/grid_budget.py`` and
takes about 20 s, most of it in the network solution of section 7.2. The
option ``--no-network`` skips that solution.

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

Static drop is linear in the current, so each figure at peak is the figure at
1.25 times peak divided by 1.25. The model takes one layer at a time and adds
the worst drop of each. This is conservative, because the worst spots of the
layers need not coincide. Three expressions are used.

A strap of resistance r per um, loaded by a current i per um and fed at both
ends of a span L by the layer above, drops i r L\ :sup:`2` / 8 at the middle of
the span. The load of a strap is the current density times the pitch of its
rail. Followpin rails are M1 and M2 in parallel.

A via at a crossing carries the current of the area that the crossing serves,
which is the product of the two pitches and the current density. Its
resistance is that of a cut divided by the number of cuts.

The M8 and M9 mesh is taken as a sheet. A layer of straps of width w at a
pitch p per rail has a sheet resistance of R\ :sub:`sq` p / w along its
straps, and the sheet resistance of the mesh is the geometric mean of its two
directions. In the checkerboard each VDD bump feeds two bump sites, or
5,000 um2, taken as a disc of radius R = 39.9 um with the same area, from a
feed of radius r\ :sub:`0`. With a bump current I drawn evenly over the disc
and a mesh sheet resistance Rs, the drop from the feed to the rim is

::

    dV = Rs I / (2 pi) * (ln(R / r0) - 1/2 + r0^2 / (2 R^2))

The feed is the pad of 16 um, taken as a disc of r\ :sub:`0` = 9.4 um, the
equivalent radius of a square of that side. The formula assumes an unbounded
lattice of bumps, a continuous sheet and a feed over the whole pad. The edges
of the block and the discrete straps break those assumptions, so the mesh is
also solved as a network of its straps (section 7.2), and the network's
figure is the one used.

5. Straps
=========

The straps of both levels are given in the following table. Widths, pitches
and offsets are in um. Each pitch is per rail, with the VSS strap beside each
VDD strap, and each pitch is a whole number of routing tracks. The sheet
resistance is that of one rail along its straps. The track share is the part
of the layer's signal tracks that the straps take, counted with the spacing of
wide metal and the worst alignment.

======  =====  ==========  =====  ======  ======  ======  =======  ========  ========
Grid    Layer  Direction   Width  Pitch   Offset  Ohm/sq  Metal %  Tracks %  On track
======  =====  ==========  =====  ======  ======  ======  =======  ========  ========
core    M2     horizontal  0.018  0.540   0.000   24.96   6.7                yes
core    M5     vertical    0.120  5.280   2.592   20.38   4.5      9.1       yes
sram    M5     vertical    0.120  2.160   0.528   8.34    11.1     22.2      yes
core    M6     horizontal  0.288  5.760   1.280   7.60    10.0     15.6      yes
spine   M5     vertical    0.120  10.560  2.592   40.76   2.3      4.5       yes
spine   M6     horizontal  0.288  11.520  2.560   15.21   5.0      7.8       yes
top     M7     vertical    0.544  10.240  2.560   7.55    10.6     14.4      yes
engine  M7     vertical    0.544  5.120   2.560   3.77    21.3     28.7      yes
top     M8     horizontal  1.000  4.000   1.000   1.60    50.0               yes
top     M9     vertical    1.000  4.000   4.000   1.60    50.0               yes
======  =====  ==========  =====  ======  ======  ======  =======  ========  ========

The engine's rails are the cells' rail width on M1 and M2. They are fed
from the M5 straps by stacks of single V2, V3 and V4 cuts, as the 18 nm rail
holds no more. The M5 pitch of 5.28 um leaves over 90% of the M5 tracks for
the engine's pins and signals. It was halved from 10.56 um after the first
routed engines, because a rail that ends at a window bank's halo is fed from
one strap only, up to a pitch away, and the drop peaked there (section 10).
The M6 pitch of 5.76 um is set by the logic hot
spot, which would read 0.96% at 1.25 times peak with twice that pitch. The SRAM grid puts an M5
strap pair across the 110 VDD rails of each ``fakeram_256x128`` (M4, 0.096 um
wide at 0.768 um pitch) every 2.16 um, where the macro leaves M5 free.

In the spine the load is a tenth of the engine's, so its M6 pitch is doubled
to leave more M6 tracks for the spine buses. The M7 straps take the widest
width of the M7 width table. They cross all M6 straps of their net in each
engine, whichever order the VDD and VSS straps take in the mirrored north row.
The choice of M8 and M9 follows in section 7.1.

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
M6 between M7 straps                 0.08          0.012        0.06        0.009
total                                2.04          0.292        1.63        0.233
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
M6 between M7 straps              0.24          0.034        0.19        0.027
total                             1.49          0.212        1.19        0.170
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

7.1 M8 and M9
-------------

The mesh sets most of the top's drop. Its sheet resistance depends on the
share of metal, and its drop near a bump depends on how many straps of the
rail pass under the pad. The options in the following table were solved with
the centred bump map of section 7.2 at 1.25 times peak, and the formula is
taken at the engine's density.

=====  =====  =======  ============  ======  ==========  ==========  =========
Width  Pitch  Metal %  Straps a pad  Ohm/sq  Formula mV  Network mV  Network %
=====  =====  =======  ============  ======  ==========  ==========  =========
1.6    8.0    40       2             2.00    6.83        11.51       1.644
2.0    8.0    50       2             1.60    5.46        9.21        1.315
1.6    6.4    50       2             1.60    5.46        7.62        1.088
1.2    4.8    50       3             1.60    5.46        7.55        1.079
1.0    4.0    50       4             1.60    5.46        7.54        1.078
=====  =====  =======  ============  ======  ==========  ==========  =========

Straps of 1.6 um at 8 um, the width of a stock mesh, would use most of the
top's share in the mesh alone. At half metal, a pitch of 6.4 um or less
gives the same drop, because the block's corners then set it. The grid uses
straps of 1.0 um at 4.0 um, so that four straps of each rail pass under each
pad of that rail, with the 1.0 um spacing that the LEF asks of straps that
wide. The VDD straps pass 1 um beside the bump centres of section 7.2.

7.2 Bump map
------------

The network has a node at each crossing of a VDD M8 strap with a VDD M9 strap
over the top. Each node carries the current of its 4 by 4 um cell at the
density of its region, the straps between nodes are resistors, and each node
under a VDD pad is held at the supply. It is solved by successive
over-relaxation to 1 nV. VSS is taken as its mirror image. The drop is given
in the following table for the centred map, for shifts of 5 um and, to show
the need for alignment, for shifts of 25 um. The interior column is the worst
node at least 50 um from the edges.

=======================  ==========  ========  =========  =========  ========  ========  =======  ===========
Bump map                 Shift (um)  Polarity  VDD bumps  Engine mV  Engine %  Spine mV  Spine %  Interior mV
=======================  ==========  ========  =========  =========  ========  ========  =======  ===========
formula, engine density                                   5.46       0.780
network, centred         0, 0        0         45         7.54       1.078     7.51      1.073    6.85
network, centred         0, 0        1         45         7.54       1.078     7.51      1.073    6.85
network, tolerance       -5, -5      0         45         8.12       1.160     8.09      1.156    6.20
network, tolerance       -5, 5       0         45         6.70       0.957     6.67      0.952    6.26
network, tolerance       5, -5       0         45         8.00       1.143     7.98      1.140    6.20
network, tolerance       5, 5        0         45         6.52       0.932     6.49      0.928    6.13
network, not aligned     25, 0       0         42         11.77      1.681     11.75     1.678    7.52
network, not aligned     0, 25       0         38         10.10      1.443     10.02     1.431    8.09
network, not aligned     25, 25      0         35         16.86      2.409     16.84     2.406    10.43
=======================  ==========  ========  =========  =========  ========  ========  =======  ===========

The centred map places the bump centres at x = 15 + 50 i (i from 0 to 14) and
y = 20 + 50 j (j from 0 to 5) from the top's origin, which is 90 sites with 45
VDD bumps. The block must be placed on the chip's bump array within 5 um of
that map. A shift of 25 um drops a column or a row of bumps, and the mesh
alone then reads up to 2.4% at 1.25 times peak, over the limit. The two
polarities of the checkerboard give the same figures.

Away from the edges the network reads 12 to 25% above the formula, because
the feed is four by four strap crossings rather than the whole pad. The worst
nodes lie at the block's corners, over ``u_eng_0`` or ``u_eng_3`` in these
maps. The figures assume a source point at each crossing of a VDD M9
strap with a VDD M8 strap under a VDD pad, which is 16 points a bump. A bump
map given to sign-off with fewer points will read higher.

7.3 Drop
--------

The top's drop from the bumps to an engine pin over a window bank is given in
the following table, with the worst mesh figure of the aligned maps.

========================  ============  ===========  ==========  =========
Component                 mV at 1.25 x  % at 1.25 x  mV at peak  % at peak
========================  ============  ===========  ==========  =========
V6 at an M6 strap         0.29          0.041        0.23        0.033
M7 between M8 straps      0.07          0.010        0.06        0.008
V7 at an M8 strap         0.02          0.003        0.01        0.002
M8 and M9 from the bumps  8.12          1.160        6.49        0.928
V8 under a pad            0.05          0.008        0.04        0.006
total                     8.55          1.222        6.84        0.977
========================  ============  ===========  ==========  =========

The drop to a cell of the top is given in the following table. The spine's
logic is taken at twice its average density, and the mesh figure is the worst
node outside the engines, which lies in an edge band at a corner. Between the
engine rows the mesh reads at most 4.4 mV.

===================================  ============  ===========  ==========  =========
Component                            mV at 1.25 x  % at 1.25 x  mV at peak  % at peak
===================================  ============  ===========  ==========  =========
M1, M2 rails from the last M5 strap  0.78          0.112        0.63        0.089
V2 to V4 stack at a rail             0.25          0.035        0.20        0.028
M5 between M6 straps                 0.63          0.090        0.50        0.072
V5 at an M6 strap                    0.67          0.096        0.53        0.076
M6 between M7 straps                 0.19          0.027        0.15        0.021
V6 at an M6 strap                    0.11          0.016        0.09        0.013
M7 between M8 straps                 0.01          0.002        0.01        0.002
V7 at an M8 strap                    0.00          0.000        0.00        0.000
M8 and M9 from the bumps             8.09          1.156        6.47        0.924
V8 under a pad                       0.01          0.001        0.00        0.001
total                                10.74         1.534        8.59        1.227
===================================  ============  ===========  ==========  =========

8. Predicted drop
=================

The predicted worst drop of each level is given in the following table. The
margin is against the level's limit. The engine alone is the figure that its
sign-off run should show, without the M6 part (section 6.1).

=============  ============  ===========  =========  ========
Level          mV at 1.25 x  % at 1.25 x  % at peak  Margin %
=============  ============  ===========  =========  ========
engine         2.04          0.292        0.233      71
engine, alone  1.96          0.280        0.224      72
top            10.74         1.534        1.227      23
=============  ============  ===========  =========  ========

Both levels meet their targets of section 4.1. Together they predict 1.83% of
the 3% budget at 1.25 times peak. The top reaches its limit at about 1.30
times the estimated load (about 530 mW at peak) and the engine at about three
times its estimate.

9. Values for the grid scripts
==============================

The pdn scripts of both levels take the values in the following table. Widths,
spacings, pitches and offsets are in um, and each pitch is per rail. The
offset runs from the lower left corner of the grid to the centre line of the
first VDD strap, as pdngen reads ``-offset``, and the VSS strap follows at the
width plus the spacing. The core and spine grids start at the corner of the
core area and the SRAM grid at the corner of each macro. M7 to M9 start at the
corner of the top's die, because M8 and M9 are placed against the bump map.
The start is the net of the first strap (``-starts_with``).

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
engine  M7     0.544  0.160    5.120   2.560   POWER
top     M8     1.000  1.000    4.000   1.000   POWER
top     M9     1.000  1.000    4.000   4.000   POWER
======  =====  =====  =======  ======  ======  ==========

The connections and the cuts that the drop figures assume at one crossing are
given in the following table. Without the cut pitch of M6 to M7 the deck's V6
spacing fails, and without that of M8 to M9 the GDS check of the wires fails.

==========  ==========  ======================  ======
Connection  Cut layer   Cut pitch               Cuts
==========  ==========  ======================  ======
M2 to M5    V2, V3, V4  single cuts             1 each
M4 to M5    V4          single cut              1
M5 to M6    V5          wide-power bars         2
M6 to M7    V6          -cut_pitch {0.34 0.08}  8
M7 to M8    V7          rule pitch 0.078        91
M8 to M9    V8          -cut_pitch 0.114        81
==========  ==========  ======================  ======

10. Status of the figures
=========================

The first sign-off IR runs at the peak workload (run 007, engine at
48.3 mW, close to the estimate of section 2) read more than this note
predicts, as given in the following table.

======  ===============  =========  ===========================================
Level   Measured, VDD    Predicted  Where the drop peaked
======  ===============  =========  ===========================================
engine  1.24% (8.7 mV)   0.37%      rails between the last M5 strap and a
                                    window bank's halo, 8.9 to 10.4 um long
top     3.18% (22.3 mV)  1.16%      the node at each engine's centre, where
                                    sign-off applies the engine's whole current
======  ===============  =========  ===========================================

The engine's measured figure is over three times the prediction even with
the one-sided rails counted, so the local load at the worst spot is well
above twice the average, which the model takes. The top's own cells read at
most 8.5 mV there (1.2%), close to the prediction. The engine's M5 pitch was
halved and the M7 straps over the engines doubled for the next runs. The
figures rest on the estimates in the following table.

===================================  =================  =================================================
Estimate                             Value              Effect
===================================  =================  =================================================
engine logic power                   12.5 mW an engine  sets the engine's drop at the logic hot spot
top logic power                      14.0 mW            sets the drop in the spine, 3.5% of the load
capture bank clock                   a quarter of the   each bank clocked in each cycle adds 58 mW,
                                     cycles             within the top's margin
logic hot spot                       twice the average  sets the engine's logic path
aligner channel                      23.9 by 84 um      sets the tracks left for the read buses
bump map                             centred, within    a shift of 25 um breaks the top's limit
                                     5 um
sign-off source points               16 a bump          fewer points raise the mesh drop
cuts at a crossing                   as in section 9    a bar cut counted as one cut is the worst reading
===================================  =================  =================================================
