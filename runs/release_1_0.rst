Release 1.0
===========

Release 1.0 of ``gallego_ssw`` is commit ``a47795c``. The
sign-off command ran with its release bars (``signoff run
signoff/gallego_ssw.toml --release --out build/release -j 10``, 28 minutes)
on the build of a clean checkout: the build that ``make signoff`` made from a
clean clone of commit ``74f8edd`` (run record *Sign-off 04*), after the clone
was brought to ``a47795c``. The commits between the two change only documents
and run records, so no stage of the build was out of date.

.. code-block:: text

   PASS  gatesim      22 of 22 items passed
   PASS  slack        36 of 36 items passed
   PASS  mutants      2 of 2 items passed, 851 s
   PASS  rtl          7 of 7 items passed, 1132 s
   PASS  lvs          12 of 12 items passed, 1602 s
   PASS  drc          3 of 3 items passed, 1677 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS gallego_ssw: 30 passed; not applicable: frozen, rebuilt, levels, faults

Nothing was open: ``signoff/pending`` is empty, and the report marks the run
as a release with no check left out.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
   * - setup slack, func, slow / fast (ns)
     - +0.699 / +3.117
   * - hold slack, fast / slow (ns)
     - +0.100 / +0.327
   * - clock latency / skew (ns)
     - 1.231 / 0.131
   * - power, workload, typical (mW)
     - 3.69 (estimate: activity without cell delays)
   * - static IR drop
     - 0.008%
   * - mutants caught, all / control
     - 93.3% / 90%
   * - line / branch coverage
     - 100% / 99.8%
   * - DRC markers, LVS
     - 0, clean
   * - ``stop_restart``: stops, gates, cycles of the run
     - 205, 50, 35,898
   * - latency, last sample word to record
     - 278.166 ns against 300.72 ns
   * - logic cells / die area (um\ :sup:`2`)
     - 39,749 / 2,676,806

The acceptance of the requirements rests on this run and on the own checks of
*Sign-off 04* on the same build: the stop-restart run and the latency check
passed on the final netlist (``make acceptance``), as did the scan shift
through all eight chains, the four-state runs and the view read-back.

Not part of the release run: the kit's extra DRC rules, which a release leaves
out (run record *DRC extra rules 01* gives their separate run), and the
density rules, since the block leaves metal fill to the chip. Design review
finding V-1 stays open without a run.
