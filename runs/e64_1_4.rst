.. ============================================================================
.. e64_1_4.rst  Derivative pwc_e64 with 64 tracker entries
.. ============================================================================

=======================================================
Run e64_1_4: derivative pwc_e64, 64 tracker entries
=======================================================

1 Design
========

Release 1.4 is the level ``pwc_e64``: release 1.3.1's function with
``ENTRIES`` at 64 (``eco/e64/rtl.patch``), built from synthesis in
``build/pwc_e64`` by ``make e64-layout`` with the settings of
``flow/pwc_e64.mk``, and judged by ``make judge-e64``. Run ``e64_1_4`` is the
sign-off of the layout that commit b41527f builds, with ``--record``, and the
own scripts that follow it.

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

The own utilization check read 52.99% at floorplan, 57.92% after placement
and 59.36% in the final layout (``make check-own-e64``).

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
28.6 ps. No RTL change was made, so the free list stays combinational from
``wb_ready`` (design review, finding E3).

.. table:: Worst placed setup slack at SS (ps)

   ==================================  ============  ===========  ===========
   Class                               e64_place1    plan         e64_1_4
   ==================================  ============  ===========  ===========
   Write lookup                        +88.3         +134.2       +124.5
   Probe lookup                        +63.3         +86.1        +120.7
   Lowest-free allocation              +13.9         +61.0        +43.3
   Oldest-entry selection              -14.0         +35.5        +28.6
   Capacity count                      +3.8          +79.0        +81.3
   ``wb_ready`` to the tracker         +13.9         +61.0        +43.3
   ==================================  ============  ===========  ===========

``e64_place1`` is the placement in LVT and RVT without spares, ``plan`` the
placement with SLVT and without spares from which the groups are planned,
and ``e64_1_4`` the placement around the groups.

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
   e64_1_4      Reach 23.92 um, 1,197 spares (1.49%), setup     None
                +42.9 ps and hold +8.0 ps at the ECO round
   ===========  ==============================================  ===============================================

The layouts of e64_r3 to e64_1_4 were built in scratch folders with the
same thread counts, and the final layout of e64_1_4's commit equals that of
the scratch run byte for byte (cmp of both final DEFs).

6 pwc_e64 beside pwc
====================

The table gives the level beside ``pwc`` as run ``signoff_1_3_1`` built and
judged it from a clean checkout. Sign-off figures are the runs' own, the
rest come from the own scripts on each final layout.

.. table:: pwc_e64 (run e64_1_4) beside pwc (run signoff_1_3_1)

   ======================================  ======================  ======================
   Figure                                  pwc                     pwc_e64
   ======================================  ======================  ======================
   Tracker entries                         35                      64
   Synthesized cells, registers            47,643, 10,130          66,137, 13,791
   Placed instances, no taps or fill       57,947                  80,417
   Die, core (um2)                         33,307.3, 31,719.2      38,229.5, 36,557.9
   Utilization at placement, final         57.13%, 59.03%          57.92%, 59.91%
   Signal wire, vias                       564,039 um, 659,324     777,524 um, 910,714
   Setup, func at SS, TT, FF (ps)          +24.7, +199.4, +281.8   +49.5, +182.9, +244.2
   Setup, shift at SS, TT, FF (ps)         +145.9, +395.3, +528.7  +199.0, +424.1, +549.2
   Hold, func at SS, TT, FF (ps)           +32.3, +18.2, +11.4     +25.7, +16.9, +8.7
   Hold, shift at SS, TT, FF (ps)          +32.3, +18.2, +9.8      +25.7, +16.9, +7.7
   clk_core insertion at SS, FF (ps)       315.1, 184.6            342.3, 201.8
   Clock skew, port register spread (ps)   19.5, 10.1              18.2, 8.2
   Clock slew at register pins (ps)        25.3                    27.3
   clk_core tree depth at registers        7 to 9                  8 to 10
   Register clock arrival at SS (ps)       330.7 to 348.7          358.7 to 378.2
   Power on the workload (mW)              121.2                   126.0
   Leakage, clock tree (mW)                2.34, 4.59              2.42, 6.67
   Static IR drop, VDD and VSS             2.69%, 2.49%            2.59%, 2.49%
   SLVT share                              0%                      8.26%
   Scan chains (flops)                     7 of 1,435 to 1,436,    7 of 1,958 to 1,959,
                                           72 on clk_apb           73 on clk_apb
   Spares                                  none                    1,197 in 63 groups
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

Run ``e64_1_4``, ``signoff run signoff/pwc_e64.toml -j 12 --record`` on the
working build of commit b41527f, took 5,223 s and peaked at 26.1 GB. The
four audit steps (exceptions, constrained, clocks, sdc), single-threaded,
took most of it. The verdicts, in the order they ended:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 1 s
   PASS  size         2 of 2 items passed, 76 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 112 s
   PASS  structure    7 of 7 items passed, 131 s
   PASS  design       14 of 14 items passed, 172 s
   PASS  grid         7 of 7 items passed, 213 s
   PASS  crossings    7 of 7 items passed, 307 s
   PASS  equiv        6 of 6 items passed, 311 s
   PASS  bench        16 of 16 items passed, 641 s
   PASS  lvs          7 of 7 items passed, 909 s
   PASS  macros       15 of 15 items passed, 1104 s
   PASS  rtl          6 of 6 items passed, 1104 s
   PASS  parasitics   3 of 3 items passed, 1474 s
   PASS  electrical   13 of 13 items passed, 1474 s
   PASS  slack        42 of 42 items passed, 1481 s
   PASS  corners      11 of 11 items passed, 1483 s
   PASS  coverage     3 of 3 items passed, 1510 s
   PASS  power        4 of 4 items passed, 1934 s
   PASS  gatesim      24 of 24 items passed, 2070 s
   PASS  drc          3 of 3 items passed, 2092 s
   PASS  routing      6 of 6 items passed, 2134 s
   PASS  ir           2 of 2 items passed, 2358 s
   PASS  mutants      2 of 2 items passed, 2393 s
   PASS  exceptions   3 of 3 items passed, 5221 s
   PASS  clocks       16 of 16 items passed, 5222 s
   PASS  constrained  19 of 19 items passed, 5222 s
   PASS  sdc          21 of 21 items passed, 5223 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pwc_e64: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The release bars on the same build (run ``release_1_4``, ``signoff run
signoff/pwc_e64.toml --release -j 8``, 4,215 s) ended ``SIGNOFF PASS
pwc_e64: 29 passed``, the record check holding all 22 recorded figures
(``runs/release_1_4.txt``).

The own scripts that follow the run in ``make judge-e64`` passed on its
layout, but for one:

.. code-block:: text

   floorplan_check: 16 passed, 0 failed        (floorplan)
   floorplan_check: 30 passed, 0 failed        (placement, spare flops tied and off the chains)
   scan_shift: 8 passed, 0 failed              (chains of 1,958 to 1,959 flops and 73 on clk_apb)
   xprop: 14 passed, 0 failed
   slvt_share: 1 passed, 0 failed              (6,646 of 80,435 instances, 8.26%)
   utilization: 52.99% at floorplan, 57.92% placed, 59.36% final
   targets: 20 passed, 0 failed                (64 entries, staging latency 1 cycle, no 256x128)
   spare_reach: 5 passed, 0 failed             (23.92 um, a group in each channel)
   spare_count: 3 passed, 0 failed             (1,197 spares, 1.49%, 37 standard and 26 fast groups)
   pin_order: 10 passed, 0 failed
   port_timing: 28 passed, 0 failed            (func at SS; wb_ready input setup 50.8 ps)
   port_timing: model minus block within 2.0 ps at every corner and mode
   views_readback: 6 passed, 0 failed          (each corner and mode)
   critical_cells: 1 ends under 50 ps of setup slack at SS, 29 cells, worst 48.9 ps
   FAIL cells near the clock within 25 um of a fast group, 10 of 29, farthest
        clkbuf_leaf_1_clk_core at 51.79 um from g39

The steps of ``make judge-e64`` after the failing one were run by hand on
the same build: ``make e64-lib-compare`` (6 of 6 views with the same 635
ports and arcs as ``pwc``'s, with ``pwc``'s views of run ``signoff_1_3_1``,
since the working build held none), ``make e64-selftest`` (each script
failed on its bad input), ``make e64-bench`` (13 runs in BENCH PASS,
command 7,954 cycles), ``make e64-bench-selftest`` and ``make picture-e64``.
``runs/spare_list_e64.tsv`` lists the 1,197 spares.

.. image:: pwc_e64_layout.png
   :width: 400

The picture marks the tracker's 7,062 cells in red, the memories by name,
and the west pins by lane with the south pins by group.

With the sign-off run's SPEF and propagated clocks, ``make
e64-path-classes-routed`` reads ``wb_ready`` to the tracker's free list at
+60.9 ps, the oldest-entry selection at +67.5 ps and the capacity count at
+65.0 ps (``pwc``'s least-slack input was +37.6 ps).

8 Misses and open items
=======================

One endpoint of the routed layout lies within 50 ps of the clock at SS:
``u_flush.a_full_q[1]`` to the write inputs of ``u_staging.bank1_hi``
(+49.5 ps in sign-off, +48.9 ps in the own script's session). Its 29 cells,
10 of them on the clock tree, lie in the centre channel around (75, 100),
where the groups are standard, and 19 of them are 25 to 52 um from the
nearest fast group, g39: 16 of its 19 logic cells (25.0 to 40.0 um) and 3
clock buffers. The groups' kinds come from the placement without
spares, on which 88 cells in other places were under 50 ps and this path
was not, so the check of design review finding E4 fails. The place of every
group is right (every cell within 23.92 um of a complete group); only the
kinds near this path are. A trial (run ``e64_r8``) took the kinds from that
path as well, which made groups 33, 38 and 43 fast, and rebuilt the layout
from the groups on (ECO round: setup +41.7 ps, hold +8.4 ps). Timed with
the flow's own extraction, not sign-off's, the rebuilt layout had 42 ends
under 50 ps in other places (the encoder's row registers south of the
centre, the staging unit beside the masks), with 250 of their 375 cells
beyond 25 um of a fast group. The paths near the clock move from build to
build, so kinds taken from one build's routed timing do not hold for the
next; the rule needs another basis, such as a margin on the placed slack
or fast groups over whole units, and the clock tree's cells left out of the
list, since a metal-only fix does not use them. That is open.

The floorplan gives the tracker no region. Placement put it north of the
code column and down the centre channel, east of the staging columns (the
picture), not against the address and handshake pins at the north end of
the west edge; every tracker class closes with at least 60.9 ps in
sign-off, and a region was not tried.

The largest changes of the timing models against ``pwc``'s are at outputs
whose port buffer stands far from its pin: ``fill_req_addr[12]``'s buffer
is 228 um from the pin, so the model's clock-to-output there is 220 ps
longer than ``pwc``'s. ``pwc``'s released layout has the same pattern: 212
of its port buffers stand more than 30 um from their pins, against 232 of
``pwc_e64``'s, and every port budget is met in both. The cause, in the
placement stage, was not looked into.

The sign-off's bench item judges only the design description's twelve runs.
The bench takes 210 s in Verilator against its aim of 40 s. Mutants 1, 4
and 98 survive, as in release 1.3.1 (``runs/mutant_draws.rst``).
``make signoff`` with six levels has not been run from a clean checkout
yet, so release 1.0 to 1.3.1's final DEFs were compared only for release
1.0, which rebuilt byte for byte with the changed flow scripts.
