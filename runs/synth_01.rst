Synthesis 01: choice of the number of windows
=============================================

The first synthesis of the full design was repeated for every number of
windows the plan allows (``make synth-windows``, slow corner, 7.518 ns,
registers kept for the equivalence check). Logic cells count gates, registers
and clock gates, with buffers, ties and macros left out
(``flow/unit_cells.py``).

.. list-table::
   :header-rows: 1

   * - ``NUM_WINDOWS``
     - ``u_correlator``
     - Logic cells
     - Core latency budget ``5 W`` (cycles)
   * - 6
     - 12,952
     - 39,658
     - 30
   * - 7
     - 13,504
     - 39,991
     - 35
   * - 8
     - 14,080
     - 40,160
     - 40
   * - 9
     - 14,533
     - 41,456
     - 45
   * - 10
     - 15,099
     - 41,860
     - 50
   * - 11
     - 15,593
     - 42,454
     - 55
   * - 12
     - 16,135
     - 42,969
     - 60

A lane costs about 530 cells, because the products and prefix sums are shared
and a lane only picks one of three shares per word. Every value lies above the
estimate of 31,000 cells, so ``W = 6`` comes nearest. The core part of the
latency is 28 ``clk_core`` cycles from the write pointer change to
``rec_valid`` (unit testbench of the core path), within the 30 that ``W = 6``
allows, and the sample part is 10 ``clk_smp`` cycles. ``NUM_WINDOWS`` is
therefore 6.

The units at ``W = 6``:

.. list-table::
   :header-rows: 1

   * - Unit
     - Logic cells
     - Registers
   * - ``u_correlator``
     - 12,952
     - 1,527
   * - ``u_cordic``
     - 9,219
     - 1,215
   * - ``u_frontend``
     - 6,585
     - 681
   * - ``u_postime``
     - 5,812
     - 1,052
   * - ``u_regs``
     - 2,034
     - 525
   * - ``u_loop``
     - 1,235
     - 163
   * - ``u_ring``
     - 541
     - 200
   * - ``u_burst``
     - 467
     - 221
   * - configuration, snapshots, tables, clocks and top
     - 813
     - 272
   * - total
     - 39,658
     - 5,856

The design is 28% above the plan's estimate. The CORDIC (9,219 against
6,000) carries 28-bit X and Y through all 17 stages, and the correlator
(12,952 against 9,000) has sixteen 6 x 8 multipliers, the shared shares and
25-bit lanes. Neither was cut to reach the estimate.
