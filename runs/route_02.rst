route_02: timing repaired on extracted wires
============================================

This run is ``route_01`` with one more step: after detailed routing, setup and
hold are repaired on extracted wires with a hold margin of 0.1 ns, and the
changes are routed again (``tools/post_route.tcl``). ``NUM_WINDOWS`` is 6.

The repair took two rounds and cost no setup slack:

.. code-block:: text

   [INFO RCX-0910] Routed: setup slack 0.686, total 0.000, hold slack 0.012, pins at or over limits 0.
   [INFO RCX-0911] Round 1 kept: setup slack 0.686, total 0.000, hold slack 0.099, pins at or over limits 0.
   [INFO RCX-0911] Round 2 kept: setup slack 0.686, total 0.000, hold slack 0.101, pins at or over limits 0.

.. list-table::
   :header-rows: 1

   * - Figure
     - route_01
     - route_02
   * - func hold WNS slow / fast (ns)
     - +0.138 / +0.012
     - +0.223 / +0.101
   * - shift hold WNS slow / fast (ns)
     - +0.200 / +0.068
     - +0.223 / +0.101
   * - fast hold of the timing view, from the written SPEF (ns)
     - -0.016
     - +0.101
   * - func setup WNS slow / fast (ns)
     - +0.686 / +2.789
     - +0.686 / +2.789
   * - router DRC violations
     - 0
     - 0

The clock and reset targets passed at both corners on this layout
(``make targets``). The placement of this run still had the layout tool's
buffering against crosstalk, which ``route_03`` turns off.
