.. ===========================================================================
.. interface.rst : Singleton-BRV ports, registers and transfer rules
.. ===========================================================================

=======================
Singleton-BRV interface
=======================

1. Overview
===========

Singleton-BRV takes payload beats and backreference candidates from the
prefilter on its west edge and returns one verdict for every candidate on its
east edge. An AHB-Lite slave on the north edge holds the identification,
status and BIST registers. The south edge carries an IEEE 1149.1 TAP and the
scan ports. The west and east ports are timed by the core clock ``clk``, the
AHB-Lite slave by ``hclk`` and the TAP by ``tck``. The three clocks are
asynchronous to each other. ``hclk`` and ``tck`` can run at any frequency up
to their nominal ones, and a reset must then be held low for at least four
periods of the slowest clock (section 8). The behaviour behind the ports is
defined in the Singleton-BRV block specification.

2. Ports
========

2.1 Port list
-------------

The ports of the top are listed in the following table. The clock column
names the clock that times the port in the functional and BIST modes.

==================  ===  =====  =============  =========================================
Port                Dir  Edge   Clock          Function
==================  ===  =====  =============  =========================================
clk                 in   west                  core clock, 900 MHz
rst_n               in   west   asynchronous   core reset, active low
pay_valid           in   west   clk            payload beat valid
pay_ready           out  west   clk            payload beat ready
pay_data[127:0]     in   west   clk            payload bytes, byte 0 in bits 7:0
pay_sid[7:0]        in   west   clk            stream ID of the beat
pay_bytes[4:0]      in   west   clk            number of valid bytes in the beat
pay_first           in   west   clk            the beat starts a stream
pay_last            in   west   clk            the beat ends a stream
cand_valid          in   west   clk            candidate valid
cand_ready          out  west   clk            candidate ready
cand_data[63:0]     in   west   clk            candidate record (section 3.3)
vrd_valid           out  east   clk            verdict valid
vrd_ready           in   east   clk            verdict ready
vrd_data[31:0]      out  east   clk            verdict (section 3.4)
hclk                in   north                 AHB-Lite clock, 450 MHz
hresetn             in   north  asynchronous   AHB-Lite reset, active low
ahb_hsel            in   north  hclk           slave select
ahb_haddr[11:0]     in   north  hclk           byte address
ahb_htrans[1:0]     in   north  hclk           transfer type
ahb_hwrite          in   north  hclk           write
ahb_hsize[2:0]      in   north  hclk           transfer size, ignored
ahb_hwdata[31:0]    in   north  hclk           write data
ahb_hready          in   north  hclk           bus ready
ahb_hreadyout       out  north  hclk           slave ready
ahb_hresp           out  north  hclk           response, 1 for ERROR
ahb_hrdata[31:0]    out  north  hclk           read data
tck                 in   south                 TAP clock and scan clock, 100 MHz
trst_n              in   south  asynchronous   TAP reset, active low
tms                 in   south  tck            TAP mode select
tdi                 in   south  tck            TAP data in
tdo                 out  south  tck, falling   TAP data out
tdo_en              out  south  tck, falling   TAP data out enable
scan_mode           in   south  tck            scan mode
scan_en             in   south  tck            scan shift enable
scan_in[15:0]       in   south  tck            scan chain inputs
scan_out[15:0]      out  south  tck            scan chain outputs
==================  ===  =====  =============  =========================================

2.2 Timing budgets
------------------

The block is built to the external delays in the following table. Each
value is the largest input delay of the inputs and the largest output delay
of the outputs of its group, measured against the named clock. The smallest
input and output delay is 0 ps at every port.

======================================  =====  ==========  ======================
Ports                                   Clock  Modes       External delay
======================================  =====  ==========  ======================
pay_*, cand_*                           clk    func, bist  400 ps
vrd_*                                   clk    func, bist  550 ps
ahb_*                                   hclk   func, bist  1,000 ps
tms, tdi, tdo, tdo_en, scan_*           tck    every mode  40% of the tck period
pay_*, cand_*, vrd_*, ahb_*             tck    shift       40% of the tck period
======================================  =====  ==========  ======================

The resets are asynchronous inputs and have no budget. The modes are those
of the Singleton-BRV block specification, section 7.3.

3. Payload, candidates and verdicts
===================================

3.1 Handshake
-------------

The west and east ports use valid and ready. A transfer takes place at a
rising edge of ``clk`` at which both are high. The rules are the following:

* A source raises valid without waiting for ready, and then holds valid and
  its data unchanged until the transfer. This binds the prefilter on the
  payload and candidate ports and the block on the verdict port.
* ``pay_ready``, ``cand_ready`` and ``vrd_valid`` are driven from registers,
  gated low by the synchronized core reset. No input reaches them through
  logic alone, so a ready can be high while its valid is low.
  ``ahb_hreadyout`` is high while the AHB-Lite slave is in reset.
* ``pay_ready`` and ``cand_ready`` are independent, and a beat and a
  candidate can transfer at the same edge.
* A ready can stay low for many cycles. A beat or candidate waits while the
  engine of its stream has no free queue entry, a beat that takes a region
  waits until no read of that region is in flight, a beat waits while a
  candidate of its stream has still to read a line that the beat would
  overwrite, a candidate waits until the beats accepted in its cycle or
  earlier have left for their engines, and both readies stay low during a
  BIST run (section 6).
* The prefilter must keep presenting beats while ``cand_ready`` is low,
  because a candidate can wait for the later bytes of its open stream.

3.2 Payload beats
-----------------

A beat carries ``pay_bytes`` valid bytes of stream ``pay_sid``, from byte 0
(``pay_data[7:0]``) upward, and byte 0 is the earliest. Bytes above the count
are ignored. ``pay_bytes`` ranges from 0 to 16, and a beat with a count of 0
carries only its flags. A beat with ``pay_first`` starts its stream at offset
0, and a beat with ``pay_last`` ends it. One beat can carry both. The offset
of a byte is its position in its stream, modulo 2^16.

Each beat and each candidate is steered to engine ``H(sid)``, where

::

    H(sid) = sid[2:0] ^ sid[5:3] ^ {1'b0, sid[7:6]}

Each engine holds up to four streams at a time, one in each of its regions.
A region keeps the last 2 KB of its stream, also after the stream has
closed, until a first beat takes the region for another stream. The
outcomes of beats are given in the following table.

==================================================  ===========================================
Beat                                                Outcome
==================================================  ===========================================
``pay_first``, ``sid`` held by a region             that region restarts the stream at offset 0
                                                    and forgets its old bytes
``pay_first``, ``sid`` not held                     takes a free region, else the least recently
                                                    closed one, else the least recently written
                                                    open one, where every beat counts as a
                                                    write, also one without bytes
no ``pay_first``, ``sid`` held open                 its bytes are written at the stream's next
                                                    offset
no ``pay_first``, ``sid`` not held open             dropped, counted in DROP_COUNT and flagged in
                                                    ERR_STATUS bit 0
``pay_last``, ``sid`` held open                     its bytes are written and the stream closes
==================================================  ===========================================

Candidates of the stream that lost the region are resolved as given in
section 3.5.

3.3 Candidate record
--------------------

A candidate names a stream, an offset ``pos`` and up to four capture
alternatives. The fields of ``cand_data`` are given in the following table.

=====  =====  ==================================================================
Bits   Field  Meaning
=====  =====  ==================================================================
63:56  sid    stream ID
55:40  pos    stream offset at which the backreference starts
39:32  gap    bytes between the end of the capture and ``pos``
31:24  len3   capture length of alternative 3, 0 when absent
23:16  len2   capture length of alternative 2, 0 when absent
15:8   len1   capture length of alternative 1, 0 when absent
7:0    len0   capture length of alternative 0, 0 when absent
=====  =====  ==================================================================

Alternative k compares the payload bytes ``[pos, pos + len_k)`` with the
capture bytes ``[pos - gap - len_k, pos - gap)`` of the same stream, with
offsets taken modulo 2^16. The present alternatives are tried in order 0 to
3, and the first whose bytes all match gives the verdict MATCH.

3.4 Verdict
-----------

Every accepted candidate gives exactly one verdict. The fields of
``vrd_data`` are given in the following table.

=====  ========  ================================================================
Bits   Field     Meaning
=====  ========  ================================================================
31:24  sid       ``sid`` of the candidate
23:8   pos       ``pos`` of the candidate
7:4    status    status code
3:2    alt       the matching alternative when status is MATCH, otherwise 0
1:0    reserved  0
=====  ========  ================================================================

The status codes are given in the following table.

=====  ========  ===============================================================
Code   Name      Given when
=====  ========  ===============================================================
0x0    MATCH     alternative ``alt`` matched in every byte
0x1    NOMATCH   no alternative matched and every present one was compared,
                 also when every length is 0
0x2    WINDOW    no alternative matched and at least one failed without a read
                 because its bytes lie outside the window (section 3.5)
0x3    NOTHELD   no region held the stream when the candidate was accepted
0x4    EVICTED   the stream lost its region before the verdict was decided
0x5    PARITY    a capture-table entry of the candidate's slot had a parity
                 error
=====  ========  ===============================================================

Codes 0x6 to 0xF are never given.

3.5 Candidate outcomes
----------------------

A candidate is checked against its engine's regions as they stand after
every beat accepted in the candidate's cycle or earlier, and each
alternative is checked against the window when the engine first picks it. A
beat and a candidate accepted in the same cycle count as the beat first. A
candidate therefore sees the stream that such a beat opened, also when that
first beat waited for reads in flight, and gets NOTHELD when such a beat
gave the region of its stream to another stream. This order is exact, with
no band of free outcomes. The region check does not see a beat accepted
after the candidate, unless the candidate waits behind other candidates, for
a queue entry or for a slot (section 9). In the following table ``W`` is the
offset of the stream's next byte and ``HELD`` is the number of bytes written
since the stream opened, saturating at 2032. The oldest byte still held is
therefore at ``W - HELD``, which is offset 0 for a stream shorter than 2032
bytes. The test of a capture against ``W - HELD`` applies to a capture that
starts at or before ``W``. A capture that starts after ``W`` of an open
stream waits.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Case
     - Outcome
   * - ``sid`` held by a region, open or closed
     - the alternatives are compared
   * - ``sid`` not held
     - NOTHELD, without a read
   * - capture starts before ``W - HELD``
     - the alternative fails without a read, also when its payload is not yet
       written
   * - alternative needs bytes past the end of a closed stream
     - the alternative fails without a read
   * - alternative needs payload or capture bytes not yet written in an open
       stream
     - the candidate waits for them
   * - region taken by another stream before the verdict is decided
     - EVICTED, at once
   * - parity error in a present alternative's capture entry
     - PARITY

An alternative that fails without a read gives WINDOW unless a later
alternative matches. EVICTED is given whether the old stream was open or
closed when its region was taken. A candidate that waits holds back the
verdicts behind it, so the prefilter must send the rest of an open stream or
close it.

The prefilter must keep ``pos`` within 32 KB of the stream's ``W`` when the
candidate is accepted. The status of a candidate outside that distance is
free, because offsets wrap at 2^16.

3.6 Order and latency
---------------------

The verdicts of one sid leave in acceptance order, also across a restart of
its stream with ``pay_first``. The order between verdicts of different sids
is free, also within one engine.

The latency of a candidate is counted in ``clk`` edges, from the edge that
accepts it to the edge that loads its verdict into the east port register
and raises ``vrd_valid``. It must be at most 12 when the engine has no other
work, the candidate's bytes are in the window and every alternative is at
most 16 bytes long. The register stages give 11 edges for four alternatives
and 8 for one.

4. Registers
============

4.1 Access
----------

The AHB-Lite slave takes an address phase only in a cycle where
``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are all high, that is a
NONSEQ or SEQ transfer to this slave as the bus completes the data phase
before it. IDLE and BUSY transfers and transfers to other slaves leave
every register unchanged and the slave idle, with ``ahb_hreadyout`` high and
an OKAY response. An address phase presented while ``ahb_hready`` is low is
taken once, in the cycle in which ``ahb_hready`` is high. The slave decodes
``ahb_haddr[11:0]`` and takes every access as a 32-bit word, whatever
``ahb_hsize`` says. The address must be a multiple of
4, and the outcome of any other address is free. Registers in the ``hclk``
domain and unmapped offsets answer with no wait state. Registers in the core
domain cross by a request and acknowledge handshake, during which
``ahb_hreadyout`` is low. The number of wait states depends on the phase of
the two clocks and is not fixed. Every read or write of a core register goes
through the handshake.

Reads of unmapped offsets return 0, and writes to them are ignored, with an
OKAY response. A write to a read-only register is ignored with an OKAY
response. An ERROR response takes the two cycles that AHB-Lite defines, with
``ahb_hresp`` high in both and ``ahb_hreadyout`` low in the first. The read
data of an ERROR response is free.

4.2 Register map
----------------

The registers are listed in the following table. The reset column gives the
value after the reset of the register's domain.

======  ===========  ======  ======  ===========  ====================================
Offset  Name         Access  Domain  Reset        Content
======  ===========  ======  ======  ===========  ====================================
0x000   ID           RO      hclk    0x4252_5601  block identification
0x004   SCRATCH      RW      hclk    0            32 bits of storage
0x008   CORE_STATUS  RO      hclk    0            bit 0 is high when the core is out of reset
0x010   BIST_CTRL    WO      core    0            a 1 written to bit 0 requests a BIST run,
                                                  reads 0
0x014   BIST_STATUS  mixed   core    0            see below
0x018   BIST_FAIL0   RO      core    0            fail flags 31:0
0x01C   BIST_FAIL1   RO      core    0            fail flags 63:32
0x020   ERR_STATUS   RW1C    core    0            see below
0x024   DROP_COUNT   RO      core    0            bits 15:0 count dropped beats
======  ===========  ======  ======  ===========  ====================================

Bits not named read 0. The bits of BIST_STATUS and ERR_STATUS are given in
the following table.

============  ===  ======  =============================================================
Register      Bit  Access  Meaning
============  ===  ======  =============================================================
BIST_STATUS   0    RO      busy, from the cycle a start is taken until the run ends
BIST_STATUS   1    RO      done, set when a run ends and cleared when the next starts
BIST_STATUS   2    RW1C    start ignored, sticky
BIST_STATUS   3    RO      any fail, the OR of the 64 fail flags
ERR_STATUS    0    RW1C    stray beat dropped, sticky
ERR_STATUS    1    RW1C    capture parity error, sticky
============  ===  ======  =============================================================

DROP_COUNT saturates at 0xFFFF and is cleared only by ``rst_n``. SCRATCH is
cleared by ``hresetn`` and kept through ``rst_n``.

5. Test access port
===================

The TAP follows the controller, signals and timing of IEEE 1149.1, with a
4-bit instruction register. It has no boundary-scan register, and so no
SAMPLE/PRELOAD or EXTEST instruction. Test-Logic-Reset selects IDCODE.
Capture-IR loads 01 into the two low bits of the instruction register, and
its upper two bits are free. ``tdo`` and ``tdo_en`` change on the falling
edge of ``tck``. ``tdo_en`` is high in Shift-IR and Shift-DR and low in every
other state, and ``tdo`` is free while ``tdo_en`` is low.

While ``scan_mode`` is low, the TAP stays in Test-Logic-Reset at the first
two rising edges of ``tck`` after ``trst_n`` rises, and at a third when
``trst_n`` rises close to an edge, because the release passes a two-stage
synchronizer (section 8).

The instructions are given in the following table. Codes not listed select
BYPASS.

====  ===========  ====  =============  ========================================
Code  Instruction  Bits  Capture-DR     Update-DR
====  ===========  ====  =============  ========================================
0x1   IDCODE       32    0x1B4A_0001    none
0x8   BIST_START   1     0              a 1 requests a BIST run
0x9   BIST_STATUS  68    status copy    none
0xF   BYPASS       1     0              none
====  ===========  ====  =============  ========================================

The BIST_STATUS data register is laid out as in the following table. It is
captured from a copy in the ``tck`` domain that the core refreshes by
handshake, so a capture can be up to 8 ``tck`` cycles old. Every bit of the
copy is 0 while the core is in reset.

======  ==============================================
Bits    Content
======  ==============================================
63:0    fail flags (section 6)
64      done
65      busy
66      start ignored
67      core out of reset
======  ==============================================

The TAP can read the start-ignored flag but cannot clear it.

6. Memory BIST
==============

A BIST run tests all 64 SRAM macros in parallel with a March C- at the core
clock over four data backgrounds. It is seen from outside as the following
sequence:

1. A start is requested by writing 1 to BIST_CTRL bit 0 or by an Update-DR
   of 1 in BIST_START. Busy rises when the request is taken.
2. ``pay_ready`` and ``cand_ready`` fall. Candidates already accepted are
   decided and their verdicts leave on the east port, so the drain needs
   ``vrd_ready``.
3. When every engine is idle, the march runs for about 10,300 cycles. The
   west ports stay not ready.
4. At the end of the march every region of every engine is freed, the fail
   flags hold the result, done rises, busy falls and the west readies rise.

A run must take fewer than 50,000 ``clk`` cycles from the request to done
when the east port is not held. Every stream is gone after a run, so a later
candidate of an old stream gets NOTHELD and a later beat of an old stream
without ``pay_first`` is dropped. The fail flags are cleared at the start of
each run.

The fail flag of macro m in engine e (``u_eng_e``) is bit ``8 e + m`` of
the 64 flags. The macros of an engine are numbered as in the following
table.

=====  ================================================
m      Macro
=====  ================================================
0      window copy A, even lines (fakeram_256x128)
1      window copy A, odd lines (fakeram_256x128)
2      window copy B, even lines (fakeram_256x128)
3      window copy B, odd lines (fakeram_256x128)
4-7    capture bank of alternatives 0 to 3 (fakeram7_64x28)
=====  ================================================

7. Scan
=======

While ``scan_mode`` is high, ``clk`` and ``hclk`` are replaced by ``tck``
inside the block and every reset synchronizer is bypassed, so ``rst_n``,
``hresetn`` and ``trst_n`` act directly from their ports. ``scan_en`` high
shifts the chains at the rising edge of ``tck``. ``scan_out`` is low while
``scan_mode`` is low.

The block has 16 chains. ``scan_in[2 e + c]`` and ``scan_out[2 e + c]``
serve chain c of engine e, and each chain starts with a segment of flops of
the top. Every functional flop is on a chain except the TAP controller and
the first stage of each synchronizer. A chain inverts where a flop has only
an inverted output, so the expected shift-out data follows the netlist.

8. Resets
=========

``rst_n``, ``hresetn`` and ``trst_n`` assert asynchronously and release
through two-stage synchronizers in their own domains. Each must be held low
for at least 40 ns with ``clk``, ``hclk`` and ``tck`` all running. The
effect of each reset alone, as seen at the ports, is given in the following
table.

=======  ==========================================================================
Reset    Effect at the ports
=======  ==========================================================================
rst_n    ``pay_ready``, ``cand_ready`` and ``vrd_valid`` fall at once, so no
         transfer takes place at an edge at which ``rst_n`` is low. Streams,
         queued beats, candidates and verdicts are lost. CORE_STATUS bit 0 and
         bit 67 of the TAP status read 0. Core registers answer ERROR.
         SCRATCH is kept.
hresetn  The AHB-Lite slave and SCRATCH are cleared. Traffic and the TAP are
         not affected. A BIST request that the core has taken runs on.
trst_n   The TAP enters Test-Logic-Reset with IDCODE selected. Traffic and the
         AHB-Lite slave are not affected. A BIST request that the core has taken
         runs on.
=======  ==========================================================================

After ``rst_n`` releases, the west readies rise within a few cycles and
CORE_STATUS bit 0 rises once the release has crossed into ``hclk``.
``tms`` must be held at 1 for the first three rising edges of ``tck`` after
``trst_n`` rises, because the TAP can ignore it at those edges (section 5).

9. Concurrent requests
======================

Where two requests meet on one address or resource, the outcome is given in
the following table. A free outcome is one that a testbench must accept in
either form.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - two candidates of one stream
     - verdicts in acceptance order
   * - candidates of different streams
     - verdict order free
   * - beat write and compare read on one window bank
     - the write goes first and the read waits a cycle, seen at the ports only
       as throughput
   * - beat that takes a region while candidates of the old stream are
       undecided
     - free (decided or EVICTED) for a candidate accepted less than 32 cycles
       before the beat, EVICTED for an earlier one that still waits for bytes,
       and free for one that waited for bytes until its verdict is decided
   * - first beat and a candidate of its stream, the candidate accepted in
       the same cycle or later
     - the candidate sees the new stream, also when the first beat waits for
       reads in flight, with no band
   * - beat and a candidate of another stream on the same engine, the
       candidate accepted in the same cycle or later
     - the candidate sees the beat's take: NOTHELD when the beat took the
       region of the candidate's stream, with no band
   * - first beat and a candidate of its stream, the candidate accepted
       earlier
     - the candidate sees the old stream, or none when its ID was not held;
       it sees the new one only when it waited behind other candidates, for
       a queue entry or for a slot of its engine while the beat passed it
   * - capture start more than 1,984 bytes behind ``W`` when the engine
       allocates the candidate's slot
     - fails without a read or is compared, free
   * - BIST starts from AHB and TAP close together
     - one run, start ignored set
   * - start while busy, including the drain
     - ignored, start ignored set, OKAY on AHB
   * - core register access while ``rst_n`` is low or before CORE_STATUS bit 0
       rises
     - ERROR at once
   * - core register access in progress when ``rst_n`` asserts
     - ERROR, except that an access whose data phase ends in the first
       ``hclk`` cycle after ``rst_n`` asserts can end OKAY, having taken effect
       before the reset
   * - address phase in the two ``hclk`` cycles after ``hresetn`` rises
     - taken, and ``ahb_hreadyout`` is low in its data phase until the slave
       is out of reset, then the access completes as usual
   * - core register write in progress when ``hresetn`` asserts
     - abandoned, and the write may or may not take effect
   * - TAP access while the core is in reset
     - BIST_STATUS captures all 0, an Update-DR of BIST_START is dropped,
       IDCODE and BYPASS are not affected
   * - BIST_START request in flight when ``trst_n`` asserts
     - lost unless the core has taken it
   * - RW1C write of 1 in the same core cycle as a new sticky event
     - the event wins and the bit stays set

Outside the 32-cycle band a candidate is decided from the bytes its stream
holds only while its engine has no other work. A candidate delayed by other
candidates' reads, by beat writes or by beats held for old captures can
still get EVICTED later than the band, and so can a slot that waits behind
others.
