.. ============================================================================
.. pass2_1_7.rst  Pass 2 mend and the layouts of release 1.7
.. ============================================================================

===============================================
Runs pass2_l1 to signoff_1_7: the pass 2 mend
===============================================

1 Faults and mend
=================

Two kinds of legal stream ran below the rates of the interface (section 3)
on release 1.6, ``pwc`` and ``pwc_e64`` alike, with correct data. The slice
was cooperative in each: fill data 4 cycles after the request,
``fill_req_ready`` and ``wb_ready`` high, CTRL at reset and a beat offered
every cycle. In both, pass 2 lost edges, and at one row a cycle it never
regains them.

- Partly covered blocks reused in one bank, each beat written twice, or
  in one bank and then the next. When a tracker entry freed, the queued
  beats of the next block went in one after another in the bank that pass 2
  read next and that the waiting fill merge needed. Both were refused on
  every edge until the forced turn after eight refusals, the fill port
  stopped with the slot still taken, and the next early fill request
  waited for pass 2. In one trace of bank 0, pass 2 asked for beat 4 at
  cycle 5018 and read it at 5027. Now, while the intake stays in one bank,
  it takes that bank at no two consecutive edges if a flush access waits
  for it (specification, section 3.5).
- Runs of raw blocks between packed blocks over dirty sets. The zero beat
  and the line of the packed block, and each raw block's line, hold the
  block beats back a place each. With five places the encoder lost an edge
  once a line waited with four taken, after three raw blocks. With more
  places the metadata cache still offered one victim a packet, 12 cycles
  after the previous line beat, since a line enters only between packets.
  Now the skid buffer has ten places, and once the present line request has
  been accepted, the next update of another set reads its set, compares and
  offers its victim during the line fill (specification, section 3.6).

The change is ``eco/pass2/rtl.patch`` on release 1.6's sources, and
``eco/pass2/tb.patch`` adds 16 cases to the run ``rates`` and one to the
run ``meta``. The table gives the rates cases in the simulator on release
1.6 and on the final mend at 35 and 64 entries (run ``pass2_rates``;
``eco/README.rst``, section 12.1, has the spacings, lag growth and packet
counts). On release 1.6 the run fails with 21 errors at both sizes. With the
mend all 34 cases pass at both sizes, and the 18 earlier ones print release
1.6's figures.

.. table:: New rates cases before and after

   ======================================  ========  =========  =========  =========  =========
   Case                                    Bound     1.6, 35    Mend, 35   1.6, 64    Mend, 64
   ======================================  ========  =========  =========  =========  =========
   reused_overdrawn_bank0_stream to 3      330.6     285-308    333        285-308    333
   reused_repeated_beat_bank0_stream to 3  330.6     285-307    333        286-308    333
   reused_bank_then_next_bank0_stream      378.3     347        381        347        381
   reused_bank_then_next_bank3_stream      378.3     333        381        333        381
   reused_bank_then_next_rotating_stream   378.3     351        380        359        381
   dirty_sets_three_raw_eight_beat_stream  lag 16    111        0          111        0
   dirty_sets_four_raw_eight_beat_stream   lag 16    130        0          130        0
   dirty_sets_five_raw_packed_stream       lag 16    104        0          104        0
   dirty_sets_seven_raw_packed_stream      lag 16    144        0          144        0
   dirty_sets_four_raw_packed_stream       lag 16    87         0          87         -1
   ======================================  ========  =========  =========  =========  =========

The run cases take a beat every cycle on release 1.6 too over the 6,000
cycles of the window, so they hold the growth of the packet lag. Over
20,000 cycles after 12,000 of warm-up, a scratch bench measured release 1.6
at 994.5, 986.2, 992.6, 976.8 and 999.2 beats per kcycle at 35 entries, and
the mend at 1,000 with no pass 2 edge lost at both sizes and seeds 1 to 3.

2 Attempts
==========

The table gives each attempt, what it showed and the change that followed.
Setup is the worst clk_core slack at SS after the stage named.

.. table:: Attempts

   ============  ================================================  ==============================================
   Run           What was seen                                     Change
   ============  ================================================  ==============================================
   pass2_l1      First form (commit c6b3740) to the ECO round:     None before sign-off
                 ``pwc`` +51.2 ps and hold +6.5 ps, ``pwc_e64``
                 +29.9 ps and +8.4 ps; 56.24% and 55.61% at
                 floorplan
   signoff_1_7a  make signoff of commit c0fc6c0: coverage and      The lag check takes its runs from the port
                 mutants failed on both levels, "only 0 whole      monitor's records of the blocks' last beats
                 runs in the window" in the five run cases of
                 ``rates``, because the sign-off's simulator
                 recorded zeros as the random block addresses.
                 Slack, electrical, power, IR, DRC, LVS and the
                 rest passed on both levels. Stopped
   review_1_7    Review of the first form: its intake turn         The turn acts only while the intake stays in
                 lowered two other partly covered streams by up    one bank; the look-ahead starts once the fill
                 to 17%, and its look-ahead counted a metadata     request port no longer holds the line request;
                 miss early with ``fill_req_ready`` low            meta_miss_count_fill_held (findings T16, T17)
                 (findings T16 to T19)
   pass2_l2      Rework (commit 808e8a9) to floorplan: 56.37%      Listed in signoff/pending; the layout was
                 and 56.24%                                        stopped and sign-off built its own
   signoff_1_7   make signoff of commit 05f32f4 from a clean       Section 4
                 checkout
   ============  ================================================  ==============================================

3 Review and probes
===================

The first form of the mend was reviewed under the design review's rules by
a reviewer who had no part in it, working streams through the mended RTL
in the simulator against release 1.6: the scratch kinds of the earlier
reviews at fill latencies of 4, 6 and 8, the report's streams for every
bank, the dirty-set kinds, writeback back-pressure at 50% and 85%,
``fill_req_ready`` low on some cycles, flush commands and core resets during
each step of the look-ahead, and random seeds 1 to 20. It found findings
T16 to T19. The rework was compared over the same 826 runs: 1,702 of 1,784
figures equal release 1.6's, 77 are higher and 5 lower (finding T18), and
both streams of finding T16 are back at release 1.6's figures (592 to 615
and 571 to 604). The counter runs of finding T17 pass at
``fill_req_ready`` 10% and 20% at both sizes.

The scratch run ``pass2_runs`` swept the length of the runs of raw blocks
over dirty sets on the final RTL at 35 entries, over 20,000 cycles after
12,000 of warm-up, with every block evicting a dirty line.

.. table:: Runs of r raw blocks and one packed block (run pass2_runs)

   ============  ====  =============  ==================  ===================
   Blocks        r     Packed block   Pass 2 edges lost   Beats per kcycle
   ============  ====  =============  ==================  ===================
   Random sets   7     8 beats        0                   1,000
   Random sets   8     8 beats        184                 1,000 in the window
   Random sets   8     4 beats        0                   1,000
   Random sets   9     4 beats        165                 1,000 in the window
   Random sets   10    4 beats        224                 1,000 in the window
   Random sets   11    4 beats        408                 992.9
   One set       3     8 beats        0                   1,000
   One set       3     4 beats        0                   1,000
   One set       4     8 beats        488                 987.5
   One set       4     4 beats        328                 1,000 in the window
   One set       7     4 beats        605                 978.1
   ============  ====  =============  ==================  ===================

A lost edge is never regained, so a stream that loses edges falls below one
beat a cycle once the tracker holds the lag, later than the window in the
rows marked so.

4 Layouts and sign-off
======================

Both levels are built from synthesis with their spare groups designed in,
``pwc`` in release 1.0's outline and ``pwc_e64`` in its own, as in release
1.6. The abstract of ``pwc`` equals release 1.6's of run signoff_1_6 pin by
pin and shape by shape (``checks/lef_pins.py``: 637 pins, 677 shapes, 0
differ). Run ``signoff_1_7`` is ``make signoff`` from a clean checkout of
commit 05f32f4 beside the project's folder, with an empty HOME and the two
lanes on 7 cores each. It built both layouts and judged each level with
``--record`` and the lock. The table gives its figures beside those of
release 1.6.

.. table:: Sign-off figures, release 1.7 against release 1.6

   =================================  ==============  ==============  ==============  ==============
   Figure                             pwc, 1.7        pwc, 1.6        pwc_e64, 1.7    pwc_e64, 1.6
                                      (signoff_1_7)   (signoff_1_6)   (signoff_1_7)   (signoff_1_6)
   =================================  ==============  ==============  ==============  ==============
   Setup slack, func at SS            +50.8 ps        +42.9 ps        +43.7 ps        +44.5 ps
   Setup slack, shift at SS           +228.3 ps       +172.6 ps       +219.2 ps       +243.3 ps
   Hold slack at FF, func and shift   +11.1, +11.1    +10.9, +10.9    +2.8, +2.8      +9.9, +9.9
   Clock latency, clk_core at SS      364 ps          321 ps          n/a             338 ps
   Clock skew                         19.9 ps         15.6 ps         n/a             20.2 ps
   Static IR drop, VDD and VSS        2.69, 2.49 %    2.70, 2.49 %    2.61, 2.49 %    2.59, 2.48 %
   Power, workload at 1.0 GHz         123.2 mW        122.1 mW        127.9 mW        126.2 mW
   Synthesized cells                  55,696          50,396          76,218          72,118
   Placed cells                       68,153          61,065          92,283          85,986
   Utilization, final                 62.7 %          60.5 %          63.3 %          61.5 %
   Signal wire                        614,909 um      626,818 um      883,905 um      771,950 um
   Line and branch coverage           99.9, 99.4 %    99.8, 99.5 %    99.9, 99.5 %    99.8, 99.5 %
   Mutants caught, all and control    27/30, 19/20    28/30, 18/20    27/30, 19/20    27/30, 18/20
   Partly covered stream, workload    754             754             754             754
   Flush command, every probe hit     5,727 cycles    5,817 cycles    7,352 cycles    7,563 cycles
   =================================  ==============  ==============  ==============  ==============

The worst setup path of ``pwc`` now runs from the configuration crossing's
age threshold to the tracker's flushing flags, and that of ``pwc_e64``
from the encoder's row register to the writeback unit's output register,
whose block beat now also loads ten skid places. The worst hold path of
``pwc_e64`` is the input ``wr_data[34]`` into its port register at FF,
+2.8 ps. The lines of the sign-off reports:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 1044 s
   PASS  mutants      2 of 2 items passed, 2390 s
   SIGNOFF PASS pwc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   ERROR clocks       0 of 1 items passed, 5057 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every
           time-out); see .../signoff/pwc_e64/timing/func/SS/audit.log
   SIGNOFF FAIL pwc_e64 (not signed off): 24 passed; failed: clocks, sdc, constrained, exceptions

The four checks of ``pwc_e64`` that timed out were started again on the
same build with ``--only`` and their own output folder (run
``signoff_1_7e``). Its audit was still in its per-port part after 25
minutes and was stopped so that the release could be recorded. The audit's
time, not a failed item, keeps ``pwc_e64`` from a sign-off. Its cause was
not traced. The clock
report of the level gives 410.9 ps mean at the registers at SS (390.7 ps on
``pwc``), and its latency and skew rows are n/a above because the clocks
check did not end.

Global routing of the final layouts named 52 and 45 gcell edges over the
adjusted capacity, all with free tracks, and detailed routing ended with 0
violations on both levels.

5 Own scripts
=============

The own scripts of ``pwc`` passed on its layout but two
(``runs/signoff_1_7.txt``): scan shift through all 8 chains, the four-state
reset check, SLVT (5,913 of 68,171 instances, 8.67%), pin order, port
timing with all 522 port registers within 15 um, the views read back, the
targets, the clock report, the 12 clock gate checker runs, spare reach
(23.87 um) and share (1,102, 1.62%), and the 88 cells on paths within 50 ps
of the clock within 18.93 um of a fast group.

- ``make check-utilization``: 56.37% on ``pwc`` and 56.24% on ``pwc_e64``
  at floorplan, against 53% within 0.5, listed in ``signoff/pending``.
  ``make check`` reports the same figures as listed and passes.
- ``make model-timing``: the model's ``fill_req_ready`` input_hold row at
  SS in the func mode reads -242.5 ps against the block's -240.1 ps, 2.4 ps
  apart against 2 ps. The other 6,250 rows of ``pwc``'s tables agree. Not
  traced, and listed in ``signoff/pending``.

The own scripts of ``pwc_e64``, run after its sign-off command on the same
build, passed but the listed utilization and two rows of its model
comparison, ``rst_core_n``'s input_setup against clk_apb in the shift mode
at SS (3.4 ps) and TT (2.4 ps): scan shift, the four-state reset check,
SLVT (8.03%), pin order, port timing, the views read back, the path
classes, the library comparison with ``pwc``, the targets, spare reach
(23.90 um) and share (1,197, 1.30%), the 114 cells near the clock within
19.95 um of a fast group, and all 14 bench runs in the simulator, with
7,352 cycles for the command under probe hits (goal 11,604).

The mutant check passed with 27 of 30 and 19 of 20 caught on both levels.
Survivors 2 (the APB side's reset of the counter acknowledge), 5 (the state
compare of the early line request), 24 (bit 2 of the metadata cache's
count of victims in flight, which by reading of the writeback unit does
not reach 4) and 99 (the write state inverted in the pseudo-LRU table's
update) have no new case. A CI trial of commit 0cb91a2, whose bench adds
meta_miss_count_fill_held to the signed-off one, passed 12 of 12 steps in
a fresh clone with an empty HOME in 2,058 s.

6 Not checked
=============

- The review streams, the run-length sweep and the back-pressure sweeps
  ran in scratch benches, which are not in the project.
- The 5 figures of finding T18 and the streams of finding T19 were not
  traced.
- Fill latencies other than 4 cycles are held by no case. The review ran 6
  and 8.
- The Murphi models were not run again: the order at the ports and the
  protocol of copies are unchanged, and the look-ahead reads only another
  set while each line fill still waits for its own victim's beat.
- The clock gate checkers ran on the bench of the sign-off, before
  meta_miss_count_fill_held was added.
