.. ============================================================================
.. integration.rst  Integration notes of the coalescer
.. ============================================================================

==========================================
Partial-write coalescer: integration notes
==========================================

1 Block
=======

``pwc`` is delivered as one flat hard block on ASAP7, placed west of the data
pipeline of its L2 slice, one instance per slice. Its ports, registers and
behaviour are given in *Partial-write coalescer: interface*, and its
floorplan and clocking in *Partial-write coalescer: specification*. The
figures of sections 1 to 11 come from release 1.0's final layout, rebuilt
from a clean checkout by ``make signoff`` in run ``signoff_rel``, which
sign-off passed, and each names the run that measured it. Release 1.7, the
block as now delivered, keeps release 1.0's outline, pins and budgets, and
section 16 gives what differs. Figures that rest on the memories'
typical-only views are estimates.

The block is a rectangle with its long edge facing the slice. The table
gives its outline as sign-off measured it.

.. table:: Outline (run signoff_rel)

   ==========================  ======================
   Item                        Value
   ==========================  ======================
   Die, width x height         144.281 x 230.850 um
   Die area                    33,307 um2
   Core, inside a 2.16 um rim  140.022 x 226.530 um
   Placed cells                57,947
   Memories                    18
   Utilisation of the core     59.0 %
   ==========================  ======================

2 Pins, layers and blockages
============================

Every signal pin lies on the west or the south edge. The table gives the
sides, layers and pin shapes of the abstract.

.. table:: Pin sides

   ======  =====  =========  =======================  ===========================================
   Edge    Pins   Layers     Pin shape (um)           Ports
   ======  =====  =========  =======================  ===========================================
   West    532    M4, M6     0.084 x 0.024 on M4,     Write intake, fill, fill request, writeback,
                             0.070 x 0.032 on M6      probe and probe response
   South   103    M5         0.024 x 0.084            Scan, clocks, resets and APB
   North   0      ..         ..                       ..
   East    0      ..         ..                       ..
   ======  =====  =========  =======================  ===========================================

The west pins run from 227.868 um down to 3.024 um at a mean pitch of
0.423 um, 0.372 um at the closest, alternating between M4 and M6 from M4 at
the north end. The slice's pin order is given below from north to south,
where lane ``L`` is the group of positions 133 + 25 ``L`` to 157 + 25 ``L``.
Bits of a bus run from the most significant down.

.. table:: West pin order, north to south

   ===========  ===============================================  ====================
   Positions    Pins                                             Top of group (um)
   ===========  ===============================================  ====================
   1 to 33      wr_valid, wr_ready, wr_addr[30:0]                227.868
   34 to 62     fill_req_valid, fill_req_ready, fill_req_addr    213.904
                [26:0]
   63 to 68     fill_req_kind, fill_valid, fill_ready,           ..
                fill_last, wb_valid, wb_ready
   69 to 100    wb_addr[26:0], wb_kind, wb_code[3:0]             ..
   101 to 130   wb_last, probe_valid, probe_ready,               ..
                probe_addr[26:0]
   131 to 132   probe_rsp_valid, probe_rsp_hit                   172.368 (last)
   lane L       wr_data[8L+7:8L], wr_mask[L],                    171.948 for lane 0,
                fill_data[8L+7:8L], wb_data[8L+7:8L]             13.136 for lane 15
   ===========  ===============================================  ====================

Each lane takes about 10.2 um of the edge, lanes 0 to 7 in the north half
and lanes 8 to 15 in the south half, next to the staging memories of those
lanes. The south pins stand in three groups from west to east: scan
(``scan_en``, ``scan_mode``, then ``scan_in[i]`` and ``scan_out[i]`` for each
chain) from 21.660 um, then ``rst_core_n``, ``clk_core``, ``clk_apb`` and
``rst_apb_n`` from 66.348 to 77.916 um, and the APB ports from 83.676 to
137.052 um.

The abstract blocks M1 to M9 and the threshold-voltage layers over the whole
die, so the parent routes nothing across the block and meets its pins at
the edge. Signals inside use M2 to M7, and M8 and M9 carry only the supply
mesh. ``make check-pin-order`` holds the abstract to the order above
(section 9).

3 Clocks
========

``clk_core`` runs at 1.0 GHz and ``clk_apb`` at 100 MHz, asynchronous to each
other, and both at 100 MHz in scan shift. Each has one tree of LVT buffers
inside the block. The port budgets of section 5 count from the mean
register arrival below, so the parent clocks the slice's registers that
face the block's ports that much later than the block's clock pins.

The table gives the mean clock arrival at the registers as sign-off
measured it, counted from the clock's edge at the block's pin with the
slice's BUFx4 drive.

.. table:: Clock insertion inside the block (run signoff_rel)

   ========  ========  ========  ========
   Clock     SS        TT        FF
   ========  ========  ========  ========
   clk_core  315.1 ps  231.2 ps  184.6 ps
   clk_apb   146.8 ps  106.2 ps  83.5 ps
   ========  ========  ========  ========

The timing models carry the tree as clock tree paths. The memories are
clocked earlier than the registers. The next table gives the arrivals of
``clk_core`` from ``make clock-report`` on sign-off's extraction, with the
slice's drive and the 5% derate, late at SS and early at FF.

.. table:: clk_core arrivals by sink (run signoff_rel)

   =====================  ========================  ========================
   Sinks                  SS, min / mean / max      FF, min / mean / max
   =====================  ========================  ========================
   Registers, 10,054      330.7 / 339.5 / 348.7 ps  162.4 / 171.3 / 181.3 ps
   Memories               230.5 / 240.3 / 246.9 ps  115.9 / 121.6 / 127.4 ps
   =====================  ========================  ========================

Every memory clock pin is clocked ahead of the registers for the memories'
50 ps hold, by 44.2 to 55.8 ps at FF after the timing repair of the clock
tree stage (run ``signoff_rel``). Sign-off measured 19.5 ps of clock skew, a
spread of 10.1 ps among the port registers of ``clk_core`` against the 50 ps
allowed, and a clock slew of 25.3 ps at the register pins (run
``signoff_rel``). The timing models give the clock pins a load of 13.3 fF
(``clk_core``) and 4.1 fF (``clk_apb``) at SS, and 13.8 fF and 4.5 fF at
FF.

4 Resets
========

``rst_core_n`` and ``rst_apb_n`` are active low, assert asynchronously and are
released through a two-stage synchronizer in their own domain. Either must
be held low for at least 50 ns, in any order and with any overlap. What each
reset does alone is given in *Partial-write coalescer: interface*, section
9. The parent must not expect a core reset to keep any held block.

A reset reaches its domain's handshake outputs through a gate after their
registers, so a port stops accepting in the cycle that the reset asserts.
That path has a bound of one core cycle after the output's budget, and the
reset reaches the synchronizers within 1,000 ps.

.. table:: Reset paths in functional mode

   ===========================  ========  ==============  ==============  ===========
   Path                         Bound     Slack at SS     Slack at FF     Run
   ===========================  ========  ==============  ==============  ===========
   Reset to registers           1,000 ps  +476.7 ps       +723.3 ps       signoff_rel
   Reset to handshake outputs   1,450 ps  +602.9 ps       +772.9 ps       signoff_rel
   ===========================  ========  ==============  ==============  ===========

The handshake bound is 1,450 ps for ``wr_*``, ``fill_*`` and ``wb_*``,
1,500 ps for ``probe_*`` and 6,000 ps for the APB ports. In scan mode the
synchronizers are bypassed and the tester drives both resets like a data
input.

5 Port timing
=============

Every data input is registered and every output driven by a register. The
register of each west port that meets a single register is placed in the
12 um port band at its pin's height, and all 523 of them lie within 15 um of
their pins, the farthest at 9.4 um (``wb_data[26]``, run ``signoff_rel``).
The handshake inputs that enable many registers (``wb_ready``,
``fill_valid``, ``fill_req_ready``) and the handshake outputs gated by the
core reset are left to placement.

Each budget is the delay outside the block, counted from the mean register
clock arrival of section 3. The table gives the budgets of the
specification and the worst slack that ``make port-timing`` measured on the
routed block with the views' parasitics, setup at SS and hold at FF, with
the slice's drive (BUFx4) and 5 fF of load on every port.

.. table:: Port budgets and slack, functional mode (run signoff_rel)

   ================  ===============  ========  =========  ========  ==========  =================
   Interface         Budget in / out  In setup  In hold    Out       Out hold    Worst
                                      at SS     at FF      setup     at FF       output
                                                           at SS
   ================  ===============  ========  =========  ========  ==========  =================
   Write intake      400 / 450 ps     +205.1    +27.2      +229.7    +88.3       wr_ready
   Fill              400 / 450 ps     +45.4     +34.4      +149.8    +106.0      fill_ready
   Fill request      400 / 450 ps     +210.3    +38.1      +129.3    +69.0       fill_req_addr[15]
   Writeback         400 / 450 ps     +37.6     +42.9      +142.3    +61.4       wb_data[0]
   Probe             500 / 500 ps     +135.5    +56.4      +182.4    +71.1       probe_ready
   Probe response    .. / 500 ps      ..        ..         +170.6    +82.0       probe_rsp_hit
   APB               5 / 5 ns         +4268.7   +12.6      +4715.6   +54.9       apb_pready
   ================  ===============  ========  =========  ========  ==========  =================

Slacks are in ps, and scan has its own budgets in shift (section 8). The
two smallest input setup slacks are enable trees, ``wb_ready`` to the
tracker's free list and ``fill_valid`` to the fill port's data registers.
The hold figures take a minimum delay of 0 outside the block, that is, data
that changes no earlier than the mean register clock arrival. The APB
inputs have the least hold margin, +12.6 ps at FF.

Note that the output slack counts the reference register's late clock
arrival for setup and its early arrival for hold, as sign-off does, which
is the kinder edge in both cases. The layout tool's timer counts the
opposite edges and reads the setup of the core's outputs 41 to 46 ps lower
at SS on the same layout and parasitics (run ``views_rel``). The views'
parasitics read the worst output 2.5 ps under sign-off's own extraction at
SS (``fill_req_addr[15]``, +129.3 against +131.8 ps), and the worst output
hold at FF 1.1 ps over it (+54.9 against +53.8 ps).

6 Timing models and exceptions
==============================

The Liberty models hold the block as one cell per mode and corner, written
with only that corner's libraries loaded and without any driving cell on
the inputs. Every port's arcs were compared with the routed block at SS, TT
and FF in both modes, and came within -1.0 to +0.2 ps, model minus block,
on both releases (``make model-timing``, run ``signoff_1_1``). The models' setup and hold checks
already hold the block's 5% OCV derate, while their clock-to-output and
reset arcs do not. The parent must therefore give the instance the same 5% late and
early cell derate on its delays, as a global ``set_timing_derate
-cell_delay`` does, and no check derate.

A Liberty cell carries no path exception. The block's exceptions that end
at a port are left out of the models, and the parent must set them again.

.. table:: Exceptions that the parent sets for the block

   ===================================  ============  ==========================================================
   Exception in the block               Mode          At the parent
   ===================================  ============  ==========================================================
   Reset to handshake outputs,          func          Bound the reset's path through the instance's handshake
   1,450, 1,500 and 6,000 ps                          outputs to the slice's registers, or the arcs go untimed
   Reset to every output, 7,000 ps      shift         The same, with the tester's times
   False path to ``scan_out[*]``        func          Cut the instance's ``scan_out`` pins in functional mode
   Reset bound of 1,000 ps, no hold     both          Bound the reset source by ``set_max_delay`` and cut its
                                                      hold, since the models time the reset pins as setup
                                                      against both clocks
   Crossings between the two clocks     both          Nothing: no port path crosses, and the crossings are
                                                      signed off inside the block
   ===================================  ============  ==========================================================

The written SDC of each mode and corner is the block's own constraint set
without ``set_driving_cell``. Its port delays refer to internal register
clock pins, so it serves flat timing with the netlist and SPEF, not the
parent's constraints.

7 Power
=======

The supplies are ``VDD`` and ``VSS``, each pinned as seven M9 straps 1.6 um
wide running the block's full height at a pitch of 21.6 um, with left
edges at x = 6.76 um for ``VSS`` and x = 9.36 um for ``VDD``, then every
21.6 um. Below them the grid has M8 straps of 1.6 um at 21.6 um, M7 straps
of 0.544 um and M6 straps of 0.288 um at 10.8 um, M5 straps of 0.12 um and
the M1 and M2 rails, with M5 straps at 2.16 um over the memories' supply
bars.

The table gives the power of the workload run and the static drop.

.. table:: Power and static drop (run signoff_rel)

   ==================================  ==============================
   Figure                              Value
   ==================================  ==============================
   Workload power at 1.0 GHz, TT       121.2 mW
   Of it in the 18 memories            104.3 mW
   Leakage at TT                       2.3 mW
   Static drop on VDD                  2.69 % (18.8 mV)
   Static drop on VSS                  2.49 % (17.4 mV)
   ==================================  ==============================

The drop was solved with ideal supplies on the 21 M9 pin shapes of each
net, so the parent's drop up to those pins adds to it, and the
specification's 3% has to be shared between the levels. The memories'
power is the specification's 4 mW for a 256x64, 2 mW for a 64x64 and 3 mW
for a 256x34, active at 1.0 GHz, so both power and drop are estimates.

8 Scan
======

Scan is full and muxed, with eight chains stitched by location. The chains
invert at every flop, since the kit's scan flop has only ``QN``. The table
gives the chains.

.. table:: Scan chains (run signoff_rel)

   ================  ========  =======  ===================
   Chains            Clock     Flops    Ports
   ================  ========  =======  ===================
   0 and 3           clk_core  1,435    scan_in[i], scan_out[i]
   1, 2, 4, 5, 6     clk_core  1,436    scan_in[i], scan_out[i]
   7                 clk_apb   72       scan_in[7], scan_out[7]
   ================  ========  =======  ===================

In shift, ``scan_en`` and ``scan_mode`` are 1, both clocks run at 100 MHz,
and every port has a tester input and output delay of 3 ns. ``scan_mode``
bypasses the reset synchronizers, so the tester drives the resets as well.
``scan_en`` also enables every clock gate. In functional mode both are 0,
and ``scan_out`` shows the last flop of each chain, untimed. The shift of every
chain was simulated on the final netlist (``make check-scan``, 8 of 8
chains, run ``signoff_rel``). In shift the scan ports have +6,645 ps of
input setup and +6,669 ps of output setup at SS, and +14.9 ps of input hold
and +100.1 ps of output hold at FF, with the views' parasitics (run
``signoff_rel``).

9 Hand-off views
================

``make handoff`` writes the views from the signed-off database without
rebuilding it. The table gives each view and what it was checked against.

.. table:: Hand-off views

   ========================  =====================================  ==============================================
   File                      Content                                Checked against
   ========================  =====================================  ==============================================
   pwc.gds                   Layout, the ECO round's GDS            Sign-off DRC and LVS, the same file
                                                                    (signoff_rel)
   pwc.lef                   Abstract with pins and blockages       ``make check-pin-order``, 10 of 10
                                                                    (signoff_rel)
   pwc.v                     Netlist without supply pins, fill,     Identical to the netlist that passed the scan
                             decap and tap cells                    shift simulation (signoff_rel)
   pwc_pg.v                  Netlist with supply pins and every     Every supply pin on VDD or VSS, and the same
                             physical cell                          instances and connections as pwc.v
                                                                    (``make views-readback``, signoff_1_1)
   pwc_ss.spef, _tt, _ff     Parasitics with couplings              Timing against sign-off's extraction
                                                                    (section 5)
   pwc_MODE_CORNER.lib       Timing model, func and shift at        The routed block at SS, TT and FF, every port,
                             SS, TT and FF                          within 2 ps (``make model-timing``, signoff_1_1)
   pwc_MODE_CORNER.sdc       Constraints of each mode and corner    Read back with the netlist and SPEF, every path
                                                                    group's slack within 0.1 ps of the writer's
                                                                    (``make views-readback``, signoff_1_1)
   ========================  =====================================  ==============================================

The kit has one set of extraction rules, so the three SPEF files hold the
same parasitics. Every net has the same total capacitance in all three, and
7 to 9 of the 59,481 nets differ in the numbering of a node or the last
digit of a value. The views' SPEF totals 99.30 pF against 92.23 pF in
sign-off's extraction (handoff of ``signoff_rel``).

10 Known limits
===============

The sign-off run ``signoff_rel`` passed every check, and the pending list
is empty. The limits below remain.

- The memories have typical views only. Their timing is derated by 10%,
  and every path, power and drop figure that rests on them is an estimate.
- A sustained stream of partly covered blocks, each written once, is
  limited by the fill port, not the banks. The specification derives a
  bound of 748 beats per kcycle for a long stream in section 8, and the
  workload run measured 744 (run ``signoff_rel``). The interleaved figure of
  1,000 beats per kcycle is held over the other streams.
- In release 1.0 a probe hit ranks first at every flush selection, so a
  flush command waits, with BUSY set, for as long as probe hits keep naming
  other collecting blocks. Before its random run paused probes during a
  command, the testbench saw a command stay open past 20,000 cycles in five
  of 24 seeds (record *Run signoff_confirm: the workload figures*, section
  6). Release 1.1 bounds the wait (section 11).
- The mutants check of ``signoff_rel`` caught 27 of 30 mutants, 19 of 20 in
  control logic. Its four survivors (1, 4, 10 and 98 of the default draw)
  change no port trace in any of the twelve testbench runs, and none is
  proved equal to the design. The draw with seed 1 was not judged, because
  the sign-off command's simulator misses the falling edge of the
  instrumented core reset clear before any mutant is on (record *Runs
  mutants_seed0 to mutants_seed3*).
- DRC judges 72 of the die's 360 windows per draw. Four draws were run on
  the final layout, the default one and seeds 1 to 3, each with 0 judged
  markers. The report does not place its windows, so how much of the die
  the 288 judged windows covered is not known. The default draw left 34,499
  markers in 12 rules that stock blocks also break unjudged (run
  ``signoff_rel``). The memories entered DRC and LVS as their LEF pins, and
  LVS traced metal and vias only, since the kit has no LVS deck. The kit
  has no antenna rules.
- Workload power leaves out glitches, since the activity comes from a run
  without cell delays.
- The crossing of the reset synchronizers' clear into the unit reset
  registers is listed with its reason and was not verified by sign-off.
- The three SPEF files do not differ by corner, and the output budgets
  count the reference register's clock as section 5 says.
- The read-back compares the worst slack of each path group, not of each
  endpoint, and the models were compared at one input slew and one load.
- Eight BUFx2 cells on a tie-low net drive nothing, and the views' SPEF
  leaves them without parasitics (*Partial-write coalescer: design review*,
  finding 36).
- The least hold slack is +9.8 ps at FF, in shift from the ``scan_in[7]``
  port, and +11.4 ps in functional mode inside the block (run
  ``signoff_rel``). Flat
  timing at the parent can read a few ps less.
- The static drop leaves the parent 0.31 points of the specification's 3%
  on VDD if that limit covers both levels.

11 Release 1.1
==============

Release 1.1 is a functional ECO on the release 1.0 layout, so the outline,
the pins, their order and layers, the supply straps and the clock tree are
those of release 1.0, and every table above holds for it. Its 132 added
cells, 4 of them registers on existing clk_core leaves, lie in the free
sites of the tracker and the flush unit. The views of both releases are
built by ``make signoff`` and have the same file names, under
``build/pwc/views`` and ``build/eco/pwc/views``. The table gives what
changes for the parent.

.. table:: Changes of release 1.1 (run signoff_1_1)

   ================================  ==========================================================
   Item                              Release 1.1
   ================================  ==========================================================
   Flush command with probe hits     BUSY clears within 8,936 clk_core cycles with a probe
                                     hit on every probe (*Partial-write coalescer:
                                     interface*, section 8); 6,059 measured
   Probe-hit flush under a command   Can wait behind one command block for each probe-hit
                                     block ahead of it, and one more
   Setup, hold, IR drop, power       Worst setup +24.7 ps and hold +9.8 ps as release 1.0,
                                     other modes and corners within 3.4 ps, 2.69% and
                                     121.2 mW (run record *Run signoff_1_1: the
                                     functional ECO*)
   Placed cells, SLVT cells          58,065, 367 of them SLVT (0.63%)
   Scan chains                       1,435 to 1,439 flops in chains 0 to 6, as the scan
                                     netlist tells
   ================================  ==========================================================

Driver code that writes FLUSH and polls BUSY can take the bound as its
time-out. The parent's constraints and exceptions of section 6 are
unchanged.

12 Speed grade pwc_1g2
======================

The grade is the block of release 1.1 closed with clk_core at 832 ps
(1.202 GHz) for the 1.2 GHz bin, whose limit is 833.3 ps at most. 832 ps is
the nearest period at or below 833.3 ps that the testbench's 1 ps steps
represent exactly, so the grade's function is simulated at its clock. Its
outline, pins, pin order, pin shapes and layers equal release 1.1's, so the
tables of sections 1 and 2 hold for it, and its abstract is
interchangeable with release 1.1's in the slice floorplan. ``make
handoff-grade`` builds its views under ``build/pwc_1g2/views`` with the same
file names, one corner and mode a session, and the LEF macro keeps the name
``pwc``. The table gives the grade's clocks and
budgets, which the parent uses with the grade's views.

.. table:: Clocks and budgets of pwc_1g2 (run signoff_1_2_1)

   ================================  ==========================================================
   Item                              pwc_1g2
   ================================  ==========================================================
   clk_core                          832 ps in func (limit 833.3 ps at most), 30 ps setup
                                     and 8 ps hold uncertainty, 5% OCV, hold also at FF
   clk_apb, scan shift               100 MHz, as release 1.1
   clk_core insertion at SS          331.5 ps mean at the registers (release 1.1: 315 ps);
                                     the memories lead by 26.6 to 36.9 ps at FF
   Port budgets                      As release 1.1 in ps: write and fill in 400, probe in
                                     500, writeback and fill request out 450, probe
                                     response out 500, APB 5 ns, all from the port
                                     registers' mean clock arrival
   Reset to handshake outputs        1,282, 1,332 and 5,832 ps in func, 6,832 ps in
                                     shift: the common bound of one core cycle follows the
                                     832 ps cycle, as does the 832 ps bound on the
                                     reset inputs and between the two clocks
   Setup, hold                       +11.1 ps at SS, +8.2 ps at FF in func and shift
   Power, static IR drop             145.6 mW on the workload with the memories at 4.8,
                                     2.4 and 3.6 mW (estimate); 1.84% on VDD and 1.69% on
                                     VSS
   SLVT cells                        9,546 of 58,437 instances (16.3%)
   Flush command bound               8,945 clk_core cycles at 832 ps, since the clock
                                     crossing's 40 ns is 49 whole cycles there; 6,088
                                     measured
   ================================  ==========================================================

The supply straps of the grade are denser on M6 and M8 than release 1.1's,
and M9, where the parent connects, is unchanged. The parent's exceptions of
section 6 take the grade's bounds from the table.

13 Release 1.3
==============

Release 1.3, the level ``pwc_spare``, is release 1.1's layout with 55
groups of spare cells for metal-only fixes (specification, section 13). Its
function, clocks, budgets, outline, pins, pin order, pin shapes and supply
straps are release 1.1's, so sections 1 to 11 hold for it and its abstract
is interchangeable with release 1.1's. ``make handoff-spare`` builds its
views under ``build/spare/pwc/views`` with the same file names and the list
of spares, ``runs/spare_list.tsv``, which a later change starts from. The
table gives what changes for the parent.

.. table:: Changes of release 1.3 (run spare_1_3)

   ================================  ==========================================================
   Item                              Release 1.3
   ================================  ==========================================================
   Placed cells                      59,101, of them 1,045 spares (1.77%) and 595 SLVT
   Spare outputs, ties               Every spare output open, every input on its group's
                                     tie net; spare flops on no chain and no clock
   Scan chains                       As release 1.1; the 110 spare flops are on none
   Setup, hold, IR drop              As release 1.1 within 1.3 ps at every mode and
                                     corner; 2.69% on VDD and 2.49% on VSS
   Power                             121.24 mW on the workload, leakage 4.2 uW above
                                     release 1.1's at the power check's corner
   ================================  ==========================================================

A metal-only change on release 1.3 keeps the base masks, the abstract and
the pin shapes. It changes the netlist, the SPEF, the timing models and the
metal and via layers of the GDS, which the parent takes again.

14 Release 1.3.1
================

Release 1.3.1, the level ``pwc_metal``, is release 1.3's layout with
CTRL bit 3, PROBE_FIRST, made in its spare cells (specification, section
14). Its base layers, outline, pins, pin order, pin shapes, supply straps
and clock tree are release 1.3's, so sections 1 to 11 and 13 hold for it,
its abstract is interchangeable with release 1.3's, and only the metal and
via masks M2 to M7 and V1 to V6 change. ``make handoff-metal`` builds its
views under ``build/metal/pwc/views`` with the same file names and
``runs/spare_list_1_3_1.tsv``, the 921 spares left for a later change,
which replaces release 1.3's list. The table gives what changes for the
parent.

.. table:: Changes of release 1.3.1 (run metal_1_3_1)

   ================================  ==========================================================
   Item                              Release 1.3.1
   ================================  ==========================================================
   CTRL bit 3                        PROBE_FIRST, RW, reset 0: a probe-hit block ranks first
                                     at every flush selection when set (*Partial-write
                                     coalescer: interface*, sections 4 and 8)
   Flush command with probe hits     BUSY bound of 8,936 cycles only while PROBE_FIRST is 0
                                     for the whole command; no bound with 1
   Spares, scan chains               14 used in groups 13, 17, 31, 46, 51 and 52, 921 left;
                                     the two used flops lengthen chains 3 and 7 to 1,436
                                     and 73 flops
   Setup, hold, IR drop, power       Release 1.3's within 4.0 ps at every mode and corner
                                     (+24.7 ps at SS, +10.2 ps at FF); 2.69% on VDD and
                                     2.49% on VSS; 121.2 mW on the workload
   ================================  ==========================================================

Release 1.3.1 gives bit 3 of CTRL a meaning for the first time. In every
earlier release it read 0 and ignored writes, so driver code that writes
ones to undefined bits, CTRL = 0xFFFFFFFF for instance, sets the strict
order on release 1.3.1, and its wait for BUSY can then last as long as
probe hits keep naming other blocks. Drivers must write 0 to bit 3 unless
they want the strict order, and a driver that polls BUSY with the bound as
its time-out must keep the bit at 0 for the whole command. The grade
``pwc_1g2`` and releases 1.0 to 1.3 do not have the bit. The parent's
constraints and exceptions of section 6 are unchanged.

15 Release 1.4: derivative pwc_e64
==================================

``pwc_e64`` is the coalescer of the high-end part's slice, with 64 tracker
entries in place of 35 (specification, section 15). Its ports, port names,
registers, clocks, modes, budgets and pin order are ``pwc``'s, and its
function is release 1.6's, CTRL.PROBE_FIRST included, as signed off in run
signoff_1_6. Release 1.7's function at 64 entries is built and its figures
measured, but its sign-off has not passed. Its outline is its
own, so its abstract does not drop into ``pwc``'s place. ``make
handoff-e64`` builds its views under ``build/pwc_e64/views`` with the same
file names, one corner and mode a session, compares each timing model with
``pwc``'s port by port, and writes ``runs/spare_list_e64.tsv``, the 1,197
spares for a later metal-only change. The table gives what differs from
``pwc`` for the parent.

.. table:: pwc_e64 against pwc (run signoff_1_6)

   ================================  ==========================================================
   Item                              pwc_e64
   ================================  ==========================================================
   Die, width x height               154.575 x 247.320 um, 38,229.5 um2 (pwc: 144.281 x
                                     230.850 um, 33,307.3 um2); core 150.444 x 243.000 um
   West pins                         The same 532 pins in the same order on M4 and M6, from
                                     244.332 um down to 3.024 um at a mean pitch of 0.454
                                     um (0.404 um at the closest), lane 0 north
   South pins                        As pwc: scan, clocks and resets, APB, on M5
   Capacity flush                    More than 59 of the 64 entries collecting (pwc: 30 of 35)
   Flush command bound               BUSY clears within 11,604 clk_core cycles with
                                     PROBE_FIRST at 0 (pwc: 8,936); 7,563 measured
   clk_core insertion at SS          363.6 ps mean at the registers (pwc: 345.6 ps), skew
                                     20.2 ps (pwc: 15.6 ps)
   Setup, hold                       +44.5 ps at SS, +9.9 ps at FF in both modes
   Power, static IR drop             126.2 mW on the workload, 2.4 mW of it leakage
                                     (estimate); 2.59% on VDD and 2.48% on VSS
   SLVT cells                        8,097 of 86,004 instances (9.41%)
   Spares                            1,197 in 63 groups, all fast, 1.39% of the placed cells,
                                     every cell within 23.87 um of a group
   ================================  ==========================================================

A driver of the high-end part must poll BUSY with a time-out of at least
11,604 ``clk_core`` cycles. One written for ``pwc``'s 8,936 would abandon
commands that end legally. The parent's constraints and the exceptions of
section 6 are ``pwc``'s.

16 Release 1.7
==============

Release 1.7 of ``pwc`` is release 1.3.1's function with the rate mends of
releases 1.5 to 1.7 (specification, sections 3.4 to 3.6 and 16), built
from synthesis with its spare groups designed in. Its abstract equals
release 1.6's, and so release 1.0's, pin by pin and shape by shape, so it
takes the same place in the slice, and the parent's constraints and the
exceptions of section 6 are unchanged. CTRL.PROBE_FIRST is bit 3 of CTRL as
in release 1.3.1 (section 14), and the BUSY bound of 8,936 cycles holds
while it is 0. ``make handoff`` builds the views under ``build/pwc/views``
with release 1.0's file names, and ``runs/spare_list.tsv`` lists the spares
for a later metal-only change. The table gives what differs from release
1.0 for the parent.

.. table:: Release 1.7 against release 1.0 (runs signoff_1_7 and signoff_rel)

   ================================  ==========================================================
   Item                              Release 1.7
   ================================  ==========================================================
   Rates                             One beat a cycle in different banks also after blocks
                                     collect and over dirty metadata sets in runs of up to
                                     seven raw blocks between packed ones, partly covered
                                     streams at the fill port's or the banks' bound but
                                     those of design review finding T19 (interface,
                                     section 3)
   Placed cells, utilization         68,153, 62.7% of the core (57,947, 59.0%)
   clk_core insertion at SS          390.7 ps mean at the registers (315.1 ps), skew 19.9 ps
                                     (19.5 ps)
   Setup, hold                       +50.8 ps at SS, +11.1 ps at FF in both modes
   Power, static IR drop             123.2 mW on the workload, 2.4 mW of it leakage
                                     (estimate); 2.69% on VDD and 2.49% on VSS
   SLVT cells                        5,913 of 68,171 instances (8.67%; none in release 1.0)
   Spares                            1,102 in 58 groups, all fast, 1.62% of the placed cells,
                                     every cell within 23.87 um of a group
   ================================  ==========================================================
