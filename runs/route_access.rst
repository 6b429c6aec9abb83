.. ============================================================================
.. route_access.rst  Memory pins off the M4 tracks
.. ============================================================================

==================
Run route_access
==================

1 Failure
=========

The first detailed route stopped before its first iteration. The router
found no access point on any signal pin of the 18 memories.

.. code-block:: text

   [ERROR DRT-0073] No access point for u_staging.bank0_lo.u_macro/rd_out[0] (fakeram_256x64).
   2658 pins have none (fakeram7_256x34/addr_in[0] N: 2, ... fakeram_256x64/addr_in[0] FS: 8, ...)
   2658 pins of blocks lie on no track of their layer

2 Diagnosis
===========

Every memory pin is a 24 nm square on M4, and the pins stand 0.048 um apart,
as the M4 tracks do (offset 0.012 um, pitch 0.048 um). The floorplan put
each memory on the 0.270 um row grid. A row position is a multiple of 0.048
um only every 2.16 um, so most memories left all their pins between two
tracks. For example ``u_meta.g_code[0]`` stood at y = 156.870 um, which puts
``addr_in[0]`` (38.172 um up the macro) at 195.042 um, 6 nm off the track
at 195.036 um. Flipped memories need the other half of the pitch.

3 Fix
=====

``place_memory`` in ``flow/floorplan.tcl`` now takes the first M4 signal pin
of the memory's master, mirrors it for MX, and moves the memory from its row
position by less than half a track pitch so that the pin lies on a track.
All other pins follow, since their pitch is the track pitch.

.. table:: Memory origins before and after

   =====================  ====================  ====================
   Memory                 Before (um)           After (um)
   =====================  ====================  ====================
   u_meta.g_code[0]       101.628, 156.870 N    101.628, 156.864 N
   u_staging.bank0_lo     24.138, 175.230 FS    24.138, 175.224 FS
   u_staging.bank0_mask   24.138, 100.980 N     24.138, 100.992 N
   =====================  ====================  ====================

The next route (run ``route_first``) found access on every pin, with no
DRT-0074 warning, and ended with 0 violations after 7 iterations.
