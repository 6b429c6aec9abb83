.. ============================================================================
.. eco_parasitics.rst  ECO round on sign-off's parasitics
.. ============================================================================

==============
Run eco_spef
==============

1 Failure
=========

The first ECO round read sign-off's SPEF files (``read_spef -corner`` for SS
and FF) on the routed layout that sign-off had just passed with hold
+11.7 ps at FF and +30.5 ps in shift at SS. The round saw a hold miss
instead and padded it.

.. code-block:: text

   eco: before, hold
   worst slack min -9.65
   [INFO RSZ-0046] Found 131 endpoints with hold violations.
   [INFO RSZ-0132] Resized 407 instances.
   [INFO RSZ-0032] Inserted 1334 hold buffers.
   eco: ... 3069 nets to route again

2 Diagnosis
===========

``read_spef -corner`` annotates the functional scenes, whose corners carry
those names. The shift scenes of ``flow/modes.tcl`` share the libraries but
take no parasitics by corner, so shift paths were timed on bare pins, and
their hold read short by some 20 ps. The 1334 buffers mended misses that
sign-off did not see, and added 110 um2 and 3069 rerouted nets.

3 Fix
=====

``flow/eco.tcl`` extracts the routed wires itself, which annotates every
scene of both modes. On the layout of run ``route_second`` that extraction
read within 6 ps of sign-off.

.. table:: The router's extraction against sign-off, run route_second

   ==================  ===========  ===========
   Figure              Extraction   Sign-off
   ==================  ===========  ===========
   Setup, SS           +23.3 ps     +29.0 ps
   Hold, all modes     +12.1 ps     +11.7 ps
   ==================  ===========  ===========

The rerun of the round is run ``eco``, in the runs table.
