.. ============================================================================
.. README.rst  Layout runs of pwc and their figures
.. ============================================================================

=====================
pwc layout runs
=====================

1 Layout
========

The final layout of release 1.7 (run ``signoff_1_7``) is 144.281 um by 230.850
um, release 1.0's outline, with the staging memories in two columns next to
the west port band and the metadata memories against the east edge. The
first picture shows the placed cells, the memories by group and the pins,
the west pins coloured by byte lane with lane 0 at the north end. The second
shows global-route usage over capacity per gcell of the same layout. Usage
counts blocked and reserved tracks, so an empty gcell reads about 30% and
the memories 80% or more.

.. image:: pwc_layout_large.png
   :width: 500

.. image:: pwc_congestion.png
   :width: 500

2 Runs
======

Each row is one run of the flow or of sign-off. WNS is the worst setup
slack at SS and hold the worst hold slack at SS and FF, over both modes from
``route_second`` on, as the step's own timer or sign-off read them. TNS was
0 wherever WNS was positive. Layout steps before routing time estimated wires. Area
is that of the cells and the memories (10,113 um2 of it). Every figure that
rests on the memories' timing or power views is an estimate, since those
views are typical only.

.. table:: Runs

   ==================  ==========================  ==========  ====  ===========  =========  ======  =========  ======================
   Run                 Stage reached               WNS (ps)    TNS   Hold (ps)    Overflow   DRC     Area um2   Record
   ==================  ==========================  ==========  ====  ===========  =========  ======  =========  ======================
   place_baseline      placement                   0 ideal     0     +4.2 ideal   n/a        n/a     19,417     none
   early_constraints   early sign-off              n/a         n/a   n/a          n/a        n/a     n/a        early_constraints.rst
   cts_hang            clock tree, stopped         n/a         n/a   n/a          n/a        n/a     n/a        cts_memory_lead.rst
   route_access        detailed route, stopped     +18.9 grt   0     +11.0 grt    0          n/a     18,286     route_access.rst
   cts_skew            clock tree                  +34.4       0     +10.1        n/a        n/a     18,239     cts_memory_lead.rst
   route_first         detailed route              +25.8       0     +12.1        0          0       18,442     none
   signoff_route1      sign-off of route_first     +31.1       n/a   -59.2        n/a        0       18,254     shift_hold.rst
   route_second        detailed route              +23.3       0     +12.1        0          0       18,385     shift_hold.rst
   signoff_route2      sign-off of route_second    +29.0       n/a   +11.7        n/a        0       18,198     shift_hold.rst
   eco_spef            ECO round                   met         0     +12.7        0          0       18,495     eco_parasitics.rst
   eco_second          ECO round, no edit          +23.3       0     +12.1        0          0       18,385     eco_parasitics.rst
   signoff_full1       full sign-off, eco_second   +29.0       n/a   +11.7        n/a        0       18,198     section 4
   route_third         detailed route, new RTL     +22.2       0     +9.5         0          0       18,733     section 4
   eco_third           ECO round, no edit          +22.2       0     +9.5         0          0       18,733     section 4
   signoff_full2       full sign-off, eco_third    met         n/a   met          n/a        4       18,733     section 4
   route_fourth        detailed route, M2 to M7    +33.7       0     +9.2         0          0       18,711     port_buffers_via0.rst
   eco_fourth          ECO round, no edit          +33.7       0     +9.2         0          0       18,711     port_buffers_via0.rst
   signoff_full3       full sign-off, eco_fourth   +40.6       n/a   +8.8         n/a        0       18,523     section 4
   signoff_confirm     full sign-off, eco_fourth   +40.6       n/a   +8.8         n/a        0       18,523     section 4
   signoff_make        make signoff, rebuilt       +40.6       n/a   +8.8         n/a        0       18,523     own_checks_final.txt
   workload_banks      bench with bank monitor     n/a         n/a   n/a          n/a        n/a     n/a        partial_stream.rst
   route_ports         detailed route, ECO         +20.0       0     +10.5        0          0       18,695     port_registers.rst
   signoff_ports       sign-off of route_ports     +24.7       n/a   +9.8         n/a        0       18,536     port_registers.rst
   cts_clusters        clock tree, two clusters    0 est.      0     +10.1 est.   n/a        n/a     n/a        clock_tree.rst
   drc_seed1 to 3      DRC draws on route_ports    n/a         n/a   n/a          n/a        0       n/a        drc_draws.rst
   mutants_seed0 to 3  mutant draws                n/a         n/a   n/a          n/a        n/a     n/a        mutant_draws.rst
   signoff_rel         make signoff, clean clone   +24.7       n/a   +9.8         n/a        0       18,536     section 5
   release_1_0         release bars, signoff_rel   +24.7       n/a   +9.8         n/a        0       18,536     section 5
   views_rel           views of signoff_rel        n/a         n/a   n/a          n/a        n/a     n/a        handoff.rst
   eco_function        functional ECO              +19.9       0     +10.5        n/a        0       18,552     eco_release_1_1.rst
   signoff_1_1_first   sign-off of both releases   +24.7       n/a   +9.8         n/a        0       18,552     eco_release_1_1.rst
   signoff_1_1         sign-off of both releases   +24.7       n/a   +9.8         n/a        0       18,552     eco_release_1_1.rst
   release_1_1         release bars, release 1.1   +24.7       n/a   +9.8         n/a        0       18,552     eco_release_1_1.rst
   g2_start            release 1.1 at 833.3 ps     -142.0      n/a   +9.8         n/a        n/a     18,552     grade_1g2.rst
   grade_synth         grade synthesis, 4 builds   -50 est.    n/a   n/a          n/a        n/a     n/a        grade_1g2.rst
   g2_first            grade, stopped at fill      -10.1 grt   n/a   +10.0 grt    27 tracks  n/a     18,749     grade_1g2.rst
   g2_second           grade, detailed route, ECO  +3.9        0     +8.4         27 tracks  0       18,561     grade_1g2.rst
   pwc_1g2_try1        sign-off of g2_second       +7.1        n/a   +9.8         n/a        0       18,561     grade_1g2.rst
   g2_bench            bench check, command 1.6d   n/a         n/a   n/a          n/a        n/a     n/a        grade_1g2.rst
   g2_vsweep           bench at 7 periods          n/a         n/a   n/a          n/a        n/a     n/a        grade_1g2.rst
   rel11_rebuild       release 1.1 commit layouts  n/a         n/a   n/a          n/a        n/a     n/a        grade_1g2.rst
   signoff_1_2         make signoff, three levels  +7.1        n/a   +9.8         n/a        0       18,561     signoff_1_2.txt
   release_1_2         release bars, signoff_1_2   +7.1        n/a   +9.8         n/a        0       18,561     release_1_2.txt
   g2_832a             grade 832 ps, ECO round     +4.8        0     +7.9         21 tracks  0       18,755     grade_1g2.rst
   g2_clocks           sign-off of g2_832a, part   -3.4        n/a   +8.2         n/a        n/a     n/a        grade_1g2.rst
   g2_832b             ECO with 12 ps in hand      +4.8        0     +10.5        21 tracks  0       n/a        grade_1g2.rst
   g2_try3             sign-off part, slew fails   pass        n/a   n/a          n/a        n/a     n/a        grade_1g2.rst
   g2_try4             sign-off, third ECO, part   +11.1       n/a   +8.2         n/a        n/a     n/a        grade_1g2.rst
   g2_bench832         bench check at 832 ps       n/a         n/a   n/a          n/a        n/a     n/a        grade_1g2.rst
   g2_cov832           coverage, mutants at 832    n/a         n/a   n/a          n/a        n/a     n/a        grade_1g2.rst
   g2_gatesim832       gatesim at 832 ps           n/a         n/a   n/a          n/a        n/a     n/a        grade_1g2.rst
   g2_833_clocks       clocks of release 1.2       n/a         n/a   n/a          n/a        n/a     n/a        grade_1g2.rst
   rel12_rebuild       release 1.2 commit layouts  n/a         n/a   n/a          n/a        n/a     n/a        grade_1g2.rst
   signoff_1_2_1       make signoff, three levels  +11.1       n/a   +8.2         n/a        0       18,564     signoff_1_2_1.txt
   release_1_2_1       release bars, 1.2.1 layout  +11.1       n/a   +8.2         n/a        0       18,564     release_1_2_1.txt
   spare_plan_first    spare grid, stopped         n/a         n/a   n/a          n/a        n/a     n/a        spare_1_3.rst
   spare_1_3a          sign-off of release 1.3     +24.7       n/a   +9.7         n/a        0       18,694     spare_1_3.rst
   spare_1_3           make signoff-spare          +24.7       n/a   +9.7         n/a        0       18,694     spare_1_3.rst
   spare_ex_or_first   OR replay, first path       n/a         n/a   n/a          n/a        n/a     n/a        spare_1_3.rst
   spare_ex_neutral    exercise, neutral pairs     +24.7       n/a   +9.7         n/a        0       n/a        spare_1_3.rst
   spare_ex_or         exercise, OR replay         -8.3        -8.3  +9.7         n/a        0       n/a        spare_1_3.rst
   signoff_1_3         make signoff, stopped       +24.7       n/a   +9.7         n/a        0       18,694     signoff_1_3.txt
   handoff_spare       views of release 1.3        n/a         n/a   n/a          n/a        n/a     n/a        spare_1_3.rst
   release_1_3         release bars, release 1.3   +24.7       n/a   +9.7         n/a        0       18,694     release_1_3.txt
   spare_flop_shift    used spare flop, chains     n/a         n/a   n/a          n/a        0       n/a        spare_1_3.rst
   spare_guards        metal-only stage guards     n/a         n/a   n/a          n/a        n/a     n/a        spare_1_3.rst
   signoff_1_3b        make signoff, four levels   +24.7       n/a   +9.7         n/a        0       18,694     signoff_1_3b.txt
   metal_try1          sign-off of 1.3.1, bench    +24.7       n/a   +10.2        n/a        0       18,694     metal_1_3_1.rst
   metal_1_3_1         sign-off of release 1.3.1   +24.7       n/a   +10.2        n/a        0       18,694     metal_1_3_1.rst
   metal_leaf_guard    metal-only stage, M1 guard  n/a         n/a   n/a          n/a        n/a     n/a        metal_1_3_1.rst
   release_1_3_1       release bars, 1.3.1         +24.7       n/a   +10.2        n/a        0       18,694     release_1_3_1.txt
   signoff_1_3_1       make signoff, five levels   +24.7       n/a   +9.7         n/a        0       18,694     signoff_1_3_1.txt
   bench_pf_1          release 1.3.1 bench         n/a         n/a   n/a          n/a        n/a     n/a        eco/README.rst
   e64_synth           pwc_e64 first synthesis     n/a         n/a   n/a          n/a        n/a     19,163     e64_1_4.rst
   e64_place1          pwc_e64 placed, LVT RVT     -14 ideal   -47   -3.1 ideal   n/a        n/a     n/a        e64_1_4.rst
   e64_layout2         pwc_e64 with SLVT, ECO      +40.3       0     +7.7         13 tracks  0       n/a        e64_1_4.rst
   e64_so1             sign-off of e64_layout2     +46.3       n/a   +9.0         n/a        0       21,699     e64_1_4.rst
   e64_r3              pwc_e64 ties held, ECO      +42.6       0     +10.4        12 tracks  0       n/a        e64_1_4.rst
   e64_r5              pwc_e64 groups packed, ECO  +36.6       0     +12.3        n/a        0       n/a        e64_1_4.rst
   so_bench_4          release 1.4 bench           n/a         n/a   n/a          n/a        n/a     n/a        eco/README.rst
   so_mut_2            release 1.4 mutants         n/a         n/a   n/a          n/a        n/a     n/a        eco/README.rst
   e64_1_4             sign-off of release 1.4     +49.5       n/a   +7.7         13 tracks  0       21,702     e64_1_4.rst
   e64_r8              kinds from routed path      +41.7       0     +8.4         n/a        0       n/a        e64_1_4.rst
   release_1_4         release bars, release 1.4   +49.5       n/a   +7.7         n/a        0       21,702     release_1_4.txt
   e64_r9              pwc_e64 all groups fast     +38.2       0     +9.2         18 tracks  0       n/a        e64_1_4.rst
   signoff_1_4         make signoff, six levels    +44.8       n/a   +10.1        n/a        0       21,712     signoff_1_4.txt
   release_1_4b        release bars, signoff_1_4   +44.8       n/a   +10.1        n/a        0       21,712     release_1_4b.txt
   pwc_trial           pwc flow on release 1.3.1   +47.5       n/a   +10.4        n/a        0       18,602     throughput_1_5.rst
   tput_l1             mended layouts, first form  +39.4       0     +9.6         n/a        0       n/a        throughput_1_5.rst
   tput_r1             sign-off of tput_l1, pwc    stopped     n/a   n/a          n/a        n/a     n/a        throughput_1_5.rst
   tput_l2             hold dropped, scan margin   +42.0       0     +9.9         n/a        0       n/a        throughput_1_5.rst
   r10_rebuild         release 1.0 at 18bd279      n/a         n/a   n/a          n/a        n/a     n/a        throughput_1_5.rst
   tput_l3             final RTL, both levels      +46.8       0     +8.6         n/a        0       n/a        throughput_1_5.rst
   tput_r3             sign-off of tput_l3, pwc    +51.2       n/a   +8.6         n/a        0       18,641     throughput_1_5.rst
   tput_r3_e64         sign-off of tput_l3, e64    +46.2       n/a   +8.3         n/a        0       21,879     throughput_1_5.rst
   signoff_1_5         make signoff, pwc           +51.2       n/a   +8.6         n/a        0       18,641     signoff_1_5.txt
   signoff_1_5         make signoff, pwc_e64       +46.2       n/a   +8.3         n/a        0       21,879     signoff_1_5.txt
   release_1_5         release bars, pwc           +51.2       n/a   +8.6         n/a        0       18,641     signoff_1_5.txt
   release_1_5_e64     release bars, pwc_e64       +46.2       n/a   +8.3         n/a        0       21,879     throughput_1_5.rst
   streams_l1          stream mend to placement    +61.2 plc   0     n/a          n/a        n/a     n/a        streams_1_6.rst
   streams_l2          qualifier, ECO round        +57.1       0     +12.5        n/a        0       n/a        streams_1_6.rst
   streams_l3          encoder change, ECO round   +45.2       0     +8.2         n/a        0       n/a        streams_1_6.rst
   signoff_1_6a        make signoff, stopped       n/a         n/a   n/a          n/a        n/a     n/a        streams_1_6.rst
   streams_l4          final RTL, e64 ECO round    +44.7       0     +8.7         n/a        0       n/a        streams_1_6.rst
   signoff_1_6b        make signoff, stopped       +35.7       n/a   +10.1        n/a        n/a     n/a        streams_1_6.rst
   streams_l5          scan output buffers         +34.0       0     +10.3        n/a        0       n/a        streams_1_6.rst
   signoff_1_6         make signoff, pwc           +42.9       n/a   +10.9        n/a        0       18,988     signoff_1_6.txt
   signoff_1_6         make signoff, pwc_e64       +44.5       n/a   +9.9         n/a        0       22,294     signoff_1_6.txt
   gate_checks_1_6     gate checkers, new bench    n/a         n/a   n/a          n/a        n/a     n/a        streams_1_6.rst
   streams_rates       rates run, both sizes       n/a         n/a   n/a          n/a        n/a     n/a        streams_1_6.rst
   streams_mix         dirty-set mixes, scratch    n/a         n/a   n/a          n/a        n/a     n/a        streams_1_6.rst
   pass2_l1            first form, ECO round       +51.2       0     +6.5         0          0       n/a        pass2_1_7.rst
   signoff_1_7a        make signoff, bench failed  n/a         n/a   n/a          n/a        0       n/a        pass2_1_7.rst
   review_1_7          review of the first form    n/a         n/a   n/a          n/a        n/a     n/a        pass2_1_7.rst
   pass2_l2            rework, to floorplan        n/a         n/a   n/a          n/a        n/a     n/a        pass2_1_7.rst
   signoff_1_7         make signoff, pwc           +50.8       n/a   +11.1        n/a        0       19,899     signoff_1_7.txt
   signoff_1_7         make signoff, pwc_e64       +43.7       n/a   +2.8         n/a        0       23,141     signoff_1_7.txt
   signoff_1_7e        four e64 checks, stopped    n/a         n/a   n/a          n/a        n/a     n/a        pass2_1_7.rst
   pass2_rates         rates run, both sizes       n/a         n/a   n/a          n/a        n/a     n/a        pass2_1_7.rst
   pass2_runs          run lengths, scratch        n/a         n/a   n/a          n/a        n/a     n/a        pass2_1_7.rst
   ==================  ==========================  ==========  ====  ===========  =========  ======  =========  ======================

The rows of ``signoff_1_4`` and ``release_1_4b`` give the figures of
``pwc_e64``'s first layout, and those from ``pwc_trial`` on the runs of
release 1.5, in which ``pwc`` and ``pwc_e64`` carry the throughput mend.
Layout rows of release 1.5 give ``pwc``'s figures after the ECO round, and
those of release 1.6 from ``streams_l1`` on ``pwc``'s too, but for
``streams_l4``, which gives ``pwc_e64``'s (``streams_1_6.rst`` has both
levels), and those of release 1.7 from ``pass2_l1`` on ``pwc``'s
(``pass2_1_7.rst`` has both levels).
The overflow of every global route was 0: the last report of each named 6
to 52 gcell edges over the adjusted capacity (7 to 45 for ``pwc_e64``), all
with free tracks, and the
tightest spot at 107% of what detailed routing can fill, at the pin edge of
a staging memory. ``place_baseline`` timed ideal clocks, and the figures of
``cts_skew`` are those of its second run, the clock tree of ``route_second``.
Sign-off areas are its cells (8,084.5 um2 in ``signoff_route2``) plus the
memories.

The RTL changed twice under the runs, and synthesis ran again each time.
``place_baseline`` and the first rounds of ``cts_hang`` rest on a netlist of
62,483 cells. The runs from the last rounds of ``cts_hang`` to
``signoff_full1`` rest on one of 45,571 cells and 9,853 registers, and
``route_third`` and ``eco_third``, with the same scripts, on one of 47,596
cells and 10,130 registers. ``route_fourth`` rests on the RTL that holds the
early fill until the block's writes have landed, a netlist of 47,661 cells and
10,130 registers. Its global route left 26 gcell edges over the adjusted
capacity, the tightest spot at 108% and 3.0% of the die above 100%. At ``route_third`` the tightest spot of global routing read 109%
of what detailed routing can fill and 2.6% of the die lay above 100%, with
setup at +7.0 ps and hold at +13.4 ps there, and the memory leads at FF lay
between 46.9 and 60.3 ps after repair.

3 Steps and settings
====================

The flow runs ``make place``, ``make cts``, ``make grt``, ``make route``,
``make eco``, then ``make gds`` and ``make picture``. Each step has its own
script under ``flow/`` and a checkpoint under ``build/pwc/``.

.. table:: Step settings

   ==============  ==================================================================
   Step            Settings that decided the result
   ==============  ==================================================================
   Clock tree      LVT buffers BUFx4 to BUFx16f, no inverters, clusters of 24 within
                   40 um, skew limit 25 ps, double spacing on the upper half,
                   wires timed at M5's resistance, memory pins 100 ps early
   Timing repair   setup margin 10 ps, hold margin 10 ps, both modes at SS and FF
   Global route    M2 0.40, M3 0.30, M4 to M7 0.20 capacity cut; clocks M4 to M7
   Detailed route  M2 to M7 from ``route_fourth`` on (M1 to M7 before),
                   8 threads, 0 violations left in every run
   Port buffers    dont_touch from ``buffer_ports`` to the end, checked
                   after placement, clock tree, global route and ECO
   ECO             edits only on a miss; none was left after ``route_second``,
                   ``route_third``, ``route_fourth`` or ``route_ports``
   Port registers  placed in the port band at their pins after global
                   placement, held FIRM while later stages legalize, from
                   ``route_ports`` on
   ==============  ==================================================================

4 Sign-off
==========

The first whole sign-off, of run ``eco_second`` (``signoff run
signoff/pwc.toml --out build/signoff_final``), passed 27 checks and failed
two, neither of them a layout check. Its last line and the lines of the
checks that failed follow.

.. code-block:: text

   ERROR mutants      0 of 1 items passed, 1079 s
           error run: with no mutant on, run test=smoke of pwc_tb does not pass on the RTL as Yosys
           reads it: BENCH FAIL 1 errors, first: flush command from cycle 1821 ended with 2 faults,
           first: block 00001001: metadata code 0 is not the code of its last packet
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for pwc: run once with --record, and commit it
   SIGNOFF FAIL pwc (not signed off): 27 passed; failed: mutants, record; not applicable: frozen,
   antenna, rebuilt, levels, faults

The mutants check stood in ``signoff/pending``. The RTL changed after this
run, so the layout was built again from synthesis (run ``route_third``), and
the second whole run, with ``--record``, judged that layout. It passed
placement, routing, LVS, equivalence, the RTL check, crossings, slack at
every mode and corner, power and IR drop, and failed two layout items. Its
mutants check, timing audit and record did not end.

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 1044 s
           fail port_buffers: 3 ports meet logic with no buffer or pad between: fill_data[16],
           fill_req_ready, fill_valid
   FAIL  drc          3 of 4 items passed, 1854 s
           fail rule/V0.M1.AUX.3: 4 of 'V0 must exactly be the same width as M1 along the
           direction perpendicular to the M1 length' at (89.61, 171.32) in pwc, ...

The port buffers were lost to the timing repair of placement, and the via0
markers came from the router's M1 jogs across a pin stub. Both fixes, and
the RTL that holds the early fill until the block's writes have landed, went
into run ``eco_fourth``, described in ``port_buffers_via0.rst``. The third
whole run (``signoff run signoff/pwc.toml --record --out
build/signoff_final``) judged that layout and wrote ``runs/signoff.csv``.
Every check passed but three, and each of those failed only on its pending
row, under which nothing failed any more. The rows were removed from
``signoff/pending``, which now lists nothing. ``signoff_full3.txt`` holds
excerpts of its report. A whole run on the same layout after that edit
(``--out build/signoff_confirm``, without ``--record``) passed every check
and held the recorded figures.

.. code-block:: text

   fail pending/port_buffers: nothing fails under the pending row pwc:electrical:port_buffers
   fail pending/rule/V0.M1.AUX.3: nothing fails under the pending row pwc:drc:rule/V0.M1.AUX.3
   fail pending/*: nothing fails under the pending row pwc:mutants: remove the row
   SIGNOFF FAIL pwc (not signed off): 25 passed; failed: mutants, drc, electrical; not
   applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pwc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The table below gives the main figures of that run, against the
specification's limits where it sets one.

.. table:: Sign-off figures of run eco_fourth

   =================================  ==================================  ===========
   Figure                             Measured                            Limit
   =================================  ==================================  ===========
   Setup slack, func at SS            +40.6 ps                            0 or more
   Setup slack, func at TT and FF     +213.3 ps, +287.4 ps                0 or more
   Setup slack, shift at SS           +197.1 ps                           0 or more
   Hold slack, func at SS, TT, FF     +22.0 ps, +17.7 ps, +8.8 ps         0 or more
   Hold slack, shift at SS, TT, FF    +22.0 ps, +17.7 ps, +8.8 ps         0 or more
   Clock latency, clk_core at SS      343 ps
   Clock skew                         18.8 ps
   Port register spread               10.5 ps                             50 ps
   Clock slew at register pins        24.2 ps                             60 ps
   Static IR drop, VDD                2.76 % (19.3 mV)                    3 %
   Static IR drop, VSS                2.49 % (17.4 mV)                    3 %
   Power, workload at 1.0 GHz         121.4 mW, 104.3 mW of it memories
   Mutants caught                     27 of 30 (90 %)                     85 %
   Router violations                  0                                   0
   DRC markers judged                 0                                   0
   Placed cells, no fill or taps      57,497
   Utilisation, cells and memories    59.0 %
   Signal wire, M2 to M7              515,817 um
   =================================  ==================================  ===========

The DRC deck ran on 72 of the die's 360 windows, and 33,544 markers in 13
rules that stock blocks break too were not judged. The memories have no
layout in the kit, so DRC and LVS took them as their LEF pins, and their
power and timing are estimates from the typical views.

5 Closure and release
=====================

The port registers were moved into the port band (``port_registers.rst``),
which cost 15.9 ps of setup slack and left every check passing in run
``signoff_ports``. The clock tree was read and kept (``clock_tree.rst``),
DRC was judged over three more window draws (``drc_draws.rst``), the
mutants over three more draws (``mutant_draws.rst``), and the partly covered
stream was traced edge by edge (``partial_stream.rst``, ``workload.rst``).
Then ``make signoff`` ran from a clean clone of commit da0324f (run
``signoff_rel``). It rebuilt every stage from synthesis, and its final DEF
was byte for byte that of ``route_ports``. The sign-off command recorded its
figures in ``runs/signoff.csv``.

.. code-block:: text

   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pwc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   scan_shift: 8 passed, 0 failed
   xprop: 11 passed, 0 failed
   targets: 20 passed, 0 failed
   pin_order: 10 passed, 0 failed
   port_timing: 28 passed, 0 failed
   check-own-selftest: each own script failed on its bad input

The release bars were then applied to the same layout (run
``release_1_0``, ``signoff run signoff/pwc.toml --release``).

.. code-block:: text

   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS pwc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The table gives the main figures of ``signoff_rel`` against those of
``signoff_confirm``, the layout of RTL freeze.

.. table:: Sign-off figures, signoff_confirm and signoff_rel

   =================================  ====================  ====================  ===========
   Figure                             signoff_confirm       signoff_rel           Limit
   =================================  ====================  ====================  ===========
   Setup slack, func at SS            +40.6 ps              +24.7 ps              0 or more
   Setup slack, func at TT and FF     +213.3, +287.4 ps     +199.4, +281.8 ps     0 or more
   Setup slack, shift at SS           +197.1 ps             +145.9 ps             0 or more
   Hold slack, func at SS, TT, FF     +22.0, +17.7, +8.8    +32.3, +18.2, +11.4   0 or more
   Hold slack, shift at FF            +8.8 ps               +9.8 ps               0 or more
   Clock latency, clk_core at SS      343 ps                315 ps
   Clock skew                         18.8 ps               19.5 ps
   Port register spread               10.5 ps               10.1 ps               50 ps
   Clock slew at register pins        24.2 ps               25.3 ps               60 ps
   Static IR drop, VDD and VSS        2.76 %, 2.49 %        2.69 %, 2.49 %        3 %
   Power, workload at 1.0 GHz         121.4 mW              121.2 mW
   Mutants caught, all and control    27 of 30, 19 of 20    27 of 30, 19 of 20    26, 14
   Line and branch coverage           99.8 %, 99.1 %        99.7 %, 99.1 %        90 %
   Placed cells, no fill or taps      57,497                57,947
   Signal wire, M2 to M7              515,817 um            564,039 um
   Port registers within 15 um        127 of 523            523 of 523
   =================================  ====================  ====================  ===========

