.. ============================================================================
.. port_buffers_via0.rst  Lost port buffers and via0 enclosure markers
.. ============================================================================

==================================
Runs eco_fourth and signoff_full3
==================================

1 Failures
==========

The whole sign-off of run ``eco_third`` failed two layout items. Three
inputs met logic with no buffer, and the DRC deck found via0 markers of a
rule that stock blocks do not break.

.. code-block:: text

   fail port_buffers: 3 ports meet logic with no buffer or pad between: fill_data[16],
        fill_req_ready, fill_valid
   fail rule/V0.M1.AUX.3: 4 of 'V0 must exactly be the same width as M1 along the direction
        perpendicular to the M1 length' at (89.61, 171.32) in pwc, (90.91, 164.30) in pwc,
        (87.77, 161.32) in pwc and 1 more; stock blocks have none

2 Port buffers
==============

2.1 Cause
---------

``buffer_ports`` put a buffer on every switching port, but the setup repair
of placement removed 264 buffers and remapped the logic behind some ports.
In ``3_place.def`` of ``eco_third``, ``fill_valid`` drove an AND3x1 and a
remapped NAND3x1, ``fill_req_ready`` an AND3x1 and ``fill_data[16]`` an
OA222x2. The same repair had also removed the buffers on four scan inputs
(``scan_in[0]``, ``[2]``, ``[6]`` and ``[7]``), which sign-off does not
judge, since it takes the scan ports as inserted by the layout.

2.2 Fix
-------

``flow/port_buffers.tcl`` holds two procedures. ``hold_port_buffers`` marks
every buffer on a port net dont_touch, and ``flow/place.tcl`` calls it right
after ``buffer_ports`` and again after the scan input buffers. The mark lives
in the database, so it holds through the clock tree, global routing and ECO
repairs. ``check_port_buffers`` stops a stage with an error when a switching
port meets anything but buffers or inverters on its net. Placement, the clock
tree, global routing and the ECO round run it before they write their
database. Clock ports, unread inputs, ``scan_en`` and ``scan_mode`` (held in
both modes) and the scan outputs, which leave from each chain's last flop,
are passed by.

Run on the placement of ``eco_third``, the check named the three inputs
and the four scan inputs, 592 of 599 ports buffered. On a copy of the new
placement with the buffers of ``fill_valid`` and ``fill_req_ready`` taken
out, it failed as below.

.. code-block:: text

   FAIL port fill_req_ready meets _085965_ (AND5x1_ASAP7_75t_R), remap7252 (AND3x1_ASAP7_75t_R) with no buffer between
   FAIL port fill_valid meets _063693_ (AND2x4_ASAP7_75t_L) with no buffer between
   place: 597 of 599 switching ports have their buffer
   error: 2 ports lack their buffer after place: fill_req_ready, fill_valid

On the new run every stage reported ``599 of 599 switching ports have their
buffer``, with 600 buffers held.

3 Via0 markers
==============

3.1 Cause
---------

The four markers in the sampled windows sit on the via0 of pin A2 of three
OAI21x1 cells and one AOI21x1 cell, 0.240 um from the cell's left edge. The
rule run alone on the whole GDS found one more, at (137.78, 55.22). That pin has a horizontal M1 stub 18 nm high, exactly the width
of the via0 under it.

The router was allowed M1 (``-bottom_routing_layer M1``) and ran 4,034 um of
signal wire there. At each marker it reached A2 with a pair of via1 cuts 36
nm apart and a short vertical M1 jog between them, across the stub. The jog
widened the M1 over the via0 above and below, so the via0 no longer had M1
edges flush with two opposite sides. The net of the first marker shows it.

.. code-block:: text

   - _008160_ ( _063370_ A2 ) ...
     NEW M1 ( 89613 171297 ) ( * 171316 )
     NEW M1 ( 89613 171316 ) ( * 171333 )
     NEW M1 ( 89613 171333 ) VIA12
     NEW M1 ( 89613 171297 ) VIA12

The layout of the first RTL was routed with the same setting and showed no
marker in its sampled windows.

3.2 Fix
-------

Detailed routing in ``flow/drt.tcl`` and in the ECO round now starts at M2
(``-bottom_routing_layer M2``), as global routing already did. M1 keeps the
cells' pins and rails, and the router reaches every pin from M2 by a via1.
The route ended with 0 violations after 9 iterations.

4 Results
=========

The table below compares the two layouts. The new one is also built from
the RTL of the commit that holds the early fill until the block's writes
have landed, so its cell count moved too.

.. table:: Before and after

   ==================================  ================  ================
   Figure                              eco_third         eco_fourth
   ==================================  ================  ================
   Ports without buffer (sign-off)     3                 0
   Ports without buffer (own check)    7                 0
   V0.M1.AUX.3 markers, sampled        4                 0
   V0.M1.AUX.3 markers, whole die      5                 0
   Signal wire on M1                   4,034 um          0 um
   Signal wire, all layers             521,432 um        515,816 um
   Vias                                639,405           641,208
   Setup slack at SS, route step       +22.2 ps          +33.7 ps
   Hold slack, route step              +9.5 ps           +9.2 ps
   Setup slack, sign-off, func SS      +30.5 ps          +40.6 ps
   Hold slack, sign-off, FF            +9.6 ps           +8.8 ps
   Static IR drop on VDD, sign-off     2.69 %            2.76 %
   Cell and memory area                18,733 um2        18,711 um2
   ==================================  ================  ================

The whole sign-off of ``eco_fourth`` (``signoff run signoff/pwc.toml
--record --out build/signoff_final``) passed both items, and the rule ran
alone on the whole GDS found no marker. Every failure left was a pending row
under which nothing failed any more, the mutants row included (27 of 30
caught, 85% needed), so all three rows were removed. A whole run on the same
layout after that edit passed every check, as its last line shows.

.. code-block:: text

   pass port_buffers: 0 ports meet logic with no buffer or pad between
   pass deck: ran 258 rules
   note: the deck ran on 72 of the die's 360 windows; --seed draws others
   pass all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
   SIGNOFF FAIL pwc (not signed off): 25 passed; failed: mutants, drc, electrical; not
   applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pwc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

