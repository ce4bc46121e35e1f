.. ===========================================================================
.. integration.rst : Singleton-BRV notes for chip integration
.. ===========================================================================

===============================
Singleton-BRV integration notes
===============================

1. Block
========

Singleton-BRV is delivered as one hard block, ``brv_top``, of about 730 by
290 um. It contains eight placements of the hardened engine partition
``brv_engine`` and the shared logic between them, about 231,000 placed
instances and 64 SRAM macros in all. A chip holds four copies, one for each
regex cluster. The copies are identical, including their ID register and
IDCODE, so the chip tells them apart by their AHB-Lite base addresses and
their places in its own TAP arrangement.

Each copy faces four neighbours. Its west edge faces the adjacent prefilter
of its cluster, and its east edge faces the match reporter, which is placed
at a distance. The north edge connects to the AHB-Lite fabric and the south
edge to the chip's test controller.

2. Views
========

The views delivered with the block are listed in the following table. The
SRAM macros are the kit's own ``fakeram_256x128`` and ``fakeram7_64x28``,
and their views are read from the ASAP7 platform in place.

===========  ======================  =================================================
View         Level                   Use
===========  ======================  =================================================
GDS          brv_top                 chip assembly, with the engines merged in
GDS          brv_engine              assembly of the top, checks at engine level
LEF          brv_engine              abstract used when the top is placed and routed
LEF          brv_top                 abstract for chip placement and routing
Liberty      brv_top, brv_engine     timing models at the SS, TT and FF corners
Netlist      brv_top, brv_engine     final netlists, one for each level
SPEF         brv_top, brv_engine     parasitics of each level at each corner
SDC          brv_top, brv_engine     one file for each of the modes func, bist, shift
===========  ======================  =================================================

The top's Liberty model is timed with the engines' own models, so it does
not see paths inside an engine. Flat timing reads the netlists of both levels
and the SPEF of each engine under its instance path. The top's SPEF must be
read first, because reading it replaces the whole parasitic network of each
of its nets, including the engine side of a net that crosses the boundary.
The modes are defined in the Singleton-BRV block specification, section 7.3.

3. Clocks and resets
====================

The chip provides the clocks and resets in the following table. The block's
budgets include the uncertainty given, so the chip's own jitter and skew
must stay within it.

=======  ==============================  ============================================
Port     Provided as                     Note
=======  ==============================  ============================================
clk      1.111 ns (900 MHz)              uncertainty 30 ps setup, 8 ps hold
hclk     2.222 ns (450 MHz)              asynchronous to clk, 60 ps setup, 8 ps hold
tck      10.0 ns (100 MHz)               asynchronous, 30 ps setup, 8 ps hold
rst_n    active low, asynchronous        core reset
hresetn  active low, asynchronous        AHB-Lite reset
trst_n   active low, asynchronous        TAP reset
=======  ==============================  ============================================

The three clocks must run whenever a reset is asserted, and each reset must
be held low for at least 40 ns, because the reset reaches other domains
through synchronizers clocked by them. The release of each reset is
synchronized inside the block. While ``scan_mode`` is high the block takes
every clock from ``tck`` and every reset straight from its port.

The chip's clock tree must treat the ``clk`` pin of the block as a sink with
the insertion delay given in the block's Liberty. Inside the block, the
tree drives the eight engine clock pins from the spine.

4. Power
========

Power enters the block only through a bump array of 50 um pitch placed over
it, with VDD and VSS bumps alternating in both directions. The block has no
supply pins on its edges. M8 and M9 carry the block's power mesh and nothing
else. The top routes its signals on M2 to M7 and the engines on M2 to M6, so
the chip must route no signal across the block.

The block's peak power is estimated at about 400 mW, with seven engines
comparing and one writing in every cycle. The IR-drop budget inside the block
is given in Singleton-BRV floorplan and clocking, section 7.

5. Pins
=======

The pins are placed by interface as given in the following table. The spine
is the band of about 45 um that runs from west to east between the two rows
of engines.

=====  =========================================  ==================================
Edge   Ports                                      Placement
=====  =========================================  ==================================
west   ``pay_*``, ``cand_*``, ``clk``, ``rst_n``  within the spine
east   ``vrd_*``                                  within the spine
north  ``hclk``, ``hresetn``, ``ahb_*``           at the centre channel
south  ``tck``, ``trst_n``, ``tms``, ``tdi``,     at the centre channel
       ``tdo``, ``tdo_en``, ``scan_*``
=====  =========================================  ==================================

6. Port budgets
===============

The block is built to the budgets in the following table. The external delay
is the neighbour's share of the period. The internal share is what remains
for the block after the uncertainty, from an input pin to its first register
or from the clock pin through the last register to an output pin. The smallest
external delay is 0 ps at every port, so the neighbours must meet hold with
no delay of their own counted.

==============================  ===========  ===================  =========  ========  ======
Ports                           Neighbour    External delay       Internal   Load      Driver
==============================  ===========  ===================  =========  ========  ======
``pay_*``, ``cand_*``           prefilter    400 ps               681 ps     4 fF      BUFx4
``vrd_*``                       reporter     550 ps               531 ps     10 fF     BUFx4
``ahb_*``                       fabric       1,000 ps             1,162 ps   4 fF      BUFx4
TAP and ``scan_*``              test         40% of 10.0 ns       5,970 ps   4 fF      BUFx4
==============================  ===========  ===================  =========  ========  ======

The driver is ``BUFx4_ASAP7_75t_R`` in every row, and it also drives the
clock and reset inputs. The east budget leaves the larger share outside,
because the reporter is at a distance. The west port register is placed at
the west pins and the east port register drives the east pins directly. In
shift mode every functional port is held to the budget of the TAP row, as
the tester drives it.

7. Test
=======

The block has 16 scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]``,
two for each engine, each starting with a segment of the top's flops. They
shift on ``tck`` at up to 100 MHz with ``scan_mode`` and ``scan_en`` high.
``scan_out`` is low while ``scan_mode`` is low, so the chip can join the
outputs of copies that are tested one at a time. The chains invert where a
flop has only an inverted output, so the patterns must be generated from the
delivered netlist.

The memory BIST can be started from BIST_CTRL over AHB-Lite or from the
BIST_START instruction of the TAP, and its result is read from BIST_STATUS,
BIST_FAIL0 and BIST_FAIL1 or from the TAP's BIST_STATUS register. A run takes
about 10,300 core cycles. The west ports are out of service for the run, and
the drain before it needs ``vrd_ready``, so a chip test must not hold the
east port. The registers and the sequence are given in Singleton-BRV
interface, sections 4 to 6.

8. Requirements on the neighbours
=================================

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
               given in section 3
=============  ===================================================================

The stream hash that maps a stream to its engine is published in the
Singleton-BRV block specification, section 2.4. A prefilter that spreads its
open streams evenly over the engines gets the block's full throughput.
