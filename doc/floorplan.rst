.. ===========================================================================
.. floorplan.rst : Singleton-BRV floorplan, clocking and power grid
.. ===========================================================================

====================================
Singleton-BRV floorplan and clocking
====================================

1. Engine outline
=================

The engine partition ``brv_engine`` has an outline of 3:2 (width to height)
at 52% utilization, within a die of at most 22,300 um2. Utilization counts
standard cells, tap cells and macros over the core area. The outline is
sized for the routed design, because scan, the clock tree, repair and the
hold buffers at the SRAM pins add about 27% to the synthesized cell area
(3,767 um2 synthesized and 4,798 um2 routed in run 008).

The derivation is given in the following table. The synthesized area is
that of the RTL with the beat hold and the candidate order (36,194 cells),
and the routed area is scaled from it by the ratio of run 008.

==================================================  ================  ==========
Item                                                Value             Basis
==================================================  ================  ==========
synthesized standard cells                          4,260 um2         synthesis
routed standard cells with taps                     about 5,420 um2   x 1.27
window banks, 4 x 16.72 x 84 um (fakeram_256x128)   5,617.9 um2       LEF
capture banks, 4 x 14.63 x 6 um (fakeram7_64x28)    351.1 um2         LEF
cells and macros                                    11,389 um2        sum
core area at 52%                                    21,902 um2        division
die at 52%, 3:2, with 2.16 um margins               23,220 um2        over limit
die limit                                           22,300 um2        locked goal
core within the die limit, 3:2                      178.5 x 117.5 um  3:2
utilization of that core                            54.3%             52 +/- 5%
==================================================  ================  ==========

The core of 52% would need a die of 23,220 um2, above the limit of
22,300 um2, so the core is the largest 3:2 outline within the limit. Rounded
to whole rows of 0.27 um and to steps of 0.432 um (the M5 pitch and the
site), it is 435 rows high and 178.524 um wide (20,967 um2), and the die is
182.844 by 121.77 um (22,265 um2). Window copy B and the capture row move
east by 6.48 and 3.456 um with the wider core, and the capture row rises by
2.16 um, a multiple of the row height and of the M4 pitch, so that the SRAM
pins stay on M4 tracks.

2. Engine placement
===================

The engine's floorplan is drawn for the south row of the top (orientation
R0). Its pins lie on the north edge on M5, with the inputs (``pay_*``,
``cand_*``) on the west half and the outputs (``vrd_*``) on the east half.
The arrangement is sketched below, not to scale.

::

                            north edge, pins on M5
         inputs (west half)              outputs (east half)
    +----------------------------------------------------------------+
    | ingress  | slot tracker, scheduler,               | retirement |
    |          | capture banks                          |            |
    +----------------------------------------------------------------+
    | A    | aligner A | A    | comparator | B    | aligner B | B    |
    | (MY) |           | (R0) |            | (MY) |           | (R0) |
    +----------------------------------------------------------------+
                              south edge

The four window banks stand on the south edge in two pairs, copy A in the
west and copy B in the east. A ``fakeram_256x128`` has its pins on one long
edge, so the west bank of each pair is mirrored (MY) and the pin edges of a
pair face a channel between them. Each copy's aligner is placed in that
channel, where the 256-bit read data of both banks meets, and the comparator
sits between the two aligners.

The banks are 84 um tall, which leaves a band of about 30 um along the pin
edge (estimate). The slot tracker, the scheduler and the four capture banks
are placed in that band, with ingress at its west end next to the input pins
and retirement at its east end next to the output pins. The capture banks
take 58.5 um of the band's width when placed side by side. Room for hold
buffers is kept beside the pin edge of every macro.

3. Top outline and placement
============================

The top ``brv_top`` places the engines in two rows of four with a spine
between them. The derivation of its size is given in the following table,
from the engine outline of section 1.

=================================================  =============  ==========
Item                                               Value          Basis
=================================================  =============  ==========
engine row, 4 x 172.15 um and 3 channels of 10 um  718.6 um       estimate
two rows and the spine, 2 x 114.75 um and 45 um    274.5 um       estimate
top outline                                        730 x 290 um   estimate
edge band at the west and east ends                5.7 um each    remainder
edge band at the north and south edges             7.75 um each   remainder
aspect ratio                                       2.52 (5:2)     division
area                                               0.212 mm2      product
=================================================  =============  ==========

The edge bands hold the top's boundary cells, its pins and the ends of its
straps. The channels between engines are 10 um and must not exceed 12 um.
The engine placements are given in the following table. The origins are the
lower left corners of the placed outlines (estimates).

========  =====  ===========  ==================
Instance  Row    Orientation  Origin (um)
========  =====  ===========  ==================
u_eng_0   north  MX           5.70, 167.50
u_eng_1   north  MX           187.85, 167.50
u_eng_2   north  MX           370.00, 167.50
u_eng_3   north  MX           552.16, 167.50
u_eng_4   south  R0           5.70, 7.75
u_eng_5   south  R0           187.85, 7.75
u_eng_6   south  R0           370.00, 7.75
u_eng_7   south  R0           552.16, 7.75
========  =====  ===========  ==================

The north row is mirrored about the x axis so that its pins also face the
spine. The top is sketched below, not to scale.

::

              north edge, AHB pins at the centre channel
    +---------------------------------------------------------------+
    | u_eng_0 MX    | u_eng_1 MX    | u_eng_2 MX    | u_eng_3 MX    |
    +---------------------------------------------------------------+
  W | port registers, | AHB slave, BIST sequencer,  | merge,        | E
    | steering        | TAP, clock and reset        | east port     |
    |                 |                             | register      |
    +---------------------------------------------------------------+
    | u_eng_4 R0    | u_eng_5 R0    | u_eng_6 R0    | u_eng_7 R0    |
    +---------------------------------------------------------------+
         south edge, TAP and scan pins at the centre channel

The payload, candidate, clock and reset pins lie on the west edge within
the spine, and the verdict pins on the east edge within the spine. The AHB
pins lie on the north edge and the TAP and scan pins on the south edge, each
at the centre channel between ``u_eng_1`` and ``u_eng_2`` or ``u_eng_5`` and
``u_eng_6``.

4. Spine
========

The spine runs the full width of the top between the engine rows. Its west
band holds the west port registers and the steering, its centre holds the
AHB-Lite slave, the BIST sequencer, the TAP and the clock and reset logic,
and its east band holds the merge and the east port register. Its height
gives about 940 horizontal tracks on M4 and 700 on M6 (estimate), before the
via-stack rows of the power mesh are taken out.

Each direction of the spine has one cycle for up to about 650 um of wire.
The longest runs are given in the following table (estimates). They are
taken from the engine placements of section 3, with the port registers at
the west end of the spine, the merge register at its east end and the engine
pins spread over their halves of the engine edge. About 22 um across the
spine is added to each.

================  ================================  ===========
Engine column     Longest run                       Along spine
================  ================================  ===========
u_eng_0, u_eng_4  outputs to the merge register     633 um
u_eng_1, u_eng_5  outputs to the merge register     450 um
u_eng_2, u_eng_6  inputs from the port registers    450 um
u_eng_3, u_eng_7  inputs from the port registers    633 um
================  ================================  ===========

The spine buses are repeated on M4 and M6 in the gaps between the via-stack
rows of the mesh. The latency budget keeps one spare edge (Singleton-BRV
block specification, section 8), so a spine register can be added in one
direction if placed timing needs it.

5. Clocking
===========

``clk`` and ``hclk`` each pass a clock multiplexer (``brv_clkmux``) that
selects ``tck`` while ``scan_mode`` is high. The multiplexers sit in the
centre of the spine with the clock and reset logic. The core clock tree of
the top drives its own flops and the eight engine clock pins from the spine.

5.1 Engine tree
---------------

The window banks stand from the south edge of the engine up to a common top
edge, and the capture banks form one row above them. A leaf whose sinks lie
on both sides of a bank routes round it, and the tree builder, which sees
only distance, leaves such a branch about 40 ps late. The engine's flops are
therefore split into the regions that the banks bound, and each region gets
a subtree of its own. The regions are listed in the following table.

==============  =================================================  ===============
Region          Extent                                             Tap
==============  =================================================  ===============
``south_0..4``  between the window banks and the core edges,       at the region's
                up to the banks' top edge                          north mouth
``north_west``  west of the capture row, above the window banks    sinks' centre
``north_east``  east of the capture row, above the window banks    sinks' centre
``north_low``   under the capture row, above the window banks      sinks' centre
``north_high``  above the capture row                              sinks' centre
==============  =================================================  ===============

A root buffer in the gap of the capture row nearest the ``clk`` pin drives
three trunk buffers along the band between the window banks and the capture
row, and each tap hangs on the nearest of them (``north_high`` on the root).
The tree builder then builds each region's subtree from its tap. Subtrees
differ in depth with their sink counts, so each region whose mean flop
arrival is more than 8 ps ahead of the latest region's gets buffers at its
tap. The SRAM clock gates then move along their branches, as before, to the
net from which their SRAM clock arrives nearest the flops' mean. The
regions and taps are derived from the placed macros, so an outline change
needs no new figures (``flow/cts_regions.tcl``).

5.2 Engine clock pin
--------------------

The engine's timing views are written from its routed database with
propagated clocks and an input transition of 25 ps at ``clk``, the edge that
the top delivers, so that the view's arcs and its insertion delay
(``max_clock_tree_path``) hold the root buffer's delay at that edge. The top
places a clock buffer beside each engine's ``clk`` pin, which delivers that
edge with a load of a few um of wire and one buffer input.

5.3 Top tree and balance
------------------------

The top's tree is built by the tree builder. Each engine pin's buffer then
moves along its branch, within 50 um of the pin, to the net from which the
engine's flops (the pin's arrival plus the view's insertion delay) arrive
nearest the mean arrival of the top's own flops. Engines far along the spine
cannot come that early, so the top's register branches are first delayed by
what the latest engine still misses, and engines that are then early get
delay buffers at their pin buffer. The TAP's register branch is delayed to
the core flops' mean afterwards, for shift. Skew across the engine boundary
is measured by flat timing.

Every SRAM clock passes a clock gate (``brv_clkgate`` in the ``brv_sram``
wrappers) that is closed while the macro's chip enable is low. The gate's
test enable opens it during scan.

``hclk`` clocks only the AHB-Lite slave and its registers, and ``tck`` only
the TAP outside scan mode. The clock domains are crossed only by the
handshakes and synchronizers of the Singleton-BRV block specification,
section 7.

6. Routing layers
=================

The use of the metal layers is given in the following table.

=====  ==========  =====================================================
Layer  Direction   Use
=====  ==========  =====================================================
M1     vertical    cell pins, power rails with M2
M2     horizontal  signals, power rails along the rows
M3     vertical    signals
M4     horizontal  signals, spine buses, SRAM pins and supply rails
M5     vertical    signals, engine pins, engine power straps
M6     horizontal  signals, spine buses, engine power straps and pins
M7     vertical    top signals, top power straps
M8     horizontal  power mesh only
M9     vertical    power mesh only
=====  ==========  =====================================================

The engines route signals on M2 to M6 and the top on M2 to M7.

7. Power grid
=============

Power enters only at a bump array of 50 um pitch over the top, with VDD and
VSS bumps alternating in both directions. The grid is summarized in the
following table.

========  ======  ==================================================================
Layer     Level   Use
========  ======  ==================================================================
M1, M2    both    rails along the standard cell rows
M5        engine  straps crossing the M4 supply rails of the macros
M6        engine  straps, which are the engine's supply pins
M7        top     straps landing on the engines' M6 straps
M8, M9    top     mesh fed from the bumps
========  ======  ==================================================================

The straps over the aligner channels are spaced to leave M5 and M6 tracks
for the 256-bit read buses. The width and pitch of the straps of each layer
are derived in the power grid note.

The IR-drop budget is 3% of the supply per rail at 1.25 times peak power,
shared between the levels as given in the following table. Static drop
scales with current, so the limit at the peak workload is the budget divided
by 1.25. The millivolt values are for the nominal 0.70 V.

======  ===================  ============  =============
Level   At 1.25 times peak   At peak       At peak (mV)
======  ===================  ============  =============
engine  1.0%                 0.8%          5.6
top     2.0%                 1.6%          11.2
total   3.0%                 2.4%          16.8
======  ===================  ============  =============

Peak load is seven engines comparing in every cycle and one writing, with
the west payload port taking a beat every cycle. The ``+test=peak`` run
produces it, and its window sets the power workload of both levels. The
estimates of the load are given in the following table.

================================================  ==================
Item                                              Value (estimate)
================================================  ==================
peak power                                        about 400 mW
power at 1.25 times peak                          about 500 mW
power density at peak                             about 1.9 W/mm2
supply current at 1.25 times peak and 0.70 V      about 0.71 A
bump sites over the top                           about 85
VDD bumps                                         about 42
current of one VDD bump at 1.25 times peak        about 17 mA
================================================  ==================

The peak counts the SRAMs twice. The specification's estimates (5.0 mW for
each ``fakeram_256x128`` and 0.8 mW for each ``fakeram7_64x28``) are added to
the kit model's own power, which already holds 1.345 pJ of clock energy for
each edge and 0.13 mW of leakage for every macro. The sum is kept as
margin. Each VDD bump feeds about 5,000 um2, so M8 and M9 are markedly
wider than a mesh of the kit's usual density.
