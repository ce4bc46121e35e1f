.. ===========================================================================
.. 021_top_signoff.rst : the top's sign-off with the spine changes
.. ===========================================================================

===============================================
Run 021: the top's sign-off with spine changes
===============================================

Run 021 is the top with its spare cells and the spine changes of design
review R29, built from synthesis against run 019's engine (the engine with
its spare cells, signed off) and signed off. It follows a sign-off of run
020d's top, whose two failures (design review R36 and R37) it fixes, and a
release run of release 1.1 that was stopped when that sign-off read them.
Thread counts are those of the settings (12 at the top).

1. The release run, started and stopped
=======================================

The release run was started at 17:00:23 UTC in a clean clone of
``a36f47f`` with an empty build folder, as ``make signoff``. Beside it,
``signoff run -j 4 signoff/brv_top.toml`` was run on run 020d's final top
(section 2), the first sign-off of the top with spare cells and the spine
changes. When that sign-off read the electrical and ir failures, the
release run's top would have been built by the same flow, so the release
run was stopped at 18:07:05 UTC in the engine's detailed route. Its engine
stages to that point took 45 s (synthesis), 14 s (floorplan), 419 + 121 s
(placement), 277 + 88 + 88 + 83 s (clock tree) and 643 + 117 + 120 + 200 s
(global route), close to run 019's.

2. Sign-off of run 020d's top
=============================

``signoff run -j 4 signoff/brv_top.toml`` on run 020d's final database
(flow of ``947fba2``), with run 018's engine views, GDS and sign-off, fails
two checks:

* electrical: one pin over Liberty's slew limit in every mode and corner,
  ``clock_far_leaf_4/A`` with 361.7 ps at SS and 353.1 ps at TT and FF,
  against 320 ps. The routed repair's far leaf 4 feeds ``spare_0_flop``
  from the tree's level-4 net ``clknet_4_5__leaf_core_clk_tree_regs``,
  whose driver stands 213 um away (design review R36).
* ir: 1.656% drop on VSS at peak (11.6 mV at
  ``clkbuf_leaf_162_core_clk_tree_regs``, 368.604 x 139.86 um), against
  1.6%. VDD drops 1.31% at peak. On VSS no other spot drops more than
  8 mV; the one above it lies at x = 360 to 380 um, y = 130 to 140 um, in
  the row below the spine fence, where the tree's leaf buffers of the
  fenced registers stand beside cells packed to 89% (design review R37).

The other checks pass: size, design, structure, equiv, placement, rtl,
crossings, coverage, bench, grid, power, gatesim, macros, parasitics,
corners, slack (57 of 57), exceptions, constrained, clocks, sdc, lvs,
routing and mutants; lock, frozen, rebuilt and antenna are N/A (the copy
lies outside the project's folder).

3. Trial 021a: the fixes against run 019's engine
=================================================

Trial 021a built the top from synthesis with the fixes of R36 and R37
(``f3e9ea5``: the top's spare flops' clocks tied low, the spine fence
released after global placement), against run 019's engine views. It read:

* placement: WNS -79.9 ps with the budget view of the engine (run 020d:
  similar stages read -13.8 to -179.3 ps by trial);
* clock tree (cts report, plain views): setup -7.4 ps, clk register
  spread 130.4 ps (run 020d: -11.1 ps and 169.4 ps);
* global route: WNS -48.15 ps (run 020d: -72.68 ps);
* detailed route: 2,309 s.

After the routed repair's func pass, ``make budget`` on the repaired
database put the payload group at 452.3 ps against the top's 450 ps, at
``u_eng_3/pay_data[77]`` (run 020d: 441.2 ps); the other groups met
(candidates 417.4 ps in, verdict outputs 403.2 ps). The path's launch
register was an L-flavour ``SDFHx1`` with 77.4 ps from clock to output at
SS, followed by two long repeater hops of 122.7 ps and 109.8 ps, and its
clock arrived 14.3 ps after the top's register mean of 676.0 ps. The
fenced registers are scan flops, which repair may not choose, so the VT
swap of the ECO stage never reached them. The ECO stage now swaps the
fenced spine launch registers to SL before its repair (``b9b2ede``): on
021a's routed database it swapped 207 registers, and the budget view's
WNS went from -47.74 ps to -32.10 ps at ``u_eng_3/pay_data[77]``.

The first swap failed on a register whose name holds escaped brackets
("no instance u_steer.u_beat_port.out_data[0]_reg"): the swap list was
read as a Tcl list, which drops the escapes. It is now read as words
(``a895b91``).

4. Trial 021b, stopped
======================

Trial 021b restarted 021a's top from the ECO stage with both commits. The
machine that held it was shut down during the run, and with it every
database of runs 018 to 021; no figure of 021b was read. The top's
sign-off with the fixes therefore moves to run 022, which rebuilds both
levels from the checkout.
