.. ============================================================================
.. grade_1g2.rst  Closure of the 1.2 GHz grade pwc_1g2
.. ============================================================================

==============================================
Runs g2_start to release_1_2_1: pwc_1g2
==============================================

Sections 1 to 7 record release 1.2, the grade closed at 833.3 ps. Section 8
records release 1.2.1, the grade at 832 ps.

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

8 Release 1.2.1: the grade at 832 ps
====================================

8.1 Period
----------

The bench counts time in 1 ps steps, so release 1.2's 833.3 ps ran there
as 834 ps (1.199 GHz), slower than the bin, and rising clk_core and clk_apb
edges met every 4.18 us. The grade now runs clk_core at 832 ps, half-periods
of 416 ps, the nearest period at or below 833.3 ps that the bench
represents exactly (the grade's plan, section 1). The design description
and the grade's three constraint files changed; the function, bench,
outline, pins, frozen table, synthesis and Vt choices, memory clock lead,
grid and flow settings stayed as in release 1.2, but for the ECO round's
settings of section 8.3.

8.2 The command's simulation items at 832 ps
--------------------------------------------

Each item that stood open as a tool item in release 1.2 was run again in
the sign-off command (1.6d) at 832 ps, each in its own folder:

.. table:: Simulation items of the command at 832 ps

   ==================  ===============================================  ==========================================
   Run                 Command                                          Result
   ==================  ===============================================  ==========================================
   g2_bench832         ``--only bench``                                 16 of 16 items; command flush 6,088 cycles
   g2_cov832           ``--only coverage,mutants``                      coverage 3 of 3 (lines 99.7%, branches
                                                                        99.1% by the design's own bench), mutants
                                                                        2 of 2 (28 of 30, 19 of 20 control)
   g2_gatesim832       ``--only bench,gatesim,goals``                   gatesim 24 of 24; goals 5 of 6, die area
                                                                        not measured by a partial run
   ==================  ===============================================  ==========================================

The survivors are mutants 1, 4 and 98 of the default draw, those of
releases 1.0 and 1.1, which ``mutant_draws.rst`` explains; the bench is
locked, so no case was added for them. The five rows of ``signoff/pending``
were removed. ``make grade-bench`` ran every run, the review cases and the
clock gate checkers in the project's simulator at 833.3 ps (834 ps) and at
832 ps: all 30 logs end in BENCH PASS, with a command flush of 6,073 and
6,088 cycles against the goal of 8,936, and its self-test failed on release
1.0's RTL at both periods.

8.3 Attempts
------------

Synthesis at 832 ps estimated the layout 57 ps short (50 ps at 833.3 ps)
with 46,526 cells. Every stage up to detailed routing is that of the first
attempt; the three attempts differ only in the ECO round on the routed
database.

.. table:: The grade at 832 ps by stage (setup at SS, func, the flow's own timing)

   ==================  ========  =========  ============  ===============================
   Stage               WNS (ps)  Endpoints  Hold (ps)     Note
   ==================  ========  =========  ============  ===============================
   Placement           0.0       0          +0.6 ideal    utilization 57.5%
   Clock tree          -35.2     426        +1.2
   Global route        -2.5      9          +10.8         21 overflow tracks, all with free
                                                          tracks; 59.4%
   Detailed route      +4.8      0          +7.9          0 router violations
   ECO round, third    +5.8      0          +7.9          functional constraints read
                                                          after extraction
   ==================  ========  =========  ============  ===============================

Attempt 1, the released round, found nothing to repair. Sign-off (run
``g2_clocks``, ``--only clocks,slack``) then read setup at -3.4 ps on
fill_valid to ``u_flush.port_data_q[32]`` and -2.7 ps on wb_ready to
``u_tracker.free_onehot_q[34]``, where the round read +5.4 and +4.8 ps.
The first layout of attempt 3 (run ``g2_try3``, ``--only
slack,electrical,clocks``) then passed slack but read 0.367 ns of slew
against 0.32 on the nine pins of one INVx1 net of the scan_en tree, a net
that the routed layout of attempt 1 already had; the run was stopped in its
clocks check and wrote no figures.

Attempt 2 asked the round for 12 ps of setup slack in hand. The repair
found five ends under it, took back every move it tried on
``free_onehot_q[34]`` (13 SLVT stages from wb_ready), and its hold repair
then padded 538 ends that met; setup stayed at +4.8 ps. It was dropped.

Attempt 3 took each miss to its cause, read from the paths:

- The input budgets count from the register clock pin nearest the mean
  arrival, which the constraints pick as they are read. The round read them
  before extracting the wires, and picked a pin 12 ps earlier (346.4 ps)
  than sign-off's (358.5 ps, ``u_staging.p1_row_q[72]``). Read again after
  extraction, the round read the two ends at -2.4 and -3.0 ps, as sign-off
  did. The grade's round now reads the functional constraints again after
  extraction (``ECO_REREAD_FUNC_SDC``).
- ``port_data_q[32]`` carried three hold buffers at its D pin (103 ps at
  SS), which the fill_valid branch shares with the fill_data branch that
  needed them; fill_data kept 35 ps of hold at FF. Ends with less than
  12 ps of setup slack lose the buffers that their hold can spare, down to
  10 ps of hold (``ECO_UNPAD_SLACK``): 47 buffers on the port_data_q ends,
  ``port_data_q[32]`` from -2.4 to +30.7 ps with 18.7 ps of hold left.
- ``free_onehot_q[34]`` is reached through 13 SLVT stages that the repair
  could not shorten, and has 180 ps on its own paths out and 86 ps of hold.
  Register ends left under 5 ps get a BUFx2 ahead of their clock pin where
  both allow (``ECO_CLOCK_DELAY_CELL``): ``free_onehot_q[34]`` (-3.0 to
  +12.4 ps), ``free_any_q`` (+0.7 to +15.8 ps) and
  ``probe_request_q[12]`` (+4.8 to +19.1 ps), each with 75 ps or more out
  and 48 ps or more of hold.
- Case analysis holds scan_en in both modes, so the stages' timing gives
  its tree no slew. The round counts the tree's limits with scan_en free
  and repairs them (``ECO_SCAN_EN_ELECTRICAL``): two cells were resized.

The round rerouted 36 nets with no router violation. Sign-off of that
layout (run ``g2_try4``, ``--only slack,electrical``) passed both: setup
+11.1 ps, hold +8.2 ps. ``make grade-layout`` from synthesis gave the same
DEF byte for byte. Each setting stands in ``flow/pwc_1g2.mk`` and is off
for releases 1.0 and 1.1.

8.4 Sign-off of release 1.2.1
-----------------------------

Run ``signoff_1_2_1`` was ``make signoff`` in a clean checkout of commit
997c8e9, on an empty build folder, and ended with exit 0. It rebuilt
releases 1.0 and 1.1 and built the grade, each with its views, sign-off run
(``--record``) and own scripts:

.. code-block:: text

   SIGNOFF PASS pwc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pwc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  bench        16 of 16 items passed, 435 s
   PASS  frozen       4 of 4 items passed, 442 s
   PASS  slack        42 of 42 items passed, 447 s
   PASS  gatesim      24 of 24 items passed, 1072 s
   PASS  mutants      2 of 2 items passed, 1285 s
   PASS  clocks       16 of 16 items passed, 1886 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS pwc_1g2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The grade's own scripts passed on its layout: scan shift through 8 of 8
chains, the four-state reset check (11 of 11), SLVT share overall (16.34%)
and by unit, utilization (58.54% final), targets (20 of 20), pin order (10
of 10), port timing, the timing models against the block at SS, TT and FF
(within 2.0 ps), the views read back (6 of 6 in each corner and mode), the
power netlist and the abstract's pins against release 1.1's (4 of 4). ``make
grade-bench`` passed every run at both periods, and its self-test failed on
release 1.0's RTL at both. The grade's rows in ``runs/signoff.csv`` are
this run's; the rows of releases 1.0 and 1.1 came out unchanged. The final
DEFs of release 1.0 (``build/pwc/7_eco.def``) and release 1.1
(``build/eco/pwc/7_eco.def``) are byte for byte those of a clean build of
release 1.2's commit fd79047, whose ``make signoff`` was run ``signoff_1_2``
(run ``rel12_rebuild``, cmp), and the grade's DEF equals that of the
attempt judged in run ``g2_try4``. ``signoff_1_2_1.txt`` holds the excerpt,
and the layout picture and IR map were rebuilt from this run.

.. image:: pwc_1g2_layout.png
   :width: 500

.. image:: pwc_1g2_ir.png
   :width: 700

8.5 The grade at 832 ps against release 1.1 and release 1.2
-----------------------------------------------------------

.. table:: The grade at 832 ps against release 1.1 and release 1.2

   ================================  ================  ================  ================
   Figure                            Release 1.1       Release 1.2       Release 1.2.1
                                     (signoff_1_1)     (signoff_1_2)     (signoff_1_2_1)
   ================================  ================  ================  ================
   clk_core period                   1,000 ps          833.3 ps          832 ps
   Setup, func, SS / TT / FF (ps)    +24.7 / +196.3 /  +7.1 / +118.6 /   +11.1 / +105.6 /
                                     +282.4            +153.0            +150.3
   Setup, shift, SS                  +142.6 ps         +104.8 ps         +121.9 ps
   Hold, func, SS / TT / FF (ps)     +32.3 / +18.2 /   +27.1 / +15.3 /   +23.8 / +17.5 /
                                     +11.4             +10.7             +8.2
   Hold, shift, FF                   +9.8 ps           +9.8 ps           +8.2 ps
   Failing ends at placement         n/a (ECO)         1, -0.2 ps        0
   Failing ends after the tree       n/a (ECO)         493, -41.9 ps     426, -35.2 ps
   Failing ends at global route      n/a (ECO)         41, -10.1 ps      9, -2.5 ps
   Failing ends, routed and ECO      0                 0                 0 (2 before the
                                                                         grade's round)
   SLVT share                        0.63%             17.08%            16.34%
   Power, workload                   121.2 mW          146.0 mW          145.6 mW
   Memory power                      104.3 mW          124.6 mW          124.6 mW
   Leakage                           2.35 mW           2.45 mW           2.45 mW
   Static IR drop, VDD / VSS         2.69% / n/a       1.43% / 1.74%     1.84% / 1.69%
   Utilization, final                58.5%             58.5%             58.5%
   Clock latency clk_core, SS        315 ps            384.6 ps          331.5 ps
   Clock skew / port skew            19.5 / 10.1 ps    18.8 / 5.6 ps     33.5 / 26.6 ps
   Placed cells                      58,065            58,066            58,419
   Synthesized cells                 47,636            46,513            46,508
   Wire length                       565,490 um        524,104 um        531,930 um
   ================================  ================  ================  ================

SLVT by unit, from ``make check-slvt`` on each final layout:

.. table:: SLVT share by unit, release 1.2 and release 1.2.1

   ============  =========================  =========================
   Unit          Release 1.2                Release 1.2.1
   ============  =========================  =========================
   u_staging     3,083 of 7,161 (43.1%)     3,571 of 7,597 (47.0%)
   u_flush       1,403 of 6,862 (20.4%)     1,573 of 6,940 (22.7%)
   u_encoder     1,090 of 5,788 (18.8%)     843 of 5,527 (15.3%)
   u_tracker     2,681 of 18,310 (14.6%)    2,378 of 18,621 (12.8%)
   u_wb          635 of 2,863 (22.2%)       303 of 2,790 (10.9%)
   u_cdc         144 of 2,051 (7.0%)        155 of 2,048 (7.6%)
   u_intake      439 of 6,997 (6.3%)        348 of 7,189 (4.8%)
   u_apb         25 of 406 (6.2%)           19 of 412 (4.6%)
   u_meta        168 of 7,310 (2.3%)        117 of 7,024 (1.7%)
   port buffers  230 of 237 (97.0%)         230 of 238 (96.6%)
   ============  =========================  =========================

The clock skew and port skew rose with the three clock delay buffers of the
ECO round: ``free_onehot_q[34]``, which sign-off counts as a port register,
now clocks 26.6 ps after the mean arrival, within the limit of 41.6 ps. Power
and IR drop rest on the memories' stated power and are estimates.

8.6 clk_core insertion delay
----------------------------

Release 1.2's layout at 833.3 ps was rebuilt from its commit (fd79047) and
its tree read with ``make clock-report``'s script on the sign-off SPEF (run
``g2_833_clocks``, ``--only clocks``, which read the sign-off latency of
384.6 ps again). Arrivals are late at SS, means over the register clock
pins.

.. table:: clk_core trees of release 1.1, release 1.2 and release 1.2.1

   ================================  ==============  ==============  ==============
   Figure                            Release 1.1     Release 1.2     Release 1.2.1
   ================================  ==============  ==============  ==============
   Sign-off clock latency at SS      315 ps          384.6 ps        331.5 ps
   Register arrival at SS, mean      339.6 ps        413.0 ps        356.8 ps
   Memory arrival at SS, mean        240.3 ps        352.1 ps        296.8 ps
   Register clock pins by depth      7 to 9          12 to 16        8 to 11
   Memory clock pins by depth        5 to 6          10 to 12        6 to 9
   Clock gates by level              2 to 6          6 to 9          3 to 7
   Buffers driving one buffer only   9               78              27
   Clock buffers and gates           655             877             760
   Root buffer output at SS          81.3 ps         72.2 ps         57.2 ps
   ================================  ==============  ==============  ==============

Release 1.2's 385 ps came from a tree five to seven levels deeper than
release 1.1's. The builder put the twelve unit clock gates at levels 6 to 9,
three to four levels further from the root than in release 1.1, and balanced the
free branches against the gated ones with 78 single-load buffers spread over
levels 3 to 13, so that even the memories, which are asked to lead by
60 ps only, sat 352 ps down the tree. That is not wanted. Port budgets
count from the mean arrival, so the insertion delay itself costs no budget,
but every level below the point where launch and capture part pays the 5%
OCV, and the 222 added buffers draw clock power. The same settings at
832 ps built a tree four levels shallower (331.5 ps at sign-off), 16.5 ps
above release 1.1: one to two more levels than release 1.1, with 27 delay
links at levels 5 to 8 that balance the ungated registers, deepest at level
11, against the gated ones. The memories sit 56 ps later than in release
1.1, which is the intended effect of the lead of 60 ps at SS instead of
about 100 ps. The three clock delay buffers of the ECO round add one level
to their registers only. No step of the flow bounds the depth of the tree;
a cap on the delay links, or placing the unit clock gates before the tree,
would be the means if a later grade needs the margin.

8.7 Memory power at 832 ps
--------------------------

The limits state the memories' active power for 1.2 GHz (4.8, 2.4 and
3.6 mW). At 832 ps it is 0.16% higher, 0.12 mW on the 74.4 mW of the 18
memories, which the grade's power figure, taken at the limits' values, does
not carry. The static drop scales by the same 0.16% at most, under 0.01
points, against the grade's margin of 1.16 points to the 3% limit on VDD
(1.84%, run ``signoff_1_2_1``) and 1.31 points on VSS.

8.8 Release bars and hand-off
-----------------------------

Run ``release_1_2_1`` applied the release bars to the grade's layout of
``signoff_1_2_1`` (``signoff run signoff/pwc_1g2.toml --release``, in the
same checkout):

.. code-block:: text

   PASS  bench        16 of 16 items passed, 178 s
   PASS  gatesim      24 of 24 items passed, 905 s
   PASS  mutants      2 of 2 items passed, 1070 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS pwc_1g2: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make handoff-grade`` then rebuilt the grade's views at 832 ps, one corner
and mode a session: the timing models lie within -0.7 to +0.4 ps of the
block over every timed arc at SS, TT and FF (tolerance 2.0 ps), the SDC,
netlists and SPEF read back (6 of 6 in each corner and mode), the pin order
passed (10 of 10), and the abstract's pins equal release 1.1's (4 of 4).
``release_1_2_1.txt`` holds the excerpt.

8.9 Not run or not met
----------------------

- The sign-off command's simulator fault at coinciding rising clock edges
  stays (design review, finding 46); ``make grade-bench`` alone runs that
  case, at 834 ps.
- The grade was simulated at 832 and 834 ps, not at 833.3 ps.
- The survivors of the mutant draw are those of releases 1.0 and 1.1, and
  no case was added, since the bench is locked.
- No step bounds the clock tree's depth (section 8.6).
