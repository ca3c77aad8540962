Power 03: releases 3.1 and 4.0 split at both grades
===================================================

Release 4.0 gates 98.5% of release 3.1's registers with an enable. On the
running workloads its die draws 46.15 mW at 150 MHz and 41.33 mW at 133 MHz
in the split below, against 64.17 and 57.40 mW for release 3.1: 28.1% and
28.0% less. The sign-off command's own power figure, on the same windows,
is in run record *Release 4.0*. Every figure here is an estimate: typical
corner, the kit's Liberty, and activity from simulations without cell
delays, so glitch power is left out.

The split is made as in run record *Power 02*: the hand-off netlist and
typical SPEF of each release (release 3.1's rebuilt from commit ``c4ca978``,
its DEF equal to the released one; release 4.0's from the working tree at
commit ``00b2142``), each grade's case set at its own period, and the power
windows of the sign-off configurations (163,440 and 178,360 ns). Release
4.0's bench logs end on the pass line with 640 records and 640 frequency words
at both grades. Release 4.0's own lines:

.. code-block:: text

   power split: clk_core runs 163423.656 ns of 163440.000 ns (99.99%), period 6.6660 ns
   power split: 43938 nets read, 43938 found, 0 not in the netlist (0 of 209579164 toggles)
   power split: 0 of 43861 driven nets that are not constant have no simulated activity
   power split: clk_core runs 178341.996 ns of 178360.000 ns (99.99%), period 7.5180 ns
   power split: 0 of 43861 driven nets that are not constant have no simulated activity

.. list-table:: Power on the running workload (mW, estimates)
   :header-rows: 1

   * - Unit or class
     - 3.1, 150 MHz
     - 3.1, 133 MHz
     - 4.0, 150 MHz
     - 4.0, 133 MHz
   * - ``u_correlator``
     - 20.561
     - 18.392
     - 19.273
     - 17.241
   * - ``u_frontend``
     - 10.676
     - 9.478
     - 9.529
     - 8.462
   * - ``u_cordic``
     - 7.569
     - 6.770
     - 2.397
     - 2.195
   * - ``u_postime``
     - 4.670
     - 4.198
     - 1.104
     - 1.006
   * - ``u_burst``
     - 1.998
     - 1.814
     - 1.977
     - 1.796
   * - ``u_loop``
     - 1.096
     - 0.972
     - 0.086
     - 0.078
   * - register file, ring, configuration and snapshots
     - 2.476
     - 2.298
     - 0.376
     - 0.366
   * - other units, ports, tables, ties, spares and reset trees
     - 0.786
     - 0.711
     - 0.809
     - 0.735
   * - clock tree
     - 14.341
     - 12.767
     - 10.598
     - 9.452
   * - clock network, all units
     - 14.362
     - 12.786
     - 10.680
     - 9.525
   * - registers
     - 36.088
     - 32.239
     - 22.637
     - 20.250
   * - logic
     - 12.792
     - 11.502
     - 11.901
     - 10.680
   * - macros
     - 0.930
     - 0.872
     - 0.930
     - 0.872
   * - total
     - 64.173
     - 57.400
     - 46.148
     - 41.328

The registers' internal power, which counts their clock pins, falls by 13.5
mW at 150 MHz, and the tree by 3.7 mW although it has 322 more gates, because
the buffers below the gates switch only when their group is enabled. The
CORDIC, the position unit and the loop filter keep only about a quarter of
their power: their registers load under a window tag only. The correlator
and the front end take a sample word in nearly every cycle of a crossing,
so their gates are open most of the time and save 1.3 and 1.1 mW. The
estimate of run record *Gating 01* (8.8 to 13.1 mW at 150 MHz) did not count
the tree's leaf buffers below the gates or the multiplexers that went, and
was low.

Commands, at commit ``00b2142`` in the working tree (release 3.1's inputs as
in run record *Gating 01*):

.. code-block:: shell

   make views GRADE=150
   make power-activity SPLIT_GRADE=150 SPLIT_NETLIST=build/grade_150/views/gallego_ssw.v SPLIT_OUT=build/power/r40_150
   make power-activity SPLIT_GRADE=133 SPLIT_NETLIST=build/grade_150/views/gallego_ssw.v SPLIT_OUT=build/power/r40_133
   make power-split SPLIT_NETLIST=build/grade_150/views/gallego_ssw.v SPLIT_SPEF=build/grade_150/views/gallego_ssw_typ.spef \
       SPLIT_ACTIVITY=build/power/r40_150/workload.saif SPLIT_PERIOD=6.666 SPLIT_OUT=build/power/r40_150
   make power-split SPLIT_NETLIST=build/grade_150/views/gallego_ssw.v SPLIT_SPEF=build/grade_150/views/gallego_ssw_typ.spef \
       SPLIT_ACTIVITY=build/power/r40_133/workload.saif SPLIT_PERIOD=7.518 SPLIT_OUT=build/power/r40_133
