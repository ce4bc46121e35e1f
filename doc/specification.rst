.. ===========================================================================
.. specification.rst : Singleton-BRV block specification
.. ===========================================================================

=================================
Singleton-BRV block specification
=================================

1. Overview
===========

Singleton-BRV confirms the backreference candidates that an automaton
prefilter flags in a network payload. For each candidate it compares the
captured substring with the payload that starts at the candidate's offset and
reports a verdict. The block is built in ASAP7 for a 900 MHz core clock and
holds about 333,000 placed instances, besides tap cells, and 64 SRAM macros.
A chip holds four copies, one per regex cluster.

The block has two levels. The engine partition ``brv_engine`` is hardened once
and placed eight times (``u_eng_0`` to ``u_eng_7``). The top ``brv_top`` holds
the shared logic: steering, verdict merge, AHB-Lite registers, the memory BIST
sequencer, an IEEE 1149.1 TAP and the clock and reset logic.

The sizes of the levels are given in the following table. Instance counts are
placed instances without fill, tap and decap cells.

==========  ======  =====================================  ===================================
Level       Copies  Planned instances                      Macros per copy
==========  ======  =====================================  ===================================
brv_engine  8       about 36,200 synthesized, 39,200       4 fakeram_256x128, 4 fakeram7_64x28
                    placed
brv_top     1       about 15,000 own                       none
==========  ======  =====================================  ===================================

The parameter ``SLOTS`` sets the number of candidate slots per engine. It is
accepted from 32 to 64. The first estimate of 27,000 placed instances per
engine was set before synthesis, which gave 36,596 cells at 48 slots and
31,588 at 32, so ``SLOTS`` is 32, the value nearest that estimate. The two
stream rules of design review R13 and R14 raised the engine to about 36,200
synthesized and 39,200 placed cells at 32 slots (release 1.0), and the planned
size is that figure. No logic is added or removed to reach a size.

2. Function
===========

2.1 Streams and beats
---------------------

Payload arrives as beats on the west payload port. A beat carries
``pay_bytes`` valid bytes, from byte 0 (``pay_data[7:0]``) upward, and byte 0
is the earliest. A beat with ``pay_first`` starts a stream at offset 0, and a
beat with ``pay_last`` ends it. The offset of a byte is its position in its
stream, counted modulo 2^16. A beat with ``pay_bytes`` of 0 carries only its
flags. Values of ``pay_bytes`` above 16 are not allowed.

2.2 Candidate record
--------------------

A candidate names a stream, an offset ``pos`` and up to four capture
alternatives. The record layout on ``cand_data`` is given in the following
table.

=====  =====  ==========================================================
Bits   Field  Meaning
=====  =====  ==========================================================
63:56  sid    stream ID
55:40  pos    stream offset (modulo 2^16) where the backreference starts
39:32  gap    bytes between the end of the capture and ``pos``
31:24  len3   capture length of alternative 3 (0: absent)
23:16  len2   capture length of alternative 2 (0: absent)
15:8   len1   capture length of alternative 1 (0: absent)
7:0    len0   capture length of alternative 0 (0: absent)
=====  =====  ==========================================================

Alternative k compares the payload bytes ``[pos, pos + len_k)`` with the
capture bytes ``[pos - gap - len_k, pos - gap)`` of the same stream. The
alternatives are tried in order 0 to 3. The first present alternative whose
bytes all match gives a MATCH verdict. A mismatch moves the slot to its next
present alternative.

An alternative is compared in chunks of 16 bytes. Chunk c covers the bytes
``16c`` to ``16c + 15`` of both spans, and the last chunk is masked to the
length. An alternative of length L takes ``ceil(L / 16)`` chunks.

2.3 Verdict
-----------

Every accepted candidate gives exactly one verdict on the east port. The
layout of ``vrd_data`` is given in the following table.

=====  ========  ==============================================
Bits   Field     Meaning
=====  ========  ==============================================
31:24  sid       stream ID of the candidate
23:8   pos       ``pos`` of the candidate
7:4    status    status code, see below
3:2    alt       matching alternative; 0 unless status is MATCH
1:0    reserved  0
=====  ========  ==============================================

The status codes are given in the following table.

====  =======  ===========================================================
Code  Name     Meaning
====  =======  ===========================================================
0x0   MATCH    alternative ``alt`` matched in every byte
0x1   NOMATCH  no alternative matched, and every present alternative was
               compared (also when every length is 0)
0x2   WINDOW   no alternative matched, and at least one failed without a
               read because its bytes lie outside the window (section 2.5)
0x3   NOTHELD  no region held the stream when the candidate was accepted
0x4   EVICTED  the stream was evicted before the verdict was decided
0x5   PARITY   a capture table entry of the slot had a parity error
====  =======  ===========================================================

The verdicts of one sid leave the block in acceptance order, also across a
restart of its stream with ``pay_first``. The order between verdicts of
different sids is free.

2.4 Steering
------------

Each beat and each candidate is steered to engine ``H(sid)``, where ``H`` is
the published 3-bit hash below. Every stream therefore lives in exactly one
engine.

::

    H(sid) = sid[2:0] ^ sid[5:3] ^ {1'b0, sid[7:6]}

2.5 Window and regions
----------------------

Each engine holds an 8 KB payload window in four regions of 2 KB (128 lines
of 16 bytes). A region holds the last 2 KB of one stream. Byte offset ``o`` of
the stream in region ``r`` lies in line ``128 r + o[10:4]`` at byte
``o[3:0]``. Even lines are held in the even bank of a copy and odd lines in
the odd bank, at bank address ``line[8:1]``. The window is held twice: copy A
serves the capture side of a compare and copy B the payload side.

Each region has a table entry with the stream ID, open or closed, the write
offset ``W`` (offset of the next byte), the end offset (``W`` when the stream
closed), and the held count ``HELD``, which counts bytes written since the
stream opened and saturates at 2032 (127 lines), because the line at ``W``
is rewritten whole and so loses the oldest bytes of the region once the
stream passes 2 KB. Each region also has a pack register
that keeps its partial line. Every beat is written in the cycle after it is
packed, and each write stores whole lines with the new bytes merged in,
because the banks have no byte mask. A beat covers at most two adjacent
lines, which lie in opposite banks, so one beat takes one cycle of all four
window banks.

The outcomes of stream events are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Event
     - Outcome
   * - beat with ``pay_first``, sid held by a region (open or closed)
     - that region is taken by the new stream, which starts at offset 0 with ``HELD`` = 0
   * - beat with ``pay_first``, sid not held
     - takes a free region, else the least recently closed one, else the least recently written open one (every beat counts as a write, also one without bytes)
   * - beat without ``pay_first``, sid held open
     - written at ``W``
   * - beat without ``pay_first``, sid not held open
     - dropped, counted in DROP_COUNT and flagged in ERR_STATUS
   * - beat with ``pay_last``
     - its bytes are written and the stream is closed, and the region keeps its data until it is taken
   * - candidate, sid held (open or closed)
     - a slot is allocated
   * - candidate, sid not held
     - retires in order with NOTHELD, with no read
   * - alternative whose capture starts before ``W - HELD``
     - fails without a read (WINDOW), also when its payload is not yet written
   * - alternative that needs bytes past the end of a closed stream
     - fails without a read (WINDOW)
   * - alternative that needs payload or capture bytes not yet written in an open stream
     - the slot waits for them
   * - region taken while slots of its old stream are unresolved
     - those slots resolve at once with EVICTED

A beat that takes a region waits only until no read of that region is in
flight, which takes a few cycles, so every wait is bounded. A region that is
taken by a new stream is said to be evicted, whether its old stream was open
or closed.

Offsets are compared modulo 2^16. Offset A is at or before offset B when
``(B - A) mod 2^16`` is below 32,768. A capture that starts at or before
``W`` lies within the held bytes when ``(W - start) mod 2^16`` is at most
``HELD``. A capture that starts after ``W`` of an open stream waits for its
bytes. The payload bytes of an alternative are present when its end offset
``pos + len`` is at or before ``W``. A candidate whose ``pos`` is more than
32 KB from ``W`` has no fixed outcome.

A candidate is checked against the region table when its slot is allocated.
Beats and candidates travel on separate queues, but the order of the two
west ports is kept for that check. A candidate accepted in the same cycle as
a beat steered to its engine, or later, is checked only after that beat, and
every beat accepted at the payload port in the same cycle or earlier and
steered to the same engine, has updated the region table, including the wait
of a first beat for reads in flight in its region and its first write. It
therefore sees the stream that such a beat opened or extended, and gets
NOTHELD when such a beat took the region of its stream for another one. This
order is exact, with no band of free outcomes. To keep it, the top launches
a candidate two cycles or more after every beat accepted in its cycle or
earlier, and the engine holds a candidate back until the beats that reached
it two cycles or more before it have left its ingress (section 10). Neither
wait depends on candidates or on retirement.

A candidate accepted before a beat is checked before that beat takes a
region, and gets EVICTED if the beat takes the region of its stream before
its verdict is decided, unless the candidate waits behind other candidates,
for a queue entry or for a slot of its engine while the beat passes it; it
may then see the beat's take. A candidate accepted less than 32 cycles
before a beat that takes its stream's region may be decided or get EVICTED,
and that outcome is free. Outside that band the outcome is exact only while
the candidate's engine has no other work. A candidate whose reads wait for
bank cycles taken by other slots' reads or by beat writes, or that waits
behind beats held for old captures, can get EVICTED later. A slot that
waited for bytes can be decided or get EVICTED until its verdict is decided,
and that outcome is free.

A beat of an open stream waits while its write could overwrite a line that an
allocated slot of the same region has still to read. Each slot keeps the
128-byte block (offset bits 15:7) of the oldest capture start among its
alternatives. The hold is registered from the region table, so the beat that
it stops ends at most 48 bytes (three beats) past the ``W`` of that table, and
a slot must hold beats once ``W`` lies more than 1,984 bytes past its oldest
start. A slot therefore starts to hold beats when ``W[15:7]`` reaches 15
blocks past the block of that start (modulo 2^9), or at once if it is
allocated 15 to 22 blocks behind, and holds them until its last read has
issued. ``W`` moves by less than a block a cycle, so that block is never
skipped. The hold can start when the oldest start lies 1,793 bytes behind
``W``. A slot that is more than 22 blocks behind at allocation has lost every
capture and holds nothing. The bank cycles that a waiting beat leaves free go
to reads, and the wait is seen at the west port only as back-pressure.

The wait is bounded. A capture starts at most 510 bytes before ``pos``,
because ``gap`` and every length are at most 255. The oldest start of a slot
that holds a beat lies at least 1,793 bytes behind ``W``, so every byte of its
alternatives is written and its reads can issue. A slot that waits for bytes
has ``pos + len > W``, so its captures start after ``W - 766`` and it never
holds a beat. Such a slot is parked after its window check and is tried again
only when its region moves, which cannot happen while a beat is held. The
scheduler therefore never leaves a slot whose bytes are present waiting behind
a slot that waits for bytes, whose bytes may be queued behind the held beat.

The check of an alternative against the window is made when the alternative
is first picked, and the hold keeps a capture that is held when its slot is
allocated held until then. The one exception is a capture that starts more
than 1,984 bytes behind ``W`` at allocation. The beats decided before the
slot's hold acts, at most three (48 bytes), can still overwrite it, so such a
capture can be judged either way. The band does not apply to a stream that
closed at least 32 cycles before the candidate was accepted, because none of
its beats can still be queued. A capture that starts before ``W - HELD``
when its slot is allocated fails without a read, because ``W - HELD`` never
moves back. Outside the band the outcome is exact.

2.6 Compare and cancel
----------------------

A slot's reads form one sequence: the chunks of alternative 0 in order, then
those of alternative 1, and so on. The scheduler issues one read a cycle. A
mismatch registered in the compare stage stops the slot's next window read of
the same alternative in the following cycle, by gating that read's chip
enable. Reads of that alternative already past the read address stage are
dropped. Reads of later alternatives are kept. A match cancels every later
read of the slot. A capture-table entry is read back when a slot that could
not issue at once is resumed, and a parity error in any present
alternative's entry resolves the slot with PARITY.

2.7 Compares
------------

A compare is one chunk compare whose result is used. For one candidate the
number of compares is the sum over its alternatives, in order up to and
including the first that matches, of the index of the first mismatching
chunk plus one, or of the chunk count where all chunks match. Alternatives
that fail without a read count 0. Reads dropped after a mismatch are not
compares.

3. Interfaces
=============

The ports of the top are grouped by die edge. Transfers use valid and ready,
and a transfer happens at a rising edge of ``clk`` where both are high. A
source holds its valid and data until the transfer. Every ready output and
``vrd_valid`` come from a register, gated low by the domain's synchronized
reset. The exception is ``ahb_hreadyout``, which is high in reset as AHB-Lite
requires (section 7.2).

====================  =====  ===================  ==============================================
Port                  Dir    Edge                 Function
====================  =====  ===================  ==============================================
clk                   in     west                 core clock, 900 MHz
rst_n                 in     west                 core reset, active low
pay_valid             in     west                 payload beat valid
pay_ready             out    west                 payload beat ready
pay_data[127:0]       in     west                 payload bytes, byte 0 in bits 7:0
pay_sid[7:0]          in     west                 stream ID of the beat
pay_bytes[4:0]        in     west                 valid bytes in the beat, 0 to 16
pay_first             in     west                 beat starts a stream
pay_last              in     west                 beat ends a stream
cand_valid            in     west                 candidate valid
cand_ready            out    west                 candidate ready
cand_data[63:0]       in     west                 candidate record (section 2.2)
vrd_valid             out    east                 verdict valid
vrd_ready             in     east                 verdict ready
vrd_data[31:0]        out    east                 verdict (section 2.3)
hclk                  in     north                AHB-Lite clock, 450 MHz, asynchronous to clk
hresetn               in     north                AHB-Lite reset, active low
ahb_hsel              in     north                AHB-Lite slave select
ahb_haddr[11:0]       in     north                AHB-Lite address
ahb_htrans[1:0]       in     north                AHB-Lite transfer type
ahb_hwrite            in     north                AHB-Lite write
ahb_hsize[2:0]        in     north                AHB-Lite size (every access is a word)
ahb_hwdata[31:0] in   north  AHB-Lite write data
ahb_hready            in     north                AHB-Lite bus ready
ahb_hreadyout         out    north                AHB-Lite slave ready
ahb_hresp             out    north                AHB-Lite response, 1 for ERROR
ahb_hrdata[31:0] out  north  AHB-Lite read data
tck                   in     south                TAP clock, 100 MHz, asynchronous; scan clock
trst_n                in     south                TAP reset, active low
tms                   in     south                TAP mode select
tdi                   in     south                TAP data in
tdo                   out    south                TAP data out, changes on the falling edge
tdo_en                out    south                TAP data out enable
scan_mode             in     south                scan mode: clocks from tck, resets from ports
scan_en               in     south                scan shift enable
scan_in[15:0]         in     south                scan chain inputs
scan_out[15:0]        out    south                scan chain outputs, low while scan_mode is low
====================  =====  ===================  ==============================================

4. Registers
============

The AHB-Lite slave decodes ``ahb_haddr[11:0]``. Every access is taken as a
32-bit word, whatever ``ahb_hsize`` says. Reads of unmapped offsets return 0
and writes to them are ignored, with an OKAY response. Registers in the
``hclk`` domain answer with no wait state. Registers in the core domain cross
by a request and acknowledge handshake, during which ``ahb_hreadyout`` is
low. While the core is in reset, an access to a core register gets an ERROR
response at once, and an access in progress when the core reset asserts ends
with ERROR. The register map is given in the following table.

======  ===========  ======  ======  ==============================================
Offset  Name         Access  Domain  Content
======  ===========  ======  ======  ==============================================
0x000   ID           RO      hclk    0x4252_5601
0x004   SCRATCH      RW      hclk    32 bits, reset 0
0x008   CORE_STATUS  RO      hclk    bit 0: core out of reset
0x010   BIST_CTRL    WO      core    write 1 to bit 0: request a BIST run; reads 0
0x014   BIST_STATUS  RW1C    core    bit 0 busy, bit 1 done, bit 2 start ignored
                                     (sticky, write 1 to clear), bit 3 any fail
0x018   BIST_FAIL0   RO      core    fail flags 31:0
0x01C   BIST_FAIL1   RO      core    fail flags 63:32
0x020   ERR_STATUS   RW1C    core    bit 0 stray beat dropped, bit 1 capture parity
                                     error (both sticky, write 1 to clear)
0x024   DROP_COUNT   RO      core    bits 15:0: beats dropped, saturating at 0xFFFF
======  ===========  ======  ======  ==============================================

The fail flag of macro m in engine e is bit ``8 e + m``. The macros of an
engine are numbered as in the following table.

=====  ===================================================
m      Macro
=====  ===================================================
0      window copy A, even lines (fakeram_256x128)
1      window copy A, odd lines
2      window copy B, even lines
3      window copy B, odd lines
4 - 7  capture bank of alternative 0 to 3 (fakeram7_64x28)
=====  ===================================================

5. Test access port
===================

The TAP follows the controller, signals and timing of IEEE 1149.1, with a
4-bit instruction register. It has no boundary-scan register, and so no
SAMPLE/PRELOAD or EXTEST instruction. Test-Logic-Reset loads IDCODE. ``tdo``
and ``tdo_en`` change on the falling edge of ``tck``, and ``tdo_en`` is high
in Shift-IR and Shift-DR. The instructions are given in the following table.
Codes not listed select BYPASS.

====  ===========  ====  ===================================================
Code  Instruction  Bits  Data register
====  ===========  ====  ===================================================
0x1   IDCODE       32    0x1B4A_0001
0x8   BIST_START   1     Update-DR with 1 requests a BIST run
0x9   BIST_STATUS  68    bits 63:0 fail flags, 64 done, 65 busy, 66 start
                         ignored, 67 core out of reset (all 0 while the core
                         is in reset)
0xF   BYPASS       1     bypass
====  ===========  ====  ===================================================

BIST_STATUS is captured from a copy in the ``tck`` domain that the core
refreshes by handshake, so a capture may be up to 8 ``tck`` cycles old.

6. Memory BIST
==============

The BIST sequencer runs a March C- on all 64 macros in parallel at the core
clock, one operation a cycle, for four data backgrounds. The elements are
``{up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)}`` over
addresses 0 to 255. The 64-word capture banks take the operations whose
address is below 64. Bit i of background b is 0 for b = 0 and ``i[b-1]`` for
b = 1 to 3, and the elements write and expect that value or its complement.
One background takes 2,560 operations, so a run takes about 10,300 cycles
against the limit of 50,000.

A start, from BIST_CTRL or from the TAP, is a request. The top drops
``pay_ready`` and ``cand_ready`` and waits until every engine reports no slot,
no queued beat or candidate and no pending write. While it waits, a slot
that waits for bytes resolves with EVICTED, because the march frees its
region and the bytes may never come. Only then does the BIST select rise. When the march ends, the select falls, every region of every
engine is freed, the done flag is set and the west ports are ready again. A
start while a run is busy is ignored and sets the start-ignored flag. Two
starts that reach the sequencer in the same cycle give one run and set the
flag. Each engine's collar keeps eight sticky fail flags, cleared at the start
of a run.

7. Clocks, resets and modes
===========================

7.1 Clocks
----------

The clocks are given in the following table.

=====  ========  ============================================================  ======
Clock  Period    Uncertainty                                                   Domain
=====  ========  ============================================================  ======
clk    1.111 ns  setup 30, hold 8 ps engines, steering, merge, BIST sequencer
hclk   2.222 ns  setup 60, hold 8 ps AHB-Lite slave and its registers
tck    10.0 ns   setup 30, hold 8 ps TAP, and every scan flop in shift mode
=====  ========  ============================================================  ======

``hclk`` and ``tck`` can run at any frequency up to their nominal ones given
by the table. A reset must then be held low for at least four periods of the
slowest of the three clocks, which is the 40 ns of section 7.2 at the nominal
frequencies.

``clk`` and ``hclk`` each pass a clock multiplexer that selects ``tck`` while
``scan_mode`` is high. Each engine receives the multiplexed core clock.

7.2 Resets
----------

``rst_n``, ``hresetn`` and ``trst_n`` are asserted asynchronously and
released through a two-stage synchronizer in their own domain. Each engine
synchronizes its own ``rst_n``. While ``scan_mode`` is high the synchronizers
are bypassed. Each reset must be held low for at least 40 ns, with all three
clocks running, so that its synchronized copies reach every domain that it
clears. The effect of each reset alone is given in the following table.

=======  =================================================================
Reset    Effect when asserted alone
=======  =================================================================
rst_n    Clears the engines, steering, merge and BIST sequencer. Streams,
         slots and queued beats, candidates and verdicts are lost. The
         ready outputs and ``vrd_valid`` fall at once. The core side of
         every AHB and TAP handshake is cleared, the hclk and tck sides
         see the core flag fall, AHB accesses to core registers get ERROR,
         and BIST_STATUS reads with the core flag low. SCRATCH is kept.
hresetn  Clears the AHB slave, SCRATCH and the hclk side of the AHB
         handshakes, and the core side of those handshakes. Traffic is
         not affected. A BIST request that the core has already taken
         runs on. ``ahb_hreadyout`` is high while ``hresetn`` is low. An
         address phase that completes in the two ``hclk`` cycles after
         ``hresetn`` rises is kept, and its data phase is extended until
         the slave is out of reset.
trst_n   Puts the TAP in Test-Logic-Reset with IDCODE selected, and clears
         both sides of the TAP handshakes. Traffic is not affected.
=======  =================================================================

7.3 Modes
---------

The timing modes are given in the following table.

=====  ===========================================  ==============
Mode   Case analysis                                Clocks
=====  ===========================================  ==============
func   scan_mode = 0, scan_en = 0, BIST select = 0  clk, hclk, tck
bist   scan_mode = 0, scan_en = 0, BIST select = 1  clk, hclk, tck
shift  scan_mode = 1, scan_en = 1                   tck only
=====  ===========================================  ==============

The BIST select changes only while every engine is idle (section 6), which
a testbench assertion checks. That is the reason for its case analysis.

8. Latency
==========

The latency of a candidate is the number of core clock edges from the edge
that accepts it to the edge that loads its verdict into the east port
register. Without contention, with its bytes in the window, and with every
alternative at most 16 bytes long, it is at most 12. The register stages
of that path are given in the following table, for the worst case of four
alternatives of which only the last matches or none does.

========================================  =================
Register stage                            Edge after accept
========================================  =================
west port register (hash at its input)    0
engine input register (IN)                1
picks of alternatives 0 to 3 (PK)         2 to 5
read, align and compare of alternative 3  6 to 8
retire and verdict register (RT)          9
merge register                            10
east port register                        11
========================================  =================

A single alternative takes 8 edges.

9. Test
=======

Every functional flop is a scan flop, except the TAP controller and the first
stages of synchronizers. The block has 16 scan chains. Each engine has two,
stitched by location, and the top places a segment of its own flops ahead of
each engine chain. Chains invert where a flop's only output is QN.
``scan_out`` is low while ``scan_mode`` is low.

10. Engine partition interface
==============================

The engine's ports face the spine. Beats and candidates cross from the top
on credits, and so do verdicts toward the top. A credit port pulses high for
one cycle for each queue entry freed. After its reset releases, each
receiver returns one credit for each entry of its queue, one a cycle, so the
sender's credit counter starts at 0 and no transfer reaches a side that is
still in reset. Every engine output comes from a register. The ports are
given in the following table.

The top raises ``cand_valid`` two cycles or more after the ``pay_valid`` of
every beat accepted in the candidate's cycle or earlier, and both spines
have the same number of registers. The engine looks a candidate up only
after every beat that reached it two cycles or more before the candidate
has left its merge step, and takes a beat that reached it one cycle before
the candidate or later as accepted after it (section 2.5). A register added
to one spine must therefore be added to the other.

====================  ===  =============================================================
Port                  Dir  Function
====================  ===  =============================================================
clk                   in   multiplexed core clock
rst_n                 in   core reset from the top's port, synchronized in the engine
pay_valid             in   beat valid (spends one beat credit)
pay_data[127:0]       in   beat bytes
pay_sid[7:0]          in   beat stream ID
pay_bytes[4:0]        in   beat byte count
pay_first             in   beat starts a stream
pay_last              in   beat ends a stream
pay_credit            out  beat queue entry freed (queue depth 4)
cand_valid            in   candidate valid (spends one candidate credit)
cand_data[63:0]       in   candidate record
cand_credit           out  candidate queue entry freed (queue depth 4)
vrd_valid             out  verdict valid (spends one verdict credit)
vrd_data[31:0]        out  verdict
vrd_credit            in   merge queue entry freed (merge queue depth 4 per engine)
bist_drain            in   BIST request pending: slots waiting for bytes resolve EVICTED
bist_sel              in   BIST select: the collar drives every macro
bist_clear            in   clears the fail flags
bist_valid            in   a march operation in this cycle
bist_write            in   the operation writes; otherwise it reads and compares
bist_addr[7:0]        in   operation address; capture banks act below 64
bist_background[1:0]  in   data background
bist_invert           in   data is the complement of the background
bist_fail[7:0]        out  sticky fail flag of each macro
idle                  out  no slot, no queued beat or candidate, no pending write
err_drop              out  a stray beat was dropped in this cycle
err_parity            out  a capture parity error was seen in this cycle
scan_mode             in   scan mode
scan_en               in   scan shift enable
scan_in[1:0]          in   scan chain inputs
scan_out[1:0]         out  scan chain outputs, low while scan_mode is low
====================  ===  =============================================================
