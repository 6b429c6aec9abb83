.. ============================================================================
.. streams_1_6.rst  Stream mend and the layouts of release 1.6
.. ============================================================================

==================================================
Runs streams_l1 to signoff_1_6: the stream mend
==================================================

1 Faults and mend
=================

Four kinds of legal stream ran below the rates of the interface (section 3)
on release 1.5, ``pwc`` and ``pwc_e64`` alike, with correct data. The
slice was cooperative in each: fill data 4 cycles after the request,
``wb_ready`` high, CTRL at reset and a beat offered every cycle.

- Partly covered blocks reused in one or two banks stopped the fill link.
  The tracker is full, so each freed entry lets in a burst of the next
  block's beats, which fell on the first beats of the current fill. A
  merge was held while the intake's next beat needed its bank, pass 2
  grants kept pass 1's refusal count below eight, and the next beat of the
  bank reached the port register with its slot still taken. In stream (b)
  with banks 0 and 1, cycles 3030 to 3040 of one trace, ``fill_ready`` was
  low from 3037 to 3040. Now the oldest fill beat is due while a block fill
  arrives, and a due beat takes its bank ahead of the intake and pass 2
  where the fill port bounds the stream (specification, section 3.5).
- New blocks over dirty sets that mixed raw and 4-beat packets ran at 941.
  The report traced the code updates, but on release 1.5 the update queues
  never held more than one update. The loss was the writeback unit's
  two-entry skid buffer: each line beat and zero beat pushed the block
  beats back a cycle, the encoder's row buffer filled, and pass 2 lost
  edges that it cannot recover at one beat a cycle. With five places, and a
  line that passes held beats of the next packet, the updates did set the
  pace, so the next update is now taken at the write of the one before and
  a dirty victim's line is requested in the victim_done cycle.
- Raw blocks alternating with 8-beat packets over dirty sets ran at 914:
  the second beat of an 8-beat block's last row waited in the encoder's
  pending register while the next raw row needed the output. A raw row now
  passes through the pending register behind it.
- Partly covered new blocks over dirty sets, each bringing a line fill, ran
  with fills 30 to 31 cycles apart against 27, because full update places
  and two finished blocks kept the selected block's fill from being
  requested until the chain from the line fill to pass 1 had passed. A
  second early fill request now serves that block (specification, section
  3.4). The review of the mend found this stream (finding T14).

The change is ``eco/streams/rtl.patch`` on release 1.5's sources, and
``eco/streams/tb.patch`` adds ten cases to the run ``rates``. The table
gives them in the simulator on release 1.5 and on the mend at 35 and 64
entries (run ``streams_rates``; ``eco/README.rst``, section 11, has the
spacings and packet counts too). On release 1.5 the run fails with 21
errors at 35 entries and 19 at 64. With the mend all 18 cases pass at both
sizes, and the eight earlier ones print the same figures as before. The
last case, reused_pair_after_backpressure, was added after run
signoff_1_6 for the sign-off's surviving mutant 100 (section 5).

.. table:: New rates cases before and after

   ================================  ========  =========  =========  =========  =========
   Case                              Bound     1.5, 35    Mend, 35   1.5, 64    Mend, 64
   ================================  ========  =========  =========  =========  =========
   dirty_sets_half_packed_stream     1,000     941        1,000      941        1,000
   dirty_sets_quarter_packed_stream  1,000     941        1,000      941        1,000
   dirty_sets_raw_eight_beat_stream  1,000     914        1,000      914        1,000
   dirty_sets_partial_stream         591.5     517        593        517        592
   dirty_sets_even_beat_stream       295.5     257        296        257        296
   reused_bank0_stream               189.5     190        190        190        190
   reused_rotating_bank_stream       189.5     188        190        189        190
   reused_bank_pair_stream           378       340        381        341        381
   reused_rotating_pair_stream       378       372        381        381        381
   reused_pair_after_backpressure    378       340        381        341        381
   ================================  ========  =========  =========  =========  =========

2 Attempts
==========

The table gives each attempt, what it showed and the change that followed.
Setup is the worst clk_core slack at SS after the stage named.

.. table:: Attempts

   ============  ================================================  ==============================================
   Run           What was seen                                     Change
   ============  ================================================  ==============================================
   streams_l1    Due fill beat and writeback buffer, to            A back-pressure qualifier for the due beat,
                 placement: ``pwc`` +61.2 ps, ``pwc_e64`` +68.1    since a review sweep with wb_ready high on 60%
                 ps, 54.14% at floorplan                           of cycles fell up to 8% below release 1.5
                                                                   (finding T11)
   streams_l2    With the qualifier, to the ECO round: +57.1 ps    The encoder passes a raw row through its
                 and hold +12.5 ps (``pwc``), +51.0 ps and +7.9    pending register, since raw blocks alternating
                 ps (``pwc_e64``). Raw blocks alternating with     with 8-beat packets are not bound by a port
                 8-beat packets ran at 914 (finding T10)
   streams_l3    With the encoder change: +45.2 ps and +8.2 ps,    A second early fill request (finding T14); the
                 +58.7 ps and +9.2 ps after the ECO round.         utilization listed in signoff/pending, and the
                 54.23% and 53.95% at floorplan                    floorplan check passes the listed figure
   signoff_1_6a  make signoff of commit ad713fa                    Stopped once the review's finding T14 changed
                                                                   the RTL
   streams_l4    Second early fill request: ``pwc`` +59.9 ps at    None before sign-off
                 placement, ``pwc_e64`` -1.4 ps at placement
                 (encoder to writeback output), +8.5 ps after the
                 tree, +44.7 ps and hold +8.7 ps after the ECO
                 round. 54.17% and 54.59% at floorplan
   signoff_1_6b  make signoff of commit 5c35084: electrical        A buffer that drives each scan output alone,
                 failed on ``pwc``, "1 ports meet logic with no    placed and held at the placement stage
                 buffer or pad between: scan_out[2]". The last
                 flop of chain 2 drives the port and logic, and
                 the other chains had a buffer only from repair.
                 ``pwc`` read +35.7 ps and +10.1 ps after the ECO
                 round. Stopped
   streams_l5    Scan output buffers: 607 of 607 switching ports   None
                 buffered, ``pwc`` +34.0 ps and +10.3 ps,
                 ``pwc_e64`` +39.9 ps and +10.2 ps after the ECO
                 round
   signoff_1_6   make signoff of commit d582f44 from a clean       Section 4
                 checkout
   ============  ================================================  ==============================================

3 Review and probes
===================

The mend was reviewed under the design review's rules by a reviewer who had
no part in it, working streams through the mended RTL in the simulator
against release 1.5: the review kinds 0 to 9 and 99 at fill latencies of 4,
6 and 8, the fill-bound streams of the report for every bank, the dirty-set
mixes, core resets with a line held at the port, at the head of the skid
buffer and in the early line request, and back-pressure stress. No stream
under the stated conditions fell below release 1.5. The review found
findings T14 and T15. The runs of the mend itself found T10 to T13.

With every way dirty, the share of 4-beat blocks among raw ones sets how
long a run of raw blocks owes the writeback port. The scratch run
``streams_mix`` held one 4-beat block in every k:

.. table:: One 4-beat block in k over dirty sets, beats per kcycle

   ====  ================  ==========  ==========
   k     Raw blocks a run  35 entries  64 entries
   ====  ================  ==========  ==========
   4     3                 1,000       1,000
   5     4                 1,000       1,000
   6     5                 982         1,000
   7     6                 974         992
   8     7                 969         1,000
   ====  ================  ==========  ==========

Over a run of five or more raw blocks the port is the bound, and the
interface states it so. Three partly covered streams of the review sweep
were traced again. The even beats of new blocks run at the fill port's
bound of 374 with one line fill in 16 block fills. Each beat written twice
in bank 0 (297 against 333) and four beats of one bank followed by four of
the next (348 and 333 against 381) are bound by pass 2, whose in-order
reads wait behind the intake's burst into each freed entry (finding T13).
A trial that let pass 2 take its next bank first raised them to 330, 380
and 363 but lowered a 64-entry rates figure by one beat per kcycle, and it
was not taken.

4 Layouts and sign-off
======================

Both levels are built from synthesis with their spare groups designed in,
``pwc`` in release 1.0's outline and ``pwc_e64`` in its own, as in release
1.5. The abstract of ``pwc`` equals release 1.5's of run signoff_1_5 pin by
pin and shape by shape (``checks/lef_pins.py``: 637 pins, 677 shapes, 0
differ), and that one equals release 1.0's. Run ``signoff_1_6`` is ``make
signoff`` from a clean checkout of commit d582f44 beside the project's
folder, with an empty HOME and the two lanes on 7 cores each. It built both
layouts, judged each level with ``--record`` and the lock, and ran the own
scripts in 78 min (4,675 s). The table gives its figures beside those of
release 1.5.

.. table:: Sign-off figures, release 1.6 against release 1.5

   =================================  ==============  ==============  ==============  ==============
   Figure                             pwc, 1.6        pwc, 1.5        pwc_e64, 1.6    pwc_e64, 1.5
                                      (signoff_1_6)   (signoff_1_5)   (signoff_1_6)   (signoff_1_5)
   =================================  ==============  ==============  ==============  ==============
   Setup slack, func at SS            +42.9 ps        +51.2 ps        +44.5 ps        +46.2 ps
   Setup slack, shift at SS           +172.6 ps       +211.7 ps       +243.3 ps       +214.5 ps
   Hold slack at FF, func and shift   +10.9, +10.9    +10.9, +8.6     +9.9, +9.9      +8.3, +8.3
   Clock latency, clk_core at SS      321 ps          351 ps          338 ps          392 ps
   Clock skew                         15.6 ps         17.8 ps         20.2 ps         18.9 ps
   Static IR drop, VDD and VSS        2.70, 2.49 %    2.69, 2.48 %    2.59, 2.48 %    2.59, 2.48 %
   Power, workload at 1.0 GHz         122.1 mW        121.8 mW        126.2 mW        126.5 mW
   Synthesized cells                  50,396          47,676          72,118          68,876
   Registers                          10,669          10,135          14,324          ..
   Placed cells                       61,065          58,701          85,986          82,266
   Utilization, final                 60.5 %          59.4 %          61.5 %          60.4 %
   Signal wire                        626,818 um      572,835 um      771,950 um      732,918 um
   Line and branch coverage           99.8, 99.5 %    99.8, 99.5 %    99.8, 99.5 %    99.8, 99.5 %
   Mutants caught, all and control    28/30, 18/20    28/30, 19/20    27/30, 18/20    28/30, 19/20
   Partly covered stream, workload    754             754             754             754
   Flush command, every probe hit     5,817 cycles    5,908 cycles    7,563 cycles    7,713 cycles
   =================================  ==============  ==============  ==============  ==============

Setup at SS is 8.3 ps below release 1.5 on ``pwc``. The worst path of
both levels at sign-off runs from the encoder's row register to the
writeback unit's output register (``u_encoder.row_head_q[0]`` to
``u_wb.out_q[130]`` on ``pwc``), since each block beat bit now also loads
five skid places and the output register's choice of a line beat.
The lines of the sign-off reports:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 838 s
   PASS  slack        42 of 42 items passed, 843 s
   PASS  ir           2 of 2 items passed, 1449 s
   PASS  mutants      2 of 2 items passed, 1990 s
   SIGNOFF PASS pwc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pwc_e64: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Run signoff_1_6b, the clean run of the RTL without the scan output
buffers, read before it was stopped:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 1021 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[2]

Global routing of the final layouts named 39 and 28 gcell edges over the
adjusted capacity, all with free tracks, and detailed routing ended with 0
violations on both levels.

5 Own scripts
=============

The own scripts passed on both layouts but three checks
(``runs/signoff_1_6.txt``):

- ``make check-utilization``: 54.17% on ``pwc`` and 54.59% on ``pwc_e64``
  at floorplan, against 53% within 0.5, listed in ``signoff/pending``.
  ``make check`` reports the same figures as listed and passes.
- ``make gate-checks``, run reset_apb: "gated clock of u_wb.u_icg.u_cell
  has an edge while its unit is idle". The writeback unit now writes every
  beat that it takes, a line beat too, into a skid place, so its gate opens
  for each metadata line. The bench held the unit idle from the block links
  alone, while the metadata cache still had a line to send after a reset of
  the APB domain. The checker now holds the writeback unit idle only when
  the metadata cache is idle, and run ``gate_checks_1_6`` passed all 12
  runs on the same RTL.
- The pwc lane stopped at that line, so its utilization script, the timing
  models against the block and the port timing self-test ran afterwards on
  the same build. The models agree with the block on every row at SS, TT
  and FF in both modes (1,189 and 1,221 rows, within 2 ps); release 1.5's
  fill_valid hold row, 4.6 ps off, now agrees, since the due beat's
  qualifier changed the gates behind fill_valid. ``pwc_e64``'s models agree
  as well.

The mutant check passed with 28 of 30 and 18 of 20 caught on ``pwc``.
Survivor 100 (99 at 64 entries) holds the due beat's back-pressure counts
at their value after back-pressure, which keeps the rule off. The case
reused_pair_after_backpressure, added after the run, measures the pair
stream after 200 blocks with ``wb_ready`` high on half the cycles, and
fails on a copy of the RTL with that mutation made by hand (340 beats per
kcycle, fills 25 apart) while the design passes at both sizes. Survivors 2
(the APB side's reset of the counter acknowledge), 25 (bit 2 of the
metadata cache's count of victims in flight, which by reading of the
writeback unit does not reach 4) and 98, and at 64 entries 5 (the early
line request's state compare), have no new case. A CI trial of commit
d582f44 in a fresh clone with an empty HOME passed 12 of 12 steps in 1,637
s, on the bench before the new case.

6 Not checked
=============

- The review streams, the dirty-set mixes and the back-pressure sweeps ran
  in scratch benches, which are not in the project.
- The back-pressure qualifier's margin of 6 edges was chosen from the sweep
  and not derived (finding T11). Finding T15 was not traced.
- Fill latencies other than 4 cycles are held by no case. The review ran 6
  and 8.
- The Murphi models were not run again: the order at the ports and the
  protocol of copies are unchanged.
