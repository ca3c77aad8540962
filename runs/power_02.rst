Power 02: power of releases 3.0 and 3.1 split at both grades
============================================================

Release 3.0's die draws 64.28 mW on the running workload of the 150 MHz
grade and 57.49 mW on that of the 133 MHz grade. Release 3.1's die, whose
CORDIC, loop filter and Q word store hold fewer registers with the same
function, draws 64.17 and 57.40 mW. The split below is made as in run record
*Power 01*, by unit and by clock network, registers, logic and macros, for
both releases at both grades (review item V3-5). Every figure is an
estimate: typical corner, the kit's Liberty, and activity from simulations
without cell delays, so glitch power is left out.

Inputs
------

The split of each release and grade takes the netlist of that grade's
hand-off views (``gallego_ssw.v``) with the typical SPEF from the same views
(``gallego_ssw_typ.spef``). The SPEF was extracted from the final
database, and sta read it on this netlist without a warning. Within a
release the two grades' views hold identical netlists and SPEF files, and
each grade's runs read from their own folder. The flow's ``final.v`` was not
used because it lacks the antenna diodes that the DEF and the SPEF contain
(``ANTENNA_1`` on ``net13286`` in release 3.0, ``ANTENNA_1`` to
``ANTENNA_4`` in release 3.1).

Each grade ran its own case set at its own period, the 150 MHz set at
6.666 ns and the 133 MHz set at 7.518 ns. Every run ended on the bench's
pass line with 640 records and 640 frequency words checked, and with the
latencies of release 3.0's sign-off (246.642 and 278.166 ns). The activity
ends with the last clock edge, at 163,440 ns and 178,360 ns, which are the
power windows of the sign-off configurations. Release 3.1 keeps every cycle
count, and its bench logs are the same as release 3.0's line for line at
both grades: 24,500 and 23,709 cycles, threads done at 161,422 and
176,347 ns. Its activity therefore fits the same windows. The split's own
lines, release 3.0 first, each release at 150 MHz and then 133 MHz:

.. code-block:: text

   power split: clk_core runs 163423.656 ns of 163440.000 ns (99.99%), period 6.6660 ns
   power split: 52278 nets read, 52278 found, 0 not in the netlist (0 of 229147443 toggles)
   power split: 0 of 52201 driven nets that are not constant have no simulated activity
   power split: clk_core runs 178341.996 ns of 178360.000 ns (99.99%), period 7.5180 ns
   power split: 52278 nets read, 52278 found, 0 not in the netlist (0 of 224291249 toggles)
   power split: 0 of 52201 driven nets that are not constant have no simulated activity

   power split: clk_core runs 163423.656 ns of 163440.000 ns (99.99%), period 6.6660 ns
   power split: 51049 nets read, 51049 found, 0 not in the netlist (0 of 241112405 toggles)
   power split: 0 of 50972 driven nets that are not constant have no simulated activity
   power split: clk_core runs 178341.996 ns of 178360.000 ns (99.99%), period 7.5180 ns
   power split: 51049 nets read, 51049 found, 0 not in the netlist (0 of 235840784 toggles)
   power split: 0 of 50972 driven nets that are not constant have no simulated activity

The split
---------

Cells are assigned to units as in run record *Power 01*, so the unit rows
are an approximation. The class rows come from the cells' own classes.

.. list-table:: Power on the running workload (mW, estimates)
   :header-rows: 1

   * - Unit or class
     - 3.0, 150 MHz, 150 MHz set
     - 3.0, 133 MHz, 133 MHz set
     - 3.1, 150 MHz, 150 MHz set
     - 3.1, 133 MHz, 133 MHz set
   * - ``u_correlator``
     - 20.571
     - 18.398
     - 20.561
     - 18.392
   * - ``u_frontend``
     - 10.643
     - 9.448
     - 10.676
     - 9.478
   * - ``u_cordic``
     - 8.485
     - 7.585
     - 7.569
     - 6.770
   * - ``u_postime``
     - 4.700
     - 4.225
     - 4.670
     - 4.198
   * - ``u_burst``
     - 2.014
     - 1.827
     - 1.998
     - 1.813
   * - other units, ports, ties and reset trees
     - 4.002
     - 3.664
     - 3.983
     - 3.647
   * - clock tree
     - 13.434
     - 11.958
     - 14.341
     - 12.767
   * - spare cells
     - 0.428
     - 0.381
     - 0.374
     - 0.334
   * - clock network, all units
     - 13.455
     - 11.978
     - 14.362
     - 12.786
   * - registers
     - 37.263
     - 33.281
     - 36.088
     - 32.239
   * - logic
     - 12.627
     - 11.356
     - 12.792
     - 11.502
   * - macros
     - 0.930
     - 0.872
     - 0.930
     - 0.872
   * - total
     - 64.276
     - 57.486
     - 64.173
     - 57.400

Leakage is 0.012 mW in every run. The design's report gives totals of
64.275 and 57.486 mW for release 3.0 and 64.173 and 57.400 mW for
release 3.1, and the instances sum to within 0.001 mW of them.

The 150 MHz grade draws 11.8% more than the 133 MHz grade on a clock that is
12.8% faster. Its case set switches 0.9% less for each ``clk_core`` cycle
(428.5 against 432.2 pJ, over 24,516 and 23,722 cycles), as release 2.0's
did in run record *Power 01*. Release 3.1 keeps both ratios (11.8% more
power, 427.8 against 431.6 pJ per cycle).

On the 150 MHz set, release 3.0 draws 1.30 mW (2.1%) more than release 2.1's
62.98 mW in run record *Power 01*. Registers account for +0.83 mW, logic
+0.18 mW and the clock network +0.29 mW. By unit, ``u_postime`` rises by
0.51 mW, the other units by 0.32 mW, the clock tree by 0.29 mW and
``u_correlator`` by 0.17 mW. The remaining rows move by less than 0.04 mW.
The power check of the release's sign-off gave 63.9 and 57.2 mW over the
same windows (run record *Release 3.0*). Those figures are 0.6% and 0.5%
below the split, close to the 0.6% gap that run record *Power 01* gives for
release 2.0.

Release 3.1 against 3.0
-----------------------

Release 3.1 draws 0.103 mW (0.16%) less than release 3.0 at 150 MHz and
0.086 mW (0.15%) less at 133 MHz. The removed registers save more than a
milliwatt, but a larger clock tree takes most of it back. At 150 MHz the
registers fall by 1.175 mW, 0.869 mW of it in ``u_cordic``, whose 1,215
registers become 1,072. Its logic changes by only -0.047 mW, so the unit
falls by 0.915 mW. ``u_correlator`` loses the seven registers of its Q word
store and 0.197 mW of register power but gains 0.187 mW in logic, and ends
0.010 mW lower. The loop filter (198 registers become 195) and ``u_burst``
(three fewer registers in its I and Q words, with its RTL unchanged) each
fall by less than 0.02 mW. Against these, the clock tree rises by 0.907 mW.
It holds 1,326 cells against 1,098, with 413 ``sg13g2_buf_2`` against 25,
and the rise is the buffers' internal power (+0.852 mW) rather than their
load (+0.055 mW). Run record *Area 02* finds the same tree 2,921 um2 larger.
Logic gains 0.165 mW in all, the spare cells lose 0.054 mW, and every other
row moves by less than 0.035 mW. At 133 MHz the large rows move the same way
by about 0.89 times as much (``u_cordic`` -0.815 mW, clock tree
+0.809 mW).

The 228 added cells of the clock tree, toggling twice a cycle, make about
11.2 million of the 12.0 million toggles that release 3.1's 150 MHz activity
holds above release 3.0's, although it has 1,229 fewer nets.

Commands
--------

Each pair of commands was run side by side, with the simulator and sta at
4 threads each. For release 3.0 the workload simulations took 119 s
(150 MHz) and 117 s (133 MHz), and the splits took 45 s and 43 s. For
release 3.1 they took 32 s and 33 s, and 44 s each.

.. code-block:: shell

   make power-activity SPLIT_GRADE=150 SPLIT_NETLIST=build/r30_ref/views_150/gallego_ssw.v SPLIT_OUT=build/power/r30_150
   make power-activity SPLIT_GRADE=133 SPLIT_NETLIST=build/r30_ref/views_133/gallego_ssw.v SPLIT_OUT=build/power/r30_133

   make power-split SPLIT_NETLIST=build/r30_ref/views_150/gallego_ssw.v SPLIT_SPEF=build/r30_ref/views_150/gallego_ssw_typ.spef \
       SPLIT_ACTIVITY=build/power/r30_150/workload.saif SPLIT_PERIOD=6.666 SPLIT_OUT=build/power/r30_150
   make power-split SPLIT_NETLIST=build/r30_ref/views_133/gallego_ssw.v SPLIT_SPEF=build/r30_ref/views_133/gallego_ssw_typ.spef \
       SPLIT_ACTIVITY=build/power/r30_133/workload.saif SPLIT_PERIOD=7.518 SPLIT_OUT=build/power/r30_133

   make power-activity SPLIT_GRADE=150 SPLIT_NETLIST=build/r31_ref/views_150/gallego_ssw.v SPLIT_OUT=build/power/r31_150
   make power-activity SPLIT_GRADE=133 SPLIT_NETLIST=build/r31_ref/views_133/gallego_ssw.v SPLIT_OUT=build/power/r31_133

   make power-split SPLIT_NETLIST=build/r31_ref/views_150/gallego_ssw.v SPLIT_SPEF=build/r31_ref/views_150/gallego_ssw_typ.spef \
       SPLIT_ACTIVITY=build/power/r31_150/workload.saif SPLIT_PERIOD=6.666 SPLIT_OUT=build/power/r31_150
   make power-split SPLIT_NETLIST=build/r31_ref/views_133/gallego_ssw.v SPLIT_SPEF=build/r31_ref/views_133/gallego_ssw_typ.spef \
       SPLIT_ACTIVITY=build/power/r31_133/workload.saif SPLIT_PERIOD=7.518 SPLIT_OUT=build/power/r31_133

``python3 scripts/power_table.py --compare build/power/r30_150
build/power/r30_133 build/power/r31_150 build/power/r31_133`` prints every
unit of the four runs side by side. ``make test-power-split`` passed its
three refusals (a missing SPEF at the target and at the script, and an
instance line that does not parse).

Not run
-------

No simulation with cell delays was run, so glitch power is not included.
Only one seed and the typical corner were run. The split does not fail on
a netlist and SPEF that do not match, because it does not check that the
SPEF names the same instances as the netlist. A probe on release 3.0 with
``final.v`` and the views' typical SPEF ran to the end at 64.275 mW. The
only sign of the mismatch was three ``read_spef`` warnings in ``power.log``
(``instance ANTENNA_1:A not found``), so you must choose a matching pair
yourself. No sign-off power check of release 3.1 was read, so its split is
not compared with one.
