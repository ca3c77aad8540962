DRC extra rules 06: the kit's extra rules on the GDS of release 3.1
===================================================================

The kit's extra DRC rules are not part of the sign-off run
(``extra_rules = false``). They ran on release 3.1's GDS on their own, as in
run record *DRC extra rules 05*, with a copy of
``signoff/gallego_ssw_150.toml`` that differs in four places only:

- its name, ``xdrc_150``;
- ``extra_rules = true``;
- the top-level ``patience = 3``, which triples every time limit of the
  command;
- the DEF and GDS it names, copies of the working build of the die (DEF
  SHA-256 ``213c2081...``, the released one).

The command was ``signoff run ... --only drc -j 4 --out
build/grade_150/drc_extra_06``, from the tree of commit ``d5beefc``, whose
layout is the release's. It ran for 5,839 s while the record run, the
release's sign-off and CI shared the machine. ``scripts/compare_gds_layers.py``
found the checked GDS equal, layer by layer, to the GDS that ``make signoff
RELEASE=3.1`` built in its clean clone (``PASS base layers equal; changed:
none``).

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5839 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked
   gds/wires   0 shapes of the database are missing from the GDS
   gds/cells   0 cells differ between the GDS and the database
   deck        ran 862 KLayout rules

Every deck's marker database holds 0 items. The times are read from each
deck's own log.

.. list-table::
   :header-rows: 1

   * - Deck
     - Categories in its marker database
     - Markers
     - Time
   * - front, back, wells (the ordinary deck, as in every sign-off run)
     - 41, 540, 9
     - 0
     - 309 to 320 s
   * - extra0 (seal ring, pSD, CntB, NW, npnG2, Pad, ...)
     - 179
     - 0
     - 3,402 s
   * - extra1 to extra3 (LU.a, LU.d, LU.d1)
     - 1 each
     - 0
     - 527 to 590 s
   * - extra4 (LU.c, LU.c1)
     - 2
     - 0
     - 5,570 s
   * - extra5 (slits, metal and fill rules)
     - 88
     - 0
     - 336 s

Not run: the density rules, since the block leaves metal fill to the chip,
and the inside of the SRAM macros, which are black boxes to DRC.
