.. ============================================================================
.. cts_memory_lead.rst  Memory clock lead built by the tree builder
.. ============================================================================

==============================
Run cts_hang and run cts_skew
==============================

1 Problem
=========

The memories' inputs need 50 ps of hold at every corner. The plan clocks
every memory at least 35 ps at FF ahead of the mean register arrival, so
that a register feeding a memory input meets that hold without buffers.

Run ``cts_hang`` built the tree over the registers alone, with the metadata
memories' clock pins disconnected, and then hung each memory group on an
earlier node of the finished tree: a new buffer beside each metadata memory,
and the bank clock gate for each pair of staging memories with its mask
memory. The node was chosen by its arrival and a distributed M5 estimate of
the wire to it.

2 What the runs showed
======================

The first pick left the metadata memories short of the goal, since the
buffer and its wire took more than the 12 ps allowed for them.

.. code-block:: text

   cts: mean clk_core register arrival 164.4 ps at FF
   cts: lead  22.7 ps at FF  u_meta.g_code[1].u_code.u_macro/clk
   cts: lead  21.4 ps at FF  u_meta.g_tag[0].u_tag.u_macro/clk
   Error: cts.tcl, 262 6 memory clock pins lead the registers by less than 35.0 ps at FF

Rounds that moved each group by its miss did not settle. A far node that
met one group's arrival slowed the nodes around it, and the next round
moved the group back. After the floorplan fix of run ``route_access`` the
least lead swung between the two states below and never came to rest.

.. code-block:: text

   cts: lead round 1, least lead -53.3 ps at FF, 10 groups moved
   cts: lead round 2, least lead 49.3 ps at FF, 7 groups moved
   cts: lead round 3, least lead -37.6 ps at FF, 9 groups moved
   cts: lead round 6, least lead 46.8 ps at FF, 5 groups moved
   Error: cts.tcl, 306 5 memory clock pins lead the registers by less than 35.0 ps at FF

3 Fix
=====

Run ``cts_skew`` sets a clock latency 100 ps under the registers' on the 22
memory clock pins and lets the tree builder build that latency as skew, then
remove it (``tools/cts_tree.tcl``). The memories stay on the one tree, the
staging memories behind their bank gates, and no node is moved by script.
``flow/cts.tcl`` still measures every lead at FF after the tree and after
timing repair, and stops below 35 ps.

.. table:: Lead at FF, before and after

   ================  ====================  ==================  ===============
   Run               Metadata memories     Staging memories    Hold after CTS
   ================  ====================  ==================  ===============
   cts_hang, first   21.4 to 31.5 ps       54.6 to 67.3 ps     not reached
   cts_skew          46.5 to 51.7 ps       51.9 to 59.6 ps     +10.1 ps
   ================  ====================  ==================  ===============

A trial tree with 85 ps set on the pins gave leads of 79 to 94 ps at SS and
37 to 50 ps at FF, too close to 35 ps, so the flow sets 100 ps. The register
to memory paths absorb the larger lead at SS, and setup stayed met after
repair (worst slack +17.9 ps at global route).
