Sign-off 02: full run on route_05
=================================

The second whole run of the sign-off command (``signoff run
signoff/gallego_ssw.toml -j 12 --record``, 26 minutes) read the routed
database of run ``route_05``. It ended in SIGNOFF OPEN: 28 checks passed and
the only failing item, the mutation bar, is listed in ``signoff/pending``.
Its figures are recorded in ``runs/signoff.csv``.

.. code-block:: text

   PASS  gatesim      22 of 22 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        36 of 36 items passed
   PASS  power        5 of 5 items passed
   OPEN  mutants      1 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF OPEN gallego_ssw (not signed off): 28 passed; open: mutants

Every class that failed in *Sign-off 01* now passes: the port buffers after
the flow change of route_04, the gate-level runs, power and IR drop after the
testbench stopped checking ``scan_out``, the rtl check with the correlator
listed as retimed, and DRC after the macro halo of route_05.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off 01 (route_03)
     - Sign-off 02 (route_05)
   * - setup slack, func, slow / fast (ns)
     - +0.796 / +3.122
     - +0.687 / +2.819
   * - setup slack, shift, slow (ns)
     - +1.149
     - +0.738
   * - hold slack, slow / fast (ns)
     - +0.229 / +0.084
     - +0.250 / +0.059
   * - clock latency / skew (ns)
     - 1.292 / 0.120
     - 1.177 / 0.149
   * - port skew (ns)
     - 0.065
     - 0.061
   * - power, workload (mW)
     - not measured
     - 3.69
   * - static IR drop
     - not measured
     - 0.008% (0.10 mV)
   * - DRC markers
     - 23
     - 0
   * - mutants caught, all / control
     - 80% / 70%
     - 83.3% / 70%
   * - utilization
     - 59.1%
     - 59.2%

The IR drop is computed with the supply fed over the block's own pins on
TopMetal2, as the command does for a block; the chip's grid above the block
adds its own share. The power comes from the ``workload`` run on the final
netlist with extracted parasitics at the typical corner.

Not run: the kit's extra DRC rules (``decks.extra_rules = false``, as at a
release of a design over 10,000 cells) and its density rules.

The whole build was repeated from a clean checkout of commit ``298593f`` with
``make signoff`` (36 minutes on 8 threads, from synthesis to GDS, the views,
the sign-off command and the own checks). The sign-off command ended in
SIGNOFF OPEN with 29 checks passed, the record check among them, so every
main figure came back within 2% of this run. ``make targets``,
``make scan-shift``, ``make fourstate`` and ``make fourstate-netlist`` all
passed on that build.
