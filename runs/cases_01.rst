Cases 01: both case sets of release 3.0 against release 2.1
============================================================

Release 3.0 changes the specification and the reference model in two
places that the records see, the loop filter (F-3) and the position and
timing chain (F-4), and regenerates both case sets from the revised model
(``make cases``). F-2 changes no model function: the apply is a transaction
of the generator, and the ring's answers of the twelve runs stay those of
release 2.1. This record gives what changed against release 2.1's case
files (commit ``c78aaef``), and why.

``make cases-compare`` (``scripts/compare_cases.py``) reads every case file
of release 2.1 with ``git show``, regenerates both sets four times into a
build folder (with the tree's model, and with F-3, F-4 and both turned back
to release 2.1's formulas by ``model/rules_2_1.py``), and names for each
line that differs the rule whose reversal gives release 2.1's line back. A
line that no reversal restores fails the target. The run at commit
``daf882d`` printed:

.. code-block:: text

   grade  run       file                         records  FIGURE lines  freq words  ring answers  rule
   133    config    config_freq.hex              0        0             61          0             F-3 and F-4 (6), F-4 (55)
   133    config    config_rec.hex               19       0             0           0             F-4
   133    config    config_ring.hex              0        0             0           1             F-3 and F-4
   133    overflow  overflow_freq.hex            0        0             103         0             F-3
   133    overflow  overflow_ring.hex            0        0             0           4             F-3
   150    config    grade_150/config_freq.hex    0        0             61          0             F-3 and F-4 (6), F-4 (55)
   150    config    grade_150/config_rec.hex     19       0             0           0             F-4
   150    config    grade_150/config_ring.hex    0        0             0           1             F-3 and F-4
   150    overflow  grade_150/overflow_freq.hex  0        0             103         0             F-3
   150    overflow  grade_150/overflow_ring.hex  0        0             0           4             F-3
   192 files of release 2.1 are unchanged.
   cases-compare: PASS 10 files differ from release 2.1, each line restored by turning back the rule named

.. list-table:: Runs whose expected records or FIGURE lines differ from release 2.1's
   :header-rows: 1

   * - Run
     - Grade
     - What differs
     - Rule
   * - ``config``
     - both
     - 19 of 104 records (position and timing), 61 of 104 frequency words, one
       ring read of ``CORE_FREQ``
     - F-4: the oscillator-step sweep of the run spreads some crossings over
       half a turn, so the unwrapped chain gives another position and common
       phase, and the loop takes the new timing (55 words); six words and the
       ring read come back only with both rules turned back, where the word
       is also held at a limit (F-3)
   * - ``overflow``
     - both
     - 103 of its frequency words and four ring reads of ``CORE_FREQ``; no
       record
     - F-3: the run's error drives the sum past 2^32 - 1, where release 2.1
       wrapped and release 3.0 holds the word and stops the integrator

No FIGURE line changes: the latency, throughput, stop and gate figures and
the record counts of every run are those of release 2.1, at both grades. The
other ten runs of the sign-off list, ``sram_reset``, ``burst_full``,
``table_discard`` and the three further draws at 150 MHz are unchanged byte
for byte.

Retired and new files
---------------------

- Retired: ``tests/cases/errata/``, release 2.1's errata runs at 150 MHz
  only, which were known misses, and the sketch of their fixes.
- New: the errata runs ``f2_sample_apply``, ``f2_core_gate``,
  ``r3_reload_smp``, ``r3_reload_core``, ``f3_freq_limit``,
  ``f4_half_turn`` and ``f4_weak_window`` in both sets, from
  ``model/gen_errata_cases.py``, and the three further stop-restart draws at
  133 MHz (seeds 2202, 3202 and 4202), from ``model/gen_draws.py``.

Checks of the comparison
------------------------

- ``make test-cases-compare`` changes one ``workload`` record in a copy of
  the sets, and the comparison refuses it:
  ``FAIL tests/cases/workload_rec.hex: record at line 10 ... comes back with
  no rule turned back``.
- With F-3 turned back the generator stops at the ``f3_freq_limit`` run,
  whose own assertion wants a held word; the files written before it are
  compared, which covers every file of release 2.1.
- ``make cases`` run twice leaves the tree unchanged.
- The target reads release 2.1's files from the clone's history and fails
  if the commit is missing. It passed in a fresh clone.
