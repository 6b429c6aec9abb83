.. ============================================================================
.. shift_hold.rst  Scan shift hold and unbuffered scan inputs
.. ============================================================================

======================================
Runs signoff_route1 and signoff_route2
======================================

1 Failures
==========

The first sign-off of the routed layout (``--only
timing,layout,crossings,structure``) met functional timing at every corner
(setup +31.1 ps at SS, hold +11.4 ps at FF) but failed hold in shift mode,
and found seven scan inputs wired straight to logic.

.. code-block:: text

   fail hold/shift/SS: -0.059234 ns (at least 0), scan_in[0] to u_intake.slot_data_q[381]$_DFFE_PP_/SI;
        7 of 21250 endpoints miss, by 0.2014 ns in all
   fail hold/shift/FF: -0.03802 ns (at least 0), scan_in[0] to u_intake.slot_data_q[381]$_DFFE_PP_/SI
   fail port_buffers: 7 ports meet logic with no buffer or pad between: scan_in[0], scan_in[2],
        scan_in[3], scan_in[4], scan_in[5] and 2 more

2 Diagnosis
===========

Every layout step timed functional mode alone, where ``scan_en`` and
``scan_in`` are held at 0 by case analysis, so no repair ever saw a shift
path. The chains are stitched after ``buffer_ports``, which passes by inputs
under case analysis, so each scan input drove the SI pin of its first flop
over a bare wire, 0 ps of input delay against a clock that arrives 350 ps
later at SS. One APB input path (``apb_paddr[2]`` to
``u_apb.counter_index_q[0]``, -20 ps at SS) missed for the same reason.

3 Fix
=====

``flow/place.tcl`` puts a BUFx2 on each scan input right after the chains
are stitched. ``flow/modes.tcl``, sourced by the clock tree, routing and ECO
steps, reads both SDC files as modes ``func`` and ``shift`` and gives shift
its own scenes at SS and FF, so that every repair from the clock tree on
works on both modes.

.. table:: Before and after

   ===========================  ================  ================
   Figure                       signoff_route1    signoff_route2
   ===========================  ================  ================
   Shift hold at SS             -59.2 ps          +30.5 ps
   Shift hold at FF             -38.0 ps          +11.7 ps
   Functional hold at FF        +11.4 ps          +11.7 ps
   Scan inputs without buffer   7                 0
   Functional setup at SS       +31.1 ps          +29.0 ps
   ===========================  ================  ================
