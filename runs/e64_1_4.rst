.. ============================================================================
.. e64_1_4.rst  Derivative pwc_e64 with 64 tracker entries
.. ============================================================================

=====================================================================
Runs e64_1_4 and signoff_1_4: derivative pwc_e64, 64 tracker entries
=====================================================================

1 Design
========

Release 1.4 is the level ``pwc_e64``: release 1.3.1's function with
``ENTRIES`` at 64 (``eco/e64/rtl.patch``), built from synthesis in
``build/pwc_e64`` by ``make e64-layout`` with the settings of
``flow/pwc_e64.mk``, and judged by ``make judge-e64``. Run ``e64_1_4`` was
the first sign-off with ``--record``, of the layout that commit b41527f
builds. Its spare kinds failed the check of design review finding E4
(section 8). Run ``signoff_1_4`` is ``make signoff`` of the six levels from
a clean checkout of commit a65a137, whose layout has every spare group
fast. Its figures are those of release 1.4's first layout. The level was
then built again with release 1.5's throughput mend, and
``runs/throughput_1_5.rst`` is the record of that layout.

2 First synthesis
=================

The first synthesis of ``build/e64/src`` at 64 entries (run
``e64_synth``) counted 66,155 cells, 13,791 of them registers, and 19,163.2
um2 with the memories, against the plan's 70,000 cells, 5.5% under it.
Section 9 of the specification counted 68,083 cells at 64 entries for the
RTL of that time. The synthesis estimate of the layout missed the clock by
107 ps, against 39 ps for ``pwc``'s RTL. Section 4 gives what placement
read.

3 Outline
=========

The floorplan stage measured the first netlist at 9,259.3 um2 of cells and
10,113.3 um2 of memories, 61.1% of ``pwc``'s core. ``flow/outline.py`` then
gave the outline by the specification's rule (section 15.2), which gives
``pwc``'s frozen outline from its freeze netlist as well.

.. code-block:: text

   outline: cells 9259.3 um2 and memories 10113.3 um2 at 53% need a core of 36,552.1 um2
   outline: core 2786 sites by 900 rows, 150.444 x 243.000 um, 36,557.9 um2, 52.99%
   outline: die 154.575 x 247.320 um, 38,229.5 um2, east margin 1.971 um

The own utilization check read 52.99% at floorplan, 57.86% after placement
and 59.39% in the final layout of run ``signoff_1_4`` (``make
check-own-e64``; 57.92% and 59.36% in run ``e64_1_4``).

4 Placed timing of the tracker's paths
======================================

``make e64-path-classes`` reads the worst setup slack at SS of each path
class with placement estimates, ideal clocks, scan flops, clock gates, OCV
and uncertainty. The first placement, in LVT and RVT as ``pwc``'s, missed
the oldest-entry selection by 14.0 ps (``flushing_q[24]`` to
``flushing_q[46]``: the 64-wide age compare, the reason priority and the
load enable) and left 3.8 ps on the capacity count and 13.9 ps from
``wb_ready`` to ``free_onehot_q[46]``. With SLVT allowed in timing repair
every class closed, and the placement around the spare groups kept at least
28.6 ps in run ``e64_1_4`` and 37.4 ps in run ``signoff_1_4``. No RTL change was made, so the free list stays combinational from
``wb_ready`` (design review, finding E3).

.. table:: Worst placed setup slack at SS (ps)

   ==================================  ============  ===========  ===========  ============
   Class                               e64_place1    plan         e64_1_4      signoff_1_4
   ==================================  ============  ===========  ===========  ============
   Write lookup                        +88.3         +134.2       +124.5       +101.7
   Probe lookup                        +63.3         +86.1        +120.7       +127.0
   Lowest-free allocation              +13.9         +61.0        +43.3        +52.2
   Oldest-entry selection              -14.0         +35.5        +28.6        +37.4
   Capacity count                      +3.8          +79.0        +81.3        +76.3
   ``wb_ready`` to the tracker         +13.9         +61.0        +43.3        +52.2
   ==================================  ============  ===========  ===========  ============

``e64_place1`` is the placement in LVT and RVT without spares, ``plan`` the
placement with SLVT and without spares from which the groups are planned
(the same in both runs), and ``e64_1_4`` and ``signoff_1_4`` the placements
around each run's groups.

5 Attempts
==========

Each attempt was judged at placement or by the own checks before the next
was routed. The table gives each one's cause and change.

.. table:: Attempts

   ===========  ==============================================  ===============================================
   Run          Cause found                                     Change
   ===========  ==============================================  ===============================================
   e64_place1   Oldest-entry selection -14.0 ps at placement    SLVT allowed in the layout's repair, synthesis
                in LVT and RVT; repair could not shorten the    kept in LVT and RVT, so the outline's netlist
                64-wide compare                                 stays the first synthesis
   e64_layout2  Repair gave each tied spare pin a tie cell of   Groups and tie nets held dont_touch from their
                its own (2,046 added), found by the floorplan   insertion; the floorplan check lists spare
                check's scan items at placement                 flops apart, tied low and off the chains
   e64_so1      Sign-off of e64_layout2 without --record: 27    The ECO round repairs the scan_en tree with
                passed, slew 0.385 ns on the nine pins of one   scan_en free, as the grade's does
                scan_en net, which case analysis hides from
                the stages
   e64_r3       Spare reach 230 um: the legalizer landed the    Each group packed by the stage into the two
                unplaced function cells first and pushed the    rows at its place, past taps and keep-outs
                groups' cells up to 20 um from their places
   e64_r5       Spare reach 29.9 um at (65.2, 18.5): the plan   The plan reaches every row point 1 um apart
                pruned against the cells of the placement       outside the keep-outs, which gives 63 groups
                without spares, which the placement proper      in place of 60
                moved
   e64_1_4      Reach 23.92 um, 1,197 spares (1.49%), setup     Kinds also taken from that routed path, which
                +42.9 ps and hold +8.0 ps at the ECO round,     made groups 33, 38 and 43 fast (trial e64_r8)
                but 16 logic cells of the one routed path
                under 50 ps beyond 25 um of a fast group
                (section 8)
   e64_r8       The rebuilt layout's paths under 50 ps moved     Kinds from the placed paths under 300 ps, which
                elsewhere: 42 ends, 250 of 375 cells beyond      covers the routed paths' cells of both builds
                reach (the flow's extraction). Those cells had   and makes all 63 groups fast
                49 to 286 ps of placed slack, 90 to 256 ps in
                e64_1_4
   signoff_1_4  Reach 23.87 um, setup +38.2 ps and hold +9.2     None
                ps at the ECO round, 479 of 479 cells under 50
                ps within 23.19 um of a fast group (the flow's
                extraction)
   ===========  ==============================================  ===============================================

The layouts of e64_r3 to e64_1_4 and e64_r8 were built in scratch folders
with the same thread counts, and the final layout of e64_1_4's commit
equals that of the scratch run byte for byte (cmp of both final DEFs). The
layout of commit a65a137 in the working build equals that of run
``signoff_1_4`` byte for byte as well.

6 pwc_e64 beside pwc
====================

The table gives the level as run ``signoff_1_4`` built and judged it beside
``pwc`` as run ``signoff_1_3_1`` did, both from a clean checkout. Sign-off figures are the runs' own, the
rest come from the own scripts on each final layout.

.. table:: pwc_e64 (run signoff_1_4) beside pwc (run signoff_1_3_1)

   ======================================  ======================  ======================
   Figure                                  pwc                     pwc_e64
   ======================================  ======================  ======================
   Tracker entries                         35                      64
   Synthesized cells, registers            47,643, 10,130          66,137, 13,791
   Placed instances, no taps or fill       57,947                  80,371
   Die, core (um2)                         33,307.3, 31,719.2      38,229.5, 36,557.9
   Utilization at placement, final         57.13%, 59.03%          57.86%, 59.94%
   Signal wire, vias                       564,039 um, 659,324     782,149 um, 923,094
   Setup, func at SS, TT, FF (ps)          +24.7, +199.4, +281.8   +44.8, +197.2, +268.0
   Setup, shift at SS, TT, FF (ps)         +145.9, +395.3, +528.7  +155.4, +396.5, +533.8
   Hold, func at SS, TT, FF (ps)           +32.3, +18.2, +11.4     +26.2, +18.1, +10.3
   Hold, shift at SS, TT, FF (ps)          +32.3, +18.2, +9.8      +26.2, +18.1, +10.1
   clk_core insertion at SS, FF (ps)       315.1, 184.6            333.7, 196.2
   Clock skew, port register spread (ps)   19.5, 10.1              20.4, 7.3
   Clock slew at register pins (ps)        25.3                    28.1
   clk_core tree depth at registers        7 to 9                  8 to 10
   Register clock arrival at SS (ps)       330.7 to 348.7          348.4 to 369.6
   Power on the workload (mW)              121.2                   125.7
   Leakage, clock tree (mW)                2.34, 4.59              2.41, 6.54
   Static IR drop, VDD and VSS             2.69%, 2.49%            2.58%, 2.49%
   SLVT share                              0%                      6.45%
   Scan chains (flops)                     7 of 1,435 to 1,436,    7 of 1,958 to 1,959,
                                           72 on clk_apb           73 on clk_apb
   Spares                                  none                    1,197 in 63 fast groups
   Interleaved, same-bank beats / kcycle   1,000, 610              1,000, 610
   Partly covered blocks / kcycle          744                     746
   Probe, flush latency (cycles)           4, 46                   4, 46
   Flush command under probe hits          bound 8,936             7,954, bound 11,604
   Line and branch coverage                99.8%, 99.3%            99.8%, 99.3%
   Mutants caught, all and control         28 of 30, 19 of 20      28 of 30, 19 of 20
   ======================================  ======================  ======================

The die grows by 4,922.2 um2 a slice, so 64 slices add 315,021 um2 (0.315
mm2) to the part. The utilization in the final layout counts the
1,197 spares.

The clk_core figures of the last two rows come from ``make
clock-report-e64`` and release 1.3.1's clock report of run
``signoff_1_3_1``; the tree is one level deeper for the 13,714 register
clock pins.

7 Sign-off and own scripts
==========================

In run ``signoff_1_4`` (``runs/signoff_1_4.txt``), ``signoff run
signoff/pwc_e64.toml -j 6 --record`` ran in lane B beside lane A's runs
and took 4,140 s, against 5,223 s on 12 cores alone in run ``e64_1_4``.
The clean checkout stood outside the project's folder, so its lock check
had no locked copy to compare with (N/A). ``--only lock`` in the working
checkout at the same commit passed 3 of 3. The verdicts, in the order they
ended:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  size         2 of 2 items passed, 59 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 74 s
   PASS  design       14 of 14 items passed, 148 s
   PASS  grid         7 of 7 items passed, 262 s
   PASS  placement    4 of 4 items passed, 460 s
   PASS  crossings    7 of 7 items passed, 609 s
   PASS  equiv        6 of 6 items passed, 658 s
   PASS  lvs          7 of 7 items passed, 744 s
   PASS  electrical   13 of 13 items passed, 1298 s
   PASS  parasitics   3 of 3 items passed, 1300 s
   PASS  slack        42 of 42 items passed, 1306 s
   PASS  corners      11 of 11 items passed, 1308 s
   PASS  coverage     3 of 3 items passed, 1462 s
   PASS  rtl          6 of 6 items passed, 1466 s
   PASS  macros       15 of 15 items passed, 1788 s
   PASS  power        4 of 4 items passed, 1798 s
   PASS  bench        16 of 16 items passed, 2023 s
   PASS  ir           2 of 2 items passed, 2553 s
   PASS  routing      6 of 6 items passed, 2888 s
   PASS  gatesim      24 of 24 items passed, 3323 s
   PASS  drc          3 of 3 items passed, 3529 s
   PASS  mutants      2 of 2 items passed, 3914 s
   PASS  exceptions   3 of 3 items passed, 4138 s
   PASS  clocks       16 of 16 items passed, 4139 s
   PASS  constrained  19 of 19 items passed, 4139 s
   PASS  sdc          21 of 21 items passed, 4140 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pwc_e64: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Run ``e64_1_4`` on the earlier layout ended ``SIGNOFF PASS pwc_e64: 28
passed`` with the lock judged, and its release bars (run ``release_1_4``)
``SIGNOFF PASS pwc_e64: 29 passed``. The release bars on the layout of run
``signoff_1_4`` (run ``release_1_4b``, ``signoff run signoff/pwc_e64.toml
--release -j 6`` in the working checkout, whose final DEF equals the
run's, beside lane A's last run, 4,278 s) ended ``SIGNOFF PASS pwc_e64: 29
passed``, with the lock judged and the record check holding all 22
figures that run ``signoff_1_4`` recorded (``runs/release_1_4b.txt``).

The own scripts of ``make judge-e64`` passed on the layout of run
``signoff_1_4``:

.. code-block:: text

   floorplan_check: 16 passed, 0 failed        (floorplan)
   floorplan_check: 30 passed, 0 failed        (placement, spare flops tied and off the chains)
   scan_shift: 8 passed, 0 failed              (chains of 1,958 to 1,959 flops and 73 on clk_apb)
   xprop: 14 passed, 0 failed
   slvt_share: 1 passed, 0 failed              (5,183 of 80,389 instances, 6.45%)
   utilization: 52.99% at floorplan, 57.86% placed, 59.39% final
   targets: 20 passed, 0 failed                (64 entries, staging latency 1 cycle, no 256x128)
   spare_reach: 5 passed, 0 failed             (23.87 um, a group in each channel)
   spare_count: 3 passed, 0 failed             (1,197 spares, 1.49%, 63 fast groups)
   pin_order: 10 passed, 0 failed
   port_timing: 28 passed, 0 failed            (func at SS; wb_ready input setup 48.1 ps)
   port_timing: model minus block within 2.0 ps at every corner and mode
   views_readback: 6 passed, 0 failed          (each corner and mode)
   critical_cells: 48 ends under 50 ps of setup slack at SS, 257 cells, worst 38.2 ps
   PASS cells near the clock within 25 um of a fast group, 257 of 257, farthest
        rebuffer6745 at 23.19 um from g07
   lib_compare: 6 passed, 0 failed             (635 ports and the same arcs as pwc's)

The self-test that follows stopped lane B: its bad input, one cell of the
table moved to (151, 3) um, stood 19 um from group 62, which is now fast,
so the check passed on it. Commit 1505688 moves that cell 40 um east of
the die, where the check fails on it again. The rest of ``make judge-e64``
(``e64-selftest``, ``e64-bench``, ``e64-bench-selftest`` and
``picture-e64``) and ``make judge-grade`` then ran by hand in the same
checkout with that commit's Makefile. Each self-test failed on its bad
input, the 13 bench runs ended in BENCH PASS with 7,954 cycles for the
command, the bench failed on release 1.3.1's design in tracker_full, probe
and flush, the picture equalled the working build's byte for byte, and
``make judge-grade`` took 3,787 s with ``SIGNOFF PASS pwc_1g2: 28
passed``.

.. image:: pwc_e64_layout.png
   :width: 400

The picture marks the tracker's 7,062 registers in red, the memories by
name, and the west pins by lane with the south pins by group.

With the sign-off run's SPEF and propagated clocks, ``make
e64-path-classes-routed`` reads the lowest-free allocation from
``wb_ready`` at +60.3 ps, ``wb_ready`` to any tracker register at +42.8 ps
(``command_request_q[17]``), the oldest-entry selection at +48.9 ps and the
capacity count at +53.7 ps (``pwc``'s least-slack input was +37.6 ps).
``runs/spare_list_e64.tsv`` lists the 1,197 spares.

8 Misses and open items
=======================

In run ``e64_1_4`` one endpoint lay within 50 ps of the clock at SS:
``u_flush.a_full_q[1]`` to the write inputs of ``u_staging.bank1_hi``
(+49.5 ps in sign-off, +48.9 ps in the own script's session). Its 29 cells,
10 of them on the clock tree, lay in the centre channel around (75, 100),
where the groups were standard, and 19 of them were 25 to 52 um from the
nearest fast group, g39, so the check of design review finding E4 failed.
The kinds had come from the placed paths under 50 ps (88 cells, 26 fast
groups), on which this path was not. Trial ``e64_r8`` took the kinds from
that routed path as well, which made groups 33, 38 and 43 fast, and the
rebuilt layout had 42 ends under 50 ps in other places (the encoder's row
registers south of the centre, the staging unit beside the masks), with
250 of their 375 cells beyond reach, timed with the flow's own extraction.

Read on the placement without spares, the cells of the routed paths under
50 ps had 90 to 256 ps of placed slack in ``e64_1_4`` and 49 to 286 ps in
``e64_r8``, so placed timing does not tell which paths end near the clock
after the tree and repair. The plan now takes the kinds from the placed
paths under 300 ps (``E64_SPARE_PLAN_SLACK`` in ``flow/pwc_e64.mk``), which
makes every group fast on this placement, all 63 from a bound of 125 ps
up. Every cell stands within 23.87 um of a group, so it stands within
reach of a fast one whatever path it ends up on. In run ``signoff_1_4``
``make e64-critical`` read 48 ends under 50 ps with its SPEF (worst +38.2
ps in the own script's session, +44.8 ps in sign-off), and all 257 of their
cells stood within 23.19 um of a fast group.

The floorplan gives the tracker no region. Placement put it north of the
code column and down the centre channel, east of the staging columns (the
picture), not against the address and handshake pins at the north end of
the west edge. The staging macros (specification, section 7) leave 19 um
above bank 0 (y 225.9 to 245 um) between those pins and the code column,
about 2,600 um2, while the tracker's 7,062 registers alone take 2,576 um2
of cells. A region there would need the staging macros moved, and none was
tried. Every tracker class closes with at least 42.8 ps in sign-off.

Port buffers stand far from their pins: 185 of the final layout's port
buffers (150 outputs, 35 inputs) are more than 30 um from their pin, and
213 of ``pwc``'s. ``flow/place.tcl`` inserts the buffers at their pins, but
global placement then pulls each port's register, any inverter that the
port shares with internal logic, and the buffer into the die (184 of 523
port registers within 15 um after it). The port registers are then moved to
the band, but their buffers and the shared inverters stay, so an output's
path runs into the die and back (``fill_req_addr[12]``: register at the
pin, inverter and buffer at (84, 63) um, 220 ps more clock-to-output in the
timing model than ``pwc``'s). A replay of the placement stage alone with
the port registers fixed at their pins before global placement left 5
buffers beyond 30 um (at most 42 um) and cut the median arrival of the far
outputs by 183 ps, with 217 failing ends before repair in place of 134 and
none after. It was not routed or signed off. For ``pwc`` it would change
the released layout, whose final DEF must stay as released, and for
``pwc_e64`` it needs a new layout and sign-off, so it is left open. Every
port budget is met in both levels.

The sign-off's bench item judges only the design description's twelve runs.
The bench takes 210 s in Verilator against its aim of 40 s. Mutants 1, 4
and 98 survive, as in release 1.3.1 (``runs/mutant_draws.rst``).
