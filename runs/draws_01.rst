Draws 01: three more draws of the stop-restart points
====================================================

The stop-restart acceptance rested on one draw of its stop and gate points:
the four-state runs give the same log at both simulator seeds, because the
stimulus comes from the case files alone (review item RV-6).
``model/gen_draws.py`` runs the generator's own ``stop_restart`` case at
three more seeds, 2202, 3202 and 4202 (the case itself uses 202), into
``stop_restart_2`` to ``stop_restart_4`` of the 150 MHz set. The generator
refuses to write a draw if its ``stop_restart`` no longer comes from seed
202, so a draw cannot repeat the original.

The bench holds only ``+test=stop_restart`` to the stop, gate and cycle
counts, so ``make draws`` and ``make draws-netlist`` run each draw in four
states and then hold its log to the same limits with the acceptance check's
``--draws`` option. ``make test-draws-acceptance`` shows the check refusing
a log with 199 stops.

.. list-table::
   :header-rows: 1

   * - Draw
     - Cycles
     - ``clk_smp`` stops
     - ``clk_core`` gates
     - Records, lost, repeated
     - 200th stop and 50th gate at cycle
   * - ``stop_restart`` (seed 202)
     - 39,238
     - 207
     - 50
     - 266, 0, 0
     - 34,909 and 35,670
   * - ``stop_restart_2`` (2202)
     - 38,110
     - 205
     - 50
     - 265, 0, 0
     - 34,533 and 34,322
   * - ``stop_restart_3`` (3202)
     - 37,690
     - 205
     - 50
     - 270, 0, 0
     - 34,100 and 34,128
   * - ``stop_restart_4`` (4202)
     - 38,488
     - 204
     - 50
     - 259, 0, 0
     - 34,910 and 34,656

The FIGURE lines are the same on the RTL, on release 2.0's final netlist and
on release 2.1's final netlist, every log ends ``BENCH PASS``, and no output
was unknown after any restart. The acceptance check passed on every log.

None of the draws reaches F-1 or F-5: on release 2.0's RTL and netlist all
three pass too, since neither the exactly full buffer of F-1 nor the table
frame of F-5 within a closing handshake occurs in them.

Not run
-------

The draws exist at 150 MHz only. One simulator seed was run for each, since
the stimulus does not depend on it.
