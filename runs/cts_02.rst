cts_02: SRAM taps at the mean and balanced reset trees
======================================================

This run is ``cts_01`` with the three fixes, still on the ``NUM_WINDOWS`` = 8
netlist of ``place_02``.

SRAM clock pins
---------------

``post_cts.tcl`` added 18 cells in front of the ten SRAM clock pins (a
``sg13g2_dlygate4sd1_1`` where the pin was over 0.25 ns early, else a
``sg13g2_buf_2``), for example:

.. code-block:: text

   Clock tree: u_tables.u_hist2.u_macro/A_CLK on clk_core from 1.139 to 1.349 ns, mean 1.362 ns
   Clock tree: u_burst.u_ram_q.u_macro/A_CLK on clk_smp from 0.792 to 0.991 ns, mean 0.982 ns

Reset trees
-----------

With the trees kept from the repairs, the first sizing (``sg13g2_buf_2`` at the
leaves up to ``sg13g2_buf_16`` at the top) still released the ``clk_core``
reset over 1.584 ns at the slow corner. One leaf drove eight pins spread over
the CORDIC (0.216 pF, 0.886 ns), while a branch of the 8 + 1 split at the top
level drove a single buffer. The top levels are now split into groups of even
counts, and every level uses ``sg13g2_buf_8`` or ``sg13g2_buf_16``, whose delay
changes little with load.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - cts_01
     - cts_02
   * - func setup WNS slow / fast (ns)
     - +1.103 / +3.138
     - +0.861 / +2.735
   * - func hold WNS slow / fast (ns)
     - +0.132 / +0.100
     - +0.180 / +0.101
   * - shift hold WNS slow / fast (ns)
     - -0.455 / -0.241
     - +0.180 / +0.101
   * - worst SRAM clock pin from its domain's mean, slow (ns)
     - -0.223
     - -0.022
   * - reset release spread slow, smp / core / ring (ns)
     - not read / not read / 1.939
     - 0.436 / 0.678 / 0.236
   * - reset release spread fast, smp / core / ring (ns)
     - not read / not read / 0.807
     - 0.328 / 0.483 / 0.165

Clock insertion delay and skew at the slow corner, on placement estimates,
SRAM pins included:

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Insertion (ns)
     - Skew (ns)
   * - ``clk_core``
     - 2,687
     - 1.397
     - 0.059
   * - ``clk_smp``
     - 2,575
     - 0.995
     - 0.033
   * - ``clk_ring``
     - 727
     - 0.907
     - 0.043

Setup at the slow corner fell by 0.24 ns and still meets with 0.861 ns to
spare. The worst paths of the two runs were not compared; a later SRAM clock
starts the SRAM read paths later, which is the likely cause.
