DRC extra rules 02: the kit's extra rules on the GDS of release 2.0
===================================================================

As in run record *DRC extra rules 01*, the kit's extra DRC rules ran through
the sign-off command alone, with a copy of ``signoff/gallego_ssw_150.toml``
that differs only in ``extra_rules = true`` and in naming a copy of the DEF
and GDS of run record *Route 10* (DEF SHA-256 ``786c6873...``, the DEF of
release 2.0): ``signoff run ... --only drc -j 6 --out
build/grade_150/drc_extra_02``. It shared the machine with the sign-off,
release, rebuild and CI runs of run record *Release 2.0* for most of its
time.

The run did not finish. Two of its decks had not ended when the sign-off
command's time limit of 180 minutes for a KLayout run was reached, and the
command stopped them and failed the check:

.. code-block:: text

   ERROR drc          2 of 3 items passed, 11677 s
           error run: klayout had not finished after 180 minutes (patience = 3 triples every time-out); see .../drc/extra4.log
   SIGNOFF FAIL gallego_ssw_150 (not signed off): 0 passed; failed: drc

.. list-table::
   :header-rows: 1

   * - Deck
     - Rules
     - Result
   * - front, back, wells (the ordinary deck, as in every sign-off run)
     - the kit's ordinary rules
     - finished, 0 markers
   * - extra1 to extra3
     - LU.a, LU.d, LU.d1
     - finished, 0 markers
   * - extra5
     - 93 rules (slits, metal and fill rules)
     - finished, 0 markers
   * - extra0
     - 194 rules (seal ring, pSD, CntB, NW, npnG2, Pad, ...)
     - not finished: stopped at the time limit
   * - extra4
     - LU.c, LU.c1
     - not finished: stopped at the time limit

So the extra rules of decks extra0 and extra4 were not checked on the GDS of
release 2.0; this stays open. On the GDS of release 1.1 and of release 1.0
they ran to the end alone on the machine in about 10,000 s and found no
marker (run record *DRC extra rules 01*). A run on release 2.0's GDS needs
the machine to itself, or a larger ``patience`` in the probe configuration,
and about three hours.

KLayout warned, in every deck, that some GDS records are longer than
0x8000 bytes and read them as unsigned; the decks that finished read the
layout to the end. The density rules were not run, since the block leaves
fill to the chip, and the SRAMs were checked as black boxes.

Run record *DRC extra rules 03* ran every deck to the end on the same GDS
and found no marker.
