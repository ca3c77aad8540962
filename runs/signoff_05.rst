Sign-off 05: release 1.1 rebuilt from its commit
================================================

Once ``rtl/`` held release 1.1, ``make signoff`` signs off release 1.1 from
its own commit: it checks out ``fac1fbd`` in a work tree under
``build/releases/1.1``, runs that commit's ``make signoff`` there, holds the
DEF to the released one by SHA-256, and runs the tree's ``make
eco-reproduce``. This run was made from commit ``7d21676`` of the tree, in
2,270 s on 8 threads, with the flow of the release first run in the same work
tree by ``make release RELEASE=1.1`` (5.2 minutes).

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 473 s
   PASS  rtl          7 of 7 items passed, 1221 s
   PASS  lvs          12 of 12 items passed, 1630 s
   PASS  drc          3 of 3 items passed, 1725 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS gallego_ssw-eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   === release DEF
   build/flow/eco_final.def: OK
   === eco-reproduce
   PASS: the table_gate run fails on the RTL of release 1.0

The lock check is not applicable in the work tree, which has no locked limits
beside it; the limits it includes are the locked ones of release 1.1, and
the tree's own lock check passes in ``make test``. Every figure equals that
of run record *Release 1.1*: setup slack +0.699 ns (func, slow), +3.117 ns
(func, fast) and +1.008 ns (shift, slow), hold slack +0.100 ns (fast) and
+0.327 ns (slow), 28 of 30 and 19 of 20 mutants. Every own check of the
release passed, with the figures of that record:

.. code-block:: text

   Clocks: PASS clk_core sinks  2707 (macros 8)  insertion 1.381 ns  earliest 1.216 ns  skew 0.165 ns
   Clocks: PASS clk_ring sinks   727 (macros 0)  insertion 1.155 ns  earliest 1.065 ns  skew 0.090 ns
   Clocks: PASS clk_smp  sinks  2433 (macros 2)  insertion 0.949 ns  earliest 0.886 ns  skew 0.063 ns
   Resets: PASS smp  on clk_smp  pins  2364  release 2.498 to 2.646 ns  spread 0.148 ns
   Resets: PASS core on clk_core pins   543  release 2.854 to 3.427 ns  spread 0.573 ns
   build/scan_eco/fourstate/workload.1.log: latency with bound 301 ns: max 278.166 ns
   build/scan_eco/fourstate/stop_restart.1.log: FIGURE core_gates 50, cycles 35898, records 272

The release's work tree also ran its own ``eco-reproduce`` and
``equiv-eco-final`` (EQUIVALENT). ``make release RELEASE=1.0`` rebuilt
release 1.0 from ``a47795c`` in 4.6 minutes, and its DEF equals that of
``route_08``. This run used a build folder in which the tree had built before,
not a clean clone.

Clean clone
-----------

The same ran on a clean clone of commit ``29c8f60`` with a build folder of
its own: ``make releases``, ``make signoff`` and ``make speed-whatif`` in
3,694 s on 8 threads. Both release DEFs matched, the sign-off command gave
``SIGNOFF PASS gallego_ssw-eco: 30 passed`` with the figures above, every own
check of release 1.1 passed, ``eco-reproduce`` passed in the work tree and in
the tree, and the what-if tables of run record *Speed 01* came out unchanged.
