Rules 03: tests for the survivors of release 4.2's RTL
======================================================

Two mutants of release 4.2's new front end survived every run of the record
run of *Route 15*:

- mutant 4, bit 1 of one row of offset 1's carry-save tree stuck at 0 in
  ``rtl/ssw_csa_tree.sv`` (``g_offset[1].u_metric_tree.g_reduce.u_next.g_reduce.g_group[2].a[1]``);
- mutant 26, bit 1 of the second stage's lowest offset stuck at 1 in the
  take's look-ahead (``position_d2``, ``rtl/ssw_frontend.sv``).

Each was traced at the ports, and a rule run was added for each. The figures
below are from the sources of commit ``1486cd4``.

Mutant 26
---------

The look-ahead reads the word in which the last window closes from the
second stage's lowest offset and the window length. With bit 1 stuck at 1,
a mark on sample 0, 1, 4 or 5 is read two samples later, so a window that
closes on the last or last but one sample of a word is read as closing one
word later, and the take comes one edge late. The trials of
``take_after_short_end`` have no mark on those samples with such a window.

``take_after_short_end_sweep`` puts C1's last mark on each of the eight
samples of a word, with a last window that closes in the mark word or one to
three words after it, once on the closing word's last sample and once on its
first (55 trials, window lengths 1 to 31). Set A's holdoff runs through 2 to
5, and set B has another window length and holdoff. As in case A, C2's start
is taken on edge T+2 and must be read under set B.

Mutant 4
--------

A stuck input of one XOR in the tree changes a sum bit where that row's bit
is 1, so offset 1's metric comes out two above or two below the sum of its
taps. With the pattern of the runs, a mark at offset 1 reads 498 for 496.
No run had a metric within two of the threshold, so no mark changed.

``mark_threshold`` sends crossings of marks of amplitude 31 without noise,
each crossing's marks on one sample, for each of the eight samples of a word.
Under ``SYNC_THRESHOLD`` 496 every mark is found, and under 497 none is and
the crossing gives no record; the threshold goes 496, 497, 496 for each
sample (16 records, 8 crossings without one).

Runs
----

``make rules`` on the RTL, at both grades: the ten rule runs pass, the sweep
with C2 read under the old set in 0 of 55 trials and every record exact, and
``mark_threshold`` with its 18 records. ``make rules-on-4.1`` fails the sweep
on its rule at both grades. At 133 MHz the first failure is trial 0 (a
7-sample window closing in its mark's own word), and the run stops after 52
failing lines at trial 25. ``mark_threshold`` holds the detector, not the
take, and is not run on release 4.1.

Mutants, as sign-off draws them at 150 MHz, with the twelve runs and the two
new runs alone as benches (``signoff run --only design,bench,coverage,mutants``
on a copy of the configuration with that extra bench):

.. code-block:: text

   4,all,caught,"gallego_ssw_tb.test=mark_threshold,grade=150"
   26,all,caught,"gallego_ssw_tb.test=take_after_short_end_sweep,grade=150"
   102,control,caught,"gallego_ssw_tb.test=take_after_short_end_sweep,grade=150"

The record run's figures with every extra bench are in run record *Release
4.2*.

By the twelve runs alone
------------------------

The same check with no extra bench caught 25 of 30 mutants and 18 of 20 at
both grades. The survivors are mutants 4, 6 (``write_gray`` never reset), 13
(a test enable stuck at 1 on the sample transfer gate), 26 and 30
(``drops_since`` loaded with 8 more after a header), and control mutants
102 and 108. A release counts the twelve runs alone, so it needs 26. The
runs that catch 4, 13, 26 and 102 are the rule and errata runs, which
the twelve-run list of the locked testbench cannot hold. Mutants 6, 30 and 108
change nothing at the ports that a short run can reach (*Mutants 01* and the
design review, G-1 and G-2).
