.. ============================================================================
.. eco_release_1_1.rst  Functional ECO of release 1.1 on the release 1.0 layout
.. ============================================================================

==========================================
Run signoff_1_1: the functional ECO
==========================================

1 Change
========

Release 1.1 bounds the time a flush command waits behind probe hits. A
selection that takes a probe-hit block outside an open command gives the
next selection to the command, and the command starts the metadata clean
sweep once the code updates queued at its last block's departure have
passed on, rather than when the flush unit's update queue is empty. The
RTL change is ``eco/rtl.patch``: one register and a mask in the tracker's
selection, and a fourth command state with a 3-bit count in the flush unit.

The change was built on the routed database of release 1.0, which ``make
signoff`` rebuilds unchanged (its final DEF equal to run ``route_ports``).
The patched RTL was synthesized only to give the gates of the change and
the reference of the equivalence checks. ``flow/eco_patch.py`` compared the
two netlists by simulation over random register states and found 80
register inputs changed and 4 new ones. A copy of the synthesized cones of
those inputs would have added 1,295 cells, because the selection's whole
age matrix lies behind them. The turn was therefore patched by rule. Each
probe request reaches the selection through an OR gate with the turn, so
every routed gate of the selection sees a masked request, and the turn
register takes its next state from the routed nets of ``probe_any``,
``command_any`` and the selection load, found by their function. The
command's count and state took copies of their small new cones. The patched
netlist equalled the synthesis at all 11,699 register and memory inputs on
8,192 fresh random states, and sign-off's equivalence proof then passed.

.. table:: Cells of the patch

   ===============  =====  ==========================================================
   Group            Cells  Content
   ===============  =====  ==========================================================
   probe_mask       42     OR2x4, one at each selection gate that reads a probe request
   command_turn     51     The turn register, its INVx8 driver, a NOR3 a tracker entry
                           and an OR tree for a probe hit on a command block, and the
                           next-state gates
   command_clean    39     Three count registers and the gates of the command's state
   Removed          14     Gates of the old sweep start that drove nothing afterwards
   ===============  =====  ==========================================================

2 Layout
========

``flow/eco_function.tcl`` starts from the release 1.0 database with every
cell locked. It removes the fill, adds the patch, places each new cell at
the mean of the cells it connects to and legalizes only the new ones, which
moved 1.5 um at the median and 21.3 um at most, since the routed layout has
few free sites near the selection. 626 fill cells gave way, and the rest of
the fill returned under its own names. The four new registers are scan
flops on the nearest clk_core leaf, each ahead of its nearest chain
register (chains of 1,437 and 1,439 flops where they joined). Only the 398
touched nets were routed again, by incremental global routing and detailed
routing, which took 3 s.

The masks added one gate to the probe requests' paths through the
selection, and setup at the flow's own extraction fell to -102 ps. Gates on
the paths within 10 ps of the clock took their SLVT twins, 367 of them,
which have the same footprint and pins, so no wire moved. A first version
that also swapped registers left +4.6 ps of hold on a scan path from a
swapped flop, so registers keep their Vt. The picture marks the cells of
the patch in red.

.. image:: pwc_eco_layout.png
   :width: 500

3 Sign-off
==========

``make signoff`` from a clean checkout rebuilt release 1.0, the ECO and
both sets of views, and ran sign-off on both configurations with
``--record``. The first such run (``signoff_1_1_first``, commit b3dd588)
passed every check of both but one: the release 1.1 design check counted 13
runs of the design's bench, one over its limit, because the review cases
ran as a thirteenth run. They now run as an extra bench, and the next run
(``signoff_1_1``) gave the figures below. The frozen check kept ports,
pins, pin order, outline, placement and the clock tree, with the 14
removed gates and the 4 new sinks listed as exceptions.

.. code-block:: text

   PASS  frozen       7 of 7 items passed
           note: placement: frozen.except allows 14 changes
           note: clock_tree: frozen.except allows 4 changes
   PASS  goals        9 of 9 items passed
   figures: ... bench_command_flush_cycles=6059 bench_review_command_cycles=3029
            cells_added=132 cells_removed=14 cells_resized=362 cells_moved=0 nets_rerouted=398

The release bars then judged the same layout (``signoff run
signoff/pwc_eco.toml --release``, run ``release_1_1``) and ended ``SIGNOFF
PASS pwc_eco: 30 passed``, its record check holding all 22 figures of the
row that ``signoff_1_1`` wrote. ``runs/signoff_1_1.txt`` and
``runs/release_1_1.txt`` hold the check lines of both runs.

The table compares the two layouts as the two runs measured them.

.. table:: Release 1.0 and release 1.1 (run signoff_1_1)

   ===================================  ======================  ======================
   Figure                               Release 1.0             Release 1.1
   ===================================  ======================  ======================
   Setup slack, func at SS, TT, FF      +24.7, +199.4, +281.8   +24.7, +196.3, +282.4
   Setup slack, shift at SS, TT, FF     +145.9, +395.3, +528.7  +142.6, +391.0, +527.9
   Hold slack, func at SS, TT, FF       +32.3, +18.2, +11.4     +32.3, +18.2, +11.4
   Hold slack, shift at SS, TT, FF      +32.3, +18.2, +9.8      +32.3, +18.2, +9.8
   Static IR drop, VDD                  2.69 %                  2.69 %
   Power, workload at 1.0 GHz           121.22 mW               121.23 mW
   Leakage                              2.344 mW                2.348 mW
   Placed cells                         57,947                  58,065
   Utilization of the core              59.03 %                 59.08 %
   Signal wire                          564,039 um              565,490 um
   Clock latency, skew                  315.1 ps, 19.5 ps       315.1 ps, 19.5 ps
   SLVT share                           0 %                     0.63 %
   Mutants, all and control             28 of 30, 19 of 20      28 of 30, 19 of 20
   Line and branch coverage             99.84 %, 99.27 %        99.84 %, 99.28 %
   Command time, every probe hitting    no bound                6,059 cycles, bound
                                                                8,936
   ===================================  ======================  ======================

Slack is in ps. The worst setup path of both layouts is the one of release
1.0, from the encoder to a writeback output register. The mutant figures
count the extra benches, which catch mutant 10 (bank 0's clock gate); by
the design's own bench alone both releases catch 27 of 30 and 19 of 20.

4 Not checked
=============

The Vt swaps were chosen by the flow's extraction, and the sign-off timing
of the patched paths was read from its reports only as the worst slack of
each mode and corner. The review's bound case drove 30 dirty sets, and the
bench's worst case 43 covered blocks with every line dirty; neither drives
bank refusals by other writes, which the bound does not cover.
