.. ============================================================================
.. README.rst  Release 1.1 to 1.5 patches of the coalescer
.. ============================================================================

=============================================================
Partial-write coalescer: releases 1.1, 1.3.1, 1.4 and 1.5
=============================================================

1 Sources
=========

Release 1.1 bounds the time that a flush command waits behind probe hits.
In release 1.0 a probe hit ranks above the command at every flush selection,
so the command's blocks can wait for as long as probe hits keep naming other
collecting blocks. In release 1.1 a selection that takes a probe-hit block
while the command's blocks collect gives the next selection to the command,
so at most one probe-hit block is selected between two of the command's
blocks and before its first. Once the command's last block has left, the
metadata clean sweep waits only for the code updates queued at that moment,
because probe-hit blocks can keep the update queue from emptying.

rtl/, tb/ and the reference model stay as release 1.0 has them. ``make
sources`` copies them to ``build/src``, applies the patches of this folder
with ``patch -p1 -F0``, then those of ``eco/probe_first`` and
``eco/throughput``, and points the copy's file lists at the copy. Release
1.1's sources alone are built by ``make eco-sources`` at commit 18bd279,
which also holds the targets of the cross runs of section 4. The table
lists the patches.

.. table:: Patches

   ==========  ==================================================================
   Patch       Change
   ==========  ==================================================================
   rtl.patch   Flush selection in the tracker, with the command's turn after a
               probe-hit block, and the start of the clean sweep in the flush
               unit
   tb.patch    Order and time of every flush command, the wait of probe-hit
               blocks, the command case of the design review's finding 26, the
               random run, and unsure blocks in the reference model
   tb_review   Cases of the design review of release 1.1, in the run review
   .patch
   ==========  ==================================================================

2 Bench changes
===============

Every flush command is followed at the writeback port. The flush engine is
in order, so block packets leave in selection order. A packet that carries a
beat accepted before the FLUSH access ended belongs to the command. The core
takes the command within 16 cycles of that end, so a packet of a block whose
beats up to then are all in memory carries only later beats. Between two
packets of the command, and before its first, at most one such packet may
leave. Metadata line packets are not counted. A packet with beats from the
16 cycles, or of a block that the reference model holds as unsure, restarts
the count without a check.

In the flush case the bench also checks the other side of the alternation.
At the first probe hit on a block outside the command it notes how many
packets of the command and of other blocks have left, and when the block's
own packet leaves it allows one packet of the command for each other packet
in between, plus one. The blocks already selected at the hit (the block
waiting for pass 1 and the three that the engine holds) can also leave
first. A block whose beat may still wait in the intake takes its probe
request only in the tracker, after up to 8 entries have been freed for the
beats that the intake holds ahead of it, so such a block is allowed 8 more
packets.

A command is timed from the clk_core edge that ends the FLUSH access to the
end of the STATUS read that shows BUSY clear. The core takes the command at
that edge or up to 16 cycles later, and BUSY may have cleared before the read
began, so the time can only overstate the command's own.

``flush_command_behind_probe_hits`` has three parts. In the first, one block
is written and probed in every cycle while a command covers it, the other
collecting blocks and a block with one partial beat. BUSY must clear within
the bound while the probes go on, and the partial block must have left. In
the second, 1,024 flat blocks first make every metadata line dirty. With
fill requests held, 35 new blocks of one partial beat each then take every
tracker entry, and 8 more wait in the intake, so that the command covers
43 blocks. Once the core has taken the command, one new block at a time is
written, in lines that the metadata cache does not hold, and probed until
the next is accepted, so that every probe hits. BUSY must clear within the bound while this goes on, and every
probe of the command must hit. Past the bound the probes stop and the
command is left to end, so that the run goes on. A probe-hit block in this
part can wait behind the clean sweep, so its writeback is held to the bound
instead of the 3,000 cycles of the other cases. In the third part a command
covers 20 blocks of one partial beat while fill requests are held, 8 new
blocks take free tracker entries, and each of them is probed once. Fill
requests are then released, and the 8 probe-hit blocks are checked without
the allowance for the intake.

The random run no longer pauses the probes while a command waits. The slice
answers at full rate during each command, and the drawn rates return after
it. Every command is held to the bound.

The reference model marks a block unsure when a beat leaves its image
unchanged. A beat that brings back an earlier pending image now marks it
too, because a packet of that image then matches both states and the model
would take the newer one. In random seed 15 two beats of block 0b0001a in
quick succession restored the image that a probe-hit copy was written back
with, while the beats themselves opened a new copy in the tracker. The model
took the packet as the newer state, and the next probe's hit was reported as
a fault.

3 Bound
=======

The bench holds every timed command to the bound ``T`` that *Partial-write
coalescer: specification*, section 8, derives for a command under probe hits.
``COMMAND_FLUSH_BOUND`` is built from that section's terms. The second
part of the flush case meets the bound's conditions, except that fill
requests are held for the first 16 cycles after the FLUSH access, so that
every tracker entry stays covered until the core takes the command. The
first part and the random run also write to blocks that are collecting,
which the bound does not cover, so a failure there must be checked against
the bound's conditions before it is taken as a fault of the design.

4 Cross runs
============

``make eco-bench-cross`` runs the 12 standard runs twice, the release 1.0
bench on the patched design and the patched bench on the release 1.0 design,
four at a time, one thread each. It passes only when each bench fails in
exactly the cases that the table gives, and prints the cases that failed.
``ECO_CROSS_RTL`` names the file list of the patched design and may name a
netlist's list instead. The logs are in ``build/eco_bench/cross``. With
``ECO_CROSS_RTL=rtl/pwc.f`` the release 1.0 bench passes every run and the
target fails, as it must.

.. table:: Expected failures

   ====================================  ============================================================
   Bench and design                      Cases
   ====================================  ============================================================
   Release 1.0 bench, patched design     flush: flush_command_behind_probe_hits
   Patched bench, release 1.0 design     flush: flush_command_behind_probe_hits,
                                         reset_core: reset_core_sweep_done
   ====================================  ============================================================

On the release 1.0 design the patched bench fails the flush run in all three
parts, and in reset_core_sweep_done a command block leaves behind two blocks
written after the command. Both are the release 1.0 ranking, which the
patched bench no longer allows. The random run on the release 1.0 design
passes since the bound became 8,936 cycles, because its longest command
ends after 8,666.

5 Results
=========

The table gives run eco_bench_2, the patched bench on the patched design,
one thread a run. Every run passed in both simulators. Verilator draws other
random numbers than the project's simulator, so its figures differ.

.. table:: Runs of the patched bench (eco_bench_2)

   =====================================  =================================  ==================================
   Run                                    Simulator                          Verilator
   =====================================  =================================  ==================================
   The 12 standard runs                   All pass                           All pass
   random, seeds 1 to 24                  All pass, longest command 2,678    All pass, longest command 2,708
   flush_command_behind_probe_hits, 1     BUSY clear after 2,829             BUSY clear after 2,738
   flush_command_behind_probe_hits, 2     43 blocks covered, written back    Same, BUSY clear after 6,059
                                          after 2,386, BUSY clear after
                                          6,058 with the probes hitting
   Probe-hit blocks of part 2             41 checked, at most 11 command     Same
                                          packets more than other packets
   Probe-hit blocks of part 3             8 checked, at most 2 command       Same
                                          packets more than other packets
   =====================================  =================================  ==================================

The run prints ``FIGURE command_flush_cycles``, the longest time of a
command during which every probe hit, which is 6,058 against the bound of
8,936. A command block followed a later block's packet 69 times in the flush
run and 1 to 10 times in each random seed. Random seed 15 fails in the
project's simulator without the change to the reference model and passes
with it.

Two copies of the patched design show that the probe-hit check can fail.
One ranks the command above probe hits, and its flush run fails 18 times,
with up to 42 command packets ahead of a probe-hit block. The other gives
the command two selections after each probe-hit block, and its flush run
fails 6 times, 4 of them in the third part, with 16 command packets and 7
other packets ahead of the last block. The command order check passes on
both copies.

6 Review cases
==============

The run ``review`` holds one case for each finding of the design review of
release 1.1. Each case checks at the ports the outcome that the
specification states. The table lists them.

.. table:: Review cases

   ============================  =================================================================
   Case                          Outcome checked
   ============================  =================================================================
   review_order_probe_hits       Four command blocks and three probe-hit blocks leave in the order
                                 C1, C2, Z1, C3, Z2, C4, Z3, and every probe hits
   review_updates_at_last_block  Every line dirty before the command and the line of every
                                 command block are written back before BUSY clears
   review_outside_update         As above, with probe-hit blocks opened after the last command
                                 block has left, and BUSY clears
   review_command_bound          BUSY clears within 8,936 cycles while every probe hits
   review_flush_during_sweep     After an APB reset in the clean sweep, a second FLUSH is taken,
                                 its block leaves before BUSY clears, and BUSY clears
   ============================  =================================================================

The run prints ``FIGURE review_command_cycles``, which was 3,019 to 3,029
for seeds 1 to 3 in both simulators. A copy of the patched design without
the command's turn fails the first, third and fourth case. A copy whose
update countdown always starts at 0 fails the first four. A copy that
ignores a FLUSH taken while a command runs fails the last, through the
bench's end-of-command metadata check: its own check that the block leaves
before BUSY clears passed on that copy too, so it was not seen to fail. The
case of four command blocks holds the first in pass 1 by holding
``fill_req_ready`` low, since the selection is not visible at the ports,
and the case for the bound drives the review's stimulus of 30 dirty sets,
not the bound's worst case.

7 Misses
========

The bench does not see the edge at which the core takes the command or the
edge at which BUSY clears, so each command time overstates by up to about
16 cycles and one STATUS read. In the second part the first 12 probe-hit
blocks each left behind 11 command packets, because their beats waited in
the intake, so that part holds them only to the allowance of 13. The third
part holds blocks to the rule without it. The flush run takes about 2 s in
the project's simulator and 10 s in Verilator, most of it to make every
metadata line dirty.

8 Release 1.3.1 bench
=====================

Release 1.3.1 gives CTRL bit 3, PROBE_FIRST, a meaning. With 1 a probe-hit
block ranks first at every flush selection, as in release 1.0, and with 0
the order and the command bound are those of release 1.1. The bench and the
reference model of release 1.1 take one more patch each from
``eco/probe_first``, beside the RTL's. ``make metal-sources``, at commit
18bd279, copies rtl/, tb/ and the model to ``build/metal/src``, applies the
patches of this folder and then those of ``eco/probe_first`` in name order,
all with ``patch -p1 -F0``. The patches of ``eco/probe_first`` are taken against
release 1.1's copy. The table lists the files.

.. table:: Files of release 1.3.1

   ===================  ==================================================================
   File                 Change
   ===================  ==================================================================
   rtl.patch            CTRL bit 3 in the APB registers and the read multiplexer, its
                        core copy on the configuration crossing, and the copy in the
                        synchronous clear of the tracker's command turn
   model.patch          CTRL's defined bits (3:0) and its value after rst_apb_n (0x3),
                        and the flush order as a function of PROBE_FIRST at each
                        selection
   tb.patch             Bit 3 in the register model, the checks of release 1.1 that
                        hold only with the bit at 0, a hold on the slice's last fill
                        beat, and the cases of section 8.2 in
                        ``tb/pwc_tb_probe_first.sv``
   probe_first.v,       The gate-level change of rtl.patch on release 1.3's netlist and
   probe_first.bind     its binding to that netlist's nets, for the metal-only stage
   ===================  ==================================================================

8.1 Bench changes
-----------------

The register model keeps CTRL bits 3:0, and a read must return them with
bits 31:4 at 0. The core may hold a written 1 until 8 ``clk_core`` cycles
plus 3 ``clk_apb`` cycles after the next write of 0 or the next APB reset.
A flush command open at any time in that span has neither the command's
turn nor the bound, so the alternation check of section 2, the wait of
probe-hit blocks and the figure ``command_flush_cycles`` leave it out. Every
other command is held to them as before.

Release 1.1's cases run with the bit at 0. The new cases come last in each
run, so the earlier cases keep their stimulus and random numbers, and the
runs without new cases end on the same cycle as before. apb_read_write
writes 0xFFFFFFF8 and 0xFFFFFFFF to CTRL, which now read back as 0x8 and
0xF. Only the register model was changed for it, and no command runs while
the bit is 1 there.

The order cases check one command selection by selection. C1 to C4 are
written with two partial beats each and covered by the command. With fill
requests held, C1 waits in pass 1 and C2 is selected behind it. Z1 to Z3 are
then opened with one partial beat each and probed, and every probe must hit.
Once the fills are let through, the packets after C2 leave in the order of
the remaining selections, which the reference model gives from the value of
PROBE_FIRST at each of them. Both metadata lines are cached first, so that
no code update waits for a line fill while fills are held. The table gives
the orders.

.. table:: Packet orders of the order cases

   ==================================  ==========================
   PROBE_FIRST at the selections       Packets
   ==================================  ==========================
   0                                   C1 C2 Z1 C3 Z2 C4 Z3
   1                                   C1 C2 Z1 Z2 Z3 C3 C4
   0 at Z1, then 1                     C1 C2 Z1 Z2 Z3 C3 C4
   1 at Z1, then 0 or an APB reset     C1 C2 Z1 Z2 C3 Z3 C4
   ==================================  ==========================

For a change during the command, only C1's fill is let through, so that C2
waits in pass 1 with Z1 selected behind it. With the bit at 0 that
selection sets the command's turn. CTRL is written once C1's packet has
started, which is after Z1's selection. The slice then holds C2's last fill
beat until the first ``clk_core`` edge at or after the end of the write plus
8 ``clk_core`` and 3 ``clk_apb`` cycles (39 cycles at the bench's clocks),
so the next selection comes after the time that *Partial-write coalescer:
interface*, section 8, states. In the simulator that selection came 2
edges after that time, and the design had cleared the turn 4 edges after
the write ended. For an APB reset the beat is held for 8 edges after
rst_apb_n falls, because the interface gives no time for the reset to reach
the core.

flush_probe_first_behind_probe_hits is release 1.0's check of the strict
order. One block is written and probed in every cycle, so that a probe hit
waits at every selection, and the command's block of one partial beat must
not be written back in the 2,000 cycles of the stream. BUSY must clear with
memory complete once the stream stops.

8.2 Cases
---------

The table lists the cases and the finding of the design review of release
1.3.1 that each covers. Finding M3 is a matter of slew and slack, which the
sign-off's electrical and slack checks of ``pwc_metal`` cover.

.. table:: Cases of release 1.3.1

   ===================================  ==========  =======  ========================================================
   Case                                 Run         Finding  Outcome checked
   ===================================  ==========  =======  ========================================================
   apb_probe_first_bit                  apb         ..       CTRL written 0x8, 0xB, 0x0, 0xFFFFFFF7, 0xFFFFFFF8, 0x10
                                                             and 0x3 reads back bits 3:0, bits 31:4 at 0
   apb_probe_first_idle                 apb         M1       CTRL written 0xB and then 0x3 with the core at rest,
                                                             each followed by the order of its bit
   apb_ctrl_all_ones                    apb         M5       CTRL written 0xFFFFFFFF reads 0x0000000F, and the order
                                                             is strict
   flush_probe_first_behind_probe_hits  flush       ..       Release 1.0's stream with the bit at 1: the command's
                                                             block stays for 2,000 cycles
   flush_probe_first_order              flush       ..       Strict order with the bit at 1
   flush_probe_first_after_turn         flush       M2       Bit set after Z1's selection has set the turn: strict
                                                             from the stated time on
   flush_probe_first_cleared            flush       ..       Bit cleared after Z1's selection: the next probe-hit
                                                             selection gives the command its turn again
   reset_core_probe_first               reset_core  M4       With the bit at 1, CTRL reads 0xB and the order is
                                                             strict after a core reset at rest and after one in a
                                                             command in traffic; with 0 the order after a core reset
                                                             is release 1.1's
   reset_apb_probe_first_idle           reset_apb   M1, M4   Bit set in traffic, order strict, then an APB reset with
                                                             the core at rest: CTRL reads 0x3, order of release 1.1
   reset_apb_probe_first_in_command     reset_apb   M4       APB reset between Z1's selection and the next with the
                                                             bit at 1: the next selections take 0
   reset_apb_probe_first_write          reset_apb   M4       APB reset at 11 points, every 3 cycles from the setup
                                                             phase of a CTRL write of 0xB until after the core has
                                                             loaded it (7 cut the write off, 4 came after it): CTRL
                                                             reads 0x3, order of release 1.1
   ===================================  ==========  =======  ========================================================

8.3 Results
-----------

Run bench_pf_1 is the sign-off's design and bench checks of ``pwc_metal``,
in Verilator. All twelve runs passed, and the runs took 96 s in all, against
95 s for release 1.1's bench on the same design. The new cases add 45,365
``clk_core`` cycles to 1.42 million, in four runs. The table gives them.

.. table:: Cycles of the runs that take new cases (Verilator)

   ==========  ==============  ===============
   Run         Release 1.1     Release 1.3.1
   ==========  ==============  ===============
   apb         15,411          20,617
   flush       55,822          64,137
   reset_core  391,988         398,878
   reset_apb   404,255         429,209
   ==========  ==============  ===============

The figure ``command_flush_cycles`` stays at 6,059, because the commands
with the bit at 1 are left out of it. Run bench_pf_mut_1 passed coverage
with 99.8% of lines and 99.3% of branches, and mutants with 28 of 30 over
all modules and 19 of 20 in control logic. No mutant of the draw lies in
the new logic. The survivors are 1, 4 and 98, which the record of run
mutants_seed0 explains.

The twelve runs of the patched bench on release 1.1's design, where bit 3
reads 0 and does nothing, failed in the cases below. Each failed for the
reason that its outcome differs in release 1.1: CTRL read 0x0, 0x3 or 0x7
where the bit should read 1, and the packets left as C1 C2 Z1 C3 Z2 C4 Z3
where another order was due. reset_apb_probe_first_write passed there,
as it must, because its outcome is that of release 1.1.

.. table:: Cases of the patched bench that fail on release 1.1's design

   ==========  ===================================================================
   Run         Cases
   ==========  ===================================================================
   apb         apb_read_write, apb_probe_first_bit, apb_probe_first_idle,
               apb_ctrl_all_ones
   flush       flush_probe_first_behind_probe_hits (the command's block left
               after 223 cycles), flush_probe_first_order,
               flush_probe_first_after_turn, flush_probe_first_cleared
   reset_core  reset_core_probe_first
   reset_apb   reset_apb_probe_first_idle, reset_apb_probe_first_in_command
   ==========  ===================================================================

Four copies of the patched design show that the cases of the findings can
fail. The table lists them and the cases that failed in the runs apb,
flush, reset_apb and reset_core.

.. table:: Copies of the patched design

   ==============================================  ==================================================
   Copy                                            Cases that failed
   ==============================================  ==================================================
   Core copy on the counters' gated clock (M1)     apb_probe_first_idle, apb_ctrl_all_ones, the four
                                                   flush cases, reset_apb_probe_first_idle,
                                                   reset_core_probe_first
   Bit gates only the turn's set term (M2)         flush_probe_first_after_turn
   APB copy of bit 3 kept through an APB reset     apb_reset_values, reset_apb_probe_first_idle,
                                                   reset_apb_probe_first_in_command,
                                                   reset_apb_probe_first_write
   Core copy reset to 1                            reset_apb_probe_first_in_command
   ==============================================  ==================================================

8.4 Misses
----------

The bench does not see the edge of a selection. The effect time is held
only to the next selection after it, which came 2 edges later, so a design
that took up to about 2 edges longer than the interface states would pass.
The APB reset's reach into the core is not timed by the interface, and the
bench allows 8 edges. The order cases use four command blocks and three
probe-hit blocks with the engine held by fill requests. Under steady probe
hits the strict order is checked only by the 2,000-cycle stream, and the
random run keeps the bit at 0. Release 1.1's alternation check and the
bound figure skip every command during which the bit may be 1. M1's
netlist part, the bench on the metal-only netlist with the core at rest, is
the sign-off's gatesim check and was not run here. The runs take 96 s in
all against the bench's aim of 40 s, which release 1.1's bench already
exceeds on this design, mostly in the three reset runs.

9 Release 1.4 bench
===================

The derivative ``pwc_e64`` (release 1.4) is release 1.5's function with 64
tracker entries. ``eco/e64`` holds two patches, applied after those of
``eco``, ``eco/probe_first`` and ``eco/throughput`` on the same copy by
``make e64-sources`` (``build/e64/src``). ``rtl.patch`` sets the default of ``ENTRIES`` in
``rtl/pwc.sv`` to 64 and changes nothing else. ``tb.patch`` gives the bench
the level's own constants, written from the interface: 64 entries, the
capacity flush above 59 collecting entries, and the command bound of
11,604 cycles for ``N = 72`` (*Partial-write coalescer: specification*,
section 15.3). The worst-case command of the flush run is built over 64
entries and 8 queued blocks. The reference model holds no figure that
depends on the number of entries and is not patched. The bench neither
overrides a parameter nor reaches into the design.

The new cases are called last in the probe and tracker_full runs, so the
earlier cases keep their stimulus, and the runs stay the twelve of the
design description. The ports file gains one knob, ``wb_hold_last``, which
holds back only the last beat of one named block's packet and draws no
random number. The table lists the cases and the finding of the design
review (section 12 of the architecture plan) that each covers.

.. table:: Cases of release 1.4

   ===============================  ============  =======  ====================================================
   Case                             Run           Finding  Outcome checked
   ===============================  ============  =======  ====================================================
   capacity_threshold               tracker_full  E2       59 single-beat partial blocks get no writeback for
                                                           300 cycles. The 60th flushes the oldest block and no
                                                           other, also with two probe hits holding the engine
   tracker_all_entries              tracker_full  E2       No fill request while 59 collect, one for the oldest
                                                           block within 100 cycles of the 60th. 64 blocks held,
                                                           28 second beats to the blocks of entries 36 to 63
                                                           taken, probes of those blocks hit and 28 probes one
                                                           address bit away miss. A 65th block stalls the beats
                                                           behind it, and its probe hits while it is queued
   full_stream_held_blocks          tracker_full  ..       120 new fully covered blocks at one beat a cycle hold
                                                           beats outside memory in at most 5 blocks at once
   probe_around_last_beat           probe         E3       18 packets of 16, 8 and 4 beats, the last beat in
                                                           flow or held 1 or 3 cycles. The probe accepted one
                                                           edge before the last beat hits, those at and after
                                                           it miss. With a second write of the block one edge
                                                           before, at or after the last beat, the three probes
                                                           read hit hit hit, hit miss hit and hit miss miss.
                                                           In round 2 the block sits in entries 36 to 44
   flush_command_behind_probe_hits  flush         E2       72 blocks covered, BUSY clears within 11,604 cycles
                                                           while every probe hits
   review_command_bound             review        E2       BUSY clears within 11,604 cycles
   ===============================  ============  =======  ====================================================

9.1 Results
-----------

Run so_bench_4 is the sign-off's design and bench checks of ``pwc_e64`` in
Verilator: design 14 of 14 and bench 16 of 16. ``make e64-bench`` passed
every run and the review run in the simulator. The probe, flush and
tracker_full runs take 25,652, 71,148 and 22,743 cycles in the simulator,
against 20,527, 69,614 and 17,488 for release 1.3.1's bench on this design,
and every other run is unchanged. The twelve runs take 210 s in Verilator,
four at a time, against the bench's aim of 40 s. The workload figures at 64
entries are those at 35: 1,000 interleaved and 610 same-bank beats per
kcycle, 4 cycles of probe latency and 46 of flush latency.
``command_flush_cycles`` is 7,954 against the bound of 11,604, and the
review run's command took 3,029 cycles.

Run so_mut_2 passed coverage with 99.8% of lines and 99.3% of branches, and
mutants with 27 of 30 over all modules and 19 of 20 in control logic.
Mutant 3 (the last-read term of ``c_to_d`` in the flush unit) delays pass 2's
next block by a cycle and survived the first draw, because at 64 entries the
workload's stream still ran at 1,000 beats per kcycle. full_stream_held_blocks
was added for it and counts 13 held blocks on it. The survivors are 1, 4 and
98, as in release 1.3.1 (``runs/mutant_draws.rst``).

The new cases fail where they must. On release 1.3.1's design (35 entries)
``make e64-bench-selftest`` sees tracker_full, probe and flush fail. Copies of
the patched design, each with one fault, were run in the simulator. The
table lists them and the cases that failed.

.. table:: Copies of the release 1.4 design

   ===============================================  ==================================================
   Copy                                             Cases that failed
   ===============================================  ==================================================
   Free registered one edge late, without masking   probe_around_last_beat (the probe at the last
   the entry from the lookups                       beat's edge hits, in 15 variants)
   Free registered late, entry masked               None, every run passed
   Probe compare off for entries 36 and above       tracker_all_entries, probe_skid_full_tracker,
                                                    murphi_read_after_first_packet, probe_random_stream
   Write hit off for entries 36 and above           tracker_all_entries, probe_around_last_beat
   Capacity spare count 4                           capacity_threshold, tracker_all_entries
   Capacity spare count 6                           capacity_threshold, tracker_all_entries
   Mutant 3                                         full_stream_held_blocks
   ===============================================  ==================================================

9.2 Misses
----------

Entry numbers are not visible at the ports, so the cases place blocks in
entries 36 to 63 by the lowest-free rule of the specification and check
that every block is still held. The bound of 5 held blocks in
full_stream_held_blocks is the specification's row with FULL_EN at 0, while
the case runs with FULL_EN at 1 and measured 4, so a lag of under about one
cycle in several blocks would pass. The sign-off's bench item runs only the
design description's twelve runs, and the review run is judged by coverage,
mutants and ``make e64-bench``. ``tb/README.rst`` in the patched copy still
gives pwc's 35 entries.

10 Release 1.5 throughput mend
==============================

Three legal streams ran below the rates of *Partial-write coalescer:
interface*, section 3. ``eco/throughput`` holds the mend, applied after the
patches of ``eco`` and ``eco/probe_first`` by ``make sources``
(``build/src``, the block ``pwc``) and before those of ``eco/e64`` by ``make
e64-sources``. The specification (sections 3.4 to 3.6 and 8) gives the
rules as they now stand.

.. table:: Patches of the throughput mend

   ==========  ==================================================================
   Patch       Change
   ==========  ==================================================================
   rtl.patch   Staging: an edge granted to pass 2 ends the refusal count of pass
               1. Flush unit: the fill port's ready counts a slot that pass 1
               empties at the same edge as free, and the beat in the port
               register comes last in the age order unless it waits for its
               slot. Metadata cache: the victim is offered from the compare,
               the waits for its acceptance are one state, and the code is
               merged on its way to the macros
   tb.patch    The run ``rates`` (``tb/pwc_tb_rates.sv``), one include and one
               dispatch line in ``tb/pwc_tb.sv``
   ==========  ==================================================================

10.1 Rates run
--------------

The run holds each stream to the rate that the interface or the
specification gives it. Each case starts from an empty tracker, after the
power-on reset or after a flush command that has ended, with CTRL at its
reset value. The slice takes every fill request at once, returns fill data
4 cycles after the request and then one beat a cycle, and holds
``wb_ready`` high. The bench keeps its write queue filled, so a beat is
offered on every cycle. The rate is the number of beats taken in the 6,000
cycles after a warm-up of 1,500 cycles, scaled to 1,000 cycles, and is
printed as ``CASE name beats_per_kcycle N``. A rate below its bound, or a
cycle of the window with no beat offered, ends the run with ``BENCH FAIL``.

Where the fill port sets the rate, the block fill requests are timed as
well. Two of them may be at most 21 cycles apart, 16 fill beats and the
link's gap of 5 cycles, plus 6 cycles for each metadata line fill requested
between them. The worst spacing with the line fills taken off is printed as
``CASE name fill_spacing_cycles N``.

The three streams over dirty metadata sets warm up for 24,000 cycles. Their
code updates build up in the update queues and the tracker before
``wr_ready`` falls, which takes about 16,500 cycles at 64 entries for a
stream that leaves at the writeback port's 17 cycles a block. Each also
counts the block packets and the line writebacks that end in the
window, and each count must reach the blocks whose beats were taken in the
window and the blocks that the stream takes at its bound, less 9 (the eight
places of the update queues and one block cut by the window's edge). A
design that serves updates too slowly takes only as many blocks as it lets
out once its queues are full, so the rate alone would not show it.

.. table:: Cases of the rates run

   =============================  ==========================================================  =====================
   Case                           Stimulus                                                    Bound
   =============================  ==========================================================  =====================
   overdraw_stream_empty_tracker  Overdrawn blocks at consecutive addresses, beats 0 to 15    1,000
                                  with mask 0x00FF and again with mask 0x0FF0, so that
                                  bytes 12 to 15 of every beat come from the fill
   overdraw_stream_held_blocks    The same stream after four blocks at unrelated addresses,   1,000
                                  one beat each with mask 0x00FF, are taken and collect
   partial_once_stream            Blocks at consecutive addresses, each beat written once     744, spacing 21
                                  with mask 0x7FFF or 0xFFFE
   partial_bank0_stream           Beats 0, 4, 8 and 12 with mask 0x7FFF, the other beats      744, spacing 21
                                  with 0xFFFF
   one_bank_fill_spacing          100 blocks at consecutive addresses, beats 0, 4, 8 and 12   spacing 21
                                  with mask 0x0FF0
   dirty_sets_raw_stream          1,024 fully covered blocks with four tags in each of the    941, and 343 blocks
                                  256 sets, left to leave, then fully covered blocks of
                                  random data at random addresses (raw packets)
   dirty_set_packed_stream        Then blocks of channel range 1 at most (4-beat packets),    1,000, and 366 blocks
                                  4,096 block addresses apart, each a new line of one set
   dirty_set_eight_beat_stream    Then blocks of channel range 7 at most (8-beat packets),    1,000, and 366 blocks
                                  in new lines of the same set
   =============================  ==========================================================  =====================

The first case is the control and passes on release 1.3.1 as well. Every
block of every case is checked by the scoreboard as its packet arrives, and
a flush command after each of the first five cases checks memory and the
metadata.

10.2 Results
------------

The table gives each case in the simulator on release 1.3.1 and on the
mended design, at 35 and at 64 entries (run ``tput_rates``). On release 1.3.1 the run ends in
``BENCH FAIL`` with 15 errors at both sizes, every case but the control
failing. With the mend it passes at both sizes.

.. table:: Rates run before and after the mend

   =============================  ========  ===========  ===========  ===========  ===========
   Case                           Bound     1.3.1, 35    Mend, 35     1.3.1, 64    Mend, 64
   =============================  ========  ===========  ===========  ===========  ===========
   overdraw_stream_empty_tracker  1,000     1,000        1,000        1,000        1,000
   overdraw_stream_held_blocks    1,000     944          1,000        949          1,000
   partial_once_stream            744       734          748          733          749
   ..  spacing (cycles)           21        24           21           26           21
   partial_bank0_stream           744       584          748          584          749
   ..  spacing (cycles)           21        37           21           37           21
   one_bank_fill_spacing          21        23           21           23           21
   dirty_sets_raw_stream          941       484          941          485          941
   ..  block packets              343       181          353          181          353
   dirty_set_packed_stream        1,000     888          1,000        888          1,000
   ..  block packets              366       334          375          334          375
   dirty_set_eight_beat_stream    1,000     888          1,000        888          1,000
   =============================  ========  ===========  ===========  ===========  ===========

The twelve runs, the review run and random seeds 2 to 6 pass on the mended
design at both sizes. The workload figures stay 1,000 interleaved and 610
same-bank beats per kcycle, 4 cycles of probe latency and 46 of flush
latency, the partly covered stream rises from 747 to 754, and the flush
run's command time falls from 6,058 to 5,908 cycles at 35 entries and from
7,954 to 7,714 at 64.

10.3 Misses
-----------

- The rates run is an extra bench of the sign-off configurations, so the
  sign-off's bench item does not count it. Coverage, mutants, ``make
  e64-bench`` and the simulator runs of this section judge it.
- Streams that the mend was checked against outside the bench, such as the
  partial streams in banks 0 and 1 and the random mixes of the design
  review's sweep (finding T4), have no case here, since the specification
  gives them no rate.
- Streams that mix raw packets with shorter ones over dirty sets run
  below one beat a cycle (finding T8), and have no case here.
- The probe run fails with seeds 4 on release 1.3.1 and 5 and 35 on the
  mended design. The reference model takes the newest of two equal states
  of a block, when a later write restores bytes that an earlier one
  changed, and then rejects the older copy's packet, which is legal
  (finding T8). The design keeps the order of copies there. Seed 1, which
  the bench runs, passes.

