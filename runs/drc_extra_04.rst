DRC extra rules 04: the kit's extra rules on the GDS of release 2.1
==================================================================

The kit's extra DRC rules are not part of the sign-off run
(``extra_rules = false``). They ran on release 2.1's GDS on their own, as in
run record *DRC extra rules 03*, with a copy of
``signoff/gallego_ssw_150.toml`` that differs in three places only:

- ``extra_rules = true``;
- the top-level ``patience = 3``, which triples every time limit of the
  command;
- the DEF and GDS it names, copies of the change's working build (run record
  *ECO 02*), DEF SHA-256 ``a9f56d28...``.

The command was ``signoff run ... --only drc -j 8 --out
build/grade_150/drc_extra_04``. It started at the tree of commit
``8c6f7bd`` and ran for 9,190 s, while the sign-off runs of run record
*Release 2.1* and other simulations shared the machine. The checked GDS
equals, record for record apart from the date stamps of its library and cell
headers, the GDS of the clean checkouts of the release run and of ``make
signoff RELEASE=2.1`` (the one-off comparison of run record *DRC extra rules
03*, seen to give another digest for a copy with one bit flipped).

.. code-block:: text

   PASS  drc          3 of 3 items passed, 9185 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked
   gds/wires   0 shapes of the database are missing from the GDS
   gds/cells   0 cells differ between the GDS and the database
   deck        ran 862 KLayout rules

Every deck's marker database holds 0 items. The times are from the files'
dates; all decks started together once the command had exported the layout.

.. list-table::
   :header-rows: 1

   * - Deck
     - Categories in its marker database
     - Markers
     - Time
   * - front, back, wells (the ordinary deck, as in every sign-off run)
     - 41, 540, 9
     - 0
     - 28 to 43 min
   * - extra0 (seal ring, pSD, CntB, NW, npnG2, Pad, ...)
     - 179
     - 0
     - 6,580 s
   * - extra1 to extra3 (LU.a, LU.d, LU.d1)
     - 1 each
     - 0
     - 18 to 55 min
   * - extra4 (LU.c, LU.c1)
     - 2
     - 0
     - 8,700 s
   * - extra5 (slits, metal and fill rules)
     - 88
     - 0
     - 34 min

Release 2.1's GDS has no marker under any of the kit's extra rules. The
change touched Metal1 to Metal5 and Via1 to Via4 only, so the base-layer
rules saw the same shapes as on release 2.0.

Not run: the density rules, since the block leaves metal fill to the chip;
the SRAMs' insides, which were checked as black boxes.
