.. ============================================================================
.. grade_1g2.rst  Closure of the 1.2 GHz grade pwc_1g2
.. ============================================================================

============================================
Runs g2_start to pwc_1g2_try1: pwc_1g2
============================================

1 Start
=======

Release 1.1's routed layout was timed at 833.3 ps by the sign-off command
with the grade's limits (run ``g2_start``, ``signoff run signoff/pwc_1g2.toml
-D layout=build/eco/pwc --only slack,electrical,clocks,ir,power``), and
``make timing-survey`` read its SPEF. Setup missed by 142.0 ps at 4,340 of
21,809 endpoints, output setup by 35.2 ps at 19 ports, shift setup by
24.1 ps on the rst_core_n reset tree, and the static drop was 3.21% on VDD.
The specification of the grade, section 2, gives the tables and the causes
read from the 20 worst paths. The worst of them:

.. code-block:: text

   Startpoint: u_encoder.row_head_q[0]$_DFFE_PP_   Endpoint: u_wb.out_q[9]$_DFFE_PP_
        338.8   clock network delay (propagated)
     ... 25 stages, all LVT but one RVT ...
       1240.4   data arrival time
       1098.4   data required time
       -142.0   slack (VIOLATED)

   Startpoint: u_flush.port_beat_q[1]$_DFF_P_      Endpoint: u_staging.bank0_lo.u_macro/wd_in[2]
        209.1   clock network delay at the memory (propagated), 335.2 at the register
       -132.6   slack (VIOLATED)

2 Synthesis
===========

Four builds of the patched RTL at 833.3 ps (run ``grade_synth``, in
``build/g2_exp``) were compared by the synthesis tool's estimate of the
layout. SLVT with the higher effort came out 50 ps short, against 105 ps
for the released settings, and was taken. The specification of the grade,
section 3, gives the table.

3 Attempt 1
===========

The grade's settings (``flow/pwc_1g2.mk``): SLVT offered from synthesis on,
a memory clock lead of 60 ps at SS with a floor of 25 ps at FF, M6 and M8
straps at half the released pitch, and the scan outputs' tie buffers
removed at stitching. Each stage was judged before the next. Misses were
counted by ``flow/stage_misses.tcl``.

.. table:: Attempt 1 by stage (setup at SS, func)

   ==================  ========  =========  ============  ===============================
   Stage               WNS (ps)  Endpoints  Hold (ps)     Note
   ==================  ========  =========  ============  ===============================
   Placement           -0.2      1          +0.8 ideal    SLVT 14.8% of cells
   Clock tree          -41.9     493        +3.3          insertion 431 ps at SS
   Global route        -10.1     41         +10.0         27 overflow tracks, as released
   Detailed route      +3.9      0          +8.4          flow's extraction
   ECO round           +3.9      0          +8.4          nothing to repair
   ==================  ========  =========  ============  ===============================

The 41 misses at global route all started at wb_ready, which enters at
400 ps and enables the writeback unit's clock gate and the tracker's free
list. They were left to the routed round, since the router's wires came out
shorter than the estimate, and the routed layout met them.

The first detailed route stopped at fill with DPL-0050: the SLVT cells'
implant needs SLVT fillers beside them, and the released filler list has
none. The flow now adds each offered flavour's fillers
(``flow/libraries.tcl``). Every stage was run again from the floorplan,
because that script changed, and gave the same figures.

4 Sign-off
==========

Run ``pwc_1g2_try1`` (``signoff run signoff/pwc_1g2.toml``) passed every
layout, timing and logic check: slack in both modes at SS, TT and FF, clocks,
electrical, placement, routing (0 router violations), DRC, LVS, grid, IR,
power, frozen (ports, pins, pin order and outline of release 1.1), equiv, rtl,
structure, crossings, sdc, exceptions, constrained, size and design.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  frozen       4 of 4 items passed
   PASS  ir           2 of 2 items passed
   FAIL  bench        7 of 16 items passed
           fail run/test=smoke: BENCH FAIL 1 errors, first: APB access to 00c not ended after 64 cycles
   SIGNOFF FAIL pwc_1g2 (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim, goals, record

The bench, coverage, mutant and netlist runs fail in the command's
simulator, Verilator 5.046. At 833.3 ps (0.834 ns at the bench's 1 ps
resolution) a clk_core edge and a clk_apb edge fall in the same step every
4,182.5 ns, first at 2,683.395 ns. A traced copy of the bench showed the APB
master scheduling ``apb_psel <= 1'b1`` on that clk_apb edge, and a later
evaluation pass of the same step, started by the core edge's ``-> tick``,
writing the old value over the pending one. The master then drives penable
without psel, the design never decides the access, and the master gives up
after 64 cycles. The RTL and the bench are race-free there, so the design
is not at fault, and the project's simulator runs all 12 runs, the review
cases and the clock gate checkers at 833.3 ps and passes (``make
grade-bench``, command flush 6,073 cycles against the bound of 8,936). The
meta and reset_core runs fail in Verilator with other messages; their cause
was not traced signal by signal, but they follow the same edges (run
``g2_vsweep`` below). At 1.0 ns the edges never meet, since the
clk_apb phase of 0.37 ns is not a multiple of 10 ps. The items stand in
``signoff/pending`` with reasons that start with ``tool:``. The goal
``bench_command_flush_cycles`` is not measured for the same reason.

Run ``g2_bench`` (``signoff run signoff/pwc_1g2.toml --only bench``, with
the sign-off command at version 1.6d) tried the items again: the same 9 of
12 runs fail with the same first errors, so the items stay open.

Run ``g2_vsweep`` ran the Verilator bench binary of ``g2_bench`` for the
smoke, meta and reset_core runs at other clk_core periods, seed 1. The
bench delays each clk_core half-period by ``period_ns / 2`` at 1 ps
resolution, and clk_apb rises at 5.385 ns plus multiples of 10.03 ns. A
rising clk_core edge meets a rising clk_apb edge only when the half-period
in ps is odd, since 5,015 ps is odd. The core side's stimulus is the same in
cycles at every period. All three runs fail at every odd half-period tried
and pass at every even one, and 413 ps, where no edges meet, passes:

.. table:: Verilator runs of g2_vsweep by clk_core half-period

   ==========  ===========  ===========  ========  ========  ==========
   period_ns   Half-period  Rising       smoke     meta      reset_core
               applied      edges meet
   ==========  ===========  ===========  ========  ========  ==========
   0.826       413 ps       no           PASS      PASS      PASS
   0.828       414 ps       no           PASS      PASS      PASS
   0.830       415 ps       yes          FAIL      FAIL      FAIL
   0.832       416 ps       no           PASS      PASS      PASS
   0.8333      417 ps       yes          FAIL      FAIL      FAIL
   0.836       418 ps       no           PASS      PASS      PASS
   0.838       419 ps       yes          FAIL      FAIL      FAIL
   ==========  ===========  ===========  ========  ========  ==========

The first errors differ from period to period (APB access not ended,
counter read out of its window, flush faults in the metadata or the
memory), as a lost APB strobe or a lost register write would give. The
project's simulator passes every run at 417 ps, where the same edges meet.

5 Grade against release 1.1
===========================

The table compares run ``pwc_1g2_try1`` with release 1.1's sign-off run
``signoff_1_1``. Power and IR drop rest on the memories' stated power and
are estimates.

.. table:: pwc_1g2 against release 1.1

   ================================  ================  ================
   Figure                            Release 1.1       pwc_1g2
   ================================  ================  ================
   clk_core period                   1,000 ps          833.3 ps
   Setup, func, SS / TT / FF         +24.7 / +196.3 /  +7.1 / +118.6 /
                                     +282.4 ps         +153.0 ps
   Setup, shift, SS                  +142.6 ps         +104.8 ps
   Hold, func, SS / TT / FF          +32.3 / +18.2 /   +27.1 / +15.3 /
                                     +11.4 ps          +10.7 ps
   Hold, shift, FF                   +9.8 ps           +9.8 ps
   Release 1.1 at 833.3 ps           -142.0 ps,        n/a
                                     4,340 endpoints
   SLVT share                        0.63%             17.08%
   Power, workload                   121.2 mW          146.0 mW
   Memory power                      104.3 mW          124.6 mW
   Leakage                           2.35 mW           2.45 mW
   Static IR drop, VDD / VSS         2.69% / n/a       1.43% / 1.74%
   Utilization, final                58.5%             58.5%
   Clock latency clk_core, SS        315 ps            385 ps
   Clock skew / port skew            19.5 / 10.1 ps    18.8 / 5.6 ps
   Placed cells                      58,065            58,066
   Synthesized cells                 47,636            46,513
   Wire length                       565,490 um        524,104 um
   ================================  ================  ================

SLVT by unit, from ``make check-slvt`` on each final layout (gates are
counted in the unit whose registers they feed):

.. table:: SLVT share by unit

   ============  =====================  =====================
   Unit          Release 1.1            pwc_1g2
   ============  =====================  =====================
   u_staging     0 of 7,632             3,083 of 7,161 (43.1%)
   u_wb          0 of 2,978             635 of 2,863 (22.2%)
   u_flush       0 of 6,971             1,403 of 6,862 (20.4%)
   u_encoder     0 of 5,347             1,090 of 5,788 (18.8%)
   u_tracker     367 of 18,258 (2.0%)   2,681 of 18,310 (14.6%)
   u_cdc         0 of 2,134             144 of 2,051 (7.0%)
   u_intake      0 of 6,920             439 of 6,997 (6.3%)
   u_apb         0 of 418               25 of 406 (6.2%)
   u_meta        0 of 7,080             168 of 7,310 (2.3%)
   port buffers  0 of 238               230 of 237 (97.0%)
   ============  =====================  =====================

The layout picture and the IR drop map of the grade are
``pwc_1g2_layout.png`` and ``pwc_1g2_ir.png``.

.. image:: pwc_1g2_layout.png
   :width: 500

.. image:: pwc_1g2_ir.png
   :width: 700

6 Clean-checkout sign-off and release bars
==========================================

Run ``signoff_1_2`` was ``make signoff`` in a clean checkout of commit
fd79047, on an empty build folder, and ended with exit 0. It rebuilt
releases 1.0 and 1.1 and built the grade, each with its views, sign-off run
(``--record``) and own scripts:

.. code-block:: text

   SIGNOFF PASS pwc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pwc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN pwc_1g2 (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, goals; not applicable: antenna, rebuilt, levels, faults, record

The grade's figures equal those of ``pwc_1g2_try1`` (setup +7.1 ps, hold
+9.8 ps, 145.96 mW, 46,513 synthesized cells), its own scripts passed, and
``make grade-bench`` passed every run at 833.3 ps with a command flush of
6,073 cycles. The layout picture and the IR drop map came out byte for byte
as committed.

Run ``rel11_rebuild`` was ``make eco-layout`` in a clean checkout of commit
721088f, release 1.1's sign-off commit. Its final DEFs of release 1.0
(``build/pwc/7_eco.def``) and release 1.1 (``build/eco/pwc/7_eco.def``) are
byte for byte those of ``signoff_1_2`` (cmp), so the grade's settings left
both releases unchanged.

Run ``release_1_2`` applied the release bars to the grade's layout of
``signoff_1_2`` (``signoff run signoff/pwc_1g2.toml --release``):

.. code-block:: text

   ERROR coverage     1 of 2 items passed
   FAIL  bench        7 of 16 items passed
   ERROR mutants      0 of 1 items passed
   PASS  frozen       4 of 4 items passed
   FAIL  gatesim      6 of 24 items passed
   ERROR goals        6 of 7 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF FAIL pwc_1g2 (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim, goals; not applicable: antenna, rebuilt, levels, faults

The release bars admit no open item, so the grade's release run fails on
the tool items of section 4 and on nothing else; every other check passed,
the record among them (21 of 21 figures as ``runs/signoff.csv`` holds
them). ``signoff_1_2.txt`` and
``release_1_2.txt`` hold the excerpts.

7 Not run or not met
====================

- The sign-off command's bench, coverage, mutants and gatesim, and the goal
  of the command bound, fail in its simulator at coincident clock edges
  (section 4); ``make grade-bench`` stands in for the bench. Coverage and
  mutants at the grade's period have no stand-in, since the RTL and the
  bench are those of release 1.1, where both pass.
- The release bars (``signoff run --release``) cannot pass while those
  items are open.
- The SLVT recovery of the plan was not needed: the share is 17.1%, under
  the grade's budget of 20%.
