place_01: scan chains in column order
======================================

This run took the first complete RTL (``NUM_WINDOWS`` = 8) through synthesis,
the floorplan, the scan swap, global placement with scan stitching, resizing
and detailed placement. It reached a legal placement, and the checks after
placement passed, but the slow corner missed setup by 0.295 ns in the CORDIC.

.. code-block:: text

   corner slow   setup_wns -0.295  setup_tns -0.470  hold_wns -0.596  hold_tns -43.593
   corner fast   setup_wns  2.782  setup_tns  0.000  hold_wns -0.245  hold_tns -18.057

   Startpoint: u_cordic.y[8][27]$_DFFE_PP_  Endpoint: u_cordic.y[9][27]$_DFFE_PP_
   Fanout      Cap     Slew    Delay     Time   Description
        2    0.188    1.186    1.057    1.057 ^ u_cordic.y[8][27]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)

Cause
-----

The startpoint drove 188 fF through a fan-out of two. One of the two loads was
the scan input of ``u_postime.hist_data[147]``, 544 um away. The stitching
script meant to order each domain's flops band by band, but it sorted the list
by row first and by position along the row last, so the final order followed
x alone and every chain ran in columns across the whole core height. The scan
links of all eight chains summed to 1.34 m of Manhattan length, and many
functional outputs carried a long stub to their chain neighbour.

An earlier run with the same fault, before the scan ports were given their
final constraints, missed by 0.065 ns on the same CORDIC stage.

Fix
---

The two sorts in the stitching script were swapped, so that the position
along the band orders flops and the band index then groups them. The result
is in `place_02 <place_02.rst>`_.

Not checked in this run
-----------------------

Global placement overflow and placed area were not kept from this run.
Nothing was routed, so there is no DRC count. Hold is reported before the
clock tree and before any hold repair.
