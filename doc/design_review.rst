.. ===========================================================================
.. design_review.rst : Singleton-BRV design review findings
.. ===========================================================================

===========================
Singleton-BRV design review
===========================

1. Method
=========

The architecture plan was reviewed by working concrete cases through it and
by recomputing its budgets. The cases covered ordinary traffic, streams and
candidates at the limits of the window, resets and errors, and the change
into and out of BIST. The fix of each finding is part of the Singleton-BRV
block specification, and section numbers in the table refer to it.

2. Findings
===========

The findings are listed in the following table with the case that fails,
its severity, the fix and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R1
     - Two streams with the same engine hash, with one stream per engine.
       The first beat of stream B closes stream A. Later beats and
       candidates of A find no open stream, the engine's credits run out
       and the shared west ports stop every engine. The same happens when
       A's last candidate arrives after B's first beat.
     - serious
     - Four regions of 2 KB per engine with a region table and the stream
       policy of section 2.5. Candidates never wait on a stream, and a beat
       waits only for reads in flight in the region it takes.
     - ``+test=streams`` with colliding stream IDs interleaved, late
       candidates after close, a stray beat without ``pay_first`` and more
       than four streams on one engine. The bench watchdog shows that
       nothing hangs.
   * - R2
     - A stream of 100 bytes ends with ``pay_last``. A candidate on bytes
       88 to 99 waits for a line that is still in the pack register, one
       past byte 99 waits for ever, and in-order retirement holds every
       later verdict.
     - serious
     - Each beat is written in the cycle after it is packed, with the whole
       line merged. ``pay_last`` closes the stream and records its end, and
       an alternative that needs bytes past the end fails without a read
       (WINDOW).
     - ``+test=streams`` with streams that end inside a line and candidates
       on and past the last byte.
   * - R3
     - Stream B reuses a region that holds A's data. A capture at ``pos``
       4 with ``len`` 12 reaches offset 65528 and can match A's old line.
       After power-up the same bytes are random, so gate simulation and the
       model disagree.
     - serious
     - A held-byte count for each region. A capture that starts before the
       held bytes or before offset 0 fails without a read.
     - ``+test=streams`` with a reused region whose old data equals the new
       stream's, and gate simulation from random starts
       (``signoff`` check ``gatesim``).
   * - R4
     - Two alternatives of 8 bytes where the first mismatches and the second
       is read only after the mismatch. The verdict comes at edge 14 or
       later, and four alternatives take 22.
     - serious
     - A slot's alternatives issue back to back, a mismatch cancels only the
       reads of its own alternative, and the spine has no register. The
       worst case is 11 edges (section 8). Reading once and comparing all
       four alternatives together was not taken, because the engine has one
       comparator.
     - ``+test=latency`` (FIGURE ``latency_cycles``, the worst of one to four
       alternatives with the last matching and with none matching) and the
       cancel assertion in ``eng_sched``.
   * - R5
     - BIST is started over AHB while the engines compare. The select flips
       under reads in flight, and after the march the surviving slots compare
       background data and match. A TAP start during a run started over AHB
       has no defined outcome.
     - serious
     - A start is a request. The west readies drop, the engines drain and
       only then does the select rise. A start while busy is ignored and
       flagged, and every region is freed at the end (section 6). A slot that
       waits for bytes during the drain resolves EVICTED, because the bench
       showed that the drain could otherwise wait for ever.
     - ``+test=bist`` with a start from AHB during traffic and a TAP start
       during the run, a start from an idle block with one slot waiting for
       bytes, and the assertion in ``top_bist`` that the select changes only
       while every engine is idle.
   * - R6
     - ``rst_n`` is held low while the AHB reads a core register. The
       handshake never completes and ``ahb_hreadyout`` stays low. A pulse
       of ``rst_n`` or ``hresetn`` in the middle of a handshake repeats an
       access or returns stale data.
     - serious
     - Both sides of each handshake clear on either reset. A core-out-of-reset
       flag is kept in the ``hclk`` and ``tck`` domains, the AHB gets ERROR
       at once and the TAP reads a status (section 7.2).
     - ``+test=resets`` with each reset alone in the middle of a handshake,
       in each ``hclk`` cycle of a handshake, and with accesses during and in
       the first cycle after each reset.
   * - R7
     - ``rst_n`` falls within a cycle in which ``pay_valid`` and
       ``pay_ready`` are high. A registered ready stays high to the next edge,
       the prefilter counts the beat as taken and the port register loads its
       reset value.
     - serious
     - Each ready is its register gated by the synchronized reset, which
       asserts asynchronously.
     - ``+test=resets`` with ``rst_n`` asserted in every phase of a transfer,
       and the bench assertion that no port accepts a transfer while in
       reset.
   * - R8
     - Random payload mismatches in the first chunk, so one candidate a cycle
       gives at most 4 compares a cycle, half the peak. An engine that writes
       cannot compare, so at most 7 of the 8 engines compare.
     - serious
     - The peak run copies each capture forward so that long alternatives
       match until their last chunk, and it must show at least 7 compares a
       cycle. The grid is designed for seven engines comparing and one
       writing.
     - ``+test=peak`` (FIGURE ``peak_compares_per_cycle``, and the window
       FIGUREs ``peak_start_ns`` and ``peak_end_ns`` that the power and IR
       checks of both levels use).
   * - R9
     - The SRAM Liberty holds 1.345 pJ for each clock edge (2.4 mW at
       900 MHz) and 0.13 mW of leakage in addition to the specification's
       estimates. Peak power is about 400 mW rather than 300, and a mesh of
       the kit's usual density would show more than 3% at the top.
     - serious
     - The estimates are kept in full on top of the kit model as margin.
       The SRAM clocks are gated while idle in the ``brv_sram`` wrappers, and
       the M8 and M9 widths are derived from the drop budget before routing.
     - The power grid note and the IR checks of both levels at the peak workload.
   * - R10
     - With one stream per engine and a fixed hash, six compares a cycle need
       seven engines busy, and seven random stream IDs fall on distinct
       engines 1.9% of the time.
     - serious
     - Four streams per engine (R1). The sustained workload spreads its
       streams evenly by the published hash, and a second run with random
       stream IDs reports its figure and the cause of any shortfall.
     - ``+test=sustained`` (FIGURE ``compares_per_cycle``, goal at least 6.0)
       and ``+test=sustained_random`` (FIGURE
       ``random_compares_per_cycle``, reported only).
   * - R11
     - The outline is sized from the synthesized area. Scan, the clock tree,
       repair and about 3,500 hold buffers at the SRAM pins raise the
       utilization to about 56% at routing.
     - minor
     - The outline is sized from the routed area, about 172 by 115 um, and
       set from the first placed run.
     - The floorplan check script (utilization) on the placed and routed
       engine.
   * - R12
     - All four regions of an engine are held and the closed one has a
       decided slot that retires behind a slot of an open stream waiting for
       bytes. A first beat that takes the closed region and waits for that
       slot to retire blocks the bytes that the waiting slot needs, which
       follow it on the payload port, and every engine stops.
     - serious
     - A beat that takes a region waits only for reads in flight in that
       region, never for retirement (section 2.5).
     - ``+test=streams``, first-beat phase: the run must drain, and the
       waiting slot must match once its bytes arrive.
   * - R13
     - A single stream sends a beat every cycle to one engine. The writes
       hold every window bank, a candidate's reads do not issue, and the
       stream overwrites its capture before the compare, so a capture that
       was held at acceptance gives WINDOW or a false verdict.
     - serious
     - A beat waits while a slot of its region has still to read a line
       that the beat would overwrite. Each slot keeps the 128-byte block of
       its oldest capture start and holds beats from the block at which ``W``
       threatens it until its last read has issued, and the compare against
       ``W`` is registered. A slot that waits for bytes never holds a beat, so
       the wait is bounded, and only a capture more than 1,984 bytes behind
       ``W`` at allocation is free (section 2.5).
     - ``+test=streams``, burst-into-backlog phase: one stream bursts 256
       beats into engine 4 behind a backlog of every slot with four
       alternatives, every held capture must match, and the payload port
       must accept a beat at least every 768 cycles.
   * - R14
     - A first beat waits in the engine for its region while a candidate of
       the same stream arrives on the candidate port. The candidate is
       looked up first and gives NOTHELD, or is compared with an older
       stream of the same ID, and a first beat that takes a free region
       leaves two regions with one ID.
     - serious
     - A candidate is looked up only after every beat accepted at the west
       ports in its cycle or earlier has updated its engine's region table.
       The top launches a candidate two cycles or more after every such
       beat, and the engine allocates it only when those beats have left the
       merge step, so the 32-cycle bands are removed. A first beat takes the
       region that holds its ID, open or closed (section 2.5).
     - ``+test=streams``, first-beat order phase: candidates 0 to 40 cycles
       after a first beat that waits for reads in flight and after one that
       takes a free region, each compared with the new stream.
   * - R15
     - ``hresetn`` rises and the master's first access follows at once,
       while ``ahb_hready`` is high from another slave. The address phase
       completes while this slave still holds its synchronized reset, the
       access is not taken and the data phase ends with OKAY, so a write is
       lost. A bench that ties ``ahb_hready`` to ``ahb_hreadyout`` hides it.
     - serious
     - ``ahb_hreadyout`` is high in reset, and an address phase that
       completes at any edge after ``hresetn`` rises is carried out, with
       wait states until the slave is ready (sections 3 and 7.2).
     - ``+test=resets``, last phase: a write and a read in each of the
       first four ``hclk`` cycles after ``hresetn`` with ``ahb_hready``
       held high by another slave.
   * - R16
     - A stream of 2,056 bytes ends with a beat of 8 bytes that wraps into
       line 0. The whole line is written, so offsets 8 to 15 are lost, but a
       held count that saturates at 2,048 still claims them and a capture
       there is compared with stale bytes.
     - serious
     - ``HELD`` saturates at 2,032, one line short of the region, and the
       window check has no band for a stream closed 32 cycles before the
       candidate (section 2.5).
     - ``+test=streams``, wrap phase: captures at offsets 8 and 23 give
       WINDOW and one at 24 matches.

   * - R17
     - The peak run's goal of at least 7 compares a cycle is its ceiling,
       since one engine writes in every cycle, and one scheduling bubble
       fails it (6.978).
     - minor
     - The peak figure is at least 6.9 a cycle, within 1.5% of the ceiling
       (section 10). The bench's own check and the goal of both levels use
       it.
     - ``+test=peak``
   * - R18
     - The top's IR drop reads 2.42% (VDD) and 2.57% (VSS) at peak against
       1.6%, while the grid note's sheet model predicted 1.16%. With the
       engine's 0.71% the two add to 4.1% at 1.25 times peak against 3%.
     - serious
     - The top's M7, M8 and M9 are derived again from the measured voltage
       and current maps, with the via cuts at each crossing counted, and the
       grid note's model is corrected until it predicts the measured drop.
     - sign-off IR of the top at peak, the grid note's prediction against
       the measured figure per rail
   * - R19
     - Flat timing misses by 56 ps (setup) and 47 ps (hold). The engine's
       views assume an ideal edge at ``clk``, but the top's clock wire gives
       a slow edge that the root buffer turns into 65.7 ps more insertion.
       Each level signs off alone and the block fails as one.
     - serious
     - The views are written from the routed engine with propagated clocks,
       a 25 ps transition at ``clk`` and the insertion delay in the model.
       The top places a clock buffer beside each engine's ``clk`` pin and
       balances the engines' flops against its own by that insertion.
     - flat timing at SS and FF in every mode
   * - R20
     - The engine's skew is 197 ps against 111 ps, with a leaf net that
       crosses a window bank (158 ps of slew). Insertion from 177 to 319 ps
       adds derate spread and leaves the top a wide range to balance.
     - serious
     - The flops are clustered by the regions between the macros, each with
       a subtree fed from its open side, and the regions are balanced at
       their taps. Skew stays within 10% of the period at each level and
       flat.
     - the project's skew and insertion report, sign-off clock slew
   * - R21
     - Flat timing misses setup by 85 ps on a candidate bit that reaches
       engines 2, 3, 6 and 7 through one 68 fF net with 653 ps of slew,
       while the top's sign-off passes it. The engine's timing views give
       their inputs no slew limit and characterize every input check at one
       edge, so neither the top's repair nor its sign-off sees the slew or
       the delay it adds inside the engine. 1,331 engine input pins of the
       routed top of run 010 see more than 80 ps, up to 1.13 ns.
     - serious
     - Every input of a timing view but the clocks carries an 80 ps
       ``max_transition`` (the edge of the BUFx4 that the views assume), so
       the top's repair buffers the spine to it and its sign-off judges it.
     - sign-off electrical of the top, flat timing at SS and FF
   * - R22
     - A candidate launched from the pins in the cycle it is accepted
       passes 17 gates (hash, credit lookup, spend decode, the counter's
       adder) from ``cand_data`` to the credit counters, where the 400 ps
       input budget and the uncertainty leave at most 681 ps. Run
       010 missed setup there by 43.5 ps (27 endpoints).
     - moderate
     - Each engine's spend takes the pin terms through its own compare and
       one gate, and both next counter values come from registers. The
       steering port is proved equivalent to the earlier one by Yosys
       (``equiv_simple`` and ``equiv_induct`` at both parameter sets).
     - sign-off setup of the top in func and bist
   * - R23
     - The engine's timing views read 43 ps better than flat timing on a
       spine path into ``u_eng_7`` (+41.1 ps against -2.2 ps, run 011).
       ``write_timing_model`` ignores ``set_timing_derate``: its models
       came out the same at late derates of 1.00, 1.05 and 1.20, so the
       views leave out the engine's 5% on the data behind each pin and on
       its clock tree. Each input check is also one value at the BUFx4
       edge, while the top delivered 40.5 ps there, which cost 24 ps more
       in the engine's input buffer.
     - serious
     - Each setup and hold check of a view is a table over the edge at the
       pin (5, 20, 40 and 80 ps), raised by the difference of the level's
       worst slack at the pin with its derates at each edge against
       without them at the model's edge. The run-011 top timed with such
       views reads +1.2 ps at that pin; derates raise the engine's setup
       checks by up to 40.7 ps and its hold checks by up to 19.5 ps at SS.
     - the top's sign-off against flat timing at SS and FF
   * - R24
     - The top's ``u_tap.tdo_en_reg`` is placed by its pin at the south
       edge, 149 um from the rest of the TAP, and the clock tree left it on
       a long wire from the buffer that the tree's wire repair put by the
       other TAP registers: 131.4 ps of clock slew at TT against 60 ps.
     - moderate
     - The routed repair stage gives each register more than 55 um from
       its clock driver a clock buffer beside it (the engine's registers
       lie within 23 um of theirs). The reach was 80 um until the top of
       run 014 read 58.8 to 61.9 ps at TT at five hclk synchronizer
       registers 62 to 75 um from their leaf buffer. At 55 um the rule
       also took four ``u_bist.idle`` registers whose slew was within the
       limit (55 to 57 ps), and their buffers put them 30 ps after the
       top's other registers, which widened the flat skew (run 015). A rule
       by slew does not separate them: at SS the stage reads 46 to 63 ps at
       those four and 61 to 64 ps at the synchronizers that fail, and no
       other clk leaf lies within 60 um of them. Since run 017 the buffer
       hangs on the net above the leaf, beside the leaf buffer, instead of
       below it.
     - sign-off clocks of the top
   * - R25
     - Between the south-east engine's macro grid and the core's east edge
       the top's grid leaves a channel narrower than one M7 strap, and
       pdngen fills it with a VDD and a VSS M7 piece clipped to 32 nm (x
       771.712 and 771.776 um, y 2.3 to 16.8 um). Their V6 and V7 cuts
       cannot be enclosed: two V7.M7.EN.1 markers at sign-off.
     - moderate
     - The final stage removes every strap piece narrower than two
       minimum-width wires of its layer, with the vias that land only on it,
       and reports each (on the top: 2 pieces and 11 vias; none on the
       engine). The pieces carry nothing that the full-width straps beside
       them don't.
     - sign-off drc of the top
   * - R26
     - The engine's hold repair put a hold buffer at 151 of its input pins,
       where each lies on every path from the pin, the long ones too. On
       the worst flat path, the candidate valid bit into ``u_eng_7``, it
       costs 35.6 ps of setup, while hold through it reads +24.8 ps at FF
       in the engine alone and +175.7 ps at FF into ``u_eng_7`` flat (run 013c). The
       top's part of that path is 504.7 ps against the 450 ps spine budget.
     - moderate
     - Open: hold repair that buffers the short branches behind the port
       buffer instead of the pin, and a spine budget that follows the far
       engines' distance; needs an engine run from the clock tree. On the
       tree database of run 016, ``repair_timing -hold`` stops with
       RSZ-3009 at the first port when the port buffers stay dont_touch,
       and ``remove_buffers`` refuses the pin buffers (RSZ-0097). Taking
       the 107 pin buffers of that database out by hand left hold at
       -1.8 ps, so the short branches need delay cells of their own
       (``insert_buffer -load_pins``).
     - flat timing at SS (runs/014, section 4)
   * - R27
     - The engine's timing views give each clock-to-output arc as the late
       path and without the engine's derates (``write_timing_model`` writes
       one table an arc). The top reads the same table for hold, less its
       5% early derate. At FF the engine's derated early paths to its
       outputs read 0.895 to 0.94 of the view's arcs (run 016's engine, 43
       output pins, scan outputs aside): ``u_eng_5/bist_fail[3]`` reads 173.1 ps through the
       view and 159.8 ps flat, and the path into ``u_bist.fail[43]`` met
       hold by 10.6 ps at the top alone and missed by 1.6 ps flat (run 017).
     - moderate
     - The top's constraints give the engine views' arcs an early derate
       of 0.89 instead of 0.95 where the views are loaded; flat, the
       engines are netlists and it is not applied. Not done: a view of each
       corner's early arcs of its own.
     - flat timing at FF (runs/017)
   * - R28
     - The top's clock tree balanced each engine's ``clk`` pin by the
       view's ``max_clock_tree_path``, the latest clock sink inside. With
       the engine's SRAM clock lag that sink is an SRAM clock pin: 258.5 ps
       at SS in run 018's view, against a registers' mean of 194.1 ps from
       the pin. The tree then clocked every engine's registers about 64 ps
       before the top's, and the routed top of run 018 missed setup by
       46.6 ps on the candidate port into ``u_eng_7``.
     - serious
     - Each corner's view session writes the registers' mean arrival from
       the ``clk`` pin beside the model (``brv_engine_SS.insertion``), and
       the top's tree balances against it. On run 018's placed top the
       engines' registers then stand at 734.1 to 748.0 ps against the top's
       739.1 ps (before: 781.9 to 792.8 ps as the tree counted them, about
       64 ps later than they arrive). The top rebuilt so ends in SIGNOFF
       PASS (setup +5.3 ps at SS), and flat timing with the engine reads
       +1.4 ps at SS (run 018).
     - clock tree report, sign-off and flat timing of the top (runs/018)
   * - R29
     - The candidate bus into ``u_eng_7`` and ``u_eng_3`` meets setup in
       release 1.0 only because the engines' ``clk`` pins stand about
       200 ps ahead of the top's registers. Counted from the mean clock
       arrival of each level's registers, the top's part of the candidate
       inputs is 797.3 ps and of the payload inputs 838.3 ps against 450 ps,
       and the verdicts out of ``u_eng_4`` take 671.0 ps of the top against
       450 ps (run 018, spine budget report). Flat setup is +1.4 ps at SS,
       so a change of wire RC, of the engine's view or of the tree's balance
       turns it negative while each level still signs off.
     - serious
     - The spine's launch registers (``out_data`` and ``out_valid`` of
       both steering ports) are fenced at the middle of the engines' pin
       span. The top's repair stages read a budget view of the engine whose
       spine arcs ask at SS for the engine's whole 631 ps (inputs' setup at
       631 ps less the registers' mean insertion, outputs' clock to output
       at 631 ps plus it), so that repair works the top's part of each path
       down to 450 ps. ``make figures`` at the top and flat timing report
       each group's top and engine part against 450 and 631 ps and fail on
       a miss. The top built so against run 018's engine views meets every
       group on its final database (at most 441.1 ps in, 415.1 ps out;
       run 020d), not yet signed off.
     - spine budget report at both levels' sign-off and flat (runs/019)
   * - R30
     - The chip times hold through ``brv_top``'s hand-off Liberty, whose
       clock-to-output arcs are the late paths, so hold at the chip's
       inputs fed by the top reads up to about 10% late.
     - serious
     - Each level writes an early view of each corner beside the late one,
       listed in the manifest and read back as the minimum library at SS,
       TT and FF. A late view copied as the early one is refused. The top's
       own sign-off reads one library per corner for a hardened block, so
       its constraints keep the 0.89 early derate on the engine views, and
       the top's flow repairs hold against what sign-off reads.
     - hand-off read-back and wrong views (runs/019); on run 018's
       databases the top's worst hold out of the engines at FF reads
       +14.9 ps with the derate, +17.4 ps through the early views and
       +17.7 ps flat
   * - R31
     - R26 is not built, so the engine's input paths carry hold buffers at
       the pins that only their short branches need.
     - moderate
     - Open. The spine budget is met at the top's side (R29) without
       shortening the engine's part, which is within its 631 ps in every
       group (run 018: at most 571.2 ps on the candidate inputs). The
       attempt on run 016's tree database stands as recorded under R26.
     - engine sign-off and the spine budget report
   * - R32
     - The top's register branch carries nine delay buffers (171 ps at SS)
       and its registers stand 640 to 739 ps after ``clk``.
     - minor
     - Read on run 018 and not built. The trunk already runs from the west
       ``clk`` pin to the spine's centre, where the clock multiplexer and
       the root buffer stand (x = 381 um, 258.5 ps at SS). The branches to
       the eight engine pins take 209 to 222 ps over about 290 um, and the
       engines' registers stand 194.1 ps after their pin. Dropping the
       delay buffers would need the engine pins about 40 ps after the
       root, which no branch of that length reaches. The nine buffers take
       61.2 uW, 2% of the top's clock tree power (3.12 mW).
     - top tree report and sign-off power (run 018)
   * - R33
     - Release 1.0 was reached stage by stage across eleven commits, and
       its tag does not reach the repository that others read.
     - moderate
     - A release names its commit by hash in the README and its run record.
       ``make signoff`` runs as a graph (``flow/release.mk``): the engine's
       sign-off, scan, four-state and figures run beside the top's flow, and
       each check records its status and times under ``build/release``.
     - release record of each release
   * - R34
     - The layout pictures show the engines as hatched boxes and one layer
       over the engine's core, so placement by module, the spine's
       registers and the grid cannot be read.
     - minor
     - Pictures with fill, taps and decap hidden, cells coloured by module
       with their logic assigned through its nets, macros, pins and the two
       upper strap layers (``flow/image.py``).
     - pictures in runs/ of each release
   * - R35
     - The engine places about 39,200 cells at SLOTS 32, against the
       plan's 31,500.
     - minor
     - The plan's size is corrected to the measured engine (specification,
       section 1). No logic is added or removed to reach a size.
     - cell counts in each release's record
   * - R36
     - The top's spare flops hang on the core clock tree, and the spine
       clusters lie 100 um and more from any register. The tree of run
       020d hung three of them on one leaf at x = 141.8 um, with sinks at
       41.7, 141.7 and 241.7 um, and the routed repair gave the two far
       ones leaves of their own fed from the level above, whose driver
       stood 213 um (Manhattan) from one of them: 361.7 ps of slew at SS at that
       leaf's input against Liberty's 320 ps (sign-off electrical of the
       020d top).
     - serious
     - The top's spare flops have their clock pin tied low with their other
       inputs (an empty ``spare_clock_net`` in the top's settings); an ECO
       that uses one connects its clock to the nearest leaf. The engine's
       spare flops stay on its tree, within reach of their leaves. On a
       copy of 020d's final database with the ten clocks tied and the four
       far leaves that fed only spares removed, sign-off's structure,
       electrical, constrained and clocks checks pass (``--only``).
     - top sign-off (runs/021)
   * - R37
     - The spine fence kept every other cell out through every stage, so
       the tree's leaf buffers of its 207 registers stood in the row below
       it. There the top's sign-off read 1.656% drop on VSS at peak
       (11.6 mV at ``clkbuf_leaf_162_core_clk_tree_regs``, limit 1.6%);
       nowhere else on the top did VSS drop more than 8 mV (1.14%). The
       registers took only the fence's west quarter, so three quarters of
       it stood empty beside cells packed to 89%.
     - serious
     - The fence steers global placement only, and is released before the
       clock tree (``flow/place_global.tcl``), so that the tree's buffers
       and the repair may use its free sites.
     - top sign-off ir (runs/021)
   * - R38
     - The routed repair runs one mode at a time. The top's shift pass put
       a hold buffer (33.4 ps) ahead of
       ``u_steer.u_beat_port.held_data[67]_reg/D``, whose func path from
       ``pay_valid`` it does not time, and the final reports read -6.2 ps
       at SS in func and bist (three endpoints).
     - serious
     - A second flavour-swap round follows the repair's route pass, against
       the engine's own views and with the port buffers freed for it
       (``flow/eco.tcl``, ECO_STAGE fix). It swapped two port-path buffers
       to SL and read +19.2 ps with hold unchanged; the top's sign-off read
       +17.0 ps. A mode-aware hold repair is not built.
     - top final reports and sign-off (runs/022)
   * - R39
     - The routed repair routed every signal net again once any pass had
       changed a cell: 2,900 s for two hold buffers in run 019's engine and
       2,717 s at the top of run 020d, most of the release run's length
       after detailed routing.
     - moderate
     - The last repair pass writes its netlist and placement as text; the
       route pass makes the same changes on the routed ECO database,
       checks it line for line against that text, and routes only the
       touched nets (``flow/fix_state.tcl``): 8 min in the engine and
       25 min at the top in run 022, each with no violation left.
     - run 022 route pass logs (runs/022)
   * - R40
     - Flat timing of run 022 at FF in shift mode misses the removal checks
       of ``u_eng_0/u_reset_sync.stage1_reg`` and ``stage2_reg`` from
       ``rst_n`` by 6.7 ps. ``u_eng_0`` stands beside the west ports, so
       the top drives its ``rst_n`` pin from the input buffer alone, and
       the engine's reset synchronizer hangs on a delayed clock branch
       73 ps after the register reference. The engine's views are written
       under its func constraints, whose hold exception from ``rst_n``
       leaves the pin with a setup arc only, so neither the top's repair
       nor its sign-off times the path; only flat timing does.
     - serious
     - The views are written with the func hold waiver from ``rst_n``
       lifted, so the pin carries a removal arc (``hold_rising``) and the
       top's repair and sign-off time it in shift. On run 023's layout the
       view read -32.6 ps at ``u_eng_0/rst_n`` where flat timing read
       -10.8 ps. The engine's hand-off models are written the same way.
     - flat timing (runs/022, runs/023, runs/024)
   * - R41
     - On an open stream with 80 bytes written, a candidate with ``pos``
       43, ``gap`` 149 and ``len0`` 207, whose capture starts 313 bytes
       before offset 0 and whose payload ends past ``W``, got no verdict
       while its payload was missing, and every later verdict of its
       engine waited too. A restart of the stream or a BIST request then
       gave EVICTED, also where a later alternative matched. The window
       check tested the payload first and returned wait for an open
       stream.
     - serious
     - The window check in ``eng_sched`` fails a capture that starts
       behind ``W - HELD`` before it tests the payload, from the sign of
       the same slack sum, and a capture at or after ``W`` of an open
       stream still waits (specification 2.5).
     - bench ``+test=streams``, unheld capture case
   * - R42
     - A candidate whose alternative 0 matched on written bytes, with a
       later alternative past ``W``, accepted 6 or 8 cycles after the
       write to BIST_CTRL started, was EVICTED about 9 cycles later. The
       scheduler had parked the slot on the later alternative while
       alternative 0 was still being compared, and the drain evicted
       every parked slot.
     - serious
     - The drain evicts a parked slot only when every present alternative
       ahead of the parked one has failed, so a compare in flight decides
       the slot (``eng_slots``).
     - bench ``+test=bist``, drain sweep
   * - R43
     - After an odd number of core register accesses, the last a write of
       1 to ERR_STATUS, hresetn asserted alone for 40 ns cleared a sticky
       ERR_STATUS bit at about one phase in three. The core side left
       reset at once while the request synchronizer still showed the old
       request level, so the old write was taken again with its held
       word and data.
     - serious
     - The core side takes a request only out of reset and once the
       request synchronizer has shown the level that the reset left
       (``link_armed`` in ``top_ahb``). The crossing reason of the request
       words says so.
     - bench ``+test=resets``, ERR_STATUS over hresetn at eight phases
   * - R44
     - ``ahb_hreadyout`` could stay low from the assertion of hresetn
       until the next ``hclk`` edge, because the flag of a kept address
       phase clears only at an edge.
     - moderate
     - The output masks the flag with hresetn, so it is high from the
       assertion on.
     - bench ``+test=resets``, kept address phase under hresetn
   * - R45
     - Under the sustained workload of the requirement (six compares a
       candidate, a candidate offered every cycle to one of 32 random
       streams, beats to random streams) the block makes 5.984, 5.389,
       4.482 and 2.998 compares a cycle at 0, 0.125, 0.5 and 1.0 beats a
       cycle, the lowest over six or twelve stream draws of 8,000-cycle
       windows, against 6.0. One engine alone makes 0.667 compares a cycle
       on one-chunk candidates. An engine's four candidate credits return
       over a loop of about six cycles, and a candidate whose engine has no
       credit holds the single candidate port. The candidate port also
       waits for every earlier beat, whatever its engine (R14). At one
       beat a cycle the beat port stays one beat behind for good once a
       beat has waited in its hold for an engine with no free queue entry:
       each candidate then counts two beats ahead of it, is launched three
       cycles after its acceptance, and the candidate port takes two
       candidates in four cycles (0.5 a cycle, 3.0 compares). Before that
       first wait, which the draws met within 14,000 cycles, the port takes
       two in three (4.0 compares).
     - serious
     - Open. Candidate credits that cover the loop, and an order against
       the beats of the candidate's own engine only, are not built. The
       bench measures one beat a cycle after 24,000 cycles of load and
       fails a window whose 2,000-cycle parts differ by more than 2%.
     - bench ``+test=sustained`` and ``+test=sustained_random``
   * - R46
     - Flat timing of run 023 misses setup at SS by 5.9 ps on two west
       input paths and hold at FF in shift by up to 4.5 ps at three AHB
       outputs, where the top's own sign-off reads +7.8 ps and +5.8 ps. In
       the assembled block the port budgets count from the mean arrival of
       every register, and the engines' registers arrive later than the
       top's, by 13.7 ps for ``clk`` at SS and 18.9 ps for ``tck`` in shift
       at FF.
     - moderate
     - Closed. The top's repair stages tighten the input setup and output
       hold budgets of ``clk`` by 16 ps and the output hold budgets of
       shift by 24 ps, and sign-off reads the budgets as given; with that,
       runs 024 and 025 met hold flat in every mode. The setup misses that
       remained lay on the paths from ``pay_valid`` to the beat port's
       output registers. Global placement had put their multiplexers at
       x 203 um, between the west pins and the held data, while the select
       came from the port's control at x 305 um and the registers stood in
       the spine fence at x 366 to 390 um, so that the path crossed about
       580 um of wire. Each fenced register's own input gate now joins its
       fence through global placement (``fence_input_gates``,
       ``flow/place_global.tcl``). Run 026: the top's final reports read
       +28.0 ps of setup at SS (run 025: +3.4 ps), its sign-off +17.7 ps,
       and flat timing setup and hold met in every mode at SS and FF (setup +15.7 ps at SS, hold +5.7 ps at FF), with a skew at registers of 96.2 ps. A later clock for such registers and
       a rebalance of the engines' clock pins in the routed repair
       (``flow/fix_clock.tcl``, enabled in no level) had been tried before
       on a copy of run 024's top and did not gain.
     - flat timing (runs/023 to runs/026)
   * - R47
     - Hold repair in one mode does not see the setup of another, and the
       repair passes see their new nets unrouted. In run 024 the top's shift
       pass put a BUFx2 halfway along 141 um in front of
       ``u_steer.u_beat_port.out_data[99]_reg``, and the func path from
       ``pay_valid`` read -18.4 ps at SS once routed, with +96 ps of hold.
     - serious
     - New hold buffers with one load are placed at its pin, a last func
       pass repairs setup without removing buffers, and the trim after the
       flavour swaps names hold buffers on routed paths that still miss
       setup where hold in every mode keeps its margin, which a second
       route pass then leaves out. Run 024's top went from -18.4 ps to
       +2.8 ps. Its placement at the load's origin rather than its pin put
       the hold buffer of ``u_eng_0/rst_n`` 72.6 um from the pin (117 ps
       of slew at SS). The buffer now goes to the pin, and the fix stage
       run so on the same ECO database read no slew violation and +3.4 ps
       of setup; that database was not signed off.
     - runs/024

3. Surviving mutants
====================

The mutant draws of the top and of the engine left survivors that no bench
run told apart. The engine draw places its mutants in ``u_eng_0`` of the
top bench. Each survivor was applied by hand to a copy of the RTL, in the
one engine instance that the draw names, and the bench was run on that
copy with its assertions left out, as the mutant check runs it. Every check
below fails on its mutated copy and passes on the unchanged RTL (sign-off
bench, 17 of 17).

With these checks the sign-off mutant check of the top draws the same
mutants and catches 30 of 30, and 19 of 20 in control logic. Its one
survivor is ``active_first`` of ``u_eng_5`` (section 3.2). The mutant check
of the engine catches 29 of 30 and 20 of 20 in control logic, with one
mutant of each draw proved equivalent. Its one survivor is the test enable
of a window bank's clock gate (section 3.2). The messages below are those
of the sign-off runs.

3.1 Mutants caught by later checks
----------------------------------

The following table lists the mutants that the bench now catches, with the
run and the message that fails on the mutated copy.

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - Mutant
     - Effect
     - Check
   * - ``top_steer.sv`` line 123, the candidate port's ``empty`` stuck at
       1 in ``beat_empty & cand_empty`` (top draw)
     - The sequencer counts its four quiet cycles while candidates are on
       the spine or in an engine queue, so the BIST select rises while they
       are read and the region table is cleared under them.
     - ``+test=bist``. A request is timed so that the west port takes two
       candidates in its last two ready cycles while every engine is idle
       (11 edges after the request's ``hclk`` edge). Both must keep their
       verdicts and the march must pass. The mutant gives WINDOW for both,
       against MATCH in alternative 3 and NOMATCH.
   * - ``eng_order.sv`` line 44, ``ahead[11]`` inverted in ``u_eng_2``
       (top draw)
     - The count of the fourth queue entry wraps from 0 to 7 at a beat, so
       that candidate waits for seven more beats once it heads the queue.
     - ``+test=streams``. Every engine's slots fill behind a slot that
       waits for bytes, four candidates fill the engine queue, and the
       awaited beat follows. The mutant fails with "full queue after the
       beat: not drained after 2000 cycles".
   * - ``eng_slots.sv`` line 321, ``cm_valid`` stuck at 1 for slot 27 of
       ``u_eng_7`` (top draw)
     - A slot taken again with no read in between takes the held compare
       result of its previous instance.
     - ``+test=streams``. Each of 32 passes gives one slot of every engine
       a match, then 31 candidates that read nothing, then a mismatch on
       the same slot. The mutant gives MATCH in alternative 0 where
       NOMATCH is expected.
   * - ``eng_slots.sv`` line 484, ``region_hold[3]`` stuck at 0 (engine
       draw)
     - Beats of region 3 are never held, so they overwrite a capture that
       a slot has still to read.
     - ``+test=sustained``. Each engine takes 32 rounds of its own, each
       with a slot whose capture starts 1,980 bytes behind W and then 16
       beats on the same stream. Engine 0's stream lies in region 3. The
       mutant gives WINDOW where MATCH is expected.
   * - ``eng_slots.sv`` line 439, ``slot_holds[11]`` inverted in
       ``u_eng_2`` (top draw)
     - The held slot releases its hold every other cycle once the trigger
       block has passed, so beats of its stream pass at half rate while
       it has still to read.
     - ``+test=sustained``. The beat hold sweep gave every engine the same
       round, and the beats reached the engines one engine after another
       behind held beats. Each engine now takes its 32 rounds alone, and the
       stream has a period of 48 bytes, so a line rewritten 2 KB later
       holds other bytes. The mutant fails with "record 0xc11c4400000000f0
       accepted at edge 14333 gave WINDOW/0, allowed: MATCH/0".
   * - ``eng_order.sv`` line 50, bit 0 of the constant 1 inverted in
       ``3'(i) == count - 3'(alloc_valid)`` (engine control draw)
     - The second queue entry takes its count only when the queue is
       empty, so a candidate written there keeps the count of the entry
       in front and can be looked up before a beat accepted ahead of it.
     - ``+test=streams``, in each engine in turn. Every slot is taken
       behind a slot that reads for 64 cycles, with a held slot last, and a
       candidate with no beat ahead of it waits for a slot. A beat of the
       held stream, the first beat of a new stream and a candidate on the
       new stream follow, and that candidate must wait for the first beat.
       The mutant fails with "record 0xee00080000000004 accepted at edge
       36100 gave NOTHELD/0, allowed: MATCH/0".
   * - ``eng_sched.sv`` line 477, the reset of ``active`` stuck at 1
       (engine control draw)
     - The active read context stays valid through a core reset, so reads
       that the reset cut off resume afterwards and land on the new slot
       with the same number.
     - ``+test=resets``, core reset during long reads. The first stream
       and candidate after the reset are queued before the west ports open
       again, so slot 0 is taken while such a context would still run. The
       candidate matches in alternative 3. The mutant fails with "record
       0x7e00080004060503 accepted at edge 13186 gave WINDOW/0, allowed:
       MATCH/3".
   * - ``eng_captab.sv`` line 86 and ``eng_window.sv`` line 62, bit 4 and
       bit 2 of the BIST address inverted at one bank's address mux
       (engine draw)
     - The march visits the words of that bank in another order.
     - ``+test=bist_fault``. Both runs start from an idle block, and in
       each the SRAM models compare every access with the March C- of
       section 6 over their own depth. All 64 macros must make the whole
       march, 40 operations per word. The mutants fail with "BIST order,
       run with faults: brv_tb.dut.u_eng_0.u_captab.u_bank_alt2.u_ram:
       operation 0 writes address 16, the march writes address 0", and
       with address 4 at ``u_window.u_bank_a_odd``. The four capture
       banks share one address net, and the sign-off run reports the first
       wrong operation at ``u_bank_alt2``. Planted faults cannot
       tell the orders apart, because March C- detects stuck-at,
       transition, address decoder and coupling faults in any address
       order whose down elements reverse its up elements, and the inverted
       bit permutes both alike.

3.2 Mutants answered in writing
-------------------------------

The mutants in the following table stay survivors. Their answers are
arguments, not tests.

.. list-table::
   :header-rows: 1
   :widths: 24 28 48

   * - Mutant
     - Effect
     - Answer
   * - ``eng_ingress.sv`` line 59, the condition stuck at 1 for index 0
       and other 1 in the victim choice of ``u_eng_2``
     - ``oldest`` never marks region 0
     - Equivalent at the ports. The recency matrix ``older`` is a strict
       order from reset on, because each touch makes one region the newest,
       so a set of regions that is not empty has exactly one oldest member.
       When that member is not region 0, its bit is 0 without the mutant.
       When it is region 0, the mutated set is empty and ``first_index``
       returns 0, which names region 0 again. The victim is therefore the
       same in every reachable state. The same condition stuck at 1 for
       every index takes region 0 in place of any other victim, and
       ``+test=streams`` fails on it in the eviction order of engine 2.
   * - ``eng_sched.sv`` line 271, ``active_first`` stuck at 1 in
       ``u_eng_5``
     - the window check of an alternative's first chunk is repeated at
       every later chunk
     - Not told apart by any specified outcome. The repeated check can
       differ from the first only when the capture has fallen behind
       ``W - HELD`` since the first pick, because the payload check covers
       the whole length and ``W`` only grows while the slot lives. With the
       beat hold of R13, a capture held at allocation and at most 1,984
       bytes behind ``W`` stays held until the slot's last read, so every
       repeated check passes. A capture further behind has a free outcome
       (section 2.5), and the mutant only picks one of the allowed outcomes.
       Before the hold, the mutant gave WINDOW where the design compared
       overwritten bytes, which was also free. The mutant is left as a
       survivor.
   * - ``brv_clkgate.sv`` line 12, the test enable inverted at pin SE of
       the clock gate of ``u_window.u_bank_a_odd`` (engine draw)
     - In func and bist mode the bank's clock runs every cycle, and in
       shift mode it follows the bank's enable.
     - Equivalent at the ports. The wrapper drives the gate's ENA and the
       macro's ``ce_in`` from the same net, and the macro reads or writes
       only at an edge where ``ce_in`` is high, with its output held
       otherwise. The mutant adds edges, or in shift mode removes them,
       only in cycles where ``ce_in`` is low, so the bank's words and its
       read data are the same in every cycle. Only the clock power of one
       bank differs. The unmutated design itself clocks the bank with
       ``ce_in`` low in shift mode, so an SRAM model that rejected such
       edges would reject legal use of the macro.

3.3 Mutants not yet handled
---------------------------

Every survivor of both draws has a check in section 3.1 or an answer in
section 3.2.

4. Not reached
==============

The review did not reach hold at the fast corner or clock skew across the
engine boundary. It also left out shift-mode hold between the clock trees
and port timing in shift mode. These are covered by the full sign-off runs of
every mode and by flat timing across both levels.
