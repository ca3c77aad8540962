Rules 01: three faults of release 4.0's RTL, shown and mended
=============================================================

Release 4.0's RTL breaks three rules of the interface document and the plan
(design review V4-1 to V4-3). Each has a rule run of the top-level bench
(``tb/rules_tb.sv``, cases from ``model/gen_rule_cases.py``) that looks at the
ports and names its rule in its failing lines. ``make rules`` runs them on the
tree's RTL and ``make rules-on-4.0`` on release 4.0's RTL with the tree's
bench and cases, at 133 and 150 MHz. The figures below are from those two
targets on the sources of commit ``136395f`` (the RTL of release 4.1), and
``make rules-netlist GRADE=150`` on the final netlist built from them.

Causes and fixes
----------------

- V4-1, ``take_after_end``. The take of a sample set was held by
  ``crossing_open``, which the third detector stage clears four edges after
  the word that ends the crossing. The next start holds the take from its
  pins cycle for five cycles, so with four or fewer gate-low words between
  crossings no cycle allowed it. The take now waits only for the ending word
  to be taken (a gate-low word or stop slot ahead of the third stage, or the
  closing word of the last window once that window is open). Window length
  and holdoff reach the third stage three edges after the take, and the
  header takes the spiral index kept at admission.
- V4-2, ``admit_after_abort``. ``space_ok`` was registered from the owed count
  of the cycle before, so a start on the edge after an abort still saw the
  abort's unused windows as owed. It now adds the words that an abort in the
  same cycle releases.
- V4-3, ``snapshot_reset`` and ``snapshot_reset_random``. A fast-domain reset
  cleared the snapshot acknowledge; the domain captured again under the same
  request, and the ring took the reset's low as the close of its handshake
  and ran one capture and one copy every two ``clk_ring`` cycles. A domain
  reset now sets the acknowledge and its request synchronizer, and the ring
  takes an acknowledge only once it has seen it low after raising its
  request, or high on two edges in a row. A first mend of the domain side
  alone still failed in this run at resets 120 to 160 ns after the reference
  ring edge: the reset set the acknowledge just as the ring raised a new
  request on a low it had already sampled, and the ring took that high as the
  answer. The ring-side rule closes that case.

The snapshot runs reset one domain at 240 phases over a handshake (8 and
30 ns at 1 ns steps, 60 and 200 ns at 2 ns, 5 us at 4 ns), at drawn phases
and widths of 1 to 300 ns, and at a ``clk_smp`` of 12.498 ns, and hold the
``SNAPSHOTS`` rate and ``SMP_STATUS`` after each reset. On the RTL they also
count the acknowledge rises under one request, which the ports cannot show.
That count was seen to fail on a copy with release 4.0's ``ssw_snapshot.sv``
and the mended ring side (121 sample and 79 core requests with a second rise
at 133 MHz).

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Release 4.0, 133 / 150 MHz
     - Release 4.1, 133 / 150 MHz
   * - ``take_after_end``
     - fails: 7 of 8 first crossings after an end read under the old set;
       ``APPLY`` reads 1 in 40 of 40 reads during close traffic
     - passes: 0 of 8, 0 of 40
   * - ``admit_after_abort``
     - fails: 3 of 4 trials
     - passes: 0 of 4
   * - ``snapshot_reset``
     - fails: 53 / 57 of 780 sample and 15 / 25 of 780 core resets out of
       step; 121 / 138 sample requests with a second acknowledge rise
     - passes: 0 of 780 and 0 of 780; 0 of 45,352 / 45,387 requests
   * - ``snapshot_reset_random``
     - fails: 9 / 11 of 870 sample and 2 / 3 of 500 core resets out of step
     - passes: 0 of 870 and 0 of 500

Lines from ``make rules-on-4.0`` at 150 MHz::

  BENCH FAIL 21260000 Snapshot after reset: trial 0, sample reset of 30 ns
  starting 500 ps after a clk_ring edge, clk_smp 6666 ps: the sample half of
  SNAPSHOTS counts 21 in 41 clk_ring cycles, 6.9 at the rate before the resets
  take after end (case B): APPLY read 1 in 40 of 40 reads taken 18 to 840
  clk_ring cycles after the write

On the final netlist of release 4.1 at 150 MHz all four runs pass (snapshot
runs 73 and 52 s). Every failing trial on release 4.0 was out of step; none
stalled, and no reset of 60 ns or longer hit it.

What the runs do not show
-------------------------

- A snapshot torn between two captures, or one younger than two periods,
  needs cell delays; zero-delay simulation shows only the out-of-step or
  stalled handshake through the ``SNAPSHOTS`` rate.
- Sets A and B of ``take_after_end`` share the window length and holdoff, and
  the sample path unit bench applies its sets between crossings only, so no
  run takes a set whose window length or holdoff differs right after a
  crossing. The third stage's copies of the two matter only there: after the
  last window of a complete crossing opens, nothing reads them again, and in
  an aborted crossing only a window that opens and closes within one of its
  last three words (shorter than a word) would use them. That rests on
  reasoning. The unit bench holds the take itself against the model's
  crossing spans.
- The case B bound of about 18 ``clk_ring`` cycles is an estimate (a
  handshake and one crossing).
- The variants at ``W`` = 12 were not run at the top level.
