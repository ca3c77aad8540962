cts_01: first clock tree and reset trees
========================================

This run takes ``place_02`` (``NUM_WINDOWS`` = 8) through the first version of
``make cts``. The root gate of ``clk_core`` was moved under its pin, the tree
was built with leaves of 8 sinks and a skew bound of 0.3 ns, each synchronized
reset was rebuilt as a balanced tree of depth 4, and setup and hold were
repaired at both corners in the functional mode.

Results
-------

.. code-block:: text

   cts func  slow setup_wns 1.103 setup_tns 0.000 hold_wns  0.132 hold_tns   0.000
   cts func  fast setup_wns 3.138 setup_tns 0.000 hold_wns  0.100 hold_tns   0.000
   cts shift slow setup_wns 1.800 setup_tns 0.000 hold_wns -0.455 hold_tns -12.089
   cts shift fast setup_wns 5.154 setup_tns 0.000 hold_wns -0.241 hold_tns -10.744

The tree builder reported ``Latency 1065.9 - 1311.4 ps, skew 245.5 ps`` on
``clk_core`` and ``734.4 - 927.8 ps`` on ``clk_smp``. The timer placed the
earliest ``clk_core`` sink at ``u_tables.u_hist2.u_macro/A_CLK`` (1.03 ns
against 1.40 ns for the latest register), so the tree tapped the SRAMs early.

Three faults were found:

#. The SRAM clock pins arrived 0.20 to 0.22 ns ahead of the mean of their
   domain (``u_hist2`` at 1.139 ns against a mean of 1.362 ns at the slow
   corner), which the plan does not allow.
#. Shift mode missed hold by up to 0.455 ns at the first registers of the
   sample and ring inputs (``u_frontend.in_data``, ``u_ring.rx_bytes``). In
   shift these inputs arrive at the clock edge itself, while the functional
   constraints count them from the built tree, so the repair never saw them.
#. The reset trees were taken apart by the repairs after them. They inserted
   inverter pairs (``rebuffer*``) and fanout buffers into single branches, and
   the ``clk_ring`` reset was released over 1.939 ns at the slow corner.

Fixes
-----

The SRAM clock pins get buffers or delay cells in front of them until they are
within one buffer delay of their domain's mean. The repair constraints
(``flow/repair.sdc``) add the shift mode's early arrival on the sample and ring
inputs and leave ``scan_en`` free. The reset trees are marked ``dont_touch``
once built. These are in ``cts_02``.

Problems met
------------

The first clock report counted no SRAM pin, because the SRAMs are ``is_memory``
and not ``is_macro`` to the timer, and it read both corners with the fast
libraries, because the make rule chose them on a value that the shell sets.
The first reset report reused a loop variable and found no register of the
``clk_smp`` and ``clk_core`` domains. All three were mended before ``cts_02``.
