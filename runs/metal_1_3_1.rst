.. ============================================================================
.. metal_1_3_1.rst  CTRL.PROBE_FIRST made in spares of release 1.3
.. ============================================================================

=====================================================
Run metal_1_3_1: strict probe order in metal only
=====================================================

1 Change
========

Release 1.3.1 (level ``pwc_metal``) adds CTRL bit 3, PROBE_FIRST, which
ranks a probe-hit block first at every flush selection when set, as
release 1.0 did, and keeps release 1.1's order and command bound at reset
(specification, section 14). ``eco/probe_first/rtl.patch`` describes it on
release 1.1's sources: ``u_apb.ctrl_q`` grows to four bits, the read
multiplexer returns bit 3, ``u_cdc.cfg_probe_first`` loads it with CTRL and
AGE, and the tracker clears ``command_turn_q`` while the copy is 1, beside
its reset. Both new flops clear through their data inputs, and neither
output is gated by a reset. Synthesis of the patched RTL (``make
metal-synth``) gave 47,685 cells and two registers more than release 1.1,
``u_apb.ctrl_q[3]`` and ``u_cdc.cfg_probe_first``; that netlist is only the
reference of the equivalence check.

The gate-level change, ``eco/probe_first/probe_first.v``, holds the cones
that the patch changes on release 1.3's final netlist, each built as its
neighbour already is there. The table gives them with the nets of
``probe_first.bind``.

.. table:: Cones of the change

   =====================  ==========================================================  =====================================
   Cone                   Function                                                    Built as
   =====================  ==========================================================  =====================================
   APB copy, D            update & pwdata[3] & !reset_q | ctrl[3] & !update, where     ``ctrl_q[2]``'s AO32 (``_019008_``,
                          update is reset_q or the end of a CTRL write                 ``net18``, ``_008094_``)
   Read data, bit 3       old D of ``prdata_q[3]`` or decide & CTRL read & ctrl[3]    ``prdata_q[0]``'s CTRL term
                                                                                      (``_018762_``, ``_018786_``,
                                                                                      ``_018773_``)
   Core copy, D           update & reset_n & ctrl[3] | copy & !update, where update    ``cfg_age_en``'s AO32 (``_042743_``,
                          is cfg_load or the crossing's reset                          ``_042744_``)
   Turn clear             !reset_q & !copy on both terms of the turn's AO33           ``eco11_command_turn_102`` A1 and B1
                                                                                      (``_008789_``)
   =====================  ==========================================================  =====================================

``make metal-layout`` maps the module onto the kit's types (the two SDFHx1
registers and the three BUFx4 repeaters stay as written) and runs
``flow/metal_change.tcl`` on release 1.3's final database. The registers
and repeaters are bound to groups by ``at`` lines of the binding, the logic
that feeds only a register goes to that register's group, and the other two
cones go to the nearest group that can hold them. The stage started from
935 free spares and 396,221 cells and ended with the same cells, each with
its master, place and orientation.

2 Spares and nets
=================

The table lists the 14 spares used, as ``metal_spares_used.tsv`` records
them, with the cone's distance from its end points as the stage measured it.

.. table:: Spares used (run metal_1_3_1)

   ==================  ====================  =====  ===============  ======================  ========
   Spare               Master                Group  Region           Holds                   Distance
   ==================  ====================  =====  ===============  ======================  ========
   spare_g51_flop_a    SDFHx1_ASAP7_75t_R    51     register corner  APB copy of bit 3       at
   spare_g51_nand3     NAND3x1_ASAP7_75t_R   51     register corner  its D                   6.6 um
   spare_g51_oai21     OAI21x1_ASAP7_75t_R   51     register corner  its D
   spare_g52_nand3     NAND3x1_ASAP7_75t_R   52     register corner  read data, bit 3        7.0 um
   spare_g52_inv_a     INVx1_ASAP7_75t_R     52     register corner  read data, bit 3
   spare_g52_oai21     OAI21x1_ASAP7_75t_R   52     register corner  read data, bit 3
   spare_g46_flop_a    SDFHx1_ASAP7_75t_R    46     register corner  core copy               at
   spare_g46_nand2     NAND2x2_ASAP7_75t_SL  46     register corner  its D                   9.1 um
   spare_g46_oai22     OAI22x1_ASAP7_75t_R   46     register corner  its D
   spare_g46_buf_b     BUFx4_ASAP7_75t_SL    46     register corner  repeater 1              at
   spare_g31_buf_b     BUFx4_ASAP7_75t_SL    31     centre           repeater 2, 64.8 um on  at
   spare_g17_buf_b     BUFx4_ASAP7_75t_SL    17     centre           repeater 3, 64.8 um on  at
   spare_g13_nand2     NAND2x2_ASAP7_75t_SL  13     centre           turn clear              24.8 um
   spare_g13_inv_a     INVx1_ASAP7_75t_R     13     centre           turn clear
   ==================  ====================  =====  ===============  ======================  ========

Both flops stay on the leaves that the binding names. The APB copy is on
``clknet_leaf_0__011223_``, the leaf of ``u_apb.ctrl_q`` behind the APB
registers' clock gate, and entered its chain ahead of ``u_apb.ctrl_q[0]``,
5.9 um away. The core copy is on ``clknet_leaf_21_clk_core``, the ungated
leaf of ``cfg_toggle_seen`` and ``cfg_compress_en``, and entered its chain
ahead of ``u_cdc.cmd_toggle_seen``, 2.9 um away. Each took the scan enable
of the flop that it follows. The chain check found chains 3 and 7 one flop
longer than in release 1.3 (1,436 and 73 flops). The stage removed the wires of 40 nets and
routed them again: the 14 new nets, the pins' old nets (among them both
clock leaves and the two chain links), and the tie nets of the six groups.
The list below gives them as the stage wrote them.

::

    _000043_ _008094_ _008789_ _010129_ _018762_ _018773_ _018786_ _018841_
    _019008_ _042743_ _042744_ clknet_leaf_0__011223_ clknet_leaf_21_clk_core
    metal_probe_first_1 to metal_probe_first_14 net1319 net1323 net18
    spare_g13_high spare_g13_low spare_g17_low spare_g31_low spare_g46_high
    spare_g46_low spare_g51_high spare_g51_low spare_g52_high spare_g52_low

The detailed router left 0 violations and 0 antenna violations. The frozen
check counted 41 rerouted nets, because the router also moved one wire of
``_018782_``, a neighbour that the stage did not touch (27 nets changed
their wires and 14 are new, by a comparison of the two DEFs).

``make metal-leaf-guard`` ran the stage with ``METAL_CHANGE_LEAF_FAULT``,
which moves each used flop to the leaf of the nearest scan flop that is not
on its named leaf, as release 1.3's rule of the nearest register would
(design review, finding M1). It moved the APB copy to
``clknet_leaf_1_clk_apb`` and the core copy to ``clknet_leaf_8__011227_``,
the writeback unit's gated leaf, and stopped with ``spare flop
spare_g51_flop_a ends on clknet_leaf_1_clk_apb, not on its named leaf
clknet_leaf_0__011223_`` before writing a database.

3 Masks
=======

``make mask-diff`` compares release 1.3's GDS with release 1.3.1's, layer by
layer on the flattened and merged shapes, with ``--metal-only``, which
fails on any change outside metal, via and text layers. 12 of the 45 layers
changed, all of them metal or via, and every base layer (wells, fins,
gates, gate cuts, active, implants, threshold layers, local interconnect)
and M1, V0, V7 to V9, M8, M9 and the pin and label layers are unchanged.
The table gives the masks that the mask order must take again.

.. table:: Layers changed (make mask-diff)

   =====  =====  ============  ==========  ==========  =====  =======
   Layer  GDS    XOR, um2      Shapes      Shapes      Added  Removed
                               before      after
   =====  =====  ============  ==========  ==========  =====  =======
   M2     20/0   1.324         277,909     277,949     147    107
   V1     21/0   0.046         2,254,508   2,254,522   78     64
   V2     25/0   0.098         278,232     278,272     171    131
   M3     30/0   3.153         154,667     154,706     122    83
   V3     35/0   0.054         108,175     108,213     82     44
   M4     40/0   2.247         82,464      82,494      59     29
   V4     45/0   0.027         78,607      78,636      38     9
   M5     50/0   3.280         32,694      32,713      30     11
   V5     55/0   0.023         28,518      28,532      22     8
   M6     60/0   2.073         19,673      19,684      16     5
   V6     65/0   0.012         18,165      18,173      10     2
   M7     70/0   2.769         6,893       6,897       5      1
   =====  =====  ============  ==========  ==========  =====  =======

``make mask-diff-selftest`` showed the comparison failing on four bad
inputs: a 1 um square added on the active layer, a shape on a layer that
the kit does not name (250/0), a renamed top cell, and a file cut off at
1 MB. The first version named the GDS merge's placement blockage layer
(31/0) from a small DEF read with the kit's options, which gave another
number than the full design's merge, and failed on that layer; the layer is
now named by the caller.

4 Timing
========

The table compares the sign-off slack of run ``metal_1_3_1`` with that of
release 1.3 in run ``signoff_1_3b``, as ``flow/slack_compare.py`` printed
it from the two runs' reports.

.. table:: Worst slack against release 1.3

   =====  =====  ======  ==========  ==========  ===========
   Check  Mode   Corner  Before, ps  After, ps   Change, ps
   =====  =====  ======  ==========  ==========  ===========
   setup  func   SS            24.7        24.7         +0.0
   setup  func   TT           196.2       196.5         +0.3
   setup  func   FF           281.2       281.6         +0.4
   setup  shift  SS           142.9       138.9         -4.0
   setup  shift  TT           390.8       390.5         -0.3
   setup  shift  FF           526.6       526.6         -0.1
   hold   func   SS            32.3        32.3         +0.0
   hold   func   TT            18.2        18.9         +0.6
   hold   func   FF            11.4        11.4         +0.0
   hold   shift  SS            32.3        31.9         -0.4
   hold   shift  TT            18.2        18.9         +0.6
   hold   shift  FF             9.7        10.2         +0.5
   =====  =====  ======  ==========  ==========  ===========

``make metal-paths`` timed every path through each used spare's output
with the sign-off run's SPEF at SS and FF in both modes. The table gives
the worst of each cone in ps. The shift-mode setup of the clear leg counts
the 10 ns scan period.

.. table:: Slack of the new paths (make metal-paths)

   ======================================  =========  ========  ==========  =========
   Cone (spares)                           Setup SS,  Hold FF,  Setup SS,   Hold FF,
                                           func       func      shift       shift
   ======================================  =========  ========  ==========  =========
   APB copy and its D (g51)                786.9      19.3      824.5       7.3
   Read data, bit 3 (g52)                  611.4      38.2      645.7       27.8
   Core copy's D (g46 NAND2, OAI22)        425.0      37.1      543.7       37.0
   Core copy, repeaters (g46, g31, g17)    557.9      26.8      9,712.3     26.1
   Turn clear (g13)                        557.9      61.5      9,712.3     47.1
   ======================================  =========  ========  ==========  =========

The worst new setup path, 425.0 ps, is the crossing from the APB copy into
the core copy's data input, which the SDC times as a path between the two
clocks. The clear leg to the turn register had 787.3 ps of setup at SS before
the change, on the tracker's reset alone, and has 557.9 ps now. The worst
new hold, 7.3 ps in shift at FF, is the APB copy's data input.

The repeated net runs from the core copy at (79.3, 29.2) um to the turn's
AO33 at (51.5, 174.2) um. The trace at SS gives each stage's transition and
delay, which stay far below the kit's 320 ps.

.. table:: Repeated net at SS, func (make metal-paths)

   ======================  ========  ===========  ==========  ==========
   Pin                     Load, fF  Transition,  Delay, ps   Arrival,
                                     ps                       ps
   ======================  ========  ===========  ==========  ==========
   spare_g46_flop_a/QN     2.3       50.2         99.8        433.1
   spare_g46_buf_b/Y       10.1      34.5         43.0        476.2
   spare_g31_buf_b/Y       9.2       30.9         50.7        526.9
   spare_g17_buf_b/Y       6.4       23.8         43.7        570.6
   spare_g13_nand2/Y       0.7       25.4         14.2        584.7
   spare_g13_inv_a/Y       7.4       83.1         48.6        633.4
   AO33 Y, turn D          0.6       22.3         61.1        694.5
   ======================  ========  ===========  ==========  ==========

The flop's output reaches the clear gate 151.6 ps after the flop's output
switches, over about 170 um and three repeaters. The stage's own extraction
read the clear leg at 562.8 ps, 5 ps above sign-off's.

5 Layout
========

.. image:: pwc_metal_layout.png
   :width: 500

The picture marks the 14 used spares in red and draws the wires of the 40
rerouted nets in magenta: the register corner's three groups at the south
end of the centre channel, the repeated net north through groups 31 and 17,
and the clear gate in group 13 west to the tracker's turn register.

6 Attempts
==========

The first sign-off run (``metal_try1``) ended ``SIGNOFF FAIL``: bench,
coverage, mutants and gatesim failed in one case, apb_read_write, and
record had no row yet. Release 1.1's case writes 0xFFFFFFF8 to CTRL and
expected bits 31:3 to read 0, and bit 3 now reads 1. The bench patch's
register model was changed to keep bits 3:0; the case's stimulus is
release 1.1's. Every other check passed in that run, frozen, equivalence,
RTL, crossings, slack and electrical among them. The second run
(``metal_1_3_1``, on 7 cores, 43 min) passed every check with ``--record``.

The path report first found no path through the turn register's input,
because it read the LVT and RVT libraries only and the turn's AO33 is an
SLVT cell; it now reads all three flavours, as the stage does.

7 Sign-off and hand-off
=======================

Run ``metal_1_3_1`` ended as below (``signoff run signoff/pwc_metal.toml -j
7 --record``).

::

    PASS  frozen       12 of 12 items passed, 376 s
            note: clock_tree: frozen.except allows 2 changes
    PASS  equiv        6 of 6 items passed, 413 s
    PASS  slack        42 of 42 items passed, 664 s
    PASS  crossings    8 of 8 items passed, 995 s
    PASS  rtl          6 of 6 items passed, 1358 s
    PASS  bench        16 of 16 items passed, 1818 s
    PASS  coverage     3 of 3 items passed, 1852 s
    PASS  gatesim      24 of 24 items passed, 2312 s
    PASS  ir           2 of 2 items passed, 2478 s
    PASS  mutants      2 of 2 items passed, 2546 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS pwc_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check counted 0 cells added, removed, resized or moved and 41
nets rerouted, and crossings listed ``qualified/spare_g51_flop_a`` with 1
crossing. The own scripts passed on the layout: scan shift through 8 of 8
chains with 108 spare flops listed apart, the four-state reset check with
14 of 14 outputs known (CTRL's read data, the core copy and the turn among
them), SLVT at 1.01%, utilization, targets 20 of 20, the frozen names and
the spares left (921) against the stage's records, each seen to fail on a
bad list, and the leaf guard. ``make handoff-metal`` built 19 views, read
them back in every corner and mode, matched the models to the block within
1.0 ps, held the pin order and found the abstract equal to release 1.3's
pin by pin and shape by shape (637 pins, 677 shapes).

``make signoff`` in a clean checkout of commit 03ef4fb (run
``signoff_1_3_1``, 3 h 26 min, exit 0, ``runs/signoff_1_3_1.txt``) rebuilt
this layout byte for byte (cmp) and ended ``SIGNOFF PASS`` for all five
levels, pwc_metal with 29 passed, with the rows of ``runs/signoff.csv``
unchanged.

8 Not run or not met
====================

- The release bars (run ``release_1_3_1``, ``signoff run
  signoff/pwc_metal.toml --release`` on the same layout) ended ``SIGNOFF
  PASS pwc_metal: 30 passed`` with the record check holding 22 of 22
  figures; ``runs/release_1_3_1.txt`` is the excerpt.
- The stage's guard that a planned spare is free still cannot be reached
  from an input, as in release 1.3. ``make spare-guards`` passed again with
  the new stage: its four bad inputs each stopped it.
- ``make spare-flop-shift`` ran again with the new stage. Its register case
  now keeps the leaf it names, ``clknet_leaf_135_clk_core``, whose nearest
  scan flop, ``u_tracker.sel_onehot_q[0]``, lies 73.2 um away, where release
  1.3's rule had moved the clock to a leaf 0.9 um away. All 8 chains
  shifted, chain 3 one flop longer, and 109 spare flops were listed apart,
  but the stage's own timing read setup -15.1 ps after that change (+19.9
  ps before). The stage mends no timing, so a change must name a leaf near
  the group that holds its register, as release 1.3.1's do (5.9 and 2.9 um).
  That scratch change alters the function and was not judged by sign-off.
- The bench holds PROBE_FIRST's effect time only to within about 2
  clk_core edges and checks the strict order under steady probe hits only
  in one 2,000-cycle stream (``eco/README.rst``, section 8.4).
- The slack of the new paths was read at SS and FF; sign-off's slack check
  also covers TT.
