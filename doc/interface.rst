.. ============================================================================
.. interface.rst  Ports, registers and ordering of the coalescer
.. ============================================================================

=====================================
Partial-write coalescer: interface
=====================================

1 Overview
==========

The coalescer ``pwc`` sits west of the data pipeline of one L2 slice. It
accepts partial render-target writes from the ROP port, holds them per
256-byte block, merges each block with its old contents where it is only
partly covered, compresses it and writes it back to the slice. A probe from
the tag pipeline asks whether a block is held, and a hit flushes it. APB3
registers on their own clock set the enables and the age threshold, issue a
flush of everything held and read the counters.

This document describes release 1.7 of ``pwc``. The derivative ``pwc_e64``
of the high-end part (release 1.4) holds 64 tracker entries in place of 35,
with the same ports, registers, ordering and rates. Two figures follow the
number of entries, the capacity threshold (section 4) and the BUSY bound
(section 8), and both are given for each level. Releases 1.0 to 1.3.1
and the grade ``pwc_1g2`` differ where this document names them, and miss
the rates of section 3 in the streams that *Partial-write coalescer:
design review* lists as findings T1 to T3, T6 to T8 and T10, release 1.5
in those of findings T6, T8 and T10, and release 1.6 in those of findings
T12 and T13.

A block holds 64 RGBA8 pixels in 16 beats of 128 bits. Pixel ``p`` lies in
beat ``p / 4`` at bytes ``4 (p mod 4)`` to ``4 (p mod 4) + 3``, channel ``c``
(R, G, B, A for 0 to 3) at byte ``4 (p mod 4) + c``. Byte lane ``L`` of a beat
is bits ``8L + 7`` to ``8L``. The block address is 27 bits and the beat
address 31 bits, beat address ``[30:4]`` being the block and ``[3:0]`` the
beat.

2 Ports
=======

All ports of the west edge and the probe are synchronous to ``clk_core``, the
APB ports to ``clk_apb``. The table lists every port.

.. table:: Ports

   ===================  ====  =====  ========  ==================================================
   Port                 Dir   Width  Clock     Meaning
   ===================  ====  =====  ========  ==================================================
   clk_core             in    1      ..        Core clock, 1.0 GHz
   clk_apb              in    1      ..        Register clock, 100 MHz, asynchronous to clk_core
   rst_core_n           in    1      async     Core domain reset, active low
   rst_apb_n            in    1      async     Register domain reset, active low
   wr_valid             in    1      clk_core  Write beat offered
   wr_ready             out   1      clk_core  Write beat taken
   wr_addr              in    31     clk_core  Beat address
   wr_data              in    128    clk_core  Beat data, lane L in bits 8L+7:8L
   wr_mask              in    16     clk_core  Byte enables, bit L for lane L
   fill_req_valid       out   1      clk_core  Fill request offered
   fill_req_ready       in    1      clk_core  Fill request taken
   fill_req_addr        out   27     clk_core  Block address, or line address with [3:0] zero
   fill_req_kind        out   1      clk_core  0 block (16 beats back), 1 metadata line (1 beat)
   fill_valid           in    1      clk_core  Fill beat offered
   fill_ready           out   1      clk_core  Fill beat taken
   fill_data            in    128    clk_core  Fill beat, decompressed block data or a line
   fill_last            in    1      clk_core  Last beat of a fill
   wb_valid             out   1      clk_core  Writeback beat offered
   wb_ready             in    1      clk_core  Writeback beat taken
   wb_addr              out   27     clk_core  Block address, or line address with [3:0] zero
   wb_kind              out   1      clk_core  0 block, 1 metadata line
   wb_code              out   4      clk_core  Compression code of the block, 0 for a line
   wb_data              out   128    clk_core  Writeback beat
   wb_last              out   1      clk_core  Last beat of a packet
   probe_valid          in    1      clk_core  Probe offered
   probe_ready          out   1      clk_core  Probe taken
   probe_addr           in    27     clk_core  Probed block address
   probe_rsp_valid      out   1      clk_core  Probe response, one cycle per probe
   probe_rsp_hit        out   1      clk_core  The probed block is held
   apb_psel             in    1      clk_apb   APB3 select
   apb_penable          in    1      clk_apb   APB3 enable
   apb_pwrite           in    1      clk_apb   APB3 write
   apb_paddr            in    12     clk_apb   Byte address
   apb_pwdata           in    32     clk_apb   Write data
   apb_prdata           out   32     clk_apb   Read data
   apb_pready           out   1      clk_apb   Transfer ends
   apb_pslverr          out   1      clk_apb   Transfer error, valid with apb_pready. It is low otherwise, except until
                                                the first clk_apb edge of an APB reset
   scan_en              in    1      both      Scan shift enable, 0 in functional mode
   scan_mode            in    1      both      Scan mode, 0 in functional mode
   scan_in              in    8      both      Scan chain inputs
   scan_out             out   8      both      Scan chain outputs
   ===================  ====  =====  ========  ==================================================

Every valid/ready link transfers on a rising edge at which both are high.
Valid, once high, stays high with stable payload until the transfer. While
valid is low the payload carries no meaning and may change. Every
ready output of the coalescer is registered, and every input of the
coalescer is registered at the port, so the coalescer keeps room on its
own input links for two more transfers after it lowers ready. On every link
a transfer needs valid and ready high at one edge. ``wb_ready`` and
``fill_req_ready`` load the output registers of their links directly.

3 Write intake
==============

A beat is accepted on ``wr_*`` at most once a cycle. Each accepted beat
writes the bytes that its mask enables into the block named by
``wr_addr[30:4]`` at beat ``wr_addr[3:0]``. Beats apply in the order of
acceptance, so a later beat to the same byte wins. A beat with a zero mask
changes no byte, but is otherwise handled like any other beat.

The coalescer takes one beat a cycle when consecutive beats fall in
different banks, the bank being ``wr_addr[1:0]``, and one beat every two
cycles when they fall in the same bank. These rates hold for any addresses
and from any state of the tracker and the metadata cache, bounded only by
the ports. The fill port and the banks bound a stream of partly covered
blocks that each need a fill (*Partial-write coalescer: specification*,
section 8). In a stream of new blocks that each evict a dirty metadata
line, each raw block takes 16 packet beats and a line beat of the
writeback port. Runs of up to seven raw blocks between 4-beat or 8-beat
packets are carried at one beat a cycle when consecutive blocks fall in
different metadata sets, and runs of up to three when they fall in one
set. Beyond those runs the writeback unit's buffer bounds the stream
before a 4-beat packet, although the port has room for up to eleven raw
blocks there, and the port itself bounds runs of more than seven raw
blocks before an 8-beat packet (*Partial-write coalescer: specification*,
section 3.6). ``wr_ready`` falls only when the 8-entry queue has fewer
than three free slots, for example when consecutive beats fall in one bank,
when the tracker is full and its oldest block has not yet left, or when
flushes hold the banks longer than the bound of section 6.

4 Blocks and flushes
====================

A held block leaves as one writeback packet. The coalescer flushes a block
for the reasons below, in falling priority, and the oldest block first
within one reason.

.. table:: Flush reasons

   ==================  ===================================================================
   Reason              Condition
   ==================  ===================================================================
   Probe hit           A probe matches the block (section 5)
   Flush command       The FLUSH register was written (section 8)
   Tracker full        A beat of a new block waits and every tracker entry is taken
   Capacity            More than ``ENTRIES - 5`` of the tracker entries hold blocks that are not
                       flushing: 30 of 35 in ``pwc``, 59 of 64 in ``pwc_e64``
   Age                 CTRL.AGE_EN is 1 and the age of the block has reached AGE.THRESHOLD
   Full cover          CTRL.FULL_EN is 1 and every byte of the block has been written
   ==================  ===================================================================

A reason holds for as long as its condition does, and the oldest block that
it names is selected as soon as the flush engine can take a block. The
capacity reason therefore flushes the oldest collecting block once a 31st
block collects (a 60th in ``pwc_e64``), also when the engine is busy at that
moment, and it ends when 30 blocks (59) collect again.

While blocks that an open flush command covers are collecting, a probe hit
outside the command takes at most every other selection. A selection that
takes a probe-hit block that the command does not cover leaves the next
selection to the command, which takes its oldest collecting block even
though probe-hit blocks collect. The command covers only blocks allocated
before any other block that collects while it is open, so the oldest
probe-hit block is one of the command's whenever a probe hits any of them,
and that selection serves both. At most one probe-hit block outside the
command is therefore selected ahead of each block of the command. A
probe-hit block waits behind one command block for each probe-hit block
ahead of it and one more, and behind a single one when no other waits.
Release 1.0
ranked a probe hit first at every selection, so a command could wait
without bound under steady probe hits.

From release 1.3.1 on, CTRL.PROBE_FIRST chooses between the two orders. With 0,
its reset value, the order is the one above. With 1, a probe-hit block ranks
first at every selection, as in release 1.0: the command takes no turn, and
its blocks wait for as long as probe hits keep naming other collecting
blocks. The bit reaches the core with CTRL and AGE and takes effect within
the time that section 8 states for them, counted to the ``clk_core`` edge at
which the command's turn is cleared: every selection after that edge ranks
probe hits first, also when a probe-hit selection had given the next
selection to the command just before. The turn stays clear while the bit is
1. When the bit returns to 0, the next probe-hit selection during a command
gives the command its turn again. The other reasons and their order, and the
start of the clean sweep once the command's last block has left, are the
same with either value.

The age of a block counts the ticks of a free-running tick that comes every
16 ``clk_core`` cycles. It is 0 when the first beat of the block takes its
tracker entry and stops at 255, so a block is due for age more than
(THRESHOLD - 1) x 16 and at most THRESHOLD x 16 cycles after it takes the
entry. With the write queue empty, the entry is taken at the fourth edge
after the beat is accepted. A THRESHOLD of 0 makes every collecting block
due at once.

A block that is flushing takes no more writes. A later beat to the same
block starts a new copy of the block in the tracker, and the two leave in
the order of their first beats. The capacity reason keeps tracker entries
free ahead of new blocks, so a partly covered block may be written back
while no other reason holds. When a block is not fully covered, its old
contents are fetched with a fill request of kind 0, and the bytes that no
beat wrote are taken from the fill data.

Without contention, which means no intake traffic, no other flush, wb_ready
high and fill data beginning 4 cycles after the fill request is taken and
continuing one beat a cycle, the last beat of the writeback packet is
accepted at most 48 cycles after the flush is requested. The request is the
edge at which the probe response's P2 stage is loaded for a probe hit, the
edge that makes the block fully covered, the one after the edge at which
the covering beat takes its entry, for a full-cover flush, and the edge at
which the core takes the command for a flush command.

5 Probes
========

``probe_ready`` is high whenever the core domain is out of reset, so a probe
is never held. A probe accepted at edge ``t`` is answered by
``probe_rsp_valid`` high for exactly the cycle that ends at edge ``t + 4``,
one response per probe, in probe order. ``probe_rsp_hit`` is 1 exactly when
the coalescer holds a beat of the block that was accepted before edge ``t``
and whose writeback packet has not had its last beat accepted at or before
edge ``t``. This counts beats in the write queue, in the write lookup
stages and in the tracker, whether the block is collecting or flushing. A
beat accepted at edge ``t`` itself is ordered after the probe and does not
count.

A hit flushes every copy of the block that is still collecting and every
queued beat of the block, so that each of those beats leaves in a writeback
packet. A probe miss means that every beat of the block accepted before edge
``t`` is already in memory. A hit block may leave as more than one
packet, one for each copy, so the slice reads a block that was hit only
after a later probe of it misses.

6 Fill and writeback
====================

The coalescer has at most one fill request outstanding. A fill of kind 0
returns 16 beats of the block, beat 0 first, with ``fill_last`` on the
sixteenth. A fill of kind 1 returns one beat holding the metadata line in
bits 63:0, with ``fill_last`` high. Fill data is decompressed.

A writeback packet of kind 0 is one block with ``wb_code`` giving its format
(section 7), 16, 8 or 4 beats long. A packet of kind 1 is one metadata line
in one beat, ``wb_data[63:0]`` holding the line and ``wb_data[127:64]`` zero.
Address, kind and code are constant across a packet, and ``wb_last`` marks
its last beat. Packets do not interleave.

A fill request of a block is issued only after every older copy of the
block has had the last beat of its writeback packet accepted, and a fill
request of a metadata line only after the writeback beat of any dirty copy
of that line has been accepted. The slice returns, for a fill accepted after
that beat, the data written, decompressed with the code of that packet.

The compression codes of the blocks are kept in metadata lines of 16 codes,
the line of a block being its address ``[26:4]`` and its slot ``[3:0]``,
slot s in bits 4s + 3 to 4s of the line. The
coalescer caches them in 256 sets of four ways, the set being block address
``[11:4]``. Each block writeback packet updates the code of its block, and
the updates of one set apply in the order of their packets. An update of a
line that the set holds is a hit and shows at no port. An update that
misses fills the line with a fill of kind 1 into the lowest-numbered empty
way, and when the set is full, into the victim way, whose line leaves first
as a writeback of kind 1 if it is dirty. Every update leaves its line
dirty, and the flush command makes every line clean. A core reset empties
every set.

The victim way follows a tree pseudo-LRU of three bits ``b0``, ``b1`` and
``b2`` for each set, which are 0 after a core reset. The victim is way
``b1`` when ``b0`` is 0 and way ``2 + b2`` when ``b0`` is 1. Each update,
by hit or by fill, sets the bits as the table gives for its way and leaves
the bit marked .. as it was. Nothing else changes them.

.. table:: Pseudo-LRU bits after an update

   ===========  ====  ====  ====
   Way updated  b0    b1    b2
   ===========  ====  ====  ====
   0            1     1     ..
   1            1     0     ..
   2            0     ..    1
   3            0     ..    0
   ===========  ====  ====  ====

A flush access that is refused on eight consecutive edges makes the intake
yield to it at each following edge until the access is taken. An edge at
which a packet read takes a bank starts the count of a fill merge again.
While a block fill arrives, the oldest fill beat waiting for its bank also
takes the bank ahead of the intake once the intake has waited for a free
entry, under the conditions of *Partial-write coalescer: specification*,
section 3.5. While consecutive write beats fall in one bank, the intake
takes that bank at no two consecutive edges, the write of its
read-merge-write counting, if a flush access waits for it, so a burst of
writes into one bank gives every other edge to the flush engine. A flush access is never placed between the read and the
write of a read-merge-write.

7 Compression
=============

The block is written back in one of three formats. For each channel ``c``
the minimum ``min_c`` and maximum ``max_c`` over the 64 pixels are formed,
and the range is the largest ``max_c - min_c`` over the four channels.

.. table:: Codes

   ====  ============  =========  ========  ======================================
   Code  Format        Bytes      Beats     Condition
   ====  ============  =========  ========  ======================================
   0     Raw           256        16        Range over 7, or CTRL.COMPRESS_EN is 0
   1     Delta, 1 bit  64         4         Range at most 1
   2     Delta, 3 bit  128        8         Range from 2 to 7
   ====  ============  =========  ========  ======================================

A raw packet carries beat ``b`` of the block as its beat ``b``. A packed
packet is a bit stream ``S`` of 512 or 1,024 bits, whose bit ``i`` is
``wb_data[i mod 128]`` of beat ``i / 128``. Bits ``8c + 7`` to ``8c`` of
``S`` hold ``min_c``. For pixel ``p`` and channel ``c`` the delta
``v(p, c) - min_c`` occupies ``w`` bits, least significant first, starting
at bit ``32 + (4p + c) w``, where ``w`` is 1 or 3. The remaining bits, 224
for code 1 and 224 for code 2, are zero.

8 Registers
===========

The registers are 32 bits wide at byte addresses on ``apb_paddr``. Bits that
a register does not define read 0 and ignore writes. An access to any other
address ends with ``apb_pslverr`` high, and a read of it returns 0.

CTRL bit 3 read 0 and ignored writes in releases 1.0, 1.1, 1.2.1 and 1.3 and
in the grade ``pwc_1g2``, and still does there. Releases 1.3.1 to 1.7
give it a meaning, PROBE_FIRST. A driver must write 0 to it unless it wants
the strict probe order: a driver that writes ones to undefined bits (CTRL =
0xFFFFFFFF, say) sets the strict order, and its wait for BUSY then has no
bound under steady probe hits.

.. table:: Register map

   =======  ==========  ======  =====  ========  =====================================================
   Address  Name        Access  Bits   Reset     Meaning
   =======  ==========  ======  =====  ========  =====================================================
   0x000    CTRL        RW      0      1         COMPRESS_EN, packed formats allowed
   ..       ..          ..      1      1         FULL_EN, flush a block when fully covered
   ..       ..          ..      2      0         AGE_EN, flush a block by age
   ..       ..          ..      3      0         PROBE_FIRST, a probe-hit block ranks first at every flush
                                                 selection (from release 1.3.1 on, section 4)
   0x004    AGE         RW      7:0    0x10      THRESHOLD, in units of 16 clk_core cycles
   0x008    FLUSH       WO      0      ..        Write 1 to flush every held block and metadata line
   0x00C    STATUS      RO      0      0         BUSY, a flush command is in progress
   ..       ..          ..      1      ..        CORE_RESET, the core domain is in reset
   ..       ..          ..      2      0         ABORTED, set when a core reset ends a command, cleared when a FLUSH
                                                 write issues one
   0x010    BEATS       RO      31:0   0         Write beats accepted
   0x014    BLOCKS      RO      31:0   0         Block writeback packets completed
   0x018    PROBES      RO      31:0   0         Probes accepted
   0x01C    PROBE_HITS  RO      31:0   0         Probes answered with a hit
   0x020    FILLS       RO      31:0   0         Block fill requests accepted
   0x024    META_MISS   RO      31:0   0         Metadata cache misses
   0x028    META_EVICT  RO      31:0   0         Metadata line writebacks
   =======  ==========  ======  =====  ========  =====================================================

Every access but a counter read that is not refused ends in the access
phase's first cycle. Outside a core reset, a write of STATUS or a counter
and a read of FLUSH end without ``apb_pslverr`` and change nothing, and
FLUSH reads 0. The values of CTRL and AGE are held on the APB side and sent to the core after every write and after
either reset ends, so a read returns what was written. The core uses a new
value at most 8 clk_core cycles plus 3 clk_apb cycles after the write.

The counters are 32 bits, wrap, count in the core domain and are cleared by
a core reset only. A counter read takes a snapshot of all seven counters in
the core and returns one of them. It is timed from edge ``A``, the clk_apb
edge that ends its setup phase, and from ``S``, the second clk_core edge
after ``A``. The snapshot holds the counts after edge ``S``, and the read
ends in its fifth access cycle, with ``apb_pready`` sampled high at edge
``A + 5``. An access whose setup phase ends before the third clk_apb edge
after ``rst_apb_n`` rises is decided at that edge, which is then its ``A``. The table
gives, for each counter, the last clk_core edge whose events the value
includes.

.. table:: Counter snapshot

   ==========  ==========================================================  ===============
   Counter     Events                                                      Up to edge
   ==========  ==========================================================  ===============
   BEATS       Write beats accepted                                        S - 2
   BLOCKS      Last beats of block packets accepted                        S - 2
   PROBES      Probes accepted                                             S - 2
   PROBE_HITS  Probe responses with probe_rsp_hit, at the edge that ends   S - 1
               the response cycle
   FILLS       Fill requests of kind 0 accepted                            S - 2
   META_MISS   Metadata misses, from the fill requests of kind 1 accepted  ..
               up to edge S + 1 to one more than those accepted up to S
   META_EVICT  Writeback beats of kind 1 accepted                          S - 3
   ==========  ==========================================================  ===============

These edges follow from the toggle handshake. At ``A`` the register side
toggles the request, which the two-stage synchronizer on clk_core takes at
the first and second clk_core edges after ``A``. The core loads the snapshot
at ``S + 1`` from the counts after ``S`` and toggles the acknowledge. Each
event reaches its counter through one register in its unit and one in the
crossings unit, two edges in all, so edge ``S - 2`` is the last clk_core
edge before ``A``. A probe response is counted from the register that drives
it, one edge earlier, and a line writeback from the registered beat
acceptance, one edge later. A miss is counted when the metadata cache
decides it, at least three edges before its line fill request can be
accepted, and the cache decides the next update only once the present one
is written or its line fill request has been accepted. As clk_core runs ten
times as fast as clk_apb, ``S + 1`` lies at most 3 ns after ``A`` whatever
the phase of the clocks, so the acknowledge is stable at least 6 ns before
edge ``A + 1``. It passes the two-stage synchronizer on clk_apb at ``A + 1``
and ``A + 2``, is registered at ``A + 3``, and the read data at ``A + 4``.
When ``A`` falls within the setup and hold window of the first clk_core
stage, the request may be taken one edge late, which moves ``S`` and every
edge of the table one clk_core edge later and leaves the clk_apb timing as
it is. A simulation without delays always takes it at the first edge.

A counter read ends with ``apb_pslverr`` when the core reset meets it. The
register side sees ``rst_core_n`` through a two-stage synchronizer on
clk_apb and one more register, so the read is refused in its first access
cycle when ``rst_core_n`` was low at any time between edges ``A - 3`` and
``A - 1``. STATUS.CORE_RESET reads 1 in exactly these cases. A read that is
not refused returns its snapshot when ``rst_core_n`` stays high until edge
``A + 2``, by which the acknowledge has passed its synchronizer. When
``rst_core_n`` falls after ``A - 1`` and before ``A + 2``, the crossing is
cleared, the acknowledge is lost, and the read ends with ``apb_pslverr``
three clk_apb edges after the first clk_apb edge that follows the fall. A
counter read that ends with ``apb_pslverr`` returns 0. An APB reset ends a
counter read like any other access.

A write of 1 to FLUSH issues the flush command and sets BUSY in the same
edge that ends the access, so a STATUS read in the next transfer shows BUSY.
The command covers every beat accepted on ``wr_*`` before the core takes
it, and so every beat accepted before the FLUSH access ends. Each such beat
is written back, then every dirty metadata line is written back, and BUSY
clears after the last beat of these writebacks is accepted. A FLUSH write
while BUSY is 1 ends with ``apb_pslverr``, whatever its data, and issues
nothing. A write of 0 to FLUSH while BUSY is 0 does nothing. The core takes
the command at the fourth clk_core edge after the clk_apb edge that ends
the FLUSH access, one later when the synchronizer takes the toggle late.

BUSY clears at most 8,936 ``clk_core`` cycles after the core takes the
command in ``pwc``, and at most 11,604 in ``pwc_e64``, however the probes hit, when the slice answers each fill request
4 cycles after it is accepted, holds ``wb_ready`` high and writes only the
beats that open the blocks it probes, and when CTRL.PROBE_FIRST is 0 in the
core for the whole command: left at its reset value or written 0 at least 8
``clk_core`` cycles plus 3 ``clk_apb`` cycles before the FLUSH write, and
not written 1 before BUSY clears. With PROBE_FIRST at 1 at any time in that
span, BUSY has no bound under steady probe hits, as in release 1.0. *Partial-write coalescer:
specification*, section 8, derives this bound, so driver code that polls
BUSY needs no time-out shorter than it. A driver of ``pwc_e64`` that times
out at ``pwc``'s 8,936 cycles would abandon commands that end legally. In
release 1.0 BUSY had no such bound.

9 Resets
========

Each reset asserts asynchronously and is released through a two-stage
synchronizer in its own domain. Either reset must be held low for at least
50 ns, which covers the other domain's synchronizer (3 clk_apb periods at
most) with margin, and both may be asserted in any order and overlap.

.. table:: Reset of one domain alone

   ===========  =======================================================================================
   Reset        Effect
   ===========  =======================================================================================
   rst_core_n   Discards every held beat, block, fill and writeback in progress, the metadata cache and
                the counters. wr_ready, fill_ready, probe_ready, fill_req_valid, wb_valid and
                probe_rsp_valid fall with the reset and stay low while it is low. The readies are low at
                the first four clk_core edges after rst_core_n rises and high at the fifth, at which a
                transfer can take place. The metadata
                tags are cleared over 256 cycles after release,
                and code updates wait for that. On the APB side, STATUS.CORE_RESET reads 1, a counter read
                or FLUSH write ends with apb_pslverr, a flush command in progress ends with BUSY cleared and
                ABORTED set, and CTRL and AGE are sent again once the core is running. CTRL and AGE are
                in use again at most 3 clk_apb plus 8 clk_core cycles after rst_core_n rises, and until
                then the core uses their reset values. A command whose last
                writeback beat was accepted before the reset, with only its done report crossing, may end
                with ABORTED clear.
   rst_apb_n    CTRL, AGE and STATUS return to their reset values and apb_pready falls while the reset is low.
                The core returns to the reset values of CTRL and AGE, finishes the flushes it has started but
                reports no completion for a command in progress, and keeps its blocks and counters.
   ===========  =======================================================================================

The slice resets its ends of the ``clk_core`` links with ``rst_core_n``, so
fill beats and writeback beats owed at a core reset are dropped at both
ends. After either reset the first access in any cycle is handled normally:
the port simply does not accept it until its ready rises.

10 Meeting requests
===================

The table gives the outcome wherever two requests can meet on one address or
resource.

.. table:: Outcomes of meeting requests

   ===============================================  =================================================================
   Case                                             Outcome
   ===============================================  =================================================================
   Write and probe of one block at one edge         The write is ordered after the probe and is not counted for its hit
   Write to a block that is flushing                A new copy of the block is started, leaving after the first
   Probe hit on a flushing block                    Hit, and every collecting copy of the block is flushed as well
   Probe of a block whose only beat is queued       Hit, and the block is flushed once the beat is in the tracker
   Fill and writeback of one block                  The fill waits until every older copy's last beat is taken
   Metadata line fill against its dirty victim      The line fill waits until the victim's writeback beat is taken
   Code update of a line that is being filled       The update waits for the fill and applies to the filled line
   APB access during a core reset                   CTRL, AGE, STATUS end normally, counters and FLUSH with pslverr
   FLUSH write during a core reset                  Ends with pslverr and issues nothing
   Two flush reasons on one block                   One writeback, the highest reason counts
   Probe and flush command at one edge              Both hold, the block is written back once
   Flush command and probe hits on other blocks     Selections alternate while both wait: a probe-hit block outside
                                                    the command, then the command's oldest block (section 4)
   FLUSH taken while the core still runs a command  The core restarts the command, which then covers the blocks of
   (after an APB reset cleared BUSY)                both, and reports one end when both are done
   Order of packets of different blocks             Free, except that copies of one block leave in order
   ===============================================  =================================================================
