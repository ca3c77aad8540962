route_03: no buffering against crosstalk
========================================

This run is ``route_02`` with the layout tool's buffering against crosstalk
turned off from the first repair of placement on, not only from the clock
tree on. In ``route_02`` the repair of placement had buffered 37 nets ahead
of reset pins or into SRAMs and 23 nets over SRAMs for crosstalk, which no
limit of the specification asks for. It is the layout in ``build/flow/final.*``
and ``build/views``. ``NUM_WINDOWS`` is 6, and the core is 1884.00 x 1345.68 um.

Global route
------------

.. code-block:: text

   [INFO GRT-9011] Tightest area (1886.4, 446.4) (1915.2, 475.2) um: 99% of what detailed routing can fill; 0.0% of the die is above 100%.
   Global route: overflow 0 tracks, 270 tracks over the derated capacity on 219 edges
   Global route: worst setup slack +0.720 ns

No edge of the routing grid lacks a free track. Of the 169 gcells that the
last congestion report lists over the derated capacity, 71 are in channel B
and 92 over the SRAMs of the east stack, where Metal5 is the only free
horizontal layer (``route_01``: 122 and 145).

Detailed route
--------------

The router started with 25,309 violations and had none after its second
iteration. It cured the antenna violations of 184 nets with 180 jumpers and 8
diodes, after 5 diodes at global routing. The repair on extracted wires then
found hold at -0.047 ns, added 20 hold buffers in one round and routed them
with no violation left.

Timing
------

Each line is one mode at one corner, in a session of its own with only that
corner's Liberty, on extracted wires of the final database.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS / TNS (ns)
     - Hold WNS / TNS (ns)
   * - func, slow
     - +0.867 / 0.000
     - +0.220 / 0.000
   * - func, fast
     - +3.063 / 0.000
     - +0.102 / 0.000
   * - shift, slow
     - +1.622 / 0.000
     - +0.220 / 0.000
   * - shift, fast
     - +5.143 / 0.000
     - +0.102 / 0.000

No slew, capacitance or fanout limit is broken in any of the four, and no
net has a fanout over 8. Recovery and removal are in these figures. The timing
views, read from the written SPEF without driving cells, give the same hold
at the fast corner (+0.102 ns).

.. list-table::
   :header-rows: 1

   * - Figure
     - route_02
     - route_03
   * - func setup WNS slow (ns)
     - +0.686
     - +0.867
   * - global route: tracks over the derated capacity
     - 707 on 476 edges
     - 270 on 219 edges
   * - cells and macros (um\ :sup:`2`)
     - 1,499,832
     - 1,498,999

Clock and reset trees
---------------------

``make targets`` on the final database, extracted wires, SRAM clock pins
included:

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks (SRAM pins)
     - Insertion slow / fast (ns)
     - Skew slow / fast (ns)
   * - ``clk_core``
     - 2,706 (8)
     - 1.332 / 0.617
     - 0.166 / 0.084
   * - ``clk_smp``
     - 2,433 (2)
     - 0.995 / 0.444
     - 0.053 / 0.024
   * - ``clk_ring``
     - 727 (0)
     - 0.794 / 0.358
     - 0.042 / 0.032

Every SRAM clock pin is within 0.1 ns of its domain's mean arrival at both
corners (``build/flow/clocks_slow.txt`` and ``clocks_fast.txt``).

.. list-table::
   :header-rows: 1

   * - Reset
     - Reset pins
     - Release slow (ns)
     - Spread slow / fast (ns)
   * - ``smp``
     - 2,364
     - 2.572 to 2.729
     - 0.157 / 0.083
   * - ``core``
     - 542
     - 3.403 to 3.830
     - 0.427 / 0.190
   * - ``ring``
     - 725
     - 2.252 to 2.725
     - 0.473 / 0.272

Layout
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - standard cells, without fill
     - 49,264 (791,075 um\ :sup:`2`)
   * - SRAMs
     - 8 (707,924 um\ :sup:`2`)
   * - utilization of the core
     - 59.13%
   * - fill cells
     - 282,883
   * - hold buffers added (clock tree, global route, routed)
     - 569, 95, 20
   * - delay cells in the layout
     - 471
   * - router DRC violations
     - 0

The hold buffers are fewer than the plan's estimate of about 1,000, because
the SRAM clock pins are clocked at the mean arrival and not ahead of it. The
flow's own static IR analysis reads a worst drop of 10.9 mV on ``VDD`` and
11.5 mV on ``VSS`` (under 1% of 1.2 V). It takes a default activity, so these
are estimates, not the sign-off figure.

.. image:: route_03.png

The picture shows the signal routing on Metal1 to Metal5, without fill cells
or supply nets. It was drawn from ``build/flow/final.def`` by
``make image-routed``.

Run times
---------

On 8 threads: the floorplan stages 3 s, placement 18 s, the clock tree stage
with reset trees and repair 32 s, global routing with repair 21 s, detailed
routing with the repair on extracted wires 24 s, fill and the final report
6 s and the GDS merge 12 s. The timing reports of a stage take 20 to 30 s for
the four sessions, ``make targets`` 16 s and ``make views`` 18 s.

Not checked
-----------

The sign-off command was not run on this layout, so its slack, clocks,
electrical, routing, antenna, IR, DRC and LVS checks are open. The KLayout
decks of the kit were not run either. The SPEF of both corners comes from the
one model of the flow's extraction rules, while sign-off extracts the slow
corner with more and the fast corner with less capacitance, so hold at the
fast corner may read lower there than the 0.102 ns above. The placed and
routed netlist has not been compared with the RTL.
