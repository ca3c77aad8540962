Power 01: power of releases 1.1, 2.0 and 2.1 split, and the sign-off window
===========================================================================

Release 2.0's sign-off gave 3.652 mW at 150 MHz against release 1.1's
3.69 mW at 133 MHz, although the clock is 13% faster (review item RV-5).
The cause is the window over which the figure was averaged, not the design.
Every figure here is an estimate: typical corner, the kit's Liberty, and
activity from simulations without cell delays, so glitch power is left out.

The sign-off window
-------------------

The workload run stops all three clocks after its pass line and then waits
for the 3 ms watchdog that its case file sets. The sign-off command averaged
the run's energy over the whole simulation, 3,000,002 ns, while ``clk_core``
ran for 24,515 cycles, 163.4 us (5.45% of it) in release 2.0 and 5.94% in
release 1.1. Its own lines for release 2.0:

.. code-block:: text

   SIGNOFF clock clk_core 6.666000 24515
   SIGNOFF reset 2999596.900 3000002.000

So 3.652 and 3.69 mW compared the two runs' lengths, not clocks or designs,
and both lay about 17 times below the power of the running block; the SRAMs'
share, weighted by their enable pins' probabilities, about 90 times. The
same split as below, over the same 3 ms window, gives 3.707 and 3.663 mW,
within 0.4% of sign-off's. The IR drop check takes the same power, so it
read as low.

The sign-off configurations now end the power window with the clocks
(``[power] to_ns``: 163,440 ns at 150 MHz, 178,360 ns at 133 MHz). With it,
sign-off's ``power`` check on release 2.1 reads
``activity is counted from 0 to 163440 ns of the run's 3e+06``; its figure is
in run record *Release 2.1*.

The split
---------

``make power-activity`` simulates the workload on a final netlist and
records its activity (SAIF) up to the end of the window, and ``make
power-split`` times the netlist with sta at the typical corner on the
layout's typical SPEF and splits the power. Cells with a unit's prefix count
to that unit, and the rest to the unit of the nearest named register or SRAM
that they feed, which makes the unit split an approximation. The clocks are
taken out before the power is computed, so that a register behind a closed
clock gate gets its simulated clock activity and not the full rate. Release
1.1 has no typical SPEF of its own; its flow's slow-corner SPEF was used
with its capacitance scale of 1.12 set back to 1.0, which undoes the flow's
scaling.

.. list-table:: Power on the running workload (mW, estimates)
   :header-rows: 1

   * - Unit or class
     - 1.1, 133 MHz, 133 MHz set
     - 2.0, 133 MHz, 133 MHz set
     - 1.1, 150 MHz, 150 MHz set
     - 2.0, 150 MHz, 150 MHz set
     - 2.1, 150 MHz, 150 MHz set
   * - ``u_correlator``
     - 18.343
     - 18.250
     - 20.506
     - 20.403
     - 20.403
   * - ``u_frontend``
     - 9.557
     - 9.420
     - 10.765
     - 10.611
     - 10.611
   * - ``u_cordic``
     - 7.593
     - 7.596
     - 8.493
     - 8.496
     - 8.496
   * - ``u_postime``
     - 5.543
     - 3.769
     - 6.168
     - 4.192
     - 4.192
   * - ``u_burst``
     - 1.824
     - 1.839
     - 2.010
     - 2.026
     - 2.022
   * - other units, ports, ties and reset trees
     - 3.313
     - 3.363
     - 3.624
     - 3.679
     - 3.678
   * - clock tree
     - 12.293
     - 11.696
     - 13.813
     - 13.144
     - 13.145
   * - spare cells
     - none
     - 0.377
     - none
     - 0.425
     - 0.433
   * - clock network, all units
     - 12.299
     - 11.718
     - 13.819
     - 13.169
     - 13.170
   * - registers
     - 34.039
     - 32.528
     - 38.110
     - 36.433
     - 36.433
   * - logic
     - 11.257
     - 11.191
     - 12.521
     - 12.444
     - 12.448
   * - macros
     - 0.872
     - 0.872
     - 0.930
     - 0.930
     - 0.930
   * - total
     - 58.467
     - 56.309
     - 65.380
     - 62.976
     - 62.981

The bench takes each case set only at its own period, so clock and content
cannot be changed one at a time; each release ran both sets, each at its
own clock. From release 1.1 at 133 MHz to release 2.0 at 150 MHz, +4.51 mW
(+7.7%):

.. list-table::
   :header-rows: 1

   * - Effect
     - mW
   * - design: release 2.0 against 1.1 on the 133 MHz set at 133 MHz (the
       table captures' clock gates in ``u_postime`` -1.77, the new clock tree
       -0.60, the clocked spare flip-flops +0.38)
     - -2.16 (-3.7%; -2.40 on the 150 MHz set)
   * - clock: release 2.0's dynamic power scaled by 7.518 / 6.666
     - +7.20
   * - content: the 150 MHz set switches 0.8% less for each ``clk_core``
       cycle (419.7 against 423.2 pJ in release 2.0)
     - -0.53
   * - in all, 58.47 to 62.98 mW
     - +4.51

Release 2.1 draws 0.005 mW more than release 2.0: the rewired spare cells
now switch (+0.008 mW), and ``u_burst`` issues no read on the last edge
before the gate closes (-0.004 mW). On sign-off's own typical SPEF release
2.0 gives 62.58 mW instead of 62.98 (-0.6%).

``make test-power-split`` shows the target and the script refusing a missing
SPEF, and the table refusing an instance line that does not parse. Each run
also stops on a simulated ``clk_core`` period other than the one given, on
more than 0.1% of toggles on nets not in the netlist, and on more than 1% of
driven nets without activity; every run here had none of either.

Not run
-------

No simulation with cell delays, so no glitch power. One seed and the
typical corner only. Release 1.1's SPEF is its flow's, rescaled, not one
extracted at the typical corner.
