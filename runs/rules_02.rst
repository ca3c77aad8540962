Rules 02: the take after a crossing whose last window is short
==============================================================

Release 4.1's front end held a waiting sample set until the third detector
stage had accepted the mark of the crossing's last window (design review
V41-1 and V41-2). A last window that closes fewer than four words after its
mark word therefore held the set until the fifth edge after that word, past
the edge after the closing word, and one gate-low word between crossings let
the next start hold it again. The figures below are from ``make rules`` and
``make rules-on-4.1`` on the sources of commit ``6b7ce4b`` (the RTL of
release 4.2), and from the sample path unit bench (``make unit``).

Cause and fix
-------------

The end of a complete crossing was seen only through ``opened == W`` and the
last window's stamp, both of which the third stage writes when it accepts the
last mark, four edges after the mark word is taken. The front end now takes
the marks of the words in the second and first stages and in the input
register from the stages they are in, follows the holdoff and the open window
count through them, and lifts the hold when the last window opens on one of
them and closes on a word already taken. The input register's marks come
from the sign of the first stage's carry-save trees, which add the threshold
as a row of their own, and the first stage registers the metrics in place of
the sums of four taps (plan, *Release 4.2*).

A first form compared the input word's sums in a copy of the second stage.
It added 12,452 um2 of cells, 53.29% of the core against the floorplan's
53.10%, and was not laid out further. A form that registers only the first
stage's flags starts at 52.27%, under the floorplan check's 52.5%.

Runs
----

``take_after_short_end`` (case A and case B) and
``take_after_short_end_random`` (drawn trials), in both case sets, at
``W`` = 6 and, from a copy of the top level with ``NUM_WINDOWS`` 12, at
``W`` = 12:

- Case A: 16 trials of a crossing C1 complete on edge T, one gate-low word and
  C2's start on edge T+2. The last windows close in the mark's own word and
  one, two and three words after it (windows of up to 24 samples for the
  three-word tail), at several mark positions and holdoffs, and some new sets
  change the window length and holdoff. C2 must carry the new
  ``SPIRAL_NEXT`` and C1 its own record.
- Case B: crossings of 16-sample windows one gate-low word apart for 36 us,
  an ``APPLY`` written under them, and 40 reads of ``APPLY`` (39 at
  ``W`` = 12).
- Drawn trials: C2 two words after C1 must not be read under a new set with
  ``SMP_ENABLE`` 0.

.. list-table::
   :header-rows: 1

   * - Run
     - Release 4.1, 133 / 150 MHz
     - Release 4.2, 133 / 150 MHz
   * - ``take_after_short_end``, ``W`` = 6 and 12
     - fails: C2 read under the old set in 16 of 16 trials; ``APPLY`` reads 1
       in 40 of 40 reads (39 of 39 at ``W`` = 12)
     - passes: 0 of 16; ``APPLY`` reads 0 from 17 to 18 ``clk_ring`` cycles
       after the write (22 to 23 at ``W`` = 12)
   * - ``take_after_short_end_random``, ``W`` = 6 and 12
     - fails: C2 read in 6 of 6 trials
     - passes: 0 of 6

The first failing line on release 4.1 is a record mismatch of the locked
bench; the run's own line follows (``make rules-on-4.1`` keeps both). A
probe on release 4.2's RTL showed each new set taken on edge T+1, with C1's
closing word in the first stage and the gate-low word in the input register.

The sample path unit bench now fails a set held in the first cycle after a
crossing's last word is taken, unless a start is at the pins or being read.
Four cases with windows of 8, 13, 21 and 29 samples, holdoffs of 2 and 3 and
gaps in ``smp_valid`` join it. On release 4.2's front end 25 of 25 runs pass;
on release 4.1's, 14 of 25 fail on that check.

Seen to fail
------------

Each new check failed once on a bad input, in throwaway copies: the third
stage's window length and holdoff taken one edge early (trial 13 loses C1's
record) and four edges late (C2's record wrong in 3 trials), and corrupted
intent files (records checked, ``SMP_STATUS`` reads, ``APPLY`` reads and the
end of the traffic).

Not covered
-----------

- Only trial 13 catches the third stage's copies taken one edge early.
- No run changes ``SYNC_THRESHOLD`` or ``SYNC_PATTERN`` between the two sets.
- A take earlier than edge T+1 shows only if it changes C1's record, and the
  drawn trials, with C2 on edge T+3, pass for a take on T+1 or T+2.
- The top-level runs have every word valid; gaps in ``smp_valid`` and stops
  near a crossing's end are covered by the unit bench alone.
- Six drawn trials from one seed. The ``W`` = 12 runs are on the RTL only,
  and case B's bound of 17 to 23 ``clk_ring`` cycles is an estimate.
