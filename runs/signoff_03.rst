Sign-off 03: full run on route_08
=================================

The third whole run of the sign-off command (``signoff run
signoff/gallego_ssw.toml --record --out build/signoff_05 -j 10``, 25 minutes)
read the routed database of run ``route_08``, at the RTL of commit
``ad5570f`` and the testbench of commit ``33af0c4``. It ended in SIGNOFF
PASS, with nothing in ``signoff/pending``. Its figures are recorded in
``runs/signoff.csv``, so the record check had nothing to compare.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 29 s
   PASS  coverage     3 of 3 items passed, 34 s
   PASS  electrical   19 of 19 items passed, 212 s
   PASS  slack        36 of 36 items passed, 217 s
   PASS  gatesim      22 of 22 items passed, 398 s
   PASS  power        5 of 5 items passed, 482 s
   PASS  mutants      2 of 2 items passed, 728 s
   PASS  ir           2 of 2 items passed, 732 s
   PASS  rtl          7 of 7 items passed, 988 s
   PASS  lvs          12 of 12 items passed, 1362 s
   PASS  drc          3 of 3 items passed, 1492 s
   SIGNOFF PASS gallego_ssw: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Against *Sign-off 02*, the mutation bar is met by the tests of run record
*Mutants 01*, the rtl check passes with no register listed as retimed (run
record *Synthesis 02*: 98 of 19,809 points rest on its random runs), the
fast corner's hold slack rose from +0.059 to +0.100 ns, and the slow corner's
setup slack from +0.687 to +0.699 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off 02 (route_05)
     - Sign-off 03 (route_08)
   * - setup slack, func, slow / fast (ns)
     - +0.687 / +2.819
     - +0.699 / +3.117
   * - setup slack, shift, slow (ns)
     - +0.738
     - +0.913
   * - hold slack, slow / fast (ns)
     - +0.250 / +0.059
     - +0.327 / +0.100
   * - clock latency / skew (ns)
     - 1.177 / 0.149
     - 1.231 / 0.131
   * - port skew (ns)
     - 0.061
     - 0.084
   * - power, workload, typical (mW)
     - 3.69
     - 3.69
   * - static IR drop
     - 0.008% (0.10 mV)
     - 0.008% (0.098 mV)
   * - DRC markers
     - 0
     - 0
   * - mutants caught, all / control
     - 83.3% / 70%
     - 93.3% / 90%
   * - line / branch coverage
     - 100% / 99.6%
     - 100% / 99.8%
   * - logic cells
     - 39,658
     - 39,749
   * - utilization
     - 59.2%
     - 59.3%
   * - ``stop_restart`` run: cycles, stops, gates
     - 97,356, 204, 50
     - 35,898, 205, 50

The four mutants that survive are 7 and 29 of the draw over all modules and
101 and 108 of the control draw; run record *Mutants 01* gives their causes.
Survivor 101 led to the open finding V-1 of the design review.

Not run: the kit's extra DRC rules (``decks.extra_rules = false``, as at a
release of a design over 10,000 cells; run record *DRC extra rules 01* gives
the separate run) and the density rules. The own checks ran on the same
layout and passed (run record *route_08*).
