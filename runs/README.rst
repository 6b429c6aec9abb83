.. ============================================================================
.. README.rst  Layout runs of pwc and their figures
.. ============================================================================

=====================
pwc layout runs
=====================

1 Layout
========

The final layout (run ``eco_third``) is 143.6 um by 229.8 um, with the staging
memories in two columns next to the west port band and the metadata
memories against the east edge. The picture shows the M4 and M6 wires.

.. image:: pwc_layout.png
   :width: 380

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
   ==================  ==========================  ==========  ====  ===========  =========  ======  =========  ======================

The overflow of every global route was 0: the last report of each named 6
to 11 gcell edges over the adjusted capacity, all with free tracks, and the
tightest spot at 107% of what detailed routing can fill, at the pin edge of
a staging memory. ``place_baseline`` timed ideal clocks, and the figures of
``cts_skew`` are those of its second run, the clock tree of ``route_second``.
Sign-off areas are its cells (8,084.5 um2 in ``signoff_route2``) plus the
memories.

The RTL changed twice under the runs, and synthesis ran again each time.
``place_baseline`` and the first rounds of ``cts_hang`` rest on a netlist of
62,483 cells. The runs from the last rounds of ``cts_hang`` to
``signoff_full1`` rest on one of 45,571 cells and 9,853 registers, and
``route_third`` on, with the same scripts, on one of 47,596 cells and 10,130
registers. At ``route_third`` the tightest spot of global routing read 109%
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
   Detailed route  M1 to M7, 8 threads, 0 violations left in every run
   ECO             edits only on a miss; none was left after ``route_second``
                   or ``route_third``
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

The mutants check stands in ``signoff/pending``. The RTL changed after this
run, so the layout was built again from synthesis (run ``route_third``), and
the second whole run, with ``--record``, judged that layout and wrote
``runs/signoff.csv``.

The table below gives the main figures of the first run, against the
specification's limits where it sets one.

.. table:: Sign-off figures of run eco_second

   =================================  ==================================  ===========
   Figure                             Measured                            Limit
   =================================  ==================================  ===========
   Setup slack, func at SS            +29.0 ps                            0 or more
   Hold slack, func at FF             +11.7 ps                            0 or more
   Hold slack, shift at SS            +30.5 ps                            0 or more
   Clock latency, clk_core at SS      314 ps
   Clock skew                         23.7 ps
   Port register spread               11.0 ps                             30 ps
   Clock slew at register pins        26.3 ps                             60 ps
   Static IR drop                     2.41 % (16.9 mV)                    3 %
   Power, workload at 1.0 GHz         115.2 mW, 99.7 mW of it memories
   Router violations                  0                                   0
   DRC markers judged                 0                                   0
   Placed cells, no fill or taps      54,351
   Utilisation, cells and memories    58.6 %
   Signal wire, M1 to M7              493,236 um
   =================================  ==================================  ===========

The DRC deck ran on 69 of the die's 345 windows, and 33,834 markers in 15
rules that stock blocks break too were not judged. The memories have no
layout in the kit, so DRC and LVS took them as their LEF pins, and their
power and timing are estimates from the typical views.

The second whole run, of run ``eco_third`` with ``--record``, passed
placement, routing, LVS, equivalence, the RTL check, crossings, slack at
every mode and corner, power and IR drop. It failed one layout item, which
stands in ``signoff/pending``.

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 1044 s
           fail port_buffers: 3 ports meet logic with no buffer or pad between: fill_data[16],
           fill_req_ready, fill_valid
   PASS  slack        42 of 42 items passed, 1047 s
   PASS  ir           2 of 2 items passed, 1200 s

The three inputs already lacked their buffers in ``3_place.def``: the timing
repair of placement rebuilt the logic behind them and took the port buffers
into it. Marking the port buffers dont_touch after ``buffer_ports`` is the
fix for the next run. Gate-level simulation passed. The DRC deck found 4 markers of rule
V0.M1.AUX.3 in the 72 windows that it sampled, first at (89.61, 171.32), a
rule that the first layout and stock blocks do not break. They stand in
``signoff/pending`` until the cells there are traced. The mutants check, the
timing audit and the record of that run had not ended when this record was
written.
