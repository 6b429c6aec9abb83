.. ============================================================================
.. grade_1g2.rst  Implementation plan of the 1.2 GHz speed grade
.. ============================================================================

================================================
Partial-write coalescer: speed grade pwc_1g2
================================================

1 Design
========

The grade ``pwc_1g2`` is the coalescer of release 1.1 (the release 1.0 RTL
with the release 1.1 change) closed with clk_core at 832 ps (1.202 GHz), for
the slice's faster bin of 1.2 GHz (833.3 ps at most). It is a sign-off level of its own with the same top
module ``pwc``, the same ports, the 18 memories, the outline of 144.281 by
230.850 um and every pin where release 1.1 has it, so that it drops into the
same slice floorplan. The RTL, the testbench and the review cases are those
of release 1.1. Only the implementation changes: it is built again from
synthesis with the settings below.

The limits differ from release 1.1 in the clk_core period (833.3 ps at most
in func, with the same 30 ps setup and 8 ps hold uncertainty and 5% OCV)
and in the memories' active power, scaled with the clock to 4.8, 2.4 and
3.6 mW. Port delays stay in ps, scan shift and clk_apb stay at 100 MHz, and
every bound that the constraints count in core cycles (the reset paths and
the clock crossings) follows the shorter cycle.

The grade's clock is 832 ps, not 833.3 ps. The testbench counts time in
1 ps steps, so 833.3 ps runs as half-periods of 417 ps, a clock of 834 ps
(1.199 GHz), slower than the bin, and the grade's function would never run
at 1.2 GHz. With a half-period of an even number of ps no rising clk_apb
edge, at 5,385 ps plus multiples of 10,030 ps and so always on an odd
picosecond, falls in a clk_core step, as at 1.0 GHz. 832 ps (half-period
416 ps) is the nearest period at or below 833.3 ps that the testbench
represents exactly, 1.3 ps tighter than the bin. The design description,
the grade's constraints (``core_cycle``), the flow and the sign-off
command's bench all run at 832 ps; the limit of 833.3 ps at most stands.
Release 1.2 closed the same flow at 833.3 ps, and its record stays as that
layout's (the run record of the grade, sections 1 to 7).

The memories' active power in the limits is stated for 1.2 GHz. At 832 ps
it is 0.16% higher (833.3 / 832): 0.12 mW on the 74.4 mW of the 18
memories (12 x 4.8, 4 x 2.4 and 2 x 3.6 mW), which the grade's power figure,
taken with the limits' values, does not carry. The static drop rises by at
most the same 0.16% of itself, under 0.01 points, against the grade's
margin to the 3% limit (run record of the grade, section 8).

2 Starting point
================

Release 1.1's routed layout was timed at 833.3 ps by the sign-off command
with the grade's limits and its own extraction (run g2_start, make
timing-survey on its SPEF for the tables). The table gives the figures.

.. table:: Release 1.1 at 833.3 ps

   =================================  ================================================
   Figure                             Value
   =================================  ================================================
   Setup, func, SS                    -142.0 ps, 4,340 of 21,809 endpoints miss
   Setup, survey of clk_core ends     4,359 of 21,873 ends miss
   Worst path                         u_encoder.row_head_q to u_wb.out_q, 25 stages
   Output setup, func, SS             -35.2 ps, 19 of 230 ports (fill_req_addr)
   Setup, shift, SS                   -24.1 ps, 13 endpoints (rst_core_n reset tree)
   Hold, both modes, FF               +9.8 ps
   Power at 1.2 GHz                   144.9 mW
   Static IR drop                     VDD 3.21%, VSS 2.97% (limit 3%)
   Worst drop                         at u_staging.bank1_mask (41.3, 115.4 um)
   =================================  ================================================

The survey also counts the output ports, which the sign-off command reports
as output setup (19 miss), so the tables below, which come from the survey,
sum to 4,359. Its total of endpoints is 64 above the command's. Path
groups are named by what launches and what captures.

.. table:: Failing clk_core endpoints of release 1.1 at 833.3 ps

   ============  =====  ======================  =====
   Unit          Ends   Path group              Ends
   ============  =====  ======================  =====
   u_tracker     1,431  register to register    2,621
   u_staging     1,295  register to memory      1,158
   u_flush         821  port to register          561
   u_wb            506  register to port           19
   u_encoder       236
   u_cdc            39
   port             19
   u_meta           12
   ============  =====  ======================  =====

The endpoints' slack is spread as follows. The survey reports 25 ps bins,
which are merged here.

.. table:: Setup slack of release 1.1 at 833.3 ps

   ==================  =====
   Slack (ps)          Ends
   ==================  =====
   -150 to -50         2,108
   -50 to 0            2,251
   0 to 50             2,063
   50 to 100           1,868
   100 to 200          2,264
   200 and more        11,319
   ==================  =====

Reading the 20 worst paths gives four causes.

- Deep logic. The encoder's row path to the writeback register has 25
  stages and 900 ps of logic at SS, almost all LVT. The tracker's age,
  full and tag updates and the flush unit's slot data are of the same kind.
  Synthesis aimed at 1.0 ns, so none of these paths was built for 833 ps.
- The memory clock lead. The memories' clock arrives 126 ps ahead of the
  registers at SS (209 against 335 ps of insertion), where release 1.0 asked
  for 100 ps to keep 35 ps at FF. Every write into a memory loses that lead,
  and 1,158 memory inputs miss, by up to 133 ps. The staging read, which the
  lead helps, has 53 ps to spare.
- Port inputs. wb_ready and fill_valid arrive 400 ps into the 833 ps cycle
  and then enable many registers (the writeback unit's clock gate, the
  tracker's free list, the fill path) through 12 stages. The probe inputs
  have about 30 ps less than they need, and the write intake inputs meet.
  Port budgets count from the mean clock arrival of the port registers, so
  the tree's insertion delay does not enter them, but the port registers'
  offset from that mean and the pin wires do.
- IR drop. The four mask memories and the eight staging memories draw
  48 mW in the two staging columns, about 50 by 170 um, and their supply
  reaches M7 through the M6 straps at 10.8 um only.

The 20 worst paths hold 471 LVT and 11 RVT driving cells and no SLVT.

3 Synthesis
===========

The grade is synthesized with the grade's constraints, with LVT, RVT and
SLVT given, and at the higher effort of the synthesis tool. Four builds
were compared at 833.3 ps by the synthesis tool's estimate of the layout
(wires, clock tree and port buffers), and the chosen settings are kept at
832 ps.

.. table:: Synthesis choices at 833.3 ps (run grade_synth)

   ===================  ===========  ======  =========  =============
   Flavours             Effort       Cells   SLVT       Estimated miss
   ===================  ===========  ======  =========  =============
   LVT, RVT             default      49,121  0          105 ps
   LVT, RVT, SLVT       default      46,753  2,464      69 ps
   LVT, RVT, SLVT       high         46,531  2,367      50 ps
   LVT, RVT             high         46,718  0          96 ps
   ===================  ===========  ======  =========  =============

The third build is used. Registers keep their names and polarity as in the
released flow, so the scan swap, the equivalence proof and the RTL check
work unchanged.

4 Threshold voltages
====================

Clock buffers stay LVT, as the tree builder is given only LVT buffers.
Registers come from synthesis, which maps nearly all of them to RVT, and
timing repair may resize them. SLVT is offered to synthesis and to every
timing repair of the layout. The grade's SLVT budget is 20% of the
instances at sign-off, which leaves 12 points of the specification's 32%
for a later ECO. If the routed layout meets timing above that budget, SLVT
cells with more than 40 ps of setup slack at SS are swapped back to LVT
twins of the same footprint, which needs no new routing, and the layout is
timed again. make check-slvt reports the share overall and by unit.

5 Clock tree and memory lead
============================

The tree is built as in release 1.0 (LVT buffers, no inverters, 25 ps skew
bound, the double-spacing rule on the upper half). The memory clock lead is
set from hold at FF instead of from SS. A register-to-memory path at FF has
about 30 ps of clock-to-output and wire, against the memories' 50 ps hold
and 8 ps uncertainty, so a lead of 25 ps at FF is enough with hold repair
for the rest. The tree builder is asked for 60 ps at SS, about half of what
release 1.1 built, and the flow fails if any memory pin leads by less than
25 ps at FF after the tree or after repair. Attempt 1 measured leads of 28.4
to 36.6 ps at FF after repair. This gives about 65 ps back to
every write into a memory and takes about 60 ps from the staging read,
whose 53 ps of slack the SLVT bank multiplexers and byte merge restore.

6 Hold
======

Hold is repaired at FF in both modes with a 10 ps margin, as released. At
FF every cell is about twice as fast as at SS, so a path that SLVT or
resynthesis has made shorter, or a memory input under the shorter lead,
can miss hold at FF while it has setup slack at SS. The repair inserts
delay only where FF misses, and hold buffers on a path that also binds at
SS are read from the reports after each stage.

7 Power grid
============

At 1.2 GHz every current rises by 20%, and release 1.1's drop of 2.69%
became 3.21%. The M6 straps are halved to 5.4 um, so that each memory's M5
straps meet M6 twice as often, and the M8 straps are halved to 10.8 um,
which needs no signal track. M9, the supply pins, stays as released, and so
do M5 and M7. The added M6 straps take about 7% more of the M6 tracks. The
goal is a drop of 2.7% or less on each rail, 0.3 points under the limit.

8 Floorplan
===========

The floorplan script is unchanged: outline, memory placement, halos, taps,
west and south pins, routing layers (M2 to M7, clocks M4 to M7). The
sign-off configuration holds ports, pins, pin order and outline to release
1.1's layout. The memories keep their places because the data flow between
them is unchanged. Placement, the clock tree and timing repair are the
grade's own.

The scan outputs' buffers between the tie net and the ports, which drive
nothing once the chains take the ports (design review finding 36), are
removed with their tie cell by the scan stitching in the grade's flow.

9 Budgets
=========

The grade is judged at placement and at global route before any detailed
routing. The table gives the budget at each stage.

.. table:: Stage budgets

   =======================  =====================  ===================
   Figure                   Global route           Sign-off
   =======================  =====================  ===================
   Setup, func, SS          -20 ps or better       0 ps or better
   Setup, shift, SS         0 ps or better         0 ps or better
   Port setup, each group   -20 ps or better       0 ps or better
   Hold, both modes, FF     0 ps or better         0 ps or better
   Overflow                 none                   none
   SLVT share               20% or less            20% or less
   Utilization              65% or less            65% or less
   Static IR drop           n/a                    2.7% or less
   =======================  =====================  ===================

The settings stand in flow/pwc_1g2.mk, with the synthesis effort in the
tools' make include. Releases 1.0 and 1.1 build with every setting at its
default and give the same layouts as before.

10 Command bound
================

The specification, section 8, bounds a flush command behind steady probe
hits at T = 2NP + L + C + S + W + A. Every term but A is counted in clk_core
cycles and is unchanged. A is the 40 ns of the clk_apb crossing, which is
48.08 cycles at 832 ps, 49 in whole cycles, so the bound at the grade's
clock is 3,956 + 92 + 352 + 4,352 + 144 + 49 = 8,945 cycles. Release 1.2
stated 48 cycles and 8,944 at 833.3 ps, where 40 ns is 48.002 cycles and so
also 49 in whole cycles. The grade's sign-off keeps the goal of 8,936
cycles, 9 cycles stricter than the bound, since that is the smaller.

11 Simulation at the grade's clock
==================================

The testbench runs at the period that the design description states,
832 ps, as half-periods of 416 ps. No rising clk_core and clk_apb edges then
fall in one step, as at 1.0 ns, and the sign-off command runs its bench,
coverage, mutant and netlist runs at the grade's clock.

At 833.3 ps, which the testbench's 1 ps resolution makes 834 ps, a clk_core
and a clk_apb edge fall in the same step every 4,182.5 ns. The sign-off
command's simulator loses a pending assignment of the testbench in that
step (design review, finding 46), which left those runs open in release
1.2. make grade-bench keeps that case: it runs every run of the testbench,
the review cases and the clock gate checkers in the project's simulator at
833.3 ps (834 ps) and at 832 ps, and it is the only run with coinciding
rising edges of both clocks.


12 ECO round
============

At 832 ps the released ECO round left two setup misses and one slew miss
that sign-off read and the round's own timing did not (run record of the
grade, section 8.3). The grade's round therefore has four settings of its
own in flow/pwc_1g2.mk, each off for releases 1.0 and 1.1:

- The functional constraints are read again after the wires are extracted,
  so that the register pin from which the input budgets count is picked on
  extracted arrivals, as sign-off picks it.
- An end with less than 12 ps of setup slack loses the hold buffers at its
  D pin that its hold slack can spare, down to 10 ps of hold at FF.
- A register end still under 5 ps gets a BUFx2 ahead of its clock pin, where
  its own paths out and its hold both have 40 ps or more.
- The scan_en tree, which case analysis holds in both modes, is checked and
  repaired with scan_en free.
