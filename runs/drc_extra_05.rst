DRC extra rules 05: the kit's extra rules on the GDS of release 3.0
===================================================================

The kit's extra DRC rules are not part of the sign-off run
(``extra_rules = false``). They ran on release 3.0's GDS on their own, as in
run record *DRC extra rules 04*, with a copy of
``signoff/gallego_ssw_150.toml`` that differs in three places only:

- ``extra_rules = true``;
- the top-level ``patience = 3``, which triples every time limit of the
  command;
- the DEF and GDS it names, copies of the working build of the die (DEF
  SHA-256 ``0f2fc76c...``, the released one).

The command was ``signoff run ... --only drc -j 4 --out
build/grade_150/drc_extra_05``, from the tree of commit ``1f3945b``. It ran
for 4,848 s while the record runs, the release's sign-off and CI shared the
machine. ``scripts/compare_gds_layers.py`` found the checked GDS equal, layer
by layer, to the GDS that ``make signoff RELEASE=3.0`` built in its clean
clone (``PASS base layers equal; changed: none``).

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4848 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked
   gds/wires   0 shapes of the database are missing from the GDS
   gds/cells   0 cells differ between the GDS and the database
   deck        ran 862 KLayout rules

Every deck's marker database holds 0 items. The times are the decks' own.

.. list-table::
   :header-rows: 1

   * - Deck
     - Categories in its marker database
     - Markers
     - Time
   * - front, back, wells (the ordinary deck, as in every sign-off run)
     - 41, 540, 9
     - 0
     - 271 to 304 s
   * - extra0 (seal ring, pSD, CntB, NW, npnG2, Pad, ...)
     - 179
     - 0
     - 3,366 s
   * - extra1 to extra3 (LU.a, LU.d, LU.d1)
     - 1 each
     - 0
     - 519 to 587 s
   * - extra4 (LU.c, LU.c1)
     - 2
     - 0
     - 4,612 s
   * - extra5 (slits, metal and fill rules)
     - 88
     - 0
     - 343 s

Release 3.0's GDS has no marker under any of the kit's extra rules.

Not run: the density rules, since the block leaves metal fill to the chip;
the SRAMs' insides, which were checked as black boxes.
