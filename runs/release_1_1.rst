Release 1.1
===========

Release 1.1 of ``gallego_ssw`` is commit ``fac1fbd``. It is release 1.0
(commit ``a47795c``) with the fix of design review finding V-1, made as an
engineering change on the routed layout of release 1.0 (run record
*ECO 01*).

Clean checkout
--------------

``make signoff`` ran on a clean clone of commit ``1410750`` with its own
build folder, in 2,494 s. It rebuilt release 1.0 from its sources, found its
DEF equal to that of ``route_08`` by SHA-256, made the change, and ran the
sign-off command on ``signoff/gallego_ssw_eco.toml`` and then every own
check:

.. code-block:: text

   ECO: the start layout build/flow/final.def is that of release 1.0
   PASS  frozen       7 of 7 items passed, 551 s
   PASS  rtl          7 of 7 items passed, 1197 s
   PASS  lvs          12 of 12 items passed, 1638 s
   PASS  drc          3 of 3 items passed, 1695 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS gallego_ssw-eco: 31 passed; not applicable: rebuilt, levels, faults

The own checks all passed: ``make targets`` (skew, insertion delay, reset
spread and utilization), ``check-floorplan`` (649 checks on the final DEF),
``scan-shift`` (all eight chains, 607 to 900 flip-flops), ``fourstate`` and
``fourstate-netlist`` (twelve runs at two seeds each on the patched RTL and on
the final netlist), ``acceptance``, ``sram-reset`` (751 records, 637
frequency words), ``check-views`` at three corners, ``eco-reproduce`` (the
``table_gate`` run fails on the RTL of release 1.0) and ``equiv-eco-final``
(EQUIVALENT). The acceptance figures of the final netlist:

.. code-block:: text

   stop_restart: FIGURE smp_stops 205, core_gates 50, cycles 35898, records 272, records_lost 0, records_repeated 0
   workload: latency with bound 301 ns: max 278.166 ns
   zones: latency with bound 351 ns: max 322.785 ns
   Acceptance: PASS

The clean build's DEF of the change is byte for byte that of the working
build on which run record *ECO 01* was made, and its GDS equals the working
build's shape for shape (``strmcmp``, which reports the differences against
the GDS of release 1.0).

Release run
-----------

The commits from ``1410750`` to ``fac1fbd`` change only the plan and the run
table. The sign-off command then ran with its release bars on the clean
build (``signoff run signoff/gallego_ssw_eco.toml --release --out
build/release -j 8``, 1,521 s):

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 495 s
   PASS  gatesim      24 of 24 items passed, 550 s
   PASS  mutants      2 of 2 items passed, 1004 s
   PASS  rtl          7 of 7 items passed, 1138 s
           note: not a full proof: 103 of 19812 compare points rest on 20000 random cycles
   PASS  lvs          12 of 12 items passed, 1438 s
   PASS  drc          3 of 3 items passed, 1507 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS gallego_ssw-eco: 31 passed; not applicable: rebuilt, levels, faults

Nothing was open: ``signoff/pending`` is empty, and the report marks the run
as a release with no check left out. Its figures equal those of the runs of
run record *ECO 01* and of the clean checkout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - setup slack, func, slow / fast (ns)
     - +0.699 / +3.117
     - +0.699 / +3.117
   * - hold slack, fast / slow (ns)
     - +0.100 / +0.327
     - +0.100 / +0.327
   * - clock latency / skew (ns)
     - 1.231 / 0.131
     - 1.230 / 0.128
   * - power, workload, typical (mW)
     - 3.69 (estimate: activity without cell delays)
     - 3.69 (estimate, as for 1.0)
   * - static IR drop
     - 0.008%
     - 0.008%
   * - mutants caught, all / control
     - 93.3% / 90%
     - 93.3% / 95%
   * - line / branch coverage
     - 100% / 99.8%
     - 100% / 99.8%
   * - DRC markers, LVS
     - 0, clean
     - 0, clean
   * - ``stop_restart``: stops, gates, cycles of the run
     - 205, 50, 35,898
     - 205, 50, 35,898
   * - latency, last sample word to record
     - 278.166 ns against 300.72 ns
     - 278.166 ns against 300.72 ns
   * - synthesized logic cells / die area (um\ :sup:`2`)
     - 39,749 / 2,676,806
     - 39,768 / 2,676,806
   * - cells added, removed, resized, moved; nets routed again
     - (start)
     - 17, 4, 0, 2; 80

Not part of the release run: the kit's extra DRC rules, which a release
leaves out. They ran on their own on the GDS of release 1.1 and found no
marker (run record *DRC extra rules 01*). The density rules were not run,
since the block leaves metal fill to the chip.
