route_07: the fixed outline and 20% capacitance margin
======================================================

This run is ``route_06`` with the core fixed at 1,884.00 x 1,345.68 um
(``FLOORPLAN_CORE_SIZE``) and ``CAP_MARGIN = 20`` for the repairs of placement
and global routing. ``make gds`` ran from the floorplan in 3.7 minutes on 8
threads, and ``make check-floorplan`` passed (649 checks).

.. code-block:: text

   Floorplan: cells 631660 um2, macros 707924 um2, core 1884.00 x 1345.68 um, utilization 52.84%
   Floorplan: die 0.000 0.000 1924.320 1391.040, core 20.160 22.680 1904.160 1368.360
   Global route: overflow 0 tracks, 629 tracks over the derated capacity on 487 edges
   Global route: worst setup slack +0.700 ns
   Router DRC: 0 report lines in .../5_route_drc.rpt
   final func slow setup_wns 0.642 setup_tns 0.000 hold_wns 0.332 hold_tns 0.000
   final func fast setup_wns 3.075 setup_tns 0.000 hold_wns 0.100 hold_tns 0.000

The sign-off command ran every check but the mutation check on this layout
(``--out build/signoff_04``). All 28 that apply passed, DRC (1,426 s) and LVS
(1,365 s) among them, and the electrical check no longer found a pin over its
capacitance limit. The record check failed, because the new bench figures and
the wire length (2,657,219 um against 2,599,000) were not yet in
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - route_05 (Sign-off 02)
     - route_07
   * - setup slack, func, slow / fast (ns)
     - +0.687 / +2.819
     - +0.666 / +3.117
   * - hold slack, func, slow / fast (ns)
     - +0.250 / +0.059
     - +0.327 / +0.100
   * - clock latency / skew (ns)
     - 1.177 / 0.149
     - 1.231 / 0.131
   * - power (mW, typical, workload)
     - 3.69
     - 3.69
   * - die (um)
     - 1,924.32 x 1,391.04
     - 1,924.32 x 1,391.04

The fast corner's hold slack rose from +0.059 to +0.100 ns: the flow now
times that corner with the capacitance sign-off uses, and its routed repair
asks for 0.14 ns on nominal wires. The flow's own figure, +0.100 ns, equals
sign-off's.

The slow corner's setup slack fell by 0.021 ns, below that of route_05. The
worst path runs from the read port of ``u_tables.u_rpt`` to
``u_postime.rpt_data[44]``: after 5.49 ns of SRAM access, an inverter pair
drives 252 fF of wire into a ``sg13g2_nor2b_1``, which takes 0.47 ns. The
next run asks the routed repair for setup slack as well.
