DRC extra rules 01: the kit's extra rules on the final GDS
==========================================================

The sign-off command leaves the kit's extra DRC rules out of a design of over
10,000 cells unless ``[decks] extra_rules`` is true, and a release run leaves
them out in any case. They were run on their own, through the sign-off command
with a copy of the configuration that differs only in ``extra_rules = true``
(``signoff run ... --only drc``, its own ``--out``), on two GDS files of
release 1.0 and, below, on that of release 1.1:

- the GDS of ``route_05`` (``--out build/probe_drc_extra``, 4 threads), which
  finished in 10,471 s;
- the GDS of ``route_08``, the released layout, as the flow wrote it in the
  working build (``--out build/drc_extra_r8``, 6 threads), which finished in
  10,461 s. The release run read the GDS of the clean build of the same
  layout; the two files were not compared shape by shape.

The extra rules run in six decks on one thread each, beside the deck of the
ordinary rules. On ``route_05`` every deck ended without a marker:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 10471 s
   extra0: 194 rules (seal ring, pSD, CntB, NW, npnG2, Pad, ... ), 0 errors
   extra1 to extra3: LU.a, LU.d, LU.d1, 0 errors
   extra4: LU.c, LU.c1, 0 errors
   extra5: 93 rules (slits, metal and fill rules), 0 errors

On ``route_08`` the same 292 extra rules and the ordinary deck ended without a
marker too:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 10461 s
   extra0: 194 rules, 0 errors (7,973 s)
   extra1 to extra3: LU.a, LU.d, LU.d1, 0 errors
   extra4: LU.c, LU.c1, 0 errors
   extra5: 93 rules, 0 errors

Release 1.1
-----------

The extra rules ran once more on the GDS of release 1.1, with a copy of
``signoff/gallego_ssw_eco.toml`` that differs only in ``extra_rules = true``
and names a copy of the working build's DEF and GDS (``--out
build/drc_extra_eco11``, 4 threads). That GDS equals the one that the clean
build of run record *Release 1.1* wrote, shape for shape (``strmcmp``), and
its DEF is byte for byte the same. The deck ran 862 rules, the ordinary and
the extra ones together, and found no marker:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 9846 s
   ran 862 KLayout rules
   front, back, wells, extra0 to extra5: 0 items in every report

No marker was found in any of the three runs, so nothing needed a fix. The
density rules were not run:
the block places filler cells and no metal fill, and leaves fill and density
to the chip (*Gallego-SSW integration notes*, *Metal fill and density*). The
kit's SRAMs were checked as black boxes, as in every run of the deck.
