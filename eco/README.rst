.. ============================================================================
.. README.rst  Release 1.1 patches of the coalescer
.. ============================================================================

======================================
Partial-write coalescer: release 1.1
======================================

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

rtl/, tb/ and the reference model stay as release 1.0 has them.
``make eco-sources`` copies them to ``build/eco/src``, applies the patches
of this folder with ``patch -p1 -F0``, and points the copy's file lists at
the copy. The table lists the patches.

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
