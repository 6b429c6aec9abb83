.. ============================================================================
.. plan.rst  Specification of the partial-write coalescer
.. ============================================================================

==============================================
Partial-write coalescer: specification
==============================================

1 Design
========

The coalescer ``pwc`` collects partial render-target writes of one L2 slice,
holds them per 256-byte block, merges a partly covered block with its old
contents, compresses the block and writes it back to the slice. It is one
flat level on ASAP7 at 1.0 GHz, with 18 SRAM macros and about 50,000
standard-cell instances. Its ports, registers and the order of meeting
requests are given in the companion document *Partial-write coalescer:
interface*, which the testbench is written from. This document gives the
units, pipelines, memories, clocks, floorplan and budgets.

The sizing parameter ``ENTRIES`` is the number of tracker entries. It may
lie from 32 to 64, and the staging and mask memories hold 64 entries in
every case. It is 48 at the first synthesis, and section 9 records the
value chosen from the placed instance count.

This document describes release 1.7, the delivered block: release 1.1's
command turn (section 3.4), release 1.3.1's strict probe order (section 14)
and the rate mends of releases 1.5 to 1.7 in sections 3.4 to 3.6, built
from synthesis as section 16 gives. Where an earlier release differs, the
section names it.

2 Units
=======

The units follow the data from the west edge through staging to the encoder
and back to the west edge. Each is one module with its own clock gate.

.. table:: Units

   ===========  ===============  ===================================================================
   Unit         Module           Contents
   ===========  ===============  ===================================================================
   Intake       pwc_intake       Port registers, 8-entry beat queue, queue compare for probes
   Tracker      pwc_tracker      ENTRIES tags, states, beat flags, ages, write and probe lookups,
                                 age order, flush selection
   Staging      pwc_staging      Bank controller, 8 data and 4 mask macros, read muxes, byte merge,
                                 merged-row registers
   Flush        pwc_flush        Three-block flush engine, fill request, pass 1 and pass 2
   Encoder      pwc_encoder      Channel minimum and maximum, code choice, deltas, packing shifter
   Metadata     pwc_meta         4-way 256-set code cache, tag sweep, code updates, line fills,
                                 victim and clean writebacks
   Writeback    pwc_wb           Writeback port, block and line packets, ten-entry skid buffer 
   Registers    pwc_apb          APB3 slave, CTRL, AGE, FLUSH, STATUS
   Crossings    pwc_cdc          Configuration, command and counter crossings, counters
   Wrappers     pwc_sram_256x64  fakeram_256x64
   ..           pwc_sram_64x64m  fakeregfile_64x64, one read and one masked write port
   ..           pwc_sram_256x34  fakeram7_256x34
   ..           pwc_icg          ICG cell, test enable on scan_en
   ..           pwc_sync         Two-stage synchronizer
   ..           pwc_reset_sync   Reset synchronizer, asynchronous assert, bypassed by scan_mode
   ===========  ===============  ===================================================================

3 Pipelines
===========

3.1 Write path
--------------

The write path has four stages. I0 takes a beat from the queue head. I1
compares its block address with every collecting entry and with the
allocation in I2, and registers the hit vector. I2 encodes the hit or
allocates the lowest free entry, computes the bank (beat ``[1:0]``) and the
row (entry, beat ``[3:2]``), and issues the bank access at the edge that
ends I2. In I3 the macro read, the bank mux and the byte merge reach the
merged-row register, and the merged row is the bank's write data at the
edge that ends I3. A read-merge-write holds its bank on these two
consecutive edges, so the next read of that bank is at the edge after.

A beat that has not been written since its entry was allocated, or whose
mask is full, needs no read and takes a single edge. The mask macro of the
bank is read with the data, the beat's mask bits are written at the edge
that ends I3, and the merged mask gives the beat's full flag, which returns
to the tracker. The tracker keeps a touched and a full flag for each beat
of each entry.

An accepted beat waits one cycle in the port register and then takes a
queue slot, which it keeps until I2 writes it. The queue's two last free
slots serve as the skid buffer of the registered ``wr_ready``. Every beat
accepted before a probe's edge therefore lies in one of the eight compared
queue slots or in an entry.

3.2 Probe path
--------------

P0 registers the probe at the port. P1 compares its address with every
valid entry, with the eight queue slots and with the beats in I1 and I2, and
registers the match vectors. P2 reduces them to the hit, raises the probe
flush request of every matching collecting entry, and marks every matching
beat that has no entry yet, so that its entry is flushed once the beat is
written. P3 drives ``probe_rsp_valid`` and ``probe_rsp_hit`` from registers.

3.3 Entry states
----------------

An entry is free, collecting or flushing. It is allocated collecting, takes
writes, and turns flushing when the flush engine selects it. It returns to
free when the last beat of its writeback packet is accepted at the port, so
a probe hits it until then. Each collecting entry has a flush request flag
for each reason, and an age counter that counts 16-cycle ticks and stops at
255. The tracker keeps the age order of the entries as a matrix.

The tracker also counts its collecting entries. While more than
``ENTRIES - 5`` are collecting, it requests the oldest collecting entry for
capacity, so that five entries stay free or flushing and a new block finds a
free entry without waiting for a flush to start. The request is registered
from the count of the next edge, and section 8 derives the five.

The flush command marks every valid entry and every beat in the queue, I1
and I2 at the edge at which the core takes it. When every marked block has
been written back, the command waits until the code updates that the flush
unit's queue holds at that edge, four at most, have passed to the metadata
cache. The metadata cache then applies the updates in its own queue, also
four at most, writes back every dirty line and marks it clean, and the
command ends. Updates that arrive later wait until the sweep has ended. In
release 1.0 the command waited for the flush unit's queue to be empty,
which steady probe hits could prevent.

3.4 Flush engine
----------------

The engine holds three blocks: one in pass 1, one choosing its code, and one
in pass 2, so each pass can start a new block every 16 cycles. Selection
takes the highest-priority requested collecting entry, oldest first, while
the previous block is still in pass 1. Pass 1 of an entry starts only when
no write to that entry is left in I2 or I3.

The command's turn is one register in the tracker. A selection sets it when
it takes a probe-hit entry while command entries collect and no collecting
command entry has a probe request, and every other selection clears it.
While it is set, the probe requests are masked at the selection, so the
command's oldest entry is taken next. Once the last entry of the command has
left, the command counts down the updates that the flush unit's queue holds
at that edge in a 3-bit register, and then starts the metadata clean sweep. Release
1.1 adds these registers and their gates to the routed layout of release
1.0 as a functional ECO.

Pass 1 reads the 16 beats with their masks. For a block that is not fully
covered it needs the fill, whose request is held while an older copy of the
block has not left. The request is issued when pass 1 takes the block, or
earlier, once no write to the block is left in I2 or I3 and while the
previous block is still in pass 1, once that block's own
fill has been requested and answered in full, no other block waits for
pass 2 and no metadata line fill waits. The fill of the next block then
overlaps the end of the previous pass 1, and its beats are certain to be
taken because that pass 1 depends only on the banks. A second early
request serves a selected block that waits while both places of the block
queue hold finished blocks and every code update place is taken. It is made
once a metadata line fill has ended since the last update was passed on,
while pass 2 is idle with room in the encoder and no line request or flush
command is open. The metadata cache then frees a place at its next write
without the fill link, so the beats are certain to be taken, and they wait
in the fill slots meanwhile. Without it, blocks that each bring a line fill
followed each other 30 to 31 cycles apart instead of 27. A metadata line
fill request that has waited behind one block fill request goes ahead of
the next, because its code update holds up pass 2 and with it every later
block.

Fill beats wait in four slots, one for each bank, behind the fill port
register. The port is ready whenever the beat that it will hold at the next
edge can move into its bank's slot, a slot that pass 1 empties at this edge
counting as free, so ``fill_ready`` falls exactly while the port register
holds a block beat whose slot is taken. Pass 1 merges each fill beat under
the inverse of the stored mask into a beat that is not full, then writes the
beat back, and writes an untouched beat straight from the fill data. It
takes the oldest waiting beat whose bank is free, the beat in the port
register last unless it waits for its slot, so a filled block is merged in
the order that the banks allow rather than in beat order. While the port
takes block beats, or holds one that waits for its slot, the beat at the
head of this order is due, since the next beat of its bank stops the port
unless the slot empties first. A due beat can take its bank ahead of the
intake and pass 2 (section 3.5). Pass 1 accumulates each channel's minimum
and maximum. A fully covered block takes its beats in any bank order.

The code is chosen from the range in two cycles, and the code update is
handed to the metadata cache. Pass 2 reads the 16 beats in order, subtracts
the minimums, and the packing shifter emits 4, 8 or 16 beats to the
writeback unit. The last row of an 8-beat block completes two beats, and
the second waits in the encoder's pending register. The first row of a raw
block that follows passes through that register behind it, so the encoder
still takes one row a cycle.

3.5 Bank arbitration
--------------------

The four banks each take one access an edge. The intake has priority, but
never between the read and the write of a flush read-merge-write, and a
flush access is never placed between those of an intake read-merge-write.
A flush access refused on eight consecutive edges stalls the intake at I2
at each following edge at which its bank is not in the middle of a
read-merge-write, until the access is taken. Pass 2 comes before pass 1
among flush accesses, and an edge at which pass 2 takes a bank ends the
count of pass 1. While the intake does read-merge-writes, pass 1 can start
one only in the bank that the intake leaves, which pass 2 often needs as
well, so the two passes take turns there, and the turn must not make the
intake yield.

While the intake stays in one bank, which means that the beat in I1 falls
in the bank of the beat in I2 or I1 is empty, it takes that bank on no two
consecutive edges, the write of its read-merge-write counting, if a flush
access waits for the bank (pass 2's next read, or a bank that pass 1
offers). The flush access takes that edge, and the intake's beat waits for
it. Pass 2 and the fill beats are held to one bank at a time, while the
intake's beats can wait in the queue. Without this rule the intake's burst
into a freed entry kept pass 2 and the fill merges of one bank out for up
to nine edges, and blocks written twice in one bank, or in one bank and
then in the next, ran below their bounds (section 8). An intake that moves
between banks leaves edges to the flush engine anyway. A first form of the
rule that also acted there parted each beat's write from its
read-merge-write and lowered such streams by up to 17%.

A pass 1 read-merge-write holds its bank on the next edge too, so it is
not started in the bank of the beat in I2 or of the beat in I1 that follows
it, except when a refused flush makes the intake yield or the beat in I2
waits for a flush access by the rule above. Without this rule a
stream of overdrawn blocks lost one write cycle for each filled block. Pass
1 also avoids the bank that pass 2 reads next.

A due fill beat (section 3.4) is the exception to the orders above. It takes its
bank ahead of the intake and pass 2, and it may start a read-merge-write in
the bank of the beat in I2 or I1, whose write then waits one edge. Without
this, blocks written in one or two banks stopped the fill link for up to 6
edges a fill, because the intake's burst into a freed entry kept the fill
beats of those banks out. The rule holds only where the fill port bounds
the stream:

- The intake must have waited for a free tracker entry since the block fill
  before the present one was requested. An intake that never waits is the
  bound itself.
- Pass 2 keeps its bank while a block that has left pass 1 waits for it,
  since pass 2 is then the bound.
- The rule is off while the writeback port refused a beat at any edge of
  the present and the previous block fill interval, unless the fill link
  kept a block fill waiting (request refused or data not yet valid) on at
  least 6 edges more than that. A slow writeback port also fills the
  tracker, and due merges then only take edges from the intake. The margin
  of 6 was chosen from a sweep of streams under writeback back-pressure, in
  which it keeps every stream at or above release 1.5's rate
  (``runs/streams_1_6.rst``).

Every term of the due rule comes from registers, because it reaches the
intake's grant. The term of the intake's turn is a register of the banks
that the intake held at the last edge, ANDed with the banks of the beats in
I2 and I1, which are registers, and with the waiting flush access, which is
the bank compare that the forced turn already brings to the grant.

3.6 Metadata cache
------------------

Block address bits ``[26:12]`` form the tag, ``[11:4]`` the set and
``[3:0]`` the slot of the 4-bit code in the 64-bit line. Each way's codes
lie in one fakeram_256x64, and each fakeram7_256x34 holds two ways' valid,
dirty and tag bits (17 bits a way, way 0 low). Replacement is tree
pseudo-LRU in registers. A code update that misses takes a free way or the
pseudo-LRU victim, writes a dirty victim back as one beat, requests the
line, and applies the update to the filled line. The line fill waits until
the victim's beat is accepted at the port. The victim is read into its
register at the compare and offered at the edge that decides the miss, the
line is requested in the cycle after the victim's beat is accepted, and the
new code is merged into the line on its way to the macros. An update takes
5 cycles on a hit, 13 on a miss and 13 on a miss with a dirty victim at an
idle port, within the 16 cycles of a block, and the next update leaves the
queue at the write of the one before.

While an update waits for its line fill the macros are idle, so the next
update reads its set, compares and offers its victim then. It does so only
once the present line request has left the fill request port's register,
accepted by the slice, when it falls in another set and while no clean
sweep is requested, and at the write of the present update it goes on with
its way already chosen. Each line fill still waits for its own victim's
beat. Misses are counted at the compare, so at most one counted miss waits
for its line request, as META_MISS requires (interface, section 8). A
look-ahead that started once the fill unit had taken the request counted a
second miss while ``fill_req_ready`` held the first request at the port. A line beat enters only between packets, so without the
look-ahead the victims of a run of raw blocks came 17 cycles apart, and runs
of more than three raw blocks were bound by the metadata cache.

The writeback unit holds up to ten beats behind its output register. A
victim's line beat enters once no block packet is open at the port and goes
to the port ahead of any beats of the next packet that the unit holds, so it
never waits for packets still inside the unit. Each line beat and each
zero beat of a packed packet delays the block beats behind it by a port
cycle. After a packed block its zero beat and its line hold the first raw
block of a run two places back, and each raw block's line adds one, so the
last of ``r`` raw blocks flows with ``r + 1`` beats held. While a line waits,
a block beat needs a free place, and the last place is kept for the line.
The ten places therefore carry ``r + 3 <= 10``, runs of up to seven raw
blocks between packed blocks, without losing a cycle of pass 2. Pass 2 reads
one row a cycle, as the intake writes, so a cycle lost there is never
regained.

A stream in which every raw block evicts a dirty line runs at 16 packet
beats and one line beat a block, 941 beats per kcycle. Streams of 4-beat or
8-beat packets run at one beat a cycle, and so do streams that mix them with
runs of raw blocks as the table gives, every block evicting a dirty line and
consecutive blocks in different metadata sets. Where consecutive blocks
fall in one set the look-ahead does not apply, and runs of up to three raw
blocks are carried (four lost 328 to 488 edges of pass 2 in 20,000 cycles).
The table gives the runs, measured at 35 entries over 20,000 cycles after
12,000 of warm-up.

.. table:: Runs of raw blocks over dirty sets (run pass2_runs)

   ============  =================  ============  ===============================================
   Packed block  Port has room for  Carried       Longer runs
   ============  =================  ============  ===============================================
   4 beats       ``r <= 11``        ``r <= 7``    Bound by the writeback unit's ten places. Eight
                                                  were carried in the phase measured, and nine to
                                                  eleven lost 165 to 408 edges of pass 2 in 20,000
                                                  cycles
   8 beats       ``r <= 7``         ``r <= 7``    Bound by the port (eight lost 184 edges)
   ============  =================  ============  ===============================================

After the core reset the metadata cache clears every tag in 256 cycles, and
updates wait until then.

4 Unit boundaries
=================

The core units talk to the metadata cache and the crossings over the
signals below. All are synchronous to ``clk_core``, and a valid/ready pair
transfers at an edge where both are high.

.. table:: Metadata cache boundary

   ================  ====  =====  ========================================================
   Signal            Dir   Width  Meaning
   ================  ====  =====  ========================================================
   upd_valid         in    1      Code update offered
   upd_ready         out   1      Code update taken
   upd_addr          in    27     Block address
   upd_code          in    4      New code
   line_req_valid    out   1      Line fill request offered
   line_req_ready    in    1      Line fill request taken by the fill request port
   line_req_addr     out   23     Line address, block address bits 26:4
   line_fill_valid   in    1      Line fill beat, never held
   line_fill_data    in    64     Line
   victim_valid      out   1      Dirty line offered for writeback
   victim_ready      in    1      Taken by the writeback unit
   victim_addr       out   23     Line address
   victim_data       out   64     Line
   victim_done       in    1      The line's beat was accepted at the writeback port
   clean_start       in    1      Pulse: write back every dirty line after the updates queued at the pulse
   clean_busy        out   1      High from clean_start until the last line is accepted
   sweep_busy        out   1      Tag sweep after reset in progress
   count_miss        out   1      Pulse for each miss
   count_evict       out   1      Pulse for each line written back
   ================  ====  =====  ========================================================

The crossings unit presents the configuration and the flush command in the
core domain, and takes the command's end and the counter increments.

.. table:: Crossings boundary, core side

   ===================  ====  =====  ======================================================
   Signal               Dir   Width  Meaning
   ===================  ====  =====  ======================================================
   cfg_compress_en      out   1      CTRL.COMPRESS_EN
   cfg_full_en          out   1      CTRL.FULL_EN
   cfg_age_en           out   1      CTRL.AGE_EN
   cfg_age_threshold    out   8      AGE.THRESHOLD
   cmd_flush            out   1      Pulse: the flush command reached the core
   cmd_done             in    1      Pulse: the command's last writeback beat was accepted
   count_beat           in    1      Pulse: write beat accepted
   count_block          in    1      Pulse: block packet's last beat accepted
   count_probe          in    1      Pulse: probe accepted
   count_probe_hit      in    1      Pulse: probe answered hit
   count_fill           in    1      Pulse: block fill request accepted
   count_meta_miss      in    1      Pulse: metadata miss
   count_meta_evict     in    1      Pulse: metadata line written back
   ===================  ====  =====  ======================================================

The crossings unit drops a ``cmd_done`` that comes while no command is open,
which is how a command in progress at an APB reset ends unreported.

The register unit and the crossings unit meet in the ``clk_apb`` domain
over the signals below.

.. table:: Crossings boundary, APB side

   ===================  ====  =====  ======================================================
   Signal               Dir   Width  Meaning (direction seen from pwc_cdc)
   ===================  ====  =====  ======================================================
   apb_ctrl             in    3      CTRL as held in pwc_apb
   apb_age              in    8      AGE.THRESHOLD as held in pwc_apb
   apb_cfg_write        in    1      Pulse: CTRL or AGE was written
   apb_flush            in    1      Pulse: a FLUSH write issued the command
   apb_flush_done       out   1      Pulse: the command ended in the core
   apb_flush_abort      out   1      Pulse: a core reset ended the open command
   apb_core_running     out   1      The core domain is out of reset, as seen on clk_apb
   apb_count_req        in    1      Pulse: a counter read starts
   apb_count_ack        out   1      Pulse: the snapshot is held and may be read
   apb_count_err        out   1      Pulse: a core reset ended the pending read
   apb_count_data       out   224    Snapshot, counter i in bits 32i+31:32i, in the
                                     order BEATS, BLOCKS, PROBES, PROBE_HITS, FILLS,
                                     META_MISS, META_EVICT
   ===================  ====  =====  ======================================================

5 Memories
==========

The 18 macros are the kit's fake memories, each behind a wrapper with a
behavioural model written here from the macro's pins, because the kit's
fakeregfile model has the wrong ports and its fakeram model ORs a write
into the old word.

.. table:: Memories

   ============================  =================  =====  ================  ============
   Use                           Macro              Count  Row               Size (um)
   ============================  =================  =====  ================  ============
   Staging data, lanes 0 to 7    fakeram_256x64     4      entry, beat[3:2]  16.72 x 42.0
   Staging data, lanes 8 to 15   fakeram_256x64     4      entry, beat[3:2]  16.72 x 42.0
   Byte masks, 4 beats x 16      fakeregfile_64x64  4      entry             8.36 x 28.0
   Metadata codes, one way each  fakeram_256x64     4      set               16.72 x 42.0
   Metadata tags, two ways each  fakeram7_256x34    2      set               8.93 x 42.0
   ============================  =================  =====  ================  ============

Bank ``k`` holds beats ``k``, ``k + 4``, ``k + 8`` and ``k + 12`` of every
entry. The mask macro of bank ``k`` holds, at row ``entry``, the masks of
those four beats, beat ``4j + k`` at bits ``16j + 15`` to ``16j``. The
macros total 10,113 um2. Their Liberty views are single-corner, so timing
derates them by 10%, and every figure resting on them is an estimate. The
256x128 shape is removed from the run-time copy of the platform, and an own
check fails on any reference to it in a netlist or placed design.

6 Clocks, resets and modes
==========================

``clk_core`` runs at 1.0 GHz and ``clk_apb`` at 100 MHz, asynchronous to
each other. Setup uncertainty is 30 ps and hold uncertainty 8 ps. Setup is
signed off at SS (0.63 V, 100 C), hold at SS and FF, with 5% OCV. The modes
are ``func`` and ``shift``. In ``shift`` both clocks run at 100 MHz,
``scan_en`` and ``scan_mode`` are 1, and each of the eight chains holds
flops of one clock, chains 0 to 6 of ``clk_core`` and chain 7 of
``clk_apb``.

Each reset asserts asynchronously and releases through a two-stage
synchronizer, which ``scan_mode`` bypasses. Every other flop resets
synchronously from a reset register of its unit, because no ASAP7 scan flop
has an asynchronous reset, and datapath registers have no reset. Every
handshake output is gated after its register by the synchronizer's output,
so a port stops accepting in the cycle the reset asserts.

Every crossing is reset at both ends when either domain resets, each domain
taking the other's reset through its own synchronizer. After either reset
ends the APB side sends CTRL and AGE again. The minimum reset length of
50 ns covers three clk_apb periods for the other domain's synchronizer, one
for the reset registers and one of margin.

There is a clock gate for each staging bank and one for each unit, built on
the kit's ICG cell with ``scan_en`` as test enable.

Each clock has one tree of LVT buffers without inverters, with sinks
clustered by 24 within 40 um and a skew limit of 25 ps, gated branches
balanced against free ones. Clock nets route on M4 to M7 and are timed at
M5's resistance, and the upper half of each tree is routed at double
spacing. Every memory clock pin is clocked ahead of the registers, because
a lead of 50 ps at SS shrinks to about 27 ps at FF against the memories'
50 ps hold. The tree builder is asked for a lead of 100 ps, which leaves at
least 40 ps at FF after repair. ``scan_en`` reaches every scan flop and
clock gate through its own buffer tree.

7 Floorplan
===========

The outline is a rectangle 1.6 times as tall as it is wide, with the long
edge west. The west edge carries every wide bus in the slice's pin order on
M4 and M6: addresses and handshakes at the north end, then byte lanes 0 to
15 from north to south, each lane grouping its write data, mask, fill data
and writeback bits. The south edge carries APB, scan, clocks and resets.
Signals route on M1 to M7, and M8 and M9 carry only power.

The staging macros of lanes 0 to 7 stand in the north half next to the west
port band, those of lanes 8 to 15 in the south half, so each lane reaches
its macro in all four banks within its half. The mask macros and the bank
controller lie between the halves, the flush engine and encoder east of
staging, and the metadata macros in a column against the east edge with
their pins facing west. Macros are placed R0 or mirrored about the x axis,
never rotated, so their M4 pins stay on horizontal tracks, and each sits so
that its pins fall on the M4 tracks, since otherwise the router reaches none
of them.

The outline was fixed at RTL freeze from the netlist of that RTL, whose
6,698.7 um2 of cells and 10,113.3 um2 of memories need a core of
31,721 um2 at 53%. The table gives the fixed outline.

.. table:: Outline

   ======  ==========  ===========  ==========
   Box     Width (um)  Height (um)  Area (um2)
   ======  ==========  ===========  ==========
   Core    140.022     226.530      31,719
   Die     144.281     230.850      33,307
   ======  ==========  ===========  ==========

The power grid has M1 and M2 rails, M5 straps 0.12 um wide and M6 straps
0.288 um wide at a 10.8 um pitch, M7 straps of 0.544 um at 10.8 um, and M8
and M9 straps of 1.6 um at 21.6 um. The M9 straps run the block's full
height and are its supply pins. A rail runs at most 5.4 um to the next M5
strap of its net, which at 3 W/mm2 drops under 1 mV on the rail pair, and
the M7 to M9 mesh carries the whole block current of about 150 mA. Each
memory gets M5 straps at a 2.16 um pitch over its M4 supply bars, eight
vias a bar for a macro's 6 mA. The static drop is at most 3% of the supply
on each rail.

8 Budgets
=========

The staging read-merge-write is the critical path: macro clock to
``rd_out`` (218 ps, 240 ps derated), bank select, byte merge and the same
bank's ``wd_in`` setup. Of the 1,000 ps cycle, 30 ps go to uncertainty,
240 ps to the access, 55 ps to the derated ``wd_in`` setup and about 25 ps to
OCV on the clock branches, which leaves about 650 ps for wires and logic.
The macros' inputs need 50 ps of hold at every corner.

Every data input is registered and every output driven by a register. The
register of each west port that meets a single register is placed in the
12 um port band at its pin's height, lane by lane as the pin order runs,
within 15 um of its pin, so the 400 ps and 500 ps budgets leave about
500 ps for the pin wire. The handshake inputs that enable many registers
(``wb_ready``, ``fill_valid``, ``fill_req_ready``) and the handshake outputs
gated by the core reset are left to placement. The table gives the worst
slack of each interface on the final layout, setup at SS and hold at FF,
from ``make port-timing`` (run ``signoff_rel``, the layout of
``route_ports`` rebuilt).

.. table:: Port slack by interface

   ================  ===========  ==========  ===========  ==========
   Interface         Input setup  Input hold  Output       Output
                     (ps)         (ps)        setup (ps)   hold (ps)
   ================  ===========  ==========  ===========  ==========
   Write             205.1        27.2        229.7        88.3
   Fill              45.4         34.4        149.8        106.0
   Fill request      210.3        38.1        129.3        69.0
   Writeback         37.6         42.9        142.3        61.4
   Probe             135.5        56.4        182.4        71.1
   Probe response    ..           ..          170.6        82.0
   APB               4,268.7      12.6        4,715.6      54.9
   ================  ===========  ==========  ===========  ==========

The two smallest input setup slacks are enable trees: ``fill_valid`` to the
fill port's data registers and ``wb_ready`` to the tracker's free list.

The flush latency budget is 48 cycles without contention: 1 cycle of
selection, 2 draining writes in flight, 1 for the fill request, 4 waiting
for fill data, 16 in pass 1, 2 choosing the code and 16 in pass 2 with 3 of
pipeline, 45 cycles in all.

Four single-port banks give four accesses a cycle. A stream of new fully
covered blocks at one beat a cycle takes one write a beat and two flush
reads a beat, three of the four accesses. Beats written twice, each second
write a read-merge-write, take three accesses for two beats at the intake.
An overdrawn block that needs a fill takes 48 intake accesses (16 writes and
16 read-merge-writes) and 48 flush accesses (16 fill merges and 16 pass 2
reads) in its 32 cycles, three of the four accesses.

The capacity request keeps ``S`` entries free or flushing. A block stays
flushing from its selection until its last writeback beat is accepted, which
is ``L`` cycles. While new blocks arrive every ``A`` cycles, ``L / A``
rounded up are flushing at once, and one more entry must be free when the
next block reaches I2, so ``S`` is ``L / A`` rounded up, plus one. The table
gives the two streams that set ``S``, with ``L`` the longest measured in a
simulation of each stream over 200 blocks or more on release 1.0's design.

.. table:: Capacity spare entries

   ===================================  ===  ===  =========  ====
   Stream                               A    L    Flushing   S
   ===================================  ===  ===  =========  ====
   Overdrawn blocks needing a fill      32   75   3          4
   New fully covered blocks, FULL_EN 0  16   57   4          5
   ===================================  ===  ===  =========  ====

``S`` is 5, which does not depend on ``ENTRIES``. With FULL_EN at 1, full
blocks are flushed when covered and the count stays far below the
threshold. A stream of partly covered blocks therefore keeps at most
``ENTRIES - 5`` of them collecting, 30 at 35 entries. With FULL_EN at 0 the
stream of new fully covered blocks was measured at 979 beats per kcycle,
because every block then waits for a capacity flush and pass 1 of a fully
covered block has no edge to spare (16 reads in 16 cycles).

A sustained stream of partly covered blocks, each written once in rotating
banks, needs a fill for every block, and its limit is the fill port rather
than the banks. At most one fill is outstanding, and between two block
fills the fill data link is idle for ``G = 1 + L`` cycles: one to load the
next request and the slice's latency ``L`` of 4. With ``n`` metadata line
fills for every block fill, each taking ``1 + G`` cycles of the link, the
stream runs at no more than

   R = 16 / (16 + G + n (1 + G))

beats a cycle. That is 762 beats per kcycle without metadata misses, 748
at the workload's 13 line fills in 197 block fills, and 593 when every
block misses with a dirty victim (n = 1). In the measured window,
which holds 197 block fills and 13 line fills for 3,200 beats, the bound is
3,200 / (197 x 21 + 13 x 6) = 759, and the window measured 754. The
rates run's streams of blocks written once at consecutive addresses, one
line fill in 16 block fills, run at the bound of 748 with block fills 21
cycles apart, 27 across a line fill. A stream whose blocks
are each written in ``b`` beats gets ``b`` beats for the same fill time, at
most ``b / (16 + G + n (1 + G))`` a cycle, 187 per kcycle for four beats a
block. A stream whose read-merge-writes fall in one or two banks is bound by
the lower of this bound and those banks', each read-merge-write taking its
bank for two edges. Blocks written once as the four beats of one bank, or
as the eight beats of two, reach the fill port's bound of 4 / 21 and 8 / 21
beats a cycle when their metadata lines are cached, with block fills 21
cycles apart, because a due fill beat takes its bank from the intake
(section 3.5). Blocks whose four beats of one bank are each written twice
are bound by that bank's 24 edges a block, 8 / 24 beats a cycle, and blocks
written as the four beats of one bank and then those of the next by the
fill port's 8 / 21. Both reach their bounds, because the intake gives a
waiting flush access every other edge of its bank (section 3.5). Blocks
whose beats of two banks are each written twice in a row, or written in
two passes, stay below those banks' 16 / 24 beats a cycle (571 to 615
against 667, *Partial-write coalescer: design review*, finding T19). The
table gives the bound and the measured figure. These streams are not among
those that the interleaved figure is held over.

.. table:: Partly covered stream

   ====================================  ==================  ========  ==========================
   Stream                                Bound (per kcycle)  Measured  Run
   ====================================  ==================  ========  ==========================
   Partly covered blocks, written once   748, 759 in window  754       signoff_1_5, workload    
   The same at consecutive addresses     748                 748       signoff_1_5, rates       
   Four beats of one bank, reused        190                 190       signoff_1_6, rates
   Eight beats of two banks, reused      381                 381       signoff_1_6, rates
   Every block a line fill, dirty sets   593                 593       signoff_1_6, rates
   Even beats, every block a line fill   296                 296       signoff_1_6, rates
   Four beats of one bank written twice  333                 333       pass2_rates
   Four beats of a bank, then the next   381                 380       pass2_rates
   ====================================  ==================  ========  ==========================

The flush command ends within a bound when every probe hits. Let ``N`` be
the blocks that the command covers: the 35 tracker entries at most, and one
more for each of the 8 beats that the write queue, I1 and I2 hold when the
core takes the command, since a beat keeps its queue slot until I2 writes
it. ``N`` is therefore 43 at most. The turn lets at most ``N`` probe-hit
blocks outside the command flush ahead of its last block, so at most ``2N``
blocks pass through the engine. Pass 1 of a block ends at most ``P = 16 + G
+ (1 + G) + 17 + 2 = 46`` cycles after the previous one: its 16 fill beats
after the link's gap ``G`` of 5 cycles, one metadata line fill of ``1 + G``
cycles, the wait of that line fill for its victim's beat behind an open
packet of 16 beats, and 2 edges that the write opening the next probe-hit
block can take from a bank. The last block leaves ``L = 48 + 44 = 92``
cycles after its pass 1 starts at most, where 44 cycles cover its pass 2
waiting for a free place in the update queues. The command then waits for
at most 8 updates, four in each queue, and each can miss in the metadata
cache and take 44 cycles behind a victim beat and a block fill, so ``C = 8 x
44 = 352``. The clean sweep reads 256 sets in 4 cycles each, writes each
set that held a dirty line in one more, and gives each of at most 1,024
dirty lines 3 cycles, so it takes ``S = 256 x 5 + 3 x 1,024 = 4,352``
cycles. Updates that arrive during the sweep wait, so once the eight places
of the two queues are taken no block starts pass 2, and at most ``9 x 16 =
144`` cycles of packets delay the sweep's victim beats (``W``). BUSY clears
``A = 40`` cycles later at most: a register before the done toggle, the
synchronizer, which can take the toggle one clk_apb edge late, and three
clk_apb edges. The command therefore ends within

   T = 2N P + L + C + S + W + A = 3,956 + 92 + 352 + 4,352 + 144 + 40 = 8,936 cycles

for a slice that answers fills in 4 cycles, holds ``wb_ready`` high and
writes only the beats that open the probed blocks. Other writes can take
more bank edges from the flush engine, which this bound does not cover.

A probe-hit block outside the command waits, besides the probe-hit blocks
ahead of it, behind one command block for each of those and one more, as
long as command blocks collect. The k-th probe-hit block to wait therefore
sees up to k command blocks selected after its hit. This reads the requirement that a
probe hit flushes its entry first as first ahead of the slice's read of the
block, with at most one command block ahead of each probe-hit selection;
the strict ranking of release 1.0 is what left BUSY without a bound. In
release 1.0 the clean sweep also waited for the flush unit's update queue
to empty, which probe-hit blocks could prevent. The table gives the bound
and the worst time measured with a probe hit on every probe.

.. table:: Flush command under probe hits

   ======================================  ==========  ==========  ============
   Figure                                  Bound       Measured    Run
   ======================================  ==========  ==========  ============
   Command time, probe hit on every probe  8,936       6,059       signoff_1_1
   ======================================  ==========  ==========  ============

9 Sizes
=======

The first synthesis of the whole RTL was counted at several values of
``ENTRIES``, synthesized at SS and taken through the placement flow with
scan flops, taps and timing repair. The table gives the counts, tap, fill
and decap cells excluded.

.. table:: Instance counts of the first synthesis

   =======  ================  ================
   ENTRIES  Synthesis cells   Placed instances
   =======  ================  ================
   32       43,681            ..
   34       44,974            49,441
   35       45,571            50,183
   36       45,996            50,997
   40       49,703            ..
   48       56,580            ..
   64       68,083            ..
   =======  ================  ================

Each entry adds about 780 placed instances, most of them in the tags,
compare arrays, beat flags, age counters and age matrix of the tracker.
``ENTRIES`` is set to 35, whose 50,183 placed instances come nearest the
planned 50,000. The memories still hold 64 entries.

The RTL was frozen at commit 6447ef7, after the capacity flush, the early
fill and its wait for writes in flight were added. Its netlist has 47,519
logic cells and 10,130 registers, and the final layout holds 57,497
instances with the scan flops, clock trees and repair buffers (tap, fill
and decap cells excluded). ``ENTRIES`` was not sized again, since its rule
applies to the first synthesis. After the freeze an RTL change needs a
reason from a report, a review or a failing test, written in its commit
and in the run records.

10 Verification
===============

The self-checking testbench drives the ports from a transaction-level
reference model of the slice's memory. It applies every accepted beat to a
golden image of memory, decodes every writeback packet into the slice's
memory, and holds the two equal for every block after each flush command.
The model also encodes the decoded block again and checks the packet bit
for bit, checks the code of every block against the metadata written back,
and checks each probe answer against the blocks held.

The sustained workload run prints the figures below, which the locked
limits hold as goals.

.. table:: Workload figures

   ==================================  =========  ===============================================
   Figure                              Bound      Measured over
   ==================================  =========  ===============================================
   interleaved_beats_per_kcycle        >= 1000    beats in different banks, rotating and
                                                  alternating, over overdrawn blocks and new fully
                                                  covered blocks, with no condition on the tracker
   same_bank_beats_per_kcycle          >= 500     beats in one bank, the same row among them
   probe_latency_cycles                <= 4       every probe of the run
   flush_latency_cycles                <= 48      every flush made without contention
   ==================================  =========  ===============================================

11 Protocol models
==================

The tracker's protocol is model-checked in two Murphi models kept in
``model/``, a message model of the ports and the slice's memory and a cycle
model of the write lookup, the probe pipeline and the flush engine. ``make
model`` runs them outside CI. Both hold the capacity request, scaled to one
spare entry of their two, and the fill of the selected block requested
during another block's pass 1. The models settled the rules below, which
the interface also states where they are seen at the ports. The
counterexample named with each rule is a directed test of the testbench.

11.1 Fills and copies of one block
----------------------------------

A block fill request waits until every older copy of the same block has had
the last beat of its writeback packet accepted. Waiting only for a packet
that has started is not enough, because a copy that has finished pass 1 may
wait for the writeback port behind another packet, and a fill accepted then
returns the block without that copy's bytes (murphi_fill_before_packet_start).

The fill of the selected block, when it is requested during another block's
pass 1, also waits until no write to the selected block is left in I2 or
I3. Such a write can complete the block's cover, after which pass 1 takes
the block as covered and merges no fill beat. The unused fill then holds
the fill slots and the fill port register, so the fill never ends and no
later block fill or line fill is requested (murphi_early_fill_before_drain).

The slice decompresses a block fill with the code of the packet that last
wrote the block. A metadata line fill waits until the writeback beat of its
victim has been accepted, as section 3.6 states.

11.2 Probe hit
--------------

The hit of a probe accepted at edge ``t`` is taken from the state after that
edge, as P1 sees it. A beat accepted at edge ``t`` waits in the write port
register until edge ``t + 1``, and P1 does not compare that register. The
beat is therefore ordered after the probe and does not count for the hit,
so a write and a probe of one block at one edge answer miss when nothing
else of the block is held, and a later flush writes the beat back. A beat
accepted at edge ``t - 1`` is in the queue when P1 compares and counts. The
first version of the cycle model had no port register and put the beat into
the queue at its acceptance edge, where P1 found it and answered hit. That
is the hazard the rule depends on (murphi_probe_same_edge_write).

A P1 match of the beat in I2 becomes, at P2, the flush request of the entry
that the beat hit or allocated at the edge that ends P1, because that entry
is not in the P1 match vector and the beat has left the stages that P2
marks (murphi_probe_during_allocation). A mark set by P2 on the beat in I2
at the edge at which the beat is written is applied to its entry at that
edge.

A hit tells the slice only that the block is held. The slice reads a block
that was hit after a later probe of it misses, since a hit block may leave
as more than one packet, one copy for each entry and queued beat
(murphi_read_after_first_packet).

11.3 Flush engine
-----------------

A write miss with every entry taken requests the oldest collecting entry.
When every entry is flushing, the beat waits in I2 without a request. The
wait of pass 1 for writes in I2 and I3 is tested in the cycles after the
selection edge, and a write already in I2 or I3 keeps its bank ahead of any
flush access (murphi_pass1_overtakes_write).

A beat needs a read-merge-write when its beat has been written since its
entry was allocated and the incoming mask is not full.

Code updates that reach the metadata cache while the flush command writes
back the dirty lines wait until that ends. The command ends when every beat
it covers has been written back, the code updates of those blocks have been
applied, and every line dirty at that point has had its writeback beat
accepted.

12 Speed grade pwc_1g2
======================

The grade ``pwc_1g2`` is the block of release 1.1 for the slice's 1.2 GHz
bin: the same RTL, testbench, memories, outline and pins, built from
synthesis with clk_core at 832 ps (1.202 GHz). The bin's limit is 833.3 ps
at most. The testbench counts time in 1 ps steps, so 833.3 ps would run as
834 ps (1.199 GHz), slower than the bin; 832 ps, half-periods of 416 ps,
is the nearest period at or below 833.3 ps that it represents exactly. At
that half-period no rising clk_apb edge (5,385 ps plus multiples of
10,030 ps in the testbench) falls in a clk_core step, as at 1.0 GHz.

Every bound that section 6 and the constraints count in core cycles
follows the 832 ps cycle: the reset inputs, the two clock crossings, and
the reset to the handshake outputs (1,282, 1,332 and 5,832 ps in func,
6,832 ps in shift). The port budgets stay in ps, and clk_apb and scan
shift stay at 100 MHz.

The flush command bound of section 8 keeps every term but ``A``, which is
the 40 ns of the clk_apb crossing: 48.08 cycles at 832 ps, 49 in whole
cycles. The bound at the grade's clock is

   T = 2N P + L + C + S + W + A = 3,956 + 92 + 352 + 4,352 + 144 + 49 = 8,945 cycles

and the grade's goal stays 8,936 cycles, the release 1.1 bound, which is
the smaller.

The memories' active power in the limits (4.8 mW per 256x64, 2.4 mW per
64x64, 3.6 mW per 256x34) is stated for 1.2 GHz, and is 0.16% higher at
832 ps. The grade's implementation plan gives the synthesis, threshold
voltage, clock tree and power grid choices.

13 Spare cells
==============

The level ``pwc_spare`` (release 1.3) carries spare cells, so that a fault
found after tape-out can be fixed by changing only metal and via masks.
Each of the 64 slices of the die holds one coalescer, and releases 1.0 and
1.1 have no spares, so every fix of their function needs new base masks.
Release 1.3 is the final layout of release 1.1 with spare groups added and
nothing else changed, except that release 1.1's eight unloaded tie buffers
(``_086052_`` to ``_086059_``) are removed with their tie cell, as in the
grade ``pwc_1g2`` (*Partial-write coalescer: design review*, finding 36).
Every other start cell keeps its place, and the ports, pins, pin order,
outline and clock tree stay as released. Fill gives way where a group
stands and keeps its names elsewhere. Only the gaps next to spares are
filled again, with filler of every flavour that the layout holds, SLVT
included. The function, testbench, clocks, modes and limits are those of
release 1.1. The grade ``pwc_1g2`` has no spares.

13.1 Groups
-----------

The spares come in identical groups of 19 cells, and each group is a
complete small kit for a fix, with a tie-high and a tie-low cell of its
own. Standard groups hold RVT cells. A group within 25 um Manhattan of a
cell on a path with less than 50 ps of setup slack at SS in release 1.1 is
a fast group, which holds SLVT cells in x2 and x4 strengths in six slots,
because a metal-only change can neither resize nor swap a cell. Where the
run record of release 1.3 shows too little slack for a fix in a region, the
cells on those paths can still be swapped in place to a faster flavour
before release 1.3 is taped out, because its base masks are new anyway. Release
1.3 as built swaps none, so its base equals release 1.1's but for the spares. The
table gives each slot, its master in either kind of group, and the tie net
that its inputs take.

.. table:: Spare group

   ========  ===================  ====================  =======
   Slot      Standard             Fast                  Inputs
   ========  ===================  ====================  =======
   inv_a     INVx1_ASAP7_75t_R    INVx1_ASAP7_75t_R     low
   inv_b     INVx1_ASAP7_75t_R    INVx2_ASAP7_75t_SL    low
   inv_c     INVx2_ASAP7_75t_R    INVx4_ASAP7_75t_SL    low
   buf_a     BUFx2_ASAP7_75t_R    BUFx2_ASAP7_75t_SL    low
   buf_b     BUFx4_ASAP7_75t_R    BUFx4_ASAP7_75t_SL    low
   nand2     NAND2x1_ASAP7_75t_R  NAND2x2_ASAP7_75t_SL  high
   nor2      NOR2x1_ASAP7_75t_R   NOR2x2_ASAP7_75t_SL   low
   nand3     NAND3x1_ASAP7_75t_R  NAND3x1_ASAP7_75t_R   high
   nor3      NOR3x1_ASAP7_75t_R   NOR3x1_ASAP7_75t_R    low
   aoi21     AOI21x1_ASAP7_75t_R  AOI21x1_ASAP7_75t_R   high
   oai21     OAI21x1_ASAP7_75t_R  OAI21x1_ASAP7_75t_R   low
   aoi22     AOI22x1_ASAP7_75t_R  AOI22x1_ASAP7_75t_R   high
   oai22     OAI22x1_ASAP7_75t_R  OAI22x1_ASAP7_75t_R   low
   xor2      XOR2x2_ASAP7_75t_R   XOR2x2_ASAP7_75t_R    low
   xnor2     XNOR2x2_ASAP7_75t_R  XNOR2x2_ASAP7_75t_R   low
   flop_a    SDFHx1_ASAP7_75t_R   SDFHx1_ASAP7_75t_R    low
   flop_b    SDFHx1_ASAP7_75t_R   SDFHx1_ASAP7_75t_R    low
   tie_high  TIEHIx1_ASAP7_75t_R  TIEHIx1_ASAP7_75t_R   ..
   tie_low   TIELOx1_ASAP7_75t_R  TIELOx1_ASAP7_75t_R   ..
   ========  ===================  ====================  =======

The kit has no multiplexer and no AND, OR or AO cell, so a fix is built
from inverting gates. The table gives the decomposition of typical fixes,
from which the mix is sized.

.. table:: Fixes built from a group

   ====================  ================================================
   Fix                   Spares used
   ====================  ================================================
   OR2                   NOR2, INV
   AND2                  NAND2, INV
   2:1 select            AOI22, two INV (select and output)
   AO21                  AOI21, INV
   OA21                  OAI21, INV
   OR of three inputs    NOR3, INV
   Added register        SDFH (QN only), INV
   Polarity              INV
   Drive                 BUF
   ====================  ================================================

Nearly every fix needs an inverter, so inverters are the most numerous
slot, three a group, and each two- and three-input gate is held once.
Release 1.1's netlist points the same way. Among its 58,065 placed cells
are 10,800 INVx1 and about 13,000 inverters in all, 10,126 scan flops,
about 7,400 buffers, 743 NOR2x1, 250 NAND2x1, 585 OAI21, 231 AOI21, 603
OAI22 and 91 AOI22. Its own patch, OR2x4 trees, NOR3 gates and four
registers (design review, finding S3), decomposes into NOR2, NOR3 and
inverters alone.

13.2 Grid
---------

Each group has one place on a regular grid over the standard-cell area.
The columns are found from the columns of tall macros (staging data,
metadata codes and tags). One column runs over the middle of each macro
column and one in the middle of each channel between macro columns, with
two in the wide centre channel and one in the port band. Rows are 21.6 um
(80 placement rows) apart. Places inside a macro halo are dropped, which
leaves 66 places. A group on each would make about 1,250 spares, 2.1% of
the placed cells and above the 2% ceiling, so places that no cell needs
are then dropped one at a time. A place is dropped only while every placed
standard cell keeps another place within 21.5 um Manhattan, which leaves
3.5 um for the spread of a group's own cells inside the 25 um reach.

The layout must meet these limits:

- Every placed standard cell lies within 25 um Manhattan of a complete
  group, measured to the group's farthest cell, because a fix is routed
  on that distance.
- Each channel between macro columns holds a group.
- The spares are 1 to 2% of the placed cells.

The number of groups and spares, the reach measured, and the leakage and
tie wire that the spares add are those of run ``spare_1_3``, given in the
run record of release 1.3.

13.3 Names and ties
-------------------

A spare is named ``spare_gNN_SLOT``, where ``NN`` is its group's number in
two digits from 00 and ``SLOT`` its slot (``spare_g07_nor2``). The tie nets
of a group are ``spare_gNN_low``, driven by pin L of ``spare_gNN_tie_low``,
and ``spare_gNN_high``, driven by pin H of ``spare_gNN_tie_high``. A frozen
exception can therefore name the spares by pattern where a check lists
them.

Every spare input is on its own group's tie net as the group table gives.
The NAND and AOI gates take tie-high and every other input tie-low, so a
NAND3 or NOR3 used for two inputs keeps its third input at the
non-controlling level. The flops have CLK, D, SI and SE on
``spare_gNN_low``, are on no scan chain and are no sink of ``clk_core``,
and the chain check lists them apart by name and tie. Every spare output
(Y, QN) is open.

13.4 Metal-only changes
-----------------------

A metal-only change is made by a scripted stage on a routed database with
spares. The stage maps the changed cones onto the kit's types by synthesis
with only those types allowed. Registers (SDFHx1) and repeaters (BUFx4)
stay as the change writes them. Each register, and each cell that the
change places in a named group, stands alone. The logic that feeds only a
register goes to that register's group, and every other cone to the
nearest group that can hold it. The stage reconnects the spare pins from
the tie nets to the change's nets, removes the wires of every net that it
touches, and routes those nets incrementally. It adds, moves, resizes and
removes no cell, fill included.

A spare flop that is used keeps the clock leaf that the change names, which
must be the leaf of the registers that the new one sits with, because a
leaf behind another unit's clock gate would miss their loads. It enters the
chain ahead of the nearest scan flop on that leaf, with the scan enable of
the flop that it then follows, and the stage fails when a used flop ends on
any other leaf. The stage records the spares it uses and those left, and
the list of those left is the hand-off's spare list for the next change.

14 Strict probe order (release 1.3.1)
=====================================

Release 1.1 bounds a flush command's wait by giving the command the
selection after a probe-hit block, and so reads "a probe hit flushes that
entry first" as a hit that is served within a bounded number of
selections. Which reading the slice wants is the driver's choice, so
release 1.3.1, the level ``pwc_metal``, makes it CTRL bit 3, PROBE_FIRST
(RW, reset 0). With 0, the flush order and the command bound (8,936 cycles,
section 8) are release 1.1's. With 1, a probe-hit block ranks first at every
selection, as in release 1.0, and a command's wait has no bound under steady
probe hits. Release 1.1's start of the clean sweep is kept either way. The
interface gives the register and the order, sections 4 and 8.

Release 1.3.1 is made in metal and via masks only, on release 1.3's final
layout, through the spares of section 13. Its RTL, testbench and reference
model are release 1.1's with one more patch each. The grade ``pwc_1g2`` has
no spares and does not take the bit.

14.1 Logic
----------

The new state is two flops, both without asynchronous reset and each
cleared through its data input like the other configuration registers.
Neither output is gated by a reset, because that would put the APB reset's
edge onto a ``clk_core`` path as an unsynchronized crossing.

.. table:: New registers

   ====================  =============  ======================================  ===========================
   Register              Clock          Loaded                                  Cleared
   ====================  =============  ======================================  ===========================
   ``u_apb.ctrl_q[3]``   APB, gated     At the end of a CTRL write, with bit 3  While the APB side's reset
                                        of ``apb_pwdata``                       register is set
   ``cfg_probe_first``   Core, ungated  With CTRL and AGE, when the             With the core's other
                                        configuration toggle arrives            configuration copies
   ====================  =============  ======================================  ===========================

No APB access completes during a reset, and the reset synchronizers give
at least two clock edges before the release, so the bit is 0 before it can
be read or used. After a core reset alone the APB side sends the
configuration again, so the core copy follows CTRL as before the reset.

In the tracker the core copy joins the synchronous clear of the command's
turn register beside the unit's reset, so the turn is held clear while the
bit is 1 and no selection gives the command a turn. That leg lies off the
selection paths, whose turn masks are near the clock in release 1.1, and a
gate between the turn and its masks would cost 50 to 75 ps there (run
record of release 1.3). A gate on the turn's set term alone would leave a
turn that is already set, so the next selection could take a command block
after the bit is 1. The effect time is therefore counted to the edge at
which the turn is cleared, one ``clk_core`` edge after the core copy loads,
and lies within the interface's time for CTRL and AGE. The APB read
multiplexer returns ``ctrl_q[3]`` in bit 3 of a CTRL read.

14.2 Metal-only form
--------------------

The gate-level change is the cones of the RTL patch on release 1.3's
netlist: the data input of each new flop, built as ``ctrl_q[2]`` and
``cfg_age_en`` are, the data input of ``prdata_q[3]`` with the CTRL term of
bit 3 added, and the tracker's reset term of the turn register's data
input with the core copy added. The rest of release 1.3's netlist is
untouched. Both flops take groups beside the configuration crossing, the
APB copy on the leaf of the APB registers behind their clock gate, and the
core copy on the ungated leaf of the crossing's own registers. The core
copy's output runs about 170 um to the tracker, so it passes through a
BUFx4 repeater in each of three groups on the way, about one every 65 um,
because an x1 driver on that wire would exceed the kit's 320 ps transition
at SS.

The frozen check holds release 1.3's base layers, ports, pins, pin order,
outline, clock tree and the supply layers above M7, with the two used flops
as the clock tree's only new sinks. The run record of release 1.3.1 gives
the spares used, the masks that the change alters, and the slack of every
new path.

15 Derivative pwc_e64 (release 1.4)
===================================

The slice of the high-end part keeps more blocks pending, so its coalescer
holds 64 tracker entries, the top of the accepted range of 32 to 64. The
level ``pwc_e64`` (release 1.4) is release 1.7's function with
``ENTRIES`` at 64, built from synthesis with its own outline and with its
spare groups designed in. At 64 entries the memories are exactly full: the
staging rows ``{entry, beat[3:2]}`` take all 256 rows of each bank, and each
mask macro holds one row an entry. The top stays ``pwc`` and every module
and instance keeps its name, so the constraints, the clocks, the modes,
the port budgets and the pin order are ``pwc``'s. Every target of section
1 holds for it.

15.1 Sizes
----------

The first synthesis of release 1.3.1's RTL at 64 entries gave the counts in
the table, beside the synthesis of ``pwc``'s RTL at 35. The plan's size of
70,000 cells covers the count of section 9 at 64 entries (68,083) and the
changes made before the freeze. The growth lies in the tracker's tags,
compare arrays, beat flags, ages and age matrix, whose pairs rise from 595
to 2,016.

.. table:: First synthesis

   ===========  =======  ==========  ==============  ==============
   Level        Entries  Cells       Registers       Area (um2)
   ===========  =======  ==========  ==============  ==============
   ``pwc``      35       47,661      10,130          16,602.7
   ``pwc_e64``  64       66,155      13,791          19,163.2
   ===========  =======  ==========  ==============  ==============

The areas hold the 10,113.3 um2 of the 18 memories.

15.2 Outline
------------

The outline follows from the first synthesis by the rule that gave
``pwc``'s (section 7). The floorplan measures the netlist's cells and
memories, and at 53% they need a core of that area over 0.53. The die is 1.6
times as tall as wide with the 2.16 um margin on every side. The core
height is the largest whole number of rows for which a core of the aspect's
width holds no more than that area, and the core width is the area over
that height, to the nearest site. The die is the core height and both
margins tall, and that height over 1.6 wide. The rule gives ``pwc``'s frozen
outline from its freeze netlist. The table gives both.

.. table:: Outline

   ===========  ===========  ============  ==============  ======================  ================
   Level        Cells (um2)  Memories      Core (um2)      Core (um)               Die (um)
   ===========  ===========  ============  ==============  ======================  ================
   ``pwc``      6,698.7      10,113.3      31,719.2        140.022 x 226.530       144.281 x 230.850
   ``pwc_e64``  9,259.3      10,113.3      36,557.9        150.444 x 243.000       154.575 x 247.320
   ===========  ===========  ============  ==============  ======================  ================

The die of ``pwc_e64`` is 38,229.5 um2, 14.8% more than ``pwc``'s 33,307.3
um2, and 64 slices add 0.315 mm2 to the die of the part. The core is 2,786
sites by 900 rows. The floorplan places the memories as in section 7,
measured from the core's edges, so the staging and mask macros stand in the
west half behind the port band and the code and tag macros against the east
edge. The west edge carries the same 532 pins in the same order on M4 and
M6 at a pitch of 0.4545 um, lane 0 north and lane 15 south, and the south
edge APB, scan and clocks.

15.3 Capacity and command bound
-------------------------------

The capacity request starts when more than ``ENTRIES - 5`` entries collect,
59 of 64. The five spare entries of section 8 do not depend on ``ENTRIES``.
The flush command's bound of section 8 takes ``N = ENTRIES + 8 = 72``
blocks, so

   T = 2N P + L + C + S + W + A = 6,624 + 92 + 352 + 4,352 + 144 + 40 = 11,604 cycles

and the level's goal on the command figure is 11,604 cycles. A driver of
the high-end part polls BUSY with a time-out of at least 11,604
``clk_core`` cycles.

15.4 Spare groups
-----------------

Spare groups of release 1.3's kit, rules and names (section 13) are
designed in. The planner needs cell places and path slack, so the level is
first placed and timed without spares. The planner then sets the groups
from that placement, fast groups within 25 um of a cell on a path with less
than 300 ps of setup slack. That bound is wide because the paths within 50
ps of the clock after routing are not the placed ones: their cells had 49
to 286 ps of placed slack in two builds (runs ``e64_1_4`` and ``e64_r8``),
and on this placement it makes every group fast. Because the placement
proper moves the cells, the groups must reach every place a cell can take,
so points 1 um apart along every row outside the keep-outs stand in for the
cells. A core taller than the grid's rows cover by more than half a pitch
gets one more row of places, and a point that the grid leaves out of reach
gets a place of its own on the nearest column. Each group is packed into
the two rows at its place, past taps and keep-outs, fixed and held
dont_touch with its tie nets, and the level is placed again around the
groups. Spare flops stay off the scan chains with every input on their
group's tie-low net.

15.5 Tracker paths
------------------

The new single-cycle paths at risk are read at placement, at SS with scan
flops, clock gates, OCV, uncertainty and ideal clocks, one class at a time.
The table gives the worst setup slack of each class. With LVT and RVT
alone, as ``pwc``, the oldest-entry selection missed by 14.0 ps and the
``wb_ready`` input to the free list kept 13.9 ps. With SLVT allowed in
timing repair, within the 32% limit, every class closes, so the free stays
combinational from ``wb_ready`` and no RTL change is made.

.. table:: Placed setup slack of the tracker's path classes at SS (ps)

   ==================================  ===========  ===========  ===========  ===========
   Class                               LVT and RVT  With SLVT    With spares  Release 1.6
   ==================================  ===========  ===========  ===========  ===========
   Write lookup over 64 entries        +88.3        +134.2       +101.7       +122.5
   Probe lookup over 64 entries        +63.3        +86.1        +127.0       +120.2
   Lowest-free allocation              +13.9        +61.0        +52.2        +31.2
   Oldest-entry selection              -14.0        +35.5        +37.4        +27.8
   Capacity count against 59           +3.8         +79.0        +76.3        +66.7
   ``wb_ready`` to the tracker         +13.9        +61.0        +52.2        +31.2
   ==================================  ===========  ===========  ===========  ===========

The first two columns are placements of release 1.3.1's function without
spares, the third the placement around the groups (the layout of run
``signoff_1_4``), and the last that of release 1.6's RTL (run
``signoff_1_6``).

16 Layout of the mended releases
================================

Releases 1.5 to 1.7 are built from synthesis with the stages of release
1.0, in release 1.0's outline of 144.281 x 230.850 um and with every pin
where release 1.0 has it, so the abstract takes release 1.0's place in the
slice. The spare groups are designed in as section 15.4 gives for
``pwc_e64``, with the same bound of 300 ps for the fast kinds. Synthesis
maps to LVT and RVT, and timing repair may add SLVT within the 32% limit.
The table gives the sizes of the mended RTL beside those of release 1.0's,
rebuilt at commit 18bd279.

.. table:: Sizes of release 1.0 (run r10_rebuild), 1.5 (run tput_l3), 1.6 (run signoff_1_6) and 1.7 (run pass2_l1)

   ================================  ===============  ===============  ===============  ===============
   Item                              Release 1.0      Release 1.5      Release 1.6      Release 1.7
   ================================  ===============  ===============  ===============  ===============
   Synthesized cells                 47,661           47,694           50,414           55,424
   Registers                         10,130           10,135           10,669           11,524
   Cells at floorplan (um2)          6,698.7          6,720.0          7,067.7          7,724.0
   Utilization at floorplan          53.0%            53.1%            54.2%            56.2%
   Spare groups, spares              none             58, 1,102        58, 1,102        58, 1,102
   ================================  ===============  ===============  ===============  ===============

Release 1.6 adds 534 registers: three places of 168 bits in the writeback
unit's skid buffer with their pointers, 25 for the due fill beat, its
back-pressure qualifier, the order of line fills and the second early fill
request, and 2 in the encoder. The cells on placed paths under 300 ps of
setup slack (22,008 of them in release 1.6) reach nearly every part of the
core, so every group is fast in release 1.5 and 57 of 58 in release 1.6.
Release 1.7 adds 855 registers: five more skid places of 168 bits with a
wider pointer and count, 9 for the metadata cache's look-ahead and 4 for
the intake's turn. Its placed paths under 300 ps of setup slack hold 24,875
cells, and all 58 groups are fast. The outline was fixed at RTL freeze, so
release 1.7's netlist fills it to 56.2% at floorplan, outside 53% within
0.5, and the miss stands in ``signoff/pending``. ``pwc_e64``'s outline was
fixed by its first synthesis (section 15.2), and release 1.7's synthesis at
64 entries, 73,572 cells and 10,216.3 um2 at floorplan, fills it to 55.6%,
also listed.

