.. ============================================================================
.. throughput_1_5.rst  Throughput mend and the new layouts of release 1.5
.. ============================================================================

=================================================
Runs tput_l1 to signoff_1_5: the throughput mend
=================================================

1 Fault and mend
================

Three legal streams ran below the rates of the interface (section 3) on
``pwc`` (release 1.3.1) and ``pwc_e64``, with correct data. The bench run
``rates`` (``eco/throughput/tb.patch``) reproduces each of them under the
stated conditions: fill data 4 cycles after the request, ``wb_ready`` high,
CTRL at reset, a beat offered every cycle, 6,000 cycles measured after the
warm-up.

- Overdrawn blocks after four blocks collect settled at 34 cycles a block.
  In the second half of each block every intake beat is a read-merge-write,
  so a pass 1 merge can start only in the one bank that the intake leaves,
  which pass 2 also reads. Pass 2 came first, every such edge counted as a
  refusal of pass 1, and after eight the forced turn took two intake edges.
  Now an edge granted to pass 2 ends the count of pass 1.
- Partial beats each needing a fill stopped the fill link. The fill port's
  ready counted a slot that pass 1 empties at the same edge as still taken,
  and the age order took the newest beat, in the port register, ahead of
  the waiting merge in bank 0. Now a slot that empties counts as free and
  the port's beat comes last unless it waits for its slot.
- Code updates that miss with a dirty victim took 18 cycles at an idle
  writeback port and 33 behind a block packet, against a block every 16.
  Now the victim is offered from the compare, one state waits for its
  acceptance, and the code is merged on its way to the macros: 15 cycles.
- With 8-beat packets the line beat then took the writeback unit's input in
  the cycle of the next packet's first beat, and the encoder and pass 2 lost
  two edges a block. Into an empty skid buffer the unit now takes both at
  one edge.

The table gives the rates run of the final bench on release 1.3.1 and on
the mend, in the simulator at 35 and 64 entries (run ``tput_rates``) (``eco/README.rst``, section 10, holds the
fill spacings and packet counts as well).

.. table:: Rates run before and after

   =============================  ========  =========  =========  =========  =========
   Case                           Bound     1.3.1, 35  Mend, 35   1.3.1, 64  Mend, 64
   =============================  ========  =========  =========  =========  =========
   overdraw_stream_held_blocks    1,000     944        1,000      949        1,000
   partial_once_stream            744       734        748        733        749
   partial_bank0_stream           744       584        748        584        749
   one_bank_fill_spacing          21        23         21         23         21
   dirty_sets_raw_stream          941       484        941        485        941
   dirty_set_packed_stream        1,000     888        1,000      888        1,000
   dirty_set_eight_beat_stream    1,000     888        1,000      888        1,000
   =============================  ========  =========  =========  =========  =========

2 Attempts
==========

The table gives each attempt, its cause and the change that followed.

.. table:: Attempts

   =========  ================================================  ==============================================
   Run        What was seen                                     Change
   =========  ================================================  ==============================================
   pwc_trial  The new flow of ``pwc`` (synthesis, spares        None, the flow stands
              designed in, release 1.0's outline) on release
              1.3.1's function: setup +31.3 ps and hold +9.2
              ps after the ECO round, sign-off 28 passed,
              record open on the old rows
   tput_l1    First mend, with pass 2 held while a fill beat    None before sign-off
              waits for its slot: ``pwc`` +39.4 ps,
              ``pwc_e64`` +33.0 ps after the ECO round
   tput_r1    Sign-off of tput_l1: electrical failed on six     The ECO round repairs the scan_en tree with
              scan_en pins in the port band, 328.5 ps against   20% margin on slew and load. The hold was
              320 ps, which the round had repaired to the       dropped and the run stopped
              limit in its own estimate. The review found that
              the hold left a bank idle (finding T4)
   tput_l2    Hold dropped, margin: ``pwc`` +42.0 ps and no     The writeback unit takes a line and a packet
              scan_en violation, ``pwc_e64`` +41.7 ps. An       beat together; the runs were stopped
              8-beat stream over a dirty set ran at 889
              (finding T7)
   tput_l3    Final RTL: ``pwc`` +46.8 ps and hold +8.6 ps,     None
              ``pwc_e64`` +42.9 ps and +5.4 ps after the ECO
              round, no scan_en violation
   tput_r3    Sign-off of tput_l3 with ``--record``: both       The fill_valid model row and pwc_e64's
              levels pass the command, 28 checks each. Two own  utilization listed in signoff/pending, and run
              scripts fail (section 5)                          last
   =========  ================================================  ==============================================

3 Review sweep
==============

The review of the mend ran nine stream kinds of its own in the simulator,
each at fill latencies of 4, 6 and 8 cycles, on release 1.3.1 and on the
mend. The first form of the mend, with the pass 2 hold, lowered kinds 0
and 3. The table gives the final mend at a latency of 4. No kind fell below
release 1.3.1 at any latency.

.. table:: Review streams, beats per kcycle at a fill latency of 4

   ====  =======================================================  ======  =====
   Kind  Stream                                                   1.3.1   Mend
   ====  =======================================================  ======  =====
   0     Two banks only, each beat written twice                  490     523
   1     Overdrawn, second half in alternating bank order         1,000   1,000
   2     Partial beats in banks 0 and 1, full elsewhere           641     748
   3     Half the beats, random partial masks                     320     343
   4     Overdrawn, rotating bank order                           1,000   1,000
   5     New fully covered blocks                                 1,000   1,000
   6     Every beat once with one byte left to the fill           734     748
   7     One bank only, full then partial                         270     275
   99    Random mix of the kinds                                  740     796
   ====  =======================================================  ======  =====

These streams and the review's own case file are scratch and are not in the
bench. Kinds 0, 3 and 7 are partly covered streams in one or two banks,
which the interface excepts from its rates (finding T6).

4 Layouts and sign-off
======================

Both levels are built from synthesis with their spare groups designed in,
``pwc`` in release 1.0's outline (``flow/pwc.mk``) and ``pwc_e64`` in its
own (``flow/pwc_e64.mk``). The abstract of ``pwc`` equals release 1.0's pin
by pin and shape by shape (``checks/lef_pins.py`` against release 1.0
rebuilt at commit 18bd279, run ``r10_rebuild``: 637 pins, 677 shapes, 0
differ). The table gives the sign-off figures of run tput_r3 beside the
earlier layouts of each level.

.. table:: Sign-off figures, release 1.5 against the earlier layouts

   =================================  ==============  ==============  ==============  ==============
   Figure                             pwc, 1.5        pwc, 1.0        pwc_e64, 1.5    pwc_e64, first
                                      (tput_r3)       (signoff_rel)   (tput_r3_e64)   (signoff_1_4)
   =================================  ==============  ==============  ==============  ==============
   Setup slack, func at SS            +51.2 ps        +24.7 ps        +46.2 ps        +44.8 ps
   Setup slack, shift at SS           +211.7 ps       +145.9 ps       +214.5 ps       ..
   Hold slack at FF, func and shift   +10.9, +8.6 ps  +11.4, +9.8 ps  +8.3, +8.3 ps   +10.3, +10.1 ps
   Clock latency, clk_core at SS      351 ps          315 ps          392 ps          ..
   Clock skew                         17.8 ps         19.5 ps         18.9 ps         20.4 ps
   Static IR drop, VDD and VSS        2.69, 2.48 %    2.69, 2.49 %    2.59, 2.48 %    2.58, 2.49 %
   Power, workload at 1.0 GHz         121.8 mW        121.2 mW        126.5 mW        125.7 mW
   Synthesized cells                  47,676          47,643          68,876          66,155
   Placed cells                       58,701          57,947          82,266          ..
   Utilization, final                 59.4 %          59.0 %          60.4 %          59.4 %
   Signal wire                        572,835 um      564,039 um      732,918 um      ..
   Line and branch coverage           99.8, 99.5 %    99.7, 99.1 %    99.8, 99.5 %    99.8, 99.3 %
   Mutants caught, all and control    28/30, 19/20    27/30, 19/20    28/30, 19/20    28/30, 19/20
   Partly covered stream, workload    754             744             754             ..
   Flush command, every probe hit     5,908 cycles    ..              7,713 cycles    7,954 cycles
   =================================  ==============  ==============  ==============  ==============

The lines of the sign-off reports:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 807 s
   PASS  slack        42 of 42 items passed, 811 s
   PASS  ir           2 of 2 items passed, 1707 s
   PASS  mutants      2 of 2 items passed, 1948 s
   SIGNOFF PASS pwc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pwc_e64: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

tput_r1, the sign-off of the first mended layout, read before it was
stopped:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 758 s
           fail slew/func/SS: 6 pins over; worst u_flush.port_data_q[56]$_DFFE_PP_/SE 0.3285 ns (at most 0.32)

5 Own scripts
=============

The own scripts passed on both layouts but two checks, which
``signoff/pending`` lists:

- ``make model-timing`` on ``pwc``: the timing model's fill_valid hold row
  is 4.6 ps more conservative than the block at SS (3.0 ps at TT, 2.2 ps at
  FF), against a tolerance of 2 ps. The gate that drives
  ``u_flush.fill_count_q[2]`` (AO32) takes fill_valid on one input through
  a slew buffer and inverted on another, and the model writer times the two
  as switching together, which shortens the gate's early delay. In the
  block the second input arrives 48 ps after the first. Setup on fill_valid
  agrees to 0.002 ps, and no row of the model is optimistic by more than
  0.2 ps. Writing the model with joint inputs off mends this row but makes
  288 rows optimistic by up to 31.4 ps, so the views were left as written.
- ``make check-own-e64``, utilization at floorplan: 53.53% against 53%
  within 0.5. The mended RTL's synthesis at 64 entries counts 68,876 cells
  (9,456.3 um2 at floorplan) against the first synthesis's 66,155 (9,259.3
  um2), which fixed the locked outline; its timing-driven choices differ
  across the netlist, for a change of a few dozen gates.

6 Clean run
===========

Run ``signoff_1_5`` is ``make signoff`` from a clean checkout of commit
c95d449, placed beside the project's folder so that the lock is judged,
with an empty HOME. The platform copy and both levels' sources are built
first, then two lanes on 7 cores each build and judge ``pwc`` and
``pwc_e64``. Both final DEFs equal those of run tput_r3 byte for byte
(cmp), every figure of both reports is the same, and the rows that
``--record`` wrote equal those committed. Both levels ended ``SIGNOFF
PASS`` with 28 checks, the lock's 45 locked files unchanged. The run took
91 min (5,439 s) and ended in an error on the two listed own-script misses
alone, each lane having run all its scripts (``runs/signoff_1_5.txt``).
The first attempts of the clean run stopped before sign-off: both lanes ran
the technology setup into one folder at once (fixed by building it first),
and the processes of a stopped attempt wrote into the next one's folder.

Run ``release_1_5``, the release bars of ``pwc`` on the same layout, ended
``SIGNOFF PASS pwc: 29 passed`` in 1,728 s, its record check holding all
22 recorded figures. Run ``release_1_5_e64``, the release bars of
``pwc_e64`` on its layout, ended ``SIGNOFF PASS pwc_e64: 29 passed`` in
2,877 s, its record check holding all 22 recorded figures as well.

7 Not checked
=============

- The review streams of section 3 and the 8-beat and mixed streams were run
  in scratch benches, which are not in the project.
- Fill latencies other than 4 cycles are held by no case. The review sweep
  ran 6 and 8.
- The capacity table of the specification (section 8) was not measured
  again.
- The Murphi models were not run again: the order at the ports and the
  protocol of copies are unchanged.
