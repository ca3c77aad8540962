Sign-off 04: make signoff from a clean checkout
===============================================

``make signoff`` ran on a clean clone of commit ``74f8edd``, with ``build/``
a link to an empty folder and ``THREADS`` = 8, in 36 minutes 50 seconds. It
synthesized the RTL, ran the flow to GDS and the views, ran the sign-off
command (``signoff run signoff/gallego_ssw.toml -j 8``) and then every own
check. The layout is the same as that of run ``route_08``: the flow printed
the same global-route and final timing lines, and the record check found every
figure of *Sign-off 03* within its 2%.

.. code-block:: text

   final func slow setup_wns 0.741 setup_tns 0.000 hold_wns 0.331 hold_tns 0.000
   final func fast setup_wns 3.075 setup_tns 0.000 hold_wns 0.100 hold_tns 0.000
   PASS  mutants      2 of 2 items passed, 988 s
   PASS  lvs          12 of 12 items passed, 1560 s
   PASS  drc          3 of 3 items passed, 1562 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS gallego_ssw: 30 passed; not applicable: frozen, rebuilt, levels, faults

The own checks that followed all passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make targets``
     - insertion 1.346 / 0.900 / 1.119 ns and skew 0.174 / 0.054 / 0.100 ns
       (``clk_core`` / ``clk_smp`` / ``clk_ring``, slow); reset release spread
       0.142 / 0.436 / 0.616 ns (smp / core / ring, slow); utilization 52.84%
   * - ``make check-floorplan``
     - 649 checks passed
   * - ``make scan-shift``
     - SCAN PASS through all eight chains
   * - ``make fourstate``, ``make fourstate-netlist``
     - 22 of 22 runs each, on the RTL and on the final netlist
   * - ``make acceptance``
     - PASS: ``stop_restart`` 205 stops and 50 gates in 35,898 cycles, 272
       records, none lost or repeated; latency 278.166 ns against 300.72 ns,
       and 322.785 ns against the 80 MHz bound of 350.5 ns
   * - ``make sram-reset``
     - pass
   * - ``make check-views``
     - PASS at the slow, fast and typical corners

In this run 406 of the rtl check's 19,809 compare points rested on its random
runs, against 98 in *Sign-off 03*, on the same netlist. The cause was not
traced; this run shared the machine with other runs. The points left over
are compared over 20,000 random cycles in 64 runs, with no difference. Not run: the kit's extra DRC rules and
the density rules, as in *Sign-off 03*.
