DRC extra rules 03: the kit's extra rules on the GDS of release 2.0, to the end
===============================================================================

Run record *DRC extra rules 02* stopped at the sign-off command's time limit
with two decks unfinished. This run repeats it with the machine otherwise
idle and with a longer time limit. The configuration is a copy of
``signoff/gallego_ssw_150.toml`` that differs in three places only:

- ``extra_rules = true``;
- the top-level ``patience = 3``, which triples every time limit of the
  command;
- the DEF and GDS it names, which are copies of those of run record *Route 10*.

The DEF's SHA-256 is ``786c6873...``, the DEF of release 2.0.

The command was ``signoff run ... --only drc -j 8 --out
build/grade_150/drc_extra_03``. It started at the tree of commit ``eb8346d``
and ran for 9,889 s. Nothing else ran on the machine meanwhile.

Three GDS files were compared record by record, with the date fields of the
library and cell headers set aside:

- the GDS that was checked;
- the GDS of the clean clone's build in run record *Release 2.0*;
- the GDS of ``make release RELEASE=2.0``.

All three were equal. The whole files differ only in those dates. The
comparison was a one-off script outside the repository. It was first seen to
give another digest for a copy of the GDS with one bit flipped.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 9889 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked
   gds/wires   0 shapes of the database are missing from the GDS
   gds/cells   0 cells differ between the GDS and the database
   deck        ran 862 KLayout rules

Each deck ran on one thread and wrote its own marker database. Every marker
database holds 0 items. The times are from the files' dates; all decks
started together once the command had exported the layout.

.. list-table::
   :header-rows: 1

   * - Deck
     - Rules (categories in its marker database)
     - Markers
     - Time
   * - front, back, wells (the ordinary deck, as in every sign-off run)
     - 41, 540, 9
     - 0
     - 28 to 46 min
   * - extra0 (seal ring, pSD, CntB, NW, npnG2, Pad, ...)
     - 179
     - 0
     - 7,338 s
   * - extra1 to extra3 (LU.a, LU.d, LU.d1)
     - 1 each
     - 0
     - 18 to 59 min
   * - extra4 (LU.c, LU.c1)
     - 2
     - 0
     - 9,328 s
   * - extra5 (slits, metal and fill rules)
     - 88
     - 0
     - 36 min

The marker databases name fewer categories than the decks' rule counts that
run record *DRC extra rules 02* gave (194 and 93). Those counts came from
the decks' text. The command's total of 862 rules is the same as on the GDS
of release 1.1 (run record *DRC extra rules 01*).

Release 2.0's GDS therefore has no marker under any of the kit's extra rules.
This closes the item that run record *DRC extra rules 02* left open.

The run left some things out:

- The density rules were not run, since the block leaves metal fill to the
  chip.
- The SRAMs were checked as black boxes.

As in the earlier runs, KLayout warned in every deck that some GDS records
are longer than 0x8000 bytes, and read them as unsigned. Every deck read the
layout to the end.
