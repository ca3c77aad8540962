Run records
===========

Each decisive run of the layout flow has a page here. The figures come from
``make place``: setup and hold are timed at each corner in a session of its
own, with only that corner's Liberty loaded, on the placed database with
estimated wires and ideal clocks, so they are pre-clock-tree figures. Router
DRC is not counted yet because no run has reached routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Setup WNS / TNS slow (ns)
     - Setup WNS fast (ns)
     - Hold WNS / TNS slow (ns)
     - Hold WNS fast (ns)
     - Overflow
     - DRC
     - Area (um\ :sup:`2`)
   * - `place_01 <place_01.rst>`_
     - placed, legal
     - -0.295 / -0.470
     - +2.782
     - -0.596 / -43.59
     - -0.245
     - not recorded
     - not routed
     - not recorded
   * - `place_02 <place_02.rst>`_
     - placed, legal
     - +0.872 / 0.000
     - +2.788
     - -0.608 / -56.63
     - -0.251
     - 0.099
     - not routed
     - 1,472,318

Area is the placed area of cells and macros in a core of 1889.28 x 1349.46 um.
Overflow is the final overflow of global placement.
