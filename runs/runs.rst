.. ===========================================================================
.. runs.rst : table of flow runs
.. ===========================================================================

=========
Flow runs
=========

Each run is listed in the following table with the last stage it reached and
its figures at the slow corner. WNS, TNS and hold are for func mode with
ideal clocks unless the stage says otherwise; from routing on they are
extracted, with hold the worst of SS and FF. DRC counts the router's
markers and is not counted before routing, and area is the cell area
without macros and fill.

===  =====  ==========  ========  ========  ==========  ========  ===  =====  ==========  ================================
Run  Level  Stage       WNS (ps)  TNS (ps)  Hold (ps)   Overflow  DRC  SLOTS  Area (um2)  Record
===  =====  ==========  ========  ========  ==========  ========  ===  =====  ==========  ================================
001  eng    synthesis   n/a       n/a       n/a         n/a       n/a  48/32  n/a         001
002  eng    placement   -262.4    -20,363   +22.1       0         n/a  32     4,423       002
002  top    placement   -213.9    -10,026   +21.5       0         n/a  32     2,351       002
003  eng    placement   -12.9     -18.6     +21.0       0         n/a  32     4,391       003
003  top    placement   +9.9      0         +27.5       0         n/a  32     2,306       003
004  eng    clock tree  +1.1      0         +6.0 FF     n/a       n/a  32     4,618       004
005  eng    placement   +15.8     0         n/a         0         n/a  32     n/a         005
005  top    placement   +5.2      0         n/a         0         n/a  32     n/a         005
006  eng    sign-off    -137.7    -2,897    +2.1        0         0    32     4,522       006
007  eng    sign-off    +9.9      0         +1.6        0         0    32     4,525       007
007  top    routed      +34.3     0         -106.1      0         0    32     2,599       007
008  eng    sign-off    +29.5     0         +5.1        0         0    32     4,678       008
008  top    sign-off    +41.1     0         -8.3        0         0    32     n/a         008 (run 007 flow, routed views)
008  top    routed      +28.7     0         -8.2 shift  0         0    32     n/a         008
009  top    sign-off    +20.5     0         -7.7 shift  0         0    32     2,322       009
010  eng    clock tree  +1.3      0         +6.0 FF     n/a       n/a  32     5,191       010
010  eng    sign-off    +37.4     0         +4.7 shift  0         0    32     5,313       010 (before repair stage)
010  top    sign-off    -43.5     -658      -6.4 FF     0         0    32     n/a         010 (before repair stage)
011  eng    sign-off    +37.6     0         +5.5 shift  0         0    32     5,190       011
011  top    global rte  -29.1     -7,657    +12.1       0         n/a  32     n/a         011
011  top    final       +41.1     0         +10.2       0         0    32     3,268       011 (hold in shift)
011  top    sign-off    +40.2     0         +14.0 FF    0         n/a  32     3,268       011 (clocks fail at one pin; drc not finished)
012  top    final       +41.0     0         +9.3 shift  0         0    32     3,268       012 (views of run 011)
012  top    sign-off    +1.2      0         +14.5 FF    0         2    32     3,268       012 (derated engine views; drc fails)
013  top    global rte  -78.5     n/a       n/a         0         n/a  32     n/a         012, section 4 (013a, stopped)
013  top    global rte  -75.2     n/a       n/a         0         n/a  32     n/a         012, section 4 (013b, stopped)
013  top    global rte  -80.8     -1,784    +12.0       0         n/a  32     n/a         012, section 4 (013c)
013  top    routed      -8.5      -54       +0.5        0         2    32     n/a         012, section 4 (013c)
013  top    final       +0.2      0         +2.7 shift  0         0    32     n/a         012, section 4 (013c, not signed off)
014  top    sign-off    +2.3      0         +14.4 FF    0         0    32     2,869       014, section 2 (013c with grid trim; clocks fail at 3 pins)
015  top    final       +1.8      0         +2.9 shift  0         0    32     n/a         014, section 3 (leaf reach 55 um)
015  top    sign-off    +1.8      0         +8.2 FF     0         0    32     2,870       014, section 3 (SIGNOFF PASS)
016  eng    clock tree  +1.0      0         +6.0 FF     n/a       n/a  32     5,258       014, section 6 (SRAM clock lag 40 ps)
016  eng    final       +37.6     0         +6.4 FF     0         0    32     n/a         014, section 6 (not signed off; flat with top 015: +23.2 ps, hold -0.5 ps FF)
017  top    final       +0.9      0         +3.1 shift  0         0    32     n/a         017, section 2 (views of run 016; far leaves beside their leaf; flat hold -1.6 ps FF)
017  top    final       -0.7      -1.4      +3.5 shift  0         0    32     n/a         017, section 3 (017b, views' early derate 0.89; flat met in every mode)
018  eng    final       +43.5     0         +7.8 FF     0         0    32     n/a         018, section 1 (release run; first sign-off: routing and lvs faults, fixed)
018  eng    sign-off    +43.5     0         +5.4 FF     0         0    32     5,245       018, section 3 (SIGNOFF PASS, also under --release)
018  top    final       +5.3      0         +4.5 shift  0         0    32     n/a         018, section 4 (tree balanced by the engines' register mean)
018  top    sign-off    +5.3      0         +9.9 FF     0         0    32     2,857       018, section 5 (SIGNOFF PASS; flat met in every mode, +1.4 ps)
019  eng    placement   -2.9      -5        n/a         0         n/a  32     n/a         019, section 2 (spare cells)
019  eng    final       +24.0     0         +3.9 FF     0         0    32     n/a         019, section 2 (2 cells changed in repair, full reroute)
019  eng    sign-off    +24.0     0         +3.9 FF     0         0    32     5,269       019, section 5 (SIGNOFF PASS, 29 checks; spare cells)
020  top    placement   -13.8     -63       n/a         0         n/a  32     n/a         019, section 3 (020a, launch fence, budget view)
020  top    clock tree  -59.4     -14,232   +6.0 FF     n/a       n/a  32     2,840       019, section 3 (020a, west ports' control)
020  top    placement   -179.3    -5,215    n/a         0         n/a  32     n/a         019, section 3 (020b, queues fenced; stopped)
020  top    global rte  -159.4    n/a       n/a         n/a       n/a  32     n/a         019, section 3 (020c, budget view; stopped in the first round)
020  top    clock tree  -11.1     -40       +6.0 FF     n/a       n/a  32     2,911       019, section 3 (020d, data registers fenced)
020  top    global rte  -72.0     -22,499   +12.1       0         n/a  32     n/a         019, section 3 (020d, budget view, merge path)
020  top    routed      -1.4      n/a       +17.2 SS    0         0    32     n/a         019, section 6 (020d, ECO database; every spine budget met)
020  top    final       +6.6      0         +5.3 shift  0         0    32     n/a         019, section 6 (020d; every spine budget met; not signed off)
021  top    sign-off    n/a       n/a       n/a         0         0    32     n/a         021, section 2 (020d's final top; electrical and ir fail, R36, R37)
021  top    placement   -79.9     n/a       n/a         0         n/a  32     n/a         021, section 3 (021a, budget view; spare clocks tied, fence released)
021  top    clock tree  -7.4      n/a       n/a         n/a       n/a  32     n/a         021, section 3 (021a, engine views)
021  top    global rte  -48.2     n/a       n/a         0         n/a  32     n/a         021, section 3 (021a, budget view; payload group 452.3 ps after repair)
022  eng    final       +14.2     0         +4.1 FF     0         0    32     n/a         022, section 1 (12 threads; incremental route pass, 8 min)
022  eng    sign-off    +14.2     0         +4.1 FF     0         0    32     5,269       022, section 1 (SIGNOFF PASS with --record, 27 checks)
022  top    global rte  -48.9     n/a       +12.0       0         n/a  32     n/a         022, section 2 (budget view)
022  top    final       +19.2     0         +13.7 FF    0         0    32     n/a         022, section 2 (after the second flavour-swap round; -6.2 ps before it)
022  top    sign-off    +17.0     0         +13.7 FF    0         0    32     2,956       022, sections 3-4 (SIGNOFF PASS with --record, 28 checks; budgets met; flat +13.0 ps at SS)
023  eng    final       +26.5     0         +5.7 FF     0         0    32     n/a         023, section 1 (four RTL mends; no cell changed in repair)
023  eng    sign-off    +26.5     0         +5.7 FF     0         0    32     5,231       023, section 1 (SIGNOFF PASS, 27 checks)
023  top    final       +10.4     0         +3.6 shift  0         0    32     n/a         023, section 2 (route pass again after DRT-1231)
023  top    sign-off    +7.8      0         +5.8 FF     0         0    32     2,848       023, sections 2-3 (SIGNOFF OPEN on the throughput goal; flat -5.9 ps, -10.8 ps)
024  eng    sign-off    +26.5     0         +5.7 FF     0         0    32     5,231       024, section 1 (rst_n removal arc in the views; SIGNOFF PASS, 27 checks)
024  top    final       -18.4     -18.4     +9.8 FF     0         0    32     n/a         024, section 2 (make signoff stopped; shift hold buffers on a func path)
024  top    final       +2.8      0         +9.4 FF     0         0    32     n/a         024, section 2 (fix stage again at 839d69c: setup pass, placed hold buffers, trim)
024  top    sign-off    +4.6      0         +9.4 FF     0         0    32     2,953       024, sections 3-4 (SIGNOFF FAIL on one pin's slew; flat hold met, setup -5.7 ps)
025  eng    sign-off    +26.5     0         +5.7 FF     0         0    32     5,231       025, section 1 (release run of release 1.1; database of runs 023 and 024; SIGNOFF PASS, 27 checks)
025  top    sign-off    +5.3      0         +9.4 FF     0         0    32     2,953       025, sections 2-4 (SIGNOFF OPEN on the throughput goal; flat hold met, setup -6.5 ps)
025  top    final       +2.6      0         -7.1 FF     0         0    32     n/a         025, section 5 (trial on a copy of run 024's top: engine balance and clock lag; not adopted)
026  top    final       +28.0     0         +13.0 FF    0         0    32     n/a         026, section 1 (scratch build on run 025's netlist: fence input gates; same databases as run 026)
026  eng    sign-off    +26.5     0         +5.7 FF     0         0    32     5,231       026, section 2 (release run of release 1.2; database of runs 023 to 025; SIGNOFF PASS, 27 checks)
026  top    sign-off    +17.7     0         +13.0 FF    0         0    32     2,923       026, sections 3-5 (SIGNOFF OPEN on the throughput goal; flat timing met: setup +15.7 ps, hold +5.7 ps FF)
027  eng    sign-off    +26.5     0         +5.7 FF     0         0    32     5,231       027, section 2 (release run of release 1.3; database of runs 023 to 026; SIGNOFF PASS, 27 checks)
027  top    sign-off    +17.7     0         +13.0 FF    0         0    32     2,923       027, sections 3-4 (database of run 026; SIGNOFF OPEN on the throughput goal; flat timing met)
===  =====  ==========  ========  ========  ==========  ========  ===  =====  ==========  ================================
