.. ============================================================================
.. spare_1_3.rst  Spare cells of release 1.3 and the metal-only exercise
.. ============================================================================

==============================================
Run spare_1_3: spare cells in release 1.1
==============================================

1 Change
========

Release 1.3 (level ``pwc_spare``) is release 1.1's final layout with 55
spare groups of 19 cells, the base for later metal-only fixes
(specification, section 13). ``make spare-layout`` runs
``flow/spare.tcl`` on release 1.1's routed database, which ``make``
rebuilds byte for byte as in run ``signoff_1_2_1``. The stage removes
release 1.1's eight unloaded tie buffers (``_086052_`` to ``_086059_``)
with their tie cell ``_086050_``, times the start on its own extraction
(setup +19.94 ps, hold +10.32 ps) and lists the 2,048 cells on paths under
50 ps of setup slack at SS. ``flow/spare_plan.py`` then lays a grid of 9
columns and 11 rows over the standard-cell area. 66 places lie outside the
macro halos, and 55 of them stay once the places that no cell needs are
dropped. 38 groups lie within 25 um of a critical cell and take the fast
cells, 17 are standard.

Every start cell was locked, the fill was taken out, the groups' cells were
set at their places and legalized alone. They moved 4.0 um at most, and
five cells went over more than 12 rows. The fill came back under its own
names where no spare stands (330,361 cells), 5,137 fill cells gave way, and
the gaps beside the spares took 304 new fill cells of every flavour, SLVT
included. The 110 tie nets were routed incrementally: 759.4 um of wire, 0
violations after the router's fourth pass, and 0 antenna violations.

.. image:: pwc_spare_layout.png
   :width: 500

The picture marks every spare in red. The groups stand in the port band, in
the staging channel between the bank columns, in the centre channel, in
the metadata channel between the code and tag columns, in the north and
south strips and in the register corner.

2 Mix and count
===============

The table gives the spares by master, as ``checks/spare_count.py`` counts
them in the final DEF.

.. table:: Spares by type and flavour (run spare_1_3)

   ============  =======  ========  ====  =====
   Type          Flavour  Standard  Fast  Total
   ============  =======  ========  ====  =====
   INVx1         R        34        38    72
   INVx2         R        17        0     17
   INVx2         SL       0         38    38
   INVx4         SL       0         38    38
   BUFx2         R        17        0     17
   BUFx2         SL       0         38    38
   BUFx4         R        17        0     17
   BUFx4         SL       0         38    38
   NAND2x1       R        17        0     17
   NAND2x2       SL       0         38    38
   NOR2x1        R        17        0     17
   NOR2x2        SL       0         38    38
   NAND3x1       R        17        38    55
   NOR3x1        R        17        38    55
   AOI21x1       R        17        38    55
   OAI21x1       R        17        38    55
   AOI22x1       R        17        38    55
   OAI22x1       R        17        38    55
   XOR2x2        R        17        38    55
   XNOR2x2       R        17        38    55
   SDFHx1        R        34        76    110
   TIEHIx1       R        17        38    55
   TIELOx1       R        17        38    55
   Total                  323       722   1,045
   ============  =======  ========  ====  =====

The 1,045 spares are 1.77% of the 59,101 placed standard cells (limits 1
to 2%). 228 of them are SLVT, which takes the layout's SLVT share from
0.63% to 1.01% (limit 32%).

3 Reach
=======

``checks/spare_reach.py`` measures, for every placed standard cell, the
Manhattan distance from its centre to the farthest cell of the nearest
complete group. The table gives the worst cell of each region.

.. table:: Reach by region (run spare_1_3)

   =================  ==========  ================================
   Region             Reach (um)  Groups inside the channel
   =================  ==========  ================================
   Port band          23.92       ..
   Staging channel    19.01       8
   Centre channel     22.95       14
   Metadata channel   23.17       3
   Register corner    22.90       ..
   Elsewhere          22.52       ..
   Whole layout       23.92       ..
   =================  ==========  ================================

The worst cell is ``hold19574`` at (2.46, 170.50) um in the port band, next
to the west edge, 23.92 um from group 15. With group 43 removed from a
copy of the DEF, the check fails at 37.8 um.

4 Timing, drop and power against release 1.1
============================================

Sign-off of ``pwc_spare`` ran with ``make signoff-spare``. The table gives
its worst slack per mode and corner against release 1.1's (run
``signoff_1_2_1``).

.. table:: Release 1.3 against release 1.1 (ps)

   ===========  ======  =============  =============
   Check        Corner  Release 1.1    Release 1.3
   ===========  ======  =============  =============
   func setup   SS      +24.7          +24.7
   func setup   TT      +196.3         +196.2
   func setup   FF      +282.4         +281.2
   shift setup  SS      +142.6         +142.9
   shift setup  TT      +391.0         +390.8
   shift setup  FF      +527.9         +526.6
   func hold    SS      +32.3          +32.3
   func hold    TT      +18.2          +18.2
   func hold    FF      +11.4          +11.4
   shift hold   SS      +32.3          +32.3
   shift hold   TT      +18.2          +18.2
   shift hold   FF      +9.8           +9.7
   ===========  ======  =============  =============

The static drop stays 2.69% on VDD and 2.49% on VSS, both at
``u_staging.bank1_mask``. Power on the workload is 121.24 mW against
121.23 mW, and leakage at the power check's corner rises by 4.2 uW, from
2.3485 to 2.3527 mW. Clock skew (19.5 ps), insertion delay (315.1 ps) and
port skew (10.1 ps) are unchanged. The frozen check counted 1,045 cells
added, 9 removed, none moved or resized, and 235 nets rerouted: the 110 tie
nets and 125 neighbours whose wires the router moved. The wire length grew
by 733 um, from 565,490 to 566,223 um, which is the tie wiring.

5 Metal-only exercise
=====================

``make spare-exercise`` makes two changes on scratch copies of the spare
layout with ``flow/metal_change.tcl`` and judges each with the sign-off
command on ``tests/cases/spare_exercise.toml``. Its frozen table keeps the
base layers, ports, pins, pin order and outline of release 1.3, and holds
the supply layers V7 to M9 unchanged. The command holds unchanged the
layers that ``layers`` lists, so listing every metal and via layer failed
on the wires that the change must move, and the metal and via layers below
are left free.

The first change inserts two inverters in series on one net in each region
(function-neutral). The second replays a release 1.1-style change: the read
request of bank 3's mask memory is ORed with bank 1's in front of the
memory's read enable, a path with 44.2 ps of setup slack at SS with the
sign-off parasitics of release 1.3. The mapping synthesis built the OR as
NOR2 and an inverter. The stage took the nearest group that held both,
group 21 in the staging channel 16.8 um from the change's end points, and
its fast NOR2x2 and INVx4 SLVT cells.

.. table:: Exercise changes (flow extraction, ps)

   ==================  ================  ===========  ======  =====  ====
   Change              Spares            Nets routed  Before  After  Cost
   ==================  ================  ===========  ======  =====  ====
   Port band pair      g05 inv_a, inv_b  16 in all    764.7   715.1  50
   Staging pair        g35 inv_a, inv_b               792.2   740.8  51
   Metadata pair       g28 inv_a, inv_b               762.1   688.4  74
   Register corner     g52 inv_a, inv_b               406.7   333.3  73
   OR replay           g21 nor2, inv_c   5            37.7    -16.2  54
   ==================  ================  ===========  ======  =====  ====

Each change kept all 396,221 cells with their masters, places and
orientations, fill included, and routed with 0 violations. A pair costs
about 50 ps where its group stands 7 um from the net and about 70 ps at
14 um. The OR replay's cost of 54 ps is more than the path had, so a
metal-only OR on that path cannot close.

The sign-off command judged both on scratch copies, each in a run of its
own (runs ``spare_ex_neutral`` and ``spare_ex_or``). The neutral pairs ran
frozen, routing, drc, lvs, equiv, rtl, slack and electrical, and passed all
eight (``SIGNOFF PARTIAL pwc_spare_exercise: 8 passed``). The OR replay
changes the function, so equiv and rtl were left out. It passed frozen,
routing, drc, lvs and electrical and failed slack, where its path missed by
8.3 ps at SS, 52.5 ps below the 44.2 ps it had. Both frozen checks counted
no cell added, removed, moved or resized, and 16 and 5 nets rerouted.

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 322 s
   FAIL  slack        41 of 42 items passed, 521 s
           fail setup/func/SS: -0.008334 ns (at least 0), u_flush.port_beat_q[1]$_DFF_P_/QN
           to u_staging.bank3_mask.u_macro/ren_in; 1 of 21809 endpoints miss, by 0.008334 ns in all
   SIGNOFF FAIL pwc_spare_exercise (not signed off): 5 passed; failed: slack

``make spare-exercise`` therefore ends in an error, which stays as the
record of that miss.

The slack that a metal-only fix has in each region is the worst setup
slack of the region's ends on release 1.3: 19.9 ps in the port band (23
ends under 50 ps), 36.6 ps in the staging channel (61 under 50 ps), 96.6 ps
in the metadata channel and 67.4 ps in the register corner (flow
extraction). A fix of one or two gates costs 50 to 75 ps, so it closes on
paths with more slack than that, which rules out the port band's and the
staging channel's critical ends. No cell on a critical path was swapped in
place in ``pwc_spare`` to give a fix room. Section 13 of the specification
allows such swaps before release 1.3 is taped out.

A spare flop was used on a scratch copy outside the exercise (``make
spare-flop-shift``, run ``spare_flop_shift``). The register case
(``tests/cases/spare_change_flop.v``) puts one scan flop between a port
band net and one of its sinks; it changes the function, so the sign-off
command did not judge it. The stage took ``spare_g05_flop_a``, moved its
clock to ``clknet_leaf_96_clk_core``, the leaf of the clk_core register
that it now precedes 0.9 um away, put it into that register's chain with
that chain's scan enable, and routed 7 nets clean with every cell
unchanged. Hold read -7 ps in an earlier try that left its clock on the
leaf that the change named, about 60 um away, and +10.33 ps (the layout's
worst, unchanged) on the nearest leaf. The chain check on its netlist
traced chain 1 at 1,437 flops against 1,436 in release 1.3, with its
polarity turned since the SDFH cell has only QN, shifted all 8 chains
(96 of 96 bits each) in the simulator and listed 109 spare flops apart
against 110.

The stage's guards were each seen to stop it on a bad input (``make
spare-guards``, run ``spare_guards``): a binding that
names no net (``no net _no_such_net_ for input port_band_in``); the
neutral change made again on its own result (``net metal_neutral_1 exists
already``); the register case with its clock bound to a data net (``spare
flop spare_g05_flop_a is on no clock tree leaf``); and one cell moved by a
site ahead of the last guard, a fault that the self-test puts in through
``METAL_CHANGE_FAULT`` (``cells differ from the start``; no database
written). With the fault's code added and the variable unset, the neutral
change's DEF came out byte-identical to the exercise's. The guard that a
planned spare is free was not made to fail: the plan takes only spares that
the stage lists as free, so no input reaches it.

6 Sign-off and hand-off
=======================

Four attempts led to the signed-off level. Each cause and change follows.

- ``spare_plan_first``: the grid left 168 cells out of reach, because
  every place of the tag column lay within half a group of the core's east
  edge and was dropped. Places at the core's edge now move in by half a
  group.
- ``spare_1_3a``: ``SIGNOFF FAIL``, frozen and record. The exception
  ``spare_g*_flop_?`` matched no change, since the command matches ``*``
  only, and runs/signoff.csv held no row of ``pwc_spare``. The exception is
  now ``spare_g*_flop_*``, and the next run with ``--record`` wrote the row.
- ``spare_1_3``: ``SIGNOFF PASS``, but ``make signoff-spare`` then stopped at
  the pin comparison, where release 1.1's GDS in that build was older than
  its database. The comparison now depends on release 1.1's layout.
- ``spare_ex_or_first``: the OR on ``u_tracker.flushing_q[28]``, 46.9 ps by
  the stage's extraction, had 60.2 ps with the sign-off parasitics, above
  the 50 ps asked. The OR moved to bank 3's mask read enable, 44.2 ps with
  the sign-off parasitics. The first sign-off of the exercise was stopped
  by the machine's memory limit while another sign-off ran, and ran again.

Run ``spare_1_3`` (``make signoff-spare`` on the working build) ended ``SIGNOFF
PASS pwc_spare: 29 passed``, with bench, coverage (99.8% of lines, 99.3%
of branches), mutants (93.3% and 95.0% of control), gatesim, equivalence,
rtl, frozen and the goal of the command bound (6,059 cycles against 8,936)
among the passes.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 632 s
           note: placement: frozen.except allows 9 changes
           note: clock_tree: frozen.except allows 110 changes
   PASS  slack        42 of 42 items passed, 895 s
   PASS  drc          3 of 3 items passed, 2105 s
   PASS  ir           2 of 2 items passed, 2598 s
   SIGNOFF PASS pwc_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The own scripts passed on its layout: frozen names 2 of 2 against the
stage's record, reach 5 of 5, count 3 of 3, scan shift 8 of 8 chains with
the 110 spare flops listed apart, the four-state reset check 11 of 11,
SLVT share (1.01%) overall and by unit, utilization (58.94% final),
targets 20 of 20, pin order 10 of 10 and port timing at SS and FF. Each
spare check failed on its bad input (one group removed, one slot removed,
a spare flop's clock on a clk_core leaf, release 1.1 with no group). The
views were written one corner and mode a session; the timing models lie
within 1.0 ps of the block port by port, the SDC, netlists and SPEF read
back in every corner and mode, and the abstract equals release 1.1's pin
by pin and shape by shape (637 pins, 677 shapes). The clk_core tree has
registers at depth 7 to 9 and the memories at 5 to 6, as release 1.1's.


``make signoff`` in a clean checkout of commit 5824c20 (run
``signoff_1_3``, ``runs/signoff_1_3.txt``) rebuilt releases 1.0 and 1.1
and built release 1.3 and the grade's layout. It ended ``SIGNOFF PASS pwc:
28 passed``, ``SIGNOFF PASS pwc_eco: 29 passed`` and ``SIGNOFF PASS
pwc_spare: 29 passed`` with ``--record``, and every own script and
self-test of the three levels passed. The final DEFs of releases 1.0, 1.1
and 1.2.1 are byte for byte those of run ``signoff_1_2_1`` (cmp), and
release 1.3's equals the one of run ``spare_1_3``. The run was stopped by
hand as it reached the grade's views, to leave the machine to the release
bars below, so the grade was not signed off again in it. ``make
handoff-spare`` (run ``handoff_spare``) built the views again and passed:
19 views, pin order 10 of 10, the models within 1.0 ps of the block, the
read-back 6 of 6 per corner and mode, and the abstract's pins.

``make signoff`` in a clean checkout of commit 18b8c86 (run
``signoff_1_3b``, ``runs/signoff_1_3b.txt``, 4 h 30 min) built and signed off
all four levels: ``SIGNOFF PASS pwc: 28 passed``, ``SIGNOFF PASS pwc_eco: 29
passed``, ``SIGNOFF PASS pwc_spare: 29 passed`` and ``SIGNOFF PASS pwc_1g2:
29 passed``, each with ``--record``; the recorded rows came out as those
already committed. Every own script and self-test of the four levels and the
grade's bench in the simulator at 833.3 and 832 ps passed. The final DEFs of
releases 1.0, 1.1 and 1.2.1 equal run ``signoff_1_2_1``'s byte for byte
(cmp), and release 1.3's equals run ``spare_1_3``'s.

The release bars on release 1.3 (``signoff run signoff/pwc_spare.toml
--release``, run ``release_1_3``, its own ``--out``, after the row of run
``signoff_1_3`` was committed) ended ``SIGNOFF PASS pwc_spare: 30 passed``,
the record check holding all 22 recorded figures (``runs/release_1_3.txt``).

7 Not run or not met
====================

- The OR replay misses setup (section 5); no cell was swapped to give it
  room.
- The guard that a planned spare is free was not shown to fail (section 5);
  the stage's other four guards were.
- The register case that shifted a used spare flop was not judged by the
  sign-off command, since it changes the function.
- CI runs the early sign-off on release 1.0's placed design only, not on
  release 1.3, whose layout starts from a routed database.
- Release 1.1's open items hold for release 1.3; figures that rest on the
  memories are estimates.
