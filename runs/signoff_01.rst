Sign-off 01: first full run on route_03
=======================================

The first whole run of the sign-off command (``signoff run
signoff/gallego_ssw.toml -j 8``, 26 minutes) read the routed database of run
``route_03`` at ``NUM_WINDOWS`` = 6. Twenty-two checks passed, among them
slack in both modes at the slow, typical and fast corners, clocks, crossings,
equivalence with the synthesized netlist, routing, antennas and LVS. Eight
failed:

.. code-block:: text

   FAIL  electrical   fail port_buffers: 4 ports meet logic with no buffer or pad between:
                      scan_out[0], scan_out[4], smp_gate, smp_valid
   ERROR power        the workload test=workload fails on the final netlist: BENCH FAIL 568000 scan_out not 0
   ERROR ir           (the same run)
   FAIL  gatesim      11 of 22 items passed (every run on the final netlist: scan_out not 0)
   FAIL  mutants      fail all: 80 % (at least 85), 24 of 30 caught
   FAIL  rtl          232 of 5665 registers' next states differ from the RTL: u_correlator.phase_carry[0] ...
   FAIL  drc          rule/M1.e: 4 at (1147.60, 805.32) ...; rule/NW.b1: 19 at (1466.71, 147.42) ...
   ERROR record       runs/signoff.csv has no row for gallego_ssw

Causes and fixes, by class:

- The testbench required ``scan_out`` to be 0. The RTL ties it low, but the
  netlist drives it from the last flip-flop of each chain. The interface now
  leaves its functional value free and the check is gone; this also removes
  the power and IR errors, which ran the same workload.
- The port buffers of ``smp_gate`` and ``smp_valid`` were lost to later
  repairs, and the scan outputs were stitched after the ports were buffered.
  The flow now buffers every port after the last repair and checks it.
- The rtl check pairs registers by name. Synthesis joins equal bits of the
  correlator's product and reference-sign registers and names the elements of
  its unpacked phase arrays in another order. The placed netlist is proved
  equal to the RTL with registers free, so the correlator is listed as
  retimed and its registers rest on the random runs.
- The DRC markers lie at macro edges: NW.b1 beside the east edge of
  ``u_ram_q`` and M1.e along the south edge of ``u_hist2``, where standard
  cells are placed against the macro. A placement halo round the macros is
  the next fix.
- The mutation check caught 24 of 30. A better overflow test caught one more
  (25); the other five are listed in ``signoff/pending`` with the reason each
  cannot be seen at the ports.

.. list-table::
   :header-rows: 1

   * - Figure
     - route_03
   * - setup slack, func, slow / typical / fast (ns)
     - +0.796 / +2.651 / +3.122
   * - hold slack, func, slow / fast (ns)
     - +0.229 / +0.084
   * - setup slack, shift, slow (ns)
     - +1.149
   * - clock latency / skew (ns)
     - 1.292 / 0.120
   * - port skew (ns)
     - 0.065
   * - logic cells / synthesized cells
     - 39,658 / 41,662
   * - die / core (um)
     - 1924.32 x 1391.04 / 1884.00 x 1345.68
   * - utilization
     - 59.1%
   * - DRC markers
     - 23
   * - line / branch coverage
     - 100% / 99.6%

Not run: the kit's extra DRC rules (``decks.extra_rules = false``, as at a
release of a design over 10,000 cells) and the density rules.
