route_09: the tree's sources through the tree's flow
====================================================

Once ``rtl/`` held release 1.1, the tree's flow built a new layout from it
(``make gds`` at commit ``7d21676``, 3.4 minutes on 8 threads from a changed
synthesis). It is no release: releases 1.0 and 1.1 are rebuilt from their own
commits (``make release``). The run checks the flow on the current sources
and the routed repair, which now extracts with the technology LEF's cut
resistances (design review finding R-5). Before, it extracted with the tenth
of them that the platform writes into the database.

.. code-block:: text

   Routed: setup slack 0.863, total 0.000, hold slack 0.060, pins at or over limits 0.
   Round 1 kept: setup slack 0.863, total 0.000, hold slack 0.139, pins at or over limits 0.
   Round 2 kept: setup slack 0.863, total 0.000, hold slack 0.141, pins at or over limits 0.
   final func slow setup_wns 0.775 setup_tns 0.000 hold_wns 0.312 hold_tns 0.000
   final func fast setup_wns 2.771 setup_tns 0.000 hold_wns 0.112 hold_tns 0.000
   final shift slow setup_wns 1.259 setup_tns 0.000 hold_wns 0.312 hold_tns 0.000
   final shift fast setup_wns 5.301 setup_tns 0.000 hold_wns 0.112 hold_tns 0.000

Global routing ended with no overflow (604 tracks over the derated capacity
on 501 edges) and a worst setup slack of +0.410 ns, and detailed routing with
0 violations. The cells and macros take 1,501,338 um\ :sup:`2`.

Sign-off's slack check on the same layout (``--only slack``) read:

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow
     - Sign-off
   * - setup slack, func, slow / fast (ns)
     - +0.775 / +2.771
     - +0.833 / +2.780
   * - hold slack, func, slow / fast (ns)
     - +0.312 / +0.112
     - +0.299 / +0.112
   * - setup slack, shift, slow (ns)
     - +1.259
     - +1.274

The flow's slow setup now lies 0.058 ns below sign-off's, where on release
1.0's flow it lay 0.04 to 0.06 ns above it. The worst paths of the two timers
were not compared. The other sign-off checks, the own checks and the views
were not run on this layout. The constraints changed after this run to take
the speed grade's values; at 133 MHz they give the same SDC (run record
*Speed 01*).
