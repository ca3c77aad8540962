route_01: first routed design and GDS
=====================================

This run takes the ``NUM_WINDOWS`` = 6 netlist through the whole flow: the
floorplan, placement, the clock and reset trees of ``cts_02``, global routing
with repair and antenna repair, detailed routing, fill, the final database and
the GDS. The floorplan is 1884.00 x 1345.68 um, at 52.86% by the synthesized
cells and macros.

Global route
------------

.. code-block:: text

   [INFO GRT-9011] Tightest area (1123.2, 604.8) (1152.0, 633.6) um: 96% of what detailed routing can fill; 0.0% of the die is above 100%.
   Global route: overflow 0 tracks, 707 tracks over the derated capacity on 476 edges
   Global route: worst setup slack +0.640 ns

No edge of the routing grid lacks a free track. Every layer is derated by
30%. The congestion report after the last incremental route lists 284 gcells
over that derated capacity, 275 of them in the east stack (x from 1119.68 um):
122 in channel B, which holds the record port and the loop filter, and 145
over the SRAMs, where Metal5 is the only free horizontal layer. The
tightest gcell, at the west mouth of channel B, is at 96% of what detailed
routing can fill, so the run went on to detailed routing.

Detailed route
--------------

The router started with 25,154 violations and had none after its second
iteration. It found 189 antenna violations on the routed nets and cured them
while routing. Routing took 27 s on 8 threads.

Timing
------

.. code-block:: text

   final func  slow setup_wns 0.686 setup_tns 0.000 hold_wns 0.138 hold_tns 0.000
   final func  fast setup_wns 2.789 setup_tns 0.000 hold_wns 0.012 hold_tns 0.000
   final shift slow setup_wns 1.535 setup_tns 0.000 hold_wns 0.200 hold_tns 0.000
   final shift fast setup_wns 5.111 setup_tns 0.000 hold_wns 0.068 hold_tns 0.000

Every check was met, but hold at the fast corner kept only 0.012 ns, at
``u_correlator.sample[25]/SCD``, a scan input. Hold was repaired to 0.1 ns on
global routes and lost up to 0.09 ns on extracted wires. The timing view of
the fast corner, read from the written SPEF without driving cells, missed hold
by 0.016 ns. Sign-off extracts the fast corner with less capacitance still,
so the layout was not handed over. ``route_02`` repairs timing again after
detailed routing.
