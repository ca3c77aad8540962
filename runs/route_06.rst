route_06: the renamed correlator registers, and an outline that moved
======================================================================

This run took the RTL of run record *Synthesis 02* through the whole flow
(``make gds``, 3 minutes on 8 threads), with two changes to the flow besides:
the flow's timing reports scale the extracted capacitance by corner
(``flow/corner_rc.tcl``: 1.12 slow, 0.88 fast), and the repair after detailed
routing asks for 0.14 ns of hold in place of 0.1 ns, to cover the fast
corner's lower capacitance (``tools/post_route.tcl``).

.. code-block:: text

   Global route: overflow 0 tracks, 960 tracks over the derated capacity on 465 edges
   Global route: worst setup slack +0.550 ns
   Router DRC: 0 report lines in .../5_route_drc.rpt
   final func slow setup_wns 0.814 setup_tns 0.000 hold_wns 0.352 hold_tns 0.000
   final func fast setup_wns 3.035 setup_tns 0.000 hold_wns 0.102 hold_tns 0.000

The run is not used, for two faults:

- The outline moved. The floorplan script sized the core from the netlist's
  cell area at 53% utilization, so the new synthesis gave a die of
  1,919.04 x 1,387.26 um in place of the 1,924.32 x 1,391.04 um fixed at RTL
  freeze. The core is now fixed in ``flow/config.mk``
  (``FLOORPLAN_CORE_SIZE = 1884.00 1345.68``), the floorplan script takes it
  and refuses a size off the site and row grid, and ``make check-floorplan``
  fails on a core of any other size.
- The sign-off command's electrical check failed at the slow corner, in both
  modes, on two nets into the SRAMs:

  .. code-block:: text

     fail capacitance/func/slow_1p08V_125C: 2 pins over; worst
          u_postime.hist_wdata[50]$_DFFE_PP0P_/Q 314 fF (at most 300), hold14886/X 303.1 fF (at most 300)

  Sign-off extracts 12% more capacitance than nominal at the slow corner, and
  the repairs of the flow see nominal or estimated wires. The repairs of
  placement and global routing now keep 20% of every capacitance limit in hand
  (``CAP_MARGIN = 20``).

The partial sign-off run on this layout (``--only`` every check but the
mutation check, stopped before DRC and LVS when the outline fault was found)
passed the other 22 checks it reached, among them slack, clocks, equivalence,
crossings, gate-level runs, power and IR drop.
