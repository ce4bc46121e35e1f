.. ===========================================================================
.. 006_first_routed_engine.rst : first routed engine and its sign-off run
.. ===========================================================================

=============================================
Run 006: first routed engine and its sign-off
=============================================

The engine of commit 78839eb (RTL before the review fixes of commit 1005ed6)
was taken from synthesis to GDS on 8 threads, with the grid at the grid
note's pitches, global-route repair in one round per mode and no ECO. The
full sign-off run (``signoff run signoff/brv_engine.toml``, 4 jobs) then took
48 minutes. Its verdict was SIGNOFF FAIL, and this run decided the changes
listed at the end.

Global route reported no overflow (22.4% usage). Repair at global route
reached +0.05 ps, but once the repaired nets were routed again the estimate
read -93.8 ps, and detailed routing (37 minutes, 0 violations after 4
optimization passes) with extraction gave -137.7 ps::

    fail setup/func/SS: -0.1377 ns (at least 0), u_slots.slot_done[30]_reg/QN
      to u_sched.launch_stage_slot[0]_reg/D; 178 of 9618 endpoints miss

The path starts at a flop whose clock arrives 70 ps late. Its leaf buffer
sits on a level-5 net of 40 fF that reaches eight leaves 30 to 40 um away,
with 180 ps of slew at the leaf inputs. The rest of the path is x1 gates at
140 to 250 ps of slew.

The sign-off results are given in the following table.

===========  ===========================================================
Check        Result
===========  ===========================================================
slack        setup -137.7 ps at SS in func and bist; hold +2.1 ps
electrical   132 pins over the 0.32 ns slew limit at SS, 94 at FF; 51 ports
             without a buffer
clocks       3 of 4,461 clock pins over 60 ps of slew at TT (95.4 ps)
ir           VDD 1.33%, VSS 1.13% (limit 0.8%) at 48.2 mW
rtl          64 registers differ from the RTL, because the RTL had moved on
             (the wake-up fix in the slot tracker)
gatesim      every run fails from the all-ones start at time 0 on the
             verdict queue's assertion, before reset has acted
crossings    the core reset's synchronizer was not listed
structure    three verdict bits constant by the format were not listed
passed       lock, size, design, placement, equiv, lvs, grid, parasitics,
             corners, bench, exceptions, constrained, sdc, macros, power,
             coverage, routing, mutants
===========  ===========================================================

The drop is worst in the channels between the window banks of copy A and
beside the east bank (9.3 mV at 10 um tiles around x = 20 to 50 um and
x = 100 um), against 1 to 3 mV over the logic elsewhere. The grid note
predicted 0.41% at peak for the worst logic spot.

Changes that followed: an ECO stage that swaps cells to faster flavours on
the routed database against extracted parasitics (on this database, 40 swaps
took setup from -137.7 ps to +5.2 ps with no wire touched), a second repair
round and a 40 ps setup margin at global route, a last func pass after the
shift-mode hold repair, listed crossing and constant outputs. The slew,
port-buffer, clock-slew and IR misses need changes before placement and are
open.
