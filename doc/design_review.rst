.. ============================================================================
.. design_review.rst  Review findings of the plan and their fixes
.. ============================================================================

=========================================
Partial-write coalescer: design review
=========================================

1 Findings
==========

The plan was reviewed against the requirements before the RTL was written,
by working concrete cases through it. A second reading of the plan added
cases 13 to 17, and the closure of the design added findings 18 to 26.
Release 1.1 added findings 27 to 29 from its testbench, and a review of its
specification change, from the requirements and the two specification
documents alone and under the same rules, added findings 30 to 35. The read-back of the views added finding 36.
A review of the 1.2 GHz grade's implementation plan, from the requirements,
the specification, the plan and the grade's limits alone and under the same
rules, added findings 37 to 45, and the grade's sign-off run finding 46.
The choice of the grade's simulated clock added findings 47 and 48.
A review of section 13 of the specification (spare cells, release 1.3),
from the requirements and the whole specification, by one reviewer who had
no part in it, looked for faults in normal operation, at limits and mode changes, and against the
budgets, and added findings S1 to S7. A review of section 14 (the strict
probe order as a metal-only change, release 1.3.1), under the same rules,
looked for faults in normal operation, at resets, mode changes and
crossings, and against the timing and electrical budgets, and added findings
M1 to M5. A review of section 15 (the derivative ``pwc_e64`` with 64 tracker
entries, release 1.4), under the same rules, looked for faults in ordinary
operation, at limits, resets and mode changes, and against the budgets, and
added findings E1 to E5. Three legal streams that ran below the interface's
rates gave findings T1 to T3, and a review of their mend (release 1.5),
under the same rules and by a reviewer who had no part in it, working
streams through the mended RTL in the simulator against release 1.3.1,
added findings T4 to T6. Probes of further streams and seeds during the
mend added findings T7 to T9. Two further kinds of stream below the rates
in release 1.5 reopened findings T6 and T8, the mend of release 1.6 added
findings T10 to T13, and a review of that mend, under the same rules and by
a reviewer who had no part in it, working streams through the mended RTL
in the simulator against release 1.5, added findings T14 and T15. The mend
of release 1.7 answers findings T12 and T13, and a review of that mend, under
the same rules and by a reviewer who had no part in it, working streams
through the mended RTL in the simulator against release 1.6, added findings
T16 to T19.
Each serious finding has a testbench case (run and case
name, as the testbench prints them) that fails on the unfixed design. The
serious findings of section 13 concern the layout, so runs of the spare
layout and the project's own checks cover them instead. The
table lists every finding, its fix and what covers it.

.. table:: Findings

   ===  =========================================================== ========  ============================================================ ==========================================
   No.  Failing case                                                Severity  Fix                                                          Covered by
   ===  =========================================================== ========  ============================================================ ==========================================
   1    A read-merge-write that wrote two edges after its read       serious   The merged row is written at the edge after the read, so     workload: rmw_alternating,
        gave 667 beats per kcycle on banks 0,1,0,1 and 333 in one              the bank is held on two consecutive edges; a write with      rmw_same_bank_row and the
        bank, and an earlier next read saw the row before the                  no read takes one edge                                       throughput figures
        older write
   2    A probe compared only tracker entries, so a beat waiting in  serious   P1 also compares the eight queue slots and I1 and I2, and    probe: probe_queued, probe_in_lookup
        the queue or in I1 and I2 was missed                                   a match marks the beat so its entry is flushed once written
   3    A probe matching a flushing and a collecting copy of one     serious   P2 raises the flush request of every matching collecting     probe: probe_flushing_and_collecting
        block flushed only the flushing one                                    entry
   4    A second copy of a block fetched old data while the first    serious   A fill request, block or line, waits while a writeback of    backpressure: fill_after_writeback,
        copy's writeback was unfinished, and a line fill overtook              the same address is unfinished                               meta: meta_fill_after_victim, the
        its dirty victim                                                                                                                    message model
   5    A write that hit in I1 landed after pass 1 had read the      serious   Pass 1 of an entry starts only when no write to it is left   flush: full_flush_during_overdraw,
        beat, so the block was packed without it                               in I2 or I3                                                  the pipeline model
   6    The busy bit came back through a synchronizer, so a status   serious   BUSY is set by the FLUSH write and cleared by the core's     apb: status_after_flush_write
        read right after the flush write showed idle                           done report for that command
   7    Crossings reset at one end left the core on defaults while   serious   Both ends of every crossing reset with either domain, the    reset_core: reset_core_config_parity,
        APB read programmed values, and a stale counter snapshot               APB side resends CTRL and AGE after either reset, a pending  reset_apb: reset_apb_config_parity
        or phantom flush could follow                                          counter read ends with pslverr, resets last 50 ns
   8    Handshake outputs stayed high for the two edges that the     serious   Every handshake output is gated after its register by the    reset_core: reset_core_mid_fill_wb
        synchronized reset needs, and owed fill beats merged into              asynchronously asserted reset, and the slice drops owed
        a new fill                                                             beats at a core reset
   9    A flush engine retiring a block per 34 cycles filled the     serious   The engine holds three blocks (case 13), and the figures     workload: full_block_stream
        tracker within 1,450 cycles of new fully covered blocks                carry no condition on the tracker
   10   Intake priority starved a flush for as long as a same-bank   serious   A flush access refused on eight edges takes the bank at the  backpressure: probe_hit_same_bank_stream,
        write stream lasted, with fill data arriving unbuffered                next edge free of a read-merge-write; the fill request is    fill_ready_toggle
                                                                               issued only when pass 1 can take the beats
   11   A registered wb_ready halved the writeback rate and took     serious   wb_ready and fill_req_ready drive their output registers'    backpressure: raw_writeback_wb_stall
        the flush latency to 58 cycles                                         enables behind two-entry skid buffers
   12   A 50 ps macro clock lead set at SS shrinks to about 27 ps    minor     The tree clocks every memory ahead of its registers by 40    sign-off run signoff_confirm, hold at
        at FF, short of the macros' 50 ps hold                                 ps or more at FF, and hold is repaired at FF                 FF +8.8 ps
   13   Two blocks in the flush engine retire one block per 17 to    serious   Three blocks in the engine, one in each of pass 1, code      workload: full_block_stream
        20 cycles, so the tracker fills after about 3,800 cycles               choice and pass 2
        of new fully covered blocks
   14   A beat accepted into the skid buffer behind a full queue     serious   The queue's two last free slots are the skid, so every       tracker_full: probe_skid_full_tracker
        was not compared by a probe                                            accepted beat is in a compared slot
   15   The flush command left queued beats and dirty metadata       serious   The command marks every entry and queued beat, then writes   flush: flush_covers_queue_and_meta
        lines inside when it reported done                                     back every dirty line, and ends after the last beat
   16   A forced flush turn between the read and write of a          serious   A read-merge-write is never split, and a flush is forced     workload: overdraw_bank_pairs
        read-merge-write lost bytes or an intake cycle                         only after eight refusals
   17   A reset of one domain during a flush command left BUSY set   serious   A core reset clears BUSY and sets ABORTED, an APB reset      reset_core: reset_core_during_flush,
        for ever, or cleared it on the wrong command                           cancels the core's report of the open command                reset_apb: reset_apb_during_flush
   18   Four mutants survived every sequence simulated: the counter minor     None needed in the design. No port shows them: the crossing  meta: meta_plru_after_reset, backpressure:
        acknowledge's crossing reset, bit 2 of the victim count,              reset always outlasts one clk_apb edge, at most three        bank0_idle_contents; listed as survivors
        bank 0's clock gate held open and the pseudo-LRU write                victims wait, the macros' own enables cover every access,
        state                                                                 and the last pseudo-LRU bits are rewritten before they are
                                                                              read
   19   The reset sweeps stepped the core reset by two clk_core     serious   Each reset alone and both together step through every        reset_core, reset_apb, reset_both:
        cycles and the APB reset over 24 cycles of one transfer               clk_core cycle of the configuration, flush command, counter  *_sweep_* cases
                                                                              and done transfers, 202 points a run, from a random state
   20   Counter reads were checked within 2 below and 4 above the   serious   The interface gives the exact clk_core edge of each          apb: apb_counters; reset_core:
        count, a window with no derived reason                                counter's snapshot from the toggle handshake, and the bench  reset_core_sweep_counter
                                                                              checks that edge alone
   21   127 of 523 port registers lay within 15 um of their pins,   minor     Each west port's register is placed in the port band at its  run route_ports: 523 of 523, farthest 9.4
        the farthest 166.6 um                                                 pin's height, in pin order                                   um
   22   Clock insertion of 343 ps at SS for a die 231 um tall, set  minor     Read level by level; set by the root wire, six or seven      runs cts_clusters, route_ports (315 ps)
        partly by single-load delay chains                                    fanout levels and the memory lead. Two other cluster sizes
                                                                              were 57 to 85 ps deeper, so no shallower tree was built
   23   The README picture showed only M4 and M6 wires, so the      minor     A picture with cells, memories by group and the pin bands,   make picture, make congestion
        floorplan could not be read                                           and a global-route congestion picture
   24   Partly covered blocks written once ran at 744 beats per     minor     None: the fill port bounds the stream at 748 per kcycle (759 workload: partial_stream; run
        kcycle against a bank budget of four accesses a beat                  in the window), and bank scheduling recovers at most 11. The workload_banks
                                                                              specification states the bound
   25   Each sign-off judged 72 of 360 DRC windows                  minor     Three more draws judged on the final layout, 0 markers in    runs drc_seed1 to drc_seed3
                                                                              each
   26   A flush command stayed open for more than 20,000 cycles      minor     Release 1.0: none in the design, the interface gives the     flush: flush_command_behind_probe_hits;
        while probe hits kept naming other blocks, so the random               outcome. Release 1.1: the command's turn after each probe-   random
        run failed in five of 24 seeds                                         hit selection outside it, and the bound of section 8
   27   Mutant 10 of the default draw (bank 0's clock gate held      minor     Checkers bound into every clock gate and staging data        make gate-checks and its self-test;
        open) survived, since no check tested clock gating                     macro fail a run on a clock edge of an idle bank or unit.    extra bench of the sign-off (smoke,
                                                                               They reach into the design, so they run as an extra bench    meta)
   28   The pseudo-LRU survivors (98 of the default draw, 2 and      note      A replacement-order case whose stated and inverted           meta: meta_plru_touch_order
        22 of seed 2, 3 of seed 3) were explained as invisible at              victims differ fails an inverted choice. The four
        the ports without a case that orders victims                           survivors pass it: each changes only initial tree bits
                                                                               that four fills overwrite, or rewrites a value that
                                                                               nothing reads
   29   With a probe hit on every probe, a release 1.1 command's     serious   The command waits only for the updates queued when its       flush: flush_command_behind_probe_hits
        blocks all left in 2,122 cycles, but the clean sweep never             last covered block has left (release 1.1)                    (second part)
        started: it waited for the flush unit's update queue to
        empty, and each probe-hit block's update refilled it
   30   The turn lets a command block go ahead of a waiting probe-   serious   Stated: a probe hit flushes its entry first ahead of the     review: review_order_probe_hits; closed
        hit block, against "a probe hit flushes that entry first"              slice's read of the block, with at most one command block    in release 1.3.1 by CTRL.PROBE_FIRST
        read as a strict ranking                                               ahead of each probe-hit selection (section 8). Release       (flush: flush_probe_first_order); open
                                                                               1.3.1 lets the driver choose the strict ranking with CTRL    in releases 1.1 and 1.3 and the grade
                                                                               bit 3, PROBE_FIRST (section 14)
   31   Three probe-hit blocks waiting behind a command see up to    minor     The interface states the wait per waiting block, and the     review: review_order_probe_hits
        three command blocks, not one as the interface said                    94-cycle figure is for a single one
   32   A 3-bit count seemed too small for the eight update places   minor     The specification states that the count covers the flush     review: review_updates_at_last_block
                                                                               unit's four places, and the metadata cache counts its own
   33   Section 3.3 and the clean_start row kept the release 1.0     minor     Both reworded to the updates queued when the last covered    review: review_outside_update
        sweep start, which steady probe hits can delay without                 block has left
        bound
   34   The bound's derivation left out the clk_apb crossing's       minor     Re-derived: 43 covered blocks, 2 bank edges a block, the     review: review_command_bound; flush:
        late edge, the countdown of queued updates, the last                   countdown term of 352 cycles, the last block's wait and      flush_command_behind_probe_hits; goal
        block's wait for an update place and bank edges taken by               A = 40, 8,936 cycles in all                                  bench_command_flush_cycles
        opening writes
   35   A FLUSH taken after an APB reset while the core still ran    note      Stated: the core restarts the command, which covers the      review: review_flush_during_sweep
        a command had no stated outcome                                        blocks of both and ends once
   36   Eight BUFx2 cells (_086052_ to _086059_) on a tie-low        note      None in releases 1.0 and 1.1, whose ECO was kept to its     make views-readback (annotation);
        net of the released layout drive nothing, and the views'               change. The 1.2 GHz grade's scan stitching removes them     the grade's final DEF holds none
        SPEF leaves them without parasitics                                    with their tie cell
   37   Output ports of the grade computed as missing 450 ps by      serious   None needed: the port budgets count from the port           sign-off slack (output setup),
        37 ps (fill request) and 24 ps (writeback) with the                    registers' mean clock arrival, so insertion delay does not  make port-timing on the grade
        released 335 ps insertion and no step to recover it                    enter them. The 1.2 GHz grade meets output setup at every
                                                                               corner
   38   The plan named wb_ready and the write intake as the failing  minor     The plan names wb_ready, fill_valid and the probe inputs    sign-off slack, make timing-survey
        inputs at 833.3 ps, where fill_valid fails and the write               and states that the write inputs meet
        intake meets
   39   A lead of 60 ps at SS was computed to leave 18 ps at FF,     minor     Kept at 60 ps with the 25 ps floor checked after the tree   cts log (lead after repair), sign-off
        under the flow's 25 ps floor, and hold delay on the memory             and after repair; the grade measured 28.4 to 36.6 ps        hold at FF
        inputs to take back part of the setup gain
   40   Shift setup failed at the start (-24.1 ps) and had no stage  minor     Shift setup and port setup per group added to the budgets;  sign-off slack (setup, shift)
        budget                                                                 the grade meets shift setup by 104.8 ps
   41   The locked limits hold only the die area, so a turned die    minor     The grade's configuration holds ports, pins, pin order and  sign-off frozen, make
        or moved pin would pass                                                outline to release 1.1, and make check-grade-pins compares  check-grade-pins
                                                                               the abstracts shape by shape
   42   The command bound's clock crossing term of 40 ns is 48       minor     Stated in the grade's plan (8,944 cycles at 833.3 ps); the  make grade-bench (6,073 cycles)
        cycles at 833.3 ps, and no bench run at the 12:1 clock                 goal keeps 8,936, and every bench run is made at 833.3 ps
        ratio was planned
   43   The plan's start figures did not add up (endpoint totals,    minor     Corrected from the g2_start reports                         make timing-survey
        bin widths, the memories' area)
   44   The probe response output had 3.9 ps at the start            note      Met in the grade's layout                                   sign-off slack (output setup)
   45   The chosen synthesis was estimated 50 ps short               note      The layout met 833.3 ps, so no further step was needed      sign-off slack
   46   At 833.3 ps the sign-off command's simulator loses the       serious   None in the design: the RTL and testbench are race-free     make grade-bench; open in
        testbench's pending apb_psel at coincident clock edges,                there, and every run passes in the project's simulator at   signoff/pending (tool)
        and 9 of 12 bench runs hang or fail                                    833.3 ps
   47   The bench runs in 1 ps steps, so 833.3 ps ran as 834 ps      minor     The grade runs clk_core at 832 ps (half-periods of 416 ps), sign-off bench (RUN header
        (1.199 GHz), slower than the bin, and the grade's function             the nearest period at or below 833.3 ps that the bench      period_ns=0.832); make grade-bench checks
        was never simulated at 1.2 GHz                                         represents; its constraints, flow and sign-off use it       the period printed
                                                                               (release 1.2.1)
   48   The crossing term A of the command bound is 40 ns, 48.002    minor     Bound restated at 832 ps as 8,945 cycles (specification,    goal bench_command_flush_cycles; make
        cycles at 833.3 ps and 48.08 at 832 ps, which is 49 in                 section 12); the goal keeps 8,936, the smaller              grade-bench (6,088 cycles at 832 ps)
        whole cycles, not 48
   S1   Release 1.1 holds 367 SLVT cells whose neighbouring filler  serious   Release 1.1's fill keeps its names, and only the gaps next   make spare-layout; sign-off of pwc_spare
        takes their implant, and the flow's filler list had no SLVT           to spares are filled again, with filler of every flavour     (placement, drc)
        filler. Refilling the gaps next to the spares, or every               that the layout holds, SLVT included (specification, section
        gap, stopped at the first gap right of an SLVT cell, so               13)
        release 1.3 got no database
   S2   The spare flops are SDFH cells on no chain, so the chain    serious   The chain check lists spare flops apart by name and tie,     make check-scan on the spare layout; make
        check stopped with "scan flops on no chain" before the                with a reason. A spare flop that a metal-only change uses    check-spare-selftest (spare flop with its
        shift simulation, and make signoff failed. A used spare               joins the nearest chain of its clock (section 13.4)          clock not tied); make spare-flop-shift (a
        flop left on its ties would be a register outside scan                                                                             used spare flop shifts in its chain)
   S3   A change from synthesis uses OR2, AND2, AO and OA cells, as serious   The stage first maps the changed cones onto the kit's types  spare exercise: the OR replay through the
        release 1.1's patch of OR2x4 trees, NOR3 gates and four               by synthesis with only those types allowed, then assigns     mapping step (make spare-exercise)
        registers did. No group holds them and the kit has no                 each cone to the nearest group that can hold it. The mix is
        multiplexer, so no spare could take the first OR2                     sized from that decomposition, with inverters the most
                                                                              numerous
   S4   Release 1.1's change of one OR per request cost about       serious   Groups near paths with less than 50 ps of setup slack hold   spare exercise timing; setup slack by
        127 ps of setup and was recovered only by 367 SLVT swaps. A           SLVT cells in x2 and x4. The spare exercise replays an OR on region in the run record of release 1.3
        metal-only change can neither resize nor swap, and a NOR2             such a path and records its cost, and the run record of
        and inverter of x1 spares 20 um away cost well over 100 ps            release 1.3 gives a metal-only fix's slack by region.
        at SS against +24.7 ps of slack, so such a fix could not              Release 1.3 can still swap cells on those paths to a faster
        close                                                                 flavour in place
   S5   Structure reports nothing for spares (tied inputs are       minor     No allow entry is written in advance. A frozen exception     sign-off of pwc_spare (structure, frozen)
        driven, open outputs have no net), so an allow entry for              names the spares only where a check lists them (release
        ``spare_*`` fails as matching nothing, and a metal-only               1.3's clock tree), with its reason, and the metal-only check
        frozen exception for spares matches no change. Release                has none
        1.3's clock-tree item lists every cell with a clock pin,
        spare flops among them
   S6   A reach of 20 um named no distance. About 38 groups meet it minor     Every placed standard cell within 25 um Manhattan of a       make check-spare-reach; make
        in a straight line, but about 64 in routed (Manhattan)                complete group, and a group in each channel between macro    check-spare-selftest (one group removed)
        distance, the whole 2% ceiling, and both channels between             columns (section 13.2)
        macro columns lie about 21 um from other free area
   S7   The grade pwc_1g2 carries the same function without spares, note      Stated in section 13. Spares in the grade would be a change  None
        so a fault there still needs new base masks                           of their own
   M1   The metal-only stage moved a used flop's clock to the leaf  serious   Each used flop keeps the leaf that the change names (the     reset_apb: reset_apb_probe_first_idle and
        of the nearest scan flop of the same clock, gated or not.             APB registers' gated leaf, the crossing's ungated leaf),     apb: apb_probe_first_idle, in the netlist
        Beside the configuration crossing that is a leaf behind               enters the chain ahead of the nearest scan flop on it, and   runs of sign-off gatesim on pwc_metal;
        another unit's clock gate, which misses the one-cycle                 the stage fails when a used flop ends on another leaf        make metal-leaf-guard (the stage stops on
        configuration load, so CTRL reads 1 while the core keeps 0            (section 13.4)                                               a flop moved to a foreign leaf); make
                                                                                                                                           check-own-metal (every chain shifts)
   M2   A gate between the turn and its masks costs 50 to 75 ps on  serious   The core copy joins the turn register's synchronous clear    flush: flush_probe_first_after_turn;
        paths that release 1.1 closed with SLVT swaps, and a gate             beside the unit's reset, and the effect time counts to the   make metal-paths (slack of the clear leg)
        on the turn's set term alone leaves a turn already set, so            edge at which the turn is cleared (section 14.1)
        a command block can follow after the bit is 1
   M3   The core copy's output runs 150 to 200 um to the tracker,   serious   Both flops sit in groups beside the crossing, and the core   Sign-off electrical and slack on
        and an x1 driver on that wire exceeds the kit's 320 ps                copy's output passes a spare BUFx4 in each of three groups   pwc_metal; make metal-paths (slew and
        transition at SS; the stage inserts no repeaters                      on the way (section 14.2)                                    delay of the repeated net)
   M4   Gating the new flops' outputs with the synchronized reset   serious   Neither output is gated. Both flops clear through their      Sign-off crossings on pwc_metal;
        puts the APB reset's edge onto the crossing data and a                data inputs, and the crossing entry names only the new       reset_apb: reset_apb_probe_first_write,
        running core's selection, an unlisted reset-to-clk_core               pair, in pwc_metal's own configuration                       reset_apb_probe_first_in_command;
        path                                                                                                                               reset_core: reset_core_probe_first
   M5   A driver that writes ones to undefined bits (CTRL =         serious   The interface and the integration notes state that release   apb: apb_ctrl_all_ones
        0xFFFFFFFF) now sets the strict order, and its BUSY poll,             1.3.1 gives bit 3 a meaning and that drivers must write 0
        which relies on the bound, can wait without end                       to it unless they want the strict order
   E1   The floorplan script typed in pwc's frozen core. At 64      serious   The outline comes from the level's settings, derived from    make check-own-e64 (utilization at
        entries the netlist holds about 9,650 um2 of cells and                its first synthesis at 53% by the rule of section 15.2,      floorplan 52.99% of its own core); pwc's
        10,113 um2 of memories, which fill that core to about 62%,            with pwc's core as the default. The own utilization and      final DEF byte for byte on rebuild (cmp)
        so the utilization check (53% within 0.5) fails and                   floorplan checks read the core of the layout they are
        placement starts 9 points over                                        given
   E2   The interface gave the capacity flush after 30 of 35        serious   Section 15.3 derives 59 and 11,604 for 64 entries, the       tracker_full: capacity_threshold,
        entries and BUSY within 8,936 cycles. At 64 entries the               interface and the integration notes give both beside         tracker_all_entries; flush:
        RTL compares against 59 and the bound is 11,604 cycles,               pwc's, the bench carries them as its own constants, and      flush_command_behind_probe_hits;
        so a capacity case from the interface expects a writeback             the level's goal on the command figure is 11,604             sign-off goal on pwc_e64 (7,954 cycles)
        29 blocks early, and a driver timing out at 8,936 abandons
        commands that end legally
   E3   ``wb_ready`` to the tracker's free list was pwc's           serious   Listed among the paths at risk and read per path class at    probe: probe_around_last_beat;
        least-slack input (+37.6 ps at SS), and 64 entries add                placement. The layout closed it with SLVT in repair, so      make e64-path-classes (placed slack);
        about one logic level                                                 the free stays combinational and the expected fix (a         sign-off slack and make port-timing on
                                                                              registered free, masked from the lookups) was not needed     pwc_e64
   E4   Release 1.3's planner needs cell places and slack, so       minor     Placed and timed without spares, groups planned from that    make check-own-e64 (reach, count);
        groups cannot be fixed before placement, and groups in                placement over every row point, fixed in the floorplan, and  make e64-critical (every cell near the
        pwc's regions miss the doubled tracker                                placed around (section 15.4). The cells of the routed paths  clock against the fast groups), which
                                                                              near the clock had up to 286 ps of placed slack, so the      failed on run e64_1_4 and passes on
                                                                              kinds come from placed paths under 300 ps, which makes every run signoff_1_4
                                                                              group fast
   E5   ``cells`` read as the planned size allows 1.5 times it,     minor     ``cells = 70000``, the planned size from section 9's count   Sign-off size check on pwc_e64
        so 140,000 let 210,000 cells pass                                     at 64 entries and the changes before the freeze
   T1   Overdrawn blocks after four blocks collect settled at 34    serious   An edge at which pass 2 takes a bank ends the refusal count  rates: overdraw_stream_held_blocks
        cycles a block (944 beats per kcycle): pass 1 was refused             of pass 1, so pass 1 waiting behind a pass 2 block no
        while pass 2 read the one bank that the intake left, and              longer forces the intake to yield (section 3.5)
        eight refusals forced two intake edges a block
   T2   Partial beats each needing a fill ran at 734, and four      serious   The fill port counts a slot that pass 1 empties at the same  rates: partial_once_stream,
        bank-0 read-merge-writes a block at 584 with fills 26 to              edge as free, and the beat in the port register comes last   partial_bank0_stream,
        37 cycles apart: a fill beat waited behind the beat four              in the age order unless it waits for its slot (section       one_bank_fill_spacing
        older in its bank, fill_ready fell, and the newest beat               3.4). Fills come 21 cycles apart
        was merged ahead of the waiting one
   T3   New blocks that each evict a dirty metadata line ran at     serious   The victim is offered from the compare, the waits for its    rates: dirty_sets_raw_stream,
        485 (raw) and 889 (4-beat packets): an update took 18 to              acceptance are one state and the code is merged on its way   dirty_set_packed_stream
        33 cycles while blocks came every 16                                  to the macros, 15 cycles an update (section 3.6)
   T4   The first form of the mend held pass 2 while a fill beat    serious   The hold was dropped. A sweep of nine stream kinds at fill   Sweep in runs/throughput_1_5.rst;
        waited for its slot, which left a bank idle when the                  latencies 4, 6 and 8 is at or above release 1.3.1 in every   no bench case
        intake's next beat refused pass 1 there: partial streams              case
        in banks 0 and 1 fell from 491 and 319 to 485 and 310
   T5   The specification and the interface said that the intake    minor     Both now say that the intake yields at each edge until the   None (text)
        yields one edge after eight refusals, and the first text              access is taken and that a packet read restarts the count
        of the mend that an edge granted to the other pass does               of a fill merge
        not count. The intake yields on consecutive edges, and a
        pass 2 grant restarts the count of pass 1
   T6   Partly covered blocks reused in one or two banks ran below  serious   Release 1.6: the oldest fill beat is due while a block fill  rates: reused_rotating_bank_stream,
        the fill port's bound in release 1.5, 188 beats per kcycle            arrives and takes its bank ahead of the intake and pass 2    reused_bank_pair_stream,
        in one rotating bank and 340 in banks 0 and 1, fills up to            where the fill port bounds the stream (section 3.5). Fills   reused_rotating_pair_stream,
        25 cycles apart: the intake's burst into a freed entry kept           come 21 cycles apart, 190 and 381, and the even beats of new reused_bank0_stream
        the merges of the first fill beats of its banks out, pass 2           blocks run at the fill port's 374 with one line fill in 16
        grants kept pass 1's count from reaching eight, and the               block fills
        next beat of the bank stopped the fill link
   T7   With every way of a set dirty, 8-beat packets ran at 889:   serious   Into an empty skid buffer the writeback unit takes the line  rates: dirty_set_eight_beat_stream
        the line beat took the writeback unit's input in the                  and the next packet's first beat at one edge (section 3.6)
        cycle of the next packet's first beat, the encoder held a
        row, and pass 2 and the intake lost an edge a block
   T8   With every way dirty, new blocks alternating raw and 4-beat serious   Release 1.6: the skid buffer holds five beats, a line enters rates: dirty_sets_half_packed_stream,
        packets, or one 4-beat block in four, ran at 941 in release           once no packet is open at the port and passes held beats of  dirty_sets_quarter_packed_stream;
        1.5 while the port had idle cycles: each line beat and zero           the next packet, the next code update is taken at the write  interface section 3 states the port's
        beat pushed the block beats back a cycle in a two-entry               of the one before, and a dirty victim's line is requested in bound
        skid buffer, the encoder's row buffer filled and pass 2               the victim_done cycle (section 3.6). After more than four
        lost edges it cannot recover. Once that was removed, code             raw blocks in a row the port bounds the stream (one 4-beat
        updates of 15 cycles with their victim waits set the pace             block in six: 982)
   T9   The probe run fails with seed 4 on release 1.3.1 and        minor     None in the design. The reference model should retire the    Listed; the bench runs seed 1,
        seeds 5 and 35 on the mended design: a later write                    oldest matching state and keep the later equal ones. The     which passes
        restores bytes that an earlier one changed, the model                 model is locked, and no patch of it was made
        credits the first copy's packet with the last state and
        rejects the second copy's legal packet
   T10  With every way dirty, raw blocks alternating with 8-beat    serious   Release 1.6: a raw row passes through the pending register   rates: dirty_sets_raw_eight_beat_stream
        packets ran at 914 in release 1.5: the last row of an                 behind the waiting beat, so the encoder takes one row a
        8-beat block completes two beats, the second waited in the            cycle (section 3.4)
        encoder's pending register while the next raw block's first
        row needed the output, the encoder took no row for a cycle,
        and pass 2 and the intake lost edges
   T11  The first form of the due fill beat lowered streams under   minor     The rule is off while the writeback port refused beats in    Back-pressure sweep in
        writeback back-pressure (wb_ready high 60% of cycles) by up           the present or previous fill interval, unless the fill link  runs/streams_1_6.rst; no bench case
        to 8% against release 1.5 (a random mix at 35 entries, 628            waited 6 or more edges longer; the margin comes from the
        to 576): a slow writeback port fills the tracker too, and             back-pressure sweep, in which every stream is then at or
        due merges then took edges from the intake while the fill             above release 1.5
        port had time to spare
   T12  With every way dirty, runs of raw blocks between packed     serious   Release 1.7: the skid buffer holds ten beats, and during a   rates:
        blocks ran below 1,000 in release 1.6 while the port had              line fill the next update of another set reads its set,      dirty_sets_three_raw_eight_beat_stream,
        room: three or four raw blocks before an 8-beat block at              compares and offers its victim (section 3.6). Runs of up to  dirty_sets_four_raw_eight_beat_stream,
        994 and 986, five, seven or four before a 4-beat block at             seven raw blocks run at 1,000, and the interface (section 3) dirty_sets_five_raw_packed_stream,
        992, 976 and 999. Each line beat and zero beat holds the              states the buffer's limit beyond them and the one-set limit  dirty_sets_seven_raw_packed_stream,
        block beats back a place, five places filled after three              of three                                                     dirty_sets_four_raw_packed_stream
        raw blocks and the encoder lost an edge that pass 2 never
        regains. With more places the victims still came 17 cycles
        apart, one a packet, so runs of more than three raw blocks
        were bound by the metadata cache
   T13  Partly covered blocks with the four beats of one bank each  serious   Release 1.7: while the intake stays in one bank it takes     rates: reused_overdrawn_bank0_stream to
        written twice ran at 285 to 308 against the bank's 333, and           that bank at no two consecutive edges if a flush access      reused_overdrawn_bank3_stream,
        the four beats of one bank followed by those of the next at           waits for it, and pass 1 may then start a merge in the bank  reused_repeated_beat_bank0_stream to
        347 (banks 0, 1) and 333 (banks 3, 0) against the fill                of the beat in I2 (section 3.5). The streams run at 333 and  reused_repeated_beat_bank3_stream,
        port's 381: the intake's burst into each freed entry took             380 to 381 with fills 24 and 21 cycles apart                 reused_bank_then_next_bank0_stream,
        the bank of pass 2's next read and of the waiting fill                                                                             reused_bank_then_next_bank3_stream,
        merge for up to 9 edges, the fill link stopped, and the                                                                            reused_bank_then_next_rotating_stream
        next block fill waited for pass 2
   T14  Partly covered new blocks that each evict a dirty metadata  serious   Release 1.6: a second early fill request for the selected    rates: dirty_sets_partial_stream,
        line, so that every block fill brings a line fill, ran with           block once a line fill has ended since the last update was   dirty_sets_even_beat_stream
        fills 30 to 31 cycles apart against 27 (16 beats a block:             passed on, pass 2 is idle and no line request or command is
        516 against 593): both block queue places held finished               open (section 3.4)
        blocks and every update place was full, so no fill request
        could be made until the line, the update, pass 2 and pass 1
        had passed the chain on, and the next line request then
        waited through a whole block fill
   T15  Under writeback back-pressure, the mend without its encoder minor     None; not traced. The stated rates assume wb_ready high      Listed; no bench case
        change and second early request read below release 1.5 in
        one case of the random mix (wb_ready high 90% of cycles,
        seed 4: 696 against 726 over 4,000 cycles) and in one mixed
        stress setting (587 against 593), while each of its parts
        alone read higher and seven other seeds were higher
   T16  The first form of release 1.7's intake turn acted in every  serious   The turn acts only while the intake stays in one bank, the   Review sweep in runs/pass2_1_7.rst; no
        bank that the intake had held at the last edge, and lowered           beat in I1 in the bank of I2 or I1 empty (section 3.5). Both bench case
        partly covered blocks whose beats of two banks are each               streams return to release 1.6's figures
        written twice in a row from 592-615 to 500, and two banks
        written twice in two passes from 571-604 to 532-538, at 35
        and 64 entries and fill latencies 4 to 8: it parted each
        beat's write from its read-merge-write
   T17  The first form of release 1.7's metadata look-ahead started serious   The look-ahead starts only once the fill request port's      meta: meta_miss_count_fill_held
        once the fill unit had taken the line request, so with                register no longer holds the line request, from registers
        fill_req_ready low it decided and counted the next miss               (section 3.6). The review's counter runs pass at
        while the first request still waited at the port, and                 fill_req_ready 10% and 20%
        META_MISS read 3 where the interface allows 1 to 2
   T18  After the rework, 5 of 1,784 figures of the review's sweep  minor     None; not traced. The closest variant, the turn only while   Listed; no bench case
        stay below release 1.6: the random mix of stream kinds (838           the fill port bounds the stream, also lowered 5 figures,
        to 836, 786 to 783, and under writeback back-pressure 573             some by more
        to 552 and 725 to 720 at 64 entries) and partial blocks
        over dirty sets at wb_ready 50% (117 to 116); 77 are higher
   T19  Partly covered blocks whose beats of two banks are each     minor     None; not traced                                             Listed; no bench case
        written twice in a row run at 592 to 615, and two banks
        written twice in two passes at 571 to 604, against those
        banks' bound of 16 / 24 beats a cycle (667), in release 1.6
        as in release 1.7
   ===  =========================================================== ========  ============================================================ ==========================================

The review found sound, by its own recomputation, the outline of about 146
by 234 um, the 532 west pins against the M4 tracks, the probe compare and
reduction in P1 and P2, the packed formats of 288 and 800 bits, the address
split of the metadata cache and the crossing schemes. It did not judge IR
drop, because the plan gave no strap pitch.
