.. ============================================================================
.. early_constraints.rst  Constraints judged on the placed design
.. ============================================================================

=====================
Run early_constraints
=====================

1 Findings
==========

Two faults stood in the constraints of the placed design. In shift mode the
timer's setup check listed one endpoint as unconstrained, beside the 24
unread APB write data bits.

.. code-block:: text

   Warning: There are 2 input ports missing set_input_delay.
     rst_apb_n
     rst_core_n
   Warning: There are 25 unconstrained endpoints.
     ...
     u_cdc.core_running_q$_DFF_P_/D

The early sign-off run (``--early build/pwc/3_place.def``) failed one item.

.. code-block:: text

   fail uncertainty/func: clk_apb: no [[timing.clock]] gives uncertainty_ns
        (the SDC has [hold, setup] = [0.008, 0.03])

2 Diagnosis and fixes
=====================

``scan_mode`` bypasses the reset synchronizers, so in shift the D pin of
``u_cdc.core_running_q`` is reached only from ``rst_core_n``, a port with no
input delay. The common one cycle bound (``set_max_delay 1000``) timed that
path, but a data pin with no clocked arrival still counts as unconstrained,
and neither a ``set_max_delay -to`` the pin nor a ``set_min_delay`` changed
that. In shift the tester drives both resets as it drives ``scan_in``, so
``constraints/pwc_shift.sdc`` now gives them the tester's input time (3 ns)
on both clocks. The reset bound in shift becomes that time plus the common
core cycle (4 ns), and 7 ns to the handshake outputs, which also carry the
tester's output time. Hold from the resets stays cut by the common file.

The specification's uncertainties apply to both clocks, and the locked
limits give them for clk_core only. ``signoff/pwc.toml`` adds the same
30 ps and 8 ps for clk_apb, which tightens and relaxes nothing.

.. table:: Before and after

   ==================================  ==========  ========
   Figure                              Before      After
   ==================================  ==========  ========
   Unconstrained endpoints, shift      25          24
   Early run, sdc items passed         20 of 21    21 of 21
   Early run verdict                   FAIL        PARTIAL
   ==================================  ==========  ========

The 24 endpoints left are ``apb_pwdata[31:8]``, which no register reads.
They are listed under ``[[allow]]`` as unread inputs, since the widest
register takes bits 7 to 0.
