route_08: setup asked of the routed repair
==========================================

This run is ``route_07`` with the repair after detailed routing asked for
0.8 ns of setup slack on nominal wires (``-setup_margin 0.8`` in
``tools/post_route.tcl``), besides 0.14 ns of hold. Only the routing and GDS
stages ran again (``make gds``, 1.6 minutes on 8 threads). The repair kept its
first round, which inserted one buffer for setup and 95 hold buffers, and
undid its second for too little gain:

.. code-block:: text

   Round 1 kept: setup slack 0.783, total 0.000, hold slack 0.140, pins at or over limits 0.
   final func slow setup_wns 0.741 setup_tns 0.000 hold_wns 0.331 hold_tns 0.000
   final func fast setup_wns 3.075 setup_tns 0.000 hold_wns 0.100 hold_tns 0.000
   final shift slow setup_wns 0.952 setup_tns 0.000 hold_wns 0.332 hold_tns 0.000
   final shift fast setup_wns 5.099 setup_tns 0.000 hold_wns 0.100 hold_tns 0.000

The whole sign-off run on this layout passed (run record *Sign-off 03*), as did
every own check (``make targets``, ``check-floorplan``, ``scan-shift``,
``fourstate-netlist``, ``acceptance``, ``views`` and ``check-views``).

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - route_05
     - route_07
     - route_08
   * - setup slack, func, slow / fast (ns)
     - +0.687 / +2.819
     - +0.666 / +3.117
     - +0.699 / +3.117
   * - hold slack, func, slow / fast (ns)
     - +0.250 / +0.059
     - +0.327 / +0.100
     - +0.327 / +0.100
   * - clock latency / skew (ns)
     - 1.177 / 0.149
     - 1.231 / 0.131
     - 1.231 / 0.131
   * - area of cells and macros (um\ :sup:`2`)
     - 1,500,723
     - 1,502,871
     - 1,502,897

The flow's slow setup figure (+0.741 ns) lies 0.042 ns above sign-off's
(+0.699 ns) on the same capacitance. The two timers were not traced further;
on route_05 they differed by 0.059 ns the same way, on a path whose gates
showed equal loads and different delays.

The picture (``make image-routed``) shows the signal routing on Metal1 to
Metal5, without fill cells or supply nets.

.. image:: route_08.png
   :width: 600
   :alt: routed signal wires of route_08
